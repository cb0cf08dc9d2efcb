# Gossan-ZFB

Gossan-ZFB is the wide-tele zoom fusion block of a phone camera ISP. It takes the wide and tele luma streams of a
1,024-column super-stripe, measures the flow from the wide image to the tele image for every 8x8 block by a SAD
search over 80 offsets, regularizes the flow with a causal five-point median, warps the tele pixels onto the wide
grid and blends the two images with a feathered per-pixel weight. It is built in ASAP7 at 1.0 GHz as a two-level
hierarchy: four hardened search tiles (`zfb_tile`), one hardened blend partition (`zfb_blend`) and a top
(`zfb_top`) on an L-shaped outline around the noise-reduction block's notch.

![Placed top level](runs/pictures/zfb_top_placed.png)

The feather nodes sit on each block's last pixel (row 7, column 7), half a block down and right of the block
centers, because true center-to-center feathering would need a band of warped pixels that the macros cannot hold.
The weight is causal and continuous across block and stripe edges.

**The design is not signed off.** It has been placed at every level, and the top's H-tree and the partitions' clock
trees are built. Routing, GDS and the full sign-off run are the next stage of work. Every level is placed with its scan chains stitched: two chains in each partition,
and two in the top (1,841 flops on `clk`, 62 on `axil_clk`).

The two mutants that survive cannot be shown by any bench that keeps to the rules. One inverts a row-slot bit that
is only read after an even number of flips, and one clocks a blend queue entry on the falling edge, which a
zero-delay simulation cannot see.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `fused_px_per_kcycle` (40 lanes) | at least 2000 | 2000 | bench `workload`, commit 50ce5e4 |
| setup at SS, placed, ideal clocks, tile | WNS at least -50 ps | +52.2 ps, TNS 0 | run 001 |
| setup at SS, placed, ideal clocks, blend | WNS at least -50 ps | +57.8 ps, TNS 0 | run 002 |
| setup at SS, placed, ideal clocks, top (partition views from placement) | WNS at least -50 ps | +113.0 ps, TNS 0 | run 007 |
| SLVT share of cells, placed | at most 35% | tile 8.5%, blend 5.7%, top 15.2% | runs 002, 007 |
| utilization at the start | tile 52%, blend 55% | tile 52.2%, blend 55.2% | runs 001, 002 |
| RTL coverage over all bench runs | 90% of lines and branches | 99.86% of lines, 99.41% of branches | `signoff --only coverage`, commit 50ce5e4 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants`, commit 9b030ad |
| setup and hold at global route, partitions | closed | tile -2.7 ps setup at SS, +4.3 ps hold; blend -28.2 ps setup at SS, -12.8 ps hold at FF | runs 009, 010 |
| setup and hold closed at SS and FF, flat, with OCV | closed | not run yet | |
| H-tree tap spread at SS | at most 20 ps | 4.2 ps (4.5 ps at FF), estimate before routing | run 008 |
| insertion delay, port to any flop | at most 600 ps (715 ps behind the divider) | top's own port registers 495 to 513 ps at SS, estimate; through the partitions not measured yet | run 008 |
| skew through the hierarchy | at most 100 ps | not built yet | |
| hold buffers | at most 10% of cell area | top 10.7% after its clock tree, from partition views without clock wires; partitions not measured yet | run 008 |
| static IR drop per rail | 2.5% top, 0.5% each partition | not run yet | |

## Levels and size

| level | instances | cells at first synthesis | cells after placement (taps aside) |
|---|---|---|---|
| `zfb_tile` | `u_tile0` to `u_tile3` | 54,797 | 45,604 |
| `zfb_blend` | `u_blend` | 33,818 | 30,913 |
| `zfb_top`, own cells | 1 | 4,837 (Yosys, partitions as black boxes) | 7,665 (run 007) |

`SAD_LANES` is 40. The tile counts at 20, 40 and 80 lanes were 29,307, 34,214 and 44,072 ASAP7 cells in a quick
Yosys mapping. 20 lanes would bring the tile nearest the plan's 23,000 cells, but it sustains only 1.0 pixel per
cycle, below the specification's 2000 fused pixels per 1,000 cycles and below 50-megapixel fusion at 30 frames per
second. 40 is therefore the only legal value that meets the rate. The tile is about 1.5 times the plan's estimate,
mostly in flip-flops (line registers, the cost store, the warp buffer and the receive buffers), because ASAP7 has no
enable flops. The partitions were sized again from the first synthesis: the tile core is 155.5 um square and the
blend core 94.2 um square.

## Using the repository

| path | contents |
|---|---|
| `doc/` | specification, interface, plan with the floorplan and clocking, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench; `tb/models/` holds behavioural models of the kit macros for local runs |
| `model/` | the bit-exact reference model in Python and the case generator |
| `tests/cases/` | the cases that the model writes for the bench |
| `tests/unit/` | unit benches of the tile, the flow estimator, the blend partition and the top |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and the project's Tcl hooks for each level |
| `signoff/` | sign-off configurations, with the specification's locked limits |
| `scripts/` | CI checks and the project's own checks beside sign-off |
| `runs/` | the run table, run records and layout pictures |

The test command is `make test`, which CI calls through `.ci/run`. It checks the model, runs `signoff` on the lock,
the design file, the bench and the mutants, places the tile through global placement, holds the placed tile to the
floorplan and scan targets, and runs `signoff run --early` on every level. `make tile-place`, `make blend-place` and
`make top-place` build each level through placement under `build/`.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at every level, with
the project's own checks passing, signs the design off. It also needs OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
