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

The layout of this run was still running when this part of the record was written.
