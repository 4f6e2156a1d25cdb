# ============================================================================
# picture.tcl : layout picture of a DEF
# ============================================================================
# Runs in openroad with QT_QPA_PLATFORM=offscreen.

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# Macro abstracts, where the layout holds macros
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
}

read_def $::env(PICTURE_DEF)

# Supply straps hide the cells at this scale, so the picture's copy of the
# layout drops them
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
