# Strip tile at 1.125 GHz: the same layout, signed off with clk_core at 888 ps
include = ["signoff/carvel_tile_1125.limits.toml", "signoff/carvel_tile.common.toml"]
design = "designs/carvel_tile_1125.json"

# The released constraints with the grade's period as their one setting
[[mode]]
name = "func"
sdc = ["$constraints/carvel_tile/func.sdc"]
vars = { core_period = "888" }

[[mode]]
name = "shift"
sdc = ["$constraints/carvel_tile/shift.sdc"]
vars = { core_period = "888" }

# Faults planted for the design review findings, caught by the runs at
# 943 ps (the queue faults only there)
[[fault]]
patch = "tests/faults/queue_no_write_through.patch"
fails = "bench:run/test=queue,period_ns=0.943"

[[fault]]
patch = "tests/faults/queue_full_early.patch"
fails = "bench:run/test=queue,period_ns=0.943"

[[fault]]
patch = "tests/faults/icv_end_unmarked.patch"
fails = "bench:run/test=frames,period_ns=0.943"

[[fault]]
patch = "tests/faults/sl_ignored.patch"
fails = "bench:run/test=frames,period_ns=0.943"

[[fault]]
patch = "tests/faults/reset_gate_closed.patch"
fails = "bench:run/test=core_reset,period_ns=0.943"

[[fault]]
patch = "tests/faults/reset_no_closing_word.patch"
fails = "bench:run/test=core_reset,period_ns=0.943"

[[fault]]
patch = "tests/faults/reset_tail_counted.patch"
fails = "bench:run/test=core_reset,period_ns=0.943"

[[fault]]
patch = "tests/faults/three_completions.patch"
fails = "bench:run/test=frames,period_ns=0.943"

[[fault]]
patch = "tests/faults/missing_end_no_closing.patch"
fails = "bench:run/test=protocol,period_ns=0.943"
