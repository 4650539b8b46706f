# Carvel-SRE

Carvel-SRE is the MACsec SecTAG strip and realignment engine of the switch's
400G receive ports. It sits after GCM decryption. Each of its eight strip
tiles (`carvel_tile`) takes one port's 512-bit stream and removes the SecTAG
and the ICV from every MACsec frame. It then realigns each frame so that it
starts in lane 0 of its own output word. The top (`carvel_top`) places the
eight tiles in one row over a strip that holds the AXI4-Lite slave, the
per-port configuration and the per-port counters. The target is ASAP7 at
1.06 GHz (943 ps) at the slow corner, with a 1.125 GHz (888 ps) grade on the
same layout, signed off for timing and for static IR drop under a power
virus.

![The routed top of run P45: eight tiles over the strip](runs/top_routed.png)

**Status: one layout serves both speed grades; all four sign-off configurations give SIGNOFF PASS with the release bars, and every project check passes.** The strip tile (run T20) and the top with its eight tiles (run P45) are built at 888 ps. Each passed a whole run of the sign-off command with `--release` at 1.06 GHz (`carvel_tile`, `carvel_top`, 943 ps) and at 1.125 GHz (`carvel_tile_1125`, `carvel_top_1125`, 888 ps), in functional and scan shift modes at every corner, with the outline goals and the project's faults in, in `make signoff` from a clean checkout (run R9, release 2.1), which passed all 25 of its steps. The project's checks (SLVT share, instance counts, utilization, channels, four-state reset, flat timing, setup at flip-flops, clock insertion, scan shift, bench power at three levels, virus activity, IR maps) pass at both grades, and the pending list is empty. The top has 27,961 instances, 1.6% over the corrected plan where the check allows 2%, and the block 290,385 (`runs/top_instances.rst`). The RTL is frozen at commit eec8b15. The releases are described at the end of this file.

## Targets and results

Figures come from the runs in `runs/runs.rst` at the commits named there.
Flat figures come from the project's scripts on the signed-off layouts. The
same layouts (T20, P45) serve both grades; R9 rebuilt T20 byte for byte
equal to release 2.0's and P45 equal to its first build.

