Trial layouts of the 1.125 GHz grade (T18, P34)
===============================================

The 1.125 GHz grade times ``clk_core`` at 888 ps. To find its long paths,
both levels were built once with the released flow and RTL, and with only the
period changed: ``make grade-1125-layout`` writes the grade's constraints as
``set core_period 888`` ahead of the released files and builds the tile (T18)
and the top with eight copies of it (P34) in ``build/grade_1125``. The
released build is untouched, and rebuilding it from the same commit gave
DEFs identical to T17 and P31.

Sign-off read both trial layouts at 888 ps with the released limits and port
budgets (``make grade-1125-reading``, which runs ``--only
parasitics,slack,electrical`` with ``-D build=build/grade_1125``). The flat
timing, the clock insertion and the worst setup path of each group of
endpoints come from the project's scripts on sign-off's parasitics
(``make grade-1125-timing``). Every reading is in functional mode with the
scan flops, clock gates, 5% derates and 28 ps of setup uncertainty in. For
comparison, the released layouts of run R5 were read with the same scripts
at 943 ps and again at 888 ps. The ``grade-1125-*`` targets named here were
removed when release 2.0 moved the released layouts themselves to 888 ps
(record Closure of the 1.125 GHz grade); the record keeps the commands as
they were run.

Results
-------

Sign-off on the trial layouts at 888 ps:

.. code-block:: text

   carvel_tile   FAIL  slack  29 of 30 items passed
                 fail setup/func/SS: -0.011174 ns (at least 0), in_valid to
                 u_input.g_data[7].u_data.u_gate.u_icg/ENA; 3 of 14187 endpoints miss
                 (hold +5.4 ps at FF; shift setup +4,315 ps)
                 PASS  parasitics, electrical
   carvel_top    PASS  slack  36 of 36 items passed (setup 0 at a lockup latch, hold +2.7 ps
                 at FF, shift setup +815.7 ps)
                 PASS  parasitics, electrical

Flat, the top with its tiles at 888 ps:

.. code-block:: text

   func SS  setup +0.0 ps, 0 failing  hold +13.4 ps, 0 failing  PASS
   func FF  setup +104.5 ps, 0 failing  hold -3.5 ps, 3 failing  FAIL
   func SS  clk_core 582.0 ps  clk_cfg 575.5 ps  tile skew 93.9 ps, tile inputs 13.8 ps  PASS

.. list-table:: Layout figures
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - T17, P31 (943 ps)
     - T18, P34 (888 ps)
   * - tile instances (taps, fill and decap aside)
     - 32,664
     - 32,801
   * - top instances, tiles counted at their level
     - 27,518
     - 27,743
   * - block instances
     - 288,830
     - 290,151
   * - tile hold buffers, repair buffers and resizing
     - 344, 1,487
     - 443, 1,800
   * - top hold buffers, repair buffers and resizing
     - 605, 3,866
     - 500, 3,910
   * - SLVT share, tile and top
     - 7.7%, 3.8%
     - 8.1%, 4.5%
   * - tile utilization, routed (target 52%, band 50 to 54%)
     - 51.2%
     - 51.4%
   * - global-route overflow, router violations
     - none, 0
     - none, 0
   * - clock insertion at SS, ``clk_core`` and ``clk_cfg``
     - 579.4, 576.2 ps
     - 582.0, 575.5 ps
   * - skew over the tiles' registers at SS
     - 80.5 ps
     - 93.9 ps

The tile still fits its outline: at 51.4% it stays inside the band, with
the outline of release 1.2.

.. list-table:: Worst setup slack at SS by group (ps; failing endpoints in parentheses)
   :header-rows: 1
   :widths: 40 20 20 20

   * - tile alone, against its port budgets
     - T17 at 943
     - T17 at 888
     - T18 at 888
   * - input register to locator
     - +64.6
     - +9.6
     - +40.2
   * - locator
     - +73.0
     - +18.0
     - +39.3
   * - locator to mask generator
     - +111.2
     - +56.2
     - +133.8
   * - mask generator to prefix sum
     - +71.8
     - +16.8
     - +31.3
   * - prefix sum to shifter
     - +74.0
     - +19.0
     - +51.8
   * - shifter to assembler
     - +98.4
     - +43.4
     - +58.7
   * - assembler's fill and rotate-and-merge loop
     - +123.6
     - +68.6
     - +72.0
   * - assembler to queue
     - +96.3
     - +41.3
     - +89.8
   * - queue
     - +259.6
     - +204.6
     - +290.5
   * - ``in_valid`` into the input group's clock gates
     - +48.9
     - -6.1 (6)
     - -11.2 (3)
   * - other stream inputs
     - +113.3
     - +58.3
     - +53.1
   * - ``rst_n``
     - +51.5
     - -3.5 (1)
     - +23.0
   * - ``cfg_*``
     - +483.7
     - +428.7
     - +422.0
   * - ``evt_*``
     - +178.1
     - +123.1
     - +202.5
   * - stream outputs
     - +61.9
     - +6.9
     - +21.2

