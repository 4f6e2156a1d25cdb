# ============================================================================
# rows.tcl : study, the release's arrangement at a 45% start
# ============================================================================

# Two SRAM rows facing the FIR band with the partition band below, as
# released, for comparison with the other arrangements in the same flow.
namespace eval flow {
    variable start_utilization 0.45
}
