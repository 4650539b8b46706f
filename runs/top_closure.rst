Top timing closure (P4 to P9)
=============================

Run P3 routed the top to GDS but left functional setup 8.9 ps short, hold at
FF 30.7 ps short on 1,408 endpoints in the layout's own reading, and
``scan_out`` 255 ps short of its functional output delay. Runs P4 to P9
closed it with the tile of run T7. No RTL changed. Each run is a whole layout
of the top from synthesis or placement (about four minutes on 8 threads);
the sign-off command then judged it, whole or in part.

P4 (commits 9fae7aa and 60d921f)
--------------------------------

The chains now end in the strip's own segment, since ``scan_out`` cannot
meet 470 ps from a lockup latch that opens at the falling edge (review change
C5). The trunk's buffers took names of their own: with an instance and a net
of one name, sign-off's reader dropped the wire of 122 trunk nets, so the
timing checks that were run on P3 read the trunk without its wire.

The first layout at 9fae7aa put some 10,200 hold buffers into the strip,
3,900 chains of them at the tiles' stream inputs, and global routing
overflowed 8,246 edges, so it was stopped in detailed routing. A probe of
the same pin in both readings showed why::

    estimate at FF:   tile pin 179.9 ps, launch 244.8 ps, hold arc 88.5 ps, slack +0.6 ps with 2 buffers
    extraction at FF: tile pin 119.5 ps, launch 194.1 ps, hold arc 73.2 ps, slack +25.5 ps with 1 buffer

Before routing the layout now counts the stream inputs 25 ps later for hold,
and a repair on extracted wires follows routing (``flow/top/eco.tcl``). The
second layout at 60d921f used it. Its first extraction read setup 2.3 ns
short, all from ``scan_en``: the layout's copy of the constraints leaves the
enable free for hold repair, and its setup at 943 ps had drawn chains of
some 20 buffers. Only that setup is cut now.

P5 (commit 0cb325f)
-------------------

Timing, electrical and parasitics alone. Setup met, but 57 nets had no
parasitics (the lockup latches and their nets shared names) and shift-mode
hold at FF failed on 126 stream inputs by up to 3.3 ps, because the shift
mode counts inputs from another mean clock arrival. The repair on extracted
wires now runs a second session with sign-off's shift constraints.

P6 (commit 0fb2893)
-------------------

The first whole sign-off run of the top, stopped after 15 minutes inside DRC
(73 of 215 windows done, none failing). It failed four checks::

    FAIL  structure    3 of 6 items passed
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.064832 ns, u_tile_1/evt_overflow[0] to u_port_1.u_overflow.u_high_gate.u_icg/ENA; 26 of 11264 endpoints miss
    FAIL  crossings    1 of 2 items passed
    FAIL  equiv        5 of 6 items passed

The lockup latches, the constant AXI responses and the unread AXI inputs are
now listed with their reasons, the two reset synchronizers under
``[[crossing]]``, and the tiles' rewired scan inputs are held for the
equivalence check. The setup miss came from routing. Global routing left
6,105 edges over their adjusted capacity in the port regions of the strip,
and the event nets from the tiles went round them (26 fF and 196 ps of slew
on a 6 um connection). The flat timing run of the project agreed (-54.2 ps).

P7 to P9 (commits 2b1cf94, b2423b2, 317ae42)
--------------------------------------------

P7 made the strip 48 rows tall and filled the port regions to half their area
during placement, which took the overflow to 286 edges. It left two new
misses. The last tile's lockup latch fed a flip-flop up to 560 um away, half
a cycle after the falling edge (setup 3.6 ps short), and one chain ended on a
reset synchronizer's first stage, which then drove ``scan_out``. P8 places
that latch beside the segment's first flip-flop, so the long wire is timed to
the edge that closes the latch, and keeps synchronizer stages off the chain
ends. P8's only miss was setup into the counters' clock gates, 21.5 ps short
on 14 endpoints, where the layout's own timing read 0. P9 repairs setup with
30 ps in hand before and after routing.

.. list-table:: Top runs after P3 (SS setup and FF hold, sign-off figures)
   :header-rows: 1
   :widths: 8 18 18 18 38

   * - run
     - setup, func
     - hold
     - overflow edges
     - other misses
   * - P5
     - met
     - -3.3 ps (shift, 126)
     - 6,105
     - 57 nets without parasitics
   * - P6
     - -64.8 ps (26)
     - met
     - 6,105
     - structure, crossings, equivalence
   * - P7
     - -3.6 ps (2)
     - met
     - 286
     - a chain ending on a synchronizer
   * - P8
     - -21.5 ps (14)
     - met
     - 127
     -
   * - P9
     - met
     - met (+10.0 ps)
     - 153
     -

The figures of P9's whole sign-off run are in ``top_signoff.rst``.
