# Sooke-FGD top level, functional ECO of release 1.4: the specification's limits

kind = "block"
kit  = "sky130hd"

# Top-level cells alone: estimate 14,000, held to twice that
cells = 28000

[limits]
# 3% per rail shared as 2.0% at the top and 1.0% in each channel group
ir_drop_pct = 2.0

[routing]
top_layer        = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 24.0
uncertainty_ns = [0.05, 0.72]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.72]

# Analog front end, south edge, core clock
[[timing.port]]
name      = ["afe_*"]
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 6.0]

# AHB-Lite, west edge, fabric clock
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 9.6]
output_ns = [0.0, 9.6]

# Packetizer stream, north edge, core clock
[[timing.port]]
name      = ["pkt_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Scan shift at 20 MHz, every port
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

# Drivers and loads at every port
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput and nulling loop latency
[[goal]]
figure = "bench_frame_cycles"
max    = 4096

[[goal]]
figure = "bench_loop_latency_cycles"
max    = 28

# Outline at RTL freeze: a die of 2231.00 um by the height at which the top's
# cells (226,395 um2 with scan and taps) start at 45% of the area left free by
# partitions, SRAMs, halos and channels (503,100 um2 free, core 4,329,332 um2)
[[goal]]
figure = "die_area_um2"
max    = 4375100
