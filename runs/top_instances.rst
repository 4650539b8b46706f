Instance count of the top (P40 to P45)
======================================

The project's instance check failed on the top of release 2.0 (run P36):
28,621 instances against the plan's 27,518 and the check's limit of 28,068
(plan, Planned size). ``make signoff`` therefore ended with its ``checks``
step failing. This record reads where P36's extra cells stand, tries six
builds of the top, and gives the one that the flow now builds, P45.

Every build here is a whole top from synthesis to GDS in a build folder of
its own, on the tile of T20 (whose layout is unchanged), at 8 threads, with
the flow changed only there except for P45. Counts are the check's own
figures (``scripts/check_instances.py``); hold buffers are sorted by where
they stand with ``scripts/hold_buffers.py``, which follows each chain of
buffers to the cells at both ends.

Where P36's cells stand
-----------------------

P36 was rebuilt from commit 229c52c; it came out as released (28,621). Its
1,296 hold buffers came from three steps: 417 in the repair after the clock
tree, 419 at global route and 460 in the repair after routing, whose first
session at FF alone found 400 ends under its 5 ps margin. By place:

- 452 at the stream inputs, all but one in front of ``in_data`` pins, one
  buffer a bit: 229 in tile 2, 177 in tile 3 and 46 in the other six;
- 324 in front of the strip's registers, 266 of them at the counters' read
  registers ``read_word`` and ``read_high`` (two or three a bit);
- 302 on scan hops, one a hop;
- 218 at the AXI inputs: 41 data and address bits that each meet one of
  the slave's registers, with four to seven buffers each.

The stream inputs of tiles 2 and 3 are late because of the ``clk_core``
trunk. On P36's routed layout, with the layout's own extraction at FF, the
trunk reaches the tiles' clock pins at 204.7 (tile 7) to 211.8 ps (tile 2),
and tiles 2 and 3 come 3 to 7 ps after the others. The net from the west
node to the nodes of tiles 0 and 1 and of tiles 2 and 3 has 182.0 um of
wire against 157.0 um for its twin in the east: the router took it down to
the die's south edge, about 12 um below the trunk's row, between x = 158
and 233 um. A stream input's hold counts from the strip's register nearest
the mean arrival (in this reading at FF, one of port 7's at the east end),
so the later tiles have less in hand, and one buffer a bit makes it up. Why the router left
the trunk's row there was not found.

The AXI bits need their delay for the shift mode. The layout's functional
constraints also carry the shift mode's hold on the AXI inputs, counted
from the mean arrival of all registers on ``clk_core``, while the slave's
registers take their clock through the divider's gate, ``clk_cfg``'s trunk
and a clock gate: on ``s_axil_wdata[27]`` at FF the register's clock came
67 ps after the reference, which with 8 ps of uncertainty and the
register's hold asks for some 80 ps of data delay from the pin.

Builds
------

.. list-table:: Top builds on tile T20 (instances, taps aside)
   :header-rows: 1
   :widths: 8 40 10 10 32

   * - run
     - change from P36
     - instances
     - hold buffers
     - hold buffers by place
   * - P36
     - none (release 2.0)
     - 28,621
     - 1,296
     - stream inputs 452, strip registers 324, scan hops 302, AXI inputs 218
   * - P40
     - hold margin of the repairs before routing 5 ps instead of 8
     - 28,909
     - 1,436
     - stream inputs 924, AXI inputs 205, scan hops 184, strip registers 123;
       the repair after routing added 941
   * - P41
     - ``clk_cfg`` taps one buffer shorter against ``clk_core``'s
     - 29,753
     - 2,465
     - stream inputs 1,830 (the repair after routing found them 18.7 ps
       short at worst; not analysed further), scan hops 302, AXI inputs
       217, strip registers 116
   * - P42
     - every stream input's port buffer HB2 instead of HB1; the 41 AXI
       inputs that meet one register HB4 instead of BUFx2
     - 27,933
     - 580
     - scan hops 329, strip registers 165, AXI inputs 86, stream inputs 0
   * - P43
     - P42, and the hold repair before routing may use the hold delay cells
       HB1 to HB4
     - 27,782
     - 429
     - scan hops 277, strip registers 100, AXI inputs 52
   * - P44
     - P42 with ``in_valid`` kept at HB1
     - 28,014
     - 730
     - scan hops 321, strip registers 294, AXI inputs 115, stream inputs 0
   * - P45
     - P44, and the hold repair before routing may use HB1 to HB4
     - 27,961
     - 601
     - scan hops 305, strip registers 184, AXI inputs 109, stream inputs 3

The hold margin before routing (P40) stays at 8 ps: with 5 ps the repair
after routing, which times the routed wires at FF alone, found more ends
short and added more buffers than the earlier repairs had saved. An earlier
``clk_cfg`` (P41) takes the read registers' buffers away but puts many more
at the stream inputs.

A larger delay cell at the stream inputs takes their buffers away (P42):
HB2 gives 7.5 ps more than HB1 at FF (15.6 against 23.0 ps on the kit's
table at 20 ps slew and 0.36 fF) and about 14 ps more at SS. What the top
spends on these paths at SS, from the die pin to the tile pin in the
layout's own reading, stays well inside the 170 ps that the tile's budgets
allow for it (plan, Port budgets): at most 99.5 ps and 59.2 ps on average
in P36 (with its hold buffers), 88.4 and 77.2 ps in P42, 114.2 and 77.2 ps
in P45 (whose three hold buffers stand in front of ``in_data`` bits).
``in_valid`` keeps HB1 from P44 on: it took no hold buffer in P36, and its
budget of 565 ps allows only 140 ps for the top's share, which HB2 raised
from 65.3 to 84.0 ps in the layout's reading. With HB4 the AXI bits still
take two or three buffers each, but four to seven before.

P42 and P44 differ in eight cells, yet their hold buffers differ by 150,
most of them at the read registers. Such swings between builds of small
changes were seen before (record Closure of the 1.125 GHz grade), and the
choice between them follows the limits, not the count: P44 keeps
``in_valid``'s budget. Letting the hold repair use the delay cells (P45)
takes one cell where two or three buffers stood, 129 fewer hold buffers
than P44. The tile does not name the delay cells, and its layout is
unchanged.

The flow now builds P45 (commits 8ec02b1 and c7192fb). Before its whole
sign-off, the trials P42 and P43 were read by sign-off's timing checks at
888 ps (``--only slack,electrical``): both passed. The whole sign-off of
P45 at both grades and every project check are in the release record of
run R9.
