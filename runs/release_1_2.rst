Release 1.2: sign-off from a clean checkout (R4, R5)
====================================================

``make signoff`` now runs the sign-off command with the release bars at both
levels and ends with ``make power-compare-block``. It ran twice on a fresh
clone with an empty build folder, on 8 threads.

R4, on commit 336d9f2
---------------------

Both layouts came out equal to those of T17 and P31, DEF line for line, and
the tile signed off::

    pass  tile-layout (147 s)
    pass  tile-signoff (1035 s)
          SIGNOFF PASS carvel_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    pass  top-layout (173 s)
    FAIL  top-signoff (1972 s)
          FAIL  record       18 of 19 items passed, 0 s
                  fail cell_area_um2: 3409.1, recorded as 3929.2 (within 78.6)
          SIGNOFF FAIL carvel_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

Every other check of the top passed, and so did the project's checks that
followed (instances, SLVT share, channels, utilization, four-state reset,
flat timing, setup at flip-flops, clock insertion and both shift runs). The
``--record`` runs on T17 and P31 had renewed every recorded figure that
their checks give except the cell area, which comes from the placement
check, and the top's cell area had fallen by 13% with its hold buffers.
Commit b5c8113 records the placement figures of both levels, and R4 was
stopped during its bench power steps.

R5, on commit b5c8113
---------------------

R5 started from a fresh clone of b5c8113, with ``POWER_JOBS=8`` for the
bench power steps, and ran 111 minutes::

    pass  tile-layout (125 s)
    pass  tile-signoff (878 s)
          SIGNOFF PASS carvel_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    pass  top-layout (175 s)
    pass  top-signoff (2066 s)
          SIGNOFF PASS carvel_top: 31 passed; not applicable: frozen, antenna, rebuilt
    pass  checks (8 s)
    pass  flat-timing (68 s)
    pass  flat-setup-flops (11 s)
    pass  clock-insertion (26 s)
    pass  shift-tile (1 s)
    pass  shift-top (4 s)
    pass  power-compare (578 s)
    pass  power-compare-top (314 s)
    pass  power-compare-block (2394 s)
    pass  ir-maps (13 s)
    signoff: 14 passed, 0 failed

Both layouts again came out equal to those of T17 and P31, DEF line for
line, and each sign-off run's record check found every recorded figure
within 2% of ``runs/signoff.csv``. The top's surviving mutants are 27 (argued
equivalent) and 101, 102 and 113 (clock gates held open); the tile's are
those of release 1.1.

.. list-table:: R5 against the figures in the README (runs T17 and P31)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - README
     - R5
   * - tile setup at SS, hold at FF, shift setup at SS
     - +48.9, +7.0, +4,304 ps
     - +48.9, +7.0, +4,304.1 ps
   * - top setup at SS, hold at FF, shift setup at SS
     - 0 (latch), +4.9, +870.9 ps
     - 0 (latch), +4.9, +870.9 ps
   * - setup at flip-flops and clock gates, sign-off and flat
     - +12.5, +21.6 ps
     - +12.5, +21.6 ps
   * - flat timing, every mode and corner
     - passes; hold at FF +2.2 ps
     - passes; hold at FF +2.2 ps
   * - insertion of ``clk_core``, ``clk_cfg``, skew over the tiles (SS)
     - 579.4, 576.2, 80.5 ps
     - 579.4, 576.2, 80.5 ps
   * - tile utilization
     - 51.2%
     - 51.2%
   * - die areas
     - 10,597 and 102,480 um2
     - 10,597.3 and 102,475.2 um2
   * - SLVT share
     - 7.7%, 3.8%
     - 7.7%, 3.8%
   * - static drop at virus power, tile and top
     - 0.359%, 0.910%
     - 0.359%, 0.910%
   * - both levels at 1.25 times virus power
     - 1.57% (11.0 mV)
     - 11.00 mV and 10.58 mV
   * - virus power of the block (sign-off)
     - 217.6 mW
     - 217.59 mW
   * - tile bench power: virus, next run, sustained
     - 26.2, 12.4, 12.1 mW
     - 26.186, 12.437, 12.091 mW
   * - top's own cells: virus, next run, sustained
     - 13.0, 8.1, 6.5 mW
     - 13.034, 8.147, 6.530 mW
   * - whole block: virus, next run
     - 221.8, 108.2 mW
     - 221.796, 108.179 mW
   * - instances: tile, top, block
     - 32,664, 27,518, 288,830
     - 32,664, 27,518, 288,830
   * - scan chains through the routed netlists
     - 7,037 and 59,605 flip-flops
     - 7,037 and 59,605, 8 chains each
   * - throughput of the sustained run
     - 400.17 Gb/s
     - 400.17 Gb/s

CI was also run on b5c8113 from a fresh clone with an empty ``HOME``, as
the landing runs it: 7 of 7 steps passed in 18 minutes.

What was not run: the hand-off was collected afterwards from R5's build
(``make handoff HANDOFF_RUN=P31``, 38 files with the manifest, after the
four IR maps of ``runs/`` had been drawn from this run), not by ``make signoff``.
