Clock arrival at the tile boundary (T13 to T17, P23 to P33)
===========================================================

Release 1.1 repaired the stream's hold at the tile boundary bit by bit: the
top of run P22 had 7,641 hold buffers, 5,560 of them at the stream pins
(``boundary_baseline.rst``). These runs design the clock arrival there
instead and take out what the repair added without a failing check. The RTL,
the bench, the constraints and the repair margins stayed as released. Each
run was judged on the layout's own reading of the stream bits before the
repair after routing (``make top-stream-hold``), on the hold buffers by place
(``scripts/hold_buffers.py``), and on sign-off's slack and electrical checks
(``--only slack,electrical``) with the flat checks on the same layouts.

Padding
-------

The layout tool's hold repair also pads ends that already meet its margin.
In P22 that padding, not a failing check, placed most of the top's hold
buffers: at global route 163 ends were under the margin and 2,519 buffers
went in, and after routing 2,137 and 2,187 buffers went in for 103 and 32
ends. Repeating the repair after routing of P22 with the padding turned off
added 111 and 34 buffers instead. From run P23 both levels repair hold that
way, before routing and after it (the option is set in ``tools/``, see
``tools/README.rst``). The tile's hold buffers fell from 678 to 240 in
T14, and its sign-off hold from +9.1 to +6.0 ps. The flat timing of the top
with its tiles then read +6.0 ps inside the tiles, so the tile's margin of
8 ps still covers the difference between the two readings.

``clk_cfg``
-----------

In P22 the tree builder spread ``clk_cfg`` from the divider's gate over the
whole strip. Its registers came 20.4 ps before the strip's ``clk_core``
registers at FF and 7.2 ps before them at SS, because that tree's LVT buffers
and thin wires scale with the corner unlike the SLVT trunk, and the shift
mode's mean arrival lay 3.5 ps before the functional one at FF.

``clk_cfg`` now has a trunk of its own, built as ``clk_core``'s is, two rows
below it, with taps beside ``clk_core``'s (``flow/top/clock_trunk.tcl``).
Sign-off's mean arrivals (ps):

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - run
     - ``clk_cfg`` trunk
     - FF ``clk_core``
     - FF ``clk_cfg``
     - SS ``clk_core``
     - SS ``clk_cfg``
   * - P22
     - none, the tree builder's tree from the gate
     - 315.2
     - 294.8
     - 478.9
     - 471.7
   * - P23
     - the gate drives the trunk; taps one buffer short of the strip's
     - 324.8
     - 322.3
     - 493.3
     - 509.3
   * - P24
     - a root buffer beside the gate; taps as the strip's
     - 316.4
     - 334.5
     - 482.3
     - 509.8
   * - P25
     - a root buffer beside the gate; taps two buffers short
     - 318.5
     - 317.6
     - 484.2
     - 483.2
   * - P27
     - as P25, strip taps of seven buffers
     - 351.0
     - 337.2
     - 529.3
     - 510.6
   * - P30
     - as P27, on tile T17
     - 345.8
     - 333.0
     - 522.9
     - 505.3
   * - P31
     - taps one buffer short of the strip's
     - 350.8
     - 340.6
     - 529.4
     - 515.1

Driving the trunk's first run itself, the gate took 68 ps at SS and 27 ps at
FF (P23), so the two clocks matched at FF only. With a root buffer beside it
the gate takes 14 ps at FF and 28 ps at SS, and in P25 the means of the two
clocks, and so those of the two modes, lay within 1 ps of each other at both
corners. In P27 the strip's own trees came out deeper (the strip's
``clk_core`` registers reached 351 ps at FF, 15 ps more than the two added
buffers account for), and ``clk_cfg`` came 14 ps early at FF and 19 ps at SS.
With the ``clk_cfg`` taps one buffer short of the strip's instead of two
(P31) it came 10 ps early at FF and 14 ps at SS, and the shift mode's mean
lies 2.0 ps before the functional one at FF and 2.7 ps at SS, against 3.5
and 0.7 ps in P22. The strip's trees moved by 5 ps between P30 and P31 as
well, so a tap count set for one build does not hold the two clocks within
a few picoseconds in the next. Every stream bit keeps its hold in both modes
(below), so this costs no buffer. The item is closed at FF and not at SS.

Register groups and the strip taps
----------------------------------

