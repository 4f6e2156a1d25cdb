# ============================================================================
# sooke_fgd.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/sooke_fgd.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/sooke_fgd/1_synth.v"
def   = "build/sooke_fgd/6_final.def"
gds   = "build/sooke_fgd/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sooke_fgd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sooke_fgd_shift.sdc"]

# Macros
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "channel_group"
lef  = "build/channel_group/views/channel_group.lef"
gds  = "build/channel_group/6_final.gds"
lib  = { slow = "build/channel_group/views/channel_group_ss_100C_1v60.lib", typical = "build/channel_group/views/channel_group_tt_025C_1v80.lib", fast = "build/channel_group/views/channel_group_ff_n40C_1v95.lib" }

# SRAM pins with a slew limit no cell meets
[[timing.macro_pin]]
name   = ["u_fir.u_bank*.u_sram.u_macro/addr0*", "u_fir.u_bank*.u_sram.u_macro/wmask0*"]
reason = "the macro's Liberty sets 0.04 ns on its address and mask pins, which no sky130_fd_sc_hd driver reaches; held to the SDC's max transition instead"

# Scan is stitched in layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after placement"

# Coverage
[[coverage.exclude]]
module = "sine_table"
text   = ["default: magnitude = 7'd0;"]
reason = "the quarter-wave index is at most 64, since it is either phase[5:0] or 64 minus it, so no phase reaches the default item"

# Scan ports in function mode, held to the shift budget's share of the core
# period; scan_en low keeps them off every functional path
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]
