Run 025: every frame's settings travel with the frame, and every level laid out again
======================================================================================

This session started on a new machine with an empty build folder. The RTL changed at every level (below), so every
level was built again from the committed files: the partitions through ``make -k -j 2 stage-tile-eco
stage-blend-eco`` at 39c2a14 (tile on 10 threads, the Makefile's new ``TILE_THREADS``, blend on 4), then the top.

The fault
---------

``zfb_top_config`` kept one shadow set, and every wide start-of-frame take overwrote it. The tile's SAD array took
its band count at the frame's first pass, each blend lane its OCC_STEP, CONF_OFFSET and CONF_GAIN at the stripe's
first flow word of the frame, and the blend's block order the frame height at each stripe's first block of the
frame, each from the shadow set as it stood then. A 2-band frame is 16 rows, which the 22-row caches hold whole
while the SAD arrays still work on the frame before, so the next frame can be taken before every stage has reached
the short frame: the stages then read the next frame's settings and height.

The bench's new run ``frame_settings`` (five frames of 4, 2, 4, 2 and 4 bands; frames 0 to 2 differ only in height,
frames 3 and 4 in their weight and occlusion settings, frame 3's gain 0) holds the tele stream at row 4 of each
2-band frame until the next frame's commit is taken, and both outputs over the last block of the frame before, so
that three frames are in flight. Every fused beat and flow-and-weight word is compared with the model, with tuser
on each frame's first beat and word, and STATUS counts the frames at the end. On the RTL before the repair
(715a461, Verilator, scratch)::

    ERROR frame_settings cycle 26674: m_flow frame 1 band 1 stripe 0 column 0 (block column 0), word 128 of the
      frame: expected 008000e5 user 0, seen 00800065 user 0

Band 1 of the 2-band frame was matched against rows below the frame. A first version of the run with three frames
of other weights (4, 2, 4 bands) failed on the old RTL with the next frame's weight in the 2-band frame (block
column 1: ``04581f61`` for ``04501f61``); the five-frame run replaced it and a second three-frame run, because
sign-off takes at most 12 bench runs. With both inputs at full rate and only the outputs paced, the tiles and the
lanes reached the 2-band frame before the next take at 40 lanes, and only the STATUS count was wrong (2 for 3), so
the run holds the tele stream.

The repair
----------

The top raises ``cfg_take`` for one cycle after each wide start of frame that the splitter takes, in the first
cycle in which ``cfg_*`` hold that frame's settings. Each partition registers ``cfg_*`` and ``cfg_take`` and writes
the settings into a four-entry queue (``rtl/zfb_frame_settings.sv``); the SAD array, each blend lane and the block
order read it with pointers of their own and step at their own first block of a frame (interface, section
"Configuration and commits"). A simulation assertion fails on a take into a full queue and on a stage that starts
a frame not yet taken; a scratch bench of the queue alone (Icarus) showed both firing, on five takes without a
step (``frame settings: take into a full queue``) and on a step before any take.

On the repaired RTL, ``signoff run signoff/zfb_top.toml --only lock,design,bench``: design 14 of 14, bench 15 of 15
(12 runs; ``frame_settings`` passes at cycle 74,750), workload 2000 fused pixels per 1,000 cycles. The tile's
and the blend's unit benches and the top's unit bench pass on it.

The partitions' input-hold budget
---------------------------------

