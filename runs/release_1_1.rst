Release 1.1: sign-off from a clean checkout (R3)
================================================

``make signoff`` ran on a fresh clone of commit 3d38031 with an empty build
folder, on 8 threads (108 minutes, beside other work on the machine). That
commit holds the flow, constraints and RTL of release 1.1; the commits after
it change only documents and run records. It rebuilt the tile and the top
from the RTL to GDS, ran the sign-off command on each and then the
project's checks::

    pass  tile-layout (148 s)
    pass  tile-signoff (1145 s)
          SIGNOFF PASS carvel_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    pass  top-layout (212 s)
    pass  top-signoff (2884 s)
          SIGNOFF PASS carvel_top: 31 passed; not applicable: frozen, antenna, rebuilt
    pass  checks (11 s)
    pass  flat-timing (115 s)
    pass  flat-setup-flops (20 s)
    pass  clock-insertion (49 s)
    pass  shift-tile (3 s)
    pass  shift-top (8 s)
    pass  power-compare (1282 s)
    pass  power-compare-top (603 s)
    pass  ir-maps (22 s)
    signoff: 13 passed, 0 failed

The ``record`` check of each sign-off run found every main figure within 2%
of ``runs/signoff.csv``. Both routed layouts came out equal to those of T12
and P22, DEF line for line apart from the header, and the chain-end step
logged the same eight moves as in P22.

.. list-table:: R3 against the figures in the README (runs T12 and P22)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - README
     - R3
   * - tile setup at SS, hold at FF, shift setup at SS
     - +59.3, +9.1, +4,293 ps
     - +59.3, +9.1, +4,292.9 ps
   * - top setup at SS, hold at FF, shift setup at SS
     - 0 (latch), +12.3, +875.7 ps
     - 0 (latch), +12.3, +875.7 ps
   * - setup at flip-flops and clock gates, sign-off and flat
     - +11.9, +20.0 ps
     - +11.9, +20.0 ps
   * - flat timing, every mode and corner
     - passes; hold at FF +9.1 ps
     - passes; hold at FF +9.1 ps
   * - insertion of ``clk_core``, ``clk_cfg``, skew over the tiles (SS)
     - 536.7, 535.6, 33.9 ps
     - 536.7, 535.6, 33.9 ps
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
     - 0.380%, 0.889%
     - 0.380%, 0.889%
   * - both levels at 1.25 times virus power
     - 1.57% (11.0 mV)
     - 11.00 mV and 10.80 mV
   * - virus power of the block (sign-off)
     - 214.7 mW
     - 214.71 mW
   * - tile bench power: virus, next run, sustained
     - 25.7, 12.0, 11.6 mW
     - 25.732, 11.984, 11.607 mW
   * - top's own cells: virus, next run, sustained
     - 13.8, 8.4, 6.4 mW
     - 13.787, 8.376, 6.424 mW
   * - instances: tile, top, block
     - 32,854, 34,652, 297,484
     - 32,854, 34,652, 297,484
   * - scan chains
     - 7,037 and 59,605 flip-flops
     - 7,037 and 59,605 flip-flops
   * - mutants caught, all and control (tile)
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - mutants caught, all and control (top)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - line rate of the sustained run
     - 400.17 Gb/s
     - 400.17 Gb/s

Every figure came out as in T12 and P22. The tile's control mutants read 15
of 20 this time, with one set aside by the command's rule, where R2's plain
run had read 14.

``make power-compare-block`` and ``make handoff`` are not part of
``make signoff`` and were run on the build of P22 (``block_power.rst``).
