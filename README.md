# Gossan-ZFB

Gossan-ZFB is the wide-tele zoom fusion block of a phone camera ISP. It takes the wide and tele luma streams of a
1,024-column super-stripe, measures the flow from the wide image to the tele image for every 8x8 block by a SAD
search over 80 offsets, regularizes the flow with a causal five-point median, warps the tele pixels onto the wide
grid and blends the two images with a feathered per-pixel weight. It is built in ASAP7 at 1.0 GHz as a two-level
hierarchy: four hardened search tiles (`zfb_tile`), one hardened blend partition (`zfb_blend`) and a top
(`zfb_top`) on an L-shaped outline around the noise-reduction block's notch.

![Routed top level, M4 to M7](runs/pictures/zfb_top_routed.png)

The feather nodes sit on each block's last pixel (row 7, column 7), half a block down and right of the block
centers, because true center-to-center feathering would need a band of warped pixels that the macros cannot hold.
The weight is causal and continuous across block and stripe edges.

**The design is not signed off.** Every level is routed with a GDS. In run 019 (runs/019_blend_straps_reset_edge.rst)
the blend partition ends in SIGNOFF PASS: its rows now end at M5 strap pairs, which took its VSS drop from 0.645% to
0.331%, and sign-off's gate-level runs pass at both partitions since the bench gives the AXI4-Lite reset a falling
edge. The tile ends in SIGNOFF OPEN with one miss, the slew on one clock tree net at TT and FF (346.7 ps against
320), and meets everything else: setup +29.5 ps, hold +5.5 ps, drop, DRC, LVS (metal traced to the cells' pins; the
kit has no LVS deck), equivalence, crossings, the bench, gate-level runs, coverage and mutants. The top was rebuilt
on these partitions in run 019, on 12 threads, and its sign-off ended in SIGNOFF FAIL on misses that had no row when it
started (now pending) and one stale row: it failed hold by 4.6 ps at FF on one input path (`zfb_top:slack`) and the clock pin slew limit on one pin (157 ps
against 60, `zfb_top:clocks`), both of which run 018's top met; the slew pin of run 018 is gone. The
top's sign-off figures below are from run 018 unless a row names run 019. The
project's own clock tree check misses the insertion delay (754.97 ps against 600) and the skew through the hierarchy
(333.51 ps against 100) (run 018).

Sign-off's mutants left five survivors at the partitions in run 015 (one of 30 in the tile, two of 20 in control at
each partition) and three at the top in run 016 (build/signoff/LEVEL/mutants/mutants.csv). A trace of every top and
partition port over all bench runs was identical with and without each of them (run 016), and none is answered by a
test yet:

| level | mutant | why no bench run shows it |
|---|---|---|
| tile | 15, a stuck bit of the pass offset in the tele word count | it matters only at offsets 12 and 13, and a pass starts at offset 0, 4 or 8 |
| tile | 93, the frame-first flag inverted | the flag then toggles every cycle and is read 63 cycles into a 64-cycle pass, an odd number of flips |
| tile | 98, the SAD array's active flag not reset | a core reset in mid-pass leaves one extra pass that gives no flow word, and the next pass reloads every pointer that it moved; this rests on that argument and one experiment, not a proof |
| blend | 102, the left-edge flag of the median lost | a frame's first block already stands in for three of its five median points, so the left point alone cannot move the median |
| blend | 103, the left flow loaded one cycle early | it is read only at the next block, at least 128 cycles later |
| top | 7, a record-queue entry clocked on the falling edge | the early load shows only on a push into a full queue with a pop on the same edge, which the lane's sizing rules out (argued, not proved) |
| top | 107, a row-slot bit inverted | it toggles every cycle and is read after an odd number of flips |
| top | 29, the core reset synchronizer's output not reset | the core reset acts one edge late; with a commit pending and the reset in the cycle after the wide start of frame, COMMIT then reads 0 instead of 1, but the interface does not say which edge takes the start of frame, so no test can state the right value until it does |

Of the two survivors examined earlier, one inverted a row-slot bit that is only read after an even number of flips,
and one clocked a blend queue entry on the falling edge, which a zero-delay simulation cannot see.

