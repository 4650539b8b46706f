Top timing correlation (P9)
===========================

Closure of the top keeps two margins that were set because the layout's own
timing seemed to read some paths 20 to 25 ps away from sign-off. Up to
routing, the stream inputs into the tiles count 25 ps later for hold. Setup
repair aims 30 ps above zero, before and after routing, for the event paths
from the tiles into the counters' clock gates. We timed the same paths on
the database of run P9 in the layout tool and in sign-off's timer, element
by element, and then every endpoint.

Neither margin comes from a wrong model. The layout tool loads the slow tile
model at SS and the fast one at FF, applies the same 5% derates, reads the
clock gates' checks the same way and times a path to within 0.7 ps of
sign-off when given sign-off's parasitics. The 20 to 25 ps on the event
paths were lost after the functional repair had read them. The shift
session that follows it buffers the tiles' event outputs, which it times
only at 10 ns, and that cost those paths 17 ps (median) on P9. The hold
allowance no longer matches anything measurable. On P9 the estimates read
hold at the stream inputs within 1 ps of sign-off at global route.

How the paths were timed
------------------------

Sign-off's reading was taken with OpenROAD on sign-off's own extraction,
Liberty (with its edited sequential cells) and the functional constraints,
one corner a session, with the SPEF read before and after the constraints.
It reproduced the slack that sign-off lists for each of the five paths to
0.01 ps, so sign-off itself was not run again. Its timing report lists only
five paths per group, and its list of every endpoint's slack served for the
comparisons of all endpoints.

The layout's reading is that of the repair after routing: both corners in
one session, the layout's copy of the functional constraints (``scan_en``
free, without the 25 ps), read before any wire, and the layout tool's own
extraction of ``6_final.odb``. The global-route reading uses the same
constraints on ``5_1_grt.odb`` with estimated wires, whose netlist lacks the
buffers that repair added after routing.

