# ============================================================================
# one_band_wide_partition.tcl : study, partition of the wider core
# ============================================================================

source flow/study/wide_gaps_partition.tcl
