# Channel group partition: the specification's limits

kind = "block"
kit  = "sky130hd"

# Estimate 17,000 cells, held to twice that
cells = 34000

[limits]
# 3% per rail shared as 2.0% at the top and 1.0% in each channel group
ir_drop_pct = 1.0

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.36]

# Outline at RTL freeze: 536.36 x 884.00 um, whose core of 525.32 x 873.12 um
# starts the partition's cells with scan at 50%
[[goal]]
figure = "die_area_um2"
max    = 474150
