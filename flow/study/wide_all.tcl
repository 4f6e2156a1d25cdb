# ============================================================================
# wide_all.tcl : study, south row gaps of 100 um and end columns of 50 um
# ============================================================================

# The wide-gap arrangement with both end columns widened from 25 to 50 um as
# well, since the west end column stayed over its tracks with 100 um gaps
# (run sooke_fgd_49). The partitions widen to the core again
# (wide_all_partition.tcl).
source flow/study/wide_gaps.tcl

namespace eval flow {
    variable sram_column_um 50.0
}
