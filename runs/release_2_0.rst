Release 2.0 (R7, R8)
====================

Release 2.0 closes the 1.125 GHz grade on the layouts T20 and P36 (record
Closure of the 1.125 GHz grade). Its commit is ad0a803. R7 ran ``make
signoff`` from a clean checkout of 80c8bde, which differs from ad0a803 only
in the fix of one step that R7 found failing (below), and R8 ran it from a
clean checkout of ad0a803: SIGNOFF PASS under all four configurations and
24 of 25 steps, the top's instance count failing.

R7, on commit 80c8bde
---------------------

R7 started from a fresh clone of 80c8bde with an empty build folder, with
the defaults (sign-off on 8 threads, ``POWER_JOBS=4``). The 1.06 GHz
grade's checks ran beside the 1.125 GHz top's sign-off, as ``make signoff``
does now, and a CI rehearsal ran beside R7's first 20 minutes. The steps,
in the order that the script prints them::

    pass  tile-layout (100 s)
    pass  top-layout (158 s)
    pass  tile-signoff (817 s)
          SIGNOFF PASS carvel_tile: 29 passed; not applicable: lock, frozen, macros, antenna, levels
    pass  tile_1125-signoff (857 s)
          SIGNOFF PASS carvel_tile_1125: 29 passed; not applicable: lock, frozen, macros, antenna, levels
    pass  top-signoff (1920 s)
          SIGNOFF PASS carvel_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    pass  top_1125-signoff (2101 s)
          SIGNOFF PASS carvel_top_1125: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    pass  flat-timing-1125 (56 s)
    pass  flat-setup-flops-1125 (8 s)
    pass  clock-insertion-1125 (17 s)
    pass  power-compare-1125 (983 s)
    pass  power-compare-top-1125 (488 s)
    pass  power-compare-block-1125 (4732 s)
    pass  virus-activity-1125 (147 s)
    pass  ir-maps-1125 (17 s)
    FAIL  checks (7 s)
          Check top instances: FAIL (28,621 against the plan's 27,518, limit 28,068; ...)
    pass  shift-tile (1 s)
    pass  shift-top (4 s)
    pass  flat-timing-1060 (53 s)
    pass  flat-setup-flops-1060 (7 s)
    pass  clock-insertion-1060 (18 s)
    pass  power-compare-1060 (1026 s)
    pass  power-compare-top-1060 (534 s)
    pass  power-compare-block-1060 (4638 s)
    FAIL  virus-activity-1060 (143 s)
    pass  ir-maps-1060 (14 s)
    signoff: 23 passed, 2 failed in 206 min 41 s

All four configurations give SIGNOFF PASS with the release bars. Two
project steps failed:

- ``checks``: every check passed (SLVT share, tile instances, block
  instances, channels, utilization, the four-state reset runs) but the top's
  instance count, 4.0% over the plan where the check allows 2%. This is a
  miss of the layout, and it stands open (record Closure of the 1.125 GHz
  grade, Instance count of the top).
- ``virus-activity-1060``: the script stopped without a message after its
  simulation. When the virus run names no period of its own, as the
  1.06 GHz grade's does, the search for that period found nothing and
  failed under ``pipefail``. Commit ad0a803 makes the released period the
  default, as the simulation already did. With that script, ``make
  virus-activity-1060`` was run again in R7's build folder and passed
  (134 s): the nine activity files and their window, 66.432 to 1,249.897 ns
  at 943 ps, each with its netlist's checksum. This step had not been run
  at 1.06 GHz before R7; the 1.125 GHz one, whose virus run sets
  ``+period_ns=0.888``, passed.

``make handoff HANDOFF_RUN=R7 HANDOFF_IR_MAPS=build/ir_maps`` then ran in
R7's build folder (293 s) and wrote 55 files with a manifest that names the
grades of each: the shared GDS, LEF, Liberty, netlists and parasitics, and
each grade's SDC, IR maps and virus activity.

Against the README
------------------

- Layouts: R7's tile and top DEFs and netlists are those of T20 and P36 as
  recorded: every one of the 66 figures of the four configurations in
  ``runs/signoff.csv`` (areas, cells, wire length, slacks, power, bench
  windows) is equal in R7's reports. R8 rebuilt both DEFs and the tile's
  netlist byte for byte equal to R7's.
- Sign-off figures: setup, hold, shift, clock, power, drop, goals and
  mutants as in the README's table at both grades, from R7's reports.
- Flat timing, setup at flip-flops, clock insertion, scan shift, bench
  power at three levels and the IR sums at 1.25 times the virus power at
  both grades, as in the README, from R7's steps. The block's bench power
  is 222.8 mW for the virus against 112.2 mW for the next run at 943 ps, and
  236.5 against 114.1 mW at 888 ps, the virus highest in every part.
- Instances: tile 32,803, top 28,621, block 291,045, as in the README.

CI
--

A rehearsal of CI from a fresh clone of 80c8bde, with an empty HOME and
only ``PATH`` passed to ``.ci/run``, passed 11 of 11 steps in 1,214 s,
beside R7's layout and first sign-off runs. Release 1.3's rehearsal took
1,292 s for 7 steps. The new steps are the grade's sources and bench
(38 and 41 s) and its early sign-off (61 and 76 s); the front runs of the
released configurations took 130 and 455 s::

    pass  tile-front (130 s)
    pass  top-front (455 s)
    pass  tile-1125-front (38 s)
    pass  top-1125-front (41 s)
    pass  tile-flow (42 s)
    pass  top-flow (153 s)
    pass  tile-early (68 s)
    pass  tile-1125-early (61 s)
    pass  top-early (80 s)
    pass  top-1125-early (76 s)
    pass  queue-bound (70 s)
    ci: 11 passed, 0 failed

R8, on commit ad0a803
---------------------

R8 is ``make signoff`` from a fresh clone of ad0a803, the release commit,
with an empty build folder and the same defaults, started when R7's virus
activity step failed::

    pass  tile-layout (121 s)
    pass  top-layout (185 s)
    pass  tile-signoff (890 s)
          SIGNOFF PASS carvel_tile: 29 passed; not applicable: lock, frozen, macros, antenna, levels
    pass  tile_1125-signoff (891 s)
          SIGNOFF PASS carvel_tile_1125: 29 passed; not applicable: lock, frozen, macros, antenna, levels
    pass  top-signoff (1931 s)
          SIGNOFF PASS carvel_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    pass  top_1125-signoff (1993 s)
          SIGNOFF PASS carvel_top_1125: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    pass  flat-timing-1125 (45 s)
    pass  flat-setup-flops-1125 (7 s)
    pass  clock-insertion-1125 (17 s)
    pass  power-compare-1125 (1007 s)
    pass  power-compare-top-1125 (530 s)
    pass  power-compare-block-1125 (4402 s)
    pass  virus-activity-1125 (141 s)
    pass  ir-maps-1125 (18 s)
    FAIL  checks (7 s)
          Check top instances: FAIL (28,621 against the plan's 27,518, limit 28,068; ...)
    pass  shift-tile (1 s)
    pass  shift-top (4 s)
    pass  flat-timing-1060 (58 s)
    pass  flat-setup-flops-1060 (13 s)
    pass  clock-insertion-1060 (26 s)
    pass  power-compare-1060 (979 s)
    pass  power-compare-top-1060 (474 s)
    pass  power-compare-block-1060 (4536 s)
    pass  virus-activity-1060 (136 s)
    pass  ir-maps-1060 (14 s)
    signoff: 24 passed, 1 failed in 202 min 58 s

R8 rebuilt the tile's and the top's DEFs and the tile's netlist byte for
byte equal to R7's, and its four reports hold every one of the 66 figures
recorded in ``runs/signoff.csv``. Its bench power tables give the same
figures as R7's (block virus 222.759 against 112.248 mW at 943 ps, 236.532
against 114.052 mW at 888 ps, the virus highest in every part), and its IR
sums at 1.25 times the virus power are 11.83 and 12.56 mV VDD against
21 mV. The virus activity step passes at both grades. The one failing step
is the top's instance count, which stands open.

Not checked
-----------

The mutant proofs (about two hours) are not part of ``make signoff`` and
were not run again. The self-tests are not part of ``make signoff`` either;
after R7 they ran in its build folder, the power ones with
``POWER=build/power/1060``, and each showed its check failing on its bad
inputs: ``power-compare-selftest`` (170 s), ``power-compare-top-selftest``
(89 s), ``power-compare-block-selftest`` (146 s), ``flat-selftest`` (38 s),
``shift-selftest`` (2 s) and ``checks-selftest`` (3 s).
