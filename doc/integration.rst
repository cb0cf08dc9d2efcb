Integration guide
=================

Gossan-ZFB reaches the SoC as one hard block, ``zfb_top``, on an L-shaped
outline whose bounding box is 493.074 by 339.12 um. The notch at its northeast
corner, above x = 295.812 um and y = 169.56 um, belongs to the ISP's
noise-reduction block. The block contains four search tiles (``zfb_tile``,
``u_tile0`` to ``u_tile3``) and one blend partition (``zfb_blend``,
``u_blend``), each hardened on M1 to M5, and the top's own logic, its H-tree
and buses on M6 and M7 and its power mesh on M8 and M9. This guide tells you
what you receive and what the SoC must provide around the block. Every port
and register is specified in :doc:`interface`.

The figures in this guide are from run 027, on the current RTL, unless a run is
named. In that run the tile ends in SIGNOFF PASS, the blend partition in
SIGNOFF OPEN on one input's setup at SS (-4.0 ps on ``warp0_tdata[8]``), and
the top in SIGNOFF OPEN, with only its levels check open on the blend's
verdict. The project's own checks miss flat setup at SS by 25.22 ps on the
top's core reset into ``u_tile3``, the top's hold-buffer share (10.06% against
10%) and the ``axil_clk`` insertion delay (716.46 ps against 715 ps). The
block is therefore not signed off, no view is released, and ``make handoff``
was not run on run 027.

Views
-----

``make handoff`` writes the views of every level into ``build/handoff/LEVEL``
(``HANDOFF=DIR`` names another folder), and ``make signoff`` runs it after
sign-off and the project's own checks. ``make handoff-tile``,
``handoff-blend`` and ``handoff-top`` write one level, and the top's target
writes the partitions' first, because the top's timing model is built on
theirs. The netlist and the parasitics are sign-off's, so a level stops
unless sign-off's record of its last run holds the hashes of the level's final
database and GDS and of the func and shift SDC that it delivers.

.. list-table::
   :header-rows: 1
   :widths: 24 50 16 10

   * - file
     - contents and use
     - target
     - run
   * - ``zfb_top/zfb_top.gds``
     - The assembled block for your stream-out. It has one top cell,
       ``zfb_top``, with the four ``zfb_tile`` layouts and the ``zfb_blend``
       layout placed under it (264 cells, 157.8 MB). The 16
       ``fakeram_256x128`` and 4 ``fakeram7_64x21`` cells inside the
       partitions are empty, because the kit's SRAMs come as LEF and Liberty
       only. You must replace them with the SRAM layouts.
     - ``handoff-top``
     - 020
   * - ``LEVEL/LEVEL.lef``
     - Abstract for floorplanning and routing, with the signal pins, the
       ``VDD`` and ``VSS`` pins, and obstructions over every layer that the
       level uses. A partition has its pins on M5 along its south edge and
       obstructions on M1 to M5. The top has its signal pins on M6 and M5,
       its supply pins on M1, M2, M8 and M9, and obstructions on M1 to M9 and
       Pad over the L, which leave the notch free.
     - ``handoff-tile``, ``handoff-blend``, ``handoff-top``
     - 020
   * - ``LEVEL/LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model of the level in the functional mode, one for each corner,
       written by OpenROAD's ``write_timing_model`` in a session of its own
       from sign-off's database and extraction.
     - ``handoff-tile``, ``handoff-blend``, ``handoff-top``
     - 020
   * - ``LEVEL/LEVEL.v``
     - Netlist with the scan chains, as sign-off exported it, without the
       filler and tap cells. Use it with the SPEF for timing, and for
       gate-level simulation and equivalence checks.
     - ``handoff-tile``, ``handoff-blend``, ``handoff-top``
     - 020
   * - ``LEVEL/LEVEL_ss.spef``, ``LEVEL_ff.spef``
     - Sign-off's extraction at the SS and FF corners. The kit has one set of
       extraction rules, so the two files are identical.
     - ``handoff-tile``, ``handoff-blend``, ``handoff-top``
     - 020
   * - ``LEVEL/constraints/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Sign-off SDC of the functional and the scan-shift mode, with the two
       files that they source, ``LEVEL.sdc`` and ``zfb_environment.sdc``.
     - ``handoff-tile``, ``handoff-blend``, ``handoff-top``
     - 020

