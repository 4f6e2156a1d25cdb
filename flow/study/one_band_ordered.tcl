# ============================================================================
# one_band_ordered.tcl : study, one logic band, register blocks in bus order
# ============================================================================

# The blocked one-band arrangement with the register bus's blocks held in
# the bus's order from west to east along the band's top, so that a cut of
# the band crosses one hop of the bus. The band's busiest cut lay at its
# west end with 391 of 471 nets on the register path, where the placer had
# stacked several hops (run sooke_fgd_51, seed 4). The stream registers sit
# towards the stream output at the east end.
source flow/study/one_band_closed.tcl

namespace eval flow {
    variable ordered_blocks {
        u_bridge       0.04
        u_phase_regs   0.20
        u_frame_regs   0.38
        u_trim_regs    0.56
        u_adapter_regs 0.74
        u_stream_regs  0.92
    }
    variable ordered_height_um 32.64
    variable ordered_density   0.60
}
