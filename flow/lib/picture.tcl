# ============================================================================
# picture.tcl : layout picture of a DEF
# ============================================================================
# Runs in openroad with QT_QPA_PLATFORM=offscreen.

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
