Closing sign-off of both levels (T12, P20)
==========================================

The layouts of runs T12 and P20 (commit ce7e32b, the tile's views committed
in 03098e0) went through the sign-off command once at each level with the
release bars, the tile first, and each ended in SIGNOFF PASS. The outline
goals and the project's faults are in both configurations. Before the
release runs, a run with ``--record`` of the checks that give the main
figures wrote them to ``runs/signoff.csv``, and the ``record`` check of each
release run found them unchanged. The top's first such run ran while the
tile's release run had emptied its folder, so it took no tile power and
wrote 13.7 mW; a second run of the power check alone wrote 214.7 mW.

Tile (T12)
----------

``signoff run signoff/carvel_tile.toml --release`` (22 minutes, 8 threads)::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        30 of 30 items passed, 191 s
    PASS  drc          3 of 3 items passed, 904 s
    PASS  mutants      2 of 2 items passed, 1003 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 316 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS carvel_tile: 30 passed; not applicable: frozen, macros, antenna, levels

.. list-table:: Tile figures
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - T12
     - T7
   * - setup slack at SS, functional
     - +59.3 ps
     - +90.4 ps
   * - hold slack at FF
     - +9.1 ps
     - +8.5 ps
   * - routed utilization
     - 51.3%
     - 52.1%
   * - die area (goal at most 10,600 um2)
     - 10,597 um2
     - 10,558 um2
   * - virus power
     - 25.13 mW
     - 25.33 mW
   * - static drop at virus power (limit 0.8%)
     - 0.380% (2.66 mV)
     - 0.405%
   * - mutants caught, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - instances
     - 32,854
     - 33,895

Top (P20)
---------

``signoff run signoff/carvel_top.toml --release`` (52 minutes, 8 threads),
after the tile's::

    PASS  electrical   13 of 13 items passed, 157 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  ir           2 of 2 items passed, 1288 s
            note: static, with ideal supplies: VDD over its 68 pin shapes on M9; VSS over its 65 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 2951 s
    PASS  drc          3 of 3 items passed, 2956 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 154 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS carvel_top: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table:: Top figures
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - P20
     - P9
   * - setup slack at SS, functional
     - 0 ps where a lockup latch borrows
     - the same
   * - the same at flip-flops and clock gates (``make flat-setup-flops``)
     - +11.2 ps, flat +19.5 ps
     - +30.0 ps, flat +40.8 ps
   * - hold slack at FF
     - +11.1 ps
     - +10.0 ps
   * - setup slack at SS, shift
     - +875.7 ps
     - +872.8 ps
   * - die area (goal at most 102,500 um2)
     - 102,475 um2
     - 102,138 um2
   * - virus power, whole block
     - 214.7 mW
     - 216.8 mW
   * - static drop at virus power (limit 1.6%)
     - 0.888% (6.22 mV), fed at the bumps alone
     - 0.595%, fed at the bumps and the straps' ends
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - instances, tiles counted at their level
     - 34,609
     - 36,970

The top's drop rose because its supply pins are now only the pieces of the
M9 straps under the bumps (68 and 65 shapes). Up to P9 the grid builder's
pins at the ends of the M7 to M9 straps on the north and south edges stood
too, and sign-off fed the grid over them.

Project checks
--------------

On the same layouts, with the parasitics of the sign-off runs:

