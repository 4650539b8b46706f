# Carvel-SRE

Carvel-SRE is the MACsec SecTAG strip and realignment engine of the switch's
400G receive ports. It sits after GCM decryption. Each of its eight strip
tiles (`carvel_tile`) takes one port's 512-bit stream and removes the SecTAG
and the ICV from every MACsec frame. It then realigns each frame so that it
starts in lane 0 of its own output word. The top (`carvel_top`) places the
eight tiles in one row over a strip that holds the AXI4-Lite slave, the
per-port configuration and the per-port counters. The target is ASAP7 at
1.06 GHz (943 ps) at the slow corner, signed off for timing and for static IR
drop under a power virus.

![The routed top: eight tiles over the strip](runs/top_routed.png)

**Status: signed off.** Both levels pass the sign-off command: the strip
tile gives SIGNOFF PASS (run T7) and the top with its eight tiles gives
SIGNOFF PASS (run P9), in functional and scan shift modes at every corner.
The project's own checks of what the command does not measure pass on the
same layouts, except the instance count: the block has about 40% more
instances than the plan's estimate, because the tile has a third more
flip-flops than estimated and the top buffers every stream pin and holds
the stream inputs with hold buffers. `make signoff` from a clean checkout
rebuilt both levels and reproduced both results (run R1). The RTL is frozen
at commit eec8b15. Open items stand in `signoff/pending`.

## Targets and results

Figures come from the runs in `runs/runs.rst` at the commits named there.
Flat figures come from the project's scripts on the signed-off layouts.

| target | requirement | measured | run |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | tile +90.4 ps; top met (0 ps where a lockup latch borrows); flat +0.0 ps | T7, P9 |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +8.5 ps; top +10.0 ps; flat +8.5 ps | T7, P9 |
| scan shift at 100 MHz | slack >= 0 | tile +4,294 ps setup; top +872.8 ps setup, +10.0 ps hold | T7, P9 |
| stream input and output delay | 425 ps, 470 ps at the top | met at every corner (tile budgets 470 ps and 530 ps) | T7, P9 |
| AXI4-Lite input and output delay | 1,040 ps of `clk_cfg` | met at every corner | P9 |
| `clk_core` insertion from the corner pin | <= 595 ps | 540.4 ps at SS, flat | P9 |
| `clk_cfg` insertion from the corner pin | <= 714 ps | 541.0 ps at SS, flat | P9 |
| skew across all tiles | <= 100 ps | 44.2 ps at SS, flat | P9 |
| tile utilization | 52% routed | 52.1% | T7 |
| channels between tiles | <= 10 um | 5.1 um | P9 |
| layers | tile M1-M6, top M1-M7, M8 and M9 power | tile signals on M2-M6; top on M2-M7, none on M7 over the tiles | T7, P9 |
| SLVT share | <= 28% at each level | tile 6.7%, top 3.7% | T7, P9 |
| static IR drop, virus power | tile 0.8%, top 1.6% (3% at 1.25 times) | tile 0.405%, top 0.595%; 1.25% at 1.25 times | T7, P9 |
| virus power draws the most | more than any bench run, same routed netlist | tile: virus 25.9 mW, next run 12.2 mW, sustained 400G mix 11.6 mW; top's own cells: virus 14.2 mW, next run 9.1 mW, sustained 6.7 mW | T5, P10 |
| instances (taps aside) | tile 26,000, top 11,000, about 219,000 placed | tile 33,895, top 36,970 with 8,494 port buffers, 308,130 in all | T7, P9 |
| scan chains | 8 a tile, 8 at the top through every tile | shift simulation of both routed netlists: 8 chains each, lengths add up to 7,037 and 59,605 flip-flops | T7, P9 |
| input register to output register | <= 10 cycles | at most 9 (queue derivation); the bench assertion holds | |
| throughput | 400 Gb/s for any mix | 400.17 Gb/s in the sustained run; non-MACsec frames of 65 to 70 bytes overflow at any depth | P9 |
| `FIFO_DEPTH` | 2 to 5, planned 3 | 3 | T1 |

The figures of T7 come from commit 60d921f and those of P9 from 317ae42 (see
`runs/runs.rst`). Virus power is 25.3 mW a tile and 216.8 mW for the block.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and the generated queue derivation |
| `rtl/` | SystemVerilog: `lib/` wrappers of kit cells, `tile/`, `top/` |
| `model/`, `tb/` | the reference model of frames and the self-checking bench |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, scan swap and placement scripts, and make fragments, on OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and the queue derivation |
| `runs/` | the table of runs, their records and the layout picture |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the sign-off
command on the sources, the bench, coverage and the mutants at both levels,
takes the tile and the top through global placement with their equivalence
and floorplan checks, runs the early sign-off on both levels, and checks that
the queue derivation in the plan is the one its script gives.

`make signoff` builds both levels from the checkout to GDS, runs the sign-off
command on the tile and then on the top, and runs the project's own checks on
the signed-off layouts: `make checks` (SLVT share, instance counts, tile
utilization, channel widths, a four-state reset run), `make flat-timing`,
`make clock-insertion`, `make shift-sim-tile`, `make shift-sim-top` and
`make power-compare` and `make power-compare-top`. Each check has a self-test that shows it failing on a
bad input (`make checks-selftest`, `flat-selftest`, `shift-selftest`,
`power-compare-selftest`, `power-compare-top-selftest`). `make handoff` collects the views for chip
integration (LEF, Liberty, GDS, netlist, SPEF, SDC). Build results go to
`build/`.

The project needs these installed tools: the `signoff` command (the project's
sign-off, 1.6d), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator and Yosys, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`. Only a `signoff` run that ends in SIGNOFF
PASS signs a level off.
