# Strip tile at 1.06 GHz: hardened once, placed eight times in the top
include = ["signoff/carvel_tile.limits.toml", "signoff/carvel_tile.common.toml"]
design = "designs/carvel_tile.json"

[[mode]]
name = "func"
sdc = ["$constraints/carvel_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/carvel_tile/shift.sdc"]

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
