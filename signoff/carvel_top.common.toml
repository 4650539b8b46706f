# Layout files, scan, crossings and allowed structure of the top, read by
# both speed grades

# Build and constraint folders, which a reading of another layout sets with -D
[vars]
build = "build"
constraints = "constraints"

[files]
synth = "$build/top/synth/netlist.v"
def = "$build/top/orfs/results/asap7/top/base/6_final.def"
gds = "$build/top/orfs/results/asap7/top/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, and each tile after the first takes its scan inputs from the lockup latches of the one before"

# Asynchronous resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_sync.stage"]
modes = ["func"]
reason = "rst_core_n is asynchronous and enters only the clk_core reset synchronizer (plan, Resets and the divider)"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clock_reset.u_cfg_core_sync.stage", "u_clock_reset.u_cfg_sync.stage"]
modes = ["func"]
reason = "rst_cfg_n is asynchronous and enters only its clk_cfg synchronizer and the clk_core copy that the divider reads (plan, Resets and the divider)"

# Structure that the design has on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain leaves a tile, added by the layout's scan stitching"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every response is OKAY (interface specification, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wstrb[1]"]
reason = "the protection inputs and address bits 1:0 are ignored, and no writable register field lies in data bits 15:2, so their byte strobe 1 is unused (interface specification, register map)"
