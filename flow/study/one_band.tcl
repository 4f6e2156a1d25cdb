# ============================================================================
# one_band.tcl : study, one logic band below both SRAM rows
# ============================================================================

# Both SRAM rows stand north of a single band that holds every top unit, so
# that no logic crosses a macro row. The north row faces south onto a strip
# that holds its banks' write hold and read capture, and those banks' wires
# pass the south row's gaps and end columns to the band. The strip has
# eight rows, and the north row's gaps, which lead nowhere, keep no cells.
namespace eval flow {
    variable start_utilization 0.45
    variable arrangement       one_band
    variable strip_um          21.76
    variable strip_banks       {0 2 4}
    variable north_gaps_open   0
}
