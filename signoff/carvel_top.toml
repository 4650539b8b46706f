# Top at 1.06 GHz: eight hardened strip tiles over the strip of top logic
include = ["signoff/carvel_top.limits.toml", "signoff/carvel_top.common.toml"]
design = "designs/carvel_top.json"
patience = 3

[[mode]]
name = "func"
sdc = ["$constraints/carvel_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/carvel_top/shift.sdc"]

# The tile's own sign-off run at this grade's clock, which gives its power and
# drop to this run
[[macro]]
name = "carvel_tile"
lef = "$build/tile/views/carvel_tile.lef"
gds = "$build/tile/orfs/results/asap7/tile/base/6_final.gds"
lib = { slow = "$build/tile/views/carvel_tile_slow.lib", typical = "$build/tile/views/carvel_tile_typical.lib", fast = "$build/tile/views/carvel_tile_fast.lib" }
report = "$build/signoff/carvel_tile/report.json"

# Faults planted for the design review findings
[[fault]]
patch = "tests/faults/divider_held.patch"
fails = "bench:run/test=cfg_reset"
