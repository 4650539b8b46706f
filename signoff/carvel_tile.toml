# Strip tile: hardened once, placed eight times in the top
include = "signoff/carvel_tile.limits.toml"
design = "designs/carvel_tile.json"

# Build and constraint folders, which a speed grade's reading of another
# layout sets with -D
[vars]
build = "build"
constraints = "constraints"

[files]
synth = "$build/tile/synth/netlist.v"
def = "$build/tile/orfs/results/asap7/tile/base/6_final.def"
gds = "$build/tile/orfs/results/asap7/tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["$constraints/carvel_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/carvel_tile/shift.sdc"]

# Port budgets of the tile, derived from the top's in the plan (Port budgets)
[[timing.port]]
name = ["clk_core"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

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

# Faults planted for the design review findings
[[fault]]
patch = "tests/faults/queue_no_write_through.patch"
fails = "bench:run/test=queue"

[[fault]]
patch = "tests/faults/queue_full_early.patch"
fails = "bench:run/test=queue"

[[fault]]
patch = "tests/faults/icv_end_unmarked.patch"
fails = "bench:run/test=frames"

[[fault]]
patch = "tests/faults/sl_ignored.patch"
fails = "bench:run/test=frames"

[[fault]]
patch = "tests/faults/reset_gate_closed.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/reset_no_closing_word.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/reset_tail_counted.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/three_completions.patch"
fails = "bench:run/test=frames"

[[fault]]
patch = "tests/faults/missing_end_no_closing.patch"
fails = "bench:run/test=protocol"