The partitions' SDC set ``input_hold`` to -15 ps from taps within 20 ps of each other at FF, where run 024's tree
spread 23.02 ps at FF, which the clock-tree check did not judge. The budget now assumes 25 ps at FF (-20 ps, plan,
section "Clock budget"), and the clock-tree check fails when the built tree spreads more than that at FF (the
specification's 20 ps stays at SS).

The top's AXI4-Lite hold repair
-------------------------------

``flow/zfb_top/axil_hold.tcl`` ran ``repair_timing -hold`` without the flow's dont-use list, and so took HB4xp67
(54.6 ps at FF, 134.5 ps at SS in run 024) for the port-to-port path from ``s_axil_awvalid``, which then missed
setup at SS. It now sets the list before the repair.

Layout
------

Stage times (``build/stamps/times.txt``): blend-place 435 s, blend-cts 321 s, blend-route 14,356 s on 4 threads
(13 detailed-route passes: 13,840, 2,622, 1,978, 358, 173, 103, 18, 10, 4, 4, 3, 3 and 0 violations; run 022 took
4,483 s), blend-final 219 s, blend-eco 248 s; tile-place 543 s, tile-cts 642 s (setup +20.6 ps at SS, hold +8.6 ps
at FF after the repair, 754 input hold cells), tile-route started at 03:37 on 10 threads. The tile's detailed route
ended pass 0 after about 83 minutes with 18,213 violations, pass 1 after about 95 minutes with 2,593 and pass 2 with 1,788 (run 022:
30 and 47 minutes on 8 threads), and was still running when this session ended, so the tile and the top were not
built on the repaired RTL. The CI rehearsal ran beside it on 4 threads for part of that time.

The blend's threshold ECO (``6_vt_eco.log``)::

    eco: routed base: slow setup -22.1/-121.3 hold 29.4/0.0, fast setup 115.9/0.0 hold -1.2/-1.2 (WNS/TNS ps)
    eco: round 4, 0 swaps: slow setup -8.3/-8.6 hold 24.8/0.0, fast setup 119.2/0.0 hold -1.3/-1.3 (WNS/TNS ps)
    eco: hold round 0, 3 swaps: slow setup -8.3/-8.6 hold 24.8/0.0, fast setup 119.2/0.0 hold 1.1/0.0 (WNS/TNS ps)

``signoff run signoff/zfb_blend.toml -j 3 --record`` (2,214 s)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.008033 ns (at least 0), warp0_tdata[8] to
            g_lane[0].u_warp_buffer.arrive_data[8]$_DFF_P_/D; 1 of 13167 endpoints miss, by 0.008033 ns in all
    SIGNOFF FAIL zfb_blend (not signed off): 27 passed; failed: slack

Every other check passes, among them the bench (15 items, the new run included), gate-level simulation, coverage,
mutants, equivalence, LVS, DRC and IR drop. The failing path, read in a scratch session on the ECO'd database
(SS, extracted)::

    700.0  997.8 v input external delay
     28.2 1026.0 v warp0_tdata[8] (in)
     32.2 1058.2 v input_hold_11234898/Y (BUFx2_ASAP7_75t_SL)
     24.3 1082.4 v input_hold_6754450/Y (BUFx2_ASAP7_75t_SL)
    104.9 1187.3 v input_hold_2133988/Y (HB4xp67_ASAP7_75t_SL)
     45.8 1233.1 v input221/Y (BUFx2_ASAP7_75t_SL)
    271.3 1271.3   clock network delay (propagated), at the register
                -8.0   slack (VIOLATED)

The register clocks 26.5 ps before the partition's mean arrival at SS, and the input stage's hold repair for the
new -20 ps input minimum (four rounds, 1,879 input hold cells at the clock-tree stage) gave this input an HB4xp67
of 104.9 ps at SS. The miss stands in ``signoff/pending``. Its mend (a smaller last cell on such inputs, or a
register clocked nearer the mean) was not tried in this run.

Figures, blend, run 025: setup -8.0 ps at SS, hold +1.0 ps at FF, cell area 5,530.2 um2 (run 022: 5,356.4),
power 32.27 mW, 33,439 cells at synthesis. Picture: ``runs/pictures/zfb_blend_routed.png`` (``make
blend-route-picture``).

Not run in this session: the tile's route to its end, the tile's and the top's sign-off on the repaired RTL, and
the project's own checks (``make checks``), whose changed parts (the flat session's reference, the divider's pad
cells in the hold-buffer count, the tap spread at FF) were shown only on small hand-made inputs.

CI rehearsal on a clean clone at ff345b0 (empty HOME, THREADS=4, beside the routes): 7 of 7 steps passed in
3,870 s.