.. list-table:: Paths
   :header-rows: 1
   :widths: 8 50 14 12

   * - path
     - from and to
     - check
     - corner
   * - H1
     - ``in_data[3177]`` to ``u_tile_6/in_data[105]`` (sign-off's worst
       stream input)
     - hold
     - FF
   * - H2
     - ``u_port_3.u_protocol.high[17]`` to ``u_port_3.u_protocol.low[1]/SI``
       (sign-off's worst hold)
     - hold
     - FF
   * - S1
     - ``u_tile_6/evt_bytes[0]`` to ``u_port_6.u_bytes.u_high_gate.u_icg/ENA``
       (worst clock gate)
     - setup
     - SS
   * - S2
     - ``in_valid[5]`` to ``u_tile_5/in_valid`` (worst tile pin)
     - setup
     - SS
   * - S3
     - ``u_port_0.u_overflow.high[8]`` to ``u_port_0.u_overflow.high[39]/D``
       (worst flip-flop pair in the strip)
     - setup
     - SS

Clock times are arrivals at the launching and capturing pins (for H1 and S2
the launch is the budgets' reference register). Data is split into cell and
wire delay, with the tile's own arc counted as a cell. All times in ps.

.. list-table:: The same paths in both readings
   :header-rows: 1
   :widths: 7 15 10 10 20 9 9 20

   * - path
     - reading
     - launch
     - capture
     - data (cell + wire)
     - check
     - slack
     - difference and cause
   * - H1
     - sign-off
     - 296.4
     - 210.0
     - 14.7 + 0.4
     - 77.0
     - 16.5
     -
   * -
     - routed
     - 285.8
     - 202.6
     - 14.9 + 0.4
     - 76.9
     - 13.7
     - -2.8 (reference register -4.0, extraction +1.2)
   * -
     - global route
     - 308.0
     - 220.0
     - 14.9 + 0.6
     - 76.9
     - 18.6
     - +2.1 (trunk 10 ps later at both ends)
   * - H2
     - sign-off
     - 301.5
     - 347.6
     - 36.5 + 0.1
     - 4.2
     - 10.0
     -
   * -
     - routed
     - 294.9
     - 340.6
     - 36.8 + 0.1
     - 4.2
     - 10.0
     - 0.0
   * -
     - global route
     - 325.4
     - 364.4
     - 36.8 + 0.1
     - 4.6
     - 17.5
     - +7.5 (estimated skew)
   * - S1
     - sign-off
     - 303.1
     - 338.8
     - 889.4 + 4.5
     - -63.0
     - 30.0
     -
   * -
     - routed
     - 295.0
     - 331.8
     - 894.3 + 4.3
     - -63.4
     - 25.2
     - -4.8 (extraction -4.5, timer -0.3)
   * -
     - global route
     - 330.9
     - 368.0
     - 849.0 + 5.4
     - -65.1
     - 70.5
     - +40.5 (two buffers not yet there)
   * - S2
     - sign-off
     - 517.4
     - 268.0
     - 96.7 + 1.0
     - -114.6
     - 28.3
     -
   * -
     - routed
     - 503.5
     - 260.8
     - 98.2 + 1.2
     - -114.9
     - 32.9
     - +4.6 (reference register +6.7, extraction -2.1)
   * -
     - global route
     - 548.2
     - 296.0
     - 45.6 + 2.0
     - -99.7
     - 90.4
     - +62.1 (a buffer not yet there)
   * - S3
     - sign-off
     - 517.5
     - 449.9
     - 799.1 + 7.5
     - -34.6
     - 69.9
     -
   * -
     - routed
     - 510.9
     - 444.0
     - 809.9 + 7.4
     - -34.5
     - 59.4
     - -10.5 (extraction -9.8, timer -0.7)
   * -
     - global route
     - 563.3
     - 492.5
     - 812.4 + 8.7
     - -33.0
     - 58.0
     - -11.9 (estimated wires)

The causes were separated by crossing the inputs. The layout tool on
sign-off's extraction, Liberty and constraints, read in sign-off's order,
differs from sign-off by 0.7 ps at most on these paths. OpenROAD on the
layout's extraction gives the routed slack of S1 and S3 to 0.7 ps. What is
left on H1 and S2 is the register that the port budgets count from.

Extraction
~~~~~~~~~~

Both extractions take the platform's rules, and their resistance agrees
layer by layer. The layout tool's extraction carries 10% more capacitance
(66.4 pF against 60.3 pF over the same nets), most of it on M2 and M3, so
its cells run 1% (S1) to 6% (long ``clk_cfg`` paths) slower. The trunk's
wire delay is up to 1 ps a segment shorter there. Its nets carry a few
percent less capacitance and are cut into two to three times as many pieces,
and the tiles' clock pins see the edge 7 to 8 ps earlier. None of the
extraction's options for the reach of neighbours, the coupling threshold or
the resistor size changed the total, so no setting of the flow brings it to
sign-off's.

.. list-table:: Wire values per layer, fitted over 35,220 routed nets of P9
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - layer
     - C, layout (fF/um)
     - C, sign-off
     - C, estimate
     - R, layout (ohm/um)
     - R, sign-off
     - R, estimate
   * - M2
     - 0.248
     - 0.204
     - 0.185
     - 29.7
     - 29.7
     - 46.2
   * - M3
     - 0.155
     - 0.141
     - 0.154
     - 31.4
     - 31.3
     - 36.3
   * - M4
     - 0.226
     - 0.213
     - 0.189
     - 18.0
     - 18.0
     - 20.3
   * - M5
     - 0.164
     - 0.152
     - 0.172
     - 19.0
     - 19.0
     - 19.3
   * - M6
     - 0.208
     - 0.205
     - 0.176
     - 11.9
     - 11.9
     - 11.9
   * - M7
     - 0.063
     - 0.060
     - 0.147
     - 12.5
     - 12.5
     - 12.5

The estimates' values (the platform's, through ``flow/common/layer_rc.tcl``)
differ more, but replacing them with sign-off's fitted values moved the
estimated slack away from sign-off, not towards it (median at the strip's
flip-flops -19.1 ps at global route, against -16.0 with the platform's).
They stay.

Port budgets
~~~~~~~~~~~~

The constraints pick the register nearest the mean clock arrival as the
reference of every port budget. The repair after routing reads them before
any wire exists, so it picks a register whose arrival on extracted wires is
about 7 ps early at SS. Stream inputs then read 5.0 ps better for setup and
2.4 ps worse for hold than at sign-off (medians over 4,216 pins). Read
again after a placement estimate, the same constraints give 0.6 ps and
-0.9 ps.

Output budgets differ by the timer itself. Sign-off counts an output's
required time from the reference register's late arrival, and the layout
tool from its early arrival less the common path. On the same parasitics the
outputs read 40 ps worse at SS (22 ps at FF, medians) in the layout. This is
the safe side, but it is why the repair after routing started with
``scan_out[1]`` 45 ps short, where sign-off reads +63.2 ps.

The event paths
---------------

The repair after routing runs a functional session, then a shift session
that lays the fillers. The functional session left S1 at +42.5 ps in its own
reading. The shift session put a buffer behind each of 66 event outputs of
the tiles, to sharpen edges on nets that run over the tiles, and S1 fell to
+25.2 ps. In shift mode these paths are timed at 10 ns, so nothing took the
loss back.

.. list-table:: Setup at SS after each session, layout's reading, P9
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - endpoints
     - count
     - change, median
     - change, worst
     - worst at the end
   * - clock gates fed by a tile
     - 105
     - -16.8 ps
     - -37.8 ps
     - +25.2 ps
   * - flip-flops fed by a tile
     - 435
     - -17.2 ps
     - -37.7 ps
     - +81.0 ps
   * - flip-flops in the strip
     - 2,874
     - -0.7 ps
     - -111.1 ps
     - +16.6 ps

The largest losses in the strip (110 ps) are on the AXI read paths, where
the shift session put a delay cell (HB1xp67, 113 ps) on the read address's
net. These paths keep 117 ps or more at sign-off.

On P8's layout the layout tool reads the same clock gates 5.7 ps worse than
sign-off (median), and the worst -28.4 ps where sign-off read -21.5 ps. The
repair after routing had read them as met, and a loss like P9's after its
functional session is enough to explain the miss. P8's intermediate
databases are gone, so that loss itself was measured on P9 only.

The hold allowance
------------------

At FF the 4,216 stream inputs of P9's final netlist read, against sign-off:

.. list-table:: Hold at the stream inputs, FF, layout minus sign-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - reading
     - median
     - least
     - most
   * - placement estimate
     - +6.2 ps
     - +2.8 ps
     - +14.1 ps
   * - global-route estimate
     - -0.7 ps
     - -6.4 ps
     - +4.2 ps
   * - extraction, as the repair after routing reads it
     - -2.4 ps
     - -3.1 ps
     - -0.7 ps

The tiles' hold arcs agree to 0.3 ps in every reading, and the global-route
estimate puts the trunk about 10 ps later at both the tiles' pins and the
strip's registers, not 60 and 50 ps. With the allowance the repair before
routing left these inputs to the repair after routing. At the start of that
repair about 710 stream inputs were under its 5 ps margin (worst -1.6 ps),
and it added 4,905 hold buffers into the routed strip.

Before routing, the stage constraints still hold ``scan_en`` at 0. The
synthesis copy of the constraints sets that case, and the copy read after
the clock tree adds to it without taking it back, so the 3,458 hold checks
on the flip-flops' scan enables are first timed after routing.

Fix
---

The changes go into the flow's files only (``flow/top/top.mk`` and
``flow/top/eco.tcl``, and ``flow/top/estimate_hold.sdc`` is dropped). They
have not been through a layout yet.

#. After the shift session, run the functional session once more, and let
   that one lay the fillers. It times the event paths on the netlist that
   sign-off sees. A last functional session could cost shift-mode hold at
   the stream inputs up to the 3.3 ps of run P5, so ``--only slack`` must
   judge the next layout.
#. In the repair after routing, estimate wires from the placement and read
   the constraints again before repair, so that the port budgets count from
   the register nearest the mean on wires.
#. Drop the 25 ps hold allowance at the stream inputs, so that repair before
   routing pads them, as the global-route estimate reads them within a few
   ps of sign-off.

Only after a layout with these changes should the setup margin come down.
The measured residual is the reason for what is kept. A positive figure
means that the layout reads more slack than sign-off.

.. list-table:: Routed reading minus sign-off, P9
   :header-rows: 1
   :widths: 44 28 28

   * - endpoints
     - now
     - with the constraints read again
   * - setup, SS, within 60 ps at sign-off (27)
     - at most +5.1 ps (``u_tile_4/in_valid``)
     - at most +0.7 ps
   * - setup, SS, clock gates fed by a tile (110)
     - median -4.3, at most +0.1 ps
     - the same
   * - setup, SS, flip-flops in the strip (2,856)
     - median -12.0, at most +1.4 ps
     - the same
   * - hold, FF, within 20 ps at sign-off (888)
     - at most +6.2 ps (``u_tile_2/cfg_ethertype[6]``)
     - the same
   * - hold, FF, stream inputs (4,216)
     - median -2.4, at most -0.7 ps
     - median -0.9, at most +0.8 ps

So with a last functional session, a setup margin of a few ps covers the
correlation, and the 5 ps hold margin of the repair after routing falls
1.2 ps short of the worst hold difference seen, on a pin with 19.4 ps to
spare.

Setup at the flip-flops and clock gates
---------------------------------------

Sign-off reports 0 ps for functional setup at SS, which is the lockup
latches' borrowing. Its report lists five paths per group, so the figure
below comes from its list of every endpoint, sorted by the kind of cell at
the end. ``make flat-setup-flops`` gives both readings
(``FLAT_OUT`` chooses the folder, 23 s on 4 threads).

.. list-table:: Worst functional setup at SS, P9
   :header-rows: 1
   :widths: 22 16 16 46

   * - endpoint kind
     - sign-off
     - flat
     - sign-off's worst endpoint
   * - flip-flops and clock gates
     - +30.0 ps
     - +40.8 ps
     - ``u_port_6.u_bytes.u_high_gate.u_icg/ENA`` from
       ``u_tile_6/evt_bytes[0]``
   * - flip-flops alone
     - +69.9 ps
     - +47.2 ps
     - ``u_port_0.u_overflow.high[39]/D`` (flat: a tile's first scan
       flip-flop)
   * - tile pins (sign-off only)
     - +28.3 ps
     -
     - ``u_tile_5/in_valid`` from ``in_valid[5]``

The flat run reads S1 10.8 ps better than sign-off, so the tile's model is
that much pessimistic for its event outputs.

What followed
-------------

The layouts after this comparison (``top_stream_buffers.rst``) took two of
its findings and left the third. The shift session no longer repairs slew
and capacitance, so it leaves the event paths alone, and the setup margin
of the repair went from 30 to 6 ps, the 5.1 ps measured above rounded up.
Reading the constraints again after a placement estimate, and a third
functional session after the shift session, both cost hold buffers (run
P13) and were dropped. The hold allowance was tried out as well: without it
the top ended with 1,722 more hold buffers (runs P15 and P16), because the
repair before routing then buffers the stream inputs at its 8 ps margin,
so it stays, with that measurement as its written reason.

On the closing layout (run P20) sign-off reads the worst functional setup
at SS on flip-flops and clock gates as +11.2 ps and the flat reading as
+19.5 ps.

Not checked
-----------

TT and the shift mode were not compared. The probe of run P4, on which the
hold allowance first rested, could not be repeated, since its database is
gone.
