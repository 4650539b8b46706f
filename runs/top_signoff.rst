Top sign-off (P9)
=================

The top of run P9 (commit 317ae42, with the tile of run T7) went through a
whole sign-off run on a clean checkout of commit 895fd44, which changed only
documents and the pending list since the layout was built. The run took 52
minutes on 8 cores with ``--record``, most of it in the DRC deck (215
windows). Every check passed, and the ``levels`` check found the tile's own
whole run (T7) passed on the same GDS and RTL::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS carvel_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst functional setup at SS reads 0 ps on the path from the last tile's
``scan_out`` into its lockup latch, which borrows the time it needs from the
half cycle after it; the path out of the latch meets setup. Sign-off times
the tiles by their Liberty models. The project's own scripts read the flat
layout (``make flat-timing``, ``make clock-insertion``) and passed on this
run's parasitics.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS
     - 0 ps (latch borrowing), met elsewhere
     - >= 0
   * - hold slack, FF, both modes
     - +10.0 ps
     - >= 0
   * - setup slack, shift, SS
     - +872.8 ps
     - >= 0
   * - mean clock arrival at the top's port registers (SS, TT, FF)
     - 483.4, 375.5, 318.0 ps
     -
   * - flat ``clk_core`` and ``clk_cfg`` insertion at SS
     - 540.4 ps, 541.0 ps
     - 595 ps, 714 ps
   * - flat skew over all tiles' registers at SS
     - 44.2 ps
     - 100 ps
   * - virus power, whole block (tiles 202.7 mW)
     - 216.8 mW
     -
   * - static IR drop at virus power, top
     - 0.595% (4.16 mV)
     - 1.6%
   * - with the tile's 0.405%, at 1.25 times virus power
     - 1.25%
     - 3%
   * - placed cells at the top, tiles counted as one each
     - 36,970
     -
   * - DRC and router violations
     - 0, 0
     - 0
   * - line and branch coverage
     - 100%, 100%
     - 90%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 26, 14

Mutants that survive: 27 changes only the assembler's second data word in
cycles where it is not valid, and 101 and 102 let an input slice load while
``in_valid`` is low. Nothing reads either value, so these three cannot change
an output. 113 changes ``out_data`` only while ``out_valid`` is low, where
the interface specification gives no value. The figures went to
``runs/signoff.csv``.
