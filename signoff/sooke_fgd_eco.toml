# ============================================================================
# sooke_fgd_eco.toml : sign-off of the top's functional ECO
# ============================================================================

include  = "signoff/sooke_fgd_eco.limits.toml"
design   = "designs/sooke_fgd_eco.json"
patience = 4

# The patched RTL's synthesis, and the ECO's stage on the final top
[files]
synth = "build/sooke_fgd_eco/1_synth.v"
def   = "build/sooke_fgd/7_eco.def"
gds   = "build/sooke_fgd/7_eco.gds"

# Release 1.4's final layout. Only the change list's cells are added, on
# fill sites, and only the nets that they join are routed again.
[frozen]
start = "build/sooke_fgd/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sooke_fgd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sooke_fgd_shift.sdc"]

# Macros
# The layout's run-time copy of the SRAM's LEF, which gives each input a
# gate area, so that the antenna check judges the nets into the SRAMs
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/sooke_fgd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "channel_group"
lef  = "build/channel_group/views/channel_group.lef"
gds  = "build/channel_group/6_final.gds"
lib  = { slow = "build/channel_group/views/channel_group_ss_100C_1v60.lib", typical = "build/channel_group/views/channel_group_tt_025C_1v80.lib", fast = "build/channel_group/views/channel_group_ff_n40C_1v95.lib" }

# SRAM pins with a slew limit no cell meets
[[timing.macro_pin]]
name   = ["u_fir.u_bank*.u_sram.u_macro/addr0*", "u_fir.u_bank*.u_sram.u_macro/wmask0*",
          "u_fir.u_bank*.u_sram.u_macro/addr1*"]
reason = "the macro's Liberty sets 0.04 ns on its address and mask pins, which no sky130_fd_sc_hd driver reaches; held to the SDC's max transition instead (port 1's address is tied off)"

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

# Crossings between core_clk and hclk, and the asynchronous core reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_bridge.acknowledge"]
reason = "request and acknowledge levels of the register bridge's handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core_rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
reason = "the core domain's reset state reaches the fabric domain through its own two-stage synchronizer, so that an access during a core reset ends in ERROR"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_address", "u_ahb.request_wdata", "u_ahb.request_write"]
reason = "request payload, loaded with the request and held until the acknowledge falls; the core samples it only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.response_error", "u_bridge.response_rdata"]
reason = "response payload, loaded as the acknowledge rises and held until the next request; the fabric samples it only after the acknowledge's synchronizer"

# Fabric reset across group writes that wait for a window's update or
# behind the adapter's trim pushes, address phases in even and odd cycles
[[extra_bench]]
top      = "fabric_reset_tb"
files    = ["tb/bench_pkg.sv", "tb/ahb_master.sv", "tb/fabric_reset_tb.sv"]
plusargs = [
    "+run=sweep +parity=0",
    "+run=sweep +parity=1",
]

# The adapter at its register limits: a trim step past 0xFFFF from
# adaptation and from a written trim, and a floor above 2^31. The
# correlation case takes some 266 frames and runs among the own checks.
[[extra_bench]]
top      = "adapter_limits_tb"
files    = ["tb/bench_pkg.sv", "tb/ahb_master.sv", "tests/adapter_limits/adapter_limits_tb.sv"]
plusargs = [
    "+run=limit_trim_ceiling",
    "+run=limit_trim_wrap",
    "+run=limit_floor",
]

# AHB-Lite transfer type
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ and BUSY from IDLE; the slave answers every transfer alike and treats BUSY as IDLE, so only htrans[1] is read"

# Release 1.4's workload power: release 1.3's recorded 81.2992 mW less 20%,
# rounded down
[[goal]]
figure = "power_mw"
max    = 65.03

# The change list's 49 cells, and the nets that the router rerouted
[[goal]]
figure = "cells_added"
max    = 49

[[goal]]
figure = "nets_rerouted"
