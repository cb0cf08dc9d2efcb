Run 027: every level on the repaired RTL, the tile signed off
==============================================================

Same machine and build folder as run 026, at the RTL of 39c2a14 (unchanged). The partitions' place, clock-tree,
route and final stages of runs 025 (blend) and 026 (tile) stood (stamps unchanged); their ECO stages ran again,
because the threshold ECO and the blend's ECO settings changed (below). The top was built from its views on, on
the repaired RTL for the first time.

Threshold ECO: hold swaps walk back along the path
--------------------------------------------------

Run 026's tile missed hold at FF by 1.7 ps on a scan hop whose input is driven by a hold buffer that is already RVT,
while the launching register stayed LVT. ``flow/common/vt_eco.tcl`` now walks back from a failing register input
through cells with one signal input (at most four) to the first cell with a slower twin, the launching register
included; a multi-input cell, a port or a clock net ends the walk. The swap is kept on the same terms as before
(the input's hold improves, the worst setup stays above the smaller of its value and the margin).

Tile, ``make stage-tile-eco TILE_THREADS=6`` (833 s; the routed ECO found nothing to change), from ``6_vt_eco.log``::

    eco: routed base: slow setup 23.3/0.0 hold 12.7/0.0, fast setup 130.0/0.0 hold -2.3/-7.1 (WNS/TNS ps)
    eco: hold at u_tele_cache.g_entry[0].g_beat[1].beat_storage[0]$_DFF_P_/SI -1.7 to 6.4 ps,
      u_tele_cache.end_of_row[3]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    eco: hold round 0, 5 swaps: slow setup 23.3/0.0 hold 21.7/0.0, fast setup 130.0/0.0 hold 2.4/0.0 (WNS/TNS ps)

All five swaps were launching registers (LVT to RVT).

The blend: no routed ECO, a useful-skew step instead
----------------------------------------------------

The blend's routed ECO (edit 5 of ``flow/common/route_eco.tcl``, which takes input-hold cells off) stopped with
DRT-1231 on untouched scan pins in each of its tries in run 026, the fourth try included (stopped at the end of that
session). The blend takes no routed ECO again (``ROUTE_ECO_zfb_blend`` empty in ``flow/partitions.mk``); edit 5
stays in the script, run by no level, and ran last at commit 13df354.

``flow/common/capture_skew.tcl`` is a new last step of the blend's threshold ECO (``CAPTURE_SKEW_zfb_blend = 1``):
where a register input still misses setup, the clock cell that drives the register's clock pin goes to its slower
twin. The swap is kept where the worst setup slack rises (or the total negative slack rises with the worst kept),
the worst hold stays at or above the smaller of its value before and the hold margin, and no slew violation
appears. The hold misses that the later clock makes at that leaf's register inputs are mended first by slower data
cells (the same walk back as above), and undone with the clock swap when it is not kept. Two earlier versions of
the step ran in this run: the first, without the hold mend, kept no swap (leaf 221 to LVT gave setup -3.0 ps but
hold -0.1 ps); the second crashed in OpenSTA at a report after the swaps (``find_timing_paths`` once the path ends
were stale) and was replaced by the version committed.

``make stage-blend-eco BLEND_THREADS=6`` (377 s), from ``6_vt_eco.log`` and ``6_capture_skew.log``::

    eco: round 4, 0 swaps: slow setup -8.3/-8.6 hold 24.8/0.0, fast setup 119.2/0.0 hold -1.3/-1.3 (WNS/TNS ps)
    eco: 119 cells swapped to a faster threshold, 0 swaps undone for hold
    eco: hold round 1, 1 swaps: slow setup -8.3/-8.6 hold 24.8/0.0, fast setup 119.2/0.0 hold 2.3/0.0 (WNS/TNS ps)
    skew: before: setup -8.3 ps, hold 2.3 ps, 0 slew violations; hold floor 2.3 ps
    skew: clkbuf_leaf_221_clk_regs BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L: setup -8.3 to -3.0 ps, hold 2.3 ps,
      4 data cells slowed for hold (input_hold_5304305, input_hold_6764451, input_hold_9784753)
    skew: clkbuf_leaf_140_clk_regs BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L: setup -3.0 to -3.0 ps, hold 2.3 ps
    skew: clkbuf_leaf_221_clk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R undone: setup -3.0 to -7.6 ps, hold -2.7 ps
    skew: after: setup -3.0 ps, hold 2.3 ps, 0 slew violations; 2 clock cells swapped

The remaining miss is ``warp0_tdata[8]`` to lane 0's ``arrive_data[8]``: a scratch session on the ECO's final
database (flow extraction, SS) reads the input through two BUFx2 and an HB4xp67 (104.9 ps) of the clock-tree
stage's input hold repair and ``input221``, every cell SLVT, into a register clocked at 276.8 ps against the
298.1 ps mean arrival that the input delay counts from: -3.0 ps. Slowing that leaf once more costs its outgoing
paths more than it gains.

Sign-off of the partitions
--------------------------

A first tile sign-off was stopped after a few minutes, since it had read the tile's pending row, which the ECO had
made stale (sign-off reads the pending rows at its start); the row was removed and the run started again.

``make signoff-zfb_tile TILE_SIGNOFF_THREADS=3`` (4,175 s, beside the blend's sign-off and the top's build)::

    PASS  slack        36 of 36 items passed, 1135 s
    PASS  gatesim      24 of 24 items passed, 3362 s
    PASS  drc          3 of 3 items passed, 3763 s
    PASS  mutants      2 of 2 items passed, 3919 s
    SIGNOFF PASS zfb_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Tile figures, run 027: setup +24.0 ps at SS, hold +2.4 ps at FF (func and shift), cell area 7,931.8 um2,
utilization 56.37%, 54.92 mW, IR drop 0.420%, clock skew 43.8 ps, 43,324 cells at synthesis, 269,467 um of wire,
0 DRC violations, mutants 96.7% (control 90%), lines 100%, branches 100%.

``make signoff-zfb_blend BLEND_SIGNOFF_THREADS=3`` (2,463 s)::

    OPEN  slack        35 of 36 items passed, 622 s
            fail setup/func/SS: -0.004023 ns (at least 0), warp0_tdata[8] to
            g_lane[0].u_warp_buffer.arrive_data[8]$_DFF_P_/D; 1 of 13167 endpoints miss, by 0.004023 ns in all
    SIGNOFF OPEN zfb_blend (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Blend figures, run 027: setup -4.0 ps at SS (the flow read -3.0), hold +2.6 ps at FF, cell area 5,530.2 um2,
utilization 65.57%, 32.26 mW, IR drop 0.355%, clock skew 37.5 ps, 33,439 cells at synthesis, 197,808 um of wire,
0 DRC violations, mutants 100% (control 90%), lines 99.48%, branches 99.45%. The row
``zfb_blend:slack:setup/func/SS`` in ``signoff/pending`` carries the figure.

The top
-------

``make stage-top-eco TOP_ROUTE_THREADS=9 TOP_THREADS=9`` on the partitions' ECO'd databases above (9 threads, beside
the partitions' sign-off runs): top-abstracts 276 s, top-place 606 s, top-cts 1,299 s, top-route 3,787 s, top-final
297 s, top-eco 348 s (threshold ECO alone, ``TOP_ROUTED_ECO = 0``), 1 h 50 min in all. The detailed route's passes,
violations after each::

    pass        0       1      2      3    4   5   6   7
    violations  10,730  2,144  1,444  107  23  13  13  0

From the clock-tree stage's log: partition taps on the H-tree's estimate 198.0 to 199.7 ps at SS, 1,939 hold
buffers from the stage's repair and 45 more for ``axil_clk`` (``axil_hold``: hold at FF -45.8 to +15.0 ps), the
divider pad one HB4xp67 (hold 61.6 ps). The threshold ECO (``6_vt_eco.log``)::

    eco: routed base: slow setup 11.5/0.0 hold 20.4/0.0, fast setup 144.6/0.0 hold 3.1/0.0 (WNS/TNS ps)
    eco: tap spread 23.0 ps at slow, 25.0 ps at fast
    eco: tap spread 8.2 ps at slow, 18.6 ps at fast     (four tap buffers one or two thresholds slower)
    eco: 47 slew violations mended, 199 left
    eco: hold round 0, 0 swaps: slow setup 11.4/0.0 hold 20.4/0.0, fast setup 144.6/0.0 hold 3.1/0.0 (WNS/TNS ps)

Run 024's two slack misses (``s_axil_awvalid`` to ``s_axil_wready``, and scan hops in the fused-output buffer) are
not on this top, so their pending rows came off before its sign-off.

``make -o signoff-zfb_tile -o signoff-zfb_blend signoff-zfb_top TOP_SIGNOFF_THREADS=14`` (``signoff run
signoff/zfb_top.toml -j 14 --record``, 4,998 s; the partitions' runs above had ended)::

    PASS  slack        42 of 42 items passed, 90 s
    PASS  routing      6 of 6 items passed, 1029 s
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1506 s
    PASS  lvs          7 of 7 items passed, 2454 s
    PASS  drc          3 of 3 items passed, 4991 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail zfb_blend: build/signoff/zfb_blend/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN zfb_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt,
      faults, record

Top figures, run 027: setup +11.4 ps at SS, hold +3.1 ps at FF (func and shift), cell area 1,440.1 um2, 257.74 mW,
IR drop 1.99% (13.9 mV), DRC 0 judged markers on 340 of 1,700 windows, 6,761 cells at synthesis, 9,782 placed,
186,266 um of wire, lines 99.87%, branches 99.58%, mutants 96.7% (control 95%; survivors 7 and 107).

Pictures: ``runs/pictures/zfb_top_overview.png``, ``runs/pictures/zfb_top_routed.png`` and
``runs/pictures/zfb_blend_routed.png`` (``make top-overview-picture top-route-picture blend-route-picture``); the
tile's picture of run 026 stands, since its ECO swapped thresholds only.

Own checks
----------

``make checks CHECK_THREADS=4``, started while the top's sign-off ran its DRC (its layout and parasitics were
written by then), ended ``checks: failed: check-hold-buffers check-flat-timing check-clock-tree``::

    slvt_share: PASS          tile 13.81%, blend 11.45%, top 11.78%, assembly 13.40%
    utilization: PASS         tile 56.37%, blend 65.57%, top 66.00%, the L 46.33%
    scan_shift: PASS          all twelve chains, 0 bits wrong
    four_state_reset: PASS    RTL and netlists, 0 of 25 control outputs unknown
    hold_buffer_share: FAIL   zfb_top 10.06% (1,985 buffers: 1,983 BUFx2_R, 1 BUFx6f_R, 1 HB4xp67_R, the
                              divider's pad cells counted); tile 8.69%, blend 6.04%, assembly 8.36%
    flat_timing: FAIL         SS: setup -25.22 ps on 1 endpoint, hold +20.42 ps
                              FF: setup +173.12 ps, hold +2.40 ps
    clock_tree: FAIL          SS: clk insertion 534.09 ps, skew 66.51 ps; taps spread 10.02 ps; axil_clk
                              insertion 716.46 ps at u_axil_slave.bvalid (limit 715), skew 17.37 ps
                              FF: taps spread 20.74 ps (limit 25)

The flat session counts the port delays from the mean clock arrival over the top's own 1,820 registers (483.00 ps
at SS, 342.49 ps at FF), as the top's sign-off does; over all 43,585 register pins it would be 14.56 ps (SS) and
9.28 ps (FF) earlier. Every partition-to-top pair meets hold at FF (worst +11.58 ps, ``u_tile0`` into a warp
repeater). The one setup miss, traced in a scratch ``sta`` session with the same loader::

    510.02  u_core_reset_sync.sync_rst_n$_DFF_PN0_/CLK
   1172.23  wire296/Y (BUFx16f_ASAP7_75t_R), after eight cells of the top's reset distribution
   1392.44  u_tile3/input_hold_26310/Y, after seven BUFx2 input-hold cells inside tile 3
   1415.00  u_tile3/rst_n_q$_DFF_P_/D; required 1389.79 (clock 425.32 ps, 5% OCV): slack -25.22 ps

The top's sign-off times the same path through the tile's view and meets it. The pending rows ``flat_setup``,
``hold_buffers`` and ``clock_tree`` carry the figures; ``flat_hold`` came off.

Checks and CI
-------------

CI rehearsal on a clean clone at 5d203a8 (``env -i`` with a fresh HOME, ``THREADS=4``, beside the top's route): 7 of
7 steps passed, the longest ``top-function`` in 1,244 s. Again at eebd780 (``THREADS=8``): 7 of 7 passed in 1,143 s.
Later commits touch documents and records only.

Formal: ``tests/formal/run.sh blend103`` on the repaired RTL, bmc (40 steps) and pdr (unbounded) PASS, about
6,200 s in all.
