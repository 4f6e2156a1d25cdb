# ============================================================================
# wide_gaps.tcl : study, south row gaps widened to 100 um
# ============================================================================

# The core widens with the SRAM rows, and the partitions widen to fill it
# (wide_gaps_partition.tcl), so that no free rows stand beside the
# partition row's ends.
namespace eval flow {
    variable start_utilization 0.45
    variable sram_gaps_um      {100.0 100.0}
}
