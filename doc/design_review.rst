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

Clock budget review
-------------------

Run 020 missed the insertion delay (727.43 ps at SS) and the skew through the
hierarchy (303.82 ps), so the clock budget in :doc:`plan` was revised and read
once more against the requirements and the plan alone, by reading and
arithmetic. The plan carries every fix below. A figure that only the next run
can give was taken from run 021.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - A tile's own sinks spread over about 122 ps after routing (580.98 to
       703.52 ps in ``u_tile0`` at SS in run 020), wider than an 80 ps
       window, and the SRAM clock pins were not among the sinks that the tree
       was balanced over. A tree built to a target at its port registers
       alone leaves its latest register far behind that target (398 ps
       behind the tap of ``u_tile2`` in run 020), which breaks the insertion
       limit and, against a port register on another tap, the skew limit.
     - serious
     - Every level's tree is balanced over all of its sinks, SRAM clock pins
       with the registers. The common target T is the slowest level's
       balanced mean latency, at most 360 ps, and every sink lies within
       40 ps of T after routing.
     - The clock-tree check (``make check-clock-tree``) at SS and FF, over
       every register and SRAM clock pin of every level, with each level's
       earliest and latest sinks and its window against T. Run 020: 727.43 ps
       of insertion and 303.82 ps of skew at SS, both missed. Run 021:
       insertion delay 563.83 ps and skew 76.38 ps at SS, both met.
   * - C2
     - The revised budget did not name the reference edge of the port
       budgets. Counted from the ``clk`` port, a top output register clocked
       at about 490 ps, plus its clock-to-output and the pin, misses the
       520 ps that a 450 ps output delay leaves on every output, and a 0 ps
       minimum input delay fails hold at the input registers.
     - serious
     - Port budgets at every level count from the mean clock arrival at that
       level's port registers, as the project's constraints already do, and
       :doc:`integration` gives the SoC that latency at SS and FF.
     - Sign-off timing of the top at SS and FF with those constraints (run
       020: setup +13.6 ps at SS, hold +5.0 ps at FF). The ``clk`` latency at
       the port registers in :doc:`integration` (run 020: 595.8 ps at SS,
       411.0 ps at FF), and for run 021 501.3 ps at SS and 358.4 ps at FF
       (the top's sign-off).
   * - C3
     - With fewer and faster H-tree stages, near taps padded with wire and
       far taps fed through buffers drift apart at FF, where buffers speed up
       and wire does not. Run 020's taps spread over 7.4 ps at SS and 18.6 ps
       at FF. The partitions' minimum input budgets assume taps within about
       5 ps, so a boundary hold path can pass at each level and fail flat.
     - serious
     - A near tap takes the same number of buffer stages as the far taps
       where it can, and the remainder in wire. The spread is held within
       20 ps at SS and 25 ps at FF, and the partitions' minimum budgets are
       derived from the FF figure.
     - The tap report (``make top-taps``) at SS and FF (run 020: 7.4 ps and
       18.6 ps; run 021, clock-tree check: 10.86 ps and 16.47 ps). The partitions' minimum input delay, now -20 ps from the
       mean arrival for a 25 ps spread at FF (-15 ps for 20 ps in runs 021 to
       024; the tile of run 020 and the blend of run 019 were signed off with
       0 ps), and partition hold at FF
       with it (run 021: the tile +1.8 ps, the blend +4.0 ps). Flat hold at FF by partition pair
       (``make check-flat-timing``, run 020: worst +0.33 ps, from ``u_tile0``
       into a warp repeater of the top; run 021: -5.13 ps from ``u_tile0`` and
       -4.41 ps from ``u_tile1`` into the warp repeaters, missed).
   * - C4
     - Leaving the divider's register out of the ``clk`` skew would ease the
       requirement. In run 020 it was clocked early so that the ``axil_clk``
       registers would line up with the ``clk`` ones, at 423.61 ps at SS,
       about 157 ps ahead of every other ``clk`` sink. The requirement
       already allows the other arrangement, with the ``axil_clk`` registers
       up to 715 ps.
     - serious
     - The divider's registers are ``clk`` sinks inside the common window.
       The ``axil_clk`` registers arrive later, by the divider's
       clock-to-output, its buffer and their own tree, within 715 ps. That
       offset is budgeted, and both directions of the ``clk`` and
       ``axil_clk`` crossings are timed and hold-fixed with it.
     - The clock-tree check, with the divider's registers among the ``clk``
       sinks and ``axil_clk`` judged at 715 ps (run 020: the divider's
       ``toggle`` register the earliest ``clk`` sink at 423.61 ps, ``axil_clk``
       at 657.49 ps at SS and its latest register 233.88 ps behind the
       divider, where the budget leaves 115 ps). Sign-off timing of the
       crossings at SS and FF in the top's sign-off. Run 021: ``axil_clk``
       insertion delay 690.28 ps at SS, met, with its registers up to 202.84 ps
       behind the divider.
   * - C5
     - Fixing hold in the sink partition's input stage and never by buffers
       in the top leaves no place to fix the paths that end in the top: tile
       flow words into the spine's repeaters, the blend's fused and
       flow-and-weight words into the output registers, and status words
       into the top.
     - minor
     - Hold is fixed at the level that owns the capturing register, the top
       included, beside the register in the spine or the channels.
     - Flat hold at FF by partition pair (``make check-flat-timing``, run
       020: ``u_tile0`` to the top +0.33 ps, ``u_blend`` to the top +7.17 ps)
       and the top's hold-buffer share (``make check-hold-buffers``, run 020:
       7.96% against 10%). Run 021: flat hold at FF -8.05 ps on 54 endpoints,
       all from the tiles into the top, where the top's repair times the
       partitions by their views (missed), and the top's share 9.53%.
