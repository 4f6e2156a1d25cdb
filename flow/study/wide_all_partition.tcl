# ============================================================================
# wide_all_partition.tcl : study, partition widened to the widest core
# ============================================================================

# Four partitions and three channels span SRAM rows of 3 x 683.1 um with two
# 100 um gaps and 50 um end columns (2,349.3 um), so each core is 557.5 um
# wide.
namespace eval flow {
    variable core_width_um 557.5
}
