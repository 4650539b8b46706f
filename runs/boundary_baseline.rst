Hold at the tile boundary: baseline (T12, P22)
==============================================

This record counts the hold buffers of the released layouts by where they
stand and by the repair step that added them, and gives the clock arrival of
each tile's stream registers against the top's mean arrival, from which the
stream ports' hold counts. The layouts were rebuilt from commit 71615b5 on a
new machine with an empty build folder. Both came out with the instance
counts of runs T12 and P22 (32,854 a tile, 34,652 at the top), and sign-off's
slack and electrical checks and ``make clock-insertion`` gave P22's figures
(hold +12.3 ps at the top and +9.1 ps in the tile, ``clk_core`` 536.7 ps,
``clk_cfg`` 535.6 ps, skew 33.9 ps at SS).

How the figures were taken
--------------------------

``scripts/hold_buffers.py`` reads a routed netlist and follows each hold
buffer (the repair names them ``hold`` and a number) back and forward
through buffers to the cells at both ends. A buffer between a die pin and a
tile's ``in_*`` pin stands at a stream input, one between a tile's ``out_*``
pin and the die pin at a stream output, one that ends at a scan input, a
tile's ``scan_in`` pin or a lockup latch on a scan hop, one with another die
or tile port at either end at the other ports, and the rest in front of the
strip's registers. Netlists written from the saved stage databases tell which
step added each buffer. The script stops with exit status 2 on a netlist without
hold buffers (the synthesized top) and on a missing file, rather than
report zero.

Before routing, the flow repairs hold in its own copy of the functional
constraints (``scan_en`` free, so that shift paths are seen) with SS and FF
loaded together. After routing the top is repaired in a functional session
and then in a shift session. The repair's log gives, for each call, how many
ends were under its margin when it began. At sign-off every end's least hold
slack at SS was at least +30.7 ps at the top and +27.2 ps in the tile, in both
modes, so every end under a margin was under it at FF.

``flow/top/stream_hold.tcl`` (``make top-stream-hold``) reads the hold slack
of every stream bit on the routed top before the repair after routing, on the
layout's own extraction, as that repair reads it. ``scripts/clock_groups.tcl``
(``make clock-groups``) times the flat top with its tiles, one corner a
session, and gives each register group's arrival, midway between early and
late as the port budgets count it.

Hold buffers
------------

.. list-table:: Top hold buffers of run P22 by place and step
   :header-rows: 1
   :widths: 26 10 10 12 12 12 10

   * - place
     - clock tree
     - global route
     - routed, functional
     - routed, shift
     - total
     - share
   * - stream inputs
     -
     -
     - 2,106
     - 1,423
     - 3,529
     - 46%
   * - stream outputs
     -
     - 1,571
     -
     - 460
     - 2,031
     - 27%
   * - strip registers
     - 483
     - 450
     - 22
     - 9
     - 964
     - 13%
   * - scan hops
     - 113
     - 420
     - 8
     - 192
     - 733
     - 10%
   * - other ports
     - 202
     - 78
     - 1
     - 103
     - 384
     - 5%
   * - total
     - 798
     - 2,519
     - 2,137
     - 2,187
     - 7,641
     -
   * - ends under the margin
     - (log not kept)
     - 163
     - 103
     - 32
     -
     -

Strip registers include two buffers between the strip and a tile's
configuration pins. The tile of T12 has 678 hold buffers: 543 on scan hops, 75 at the stream
inputs, 54 at the other ports and 6 in front of registers. Its repair after
the tree added 236 of them for 193 ends under the margin of 8 ps, and the
repair at global route 442 for 31 ends.

Most of these buffers were asked for by no check. The repair also pads ends
that already meet its margin narrowly, and that padding placed most of the
buffers: at global route 163 ends were under the margin and 2,519 buffers
went in, and the two sessions after routing added 2,137 and 2,187 buffers for
103 and 32 ends. The stream outputs carried 2,031 hold buffers although their
least hold slack before the repair after routing was 32.2 ps at FF in the
functional mode and 34.4 ps in the shift mode. The stream inputs were the
only place where many bits missed the margin:

