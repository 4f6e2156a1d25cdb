# ============================================================================
# register_band.tcl : study, partition-side registers in the partition band
# ============================================================================

# The trims, the cfg_ master, the adapter and its registers and the stream
# registers sit in the partition band, above the head registers and west
# of the middle, so that the register bus crosses the south row once, from
# the frame registers to the trims. Their 52,400 um2 of cells take about
# 29 um of band height from the FIR band at the 45% start, so the band is
# raised from 66 to 95 um. The region spans 10 to 65% of the core's width
# and leaves the band's east part and ends to the other units.
namespace eval flow {
    variable start_utilization 0.45
    variable partition_band_um 95.0
    variable register_units    {u_trim_regs u_cfg u_adapter_regs u_stream_regs u_adapter}
    variable register_span     {0.10 0.65}
}