| target | requirement | 1.06 GHz (943 ps) | 1.125 GHz (888 ps) | run |
|---|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | tile +84.3 ps; top met, 0 ps only where a lockup latch borrows; at flip-flops and clock gates of the top +65.9 ps (sign-off), +66.8 ps (flat) | tile +29.3 ps; top met, 0 ps at a lockup latch; at flip-flops and clock gates +10.9 ps (sign-off), +16.7 ps (flat) | T20, P45 |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +6.9 ps; top +5.7 ps; flat +3.1 ps | the same | T20, P45 |
| scan shift at 100 MHz | slack >= 0 | tile +4,304 ps setup; top +873.9 ps setup, +5.7 ps hold | tile the same; top +818.9 ps setup, 55 ps less than at 943 ps, +5.7 ps hold | T20, P45 |
| stream input and output delay | 425 ps, 470 ps at the top | met at every corner (tile budgets 595 ps, 565 ps for `in_valid`, and 630 ps, from the top's measured share) | met at every corner | T20, P45 |
| AXI4-Lite input and output delay | 1,040 ps of `clk_cfg` | met at every corner | met at every corner (the same 1,040 ps of a 1,776 ps `clk_cfg` period) | P45 |
| `clk_core` insertion from the corner pin | <= 595 ps | 584.7 ps at SS, flat | the same layout and clock tree | P45 |
| `clk_cfg` insertion from the corner pin | <= 714 ps | 578.1 ps at SS, flat | the same | P45 |
| skew across all tiles | <= 100 ps | 86.5 ps at SS, flat | the same | P45 |
| port registers about each level's mean (sign-off clock check) | 5% of the period | tile 38.7 of 47.2 ps; top 32.3 of 47.2 ps | tile 38.7 of 44.4 ps; top 32.3 of 44.4 ps | T20, P45 |
| tile utilization | 52% routed | 51.6% | the same | T20 |
| outline at RTL freeze | tile <= 10,600 um2, top <= 102,500 um2 | 10,542 um2 (72.576 by 145.26 um), 101,950 um2 (623.088 by 163.62 um) | the same | T20, P45 |
| channels between tiles | <= 10 um | 5.04 um | the same | P45 |
| layers | tile M1-M6, top M1-M7, M8 and M9 power | tile signals on M2-M6; top on M2-M7, none on M7 over the tiles | the same | T20, P45 |
| SLVT share | <= 28% at each level | tile 7.6%, top 3.9% | the same | T20, P45 |
| static IR drop, virus power, bumps only | tile 0.8%, top 1.6% (3% at 1.25 times) | tile 0.382%, top 0.914%; 11.33 mV (1.62%) at 1.25 times | tile 0.405%, top 0.970%; 12.03 mV (1.72%) at 1.25 times | T20, P45 |
| virus power draws the most | more than any bench run at that clock, same routed netlist | tile: virus 26.3 mW, next run 13.0 mW (the 888 ps run), sustained 12.2 mW; top's own cells: virus 12.9 mW, next run 8.1 mW, sustained 6.4 mW; whole block: virus 222.6 mW, next run 112.1 mW (the 888 ps run), sustained 104.4 mW | tile: virus 27.9 mW, next run 13.2 mW, sustained 12.7 mW; top's own cells: virus 13.7 mW, next run 8.5 mW, sustained 6.6 mW; whole block: virus 236.4 mW, next run 113.9 mW (overflow), sustained 108.6 mW | T20, P45 |
| instances, taps, fill and decap aside | estimate: tile 26,000, top 11,000, about 219,000 placed | corrected plan (plan, Planned size): tile 32,803 (plan 32,664), top 27,961 (plan 27,518, 1.6% over, the check allows 2%), block 290,385 (plan 288,830) | the same | T20, P45 |
| scan chains | 8 a tile, 8 at the top through every tile | shift simulation of both routed netlists: 8 chains each, lengths add up to 7,037 and 59,605 flip-flops; each top chain ends on a flip-flop beside its port | the same | T20, P45 |
| input register to output register | <= 10 cycles | at most 9 (queue derivation); the bench assertion holds | the same | |
| throughput | 400 Gb/s for any mix | 400.17 Gb/s in the sustained run, where non-MACsec frames of 65 to 70 bytes overflow at any depth | 400.17 Gb/s at the least (`bench_min_line_gbps`); 400.24 Gb/s in the speed grade's run, where none overflow | T20, P45 |
| `FIFO_DEPTH` | 2 to 5, planned 3 | 3 | 3 | T20 |

The figures of T20 come from commit 3316879 and those of P45 from commit
c7192fb, in run R9 (see `runs/runs.rst`); sign-off reads a virus power of
25.7 mW a tile and 218.6 mW for the block at 943 ps, and 27.3 and 232.1 mW
at 888 ps.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the integration notes (`integration.rst`), the review table (`design_review.rst`) and the generated queue derivation |
| `rtl/` | SystemVerilog: `lib/` wrappers of kit cells, `tile/`, `top/` |
| `model/`, `tb/` | the reference model of frames and the self-checking bench |
| `tests/` | the project's test inputs (`cases/`) and its deliberate faults (`faults/`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, pins, scan, clock trunk, placement and repair scripts, and make fragments, on OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `views/` | the tile's committed abstract and timing models, generated by `make tile-views-update` |
| `scripts/` | the project's own checks, the power and IR reports, the hand-off manifest and the queue derivation |
| `runs/` | the table of runs, their records, the layout pictures and the IR maps |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command on the sources, the bench, coverage and the mutants at both levels,
and on the sources and bench of the 1.125 GHz grade's configurations. It
takes the tile and the top through global placement with their equivalence
and floorplan checks, runs the early sign-off on both levels at both grades,
and checks that the queue derivation in the plan is the one its script gives
at both clock periods.

One layout serves both speed grades. It is built at 888 ps, and each grade
has its own sign-off configurations: `signoff/carvel_tile.toml` and
`signoff/carvel_top.toml` at 1.06 GHz (943 ps), and
`signoff/carvel_tile_1125.toml` and `signoff/carvel_top_1125.toml` at
1.125 GHz (888 ps), which read the released constraints with `core_period`
set to 888. `make grade-constraints` writes the grade's SDC files into
`build/constraints/888`.

`make signoff` builds both levels from the checkout to GDS, runs the sign-off
command with the release bars (`--release`) on the tile and then on the
top at each grade, and runs the project's own checks on the signed-off
layouts. `make checks` (SLVT share, instance counts against the corrected
plan, tile utilization, channel widths, a four-state reset run) and the scan
shift simulations (`make shift-sim-tile`, `make shift-sim-top`) do not
depend on the clock and run once. `make grade-checks-1060` and
`grade-checks-1125` run, from each grade's sign-off runs and constraints, the
flat timing, the setup at flip-flops, the clock insertion, the bench power
of every run at that grade's clock on the tile, the top's own cells and the
whole block, the virus activity, the IR maps and the grid currents; in
`make signoff` the 1.06 GHz grade's checks run beside the 1.125 GHz top's
sign-off run. Each check has a self-test that shows it failing on a bad
input (`make checks-selftest`, `flat-selftest`, `shift-selftest`,
`power-compare-selftest`, `power-compare-top-selftest`,
`power-compare-block-selftest`); the power self-tests read a grade's power
folder, such as `POWER=build/power/1060`. `make handoff`
collects the views for chip integration with a manifest (see
`doc/integration.rst`). Build results go to `build/`.

The project needs these installed tools: the `signoff` command (the project's
sign-off, 1.6d), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator and Yosys, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`. Only a `signoff` run that ends in SIGNOFF
PASS signs a level off.

## Release 2.1

Release 2.1 is commit c7192fb, with the documents and run records of the
commits after it. It closes the top's instance count, the one step of
`make signoff` that failed in release 2.0. The tile (run T20) is unchanged.
The top (run P45) differs from P36 in its port buffers and its hold repair
(`runs/top_instances.rst`):

- the stream's data, start and end inputs take the hold delay cell HB2 as
  their port buffer instead of HB1, 7.5 ps slower at FF. In P36 the trunk
  reached tiles 2 and 3 last, and 451 hold buffers stood at their `in_data`
  pins; in P45, 3 stand at the tiles' stream pins. `in_valid` keeps HB1,
  because its tile budget allows less of the top's share;
- the 41 AXI inputs that each meet one of the slave's registers take HB4
  instead of BUFx2, for the shift mode's hold, which asked four to seven
  hold buffers a bit;
- the top's hold repair before routing may use the kit's hold delay cells
  HB1 to HB4, where one stands for two or three plain buffers. The tile
  names none, and its layout is the same.

`make signoff` from a clean checkout of c7192fb with an empty build folder
(run R9, `runs/release_2_1.rst`) rebuilt T20 byte for byte equal to release
2.0's and P45 equal to its first build, gave SIGNOFF PASS under all four
configurations with every recorded figure within the record check's 2%, and
passed all 25 of its steps in 252 minutes.

| figure | release 2.0 at 943 ps | release 2.0 at 888 ps | release 2.1 at 943 ps | release 2.1 at 888 ps |
|---|---|---|---|---|
| layouts | T20, P36 (built at 888 ps) | the same | T20, P45 (built at 888 ps) | the same |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |
| instances: tile, top, block | 32,803, 28,621 (4.0% over the plan), 291,045 | the same | 32,803, 27,961 (1.6% over the plan), 290,385 | the same |
| top hold buffers | 1,296 | the same | 601 | the same |
| top setup at flip-flops and clock gates: sign-off, flat | +70.1, +59.6 ps | +15.1, +20.9 ps | +65.9, +66.8 ps | +10.9, +16.7 ps |
| hold at FF: tile, top, flat | +6.9, +7.2, +4.6 ps | the same | +6.9, +5.7, +3.1 ps | the same |
| stream hold at FF (top sign-off): inputs at the tile pins, outputs | +18.6, +68.6 ps | the same | +22.0, +69.8 ps | the same |
| top scan shift setup at SS | +871.5 ps | +816.5 ps | +873.9 ps | +818.9 ps |
| insertion of `clk_core`, `clk_cfg`, skew over the tiles (SS) | 582.6, 580.2, 85.8 ps | the same | 584.7, 578.1, 86.5 ps | the same |
| top port registers from the mean (clock check's band) | 31.1 of 47.2 ps | 31.1 of 44.4 ps | 32.3 of 47.2 ps | 32.3 of 44.4 ps |
| SLVT share of the top | 4.4% | the same | 3.9% | the same |
| sign-off virus power: tile, block | 25.7, 218.7 mW | 27.3, 232.2 mW | 25.7, 218.6 mW | 27.3, 232.1 mW |
| static drop at virus power: top VDD, VSS | 0.970%, 0.862% | 1.030%, 0.915% | 0.914%, 0.846% | 0.970%, 0.898% |
| bench power, virus against the next run: block | 222.8 against 112.2 mW | 236.5 against 114.1 mW | 222.6 against 112.1 mW | 236.4 against 113.9 mW |
| CI | 1,214 s (11 steps, beside R7's first 20 minutes) | | 1,711 s (11 steps, rehearsal beside R9's first sign-off run) | |
| `make signoff` | R7: 207 min, R8: 203 min; 24 of 25 steps | | R9: 252 min; 25 of 25 steps | |

Closed in this release:

- the top's instance count: 27,961 against the plan's 27,518 and the
  check's limit of 28,068, so `make signoff` passes every step.

Open:

- the top's margin under the instance limit is 107 cells. Builds of the top
  that differ by a few cells were seen to differ by up to 150 hold buffers
  (runs P42 and P44), so a later change of the top's flow may cross the
  limit again; the trunk's net that reaches tiles 2 and 3 late is still
  routed round by the die's edge (plan, Clock);
- surviving mutants, electromigration, dynamic IR drop and crosstalk, and
  the die areas' closeness to their outline goals, as in release 2.0 below.

## Release 2.0

Release 2.0 is commit ad0a803, with the documents and run records of the
commits after it. It closes the 1.125 GHz grade on one layout: the tile
(run T20) and the top (run P36) are built at 888 ps and signed off at both
grades, and a chip uses the same GDS, LEF, Liberty and netlists at either
clock, with the SDC, virus activity and IR maps of its grade (review G3,
`doc/integration.rst`). `make signoff` from a clean checkout of 80c8bde with
an empty build folder (run R7, `runs/release_2_0.rst`) rebuilt T20 and P36
with every recorded figure, gave SIGNOFF PASS under all four configurations
and passed 23 of its 25 steps. The top's instance count failed (see Open),
and the 1.06 GHz grade's virus activity step stopped on a script fault that
ad0a803 fixes; that step passed when run again in R7's build folder with
the fix. R8, `make signoff` from a clean checkout of ad0a803 with an empty build
folder, rebuilt both layouts byte for byte, gave SIGNOFF PASS under all four
configurations with every recorded figure, and passed 24 of its 25 steps in
203 minutes, the top's instance count failing. The closure is in
`runs/grade_1125_closure.rst`.

| figure | release 1.3 at 943 ps | release 1.3 at 888 ps | release 2.0 at 943 ps | release 2.0 at 888 ps |
|---|---|---|---|---|
| layouts | T17, P31 (built at 943 ps) | the same, read at 888 ps | T20, P36 (built at 888 ps) | the same |
| sign-off | SIGNOFF PASS at both levels | not signed off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |
| tile setup at SS, sign-off | +48.9 ps | -6.1 ps | +84.3 ps | +29.3 ps |
| top setup at flip-flops and clock gates: sign-off, flat | +12.5, +21.6 ps | flat -33.4 ps | +70.1, +59.6 ps | +15.1, +20.9 ps |
| hold at FF: tile, top, flat | +7.0, +4.9, +2.2 ps | | +6.9, +7.2, +4.6 ps | the same |
| tile port registers from the mean (clock check's band) | 35.1 of 47.2 ps | | 38.7 of 47.2 ps | 38.7 of 44.4 ps |
| insertion of `clk_core`, `clk_cfg`, skew over the tiles (SS) | 579.4, 576.2, 80.5 ps | | 582.6, 580.2, 85.8 ps | the same |
| shift mode's mean arrival against the functional one (FF, SS) | -2.0, -2.7 ps | | -0.5, -1.2 ps | the same |
| instances: tile, top, block | 32,664, 27,518, 288,830 | | 32,803, 28,621 (4.0% over the plan), 291,045 | the same |
| top hold buffers | 605 | | 1,296 | the same |
| tile utilization; SLVT share of tile and top | 51.2%; 7.7%, 3.8% | | 51.6%; 7.6%, 4.4% | the same |
| die areas: tile, top | 10,597, 102,475 um2 | | 10,542, 101,950 um2 | the same |
| sign-off virus power: tile, block | 25.6, 217.6 mW | | 25.7, 218.7 mW | 27.3, 232.2 mW |
| static drop at virus power: tile, top | 0.359%, 0.910% | | 0.382%, 0.970% | 0.405%, 1.030% |
| bench power, virus against the next run: tile, block | 26.2 against 12.9 mW, 221.8 against 111.3 mW | | 26.3 against 13.0 mW, 222.8 against 112.2 mW | 27.9 against 13.2 mW, 236.5 against 114.1 mW |
| mutants caught, tile and top: all, control | 28 of 30, 15 of 20; 29 of 30, 18 of 20 | | the same | the same |
| CI | 1,292 s (7 steps) | | 1,214 s (11 steps, beside R7's first 20 minutes) | |
| `make signoff` | R6: 126 min for two levels, then 58 min for two steps run again | | R7: 207 min, R8: 203 min, for four configurations and both grades' checks | |

Closed in this release:

- the 1.125 GHz grade: `carvel_tile_1125` and `carvel_top_1125` give
  SIGNOFF PASS with the release bars on the released layouts, with the
  grade's locked limits, its SDC made from the released files with
  `core_period` 888, the virus at 888 ps and the released bench runs at
  943 ps (review G1, G2);
- `in_valid` has a tile budget of its own, 565 ps, from the top's measured
  share (plan, Port budgets), and no clock gate changed (review H2);
- flat timing counts the top's budgets from the strip's register, as the
  plan and sign-off do; the `scan_in` pins into tile 0 keep their hold
  flat, and flat timing passes in both modes at every corner at both grades;
- the tile's own clock spread, flat at SS, is 75.3 ps in P36 against
  81.7 ps in the trial and 70.4 ps in T17: each first-stage clock gate that
  the tree left more than 6 ps ahead of its group takes one buffer, and
  builds one padding step either side stay within 3 ps of the released one
  (the event register, which keeps the tree's arrival, sets the rest);
- each top names its own grade's tile run, so the 943 ps top counts
  25.7 mW a tile and the 888 ps top 27.3 mW (review H1);
- each grade's SDC, virus activity and IR maps are handed off, and the
  manifest names the grade of every file (review G3);
- the shift mode's mean arrival lies within 1.2 ps of the functional one.

Open:

- the top's instance count (closed in release 2.1), 28,621 against the
  plan's 27,518 and the check's limit of 28,068: 691 more hold buffers, at the tiles' `in_data`
  pins (451, most in tiles 2 and 3) and at the counters' read registers
  (489 at the strip's registers against 98), because the strip's own trees
  came out about 9 ps shallower, and 423 more cells from synthesis and
  repair at 888 ps. Three trial builds reach 28,152 at best, each at the
  cost of the port-register band or the insertion limit
  (`runs/grade_1125_closure.rst`, Instance count of the top);
- surviving mutants: tile 30, 96 and 103 change only what the interface
  specification leaves open; tile 31, 91, 98 and 99 and top 27 are proved
  to change no output by the project's own proofs, which sign-off's mutant
  check does not finish; top 101 and 102 hold an input register's clock
  gate open, which no port shows;
- electromigration, dynamic IR drop and crosstalk were not checked
  (`doc/integration.rst`, Not checked);
- both die areas lie within 60 um2 and 550 um2 of their outline goals.

## Release 1.3

Release 1.3 is commit 73f4bed, with the documents and run records of the
commits after it. It prepares the 1.125 GHz grade (plan, The 1.125 GHz
grade) and leaves the released build as it was: the RTL, the flow and the
layouts are those of release 1.2 (runs T17 and P31), and the constraints now
take `clk_core`'s period from one setting. `make signoff` from a clean
checkout of 73f4bed with an empty build folder gave SIGNOFF PASS at both
levels and rebuilt both DEFs line for line. Its last two steps stopped when
the machine's disk filled and passed when run again in the same build folder
(run R6, `runs/release_1_3.rst`).

| figure | release 1.2 | release 1.3 |
|---|---|---|
| mutants caught, tile: all, control | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| mutants caught, top: all, control | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 |
| bench runs | 12 at 943 ps | 11 at 943 ps (the two random runs joined), 1 at 888 ps |
| sustained line rate | 400.17 Gb/s at 943 ps | 400.17 Gb/s at 943 ps, 400.24 Gb/s at 888 ps |
| frames lost to overflow on the paced 65 to 70 byte ports | 32 to 58 a port at 943 ps | the same at 943 ps, none at 888 ps |
| queue derivation | 943 ps: depth 3 carries every 400G mix but back-to-back non-MACsec frames of 65 to 70 bytes | also 888 ps: depth 3 carries every mix, and those frames reach 3 entries |
| bench power, next run after the virus: tile, top's cells, block | 12.4, 8.1, 108.2 mW | 12.9, 8.1, 111.3 mW (the 888 ps run on tile and block) |
| CI | 1,037 s | 1,292 s (rehearsal, beside R6's last step) |

The trial of the grade (runs T18 and P34, `runs/grade_1125_trial.rst`) is a
trial, not a release:

| figure at 888 ps | T17, P31 | trial T18, P34 |
|---|---|---|
| tile setup at SS, sign-off | -6.1 ps | -11.2 ps, only at `in_valid` into the input clock gates; +9.0 ps with those gates in SLVT |
| top setup at flip-flops and clock gates, flat | -33.4 ps | +16.2 ps |
| hold at FF: tile, top (sign-off), flat | | +5.4, +2.7, -3.5 ps (`scan_in` into tile 0) |
| insertion of `clk_core`, `clk_cfg`, skew over the tiles (SS) | | 582.0, 575.5, 93.9 ps |
| instances: tile, top, block | | 32,801, 27,743, 290,151 |
| tile utilization; SLVT share of tile and top | | 51.4%; 8.1%, 4.5% |
| block virus power, top static drop (estimates) | | 230.6 mW, 0.964% |

Closed in this release:

- the bench paces its line from its clock period, every run at 943 ps gives
  the same outputs as before cycle for cycle, and the run at 888 ps carries
  every 65 to 70 byte frame whole while the unpaced ports still overflow;
- the specification gives the 400G envelope for a period and the queue
  derivation runs at both periods, checked in CI;
- top mutant 113 is caught, since the specification now says what
  `out_data` holds between words;
- tile mutants 31, 91, 98 and 99 and top mutant 27 are proved to change no
  output, by the project's own sequential proofs (`make mutant-proofs`);
  sign-off, whose own proof does not finish, still counts them as
  survivors;
- every constraint figure that follows the period comes from one setting;
- the top's die area is given as measured, 102,475 um2.

Open:

- the 1.125 GHz grade is not signed off: its limits are not yet in the
  project, its trial tile misses at `in_valid` by 11.2 ps and its flat hold
  at the top's `scan_in` pins by 3.5 ps, and its SDC, virus activity and IR
  maps are not handed off (review G1 to G3);
- surviving mutants: tile 30, 96 and 103 change only what the interface
  specification leaves open (sections Latency, Outcomes, Clocks and resets,
  Reset of a tile); top 101 and 102 (102 and 103 in R6's numbering) hold the
  input register's clock gates open, which no port shows; the equivalence
  checker ended undecided on the five proved mutants;
- the shift mode's mean arrival lies 2.0 ps (FF) and 2.7 ps (SS) from the
  functional one, as in release 1.2;
- electromigration, dynamic IR drop and crosstalk were not checked
  (`doc/integration.rst`, Not checked);
- both die areas lie within 25 um2 of their outline goals.

## Release 1.2

Release 1.2 is commit b5c8113, with the documents and run records of the
commits after it. Its layouts are those of runs T17 (tile) and P31 (top).
`make signoff`, which now applies the release bars at both levels and runs
`make power-compare-block`, gave SIGNOFF PASS at both levels from a clean
checkout of b5c8113 with an empty build folder, passed all 14 steps and
reproduced every figure of the table above (run R5,
`runs/release_1_2.rst`). The run before it (R4, commit 336d9f2) failed the
top's record check on the cell area alone, which b5c8113 records.

The release takes out the hold repair at the tile boundary. The repair no
longer pads ends that already meet its margin, which had placed most of the
top's hold buffers (`runs/boundary_baseline.rst`). Inside each tile the
later stages' clocks come two buffers (the output register's three) after
the input stages, the top's strip taps hold back by seven buffers, and
`clk_cfg` reaches its registers through a trunk of its own, so the stream's
hold at the tile pins is set by the clock and leaves nothing to repair
(`runs/boundary_clock.rst`, plan, Clock).

| figure | release 1.1 (T12, P22) | release 1.2 (T17, P31) |
|---|---|---|
| top hold buffers: stream inputs, stream outputs | 3,529, 2,031 | 0, 0 |
| top hold buffers: strip registers, scan hops, other ports | 964, 733, 384 | 98, 310, 197 |
| top hold buffers in all | 7,641 | 605 |
| tile hold buffers: scan hops, stream inputs, other ports, registers | 543, 75, 54, 6 | 322, 0, 19, 3 |
| instances: tile, top, block | 32,854, 34,652, 297,484 | 32,664, 27,518, 288,830 |
| bench power of the block: virus, sustained | 219.0 mW, 99.6 mW | 221.8 mW, 103.6 mW |
| sign-off virus power of the block | 214.7 mW | 217.6 mW |
| setup: tile, top at flip-flops and clock gates (sign-off, flat) | +59.3 ps, +11.9 and +20.0 ps | +48.9 ps, +12.5 and +21.6 ps |
| hold: tile, top, flat | +9.1, +12.3, +9.1 ps | +7.0, +4.9, +2.2 ps |
| insertion of `clk_core`, `clk_cfg`, skew over the tiles (SS) | 536.7, 535.6, 33.9 ps | 579.4, 576.2, 80.5 ps |
| shift mode's mean arrival against the functional one (FF, SS) | -3.5, -0.7 ps | -2.0, -2.7 ps |
| static drop at virus power: tile, top | 0.380%, 0.889% | 0.359%, 0.910% |

Closed in this release:

- hold buffers at the top's stream pins: none, against 5,560 before, and
  the block has 288,830 instances against 297,484. One strip buffer more or
  fewer gives the top 590 and 685 hold buffers against 605 (runs P32,
  P33);
- the queue derivation models the mask generator's split release, and
  SC=0 MACsec frames of 89 to 93 bytes need 2 entries, as the RTL shows;
- each release is named by its commit, and `make signoff` runs the block
  bench power as well.

Open:

- the shift mode's mean arrival lies 2.0 ps from the functional one at FF
  and 2.7 ps at SS: `clk_cfg`'s trunk removed the corner-dependent offset of
  the tree builder's tree, but the strip's own trees change depth by up to
  15 ps between builds, which the `clk_cfg` taps do not follow. No stream
  bit needs a hold buffer in either mode;
- the margins are thinner: the top's hold at sign-off is +4.9 ps (+12.3
  before), since the repair no longer pads, and `clk_core` insertion leaves
  15.6 ps to its limit;
- surviving mutants: tile 30, 96 and 103 differ only in behaviour that the
  interface specification leaves open; tile 31, 91, 98 and 99 and top 27
  are argued, not proved, to change no output; top 101, 102 and 113 hold a
  register group's clock gate open, which was taken to change power but no
  output (113 in fact changes `out_data` between words, see release 1.3);
- electromigration, dynamic IR drop and crosstalk were not checked
  (`doc/integration.rst`, Not checked);
- both die areas lie within 25 um2 of their outline goals.

## Release 1.1

Release 1.1 is commit 71615b5. Its layouts are those of runs T12
(tile) and P22 (top). Its flow, constraints and RTL are those of commit
3d38031; the commits after that change only documents and run records.
`make signoff` from a clean checkout of 3d38031 with an empty build folder
gave SIGNOFF PASS at both levels, passed every project check (13 of 13
steps) and reproduced every figure of the table above (run R3,
`runs/release_1_1.rst`).

Closed in this release:

- each top scan chain now ends on the strip flip-flop nearest its
  `scan_out` port, moved there by a step on the routed database, so flat
  timing passes in every mode at every corner and the pending list is empty
  (runs P21 and P22, `runs/chain_ends.rst`). Stitching those ends before
  placement instead cost 2,049 instances through the hold repair, and was
  dropped;
- the top signed off again with the release bars, the outline goals and the
  project's faults (`runs/closing_signoff.rst`), with 43 more instances
  than P20, within the corrected plan.

Open:

- surviving mutants: tile 30, 96 and 103 differ only in behaviour that the
  interface specification leaves open; tile 31, 91, 98 and 99 and top 27
  are argued, not proved, to change no output; top 102, 103 and 114 hold a
  register group's clock gate open, which changes power but no output;
- the queue derivation overstates the occupancy of SC=0 MACsec frames of 89
  to 93 bytes (3 entries where the RTL reaches 2, because it does not model
  the split release); its non-MACsec figures match the RTL;
- electromigration was not checked, because the kit's technology LEF gives
  no current-density limits (the peak current of each grid layer under the
  virus is in `runs/ir_maps.rst` for the chip's own check); dynamic IR drop
  and crosstalk were not checked either, because sign-off's drop check is
  static and no vector-based or noise analysis was run
  (`doc/integration.rst`, Not checked);
- both die areas lie within 25 um2 of their outline goals (10,597 of
  10,600 um2 and 102,475 of 102,500 um2), so the outlines have no room to
  grow.

## Release 1.0

Release 1.0 is commit 1866db0, with the layouts of runs T12
and P20. `make signoff` from a clean checkout of it gave SIGNOFF PASS at
both levels, with flat timing failing on the two `scan_out` port paths that
release 1.1 closes (run R2, `runs/release_1_0.rst`). It closed the outline
goals, the corrected plan of the instance count with its causes
(`runs/top_stream_buffers.rst`), the measured repair margins
(`runs/top_correlation.rst`), the block's bench power
(`runs/block_power.rst`), the IR maps (`runs/ir_maps.rst`) and the hand-off
views with the integration notes (`doc/integration.rst`).