.. list-table:: Stream bits before the repair after routing (P22, FF, margin 5 ps)
   :header-rows: 1
   :widths: 22 14 16 16 14 18

   * - constraints
     - bits
     - under the margin
     - within 8 ps above it
     - clear
     - worst
   * - functional, inputs
     - 4,216
     - 113
     - 2,401
     - 1,702
     - +2.7 ps
   * - shift, inputs
     - 4,216
     - 10
     - 1,793
     - 2,413
     - +4.4 ps
   * - functional, outputs
     - 4,176
     - 0
     - 0
     - 4,176
     - +32.2 ps
   * - shift, outputs
     - 4,176
     - 0
     - 0
     - 4,176
     - +34.4 ps

The shift session ran after the functional one had buffered the inputs, so
the shift rows of inputs show the layout before both sessions, as do the
others.

Clock arrival
-------------

At FF the top's own registers on ``clk_core`` arrive at 313.2 ps on average
(flat, with the tiles' netlists; sign-off, which reads the tiles by their
models, counts from 315.2 ps). The trunk reaches the tile pins at 198.0 to
204.9 ps. Inside a tile the groups keep the same offsets in every copy.

.. list-table:: Tile register groups against the top's mean arrival, functional mode (P22, ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - tile
     - FF stage 0 mean
     - FF stage 0 latest
     - FF output register mean
     - SS stage 0 mean
     - SS stage 0 latest
     - SS output register mean
   * - 0
     - +5.6
     - +14.0
     - +2.6
     - -5.2
     - +5.7
     - -6.7
   * - 1
     - +6.3
     - +14.8
     - +3.4
     - -4.4
     - +6.5
     - -5.8
   * - 2
     - +6.5
     - +15.0
     - +3.5
     - -4.2
     - +6.7
     - -5.7
   * - 3
     - +5.6
     - +14.1
     - +2.6
     - -5.2
     - +5.7
     - -6.6
   * - 4
     - +1.8
     - +10.2
     - -1.2
     - -10.8
     - +0.1
     - -12.2
   * - 5
     - +2.9
     - +11.4
     - 0.0
     - -9.5
     - +1.4
     - -10.9
   * - 6
     - -0.1
     - +8.4
     - -3.0
     - -12.9
     - -2.0
     - -14.3
   * - 7
     - -0.3
     - +8.2
     - -3.3
     - -13.1
     - -2.2
     - -14.6

Against the tile's own mean arrival, stage 0 comes 3.1 ps early at FF and
7.7 ps early at SS, stages 1 and 2 1.7 to 1.8 ps early at FF, stage 3 3.1 ps
late, and the output register 6.1 ps early at FF and 9.2 ps early at SS. The
input stage spreads over 12.3 ps inside every tile at FF (the tile's tree is
built to a skew of 30 ps), so its latest registers, not its mean, set the
inputs' hold. The four western tiles come 4 to 6 ps later than the eastern
ones, because the trunk's eastern leaves arrive 3 to 5 ps earlier.

In shift mode the mean covers the ``clk_cfg`` registers too, which then take
``clk_core`` through the divider's open gate. These came 20.4 ps before the
strip's ``clk_core`` registers at FF (294.8 against 315.2 ps) but only 7.2 ps
before them at SS (471.7 against 478.9 ps), so the shift mode's mean arrival
lay 3.5 ps before the functional one at FF (309.7 against 313.2 ps, flat) and
0.7 ps before it at SS. Below the divider's gate the tree builder spread
``clk_cfg`` over the whole strip with LVT buffers, while ``clk_core`` reaches
the strip through the SLVT trunk, so the two scale differently with the
corner. The comment in ``flow/top/shift_paths.sdc`` that put the slave's
registers about 100 ps after the mean no longer held: at FF they came 30 ps
before it.

Power
-----

``make power-compare-block`` on T12 and P22 (``block_power.rst``) gave
219.04 mW for the virus over the whole block and 99.58 mW for the sustained
run (93.16 mW in the eight tiles, 6.42 mW in the top's own cells).

What was not run
----------------

The tile's hold buffers were not split by place and step together, because
the tile's stage databases of T12 were not kept once its layout was rebuilt.
Sign-off's clock check of the rebuilt top was stopped after 40 minutes, as
``make clock-insertion`` already gave its figures.
