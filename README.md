# Gossan-ZFB

Gossan-ZFB is the wide-tele zoom fusion block of a phone camera ISP. It takes the wide and tele luma streams of a
1,024-column super-stripe, measures the flow from the wide image to the tele image for every 8x8 block by a SAD
search over 80 offsets, regularizes the flow with a causal five-point median, warps the tele pixels onto the wide
grid and blends the two images with a feathered per-pixel weight. It is built in ASAP7 at 1.0 GHz as a two-level
hierarchy: four hardened search tiles (`zfb_tile`), one hardened blend partition (`zfb_blend`) and a top
(`zfb_top`) on an L-shaped outline around the noise-reduction block's notch.

![The routed top of run 027: partition outlines, SRAM macros, the notch, the H-tree and the top's own cells](runs/pictures/zfb_top_overview.png)

The feather nodes sit on each block's last pixel (row 7, column 7), half a block down and right of the block
centers, because true center-to-center feathering would need a band of warped pixels that the macros cannot hold.
The weight is causal and continuous across block and stripe edges.

**The design is not signed off.** Every level is laid out on the current RTL (commit 39c2a14, where each partition
keeps the settings of every frame in flight in a four-entry queue), in run 027 (runs/027_signoff_repaired_rtl.rst).
The tile ends in SIGNOFF PASS (28 passed): setup +24.0 ps at SS, hold +2.4 ps at FF. The blend partition ends in
SIGNOFF OPEN (27 passed; open: slack): setup misses by 4.0 ps at SS on one input, `warp0_tdata[8]`, whose clock-tree
stage put three input-hold cells (an HB4xp67 of 104.9 ps at SS among them, every cell SLVT) on a path into a
register that clocks early; the ECO's useful-skew step (`flow/common/capture_skew.tcl`) moved that register's leaf
buffer from SLVT to LVT (-8.0 to -4.0 ps), and taking the cells off needs a routed ECO, whose router stopped with
DRT-1231 on untouched scan pins in four tries (run 026), so the blend takes none. The top
ends in SIGNOFF OPEN (28 passed; open: `levels`, which reads the blend's OPEN): every other check of the top passes,
among them slack in both modes at every corner on the partitions' views (setup +11.4 ps at SS, hold +3.1 ps at FF),
routing, DRC, the traced LVS, IR drop and the mutants. The project's own checks (`make checks`, run 027) miss three
targets: flat setup by 25.22 ps at SS on the top's core reset into tile 3, the top's hold-buffer share (10.06%
against 10%) and the `axil_clk` insertion delay (716.46 ps against 715).
The H-tree is routed alone on M6 and M7 at the end of the clock-tree stage (`flow/zfb_top/htree_route.tcl`), and
the signal route sees its wires at their true width: while the router runs, the tree's nets are taken off and their
wires stand as routing blockages (`flow/zfb_top/htree_shield.tcl`). The top ends with the threshold ECO alone: its routed ECO
(`flow/zfb_top/route_eco.tcl` with `flow/zfb_top/hold_trim.tcl`, which makes a clock-tree stage's hold buffer on an
input stem a BUFx2) was written for run 024's setup miss on `s_axil_awvalid`, which run 027's top does not have,
and its router stopped with DRT-1231 on run 024's routed base; it is off (`TOP_ROUTED_ECO = 0`) and runs at the
current commit with `make stage-top-eco TOP_ROUTED_ECO=1`. Edit 5 of `flow/common/route_eco.tcl`
(input-hold cells taken off input paths that miss setup) is run by no level; the blend ran it at commit 13df354.
The partitions' trees are balanced over every sink (`flow/common/clock_balance.tcl`) with no root padding
at the tile, the H-tree runs on 0.16 um wide M6 and M7 nets in four stages, the divider's register sits inside the
common window, and the flow's two-corner sessions time the divided clock as sign-off does
(`flow/common/corner_timing.tcl`). LVS traces the layout's metal and vias to the cells' pins, since the kit has no
LVS deck.

Sign-off's mutant check leaves seven survivors in run 027: tile 16, 93 and 98, blend 102 and 103, and top 7 and
107, each with its change in build/signoff/LEVEL/mutants/mutants.csv. Tile 16 is the change that runs before the
repair numbered 15 (the formal task keeps the name `tile15`). Top 29 survived in run 020; the bench kills it, and it kills the blend's take register left out of the core reset, a change outside sign-off's draw. Formal
runs show five unable to change the ports of the module that holds them, and two stay open.

| level | mutant | answer | run and result |
|---|---|---|---|
| top | 29, the core reset synchronizer's output not reset, so the core reset acts one edge late | killed: with a commit pending and `rst_n` falling in the cycle after the edge that transfers the wide start of frame, the splitter takes that start of frame and COMMIT reads 0 instead of 1 (interface, section "Configuration and commits") | `+test=core_reset` passes on the RTL and fails on the mutant ("COMMIT during a core reset that falls before the splitter takes the start of frame: expected 1, seen 0") |
| blend | outside sign-off's draw: the settings queue's take register (`take_q` in `zfb_blend`) not cleared by the core reset, so it keeps its value through the reset | killed: with a commit pending and `rst_n` falling two edges after the edge that transfers the wide start of frame, the blend registers the take at the edge at which its reset begins and, in the mutant, holds it through the reset; at release it queues the cleared shadow set (zero bands, occlusion step, offset and gain) as a frame, and the first frame after the reset is blended on it (interface, section "Configuration and commits") | `+test=core_reset` passes on the RTL and fails on the mutant (first error: "m_flow frame 1 band 0 stripe 0 column 0 (block column 0), word 0 of the frame: expected 0a780078 user 1, seen 0a700078 user 1"), in a Verilator build of the bench with the change patched into a copy of the RTL, not a sign-off run. With the RTL, the bench's runs, this one included, also pass on the tile's and the blend's synthesized netlists (sign-off's gatesim at commit 60a0e38; the final netlists were not built for it) |
| tile | 16 (15 before the repair), bit 2 of the pass offset stuck at 0 in the incoming line's word count | proven: a pass offset is always 0, 4 or 8, so the count never changes | `zfb_tile_sad_control`, every port in every cycle: bmc 400 cycles PASS, pdr PASS (unbounded) |
| tile | 93, the pass's frame flag register inverted | proven for the tile: the flag toggles every cycle and is right in the last pixel cycle of every pass | `zfb_tile_sad_control`, every port in every cycle except `pass_frame_first`, which is compared in the last pixel cycle of each pass, the only one whose flag the tile keeps (through two registers of `zfb_tile_sad_lanes` into the flow word's frame flag at `cost_valid` and `cost_last`): bmc 400 cycles PASS, pdr PASS |
| top | 107, bit 4 of the incoming line's row slot inverted in every cycle | proven: the bit toggles every cycle and the slot is read only at a row step, after an odd number of flips | `zfb_tile_sad_control`, every port in every cycle: bmc 400 cycles PASS, pdr PASS |
| blend | 102, the frame start lost from lane 2's left-edge flag | proven on the flow that a tile sends: a frame starts only on a band's first block, where the left-edge flag is already set | `zfb_blend_lane` (stripe 2), every port in every cycle, with flow words at least six cycles apart (a tile sends one per 128) and a frame start only on the stripe's first block of a band: bmc 40 cycles PASS, pdr PASS |
| blend | 103, lane 0's left flow loaded in every cycle except its own load cycle | proven on the flow that a tile sends: the register differs only in the cycle when it should load, in which nothing reads it, except after a core reset that comes within three cycles of a flow word. The first block after that reset then writes a different stale flow to row-store column 31, which band 0 reads only for up points that are the block itself, and band 1 writes again before it reads it | `zfb_blend_lane` (stripe 0), as for 102: bmc 40 cycles PASS, pdr PASS (6,466 s) |
| top | 7, entry 3 of lane 0's record queue clocked on the falling edge | open, narrowed: the queue's ports match unless a record is pushed into a full queue, and the blend partition is proven never to do that while tile 0 keeps its flow words at least six cycles apart, at most six blocks ahead of the last beats of its warped blocks and never behind them, and its warp beats within the ready latency. Of that tile behaviour, the beat framing, the ready rule, the tag count (at most 4), one block in the warp at a time and no block taken before its regularized flow are proven. Two terms of the sum are not: no flow word before its block has started (F - S at most 0) and at most one finished block not yet sent (D - B at most 1), so the sizing argument still rests on them | `zfb_blend` with lane 0's traffic so constrained and the other three stripes free (`tests/formal/top7_sizing.sby`, task `blend`): pdr PASS (unbounded, 641 s); its control, seven blocks ahead, bmc FAIL at step 44 on the full push. `zfb_tile` with rows complete at any edge (`tile_warp`, `tile_array`): the terms above proven by pdr output by output, the two open terms undecided when the runs were stopped after 13 and 14 minutes, so both tasks count as failed; `tile_control`, asking for an empty tag queue, fails at step 26. The queue proof with no push into a full queue assumed stays as before |
| tile | 98, the SAD array's active flag not reset | open, bounded only: a core reset in mid-pass leaves the array running one more pass of 64 cycles after the reset. That pass reads eight tele words, two at a time, and each pair holds a row-cache write back by at most two cycles, which the four-word writer buffer absorbs at the full input rate (one word every three beats), so no tready falls. The pass makes no flow word, and the next pass start reloads the pointers that it leaves. No legal stimulus showing a port difference was found: with the reset in mid-frame and both streams restarting at the earliest time, every top and tile 0 port matched the RTL's cycle by cycle, with two writes held back two cycles each (a scratch run of the bench, not a bench test) | `zfb_tile` against the mutant (`tests/formal/tile98.sby`), both starting from the state a mid-pass core reset leaves (the mutant's active flag set, every other register at zero), the row-cache macros, the flow word and the warped rows read from free data, legal tile streams (tready seen three edges late, lines of 68 and 64 beats), the reset free after the first cycle, every port in every cycle: bmc 100 cycles PASS (607 s). Bounded: nothing beyond cycle 100 is shown. Its control, the stale pass reading three words a row, fails at step 55 on `tele_tready` |

The formal runs are in `tests/formal`; `tests/formal/run.sh [NAME...]` runs them (output under `build/formal`, or
`FORMAL_OUT`). It writes each mutant as a patched copy of its module from `tests/formal/mutants`, and sby compares the
original and the mutant on shared inputs from reset. The reset is low in the first cycle and free afterwards, so
resets in mid-traffic are covered, and registers start at zero, as in sign-off's own proofs. A bounded task is `abc
bmc3` to the stated depth, an unbounded one `abc pdr`, both after a signal-correspondence pass. The blend lane's
clock gates are turned into flop enables (`clock_gates.py`), and its two row-store macros are cut out and read from
the same free data, except in the bits of a word that the two lanes wrote differently. The record queue keeps its
clock gates, with both clock edges modelled (one step each). Every task prints PASS or FAIL, and the script fails on
a failed, undecided or timed-out task (1,800 s each, 7,200 s for the pdr of mutant 103). Each harness was also seen
to fail on an observable mutation (`tests/formal/controls`, run by the script, which expects those to fail). The
harnesses read the frame-settings queue of the current RTL and drive `cfg_take` as a free input; the tile harnesses
assume that the SAD array starts a frame only after that frame's settings have been taken, as the top guarantees.
The results in the table are from runs on the current RTL, one name at a time (`tests/formal/run.sh NAME`, runs 025
to 027): every control fails as expected; tile 15 (mutant 16), tile 93, top 107, blend 102 and blend 103 (run 027,
bmc and pdr in 6,200 s) pass bmc and pdr, tile 98 passes bmc (732 s); top 7's queue proof passes pdr and its
full-push control fails as expected; of its sizing proofs `blend` passes pdr, and `tile_warp` and `tile_array` time
out at 1,800 s (undecided, so failed).

## Targets and results

Figures from sign-off are from the full runs (`signoff run signoff/LEVEL.toml --record`, every mode and corner) of
run 027, on the current RTL; the own checks are from `make checks CHECK_THREADS=4` on those runs' outputs
(runs/027_signoff_repaired_rtl.rst).

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `fused_px_per_kcycle` (40 lanes) | at least 2000 | 2000 (sign-off's bench, `workload`) | run 027 |
| setup, every corner and mode, `zfb_tile` | closed | +24.0 ps at SS | run 027 |
| hold, every corner and mode, `zfb_tile` | closed | +2.4 ps at FF | run 027 |
| setup, `zfb_blend` | closed | -4.0 ps at SS, `warp0_tdata[8]` into lane 0's warp buffer (missed) | run 027 |
| hold, `zfb_blend` | closed | +2.6 ps at FF | run 027 |
| setup and hold, `zfb_top` (partition views) | closed | setup +11.4 ps at SS, hold +3.1 ps at FF | run 027 |
| setup and hold closed at SS and FF, flat, with OCV | closed | setup -25.22 ps at SS on one endpoint, the top's core reset into `u_tile3/rst_n_q` (missed); hold +20.42 ps at SS, +2.40 ps at FF; setup +173.12 ps at FF | run 027, `make checks` |
| H-tree tap spread at SS | at most 20 ps | 10.02 ps (met); 20.74 ps at FF, where the check holds the taps within 25 ps, the partitions' input-hold budget (met) | run 027, `make checks` |
| insertion delay, port to any flop | at most 600 ps (715 ps behind the divider) | 534.09 ps at SS on `clk` (met); 716.46 ps on `axil_clk` at `u_axil_slave.bvalid` (missed by 1.46 ps) | run 027, `make checks` |
| skew through the hierarchy | at most 100 ps | 66.51 ps at SS on `clk` (met), 17.37 ps on `axil_clk` | run 027, `make checks` |
| SLVT share of cells | at most 35% | tile 13.81%, blend 11.45%, top 11.78%, assembly 13.40% | run 027, `make checks` |
| hold buffers | at most 10% of cell area | tile 8.69%, blend 6.04%, top 10.06% (missed: 1,983 BUFx2 of the clock-tree stage's hold repair), assembly 8.36% | run 027, `make checks` |
| utilization | tile 52%, blend 55% at least | tile 56.37%, blend 65.57%, top 66.00% of its bounding box, the L 46.33% | run 027, `make checks` |
| static IR drop per rail | 2.5% top, 0.5% each partition | worst rail: tile 0.420%, blend 0.355%, top 1.99% (13.9 mV); all met | run 027 |
| DRC and LVS | clean | every level: DRC 0 judged markers (the top on 340 of 1,700 windows), LVS traced clean, every routing rule met | run 027 |
| RTL coverage over all bench runs | 90% of lines and branches | tile 100% lines, 100% branches; blend 99.48%, 99.45%; top 99.87%, 99.58% | run 027 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 29 of 30, 18 of 20; blend 30 of 30, 18 of 20; top 29 of 30, 19 of 20 | run 027 |
| scan shift through every chain, final netlists | every bit | all twelve chains of the assembly (tile chains of 4,406 flops, blend 3,249 and 3,248, top 1,809 on `clk` and 62 on `axil_clk`): 0 bits wrong | run 027, `make checks` |
| no control output unknown after reset, four-state | none | RTL and netlists: 0 of 25 | run 027, `make checks` |
| die | 493.074 x 339.12 um, L-shaped | routed at that size | run 027 |

## Levels and size

| level | instances | cells at first synthesis | cells at synthesis, run 027 | cells routed, run 027 (fill and taps aside) |
|---|---|---|---|---|
| `zfb_tile` | `u_tile0` to `u_tile3` | 54,797 | 43,324 | 55,022 |
| `zfb_blend` | `u_blend` | 33,818 | 33,439 | 38,119 |
| `zfb_top`, own cells | 1 | 4,837 (Yosys, partitions as black boxes) | 6,761 | 9,782 |

The assembly holds 267,989 standard cells (run 027, `make checks`) and 20 SRAM macros (four 256x128 in each tile,
four 64x21 in the blend).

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
tile to the floorplan and scan targets, and runs `signoff run --early` on every level. The steps run in three lanes
side by side, each on a fixed share of `THREADS` (8 unless CI sets it): the function checks take what the other two
lanes leave, the tile's placement, floorplan check and early run take a quarter, and the model with the blend's and
the top's synthesis and early runs takes one thread. Each step writes its output to `build/ci/STEP.log` and prints
a PASS or FAIL line with its seconds, and the last line gives the count of passed and failed steps.

`make` builds every level from a clean checkout to its GDS: each partition through placement, its clock tree,
routing, the final report, the routed ECO where the level names it (`flow/common/route_eco.tcl`, the tile) and the
threshold-swap ECO (`flow/common/vt_eco.tcl`; for the blend, with its useful-skew step `flow/common/capture_skew.tcl`), then the partitions' views at SS, TT and FF, then the top from
synthesis through the H-tree, routing and its two ECOs, and the top's bump map. The tile (10 threads) and the blend
(4 threads) build side by side, and the top (8 threads, its route and ECOs 12) starts when both partitions have
their ECO'd final layouts.
Each stage writes its output to `build/logs/STAGE.log` and prints one line when it starts and one when it ends.

`make signoff` runs the same build, and starts each partition's `signoff run` (the tile on 4 threads, the blend on
3) as soon as that partition is built, beside the top's build. The top's `signoff run` (12 threads) starts when the
top is built and both partitions' runs have ended, because its levels check reads them. Then the project's own
checks (`make checks`) run, and last the hand-off views are written under `build/handoff/LEVEL`. The run never asks
for more than the machine's 15 cores. The thread counts are set in the Makefile (`TILE_THREADS`, `BLEND_THREADS`,
`TOP_THREADS`, `TOP_ROUTE_THREADS` and `TILE_SIGNOFF_THREADS`, `BLEND_SIGNOFF_THREADS`, `TOP_SIGNOFF_THREADS`). Every level runs to its
verdict, and the target fails if a stage fails, a level ends in SIGNOFF FAIL or ERROR, or a check or the hand-off
fails. Each sign-off run writes its output to `build/logs/signoff-LEVEL.log`.

Each stage (`tile-place` to `tile-eco`, the same for the blend, and `top-abstracts` to `top-bumps`) leaves a stamp
in `build/stamps` with a SHA-256 over its inputs and one over its outputs. The inputs are the RTL, constraints,
`config.mk` and Tcl scripts that the stage reads, and the outputs of the stage before it. `make` and `make signoff`
run a stage again only when either hash has changed, and file dates are not read, so a fresh checkout beside a
kept build folder redoes only what changed. `make stages` lists every stage's state without running anything. A
stage that you call directly (`make tile-cts`) always runs and renews its stamp. Each stage and each sign-off run
adds a line with its start, end and seconds to `build/stamps/times.txt`. On the current RTL the tile's route took 4 h 46 min on
12 threads (run 026), the blend's 3 h 59 min (run 025), and the top's build from its views to its ECO 1 h 50 min on
9 threads (run 027, its route 1 h 3 min); the sign-off runs took 70 min (tile, 3 threads), 41 min (blend, 3 threads)
and 83 min (top, 14 threads). The whole of `make signoff` has not been timed in one piece: it takes longer
than a working session here.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at every level, with
the project's own checks passing, signs the design off. It also needs OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## RTL freeze

The RTL is frozen as of commit 7f6eca0 (plan, section "RTL freeze"). Five changes came after it, each with its
reason:

| commit | change | reason |
|---|---|---|
| 643d6ec | the RTL assertions wait for the reset to be seen before they check | sign-off's gate-level runs start the other levels' RTL from random and all-ones states, where the checks fired at the first clock edge; outside synthesis |
| dd6d846 | the last check of `zfb_blend_order` that did not wait for the reset now does | it fired in the tile's gate-level runs from seed 1; outside synthesis |
| dd6d846 | the top's flow-and-weight repeater leaves out bits 31:29, and the top ties them to 0 | the blend partition drives them 0 (specification, section Outputs), so the three repeater registers had no timed input and the top's sign-off failed `constrained`; the top's netlist changes, the partitions' do not |
| 2caf006 | the top's scan stitching drives each `scan_out` bit through an AND2 with `scan_en` (`SCAN_OUT_GATED` in the top's configuration); the RTL does not change | the four-state netlist run of run 020 saw `scan_out[11]` unknown in cycles 12 to 23, four cycles past the release of both resets: the `axil_clk` chain ends on a flop with a synchronous reset on the divided clock, which stands still in reset; the top's netlist changes, the partitions' do not |
| 39c2a14 | each partition keeps every frame's settings in a four-entry queue (`zfb_frame_settings`), written at each wide start of frame through the new port `cfg_take` and read by each stage at its own first block of a frame | a stage could take the next frame's band count, weights and height when a 2-band frame sat whole in the row caches behind the previous frame (bench test `frame_settings`); every level's netlist changes |

## Open items

Every miss stands in `signoff/pending`, the project's own checks under keys without a colon. Beside them:

- A routed ECO (`flow/common/route_eco.tcl`) costs a detailed route over the whole level whenever an edit needs a
  new route, and on a routed base its router can stop with DRT-1231 (a pin without an access point) on a register
  pin that no edit touched: on run 024's top (the SE pin of a warp-repeater register, in every configuration tried:
  with and without the H-tree's shield, with the base's access points kept, dropped or computed again) and on run
  025's blend (run 026: the SE pin of `fw_word[24]`, then the SI pins of entries 1 and 5 of lane 1's record queue,
  one new pin in each of four tries, each try one to two hours on 3 threads). Each routed ECO is tried up to three
  times, each try also routing again the nets of the pins that the tries before it named; the cause is not found.
  The blend and the top therefore take no routed ECO (`ROUTE_ECO_zfb_blend` empty in `flow/partitions.mk`,
  `TOP_ROUTED_ECO = 0` in `flow/top.mk`). Routing every scan net again in the ECO was not tried.
- The blend's remaining setup miss (`warp0_tdata[8]`, -4.0 ps) and the top's hold-buffer share (10.06%) both need
  cells taken off a routed level, which is the routed ECO above.
- The flat miss is the top's core reset into tile 3 (-25.22 ps at SS with 5% OCV): about 600 ps through the top's
  reset buffers, then tile 3's seven input-hold cells of the -20 ps input minimum. The top's sign-off on the
  partition views meets the same path.
- The `axil_clk` insertion delay misses its 715 ps by 1.46 ps at `u_axil_slave.bvalid`, with the divider on a leaf
  of the top's tree.
- The router's own checker does not see shorts into a kept wide wire (run 023b's signal route: 101 shorts that
  only sign-off's routing check found). The signal route therefore shields the tree
  (`flow/zfb_top/htree_shield.tcl`). An ECO that routes again without the shield could route into the tree.
- The top's threshold ECO reads slew misses on long broadcast nets that the global route puts on M2, and leaves
  199 of them (run 027, its flow extraction); sign-off's `electrical` passes on the same top. The two readings
  were not compared.
- The H-tree's taps are balanced on its own global route, with M2 to M5 given no capacity, where the estimator
  does not reach the pins (EST-0350): its figures (177.0 to 180.7 ps at SS, run 027) leave out the pins' stubs. The
  threshold ECO balances the taps again on the extracted wires.
- Sign-off's `macros` check holds each partition's LEF in the views to the LEF that the top's database was built
  with, so the top must be built on the partitions' final views.
- The flow's two-corner sessions time the divided clock as sign-off does through `flow/common/corner_timing.tcl`
  (runs/reports/flow_vs_signoff.txt); the correction is a little pessimistic (run 020: `axil_clk` paths to output
  ports read 26.6 ps low at FF).
- A clean `make signoff` takes longer than a working session here (the tile's route alone 4 h 46 min on 12
  threads in run 026) and has not been run in one piece; run 027 rebuilt the partitions' ECOs and the top on the
  partitions' routed databases of runs 025 and 026.