## Targets and results

Figures from sign-off are from the full runs (`signoff run signoff/LEVEL.toml --record`, every mode and corner) of
the run that each row names.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `fused_px_per_kcycle` (40 lanes) | at least 2000 | 2000 | bench `workload`, run 015 |
| setup, every corner and mode, `zfb_tile` | closed | +29.5 ps (runs 017 to 019) | run 019 |
| hold, every corner and mode, `zfb_tile` | closed | +5.5 ps (runs 017 to 019) | run 019 |
| setup, `zfb_blend` | closed | +3.4 ps, an output path of lane 0 (run 018: +8.3 ps) | run 019 |
| hold, `zfb_blend` | closed | +5.8 ps (run 018: +2.1 ps) | run 019 |
| setup and hold, `zfb_top` (partition views) | closed | setup +87.9 ps, hold -4.6 ps at FF on one input path (pending; run 018: +90.0 and +1.9 ps) | run 019 |
| setup and hold closed at SS and FF, flat, with OCV | closed | setup +29.5 ps at SS, +216.8 ps at FF; hold +25.1 ps at SS, +2.1 ps at FF (met; run 016: setup -20.4 ps, hold -85.8 ps) | run 018, `make check-flat-timing` |
| H-tree tap spread at SS | at most 20 ps | 7.3 ps, taps at 302.9 to 310.3 ps (met; run 018: 6.17 ps); at FF 18.6 ps, 198.3 to 216.9 ps | run 019, `make top-taps` |
| insertion delay, port to any flop | at most 600 ps (715 ps behind the divider) | 754.97 ps at SS on `clk`, at u_tile2's latest register (missed; run 016: 679.8 ps); the taps arrive at 320 to 327 ps and tile registers up to 738 ps | run 018, `make check-clock-tree` |
| skew through the hierarchy | at most 100 ps | 333.51 ps at SS (missed; run 016: 238.8 ps), top registers from 421.5 ps to tile registers at 755 ps | run 018, `make check-clock-tree` |
| SLVT share of cells | at most 35% | tile 9.67%, blend 11.19%, top 15.90%, assembly 10.11% | run 018, `make check-slvt` |
| hold buffers | at most 10% of cell area | tile 9.07%, blend 4.93%, top 7.36%, assembly 8.42% | run 018, `make check-hold-buffers` |
| utilization | tile 52%, blend 55% at least | tile 55.31%, blend 63.41%, top 65.98% of its bounding box | run 018, `make check-utilization` |
| static IR drop per rail | 2.5% top, 0.5% each partition | tile 0.426% VDD, 0.369% VSS (run 019); blend 0.355% VDD, 0.331% VSS (met; runs 017, 018: VSS 0.645%) (run 019); top 1.91% at its worse rail, 13.4 mV (met, run 018) | runs 018, 019 |
| DRC and LVS | clean | tile, blend: DRC 0 judged markers (52 and 36 windows), LVS traced clean (run 019); top: DRC passed on 340 of 1,700 windows, LVS traced clean (run 018) | runs 018, 019 |
| RTL coverage over all bench runs | 90% of lines and branches | tile 100% lines, 99.76% branches; blend 99.43%, 99.41% | run 019 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 29 of 30, 18 of 20; blend 30 of 30, 18 of 20 (run 019); top 28 of 30, 19 of 20 (run 018) | runs 018, 019 |
| scan shift through every chain, final netlists | every bit | tile 2 chains of 4,386 and 4,385 flops, blend 2 of 3,175, top 1,808 on `clk` and 62 on `axil_clk`, all twelve chains of the assembly: 0 bits wrong | run 016, `make check-scan` |
| no control output unknown after reset, four-state | none | RTL: 0 of 25, and the AXI4-Lite handshakes low during their reset; netlists: scan_out[8] and [11] X (chains ending on a data register without reset and on one whose reset waits for its enable; pending) | run 016, `make check-four-state` |
| die | 493.074 x 339.12 um, L-shaped | routed at that size | run 013 |

## Levels and size

