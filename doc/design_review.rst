Design review
=============

The plan was read by reviewers who had no part in it, with only the
requirements and the plan in hand, in two rounds. The first round looked at
ordinary operation, at limits, errors and mode changes, and at budgets. The
second round worked further cases through the plan. Each finding below has a
failing case, a severity, the fix that the plan now carries, and the test or
run that covers it. Bench runs are named by their plusargs (see the
verification section of the plan). A fault is a deliberate bug that the
sign-off's fault check plants in a copy of the RTL, and the bench must catch
it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back MACsec frames of 89 to 103 bytes at 400G complete two
       output words in two consecutive cycles. Behind an output register that
       is read one cycle after the write, depth 2 drops a word about every 5
       cycles.
     - high
     - The output register is the head of the queue and is written straight
       through when the queue is empty. The occupancy is derived cycle by
       cycle for every length, SC value and start lane.
     - queue derivation (Output queue sizing in the plan); bench run
       ``+test=queue``; faults ``queue_no_write_through`` and
       ``queue_full_early``
   * - R2
     - Non-MACsec frames of 71 to 78 bytes at 400G reach 4 to 5 queue
       entries without write-through, so depths 3 and 4 drop frames.
     - high
     - Write-through as in R1, and non-MACsec words leave the hold once the
       EtherType is known. ``FIFO_DEPTH`` is chosen from the derived bound.
     - queue derivation; bench run ``+test=queue`` (non-MACsec bursts that
       fill all three entries); fault ``queue_no_write_through``
   * - R3
     - At depth 5 a word waits behind 4 others, 7 + 4 = 11 cycles from
       input register to output register against the limit of 10.
     - medium
     - Write-through, and the depth chosen so that the derived worst latency
       is at most 10.
     - latency assertion in the bench, every run; queue derivation
   * - R4
     - An 88-byte SC=0 frame starting at lane 50 keeps exactly 64 bytes, all
       before its end word, which holds only ICV bytes. The output word
       leaves without ``out_eof``.
     - high
     - The mask generator marks the held word as the frame's last kept word
       when the next word holds only dropped bytes of it, and the assembler
       closes the frame on the mark.
     - bench run ``+test=frames`` (ICV-only end word); fault
       ``icv_end_unmarked``
   * - R5
     - A 46-byte SC=0 frame with SL=10 is padded to 60 bytes, with its ICV at
       bytes 30 to 45. Stripping the last 16 bytes would output 14 ICV bytes
       as payload.
     - medium
     - The locator reads SL. With SL not zero the ICV follows SL bytes of
       secure data and the padding after it is removed too. A frame too short
       for its SL is a runt, and one longer than its padding allows is a
       protocol error.
     - bench run ``+test=frames`` (padded short frames) and ``+test=protocol`` (runts);
       fault ``sl_ignored``
   * - R6
     - A clock gate closed during reset gives its registers no edge, and a
       divider held in a joint reset stops ``clk_cfg``, so the AXI slave
       never resets and a stale ready can accept a write.
     - medium
     - Clock-gate wrappers are open during their domain's reset. The divider
       keeps ``clk_cfg`` running through every reset, at the ``clk_core``
       rate while both resets are asserted (change C4). AXI ready and valid
       are held low by the synchronized ``clk_cfg`` reset.
     - bench runs ``+test=core_reset`` and ``+test=cfg_reset``; four-state reset run (first full pass);
       faults ``reset_gate_closed`` and ``divider_held``
   * - R7
     - A core reset while a tile sends a long frame leaves that output frame
       without ``out_eof``, and its tail after the reset counts as a protocol
       error.
     - medium
     - The output register loads one closing word with ``out_eof`` and
       ``out_error`` at the start of the reset, and the locator discards
       input until the next start without counting.
     - bench run ``+test=core_reset``; faults ``reset_no_closing_word``
       and ``reset_tail_counted``
   * - R8
     - The outline sized from the pre-scan netlist ends at 63 to 72%
       utilization against 52%.
     - high
     - The outline is sized from the scan-swapped area plus the growth of
       tree, repair and hold buffers, and corrected after the first full
       pass.
     - tile floorplan run; the floorplan check in CI
   * - R9
     - With one bump per 5,000 um2 for each rail, an estimated 2.7 W/mm2
       drops several percent at the top against its share.
     - high
     - M8 and M9 nearly solid power, M7 over the tiles for power, shares of
       0.8% (tile) and 1.6% (top), and a top IR estimate that sizes the
       straps before the top floorplan is settled.
     - top IR estimate run; ``ir`` at both levels (first full pass)
   * - R10
     - The tile's south edge needs about 580 pins in about 60 um, and the
       fallback pin layer M7 is not allowed in the tile.
     - low
     - M3 is the second pin layer beside M5.
     - tile floorplan run; the floorplan check in CI

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Frame Z (104 bytes, SC=0) fills 56 bytes of word 1 and ends at lane
       39 of word 2. Frame A (60 bytes, SC=0, SL=4) starts at lane 40 of
       word 2 and keeps all its bytes there, while word 3 holds only its ICV
       and padding. With the last-kept-word mark on A, Z's full word, Z's
       last word and A's only word all complete in word 2.
     - high
     - The mark applies only to the word's older frame, or to a frame in a
       word without an older frame. A closes one word later from its
       residue, so at most two words complete in a cycle. The derivation and
       the worst latency include the extra cycle.
     - bench run ``+test=frames`` (three-completion case); queue
       derivation (completions per cycle); fault ``three_completions``
   * - S2
     - The stream port delays named no clock reference. Taken from the
       corner pin, outputs miss by 150 ps at the allowed insertion. Taken
       from a MAC clock of matching latency, a mismatch of insertion goes
       unseen.
     - medium
     - Port delays count from the mean clock arrival at the port registers,
       at every corner. The integration notes state the latency that the
       neighbours must match and the skew allowed around it.
     - sign-off ``clocks`` and ``sdc`` checks; flat timing script (first full
       pass)
   * - S3
     - A non-MACsec frame fills word 1, which leaves at once. Valid drops,
       and the next word starts a new frame without ending the old one. The
       old frame has no residue left to carry ``out_eof``.
     - medium
     - A frame closed by a missing end with an empty residue sends one
       closing word (``out_eof``, ``out_error``, data zero, last lane 0).
     - bench run ``+test=protocol`` (missing end after a valid gap);
       fault ``missing_end_no_closing``
   * - S4
     - The plan both held the divider while both resets were asserted and
       cleared it for one cycle. Held, ``clk_cfg`` stops and the
       synchronously reset slave may start in a random state.
     - medium
     - The divider runs through every reset. During a joint reset it passes
       every ``clk_core`` pulse while the ``clk_cfg`` logic is held in reset,
       and it leaves that reset in a known phase (C4).
     - bench runs ``+test=core_reset`` and ``+test=cfg_reset``; four-state reset run (first full pass);
       fault ``divider_held``

