Carvel-SRE integration notes
============================

These notes are for the chip team that places Carvel-SRE beside the MAC and
decrypt cluster and the packet-buffer writers. The ports and registers are
specified in the interface document (Carvel-SRE interface), and the floorplan
and budgets in the plan (Carvel-SRE plan). Figures come from the signed-off
layouts of runs T20 (tile) and P45 (top), which serve both speed grades,
unless a row names another run.

Placement and pins
------------------

The block is one row of eight tiles over a strip of top logic, 623.088 by
163.62 um, in R0. Signals use M1 to M7. M8 and M9 carry only power, and M7
over the tiles carries only power straps.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 14 12 52

   * - pins
     - edge
     - layer
     - order
   * - ``in_*`` of port p
     - south
     - M5
     - straight below tile p's input pins, port 0 at the west, lane 0 of
       each port at the west end of its group
   * - ``out_*`` of port p
     - north
     - M5
     - straight above tile p's output pins, in the same order
   * - ``clk_core``
     - west
     - M4
     - at the south-west corner, the lowest pin of the west edge
   * - ``rst_core_n``, ``rst_cfg_n``, ``cfg_phase``
     - west
     - M4
     - above ``clk_core``
   * - ``s_axil_*``
     - west
     - M4
     - above the resets, channel by channel (AW, W, B, AR, R), two M4
       tracks apart
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - above the AXI pins

Clocks
------

``clk_core`` enters at the south-west corner pin, tapped from the chip's
clock spine. A trunk runs east along the strip to each tile's clock pin at
the middle of its south edge. ``clk_cfg`` is made inside the block from
``clk_core`` and is never an input. An AXI master outside must run on
``clk_core`` and use ``cfg_phase``, which is high in each ``clk_core`` cycle
that ends on a rising edge of ``clk_cfg``. It launches on such an edge and
samples on such an edge, so every AXI transfer spans one ``clk_cfg`` period
of 1,886 ps, with 1,040 ps for each side.

The stream ports are timed against the mean clock arrival at the block's
port registers, which are the tiles' own input and output registers. The MAC
cluster must launch, and the writers capture, with a clock whose latency from
the ``clk_core`` pin matches that mean at each corner, within the skew that
the block keeps among its port registers. The budgets are then 425 ps for
inputs and 470 ps for outputs, each with a minimum of 0.

.. list-table:: Clock latency from the ``clk_core`` pin (flat, run P45, either grade)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - register that the port budgets count from, early to late arrival
     - 481 to 553 ps
     - 374 to 429 ps
     - 317 to 364 ps
   * - each tile's registers, latest arrival
     - 574 to 585 ps
     - 452 to 463 ps
     - 388 to 398 ps
   * - latest register, ``clk_core`` (limit 595 ps at SS)
     - 584.7 ps
     - 462.7 ps
     - 398.3 ps
   * - latest register, ``clk_cfg`` (limit 714 ps at SS)
     - 578.1 ps
     - 446.8 ps
     - 377.0 ps
   * - skew over all tiles' registers (limit 100 ps)
     - 86.5 ps
     - 68.1 ps
     - 59.0 ps

