Whole sign-off from a clean checkout (R1)
=========================================

``make signoff`` ran on a fresh clone of commit 4ebf175 with an empty build
folder, on 8 threads (91 minutes). It rebuilt the tile and the top from the
RTL to GDS, ran the sign-off command on each and then the project's checks::

    pass  tile-layout (178 s)
    pass  tile-signoff (890 s)
          SIGNOFF PASS carvel_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    pass  top-layout (214 s)
    pass  top-signoff (2842 s)
          SIGNOFF PASS carvel_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  checks (5 s)
    pass  flat-timing (113 s)
    pass  clock-insertion (50 s)
    pass  shift-tile (2 s)
    pass  shift-top (9 s)
    pass  power-compare (1144 s)
    signoff: 9 passed, 1 failed

Both levels came out as in runs T7 and P9. The ``record`` check of each
sign-off run compared its main figures with ``runs/signoff.csv`` and found
every one within 2% (18 of 18 at the tile, 19 of 19 at the top): setup
+90.4 ps and hold +8.5 ps at the tile, hold +10.0 ps at the top, 216.8 mW of
virus power and 0.595% of drop at the top.

The failing step is the instance count (308,130 against about 219,000),
which stands on the pending list. That step stopped at the first failing
check, so the channel, utilization and four-state checks were run again by
hand with ``make -k checks`` on the same build, and all passed. The script
now runs every check. The tile's bench power gave the virus 25.94 mW against
12.37 mW for the next run (the overflow run, which catches more mutants
since the bench change of commit d769e45). The top's power comparison came
after this commit and is recorded as run P10.
