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

**Status: both levels give SIGNOFF PASS with the release bars, and the project's own checks pass on the same layouts.** The strip tile (run T12) and the top with its eight tiles (run P22) each passed a whole run of the sign-off command with `--release`, in functional and scan shift modes at every corner, with the outline goals and the project's faults in. The project's checks (instances, SLVT share, utilization, channels, four-state reset, flat timing, setup at flip-flops, clock insertion, scan shift, bench power, IR maps) pass on those layouts, and the pending list is empty. The RTL is frozen at commit eec8b15. The releases are described at the end of this file.

## Targets and results

Figures come from the runs in `runs/runs.rst` at the commits named there.
Flat figures come from the project's scripts on the signed-off layouts.

| target | requirement | measured | run |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | tile +59.3 ps; top met, 0 ps only where a lockup latch borrows; at flip-flops and clock gates of the top +11.9 ps (sign-off), +20.0 ps (flat) | T12, P22 |
| hold at FF, 8 ps uncertainty | slack >= 0 | tile +9.1 ps; top +12.3 ps; flat +9.1 ps | T12, P22 |
| scan shift at 100 MHz | slack >= 0 | tile +4,293 ps setup; top +875.7 ps setup, +12.3 ps hold | T12, P22 |
| stream input and output delay | 425 ps, 470 ps at the top | met at every corner (tile budgets 595 ps and 630 ps, from the top's measured share) | T12, P22 |
| AXI4-Lite input and output delay | 1,040 ps of `clk_cfg` | met at every corner | P22 |
| `clk_core` insertion from the corner pin | <= 595 ps | 536.7 ps at SS, flat | P22 |
| `clk_cfg` insertion from the corner pin | <= 714 ps | 535.6 ps at SS, flat | P22 |
| skew across all tiles | <= 100 ps | 33.9 ps at SS, flat | P22 |
| tile utilization | 52% routed | 51.3% | T12 |
| outline at RTL freeze | tile <= 10,600 um2, top <= 102,500 um2 | 10,597 um2 (72.7 by 145.8 um), 102,480 um2 (624.2 by 164.2 um) | T12, P22 |
| channels between tiles | <= 10 um | 5.1 um | P22 |
| layers | tile M1-M6, top M1-M7, M8 and M9 power | tile signals on M2-M6; top on M2-M7, none on M7 over the tiles | T12, P22 |
| SLVT share | <= 28% at each level | tile 7.2%, top 3.4% | T12, P22 |
| static IR drop, virus power, bumps only | tile 0.8%, top 1.6% (3% at 1.25 times) | tile 0.380%, top 0.889%; 1.57% at 1.25 times | T12, P22 |
| virus power draws the most | more than any bench run, same routed netlist | tile: virus 25.7 mW, next run 12.0 mW, sustained 400G mix 11.6 mW; top's own cells: virus 13.8 mW, next run 8.4 mW, sustained 6.4 mW; whole block: virus 219.0 mW, next run 104.8 mW, with each tile taken from its own port | T12, P22 |
| instances, taps, fill and decap aside | estimate: tile 26,000, top 11,000, about 219,000 placed | corrected plan (plan, Planned size): tile 32,854, top 34,609, block 297,441; measured: tile 32,854, top 34,652, block 297,484, held to the plan within 2% | T12, P22 |
| scan chains | 8 a tile, 8 at the top through every tile | shift simulation of both routed netlists: 8 chains each, lengths add up to 7,037 and 59,605 flip-flops; each top chain ends on a flip-flop beside its port | T12, P22 |
| input register to output register | <= 10 cycles | at most 9 (queue derivation); the bench assertion holds | |
| throughput | 400 Gb/s for any mix | 400.17 Gb/s in the sustained run; non-MACsec frames of 65 to 70 bytes overflow at any depth | P22 |
| `FIFO_DEPTH` | 2 to 5, planned 3 | 3 | T12 |

The figures of T12 come from commit ce7e32b, with the tile's views
committed in 03098e0, and those of P22 from commit 76ad848 on T12's tile
(see `runs/runs.rst`). Virus power is 25.1 mW a tile
and 214.7 mW for the block.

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
takes the tile and the top through global placement with their equivalence
and floorplan checks, runs the early sign-off on both levels, and checks that
the queue derivation in the plan is the one its script gives.

`make signoff` builds both levels from the checkout to GDS, runs the sign-off
command on the tile and then on the top, and runs the project's own checks on
the signed-off layouts: `make checks` (SLVT share, instance counts against
the corrected plan, tile utilization, channel widths, a four-state reset
run), `make flat-timing`, `make flat-setup-flops`, `make clock-insertion`,
`make shift-sim-tile`, `make shift-sim-top`, `make power-compare`,
`make power-compare-top` and `make power-compare-block`. Each check has a
self-test that shows it failing on a bad input (`make checks-selftest`,
`flat-selftest`, `shift-selftest`, `power-compare-selftest`,
`power-compare-top-selftest`, `power-compare-block-selftest`). `make ir-maps`
and `make grid-current` draw the static drop maps and list the grid currents
from the sign-off runs' results. `make handoff` collects the views for chip
integration with a manifest (see `doc/integration.rst`). Build results go to
`build/`.

The project needs these installed tools: the `signoff` command (the project's
sign-off, 1.6d), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator and Yosys, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`. Only a `signoff` run that ends in SIGNOFF
PASS signs a level off.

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
- both die areas lie within 20 um2 of their outline goals (10,597 of
  10,600 um2 and 102,480 of 102,500 um2), so the outlines have no room to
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