LEVEL is ``zfb_tile``, ``zfb_blend`` or ``zfb_top``. The files of
``zfb_blend`` come from its run 019 layout.

Timing models
~~~~~~~~~~~~~

The models describe the functional mode, in which ``scan_en`` is held at 0,
so ``scan_en`` has no arcs. Time the shift mode from the netlists, the SPEF
and the shift SDC.

The models are written without the SDC's driving cells, because
``write_timing_model`` would count the delay of the driver of ``clk`` into
every arc. Your timer adds the delay of your own ``clk`` driver into the pin's
capacitance instead. Sign-off assumes a ``BUFx2_ASAP7_75t_R``, which at the
top's ``clk`` takes 26.9 ps at SS and 12.3 ps at FF (late, run 020). The arcs
carry no on-chip-variation derate (a session with the SDC's derates set to 1.0
wrote the same SS model of the blend partition), so apply your own derate to
them.

The top's model has no arcs on the AXI4-Lite ports except the combinational
ones from ``s_axil_awvalid`` and ``s_axil_wvalid`` to ``s_axil_awready`` and
``s_axil_wready``, and none on ``scan_in[11]``, ``scan_out[11]`` and
``scan_en``. ``axil_clk`` is made inside the block, and the model relates
arcs only to clocks at ports. Time those ports from the top's netlist and
SPEF with its SDC, or by the budgets below. ``m_flow_tdata[31:29]`` are tied
to 0 and have no arcs either.

The partitions' models differ from the views that the top's flow and its
sign-off read only by the arcs of ``scan_en`` (run 020).

Constraints
~~~~~~~~~~~

Read a level's SDC from that level's folder, because the mode files source
``constraints/LEVEL.sdc`` and ``constraints/zfb_environment.sdc`` by that
path. They also source ``/opt/signoff/sdc.tcl``, the sign-off tool's helper,
which is not part of the hand-off. Its ``at_mean_arrival CLOCK`` gives every
port delay the register nearest the mean clock arrival as its reference pin,
once the clock is propagated. Sign-off reads the SPEF, sources the helper and
sets ``::clock_tree_built`` to 1 before it reads the SDC. Without the helper,
replace ``[at_mean_arrival CLOCK]`` with ``-clock CLOCK``, then add the
level's mean arrival at that corner (the tables in this guide) to every input
delay and subtract it from every output delay, for ``-max`` and ``-min``
alike.

Clock
-----

``clk`` enters on the west edge on M6 at y = 163.600 um, in the middle of the
spine between ``axil_aresetn`` and ``rst_n``. Its period is 1.0 ns in the
functional mode and 10 ns in scan shift. The SDC drives it from a
``BUFx2_ASAP7_75t_R``, which gave the pin a slew of 59.5 ps at SS and 26.9 ps
at FF on its load of about 7.4 fF (run 020). Sign-off allows 30 ps of setup
and 10 ps of hold uncertainty on every clock, so jitter and skew of your clock
beyond that are not covered.

The H-tree carries ``clk`` along the spine to the taps of the five partitions
and of the top's own tree, in four stages of BUFx24 SLVT on 0.16 um wide M6
and M7. The taps see it 219.4 to 229.4 ps after the clock edge at SS and
149.9 to 170.7 ps at FF (``make check-clock-tree``, run 027).
``axil_clk`` is ``clk`` divided by two inside the block, and there is no
``axil_clk`` pin.

Every port budget counts from the mean arrival of its clock at the top's
registers, as sign-off measures it. You must clock the SoC flops that drive
and sample the block's ports with that latency:

==============  =======================================  ========  ========  ========
clock           ports                                    SS        TT        FF
==============  =======================================  ========  ========  ========
``clk``         streams, ``axil_phase``, scan chains     483.0 ps  390.0 ps  342.5 ps
                0 to 10
``axil_clk``    ``s_axil_*``, scan chain 11              656.6 ps  519.9 ps  449.0 ps
==============  =======================================  ========  ========  ========

These are run 027's figures from the top's sign-off. They count from the clock edge at the input of the driver
that the SDC puts at ``clk``, so they include that driver. The top's port
registers lie within 12.8 ps of the mean for ``clk`` at SS (sign-off's port
skew). Every picosecond by which your flops clock
earlier than these figures is taken from the hold margin of the block's
inputs and from the setup margin of its outputs. Every picosecond later is
taken from the setup margin of the inputs and the hold margin of the outputs.
A flop clocked at the ``clk`` pin would change the block's inputs about
600 ps before the block samples them.

Ports of the block
------------------

Each budget is the SDC's maximum and minimum delay outside the block, in
picoseconds from the mean arrival above. The minimum of 0 means that your
flops may change an input no earlier than the mean arrival, and that an
output changes no earlier than it. Every input, ``clk`` included, is driven by
a ``BUFx2_ASAP7_75t_R``, and every port is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 24 24

   * - ports
     - direction
     - clock
     - functional mode
     - scan shift
   * - ``s_wide_*`` and ``s_tele_*`` inputs
     - in
     - ``clk``
     - 400, 0
     - 3000, 0
   * - ``s_wide_tready``, ``s_tele_tready``
     - out
     - ``clk``
     - 450, 0
     - 3000, 0
   * - ``m_fused_*`` and ``m_flow_*`` outputs
     - out
     - ``clk``
     - 450, 0
     - 3000, 0
   * - ``m_fused_tready``, ``m_flow_tready``
     - in
     - ``clk``
     - 400, 0
     - 3000, 0
   * - ``axil_phase``
     - out
     - ``clk``
     - 450, 0
     - 3000, 0
   * - ``s_axil_*``
     - both
     - ``axil_clk``
     - 800, 0 each way
     - 3000, 0 each way
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - ``clk``
     - hold only, at 0
     - 3000, 0
   * - ``scan_in[11]``, ``scan_out[11]``
     - in, out
     - ``axil_clk``
     - hold only, at 0
     - 3000, 0
   * - ``scan_en``
     - in
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``axil_aresetn``
     - in
     - none
     - at most 1000 from the pin to every synchronizer, no hold check
     - as in the functional mode

In the functional mode the scan ports keep only their hold checks, because
``scan_in`` reaches only scan inputs that ``scan_en`` deselects and
``scan_out`` carries nothing that the chip reads outside test.

Partition budgets
-----------------

A boundary path between two partitions has the 1,000 ps period split into
300 ps in the source partition, 300 ps of route in the top with its repeater
register, 300 ps in the sink partition and 100 ps for the skew between levels
and the on-chip variation of the clock paths. Every partition port therefore
has 700 ps outside the partition each way in the functional mode. In scan
shift it has 4000 ps, the top's 3.0 ns at its pins and up to 1.0 ns across
the top.

The budgets count from the mean clock arrival at the partition's registers,
measured from its ``clk`` pin with a ``BUFx2_ASAP7_75t_R`` driving it:

===============  ========  ========  ========  ===================  ========
partition        SS        TT        FF        port registers       run
===============  ========  ========  ========  ===================  ========
``zfb_tile``     292.8 ps  229.4 ps  197.0 ps  within 13.1 ps       027
``zfb_blend``    277.7 ps  216.3 ps  185.0 ps  within 22.1 ps       027
===============  ========  ========  ========  ===================  ========

