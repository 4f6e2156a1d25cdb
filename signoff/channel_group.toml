# ============================================================================
# channel_group.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/channel_group.limits.toml"
design  = "designs/channel_group.json"

[files]
synth = "build/channel_group/1_synth.v"
def   = "build/channel_group/6_final.def"
gds   = "build/channel_group/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/channel_group_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/channel_group_shift.sdc"]

# Scan is stitched in layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after placement"