::

    Check SLVT carvel_tile: pass (7.2%, 2,353 of 32,854 cells, limit 28%)
    Check SLVT carvel_top: pass (3.4%, 1,181 of 34,609 cells, limit 28%)
    Check tile instances: pass (32,854 against the plan's 32,854, limit 33,511; estimate 26,000)
    Check top instances: pass (34,609 against the plan's 34,609, limit 35,301; estimate 11,000)
    Check block instances: pass (297,441 against the plan's 297,441, limit 303,390; estimate 219,000)
    Check channel u_tile_0 to u_tile_1: pass (5.076 um, limit 10 um)   (and the six others alike)
    Check utilization carvel_tile: pass (51.3%, 5,274.9 of 10,285.2 um2 of rows, band 50% to 54%)
    four-state reset runs: every control output known in all 64 judged cycles

    shift: PASS, 8 chains, lags add up to 7037 scan flops
    shift: PASS, 8 chains, lags add up to 59605 scan flops

    func SS  clk_core 536.2 ps  clk_cfg 535.6 ps  tile skew 33.8 ps, tile inputs 9.4 ps  PASS
    func TT  clk_core 415.3 ps  clk_cfg 407.1 ps  tile skew 25.3 ps, tile inputs 7.8 ps  PASS
    func FF  clk_core 353.6 ps  clk_cfg 336.6 ps  tile skew 23.7 ps, tile inputs 7.1 ps  PASS

    func SS setup at flip-flops and clock gates:  flat +19.5 ps  signoff +11.2 ps  PASS

    func SS  setup -35.7 ps, 2 failing  hold +27.2 ps, 0 failing  FAIL
    func TT  setup +4.3 ps, 0 failing  hold +15.3 ps, 0 failing  PASS
    func FF  setup +95.1 ps, 0 failing  hold +9.1 ps, 0 failing  PASS
    shift SS  setup +875.6 ps, 0 failing  hold +27.2 ps, 0 failing  PASS
    shift TT  setup +899.6 ps, 0 failing  hold +15.3 ps, 0 failing  PASS
    shift FF  setup +909.9 ps, 0 failing  hold +9.1 ps, 0 failing  PASS
    Flat timing: FAIL

    tile: The virus run draws the most: 25.732 mW, against 11.984 mW for test=overflow (sustained 11.607 mW)
    top's own cells: The virus run draws the most: 13.778 mW, against 8.368 mW for test=overflow (sustained 6.420 mW)

Flat timing fails at SS in the functional mode on two port paths, from the
last flip-flops of chains 0 and 1 to ``scan_out[0]`` (-35.7 ps) and
``scan_out[1]`` (-18.8 ps). Every path between registers passes, inside the
tiles (+59.3 ps), between top and tiles and in the top alone. The flat
session reads the top's constraints on the flat netlist, where
``at_mean_arrival`` takes a register of ``u_tile_7``'s assembler as the
reference of the port budgets, while sign-off, which sees the tiles as models, takes one of
the strip's counter registers and passes both paths. The two readings of a
port budget differ by about 40 ps at SS here. Sign-off's reading is the
specification's, but the flat check is the project's own, so it stands on
the pending list rather than being changed after it failed. Making the flat
session take sign-off's reference register, or ending these two chains on a
flip-flop nearer their pins, would close it; neither was done.

The IR maps and grid currents of these runs are in ``ir_maps.rst``, and the
bench power of the whole block in ``block_power.rst``.

Hand-off
--------

``make handoff HANDOFF_RUN=P20`` on the same build wrote 37 files (2.8 GB,
3 minutes with the virus run's activity) and a manifest that names run P20
and commit ab44c54, clean. The manifest script stops with an error on a
folder that lacks a kind of view (a copy with only the bump map and the
tile's abstract) and on a file of no known kind. The GDS, netlists and SPEF
stay in the build folder; the tile's abstract and models are also committed
under ``views/carvel_tile``, and sign-off's ``rebuilt`` check found them
equal to the ones just built (4 of 4 items).

Top again (P22)
---------------

Run P22 moved each scan chain's end beside its ``scan_out`` port on the
routed database (``chain_ends.rst``), which closes the two flat-timing
misses above. The tile is T12's. A run of ``--record`` over the checks that
give the top's main figures (size, slack, power, routing, constrained,
exceptions, sdc) wrote them to ``runs/signoff.csv`` first: hold 12.3 ps
(11.1 in P20), 214.71 mW, 328,236 um of wire. Then
``signoff run signoff/carvel_top.toml --release`` (38 minutes, 8 threads)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  parasitics   3 of 3 items passed, 98 s
    PASS  electrical   13 of 13 items passed, 99 s
    PASS  slack        36 of 36 items passed, 99 s
    PASS  corners      11 of 11 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  crossings    4 of 4 items passed, 123 s
    PASS  grid         7 of 7 items passed, 187 s
    PASS  macros       7 of 7 items passed, 288 s
    PASS  rtl          6 of 6 items passed, 310 s
    PASS  routing      6 of 6 items passed, 349 s
    PASS  bench        15 of 15 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 371 s
    PASS  gatesim      24 of 24 items passed, 384 s
    PASS  power        3 of 3 items passed, 402 s
    PASS  lvs          7 of 7 items passed, 517 s
    PASS  ir           2 of 2 items passed, 605 s
    PASS  exceptions   3 of 3 items passed, 1386 s
    PASS  clocks       13 of 13 items passed, 1386 s
    PASS  constrained  19 of 19 items passed, 1387 s
    PASS  sdc          20 of 20 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 2098 s
    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 134 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS carvel_top: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table:: Top figures, P22 against P20
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - P22
     - P20
   * - setup slack at SS, functional
     - 0 ps where a lockup latch borrows
     - the same
   * - the same at flip-flops and clock gates (``make flat-setup-flops``)
     - +11.9 ps, flat +20.0 ps
     - +11.2 ps, flat +19.5 ps
   * - hold slack at FF
     - +12.3 ps
     - +11.1 ps
   * - setup slack at SS, shift
     - +875.7 ps
     - +875.7 ps
   * - output hold at ``scan_out[0]``, FF
     - +45.3 ps
     -
   * - die area (goal at most 102,500 um2)
     - 102,475 um2
     - 102,475 um2
   * - virus power, whole block
     - 214.7 mW
     - 214.7 mW
   * - static drop at virus power (limit 1.6%)
     - 0.889% (6.22 mV)
     - 0.888% (6.22 mV)
   * - instances, tiles counted at their level
     - 34,652
     - 34,609

The project's checks on the same layouts, with the parasitics of the
release runs of T12 and P22::

    Check SLVT carvel_tile: pass (7.2%, 2,353 of 32,854 cells, limit 28%)
    Check SLVT carvel_top: pass (3.4%, 1,178 of 34,652 cells, limit 28%)
    Check tile instances: pass (32,854 against the plan's 32,854, limit 33,511; estimate 26,000)
    Check top instances: pass (34,652 against the plan's 34,609, limit 35,301; estimate 11,000)
    Check block instances: pass (297,484 against the plan's 297,441, limit 303,390; estimate 219,000)
    Check channel u_tile_0 to u_tile_1: pass (5.076 um, limit 10 um)   (and the six others alike)
    Check utilization carvel_tile: pass (51.3%, 5,274.9 of 10,285.2 um2 of rows, band 50% to 54%)
    four-state reset runs: every control output known in all 64 judged cycles

    func SS  setup +0.0 ps, 0 failing  hold +27.2 ps, 0 failing  PASS
    func TT  setup +5.2 ps, 0 failing  hold +15.3 ps, 0 failing  PASS
    func FF  setup +96.0 ps, 0 failing  hold +9.1 ps, 0 failing  PASS
    shift SS  setup +875.6 ps, 0 failing  hold +27.2 ps, 0 failing  PASS
    shift TT  setup +899.6 ps, 0 failing  hold +15.3 ps, 0 failing  PASS
    shift FF  setup +909.9 ps, 0 failing  hold +9.1 ps, 0 failing  PASS
    Flat timing: PASS

    func SS setup at flip-flops and clock gates:  flat +20.0 ps  signoff +11.9 ps  PASS

    func SS  clk_core 536.7 ps  clk_cfg 535.6 ps  tile skew 33.9 ps, tile inputs 9.5 ps  PASS
    func TT  clk_core 415.7 ps  clk_cfg 407.1 ps  tile skew 25.4 ps, tile inputs 7.9 ps  PASS
    func FF  clk_core 353.9 ps  clk_cfg 336.7 ps  tile skew 23.8 ps, tile inputs 7.2 ps  PASS

    shift: PASS, 8 chains, lags add up to 7037 scan flops
    shift: PASS, 8 chains, lags add up to 59605 scan flops

    top's own cells: The virus run draws the most: 13.787 mW, against 8.376 mW for test=overflow (sustained 6.424 mW)

    VDD: 1.25 x (2.580 + 6.223) mV = 11.00 mV against 3% of 0.7 V = 21.0 mV: pass
    VSS: 1.25 x (2.659 + 5.979) mV = 10.80 mV against 3% of 0.7 V = 21.0 mV: pass

The tile's bench power (``make power-compare``) was not run again, since the
tile's layout is T12's; its figures above stand. With flat timing passing,
the row ``flat-timing`` is off the pending list, which is now empty.
