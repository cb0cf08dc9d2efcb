Design review
=============

The plan was reviewed before any design work by reading and arithmetic alone,
against the requirements. Each finding below came with a failing case. The
plan and this project's documents carry every fix. The last column names the
bench run (``+test=NAME`` of the top-level bench) or the flow run that shows
the fix working. A run that has not passed yet is listed in the README's open
items.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The tele writer lowered ready only when its two-word buffer was full.
       With ready and data registered at the tile edge and in the top, three
       to five beats are still in flight when it fills, so a word of the next
       row is lost in every band. The warp and fused handshakes have the same
       loop.
     - serious
     - Four-word writer buffers that lower ready while fewer than two words
       are free, and a receive buffer as deep as the ready loop on every
       registered stream crossing.
     - ``backpressure``: long random stalls on both outputs with full-rate
       inputs, compared pixel for pixel, with an overflow assertion on every
       buffer.
   * - R2
     - No port carried the divided clock or its phase, and the divider
       restarts two or three core cycles after ``axil_aresetn`` is released,
       so a master could sample 1 ns off ``axil_clk``.
     - serious
     - Output ``axil_phase``, registered on ``clk``, 1 in the core cycle that
       ends with a rising edge of ``axil_clk``, budgeted at 450 ps.
     - ``axil_reset``: the bench's master moves only on the edges that
       ``axil_phase`` marks, so a phase error fails its transfers.
   * - R3
     - ``bvalid`` and ``rvalid`` are registers on ``axil_clk``, which stops in
       reset, so a response pending at reset stayed valid through it.
     - serious
     - Both are gated low by the AXI4-Lite reset, as the readies are.
     - ``axil_reset``: reset with a read and a write response pending, every
       AXI4-Lite valid and ready low during it, and an access in the first
       cycle after it.
   * - R4
     - One configuration copy at start of frame let the last band of a frame
       run with the next frame's settings, because frames overlap in the
       pipeline.
     - serious
     - The splitter loads a shadow set at start of frame, and every stage takes
       it at its own first block of a frame.
     - ``two_frames``: two back-to-back frames with different settings, both
       compared with the model.
   * - R5
     - In lockstep tiles, the left neighbor of a stripe's column 0 is not
       computed in time, and the up-right neighbor of column 31 has been
       overwritten before it is read.
     - serious
     - Each stripe's left edge is treated as an image edge, and each stripe
       keeps the previous band's column-0 entry in a register for the stripe
       on its left.
     - ``seams``: flow that changes across columns 256, 512 and 768, compared
       bit for bit.
   * - R6
     - Feathering between block centers of the current, left, up and up-left
       blocks covers only a quarter of each block and jumps by 0.5625 at block
       edges. True center feathering needs about 164 kbit of band buffer.
     - serious
     - Feather nodes at each block's last pixel, which is causal and
       continuous. The half-block offset is stated in the specification and
       the README.
     - The model's continuity self-check, and every bench run that compares
       fused pixels.
   * - R7
     - With one band per wide bank, the bank is released only after the band's
       last warp, and at 80 lanes the rate falls to 3.85 to 3.97 pixels per
       cycle.
     - serious at 80 lanes
     - Wide rows rotate across both banks like the tele rows (11 slots of 22
       words a bank).
     - ``workload``, which prints ``fused_px_per_kcycle``.
   * - R8
     - On a flat patch every cost is 0, so the confidence ratio is 0/0 and the
       parabola denominator is 0, and a best offset on the range edge has no
       outer neighbor.
     - minor
     - Confidence 0 when the second-best cost is 0, and refinement 0 when the
       denominator is 0 or the best offset lies on the range edge.
     - ``flat_clip`` and ``range_edges``.
   * - R9
     - With every level inside its own budget, the flow path from tile 3 to
       the blend partition still failed by about 90 ps, because the split used
       the whole period.
     - serious
     - One latency target at the port registers of every partition (320 ps,
       within 15 ps), and a split of 300 ps in the source, 300 ps of top route
       and 300 ps in the sink, with 100 ps kept for skew and clock OCV between
       levels. Hold at FF is fixed in the sink's input stage.
     - Flat timing of the assembly at SS and FF with extracted parasitics,
       boundary paths listed by partition pair.
   * - R10
     - One source point per bump read 2.2 to 2.5% of drop against the top's
       2.0% share.
     - serious
     - Feed points along the M9 straps under each 16 um pad, and a split of
       2.5% for the top and 0.5% for each partition.
     - ``signoff`` ir at every level with the bump map as power sources.
   * - R11
     - The tap distances in the plan were wrong (tiles 0 and 1 about 67 um
       from the port, tile 3 about 355 um), and buffer padding that matches
       at SS opens about 18 ps of spread at FF.
     - serious
     - A common trunk to a branch point at mid-spine, and short branches
       padded with wire.
     - H-tree tap-arrival report at SS and FF.
   * - R12
     - About 225 input pins do not fit on the 12 um spine's west edge, and 440
       bus signals cross the spine against about 187 M6 tracks.
     - minor
     - Pins spread along the west edges of tiles 0 and 1, and buses routed
       over the partitions on M6 and M7.
     - Top global route with no overflow, and the pin-side check of the
       floorplan script.
   * - R13
     - The stream ready and valid outputs are registers with a synchronous
       reset, so a transfer could complete in the first cycle of an
       asynchronously asserted ``rst_n``.
     - minor
     - They are gated by the reset synchronizer's output, which asserts at
       once.
     - ``core_reset``: every stream handshake low from the first cycle of the
       reset.

