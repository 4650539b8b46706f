Release 2.1 (R9)
================

Release 2.1 is commit c7192fb. It changes the top's port buffers and its
hold repair before routing, which brings the top from 28,621 to 27,961
instances (run P45, record Instance count of the top). The tile is T20, as
in release 2.0.

R9, on commit c7192fb
---------------------

R9 is ``make signoff`` from a fresh clone of c7192fb with an empty build
folder, with the defaults (sign-off on 8 threads, ``POWER_JOBS=4``). A CI
rehearsal ran beside its tile sign-off, which is why the tile's two runs
took about 20 minutes each against 15 in R8. The steps, in the order that
the script prints them::

    pass  tile-layout (127 s)
    pass  top-layout (193 s)
    pass  tile-signoff (1231 s)
          SIGNOFF PASS carvel_tile: 29 passed; not applicable: lock, frozen, macros, antenna, levels
    pass  tile_1125-signoff (1198 s)
          SIGNOFF PASS carvel_tile_1125: 29 passed; not applicable: lock, frozen, macros, antenna, levels
    pass  top-signoff (2531 s)
          SIGNOFF PASS carvel_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    pass  top_1125-signoff (2528 s)
          SIGNOFF PASS carvel_top_1125: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    pass  flat-timing-1125 (47 s)
    pass  flat-setup-flops-1125 (9 s)
    pass  clock-insertion-1125 (17 s)
    pass  power-compare-1125 (1115 s)
    pass  power-compare-top-1125 (579 s)
    pass  power-compare-block-1125 (5359 s)
    pass  virus-activity-1125 (166 s)
    pass  ir-maps-1125 (15 s)
    pass  checks (9 s)
    pass  shift-tile (1 s)
    pass  shift-top (6 s)
    pass  flat-timing-1060 (74 s)
    pass  flat-setup-flops-1060 (14 s)
    pass  clock-insertion-1060 (23 s)
    pass  power-compare-1060 (1356 s)
    pass  power-compare-top-1060 (585 s)
    pass  power-compare-block-1060 (5558 s)
    pass  virus-activity-1060 (143 s)
    pass  ir-maps-1060 (15 s)
    signoff: 25 passed, 0 failed in 251 min 55 s

The instance check, from the ``checks`` step::

    Check top instances: pass (27,961 against the plan's 27,518, limit 28,068; estimate 11,000; 38,335 taps left out, tiles counted at their level)
    Check block instances: pass (290,385 against the plan's 288,830, limit 294,607; estimate 219,000; 8 x 32,803 + 27,961)

Layouts
-------

R9's tile DEF is byte for byte the one that a build from commit 229c52c
gives (release 2.0's T20). R9's top DEF and netlist are byte for byte those
of the build of P45 made before the commit, in a folder of its own.

Figures
-------

From R9's reports and steps. The tile's figures are those of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``carvel_top`` (943 ps)
     - ``carvel_top_1125`` (888 ps)
   * - setup at SS, functional
     - 0 (lockup latch)
     - 0 (lockup latch)
   * - setup at flip-flops and clock gates: sign-off, flat
     - +65.9, +66.8 ps
     - +10.9, +16.7 ps
   * - hold at FF: sign-off, flat
     - +5.7, +3.1 ps
     - +5.7, +3.1 ps
   * - stream hold at FF (sign-off): at the tiles' input pins, at the outputs
     - +22.0, +69.8 ps
     - not read
   * - scan shift setup at SS
     - +873.9 ps
     - +818.9 ps
   * - port registers from the mean at SS (bound)
     - 32.3 ps (47.15)
     - 32.3 ps (44.4)
   * - clock skew, latency (sign-off)
     - 89.2, 520.8 ps
     - 89.2, 520.8 ps
   * - insertion of ``clk_core``, ``clk_cfg``, skew over the tiles (flat, SS)
     - 584.7, 578.1, 86.5 ps
     - the same
   * - spread at the tiles' clock pins (flat): SS, FF
     - 11.0, 10.2 ps
     - the same
   * - virus power (sign-off, block)
     - 218.55 mW
     - 232.06 mW
   * - static drop, VDD and VSS (limit 1.6%)
     - 0.914%, 0.846%
     - 0.970%, 0.898%
   * - worst drop nodes
     - VDD at ``clock_strip_4_delay_0_buffer``, VSS at ``output7577``
     - the same
   * - both levels added at 1.25 times the virus power (limit 21 mV)
     - 11.33 mV VDD, 10.60 mV VSS
     - 12.03 mV VDD
   * - bench power of the block: virus, next run, sustained
     - 222.6, 112.1 (the 888 ps run), 104.4 mW
     - 236.4, 113.9 (overflow), 108.6 mW
   * - bench power of the top's own cells: virus, next run, sustained
     - 12.9, 8.1, 6.4 mW
     - 13.7, 8.5, 6.6 mW
   * - SLVT share of the top
     - 3.9% (1,094 of 27,961)
     - the same
   * - mutants caught: all, control
     - 29 of 30, 18 of 20
     - the same

The record check passed in all four runs (18 of 18 items at the tile, 19 of
19 at the top). ``runs/signoff.csv`` still holds P36's figures for the top;
R9's lie within the check's 2% of them (cell area 3,563.4 against
3,530.0 um2, wire length 321,097 against 322,207 um, virus power 218.55
against 218.70 mW, hold +5.7 against +7.2 ps, where 2% of the period is
18.9 ps). The file was not recorded again.

The input stage's clock against the strip's mean, flat at FF (``make
clock-groups`` in R9's build folder, functional mode at FF only): the input
register's latest flip-flops come 3.2 ps (tile 2) to 12.9 ps (tile 7)
before the mean, and the output register's mean 16.3 to 26.0 ps after it.

CI
--

A rehearsal of CI from a fresh clone of c7192fb, with an empty HOME and
only ``PATH`` passed to ``.ci/run``, passed 11 of 11 steps in 1,711 s beside
R9's first sign-off run (release 2.0's took 1,214 s beside R7)::

    pass  tile-front (194 s)
    pass  top-front (538 s)
    pass  tile-1125-front (63 s)
    pass  top-1125-front (64 s)
    pass  tile-flow (60 s)
    pass  top-flow (213 s)
    pass  tile-early (119 s)
    pass  tile-1125-early (110 s)
    pass  top-early (127 s)
    pass  top-1125-early (131 s)
    pass  queue-bound (92 s)
    ci: 11 passed, 0 failed

Not run
-------

The mutant proofs (about two hours) and the project's self-tests are not
part of ``make signoff`` and were not run again for this release; the
checks that they test did not change. ``make handoff`` was not run in R9's
build folder. Electromigration, dynamic IR drop and crosstalk were not
checked.
