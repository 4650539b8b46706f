Release 1.0: sign-off from a clean checkout (R2)
================================================

``make signoff`` ran on a fresh clone of the release commit 1866db0 with an
empty build folder, on 8 threads (96 minutes, beside other work on the
machine). It rebuilt the tile and the top from the RTL to GDS, ran the
sign-off command on each and then the project's checks::

    pass  tile-layout (150 s)
    pass  tile-signoff (1101 s)
          SIGNOFF PASS carvel_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    pass  top-layout (220 s)
    pass  top-signoff (2561 s)
          SIGNOFF PASS carvel_top: 31 passed; not applicable: frozen, antenna, rebuilt
    pass  checks (10 s)
    FAIL  flat-timing (99 s)
          func SS  setup -35.7 ps, 2 failing  hold +27.2 ps, 0 failing  FAIL
    pass  flat-setup-flops (18 s)
    pass  clock-insertion (41 s)
    pass  shift-tile (2 s)
    pass  shift-top (6 s)
    pass  power-compare (1029 s)
    pass  power-compare-top (504 s)
    pass  ir-maps (17 s)
    signoff: 12 passed, 1 failed

The ``record`` check of each sign-off run found every main figure within 2%
of ``runs/signoff.csv`` (18 of 18 at the tile, 19 of 19 at the top). The
failing step is the flat timing of the two ``scan_out`` port paths that
stands on the pending list (``closing_signoff.rst``).

.. list-table:: R2 against the figures in the README (runs T12 and P20)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - README
     - R2
   * - tile setup at SS, hold at FF, shift setup at SS
     - +59.3, +9.1, +4,293 ps
     - +59.3, +9.1, +4,292.9 ps
   * - top setup at SS, hold at FF, shift setup at SS
     - 0 (latch), +11.1, +875.7 ps
     - 0 (latch), +11.1, +875.7 ps
   * - setup at flip-flops and clock gates, sign-off and flat
     - +11.2, +19.5 ps
     - +11.2, +19.5 ps
   * - flat hold at FF
     - +9.1 ps
     - +9.1 ps
   * - insertion of ``clk_core``, ``clk_cfg``, skew over the tiles (SS)
     - 536.2, 535.6, 33.8 ps
     - 536.2, 535.6, 33.8 ps
   * - tile utilization
     - 51.3%
     - 51.3%
   * - die areas
     - 10,597 and 102,480 um2
     - 10,597.3 and 102,475.2 um2
   * - SLVT share
     - 7.2%, 3.4%
     - 7.2%, 3.4%
   * - static drop at virus power, tile and top
     - 0.380%, 0.888%
     - 0.380%, 0.888%
   * - both levels at 1.25 times virus power
     - 1.57% (11.0 mV)
     - 11.00 mV and 10.80 mV
   * - virus power of the block
     - 214.7 mW
     - 214.70 mW
   * - tile bench power: virus, next run, sustained
     - 25.7, 12.0, 11.6 mW
     - 25.732, 11.984, 11.607 mW
   * - top's own cells: virus, next run, sustained
     - 13.8, 8.4, 6.4 mW
     - 13.778, 8.368, 6.420 mW
   * - instances: tile, top, block
     - 32,854, 34,609, 297,441
     - 32,854, 34,609, 297,441
   * - scan chains
     - 7,037 and 59,605 flip-flops
     - 7,037 and 59,605 flip-flops
   * - mutants caught, all and control (tile)
     - 28 of 30, 15 of 20
     - 28 of 30, 14 of 20
   * - mutants caught, all and control (top)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - line rate of the sustained run
     - 400.17 Gb/s
     - 400.17 Gb/s

Every figure came out as in T12 and P20 but one. The tile's control
mutants read 14 of 20 (the bar is 14). In the release run of T12 the
command set control mutant 100 aside by its rule for changes that touch only
a RAM's idle pins, unused reads, the order of words or scan mode, and drew
another, while the plain run of R2 kept it and counted it as a survivor.

``make power-compare-block`` and ``make handoff`` are not part of
``make signoff`` and were run on the build of the closing runs
(``block_power.rst``, ``doc/integration.rst``).