Second review
-------------

A second reading of the plan and the requirements gave five more cases. Each
was worked through the plan as it stood, and each held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The wide cache can hold 14 rows of the next frame while a slower tele
       client still sends the current one. A core reset at that moment drops
       both frames, and each stream then waits for its next start of frame,
       which is the next frame for tele and the one after it for wide. Every
       later pair of frames is fused one frame apart, and nothing in the
       streams shows it.
     - serious
     - ``s_wide_tuser`` and ``s_tele_tuser`` carry a two-bit frame number with
       the start of frame. After a core reset, both streams hold at a start
       of frame, and the stream that is behind discards frames until the
       numbers match.
     - ``pairing``: a core reset with wide in frame 2 and tele in frame 1.
   * - S2
     - With tile 0's column 31 at weight 0 and tile 1's column 0 at full
       weight, the fused image steps by the whole weight at column 256,
       because column 0 treats its left side as an image edge. The dx step
       between the two blocks is never tested, so an object edge on a stripe
       boundary is not flagged as occluded.
     - serious
     - Each stripe keeps the next stripe's column-0 rdx and weights (this band
       and the previous one). Column 31 tests the dx step to the right and
       ramps to the held weight by its last pixel, which makes the weight
       continuous across the stripe edge.
     - ``seams``, and the model's seam continuity self-check.
   * - S3
     - If ``axil_phase`` were cleared by ``rst_n``, a master that advances only
       on ``axil_phase`` would freeze during a core reset while the AXI4-Lite
       slave went on, and a write response could be taken and lost.
     - serious
     - ``axil_phase`` follows the divider only and is not reset by ``rst_n``.
       AXI4-Lite transfers go on during a core reset.
     - ``core_reset``: an AXI4-Lite write response held across a core reset.
   * - S4
     - A start of frame between two related register writes ran a frame with
       one new and one old setting, and after ``axil_aresetn`` alone the next
       frame could silently take the defaults.
     - serious
     - A COMMIT register. A start of frame loads the shadow set only while a
       commit is pending, and an AXI4-Lite reset clears a pending commit. The
       first frame after a core reset loads the registers, because the core
       reset has cleared the shadow set.
     - ``two_frames`` and ``axil_reset``.
   * - S5
     - The port budgets did not say how the outside clock relates to the
       block's insertion delay of about 460 ps, so a SoC flop clocked at the
       ``clk`` port would change our inputs 400 ps before our capture edge.
     - serious
     - Port budgets count from the mean clock arrival at the port registers,
       as sign-off times them, and the integration notes require the SoC to
       clock its flops at these ports with that latency, giving the figure at
       SS and FF.
     - Sign-off timing at SS and FF, and :doc:`integration`.

Findings from the layout runs
-----------------------------

These came from the project's own layout runs, not from a review of the plan.
Each names the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - With an input hold budget of -30 ps (an input may change 30 ps before
       the partition's mean clock arrival), the blend's south-edge input
       registers had no window between setup at SS and hold at FF: their
       clock wires are long, so they clock at the mean at SS but 30 ps after
       it at FF, and the hold cells take about twice as long at SS as at FF.
       The routed blend missed setup by 28.2 ps at SS and hold by 16.7 ps at
       FF in sign-off (run 011).
     - serious
     - Every partition input comes from a register of the top, which clocks
       at most 20 ps before the partition's mean arrival (one latency target
       within 15 ps at every level, taps within 5 ps; 7 ps before at FF in
       run 008), with at least 20 ps of clock-to-output at FF. The partition
       input hold budget is therefore 0 ps from the mean arrival, as the
       partitions' sign-off port budgets already state.
     - Partition sign-off at FF, and the flat timing of the assembly at FF,
       which times the real launch.
   * - L2
     - The top's partition grid had a halo of 0.54 um north and south, two
       rail pitches, so its edges fell on the spine channel's outermost ground
       rails, and the grid generator stopped the channel's ground straps short
       of them. Those rails fed the top's cells along the spine over M1 and M2
       from 8 and 110 vias instead of 228, and the top's ground drop reached
       8.69% at the west edge (run 015).
     - serious
     - The halo's north and south edges lie between two rails (0.405 um).
     - Static IR drop in the top's sign-off (run 016).
   * - L3
     - Sign-off feeds a partition along its M5 pin straps, 5.4 um apart for
       each supply, so the drop of 0.96 to 1.10% (limit 0.5%) lies in the
       M1 and M2 rails and the M2 to M5 via stacks between them: rows that end
       at an SRAM halo run 4.5 um past the last strap, and each 64x21 SRAM of
       the blend is crossed by one strap of each supply (run 015).
     - serious
     - M5 straps 2.7 um apart for each supply in the partitions, which an
       analysis of the final placements with the run's powers puts at 0.44%
       and 0.34%. The partitions must be placed and routed again with it,
       and the top after them, which did not fit in run 016.
     - Static IR drop in the partitions' sign-off.