The tiles' input stage was clocked up to 15 ps after the strip's mean at FF
in P22. Inside each tile every clock gate after stage 3 now takes its clock
through added buffers (``flow/tile/clock_groups.tcl``), and the strip taps
are held back by more buffers, so that the strip's mean falls between the
tile's first stages and the rest.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 40 10 10 11 11 10

   * - run
     - change
     - top hold buffers
     - at stream pins
     - tile hold buffers
     - top instances
     - block
   * - T12, P22
     - release 1.1
     - 7,641
     - 5,560
     - 678
     - 34,652
     - 297,484
   * - T13, P23
     - no padding at the top; one buffer after stage 3; strip taps of 5;
       ``clk_cfg`` trunk
     - 1,206
     - 6
     - 653
     - 28,267
     - 291,411
   * - T14, P24
     - no padding in the tile either; ``clk_cfg`` root buffer
     - 1,412
     - 22
     - 240
     - 28,498
     - 288,338
   * - P25
     - ``clk_cfg`` taps two buffers short; a hold session at FF alone first
     - 619
     - 0
     - 240
     - 27,724
     - 287,564
   * - T15, P26
     - the event register with the first stages
     - 1,505
     - 1,008
     - 252
     - 28,320
     - 288,272
   * - T16, P27
     - two buffers after stage 3; strip taps of 7
     - 599
     - 0
     - 345
     - 27,699
     - 288,939
   * - P28, P29
     - P27 with strip taps of 6 and 8
     - 775, 4,104
     - 104, 3,476
     -
     - 
     -
   * - T17, P30
     - three buffers at the output register
     - 580
     - 0
     - 344
     - 27,517
     - 288,829
   * - P31
     - ``clk_cfg`` taps one buffer short of the strip's
     - 605
     - 0
     - 344
     - 27,518
     - 288,830
   * - P32, P33
     - P31 with strip taps of 6 and 8
     - 685, 590
     - 4, 0
     -
     -
     -

In P23 the shift mode read the stream inputs 8.5 ps worse than the
functional mode, from ``clk_cfg``'s mismatch at SS. In P24 the stream
outputs of the shift mode had 13 bits under the margin, with ``clk_cfg`` now
18 ps late at FF, and sign-off read the top's hold at +0.26 ps, at the
tiles' ``scan_in`` pins, where the repair had read at least 5 ps. The repair
times both corners in one session, and its port budgets then count from the
register nearest the mean over both corners, so at FF it read the hold at
those pins 4.7 ps better than sign-off did. From P25 the repair after routing starts with a functional
session at FF alone (``flow/top/top.mk``), and the layout's reading of the
stream bits below is taken the same way.

In P25 the event paths into the counters' clock gates, the top's least
setup at flip-flops and clock gates, read +10.5 ps at sign-off against
+11.9 ps in P22, with the tile's event register behind the added buffer.
P26 moved that register to the first stages and read +15.9 ps there, but
its repair after routing had 1,012 ends under the margin at FF and added
1,008 hold buffers at the stream inputs. Nothing at the boundary had moved
by more than 4 ps in the flat timing. The register that the port budgets
count from had moved from the strip's east end (P25) to its west end (P26).
For the far tiles the two clock paths then share only the trunk up to its
middle, and the 5% derates on the rest of both took the least stream input
hold from +14.1 ps (P25, read with both corners loaded) to -5.3 ps. P27 gives the boundary room for either end: two
buffers after stage 3 and strip taps of seven.

With one strip buffer more (P29) the repair at global route, which reads
both corners on estimated wires, found 3,071 ends under its margin of 8 ps
and put 3,476 hold buffers on the stream outputs, whose output register
stood 3 to 12 ps before the strip's mean at FF in P27. From T17 the output
register's nine clock gates take a third buffer, which puts it 1 to 9 ps
after the mean at FF (P31). With one strip buffer fewer and one more the
top then has 685 and 590 hold buffers, against 605 (P32, P33).

