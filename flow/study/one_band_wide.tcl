# ============================================================================
# one_band_wide.tcl : study, one logic band with 100 um south gaps
# ============================================================================

# The one-band arrangement with the south row's gaps widened to 100 um, for
# the north row's bank wires, and the partitions widened to the core
# (one_band_wide_partition.tcl).
source flow/study/one_band.tcl

namespace eval flow {
    variable sram_gaps_um {100.0 100.0}
}
