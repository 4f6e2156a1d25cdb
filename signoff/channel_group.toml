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

# Bench of the partition alone, for the rules that the top never exercises
[[extra_bench]]
top      = "channel_group_tb"
files    = ["tb/bench_pkg.sv", "tb/group_model_pkg.sv", "tb/channel_group_tb.sv"]
plusargs = [
    "+run=registers +seed=3 +verilator+rand+reset+2 +verilator+seed+17",
    "+run=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+19",
    "+run=loop +seed=7",
]

# SRAM model for the top-level bench that tests the partition in place
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Port budgets derived from the top level's plan
[[timing.port]]
name     = ["core_rst_n", "phase_*", "bitstream*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
input_ns = [0.1, 2.4]

[[timing.port]]
name      = ["cfg_ready", "cfg_ack", "cfg_rdata*", "rail_*"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["dac_code*"]
output_ns = [0.0, 6.6]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.1, 2.4]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 18.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Coverage
[[coverage.exclude]]
module = "sine_table"
text   = ["default: magnitude = 7'd0;"]
reason = "the quarter-wave index is at most 64, since it is either phase[5:0] or 64 minus it, so no phase reaches the default item"