The partitions' SDC assumes that an input changes no earlier than 20 ps before
the mean arrival (input minimum -20 ps), which rests on the H-tree's taps
lying within 25 ps of each other at FF, as :doc:`plan`, section "Clock
budget", derives. An output holds until the mean arrival (output minimum
0 ps). Each partition's clock is ``clk`` alone, with the same uncertainty,
derates, drivers and loads as the top and a 10% derate on its SRAMs.

``zfb_tile``, budgets as maximum and minimum in picoseconds:

.. list-table::
   :header-rows: 1
   :widths: 34 8 28 15 15

   * - ports
     - direction
     - other end in the top
     - functional mode
     - scan shift
   * - ``tele_tdata``, ``tele_tvalid``, ``tele_tuser``, ``tele_tlast``,
       and the same ``wide_*`` ports
     - in
     - stream splitter
     - 700, -20
     - 4000, -20
   * - ``tele_tready``, ``wide_tready``
     - out
     - stream splitter
     - 700, 0
     - 4000, 0
   * - ``flow_tdata``, ``flow_tvalid``, ``flow_tuser``
     - out
     - repeater to ``u_blend``
     - 700, 0
     - 4000, 0
   * - ``rflow_tdata``, ``rflow_tvalid``
     - in
     - repeater from ``u_blend``
     - 700, -20
     - 4000, -20
   * - ``warp_tdata``, ``warp_tvalid``, ``warp_tuser``, ``warp_tlast``
     - out
     - repeater to ``u_blend``
     - 700, 0
     - 4000, 0
   * - ``warp_tready``
     - in
     - repeater from ``u_blend``
     - 700, -20
     - 4000, -20
   * - ``cfg_bands``, ``cfg_take``
     - in
     - configuration shadow set
     - 700, -20
     - 4000, -20
   * - ``stat_band``
     - out
     - TILE_BAND registers
     - 700, 0
     - 4000, 0
   * - ``rst_n``
     - in
     - core reset synchronizer
     - 700, -20
     - 4000, -20
   * - ``scan_in[1:0]``
     - in
     - ``scan_in[2k+1:2k]`` of tile ``k``
     - 700, -20
     - 4000, -20
   * - ``scan_out[1:0]``
     - out
     - ``scan_out[2k+1:2k]``
     - 700, 0
     - 4000, 0
   * - ``scan_en``
     - in
     - ``scan_en`` pin
     - held at 0
     - held at 1

``zfb_blend``, with ``k`` from 0 to 3:

.. list-table::
   :header-rows: 1
   :widths: 34 8 28 15 15

   * - ports
     - direction
     - other end in the top
     - functional mode
     - scan shift
   * - ``flow<k>_tdata``, ``flow<k>_tvalid``, ``flow<k>_tuser``
     - in
     - repeater from ``u_tile<k>``
     - 700, -20
     - 4000, -20
   * - ``rflow<k>_tdata``, ``rflow<k>_tvalid``
     - out
     - repeater to ``u_tile<k>``
     - 700, 0
     - 4000, 0
   * - ``warp<k>_tdata``, ``warp<k>_tvalid``, ``warp<k>_tuser``,
       ``warp<k>_tlast``
     - in
     - repeater from ``u_tile<k>``
     - 700, -20
     - 4000, -20
   * - ``warp<k>_tready``
     - out
     - repeater to ``u_tile<k>``
     - 700, 0
     - 4000, 0
   * - ``fused_*`` and ``fw_*`` outputs
     - out
     - output stage
     - 700, 0
     - 4000, 0
   * - ``fused_tready``, ``fw_tready``
     - in
     - output stage
     - 700, -20
     - 4000, -20
   * - ``cfg_bands``, ``cfg_occ_step``, ``cfg_conf_offset``,
       ``cfg_conf_gain``, ``cfg_take``
     - in
     - configuration shadow set
     - 700, -20
     - 4000, -20
   * - ``stat_frames``
     - out
     - STATUS register
     - 700, 0
     - 4000, 0
   * - ``rst_n``
     - in
     - core reset synchronizer
     - 700, -20
     - 4000, -20
   * - ``scan_in[1:0]``
     - in
     - ``scan_in[9:8]``
     - 700, -20
     - 4000, -20
   * - ``scan_out[1:0]``
     - out
     - ``scan_out[9:8]``
     - 700, 0
     - 4000, 0
   * - ``scan_en``
     - in
     - ``scan_en`` pin
     - held at 0
     - held at 1

