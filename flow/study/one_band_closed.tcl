# ============================================================================
# one_band_closed.tcl : study, one logic band, north gaps blocked, six rows
# ============================================================================

# The one-band arrangement with the six-row strip of one_band_open and the
# north row's gaps blocked, so that only the strip holds cells north of the
# south row while the band keeps its height.
source flow/study/one_band.tcl

namespace eval flow {
    variable strip_um 16.32
}
