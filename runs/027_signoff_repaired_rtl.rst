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
