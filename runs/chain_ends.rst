Scan chain ends beside the scan_out ports (P21, P22)
===================================================

Flat timing of run P20 missed the functional output delay of two scan ports
at SS: -35.7 ps to ``scan_out[0]`` and -18.8 ps to ``scan_out[1]``. Sign-off
passed both paths, because it takes a strip register as the reference of the
port budgets where the flat session takes a tile register, about 40 ps
apart at SS. The check was not changed; the cause in the layout was looked
for instead.

Cause
-----

The ``scan_out`` ports are wired straight to the last tile's scan outputs
when the pins are placed, so they stand on the south edge under ``u_tile_7``,
at x = 587.8 to 588.6 um. The stitch then ends chain ``j`` at the west side
of the ``j``-th column of the strip. Read from P20's routed database::

    chain  last flop                              distance to its scan_out buffer
    0      u_clock_reset.cfg_core_delay_n[5]      586.9 um
    1      u_port_0.u_dropped.high[19]            523.2 um
    2      u_port_1.u_received.high[12]           448.4 um
    3      u_port_2.u_runt.high[13]               367.7 um
    4      u_port_3.u_dropped.high[16]            287.8 um
    5      u_port_4.u_dropped.low[2]              206.3 um
    6      u_port_5.u_dropped.high[12]            125.3 um
    7      u_port_6.u_dropped.high[9]              45.8 um

Chain 0's path took 376 ps at SS from the flop's output to the port, through
nine repeaters and the port buffer, and the stitch
script's comment, which placed the ports on the west edge, did not match the
pin script. The two failing chains are the two longest.

P21: chain ends chosen in the stitch
------------------------------------

The stitch was changed to end each chain on the ``clk_core`` flop nearest
its ``scan_out`` buffer (no synchronizer's first stage), and the columns to
share the rest. Everything from global placement on was laid again (2
minutes, 8 threads). The chain ends came out as intended, but the top grew by
2,049 instances, over the corrected plan's 2%::

    check-instances, top:   P20 34,609    P21 36,658 (limit 35,301)   FAIL

    hold buffers by the pin they drive   P20     P21
      a tile's in_data pin              3,095   4,046
      another hold buffer               2,156   3,463
      a D or SI pin of the strip          965     890
      a port buffer                     1,320   1,077
      the rest                             63      90
      all                               7,599   9,566

    hold repair after the clock tree      798 buffers (280 endpoints)   2,135 (496)
    hold repair on the routed layout    4,282 (102 and 32 endpoints)    6,213 (955 and 0)

The hold buffers were counted on both routed databases by a one-off
session that follows each hold buffer's output to the first pin that is not
another hold buffer's; it is not part of the repository.

The new stitch changes only scan connections, but every column gave up a
flop, so the order of every column changed. The repairs and legalization
after it moved the clock tree by some picoseconds (the mean clock arrival at
the strip's registers after the tree, at FF on estimated wires, by 1.5 ps),
and the tiles' stream inputs, 4,216 a tile with nearly one hold slack,
fell on the other side of it. This is the swing that the record "One buffer for each stream bit"
describes between runs that differ in a detail. P21 was not signed off and was
dropped.

P22: chain ends moved on the routed database
--------------------------------------------

The stitch is as in P20. A step on the routed database
(``flow/top/rechain.tcl``, ahead of the repair sessions on extracted wires)
moves each chain's end: the ``clk_core`` flop of the strip nearest the
chain's ``scan_out`` buffer leaves its place in its own chain, whose
neighbours are joined, takes the chain's long wire, whose repeaters stay
where they were, at its scan input, and drives the port buffer. Its log::

    Chain 0: ends on u_port_7.u_stripped.high[37], 2.6 um from its scan_out buffer, in place of u_clock_reset.cfg_core_delay_n[5] at 586.9 um
    Chain 1: ends on u_port_7.u_stripped.high[38], 2.9 um from its scan_out buffer, in place of u_port_0.u_dropped.high[19] at 523.2 um
    Chain 2: ends on u_port_7.u_protocol.high[37], 3.0 um from its scan_out buffer, in place of u_port_1.u_received.high[12] at 448.4 um
    Chain 3: ends on u_port_7.u_stripped.high[36], 3.7 um from its scan_out buffer, in place of u_port_2.u_runt.high[13] at 367.7 um
    Chain 4: ends on u_port_7.u_stripped.high[39], 3.8 um from its scan_out buffer, in place of u_port_3.u_dropped.high[16] at 287.8 um
    Chain 5: ends on u_port_7.u_dropped.high[19], 3.7 um from its scan_out buffer, in place of u_port_4.u_dropped.low[2] at 206.3 um
    Chain 6: ends on u_port_7.u_protocol.high[38], 3.7 um from its scan_out buffer, in place of u_port_5.u_dropped.high[12] at 125.3 um
    Chain 7: ends on u_port_7.u_received.high[39], 5.0 um from its scan_out buffer, in place of u_port_6.u_dropped.high[9] at 45.8 um
    Chain ends: 8 chains end beside their scan_out buffers, 19 nets routed again

The router reported 0 violations. Everything before the step repeats P20
exactly, and the repair after it found nearly what it found there::

    routed repair, functional session   P20 2,130 hold buffers (102 endpoints)   P22 2,137 (103)
    routed repair, shift session        P20 2,152 (32)                           P22 2,187 (32)
    top instances (check-instances)     P20 34,609                               P22 34,652 (limit 35,301)

A second layout from the committed scripts gave the same DEF, line for line
apart from its header.

Flat timing on P22, with sign-off's parasitics from a run of
``--only slack,electrical,clocks`` (all three passed)::

    func SS  setup +0.0 ps, 0 failing  hold +27.2 ps, 0 failing  PASS
    func TT  setup +5.2 ps, 0 failing  hold +15.3 ps, 0 failing  PASS
    func FF  setup +96.0 ps, 0 failing  hold +9.1 ps, 0 failing  PASS
    shift SS  setup +875.6 ps, 0 failing  hold +27.2 ps, 0 failing  PASS
    shift TT  setup +899.6 ps, 0 failing  hold +15.3 ps, 0 failing  PASS
    shift FF  setup +909.9 ps, 0 failing  hold +9.1 ps, 0 failing  PASS
    Flat timing: PASS

The 0.0 ps at func SS is the lockup latch's borrow, as in sign-off. Paths of
the top alone now have +64.7 ps at func SS, and the scan ports +247.2 to
+277.7 ps (``scan_out[0]`` +277.7 ps, ``scan_out[1]`` +268.0 ps). The long
hops that the chain ends now take, from the old last flop to the new end's
scan input, have +391.1 ps (chain 0) and +397.0 ps (chain 1) of setup in
the functional mode at SS, and over 9 ns in shift; their hold is +337 ps or
more.

The shift simulation of the routed top passes, with chains of 7,455 (five
chains), 7,446 (two) and 7,438 flip-flops, 59,605 in all as before.
