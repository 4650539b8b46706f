Runs
====

Each run that decided something has a record beside this table. Slack is at
SS with 5% derates and 28 ps of setup uncertainty, with ideal clocks before
the clock tree and propagated clocks with extracted parasitics after it.
Commits name the RTL and scripts that the run used.

.. list-table::
   :header-rows: 1
   :widths: 6 10 9 14 9 9 8 9 7 19

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - P0
     - top
     - 4c6d67d
     - grid (IR estimate)
     -
     -
     -
     -
     -
     - die 646.1 x 167.4 um
   * - T1
     - tile
     - 117af73
     - synthesis
     - (-152, synthesis estimate)
     -
     -
     -
     -
     - 29,633 cells, 4,494 um2
   * - T2
     - tile
     - ea476ce
     - detailed placement
     - +91.2
     - 0
     - not run
     - not routed
     - not run
     - 32,388 cells, 5,103 um2, 46.0%
   * - P1
     - top
     - 4c6d67d
     - detailed placement
     - -1,515.7
     - -12,160
     - not run
     - not routed
     - not run
     - 31,407 cells, 8 tiles
   * - P2
     - top
     - 25dadf8
     - detailed placement
     - +174.0
     - 0
     - not run
     - not routed
     - not run
     - 24,479 cells with the tiles
   * - T3
     - tile
     - 7ccd209
     - GDS and sign-off
     - +52.4 (sign-off, extracted)
     - 0
     - +6.0 (FF)
     - 0 (4 edges over adjusted capacity, with free tracks)
     - 0
     - 33,929 cells, 5,277 um2, 47.6%
   * - T4
     - tile
     - b437815
     - sign-off: SIGNOFF PASS
     - +52.4 (sign-off, extracted)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 33,929 cells, 5,277 um2, 48.0%
   * - P3
     - top
     - 98c8786
     - GDS (sign-off not run)
     - -255.1 (scan_out); -8.9 functional, extracted
     - -2,137
     - -30.7 (FF, 1,408 failing)
     - 0 (6,072 tracks over adjusted capacity, with free tracks)
     - 0 (router)
     - 95,606 um2 with the tiles, 90%
   * - T5
     - tile
     - aafbd20
     - bench power on the routed tile
     -
     -
     -
     -
     -
     - virus 25.93 mW, next 12.21 mW
   * - T6
     - tile
     - 11dd810
     - sign-off: SIGNOFF FAIL (slew on 13 pins)
     - +71.3 (sign-off, extracted)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 5,308 um2, 52.3%
   * - T7
     - tile
     - 60d921f
     - sign-off: SIGNOFF PASS
     - +90.4 (sign-off, extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 33,895 cells, 5,297 um2, 52.1%
   * - P4
     - top
     - 9fae7aa, 60d921f
     - detailed route; then GDS with repair after routing
     - -2,328 (extracted, from ``scan_en``)
     -
     -
     - 8,246 edges over adjusted capacity
     -
     - about 10,200 hold buffers in the first layout
   * - P5
     - top
     - 0cb325f
     - GDS, sign-off timing only
     - met
     - 0
     - -3.3 (shift, FF, 126 failing)
     - 6,105 edges over adjusted capacity
     - 0 (router)
     - 57 nets without parasitics
   * - P6
     - top
     - 0fb2893
     - GDS, whole sign-off stopped in DRC
     - -64.8 (sign-off)
     - -577
     - met
     - 6,105 edges over adjusted capacity
     - none in 73 of 215 windows
     - structure, crossings, equivalence failed
   * - P7
     - top
     - 2b1cf94
     - GDS, sign-off without DRC
     - -3.6 (sign-off)
     - -4.9
     - met
     - 286 edges over adjusted capacity
     -
     - 624.2 x 163.6 um die, strip of 48 rows
   * - P8
     - top
     - b2423b2
     - GDS, sign-off without DRC
     - -21.5 (sign-off)
     - -116.6
     - met
     - 127 edges over adjusted capacity
     -
     - flat timing -18.7 at SS
   * - P9
     - top
     - 317ae42
     - GDS and whole sign-off
     - met (sign-off)
     - 0
     - +10.0 (FF)
     - 153 edges over adjusted capacity
     - see ``top_signoff.rst``
     - 37,506 cells with 8 tiles
   * - P10
     - top
     - 0e84b82
     - bench power on the routed top
     -
     -
     -
     -
     -
     - virus 14.21 mW, next 9.07 mW (own cells)
   * - R1
     - both
     - 4ebf175
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels
     - tile +90.4; top met
     - 0
     - tile +8.5, top +10.0 (FF)
     - as T7 and P9
     - 0
     - 308,130 instances (pending)
   * - T8
     - tile
     - 2ad7b52 + changes
     - routed; stream budgets 595 and 630 ps
     - +68.4
     - 0
     - +8.1 (FF)
     -
     -
     - 33,922 cells
   * - T9
     - tile
     - 2ad7b52 + changes
     - routed; delay cells at every stream input
     - -15.6
     - -113.6
     - +7.0 (FF)
     -
     -
     - 32,960 cells
   * - T10
     - tile
     - 2ad7b52 + changes
     - routed; delay cells at the stream inputs but in_valid, budget 435 ps
     - +49.5
     - 0
     - +7.9 (FF)
     -
     -
     - 32,765 cells
   * - T11
     - tile
     - 2ad7b52 + changes
     - routed; inputs held against 15 ps early
     - +34.2
     - 0
     - +9.1 (FF)
     -
     -
     - 33,296 cells
   * - T12
     - tile
     - ce7e32b
     - routed, signed off (see ``closing_signoff.rst``)
     - +51.3
     - 0
     - +9.1 (FF)
     -
     - 0
     - 32,854 cells, 51.3%
   * - P11
     - top
     - 2ad7b52 + changes
     - sign-off slack and electrical: both fail
     - -4.9 (sign-off)
     -
     -
     -
     -
     - 4,176 output ports without a buffer
   * - P12
     - top
     - 2ad7b52 + changes
     - sign-off slack and electrical pass
     - met
     - 0
     - +13.0 (FF)
     -
     -
     - 33,438 cells
   * - P13
     - top
     - 2ad7b52 + changes
     - routed; third functional session
     - met
     - 0
     -
     -
     -
     - 36,958 and 35,199 cells
   * - P14
     - top
     - 2ad7b52 + changes
     - sign-off slack and electrical pass
     - met
     - 0
     - +10.5 (FF)
     -
     -
     - 33,368 cells
   * - P15
     - top
     - 2ad7b52 + changes
     - sign-off slack and electrical pass
     - met
     - 0
     - +9.2 (FF)
     -
     -
     - 35,957 cells
   * - P16
     - top
     - 2ad7b52 + changes
     - routed; no hold allowance
     - met
     - 0
     -
     -
     -
     - 37,646 cells
   * - P17
     - top
     - 2ad7b52 + changes
     - routed, on T9
     - met
     - 0
     -
     -
     -
     - 37,256 cells
   * - P18
     - top
     - 2ad7b52 + changes
     - sign-off electrical fails on 3 inputs
     - met
     - 0
     - +5.5 (FF)
     -
     -
     - 35,298 cells
   * - P19
     - top
     - 2ad7b52 + changes
     - routed, on T11
     - met
     - 0
     -
     -
     -
     - 33,264 cells
   * - P20
     - top
     - ce7e32b
     - routed, signed off (see ``closing_signoff.rst``)
     - met
     - 0
     - +11.1 (FF)
     -
     - 0
     - 34,609 cells with 8 tiles
   * - R2
     - both
     - 1866db0
     - ``make signoff`` from a clean checkout of release 1.0: SIGNOFF PASS at both levels
     - tile +59.3; top met
     - 0
     - tile +9.1, top +11.1 (FF)
     -
     - 0
     - 297,441 instances; flat timing fails on two port paths (pending)
   * - P21
     - top
     - 29c5e00 + changes
     - routed; chain ends chosen in the stitch (see ``chain_ends.rst``), dropped
     - met
     - 0
     -
     -
     -
     - 36,658 cells with 8 tiles, over the plan's 2%
   * - P22
     - top
     - 76ad848
     - routed, chain ends moved on the routed database, signed off (see ``chain_ends.rst``)
     - met
     - 0
     - +12.3 (FF)
     -
     - 0
     - 34,652 cells with 8 tiles
   * - R3
     - both
     - 3d38031
     - ``make signoff`` from a clean checkout of release 1.1: SIGNOFF PASS at both levels, 13 of 13 steps
     - tile +59.3; top met
     - 0
     - tile +9.1, top +12.3 (FF)
     -
     - 0
     - 297,484 instances; every project check passes
   * - B1
     - both
     - 71615b5
     - T12 and P22 rebuilt on a new machine; the baseline of the boundary (see ``boundary_baseline.rst``)
     - tile +59.3; top met
     - 0
     - tile +9.1, top +12.3 (FF)
     -
     -
     - 297,484 instances, 7,641 hold buffers at the top
   * - T13, P23
     - both
     - 92fb606 + changes
     - routed; no padding at the top, one buffer after stage 3, strip taps of 5, ``clk_cfg`` trunk
     - met
     - 0
     - top +5.8 (FF)
     -
     -
     - 291,411 instances
   * - T14, P24
     - both
     - 92fb606 + changes
     - routed; no padding in the tile, ``clk_cfg`` root buffer
     - tile +62.2; top met
     - 0
     - tile +6.0, top +0.3 (FF)
     -
     -
     - 288,338 instances
   * - P25
     - top
     - 92fb606 + changes
     - routed; ``clk_cfg`` taps two short, hold session at FF
     - met
     - 0
     - +4.7 (FF)
     -
     -
     - 287,564 instances
   * - T15, P26
     - both
     - 92fb606 + changes
     - routed; event register early, 1,008 hold buffers at the stream inputs
     - tile +57.8; top met
     - 0
     - tile +7.1, top +3.0 (FF)
     -
     -
     - 288,272 instances
   * - T16, P27
     - both
     - 92fb606 + changes
     - routed; two buffers after stage 3, strip taps of 7
     - tile +50.8; top met
     - 0
     - tile +6.8, top +5.2 (FF)
     -
     -
     - 288,939 instances
   * - P28, P29
     - top
     - 92fb606 + changes
     - routed; P27 with strip taps of 6 and 8
     - 
     -
     -
     -
     -
     - 775 and 4,104 hold buffers
   * - T17, P30
     - both
     - 92fb606 + changes
     - routed; three buffers at the output register
     - tile +48.9; top met
     - 0
     - tile +7.0, top +6.2 (FF)
     -
     -
     - 288,829 instances
   * - P31
     - top
     - 754eb70
     - routed; ``clk_cfg`` taps one short; the final layout (see ``boundary_clock.rst``)
     - met
     - 0
     - +4.9 (FF)
     -
     -
     - 288,830 instances with T17, 605 hold buffers at the top
   * - P32, P33
     - top
     - 754eb70
     - routed; P31 with strip taps of 6 and 8
     -
     -
     -
     -
     -
     - 685 and 590 hold buffers
   * - R4
     - both
     - 336d9f2
     - ``make signoff`` from a clean checkout: tile SIGNOFF PASS; top SIGNOFF FAIL on the record of its cell area alone (see ``release_1_2.rst``); stopped
     - tile +48.9; top met
     - 0
     - tile +7.0, top +4.9 (FF)
     -
     - 0
     - layouts equal to T17 and P31
   * - R5
     - both
     - b5c8113
     - ``make signoff`` from a clean checkout of release 1.2: SIGNOFF PASS at both levels, 14 of 14 steps (see ``release_1_2.rst``)
     - tile +48.9; top met
     - 0
     - tile +7.0, top +4.9 (FF)
     -
     - 0
     - 288,830 instances; every project check passes
   * - T18
     - tile
     - 4d68542
     - routed at 888 ps, trial of the 1.125 GHz grade; sign-off slack, parasitics and electrical at 888 ps
     - -11.2 (``in_valid`` into the input clock gates), 3 endpoints
     - -32.6
     - +5.4 (FF)
     - none
     - 0
     - 32,801 instances, 51.4% utilization
   * - P34
     - top
     - 4d68542
     - routed at 888 ps on T18's views, trial of the 1.125 GHz grade; sign-off slack, parasitics and electrical at 888 ps
     - met (0 at a lockup latch); flat at flip-flops and clock gates +16.2
     - 0
     - +2.7 (FF); flat -3.5 at ``scan_in[2]``
     - none
     - 0
     - 27,743 instances; block 290,151
   * - R6
     - both
     - 73f4bed
     - ``make signoff`` from a clean checkout of release 1.3: SIGNOFF PASS at both levels; the last two of 14 steps stopped on a full disk and passed when run again (see ``release_1_3.rst``)
     - tile +48.9; top met
     - 0
     - tile +7.0, top +4.9 (FF)
     -
     - 0
     - 288,830 instances; every project check passes
   * - T19, P35
     - both
     - da1dcea
     - routed at 888 ps with ``in_valid``'s first budget of 545 ps and the clock-group padding; read by sign-off and flat timing, then replaced
     - tile +26.5 at 888 ps; top met
     - 0
     - flat +0.3 (FF)
     - none
     - 0
     - tile spread 69.7 at SS; ``clk_core`` insertion 589.6, skew over the tiles 88.0
   * - T20
     - tile
     - 3316879
     - routed at 888 ps, ``in_valid`` budget 565 ps, clock-group padding of 6 ps; the released tile of both grades (see ``grade_1125_closure.rst``)
     - +29.3 at 888 ps, +84.3 at 943 ps
     - 0
     - +6.9 (FF)
     - none
     - 0
     - 32,803 instances, 51.6% utilization
   * - P36
     - top
     - 3316879
     - routed at 888 ps on T20's views; the released top of both grades
     - met (0 at a lockup latch); flat at flip-flops and clock gates +59.6 at 943 ps
     - 0
     - +7.2 (FF); flat +4.6
     - none
     - 0
     - 28,621 instances, 1,296 hold buffers; block 291,045
   * - T21, P37
     - both
     - 3316879 + changes
     - trial: the input register's clock gates left out of the padding; not kept
     - tile +16.3 at 888 ps
     -
     - tile +7.1 (FF)
     -
     -
     - top 28,578 instances, 950 hold buffers; tile port registers 43.9 of 44.4 ps from the mean
   * - P38
     - top
     - 3316879 + changes
     - trial: T21 with the ``clk_cfg`` taps two buffers shorter than the strip's; not kept
     -
     -
     -
     -
     -
     - 28,308 instances, 656 hold buffers
   * - P39
     - top
     - 3316879 + changes
     - trial: T20 with strip taps of eight buffers; the layout's own report puts the strip's latest register 19.3 ps later; not kept
     -
     -
     -
     -
     -
     - 28,152 instances, 834 hold buffers
   * - R7
     - both
     - 80c8bde
     - ``make signoff`` from a clean checkout: SIGNOFF PASS under all four configurations; 23 of 25 steps, the top's instance count and the 1.06 GHz virus activity (a script fault, fixed in ad0a803 and passed when run again) failed (see ``release_2_0.rst``)
     - tile +84.3 at 943 ps, +29.3 at 888 ps; top met
     - 0
     - tile +6.9, top +7.2 (FF)
     -
     - 0
     - layouts equal to T20 and P36; 291,045 instances
   * - R8
     - both
     - ad0a803
     - ``make signoff`` from a clean checkout of release 2.0: SIGNOFF PASS under all four configurations; 24 of 25 steps, the top's instance count failed (see ``release_2_0.rst``)
     - tile +84.3 at 943 ps, +29.3 at 888 ps; top met
     - 0
     - tile +6.9, top +7.2 (FF)
     -
     - 0
     - layouts byte for byte equal to R7's
   * - P40
     - top
     - 229c52c + changes
     - trial: P36 with the hold margin of the repairs before routing at 5 ps; not kept
     -
     -
     -
     -
     -
     - 28,909 instances, 1,436 hold buffers
   * - P41
     - top
     - 229c52c + changes
     - trial: P36 with the ``clk_cfg`` taps one buffer shorter against ``clk_core``'s; not kept
     -
     -
     -
     -
     -
     - 29,753 instances, 2,465 hold buffers
   * - P42
     - top
     - 229c52c + changes
     - trial: HB2 at every stream input, HB4 at 41 AXI inputs; sign-off's slack and electrical checks pass at 888 ps; not kept
     -
     -
     -
     -
     -
     - 27,933 instances, 580 hold buffers
   * - P43
     - top
     - 229c52c + changes
     - trial: P42, and hold repair before routing may use the hold delay cells; sign-off's slack and electrical checks pass at 888 ps; not kept
     -
     -
     -
     -
     -
     - 27,782 instances, 429 hold buffers
   * - P44
     - top
     - 229c52c + changes
     - trial: P42 with ``in_valid`` at HB1; not kept
     -
     -
     -
     -
     -
     - 28,014 instances, 730 hold buffers
   * - P45
     - top
     - c7192fb
     - routed at 888 ps on T20's views: P44, and hold repair before routing may use the hold delay cells; the released top of both grades (R9)
     - met (0 at a lockup latch); at flip-flops and clock gates +65.9 at 943 ps, +10.9 at 888 ps
     - 0
     - +5.7 (FF); flat +3.1
     - none
     - 0
     - 27,961 instances, 601 hold buffers; block 290,385
   * - R9
     - both
     - c7192fb
     - ``make signoff`` from a clean checkout of release 2.1: SIGNOFF PASS under all four configurations; 25 of 25 steps (see ``release_2_1.rst``)
     - tile +84.3 at 943 ps, +29.3 at 888 ps; top met
     - 0
     - tile +6.9, top +5.7 (FF)
     -
     - 0
     - layouts byte for byte equal to T20 and to P45's first build

Records: ``top_ir_estimate.rst`` (P0), ``top_synthesis.rst`` (first synthesis of the top), ``tile_synthesis.rst`` (T1),
``tile_placement.rst`` (T2), ``top_placement.rst`` (P1, P2), ``tile_first_pass.rst`` (T3), ``tile_signoff.rst`` (T4), ``top_route.rst`` (P3), ``tile_power.rst`` (T5),
``tile_outline.rst`` (T6, T7), ``top_closure.rst`` (P4 to P9), ``top_signoff.rst`` (P9),
``project_checks.rst`` (T7, P9), ``top_power.rst`` (P10),
``release_signoff.rst`` (R1), ``top_correlation.rst`` (P9), ``ir_maps.rst`` (T12, P20),
``top_stream_buffers.rst`` (T8 to T12, P11 to P20), ``closing_signoff.rst`` (T12, P20, P22), ``block_power.rst`` (T12, P20, P22), ``release_1_0.rst`` (R2),
``chain_ends.rst`` (P21, P22), ``release_1_1.rst`` (R3), ``boundary_baseline.rst`` (B1),
``boundary_clock.rst`` (T13 to T17, P23 to P33), ``release_1_2.rst`` (R4, R5),
``grade_1125_trial.rst`` (T18, P34), ``release_1_3.rst`` (R6),
``grade_1125_closure.rst`` (T19 to T21, P35 to P39), ``release_2_0.rst`` (R7), ``top_instances.rst`` (P40 to P45), ``release_2_1.rst`` (R9).