No port path of either partition starts or ends at an SRAM (checked in
OpenSTA at SS on run 020's tile and run 019's blend partition), so the
partitions' timing models do not rest on the SRAMs' Liberty.

Resets
------

``rst_n`` resets the core domain and ``axil_aresetn`` the AXI4-Lite domain.
Both are active low, may be asserted at any time, asynchronously, and are
released through synchronizers on ``clk`` inside the block. The SDC bounds
each reset's path from its pin to every synchronizer to 1.0 ns and checks no
hold on it, so you may drive the resets from any clock or from none. Every
other flop resets synchronously, so ``clk`` must run while a reset is low and
after its release. The core leaves reset at the second rising edge of ``clk``
after ``rst_n`` rises, or one edge later when the synchronizer resolves late.
The first rising edge of ``axil_clk`` comes at the fourth rising edge of
``clk`` after ``axil_aresetn`` rises, or one edge later when the synchronizer
resolves late, and the first AXI4-Lite transfer can be taken at the third
rising edge of ``axil_clk``.

At power-up, start ``clk`` with both resets low. Release ``axil_aresetn``
first and write the settings before the first start of frame, because the
first frame after a core reset loads the registers as they stand, and a frame
that starts before the AXI4-Lite domain has left its reset would load
registers that have not been cleared. ``rst_n`` can be released at any time.

A reset of one domain alone leaves the other running, as :doc:`interface`
specifies. Keep the read clients running across a core reset. The block
pairs the two streams again by their frame numbers, so each client must send
the two-bit frame number with its start of frame, and both clients must give
one scene the same number. When the core leaves reset, the wide stream's next
start of frame must be at most one frame ahead of the tele stream's, and the
tele stream's at most two frames ahead of the wide stream's. Farther apart,
the block pairs frames that are a multiple of four scenes apart and keeps that
pairing until the next core reset.

AXI4-Lite and ``axil_phase``
----------------------------

The AXI4-Lite slave runs on ``axil_clk``, which the block divides from
``clk``. Clock your master on ``clk``, with the ``axil_clk`` latency above,
and let it drive and sample the ``s_axil_*`` ports only at the end of a cycle
in which ``axil_phase`` is 1. Those are exactly the ``clk`` edges that
coincide with a rising edge of ``axil_clk``. Between your master's registers
and the ``s_axil_*`` ports you can then time two ``clk`` periods for setup
and keep the hold check at the launching edge (a multicycle path of 2 for
setup and 1 for hold), because the master moves only on those edges.
The budgets are 800 ps each way against the mean arrival of ``axil_clk``.

``axil_phase`` is registered on ``clk`` and sampled by your logic on every
``clk`` edge, with a 450 ps budget. It is 0 while ``axil_clk`` is stopped
during ``axil_aresetn``. The restart of ``axil_clk`` depends on how its
synchronizer resolves (Resets, above), so find the edges from ``axil_phase``
and never by counting cycles from a reset.

``s_axil_awready`` and ``s_axil_wready`` depend combinationally on
``s_axil_awvalid`` and ``s_axil_wvalid``, because a write is taken when both
the address and the data are present. Of the 2 ns of ``axil_clk``, the two
800 ps budgets leave 400 ps for that path through the block, on which run
020's sign-off had 87.8 ps to spare at SS.

Floorplan and pins
------------------

