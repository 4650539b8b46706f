# Layout files, port budgets and views of the tile, read by both speed grades

[vars]
build = "build"
constraints = "constraints"

[files]
synth = "$build/tile/synth/netlist.v"
def = "$build/tile/orfs/results/asap7/tile/base/6_final.def"
gds = "$build/tile/orfs/results/asap7/tile/base/6_final.gds"

# Port budgets of the tile, derived from the top's in the plan (Port budgets)
[[timing.port]]
name = ["clk_core"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["in_valid"]
modes = ["func"]
input_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.595]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.630]
load_ff = 10.0

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan is stitched by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

# Committed views for the level above
[[rebuilt]]
committed = "views/carvel_tile/carvel_tile.lef"
built = "$build/tile/views/carvel_tile.lef"

[[rebuilt]]
committed = "views/carvel_tile/carvel_tile_*.lib"
built = "$build/tile/views/carvel_tile_*.lib"

