# Gossan-ZFB

Gossan-ZFB is the wide-tele zoom fusion block of a phone camera ISP. It takes the wide and tele luma streams of a
1,024-column super-stripe, measures the flow from the wide image to the tele image for every 8x8 block by a SAD
search over 80 offsets, regularizes the flow with a causal five-point median, warps the tele pixels onto the wide
grid and blends the two images with a feathered per-pixel weight. It is built in ASAP7 at 1.0 GHz as a two-level
hierarchy: four hardened search tiles (`zfb_tile`), one hardened blend partition (`zfb_blend`) and a top
(`zfb_top`) on an L-shaped outline around the noise-reduction block's notch.

![The routed top of run 024: partition outlines, SRAM macros, the notch, the H-tree and the top's own cells](runs/pictures/zfb_top_overview.png)

The feather nodes sit on each block's last pixel (row 7, column 7), half a block down and right of the block
centers, because true center-to-center feathering would need a band of warped pixels that the macros cannot hold.
The weight is causal and continuous across block and stripe edges.

**The design is not signed off, and no level is signed off on the current RTL.** Commit 39c2a14 changed the RTL of
every level: each partition now keeps the settings of every frame in flight in a four-entry queue, so that a stage
that reaches a short frame late no longer takes the next frame's band count, weights or height (runs/025_frame_settings.rst).
On it, the tile (run 026, runs/026_partition_eco.rst) ends in SIGNOFF FAIL, 27 passed: slack misses hold by 1.7 ps
at FF on two scan shift paths, which the threshold ECO cannot mend. The blend partition (run 025) ends in SIGNOFF
FAIL, 27 passed: setup misses by 8.0 ps at SS on one input (`warp0_tdata[8]`), whose input-hold cells for the -20 ps
input minimum take too long at SS. Run 026 takes 36 such cells off in the blend's routed ECO; that ECO's router
stopped three times on scan pins without an access point (DRT-1231), and its fourth try had not ended when the
session stopped, so the blend's figures below are run 025's. The top was not built again on the repaired RTL: its figures of run 024
below are of the RTL before the repair, as is the tile's earlier SIGNOFF PASS (run 022). The top is
not signed off: in run 024 (runs/024_tree_shield.rst) it passes every routing
rule, the traced LVS, DRC, electrical, clocks, macros and IR drop, and misses slack by 15.8 ps of setup at SS on the
AXI4-Lite port-to-port path `s_axil_awvalid` to `s_axil_wready` and 1.1 ps of hold at FF on four scan shift paths.
The H-tree is routed alone on M6 and M7 at the end of the clock-tree stage (`flow/zfb_top/htree_route.tcl`, run
023), and the signal route now sees its wires at their true width: while the router runs, the tree's nets are
taken off and their wires stand as routing blockages (`flow/zfb_top/htree_shield.tcl`), which cleared run 023b's
101 shorts into the tree. The routed ECO, which would make the clock-tree stage's HB4xp67 on `s_axil_awvalid` a
BUFx2 (`flow/zfb_top/hold_trim.tcl`) and add the last hold buffers, stops on run 024's routed base with DRT-1231
(a register's SE pin without an access point) in every configuration tried, so it is off (`TOP_ROUTED_ECO = 0`)
and the top ends with the threshold ECO alone.
The partitions' trees are balanced over every sink (`flow/common/clock_balance.tcl`) with no root padding
at the tile, the H-tree runs on 0.16 um wide M6 and M7 nets in four stages, the divider's register sits inside the
common window, and the flow's two-corner sessions time the divided clock as sign-off does
(`flow/common/corner_timing.tcl`). LVS traces the layout's metal and vias to the cells' pins, since the kit has no
LVS deck.

Sign-off's mutant check left eight survivors in run 020: tile 15, 93 and 98, blend 102 and 103 (also runs 019 and
021), and top 7, 107 and 29, each with its change in build/signoff/LEVEL/mutants/mutants.csv. The bench now kills
top 29, and run 021's sign-off of the top no longer lists it (survivors 7 and 107). Formal runs show five unable to
change the ports of the module that holds them, and two stay open. The caught counts in the targets table are run
021's.

| level | mutant | answer | run and result |
|---|---|---|---|
| top | 29, the core reset synchronizer's output not reset, so the core reset acts one edge late | killed: with a commit pending and `rst_n` falling in the cycle after the edge that transfers the wide start of frame, the splitter takes that start of frame and COMMIT reads 0 instead of 1 (interface, section "Configuration and commits") | `+test=core_reset` passes on the RTL and fails on the mutant ("COMMIT during a core reset that falls before the splitter takes the start of frame: expected 1, seen 0") |
| tile | 15, bit 2 of the pass offset stuck at 0 in the incoming line's word count | proven: a pass offset is always 0, 4 or 8, so the count never changes | `zfb_tile_sad_control`, every port in every cycle: bmc 400 cycles PASS, pdr PASS (unbounded) |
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
results in the table are from one run of the script on the RTL before commit 39c2a14, and mutant 103's pdr from a
separate run of that task. On the repaired RTL (run 025) the harnesses read the frame-settings queue and drive
`cfg_take` as a free input; the tile harnesses assume that the SAD array starts a frame only after that frame's
settings have been taken, as the top guarantees. Run again there, one task at a time: every control fails as
before, and the bmc tasks of tile 15, 93 and 98 (tile 98 in 732 s), top 107 and blend 102 and 103 pass, with the
full-push control of top 7 failing as expected. In run 026 the pdr tasks of tile 15, tile 93, top 107, blend 102
and top 7 (the queue proof) passed again on the repaired RTL, each name run alone with `tests/formal/run.sh NAME`.
Of top 7's sizing proofs, `tile_array` timed out at 1,800 s (undecided, so failed, as before); `tile_warp` timed out the same way and `blend` passed (pdr, unbounded). Mutant 103's
pdr was not run again.

## Targets and results

Figures from sign-off are from the full runs (`signoff run signoff/LEVEL.toml --record`, every mode and corner) of
the run that each row names. Only the figures of runs 025 and 026 are of the current RTL; runs 021 to 024 are of the
RTL before commit 39c2a14. Run 024's own checks are from `make checks CHECK_THREADS=12` on the partitions' run 022
sign-off outputs and the top's run 024 sign-off outputs.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `fused_px_per_kcycle` (40 lanes) | at least 2000 | 2000 | bench `workload`, run 015 |
| setup, every corner and mode, `zfb_tile` | closed | +24.0 ps at SS (run 022, before the repair: +12.6 ps) | run 026 |
| hold, every corner and mode, `zfb_tile` | closed | -1.7 ps at FF on two scan shift paths into `u_tele_cache` (missed; run 022, before the repair: +1.8 ps) | run 026 |
| setup, `zfb_blend` | closed | -8.0 ps at SS, `warp0_tdata[8]` into lane 0's warp buffer (missed; run 022, before the repair and with a -15 ps input minimum: +9.1 ps) | run 025 |
| hold, `zfb_blend` | closed | +1.0 ps at FF (run 022: +4.0 ps) | run 025 |
| setup and hold, `zfb_top` (partition views) | closed | setup -15.8 ps at SS, `s_axil_awvalid` to `s_axil_wready` (missed; the routed ECO that would shrink its hold buffer is off), hold -1.1 ps at FF on four scan shift paths in the fused-output buffer (missed); every other sign-off check of the top passes | run 024 |
| setup and hold closed at SS and FF, flat, with OCV | closed | setup -15.83 ps at SS (the AXI4-Lite path above), hold -15.56 ps at FF on 7 endpoints inside the top, not traced (missed); every partition-to-top pair meets hold at FF (worst +1.83 ps from `u_tile0`) | run 024, `make checks` |
| H-tree tap spread at SS | at most 20 ps | 12.17 ps, taps at 220.65 to 232.82 ps (met); 23.02 ps at FF, where the check now holds the taps within 25 ps, the partitions' input-hold budget (not judged in run 024) | run 024, `make checks` |
| insertion delay, port to any flop | at most 600 ps (715 ps behind the divider) | 544.19 ps at SS on `clk` (met); 721.67 ps on `axil_clk` at `u_axil_slave.bvalid` (missed by 6.67 ps) | run 024, `make checks` |
| skew through the hierarchy | at most 100 ps | 65.08 ps at SS on `clk` (met), 17.73 ps on `axil_clk` | run 024, `make checks` |
| SLVT share of cells | at most 35% | tile 12.47%, blend 12.33%, top 16.76%, assembly 12.61% | run 024, `make checks` |
| hold buffers | at most 10% of cell area | tile 9.79%, blend 5.39%, top 10.47% (missed: 2,036 BUFx2 of the clock-tree stage's hold repair), assembly 9.20% | run 024, `make checks` |
| utilization | tile 52%, blend 55% at least | tile 56.16%, blend 63.61%, top 66.00% of its bounding box, the L 46.05% | run 024, `make checks` |
| static IR drop per rail | 2.5% top, 0.5% each partition | tile 0.279% VDD, 0.330% VSS; blend 0.355% VDD, 0.331% VSS (run 021); top 1.91% VDD, 13.4 mV (run 024); all met | runs 021 and 024 |
| DRC and LVS | clean | tile: DRC 0 judged markers on 52 of 256 windows, LVS traced clean; blend: DRC 0, LVS traced clean (run 022); top: every routing rule, DRC 0 judged markers on 340 of 1,700 windows, LVS traced clean (run 024; run 023b: 101 shorts into the H-tree) | runs 022 and 024 |
| RTL coverage over all bench runs | 90% of lines and branches | tile 100% lines, 99.76% branches; blend 99.43%, 99.41%; top 99.87%, 99.43% | run 021 |
| mutants caught | 85% of 30, 70% of 20 in control | tile 29 of 30, 18 of 20; blend 30 of 30, 18 of 20; top 29 of 30, 19 of 20 | run 021 |
| scan shift through every chain, final netlists | every bit | tile 2 chains of 4,386 and 4,385 flops, blend 2 of 3,175, top 1,808 on `clk` and 62 on `axil_clk`, all twelve chains of the assembly: 0 bits wrong, through the top's new `scan_out` port buffers; run 024: pass again | runs 022 and 024, `make check-scan` |
| no control output unknown after reset, four-state | none | RTL and netlists: 0 of 25 (run 020: `scan_out[11]` unknown in cycles 12 to 23 on the netlists); runs 022 and 024: 0 of 25 again | run 021, `make check-four-state`; runs 022 and 024 |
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
tile to the floorplan and scan targets, and runs `signoff run --early` on every level. The steps run in three lanes
side by side, each on a fixed share of `THREADS` (8 unless CI sets it): the function checks take what the other two
lanes leave, the tile's placement, floorplan check and early run take a quarter, and the model with the blend's and
the top's synthesis and early runs takes one thread. Each step writes its output to `build/ci/STEP.log` and prints
a PASS or FAIL line with its seconds, and the last line gives the count of passed and failed steps.

`make` builds every level from a clean checkout to its GDS: each partition through placement, its clock tree,
routing, the final report, the routed ECO where the level names it (`flow/common/route_eco.tcl`, both partitions) and the
threshold-swap ECO (`flow/common/vt_eco.tcl`), then the partitions' views at SS, TT and FF, then the top from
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
adds a line with its start, end and seconds to `build/stamps/times.txt`. In run 022 the partitions took 3 h 37 min
side by side (the tile's route 3 h 14 min of it); the top's build on the final views took about 3 h 40 min in run
021, so the whole of `make signoff` has not yet been timed in one piece.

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

- The routed ECO (`flow/common/route_eco.tcl`) costs a detailed route over the whole level whenever an edit needs
  a new route (33 minutes on 8 threads at the top in run 023b). On run 024's top its router stops in its first pass
  with DRT-1231 on the SE pin of an unchanged warp-repeater register: with and without the H-tree's shield, with
  the base's access points kept, dropped or computed again with every wire set aside (`pin_access`, then
  `-no_pin_access`), and in a scratch session that routed only one net again. The same scratch test passed the
  first pass on run 023b's base, which was routed without the shield, and failed on a scratch signal route that kept
  the access points. The cause is not found, and the top's routed
  ECO is off (`TOP_ROUTED_ECO = 0` in `flow/top.mk`); this leaves the top's slack rows in `signoff/pending` open.
  In run 026 the blend's routed ECO stopped the same way on the SE pin of an unchanged register. Each routed ECO
  is now tried up to three times, and each try also routes again the nets of the pins that the tries before it
  named. Every pin that the blend's tries named was a scan pin of an unchanged register: the SE pin of
  `fw_word[24]`, then the SI pins of entries 1 and 5 of lane 1's record queue, each found one or two passes into a
  try, so that each try cost one to two hours on 3 threads. The fourth try had not ended when the session stopped.
- The router's own checker does not see shorts into a kept wide wire (run 021's ECO, run 023b's signal route:
  101 shorts that only sign-off's routing check found). The signal route therefore shields the tree
  (`flow/zfb_top/htree_shield.tcl`): run 024's routing and traced LVS pass. A check with the tree drawn as
  blockages (the router's checker after the shield's first step, scratch) found 260 markers against the tree on
  run 023b's base and none on run 024's. An ECO that routes again without the shield could route into the tree.
- The top's global route puts long broadcast nets on M2 (`g_stripe[0].u_wide_repeater.out_data[30]`: 339.9 um of
  its route, run 024; 338.6 um in run 023b), where the flow's threshold ECO reads slews up to 1,324 ps at SS
  (`u_tile3/tele_tdata[38]`) and leaves 193 misses. Sign-off's `electrical` passes on the same top; the two readings were not compared.
- The top's hold repair times the partitions by their views, which read the tile-to-top paths at FF about 8 ps
  more optimistic than the flat assembly (run 021: +3.1 ps in the flow, -8.05 ps flat). The routed ECO now
  repairs hold to 15 ps at the top; on run 022's trial top every partition-to-top pair met hold at FF in the
  flat assembly (worst +0.23 ps), but 185 endpoints elsewhere missed by up to 46.67 ps (not traced).
- The H-tree's taps are balanced on its own global route, with M2 to M5 given no capacity, where the estimator
  does not reach the pins (EST-0350): the figures (177.0 to 180.7 ps at SS, 111.3 to 113.1 ps at FF, run 023) leave
  out the pins' stubs. The routed ECO balances the taps again on the extracted wires.
- Sign-off's `macros` check holds each partition's LEF in the views to the LEF that the top's database was built
  with. The top must therefore be built on the final views (run 022's trial on early views failed it on every
  obstruction layer; the final-view builds of run 023 pass it).
- The top's hold repair at the clock tree can put its delay on an input's stem, which its combinational path to an
  output shares: `s_axil_awvalid` to `s_axil_wready` missed setup by 37.3 ps at SS on run 022's early-view trial
  through a 128 ps HB4xp67, and in run 024 by 81.0 ps on the routed base (15.8 ps after the threshold ECO) through
  `hold2893`, which run 023c's clock-tree stage put there. `flow/zfb_top/hold_trim.tcl` makes such buffers a
  BUFx2 in the routed ECO, which is off (above).
- Input ports count their delay from the register nearest the mean clock arrival, and the top's own tree spreads
  about 47 ps at FF (run 023b: 353.2 ps at that register, 400.7 ps at `u_fw_output.skid_valid`): the hold repair on
  the flow's extraction left `m_flow_tready` to `skid_valid` 0.24 ps short at sign-off in run 023b. Run 024's
  sign-off does not list it among its four hold misses.
- The top's tap report session reads setup -17.8 ps at SS where sign-off reads +10.0 ps (run 021; run 020: +11.0
  against +13.6). The cause is not traced.
- The H-tree reaches the taps at 217.7 to 225.4 ps at SS (tap report, run 021), over the plan's 200 ps, and the
  `axil_clk` registers lie 202.84 ps behind the divider against the 115 ps budgeted. Both limits of the
  specification are met regardless (doc/plan.rst, "Clock budget").
- The flow's two-corner sessions time the divided clock as sign-off does through `flow/common/corner_timing.tcl`
  (runs/reports/flow_vs_signoff.txt). The correction is a little pessimistic: on run 020's top, `axil_clk` paths
  to output ports read 26.6 ps low at FF, and the crossings 16.1 ps low at SS.
- The tile's detailed route took 2 h 56 min and 20 CPU hours on 8 threads in run 022 (seven passes: 30, 47,
  34 and 20 minutes, then 45 together), 5 h 44 min in run 021, and 55 minutes in run 018 on another machine. The
  last markers lie between the clock balance buffers' nets and signal or supply wires on M2 and M3. With the
  tile's route at 3 h 14 min and the top built after it, a clean `make signoff` takes about nine hours here,
  longer than a session, and has not been run; run 022's stage times are in its record.
- The tile's hold at FF is +1.8 ps at sign-off (run 021), below the flow's 2 ps target for the threshold ECO.