.. list-table:: Stream bits before the repair after routing (FF alone, margin 5 ps)
   :header-rows: 1
   :widths: 14 14 16 16 16 14

   * - run
     - bits
     - under the margin
     - within 8 ps above it
     - clear
     - worst
   * - P22, func, inputs
     - 4,216
     - 113
     - 2,401
     - 1,702
     - +2.7 ps
   * - P22, func, outputs
     - 4,176
     - 0
     - 0
     - 4,176
     - +32.2 ps
   * - P26, func, inputs
     - 4,216
     - 973
     - 2,828
     - 415
     - -5.3 ps
   * - P27, func, inputs
     - 4,216
     - 0
     - 0
     - 4,216
     - +16.4 ps
   * - P27, func, outputs
     - 4,176
     - 0
     - 0
     - 4,176
     - +19.9 ps
   * - P27, shift, inputs
     - 4,216
     - 0
     - 2
     - 4,214
     - +11.3 ps
   * - P27, shift, outputs
     - 4,176
     - 0
     - 0
     - 4,176
     - +14.0 ps
   * - P31, func, inputs
     - 4,216
     - 0
     - 2
     - 4,214
     - +12.1 ps
   * - P31, func, outputs
     - 4,176
     - 0
     - 0
     - 4,176
     - +41.7 ps
   * - P31, shift, inputs
     - 4,216
     - 0
     - 0
     - 4,216
     - +20.5 ps
   * - P31, shift, outputs
     - 4,176
     - 0
     - 1
     - 4,175
     - +12.9 ps
   * - P32 (6 strip buffers), func, inputs
     - 4,216
     - 4
     - 45
     - 4,167
     - +2.6 ps
   * - P33 (8 strip buffers), shift, outputs
     - 4,176
     - 0
     - 0
     - 4,176
     - +14.2 ps

P22's rows were read with both corners loaded, before the hold session at FF
existed; the others with FF alone.

The reference register at either end
------------------------------------

The register that sign-off counts from is the one nearest the mean, so a
later change may move it anywhere along the strip. On P31 the layout's
reading of the stream bits before the repair after routing was taken again
with the reference forced, in a copy of the layout's functional constraints
made for the purpose (not kept), to the register nearest the mean at FF in
port 0, at the west end, and in port 6, near the east end (port 7 has none
within 6.8 ps of the mean):

.. list-table:: Stream bits with the reference forced (P31, FF alone, margin 5 ps)
   :header-rows: 1
   :widths: 30 16 16 19 19

   * - reference
     - inputs under the margin
     - worst input
     - outputs under the margin
     - worst output
   * - ``u_port_0.u_runt.high[8]``
     - 0
     - +18.9 ps
     - 0
     - +25.6 ps
   * - ``u_port_6.u_passed.low[3]``
     - 0
     - +19.0 ps
     - 0
     - +32.6 ps

Results of T17 and P31
----------------------

Sign-off's slack and electrical checks pass on T17 and P31 in both modes at
every corner: the tile's setup +48.9 ps and hold +7.0 ps, the top's hold
+4.9 ps. ``make flat-timing`` passes everywhere, its least hold +2.2 ps at
FF from ``scan_in[7]`` to tile 0's first scan flop, and ``make
flat-setup-flops`` reads +12.5 ps at sign-off (flat +21.6 ps), against
+11.9 ps in P22. The project's instance, SLVT, channel, utilization and
four-state checks pass (SLVT 7.7% in the tile, 3.8% at the top).

.. list-table:: Clock at SS (``make clock-insertion``, ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - run
     - ``clk_core`` latest (595)
     - ``clk_cfg`` latest (714)
     - skew over the tiles (100)
     - spread at tile pins
   * - P22
     - 536.7
     - 535.6
     - 33.9
     - 9.5
   * - P25
     - 534.9
     - 537.2
     - 51.3
     - 8.2
   * - P27
     - 589.9
     - 565.7
     - 75.7
     - 9.8
   * - P30
     - 573.5
     - 564.9
     - 83.1
     - 12.7
   * - P31
     - 579.4
     - 576.2
     - 80.5
     - 9.8

The latest ``clk_core`` register is in the strip, whose trees decide the
insertion. The skew over the tiles' registers has grown by the later
stages' buffers: in P31 it runs from tile 7's mask generator to tile 1's
output register.

What was not done
-----------------

The trunk reaches the tile pins within 8.4 ps at FF, and a trim below one
buffer was not tried. The strip's own trees vary by up to 15 ps between
builds; the ``clk_cfg`` taps do not follow that, so the shift mode's mean
stays 2 to 3 ps from the functional one, and the insertion limit leaves
15.6 ps. The tile's views, the hand-off and the virus power and IR of these
layouts come from the release run (``release_1_2.rst``).
