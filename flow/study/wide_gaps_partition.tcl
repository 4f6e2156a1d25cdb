# ============================================================================
# wide_gaps_partition.tcl : study, partition widened to the wider core
# ============================================================================

# Four partitions and three channels span the wider SRAM rows (3 x 683.1 um
# with two 100 um gaps and 25 um end columns, 2,299.3 um), so each core is
# 545.1 um wide and the outline grows shorter at the same 50% start.
namespace eval flow {
    variable core_width_um 545.1
}
