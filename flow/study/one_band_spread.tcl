# ============================================================================
# one_band_spread.tcl : study, one logic band at a lower placement density
# ============================================================================

# At a density of 0.65 the placer packed the band's west and middle and
# left its east part nearly empty, and the trial route's crowded gcells lay
# in the packed part (one_band_open). A density of 0.55 spreads the cells
# over more of the band.
source flow/study/one_band_open.tcl

namespace eval flow {
    variable place_density 0.55
}