Changes after the review
------------------------

Changes to the plan were made during the trial netlist, C4 after the
first four-state reset runs, C5 after the first routed top, C6 in the
closing runs and C7 and C8 for release 1.2. Each was read against the
failing cases above and against the requirements, and none reopens a
finding. C7 and C8 change the clocking, so they had a review round of their
own (below).

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - id
     - change and reason
     - effect on the findings
     - covered by
   * - C1
     - ``clk_cfg`` is every second ``clk_core`` pulse from a clock gate,
       not the output of the divider register behind a clock multiplexer. A
       register's output clocks the ``clk_cfg`` registers after the
       ``clk_core`` registers have changed in zero-delay simulation, and the
       gate's test pin bypasses the divider in scan mode without a
       multiplexer.
     - R6 and S4 hold as before, because the gate's enable register runs
       through every reset. It is held at 1 during a joint reset (C4).
     - bench runs ``+test=core_reset`` and ``+test=cfg_reset``
   * - C2
     - The 400G envelope's bucket is 136 bytes rather than 128. With 128, a
       word of 88 bytes could only follow another after two cycles, which
       held packed 65-byte frames to about 373 Gb/s.
     - The queue derivation was run again. ``FIFO_DEPTH`` 3 still carries
       every mix but non-MACsec frames of 65 to 70 bytes (R1, R2), and the
       worst latency is 9 cycles (R3).
     - queue derivation; bench runs ``+test=queue`` and ``+test=sustained``
   * - C3
     - Each port registers its read word on ``clk_cfg`` before the slave
       takes it, because the counter read crossed up to 600 um of strip in
       one ``clk_core`` cycle and missed by 1.5 ns at placement. A read
       response comes one ``clk_cfg`` cycle later.
     - None. The value that a read returns is sampled at the same edge as
       before.
     - bench run ``+test=registers``; top placement run
   * - C4
     - With both resets low from time zero, the four-state reset run kept
       ``cfg_phase`` unknown in all 64 judged cycles, and on the synthesized
       top also every AXI ready and valid, because ``clk_cfg`` itself was
       unknown. The divider was cleared at the start of a joint reset, found
       from the previous cycle's state, which a reset held since power-up
       never shows. The divider's register is now held at 1 during a joint
       reset decoded on ``clk_core`` alone, in place of the one-cycle clear
       named in R6, so ``clk_cfg`` runs at the ``clk_core`` rate and leaves
       the reset low first. The joint reset waits nine ``clk_core`` edges for
       the ``clk_core`` copy of ``rst_cfg_n`` and seven registers behind it,
       and the ``clk_cfg`` synchronizer has four stages.
     - R6 and S4 hold, since ``clk_cfg`` still runs through every reset. The
       ``clk_cfg`` logic takes at least one divided ``clk_cfg`` edge in reset
       before the faster rate starts, and its first edge out of reset comes
       at least a whole ``clk_cfg`` cycle after that rate ends, so none of
       its paths is timed at the faster rate.
     - four-state reset run (resets low from time zero, and high for 4
       cycles first); bench runs ``+test=core_reset`` and
       ``+test=cfg_reset``
   * - C5
     - Each top chain runs through chain ``j`` of tiles 0 to 7 first and ends
       in the strip's own segment, in place of starting there. With the
       segment first, ``scan_out`` came from the last tile's lockup latch,
       which passes data only after the falling edge, so the functional
       output delay of 470 ps failed by 185 ps at SS (run P3). Now a
       ``clk_core`` flip-flop drives each ``scan_out``, and the latch feeds
       the segment's first flip-flop. The flip-flop is the strip's nearest
       to the port, under the last tile, moved there by a step on the
       routed database: from the segment's west side, chains 0 and 1
       missed the output delay in flat timing at SS by 35.7 and 18.8 ps
       (runs P20 to P22).
     - None. Every chain still crosses from ``clk_cfg`` to ``clk_core``
       flip-flops once, and a lockup latch still stands where it leaves
       each tile. The long wire to the port now ends on a flip-flop's scan
       input, a hop between flip-flops with a whole cycle.
     - shift simulation of the routed top; top sign-off run; flat timing
       of the routed block
   * - C6
     - Each stream input has a hold delay cell as its buffer in the top and
       a larger one as the tile's own buffer, in place of a plain buffer in
       each and hold buffers in the top behind them. The tile's stream
       budgets become 595 ps in and 630 ps out, from what the top was
       measured to spend before and after the tile's pins at SS (runs T12
       and P20).
     - None. The port budgets of the top are unchanged, every stream port
       still has a buffer in the top, and the tile's input register sees
       the same data later by the delay only.
     - tile and top sign-off runs (T12, P20); flat timing of the routed
       block
   * - C7
     - The tile's stages 0 to 3 and its event register keep the tile tree's
       arrival, the clock gates of every later stage take two more buffers
       and the output register's three, and the top's strip taps hold back
       by seven buffers instead of four. The stream's hold at the tile
       boundary is then set by the clock rather than by hold buffers, with
       room for the reference register at either end of the strip (runs
       P22 to P33).
     - None. The port budgets and constraints are as before. The paths
       from stage 3 into stage 4's shifter gain setup and lose hold by the
       offset, and the tile signs off with +48.9 ps of setup and +7.0 ps of
       hold (T17).
     - tile and top sign-off runs; flat timing; ``make clock-groups``;
       ``make top-robustness``
   * - C8
     - ``clk_cfg`` has a trunk of its own from the divider's gate, with a
       root buffer beside the gate and taps beside ``clk_core``'s, held
       back by one buffer fewer. Before, the tree builder's tree from the
       gate scaled with the corner unlike the trunk, and moved the shift
       mode's mean arrival 3.5 ps from the functional one at FF (P22).
     - None. R6, S4 and C4 hold, since the divider and its gate are as
       before. The shift mode's mean lies 2.0 ps (FF) and 2.7 ps (SS) from
       the functional one (P31).
     - top sign-off runs in both modes; flat timing of the routed block;
       ``make clock-insertion``