Sign-off's ``at_mean_arrival`` procedure takes one of the strip's counter
registers as the reference at each corner (``u_port_3.u_overflow.high[31]``
at SS, ``u_port_6.u_passed.high[34]`` at TT, ``u_port_6.u_passed.low[4]`` at
FF in P45). The MAC cluster and the writers should match its arrival. Inside each
tile, flat at FF in P45 (``make clock-groups``), the input register's latest
flip-flops are clocked 3.2 ps (tile 2) to 12.9 ps (tile 7) before that mean
and the output register's mean 16.3 to 26.0 ps after it (plan, Clock). At
sign-off the stream keeps +22.0 ps of hold at the tiles' input pins and
+69.8 ps at the outputs at FF, so a cluster clock within a few picoseconds
of the reference leaves the stream's hold to the block.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low, and each may
be asserted alone and at any time, because both are synchronized inside. A
pulse shorter than one cycle of its own clock may be ignored. A core reset
flushes the tiles, closes an output frame that is being sent with one word
that carries ``out_eof`` and ``out_error``, clears the counters, and accepts
no new AXI access until it ends. After it, each tile discards input until the
next frame start, without counting an error. A configuration reset returns the
AXI slave and the configuration registers to their reset values, holds the AXI
ready and valid outputs low, and the tiles take that configuration at their
next frame start. Counters keep counting through it. ``clk_cfg`` and
``cfg_phase`` keep running through every reset. While both resets are
asserted, also from power-up, ``clk_cfg`` runs at the ``clk_core`` rate with
``cfg_phase`` high, and it returns to half the rate in a known phase when
either is released. No sequence between the two resets is needed. The first
AXI access is accepted in the first ``clk_cfg`` cycle after the synchronized
reset ends (interface specification, Clocks and resets).

Power
-----

VDD and VSS reach the block from bumps on a 50 um pitch, alternating like a
checkerboard, 20 VDD and 19 VSS, each a 16 um pad on the M9 straps. The
block's supply pins are the M9 strap pieces under those pads and nothing
else. ``make handoff`` writes the bump map (``carvel_top_bumps.csv``, the
centre of each pad). The static IR drop limit of 3% of 0.7 V at 1.25 times
the virus power is shared as 0.8% to each tile and 1.6% to the top at virus
power.

.. list-table:: Static drop at virus power (runs T20 and P45)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - rail
     - tile at 943 ps (limit 0.8%)
     - top at 943 ps (limit 1.6%)
     - tile at 888 ps
     - top at 888 ps
   * - VDD
     - 0.382% (2.67 mV)
     - 0.914% (6.39 mV)
     - 0.405% (2.84 mV)
     - 0.970% (6.79 mV)
   * - VSS
     - 0.366% (2.56 mV)
     - 0.846% (5.92 mV)
     - 0.389% (2.72 mV)
     - 0.898% (6.29 mV)

Added, and at 1.25 times the virus power, the two levels drop at most
11.33 mV (1.62%) at 1.06 GHz and 12.03 mV (1.72%) at 1.125 GHz, against 21 mV. The
virus draws 218.6 mW for the block at 943 ps and 232.1 mW at 888 ps.

The maps and the peak current of each strap and via layer are in
``runs/ir_maps.rst``. The kit's technology LEF gives no current-density
limits, so those currents are figures for the chip's own checks, without a
limit of ours.

Scan
----

Eight chains run from ``scan_in[j]`` through chain ``j`` of tiles 0 to 7 and
then through the top's own segment to ``scan_out[j]``, ending on a flip-flop
of the strip beside its port. Chains 0 to 4 hold 7,455 flip-flops, chains 5
and 6 hold 7,446 and chain 7 holds 7,438 (59,605 in all: 7,037 in each tile
and 3,309 in the top).
A lockup latch stands where a chain leaves a tile, 64 in all. In test,
``scan_mode`` is 1, which bypasses the divider and clocks every register from
``clk_core``, and ``scan_en`` selects shift. Shift is timed at 100 MHz, so
loading one pattern takes 7,455 cycles, 74.6 us. The kit's scan flip-flops
have only an inverting output, so a bit comes out inverted once for each
flip-flop it passes. ``make shift-sim-top`` passes a pattern through every
chain of the routed netlist.

Views
-----

