Carvel-SRE integration notes
============================

These notes are for the chip team that places Carvel-SRE beside the MAC and
decrypt cluster and the packet-buffer writers. The ports and registers are
specified in the interface document (Carvel-SRE interface), and the floorplan
and budgets in the plan (Carvel-SRE plan).

Placement and pins
------------------

The block is one row of eight tiles over a strip of top logic, 624.2 by
163.6 um. Stream inputs are on the south edge, in
line with the tile of their port and in lane order from lane 0 at the west.
Stream outputs are on the north edge in the same order. ``clk_core`` is at the
south-west corner, and the AXI4-Lite port, the resets, ``cfg_phase`` and the
scan ports are on the west edge. Signals use M1 to M7. M8 and M9 carry only
power, and M7 over the tiles carries only power straps.

Clocks
------

``clk_core`` enters at the south-west corner pin, tapped from the chip's clock
spine. Its insertion delay from that pin to the registers is at most 595 ps,
and the skew across all tiles at most 100 ps. ``clk_cfg`` is made inside the
block from ``clk_core`` and is never an input. An AXI master outside must run
on ``clk_core`` and use ``cfg_phase``, which is high in each ``clk_core``
cycle that ends on a rising edge of ``clk_cfg``. It launches on such an edge
and samples on such an edge, so every AXI transfer spans one ``clk_cfg``
period of 1,886 ps. The budget on each side is 1,040 ps.

Stream timing
-------------

The stream ports are timed against the mean clock arrival at the block's port
registers, at every corner. These registers are the tiles' own input and
output registers. The MAC cluster must launch, and the writers capture, with a
clock whose latency at each corner matches that mean within the skew that the
block keeps among its port registers. The budgets are then 425 ps for inputs
and 470 ps for outputs, both with a minimum of 0. In the signed-off layout
the mean latency from the ``clk_core`` pin, over the registers that the
block's port budgets count from, is 483 ps at SS, 375 ps at TT and 318 ps at
FF (run P9). ``clk_core`` reaches every register 467 to 540 ps after the pin
at SS.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low, and each
may be asserted alone. They are synchronized inside, so they may change at
any time. A core reset flushes the tiles, closes an open output frame with
one word that carries ``out_eof`` and ``out_error``, and clears the counters.
A configuration reset returns the AXI slave and the configuration registers
to their reset values, and the tiles take that configuration at their next
frame start. ``clk_cfg`` and ``cfg_phase`` keep running through every reset.
While both resets are asserted, also from power-up, ``clk_cfg`` runs at the
``clk_core`` rate with ``cfg_phase`` high, and it returns to half the rate in
a known phase when either is released.

Power
-----

VDD and VSS reach the block from bumps on a 50 um pitch, alternating like a
checkerboard, each over a 16 um pad on the M9 straps. The block's static IR
drop budget at the power virus is 2.4% of 0.7 V, shared 0.8% to each tile and
1.6% to the top.

Scan
----

Eight chains run from ``scan_in[j]`` through chain ``j`` of tiles 0 to 7
and then through the top's own segment to ``scan_out[j]``, 7,445 or 7,454
flip-flops each. A lockup latch stands where a chain leaves a tile. In test,
``scan_mode`` is 1, which clocks every register from ``clk_core``, and
``scan_en`` selects shift. Scan shift is timed at 100 MHz. The kit's scan
flip-flops invert, so a pattern comes out inverted once for each flip-flop it
passes.

Views
-----

``make handoff`` collects the views in ``build/handoff``: the tile's abstract
(LEF), its timing models at the slow, typical and fast corners (each written
in a session of its own, from constraints without a driving cell on the
clock) and its GDS, and the top's GDS, routed netlist, parasitics (SPEF) and
the constraints of both modes. The kit has one set of extraction rules, so
one SPEF serves every corner.
