# ============================================================================
# one_band_open.tcl : study, one logic band, north gaps open, six-row strip
# ============================================================================

# The one-band arrangement as first tried: a strip of six rows, and cells
# allowed in the north row's gaps as in the release.
source flow/study/one_band.tcl

namespace eval flow {
    variable strip_um        16.32
    variable north_gaps_open 1
}