| level | instances | cells at first synthesis | cells after placement (taps aside) | cells routed, run 015 |
|---|---|---|---|---|
| `zfb_tile` | `u_tile0` to `u_tile3` | 54,797 | 45,604 | 52,513 |
| `zfb_blend` | `u_blend` | 33,818 | 30,913 | 36,296 |
| `zfb_top`, own cells | 1 | 4,837 (Yosys, partitions as black boxes) | 7,665 (run 007) | 8,428 (run 016) |

The assembly holds 255,034 standard cells and 20 SRAM macros (four 256x128 in each tile, four 64x21 in the blend).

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
| `runs/` | the run table, run records, layout pictures, sign-off figures (`runs/signoff.csv`) and the H-tree tap reports |

The test command is `make test`, which CI calls through `.ci/run`. It checks the model, runs `signoff` on the lock,
the design file, the bench, coverage and the mutants, places the tile through global placement, holds the placed
tile to the floorplan and scan targets, and runs `signoff run --early` on every level.

`make` builds every level from a clean checkout to its GDS: each partition through placement, its clock tree,
routing, the final report and the threshold-swap ECO (`flow/common/vt_eco.tcl`), then its views at SS, TT and FF,
then the top from synthesis through the H-tree, routing and its own ECO, and last the hand-off views under
`build/handoff/LEVEL` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the sign-off SDC). `make
signoff` does that and then runs `signoff` on every level and the project's own checks (`make checks`). A clean
build takes about eight hours on 8 threads by this session's stage times, most of it in the detailed routes.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at every level, with
the project's own checks passing, signs the design off. It also needs OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## RTL freeze

The RTL is frozen as of commit 7f6eca0 (doc/plan.rst, section "RTL freeze"). Three changes came after it, each
with its reason:

| commit | change | reason |
|---|---|---|
| 643d6ec | the RTL assertions wait for the reset to be seen before they check | sign-off's gate-level runs start the other levels' RTL from random and all-ones states, where the checks fired at the first clock edge; outside synthesis |
| dd6d846 | the last check of `zfb_blend_order` that did not wait for the reset now does | it fired in the tile's gate-level runs from seed 1; outside synthesis |
| dd6d846 | the top's flow-and-weight repeater leaves out bits 31:29, and the top ties them to 0 | the blend partition drives them 0 (specification, section Outputs), so the three repeater registers had no timed input and the top's sign-off failed `constrained`; the top's netlist changes, the partitions' do not |

## Open items

Every miss stands in `signoff/pending`, the project's own checks under keys without a colon. Beside them:

- The tile's clock net `clknet_2_3_0_clk` routes 232 um with 53 M4-M5 vias (its sibling with 14 loads, 135 um) and
  carries the tree builder's 14.4 fF dummy load; the threshold ECO cannot mend it. The tree stage should run with
  `-dont_use_dummy_load` and a cap on clock net length, and the tile and then the top be built again (run 019).
- Insertion delay and skew through the hierarchy: the H-tree reaches the taps at about 320 ps over nine BUFx12f
  stages of about 33 ps each, against the plan's 200 ps, and the tile's latest register comes about 430 ps after its
  tap on the routed tree, where the tree stage estimated 358 ps (run 018; plan: 350). Meeting 600 ps needs both the
  H-tree (longer stages on M6 and M7, or fewer, stronger buffers) and a partition tree whose latest register stays
  within 350 ps; the skew needs the top's own registers (421.5 ps at their earliest) moved with them.
- The top's flow ECO reads setup -78.2 ps at SS where sign-off reads +90.0 ps (run 018). The ECO loads the slow
  and fast corners in one session, where a generated clock's latency mixes the corners (the `axil_clk` divider); this
  is the likely cause and has not been traced.
- The top's mutant 29 shows that doc/interface.rst does not say which edge takes the wide start of frame when the
  core reset follows it with a commit pending; the interface must say so before a test can.
- The rerouting ECO (`make tile-eco-reroute`, `flow/common/eco.tcl`) has never completed a run: its detailed route
  took as long as a first route and once stopped with DRT-1231 (run 012).
