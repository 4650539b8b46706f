# Top at 1.125 GHz: the same layout, signed off with clk_core at 888 ps and
# clk_cfg at 1,776 ps
include = ["signoff/carvel_top_1125.limits.toml", "signoff/carvel_top.common.toml"]
design = "designs/carvel_top_1125.json"
patience = 3

# The released constraints with the grade's period as their one setting
[[mode]]
name = "func"
sdc = ["$constraints/carvel_top/func.sdc"]
vars = { core_period = "888" }

[[mode]]
name = "shift"
sdc = ["$constraints/carvel_top/shift.sdc"]
vars = { core_period = "888" }

# The tile's own sign-off run at this grade's clock, which gives its power and
# drop to this run
[[macro]]
name = "carvel_tile"
lef = "$build/tile/views/carvel_tile.lef"
gds = "$build/tile/orfs/results/asap7/tile/base/6_final.gds"
lib = { slow = "$build/tile/views/carvel_tile_slow.lib", typical = "$build/tile/views/carvel_tile_typical.lib", fast = "$build/tile/views/carvel_tile_fast.lib" }
report = "$build/signoff/carvel_tile_1125/report.json"

# Faults planted for the design review findings
[[fault]]
patch = "tests/faults/divider_held.patch"
fails = "bench:run/test=cfg_reset,period_ns=0.943"