Review of C7 and C8
-------------------

The changed sections of the plan (Clock, Timing closure, and the parts of
Port budgets and Planned size that refer to them) were read by a reviewer
who had no part in them, with only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The plan said that the MAC cluster's clock must match the mean of
       the tiles' port registers. These are now clocked on purpose ahead
       of and behind the strip's mean, and a cluster clock that matched the
       input stage would come 13 to 21 ps before the sign-off reference at
       FF, more than the inputs' hold of +17.2 ps.
     - high
     - The plan and the integration notes name the strip's mean, the
       register that sign-off counts from, as the clock to match, and give
       the stream's hold at sign-off as the bound on how far the cluster's
       and the writers' clocks may stray.
     - top sign-off run (P31); integration notes, Clocks
   * - K2
     - The room for a reference register at either end of the strip rested
       on a single move seen between P25 and P26 and on builds that moved
       the strip by one buffer.
     - medium
     - The layout's reading of the stream bits before the repair after
       routing was taken again with the reference forced to the register
       nearest the mean in the strip's west end (port 0) and in its east
       end (port 6). Every stream bit stays at least 13.9 ps above the
       margin (inputs +18.9 and +19.0 ps, outputs +25.6 and +32.6 ps).
     - ``runs/boundary_clock.rst``
   * - K3
     - At SS the three strip buffers should take about 38 ps from the
       inputs' setup and give as much to the event paths into the
       counters' gates, but ``in_valid`` fell only from +95.4 to +87.5 ps
       and the event paths rose only from +11.9 to +12.5 ps.
     - medium
     - None. The figures are measured, not derived. On P31's worst event
       path (``u_tile_1/evt_dropped[1]`` into port 1's gate) the gate's
       clock comes 48 ps later than on P22's (tile 5), but the data comes
       35 ps later: the trunk reaches the tile's pin 23 ps later and the
       tile's arc to the pin is 12 ps longer. The setup repair sizes a path
       only to its margin. The ``in_valid`` paths were not traced.
     - flat setup at flip-flops and clock gates (P31)
   * - K4
     - The first session after routing times FF alone, so a hold buffer
       that it adds can break setup at SS unseen.
     - medium
     - The functional session with both corners follows it and repairs
       setup at SS, and sign-off reads the result in every mode and
       corner (top setup at flip-flops and clock gates +12.5 ps, hold
       +4.9 ps, P31).
     - top sign-off run
   * - K5
     - Several statements disagreed with the change: the count of clock
       group buffers, the output register's third buffer, the run behind
       the 3,476 output hold buffers, the sign of the largest hold
       difference between the layout and sign-off, and a sentence that no
       register was clocked apart for its pin timing.
     - low
     - The plan states each as built, and says that sign-off's clock check
       asks for no register to be listed apart.
     - the plan


Review of the 1.125 GHz grade
-----------------------------

The plan's section on the 1.125 GHz grade was read against the released
runs (T17, P31), the bench and the queue derivation before the grade's first
work began, looking for faults of budget and arithmetic. Timing budgets,
insertion, skew, IR drop, the queue depth and the latency were worked again
at 888 ps and held. The column below names what covers each finding in the
grade's own sign-off and hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 888 ps the overflow run paces ports 0 to 3, 6 and 7 with non-MACsec
       frames of 65 to 68 bytes, at 0.965 to 0.998 output words a cycle. A
       fourth queue entry would need 293 bytes against the 269.2 that the
       bucket allows, so nothing overflows and the run fails on correct RTL
       ("no overflow at 65 to 70 bytes").
     - high
     - The bench paces its line from its period, and at 888 ps the paced
       ports of the overflow test expect every frame whole, while the
       unpaced ports and the frames lost whole after a missing end still
       force overflows. The interface specification gives the envelope for
       a period and keeps the 65 to 70 byte exception below 1.1236 GHz.
     - bench run ``+test=speed_grade +period_ns=0.888`` (every paced port
       0 frames lost, ports 4 and 5 160 and 137, every overflow counter
       past 255) in the grade's sign-off of T20 and P36; queue derivation
       at 888 ps
   * - G2
     - The queue run's bursts of 71 to 73 byte frames fill the third queue
       entry at 943 ps (229.45 bytes allowed against 222 to 228) but not at
       888 ps (221.2), so the two planted queue faults pass a bench that
       runs at 888 ps alone and the fault check fails. At 888 ps only
       non-MACsec frames of 65 to 70 bytes fill that entry, in the derivation
       and in an RTL probe.
     - high
     - The RTL counts cycles, not time, so each grade's sign-off runs the
       bench at both periods and the queue faults stay caught by the 943 ps
       runs. The bench's bucket follows the specification's rule at each
       period (133 bytes at 888 ps).
     - faults ``queue_no_write_through`` and ``queue_full_early`` caught by
       ``+test=queue +period_ns=0.943`` in the grade's own tile sign-off
       (``carvel_tile_1125`` on T20), whose bench runs at both periods
   * - G3
     - The plan promised no change of views, but the handed-off SDC
       hard-codes 943 ps (the clock and the reset bound ``set_max_delay
       943``), and the virus activity and IR maps are taken at 943 ps, which
       understates the grade's drop by 6% (top 0.966% against 0.910%).
     - medium
     - GDS, LEF, Liberty and netlist are shared; SDC, virus activity and IR
       maps are handed off for each grade. Every constraint figure that
       follows the period comes from one setting (``core_period``), and make
       writes a grade's constraints as that setting ahead of the released
       files.
     - the grade's sign-off of T20 and P36 with its own constraints and
       the virus at 888 ps; ``make handoff`` writes each grade's SDC,
       virus activity and IR maps, and the manifest names the grade of
       each file

Review of the grade's closure plan
----------------------------------

The closure plan and the grade's limits were read against the requirements
and the sign-off command's documentation before the closure began. The four
limits files were consistent with the requirements at 888 ps. Two faults
were found in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The released top's tile entry names no run, so sign-off takes the
       newest tile run with the same GDS. With both grades signed off from
       one GDS, the 943 ps top would count each tile at 27.1 mW, its power
       at 888 ps, instead of 25.6 mW, 5.6% over the block's record, and
       draw its drop and maps from the wrong grade.
     - high
     - Each top configuration names its own grade's tile run
       (``macro.report``).
     - the four sign-off runs of T20 and P36: the 943 ps top counts each
       tile at 25.71 mW and the 888 ps top at 27.30 mW
   * - H2
     - The trial's fix for ``in_valid``, SLVT input clock gates swapped
       after the tree, clocks the input stage 20 to 30 ps earlier, while the
       clock check's band for a port register is 44.4 ps at 888 ps and the
       trial tile's earliest port register already stood 40.2 ps out. The
       band, the skew over the tiles and the hold between the first two
       stages were never read on the trial.
     - high
     - The whole sign-off was read on the trial layouts first. No clock
       gate was changed: ``in_valid`` got a budget of its own from the
       top's measured share, and the first stages' clock gates that the
       tree left furthest ahead take one buffer each, which brings the
       early registers back toward their group's mean.
     - whole reading of T18 and P34 at 888 ps; the clock check, skew and
       hold of T20 and P36 at both periods (``grade_1125_closure.rst``)