.. list-table:: Worst setup slack at SS by group, flat (ps; failing endpoints in parentheses)
   :header-rows: 1
   :widths: 40 20 20 20

   * - top with its tiles
     - P31 at 943
     - P31 at 888
     - P34 at 888
   * - inside the tiles
     - +64.6
     - +9.6
     - +30.8
   * - events into the counters' clock gates
     - +21.6
     - -33.4 (30)
     - +28.5
   * - events into the counters' registers
     - +75.9
     - +20.9
     - +109.2
   * - counters' adds
     - +43.4
     - -11.6 (4)
     - +48.4
   * - strip to tiles (``cfg_*``, ``rst_n``)
     - +57.6
     - +2.6
     - +51.3
   * - lockup latches to the next tile's scan flops
     - +56.8
     - +29.3
     - +16.2
   * - AXI (``clk_cfg`` to ``clk_cfg``)
     - +267.7
     - +157.7
     - +250.6
   * - ``clk_cfg`` to ``clk_core``
     - +393.3
     - +338.3
     - +327.0
   * - ``clk_core`` to ``clk_cfg``
     - +218.6
     - +191.1
     - +196.2
   * - stream inputs
     - +114.9
     - +59.9
     - +55.1
   * - stream outputs
     - +166.9
     - +111.9
     - +135.7

Timed at 888 ps, the released layouts miss where the plan expected: 55 ps
comes off every path, so the event paths into the counters' gates, the
counters' adds and the tile's ``in_valid`` and ``rst_n`` paths fail. The
trial layouts close all of them but one, because the repair now works
against 888 ps. No RTL path is long: the worst inside a tile has +30.8 ps
flat, and the assembler's loop +72.0 ps.

Misses and their fixes
----------------------

``in_valid`` into the input group's clock gates (tile, -11.2 ps, 3 of 10
gates). The path is the port, its input buffer, the OR gate that opens the
gates in reset, and the gate's enable, whose setup at SS is 72 ps in the RVT
clock gate that the wrapper instantiates. The input group is clocked early
by design (plan, Arrival at the tile boundary), about 130 ps before the
register that sign-off's port budget counts from, so the 595 ps budget
leaves little. The top reads the same pins at +55.1 ps flat, since its
real share of the budget is smaller than the tile's budget allows. The
smallest fix is physical: the input group's clock gates in SLVT, which have
the same footprint. ``make grade-1125-input-gates`` swaps the ten gates in
memory on T18 and reads +9.0 ps (from -11.4 ps on the layout's own
extraction), for 10 SLVT cells in 32,801. The hold of the stream inputs with
those gates was not read. Where the clock gate wrapper stays RVT, the other
fix is a port budget for ``in_valid`` of its own, derived from the top's
measured share, as a change of the plan's port budgets.

Hold at the top's ``scan_in`` ports into tile 0 (flat FF, -3.5, -1.0 and
-0.6 ps on ``scan_in[2]``, ``[7]`` and ``[3]``). Sign-off at the top reads
these pins at +2.7 ps through the tile's timing model, and flat timing reads
the tile's first scan flops 4 to 6 ps worse, as it did in release 1.2 (+2.2
ps flat in P31). The smallest fix is physical: a hold delay on those three
nets at the top, by the routed repair with a margin that covers the flat
difference, or a routed ECO.

Correction, from the closure of the grade (``grade_1125_closure.rst``): the
+2.7 ps above is the top's least hold anywhere, at a strip register, and not
its reading at these pins, which is +13.0 to +16.0 ps. The flat timing
counted the top's port budgets from a register near the mean of every
register, the tiles' included, and not from the strip's, as the plan and
sign-off do. That alone moved these pins by 15.3 ps.

The skew over the tiles' registers is 93.9 ps against 100 ps, up from 80.5
ps, because the trial tile's own tree spreads 81.7 ps against 70.4 ps. It
meets the limit but leaves little for the next build.

No group needs an RTL change. A long RTL path would have shown in the tile
alone, where every register-to-register group has more than +30 ps.

Power and IR drop (estimates)
-----------------------------

The virus run at 888 ps (``+test=virus +period_ns=0.888``) on the routed
trial tile draws 27.749 mW in the bench power script (``make
grade-1125-power``), against 26.186 mW for T17 at 943 ps (R5). The virus
sends one word every cycle, so its power follows the clock: the ratio is
1.060, and 943/888 is 1.062.

The static drop below is an estimate. It scales R5's sign-off drop by the
ratio of the virus powers, which holds for the same grid and the same spread
of the power, and it was not read by sign-off's drop check on the trial
layouts. The top's own cells were not simulated at 888 ps and are scaled by
943/888.

.. list-table:: Estimated virus power and static drop at 888 ps
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - R5 sign-off, 943 ps
     - trial, 888 ps (estimate)
   * - virus power of a tile
     - 25.57 mW
     - 27.10 mW
   * - virus power of the block
     - 217.59 mW
     - 230.6 mW
   * - static drop of the tile, VDD and VSS
     - 0.347%, 0.359%
     - 0.368%, 0.380%
   * - static drop of the top, VDD and VSS
     - 0.910%, 0.850%
     - 0.964%, 0.901%
   * - sum at 1.25 times the virus power, worst rail
     - 11.00 mV (1.57%)
     - 11.66 mV (1.67%)

Each share stays within its limit (tile 0.8%, top 1.6%), and the sum within
21 mV.

Not checked
-----------

The trial was not signed off whole: no DRC, LVS, IR, bench, mutants or
equivalence ran on it, and the shift mode was read only by sign-off's slack
check. Hold of the stream inputs with SLVT input gates, and the top's own
cells in the virus run at 888 ps, were not measured. The grade's own limits
are not yet part of the project, so these readings use the released limits
with the grade's constraints.