``make handoff`` collects the views in ``build/handoff`` from the layouts in
the build folder, with a manifest (``MANIFEST.csv``) that gives each file's
checksum, what it is, and the run and commit that made it. The tile's
abstract and timing models are also committed under ``views/carvel_tile``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 38 62

   * - file
     - use
   * - ``carvel_top.gds``, ``carvel_top.lef``
     - layout with the tiles merged, and its abstract
   * - ``carvel_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the routed top at SS, TT and FF, each written in a
       session of its own, from the functional constraints without driving
       cells
   * - ``carvel_top.v``, ``carvel_top_SS.spef`` and the TT and FF ones
     - routed netlist, with the tiles as instances, and its parasitics. The
       kit has one set of extraction rules, so the three files are one
       extraction
   * - ``carvel_top_func.sdc``, ``carvel_top_shift.sdc``
     - constraints of the functional and the scan shift mode at 1.06 GHz
   * - ``carvel_top_1125_func.sdc``, ``carvel_top_1125_shift.sdc``
     - the same at 1.125 GHz: the released files with ``set core_period
       888`` ahead of them
   * - ``carvel_tile.*``, ``carvel_tile_1125_*.sdc``
     - the same views of the tile, for flat timing of the whole block
   * - ``carvel_top_bumps.csv``
     - bump map
   * - ``*_ir_*.png``, ``*_1125_ir_*.png``
     - virus IR maps of both levels and rails, at 1.06 and at 1.125 GHz
   * - ``virus/``, ``virus_1125/``
     - the virus run's activity on the routed netlists at each grade's
       clock, with its window and the bench run that made it

One layout serves both grades. The GDS, LEF, Liberty models, netlists and
parasitics are shared, and ``MANIFEST.csv`` names the grade of every file
in its ``grades`` column. What follows the clock is handed off for each
grade: the SDC, the virus activity and the IR maps, since the virus draws
about 6% more power at 888 ps (plan, The 1.125 GHz grade). The Liberty
models hold no clock period, so the same files serve either SDC.

For timing, use the top's models at SS with maximum RC for setup and at FF
with minimum RC for hold, in the functional mode, and the shift mode at
100 MHz, with the SDC of the grade that the chip runs. Sign-off timed the
top with the tiles as their models at both grades, and the project's flat
script timed the whole layout at both (``make grade-checks-1060`` and
``grade-checks-1125``).

Power virus
-----------

The virus is the bench run ``+test=virus`` (``tb/carvel_tb.sv``). Each of
the eight ports gets 1,300 back-to-back MACsec frames of the minimum length,
SC chosen at random, half of them short with SL set so that the frame is
padded, and random payload, with no idle cycle, so every input word holds one
frame's end and the next one's start. At the same time the AXI master writes
every port's configuration in turn and reads the counters without a pause,
which keeps every clock gate of the top open. The run prints ``FIGURE
virus_start_ns`` 40 cycles after the stream starts and ``FIGURE
virus_end_ns`` when the last port's source is nearly empty, and power and IR
are taken over that window. ``make virus-activity`` writes its activity on the
routed netlists. It draws more power than every other bench run on the same
routed netlists, at each level and for the whole block
(``runs/block_power.rst``).

Interface limits
----------------

Non-MACsec frames of 65 to 70 bytes back to back at 400G need two output
words each, 1.003 to 1.06 output words a cycle at 943 ps against one. The tile drops the words
that do not fit, ends that frame with ``out_error``, counts it as an
overflow and damages no other frame. Every other mix of a 400G line is
carried (interface specification, 400G envelope). From 1.1236 GHz up every
mix is carried, which is the reason for the 1.125 GHz grade.

Not checked
-----------

* Electromigration: the kit's technology LEF has no current-density limits,
  so no limit was judged. The peak current of each strap and via layer under
  the virus is given for the chip's own check.
* Dynamic IR drop: only static drop was analysed, because sign-off's drop
  check is static and no vector-based analysis was run.
* Crosstalk and noise: no signal-integrity analysis was run.
* Antennas: the kit has no antenna rules, so sign-off's antenna check has
  nothing to judge.
* LVS beyond sign-off's own check: the flow's LVS target fails as installed,
  and sign-off's check compares pins and nets of the GDS with the database.