The notch keeps out everything of the block on every layer, power included.
The top's database carries a placement blockage over it and obstructions on
every routing and cut layer from V0 to Pad. In the GDS no shape lies in the
notch except the die-area rectangle (layer 235/0), which covers the whole
bounding box, and the notch's placement-blockage rectangle (layer 31/0), which
the stream-out writes for a layer that the kit's layer map does not name and
no mask uses (checked with KLayout on run 020's GDS). The LEF obstructions
are cut back to the L, and no bump lies over the notch. The M9 straps stand
9 nm past the die's south and north edges, at y = -0.009 um and
y = 339.129 um, in the GDS and in the LEF's ``VDD`` and ``VSS`` pins.

Every signal pin lies on the west or the south edge, at the pin centers of
run 020's abstract:

=======  ======================  ======  ==================================================
edge     span, um                layer   ports
=======  ======================  ======  ==================================================
west     y 80.912 to 87.952      M6      ``scan_out[11:0]``
west     y 88.592 to 95.632      M6      ``scan_in[11:0]``
west     y 96.272 to 118.672     M6      ``s_axil_r*``
west     y 119.312 to 127.632    M6      ``s_axil_ar*``
west     y 128.272 to 157.072    M6      ``s_wide_*``
west     y 162.960 to 164.880    M6      ``axil_aresetn``, ``clk``, ``rst_n``, ``scan_en``
west     y 170.192 to 198.992    M6      ``s_tele_*``
west     y 199.632 to 207.952    M6      ``s_axil_aw*``
west     y 208.592 to 210.512    M6      ``s_axil_b*``
west     y 211.152 to 234.832    M6      ``s_axil_w*``
west     y 235.472               M6      ``axil_phase``
south    x 158.940 to 163.068    M5      ``m_fused_*``
south    x 163.164 to 166.428    M5      ``m_flow_*``
=======  ======================  ======  ==================================================

The west pins are 0.64 um apart, the south pins 0.096 um. The inputs, the
AXI4-Lite ports, the resets and scan lie along ``u_tile0`` and ``u_tile1``
around the spine, and the outputs leave below the channel between ``u_tile1``
and ``u_tile2``.

Power
-----

The block's grid is fed only at the SoC bumps, 16 um pads on a 50 um grid for
each rail. ``VDD`` pads are centered at x = 25 + 50i um and y = 25 + 50j um,
``VSS`` pads half a pitch away at x = 50 + 50i um and y = 50 + 50j um, and
the pads whose centers lie over the notch are left out, so there are 54
``VDD`` and 42 ``VSS`` pads. Sign-off feeds each pad at the points where the
M9 straps pass under it, 1,080 for ``VDD`` and 630 for ``VSS``, as
``signoff/zfb_top.bumps.toml`` lists them (written by ``make top-bumps`` from
the top's floorplan). Your bump plan must place the pads there, or the drop
figures below do not hold.

The static drop limit of 3% per rail is shared out between the levels,
because their drops add: 2.5% for the top and 0.5% for each partition, with
the SRAMs at 4 mW for each 256x128 and 1 mW for each 64x21.

=============  ======  =====================  =====================  ========
level          limit   ``VDD``                ``VSS``                run
=============  ======  =====================  =====================  ========
``zfb_top``    2.5%    1.84% (12.9 mV)        1.91% (13.4 mV)        020
``zfb_tile``   0.5%    0.426% (2.98 mV)       0.351% (2.45 mV)       020
``zfb_blend``  0.5%    0.355% (2.48 mV)       0.331% (2.32 mV)       019
=============  ======  =====================  =====================  ========

With the worst points of the top and a tile added, the drop is at most 2.27%
on ``VDD`` and 2.26% on ``VSS`` against 3% (runs 019 and 020). Sign-off's
power of the block on the bench's workload at TT is 248.5 mW (run 020), which
counts each tile at the 52.6 mW of its own run (run 020) and the blend
partition at 31.45 mW (run 019). These power and drop figures are estimates,
because the SRAMs' power is the specification's figure and not a characterized
one.

Scan
----

The block has twelve chains, shifted at 100 MHz with ``scan_en`` at 1:

==============  ===============  ==============  ==================
chain bits      level            clock           flops (run 027)
==============  ===============  ==============  ==================
``2k+1:2k``     ``u_tile<k>``    ``clk``         4,406 each
``9:8``         ``u_blend``      ``clk``         3,249 and 3,248
``10``          top              ``clk``         1,809
``11``          top              ``axil_clk``    62
==============  ===============  ==============  ==================

In shift the divider keeps running, so chain 11 moves one bit every two
``clk`` cycles. With ``scan_en`` at 1 every flop takes its scan input and
every clock gate is open. Hold ``scan_en`` at 0 in functional operation. The
five reset synchronizers and the divider's three registers are not on a
chain, because shifting through them would reset a domain or stop
``axil_clk``. Every chain was shifted end to end through the final netlists
with 0 bits wrong (``make check-scan``, run 027). The capture cycle is timed
by the functional mode. No test patterns or fault coverage figures are
delivered.

Each ``scan_out`` bit is gated with ``scan_en``, so it is 0 in functional
operation, and none is unknown after reset in the four-state netlist run (run
027). Before the gate, ``scan_out[11]`` was unknown for four cycles after both
resets were released (run 020), because its last flop has a synchronous reset
on ``axil_clk``, which stands still while the core reset is low.

Feather nodes
-------------

The block feathers the fusion weight between nodes on each block's last pixel
(row 7, column 7), half a block down and right of the block centers. This is
a deliberate deviation from feathering between block centers, which would
need the next band's weights and so a band of warped pixels, about 164 kbit
that the macros cannot hold. The weight stays causal and continuous across
block and stripe edges. The flow-and-weight word carries each block's own
weight, so a chroma path that feathers it must place its nodes the same way
to match the luma.

Estimates
---------

The SRAMs' Liberty has only a typical view. Sign-off times the SRAMs from it
at SS and FF with a 10% derate each way, so every figure of a path that starts
or ends at an SRAM is an estimate, and so is a worst slack over paths that
include them. In this guide that is the flat hold at FF of the assembly,
+2.40 ps (run 027). The tile's worst hold at FF, +2.4 ps (run 027), is an
estimate too where it ends at an SRAM pin. The power and drop figures are estimates
for the reason given under Power. The clock latencies, the port budgets, the
top's sign-off slack and the partitions' timing models do not rest on the SRAM
model.

What was not checked
--------------------

- None of the views was read into a chip-level flow. The timing models were
  not compared with a timing run on the netlists and the SPEF, and the LEF
  was not placed in a chip floorplan.
- The SPEF at SS and FF are one extraction, so no spread of the wires' RC
  between corners is modelled.
- Sign-off's DRC judged 340 of the top's 1,700 windows, with 0 judged
  markers (run 027), and took the SRAMs as their LEF pins. LVS traced the GDS's metal and
  vias to the cells' pins, because the kit has no LVS deck, and did not look
  inside the partitions at the top. The kit has no antenna rules.
- ``make handoff`` compares the func and shift SDC with sign-off's record,
  but sign-off records no hash of the files that they source. The committed
  partition SDC gives an input minimum of -20 ps, which run 027's sign-off
  used; the views of runs 019 to 021 were written with -15 ps. To write the views of
  an earlier run, give the constraints folder of its commit as
  ``HANDOFF_CONSTRAINTS``.
- The block is not signed off (run 027): the blend partition misses setup
  at SS by 4.0 ps on ``warp0_tdata[8]``, flat setup at SS misses by 25.22 ps
  on the top's core reset into ``u_tile3``, the top's hold buffers are 10.06%
  of its cell area and ``axil_clk`` reaches ``u_axil_slave.bvalid`` 1.46 ps
  after its 715 ps limit.
