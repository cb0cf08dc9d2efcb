Run 016: the top rebuilt with a repeated H-tree, a stronger mesh and the partitions' final views
=================================================================================================

The top was taken again from synthesis to its ECO'd GDS (``make top-place
top-bumps top-cts top-route top-final top-eco``, 8 threads) on the partitions'
views written from their ECO'd final databases of run 014, one corner a
session. Run 015's top had been built on earlier views, which failed its macros
and LVS checks. The partitions themselves were not touched.

Changes
-------

H-tree (flow/zfb_top/htree.tcl). In run 013 one BUFx12f drove each of the
246 um trunk and the 168 um arms, which left 462 ps of slew at the arm buffers
and taps at about 335 ps. The trunk is now cut into five segments and each arm
into three by BUFx12f repeaters, none longer than 60 um. A tap buffer takes its
clock from the arm segment where it stands, so a near tap that is padded with
wire out along its arm passes the same repeaters as the far taps up to there.
Tap buffers are BUFx12f. The taps are balanced at SS with clock wires estimated
at 24 ohm/um and 0.22 fF/um, the figures that the routed H-tree's nets of run 015
extracted at (trunk 5,911 ohm and 58.4 fF over 246 um), instead of the
platform's M6 figure.

Stage delays at SS on the clock tree's database with those wires (a probe, not
committed): about 23 ps in the root, 28 to 31 ps a repeater stage (20 ps of
buffer, 8 to 10 ps of wire), 20 ps in the tap buffer. A buffer's own delay
dominates, so longer segments would gain little (about 6%).

Top RTL. The flow-and-weight repeater no longer registers ``fw_tdata[31:29]``,
which the blend drives 0; the top ties ``m_flow_tdata[31:29]`` to 0. Run 015
failed ``constrained`` on those three registers' D pins.

Scan. ``SCAN_CHAIN_END_RESET`` ends each of the top's chains on the flop with a
synchronous reset nearest to its end (``g_stripe[3].u_tele_repeater.out_valid``
on ``clk``, ``u_axil_slave.s_axil_rdata[24]`` on ``axil_clk``), so that
``scan_out[10]`` and ``[11]`` are known after reset.

Grid (flow/zfb_top/pdn.tcl, finding L2 in the design review). The partition
grid's halo was 0.54 um north and south, and its edges fell on the spine
channel's outer ground rails, whose straps the grid generator then stopped short:
those rails fed the top's cells along the spine over M1 and M2 from 8 and 110
vias, and the ground drop reached 8.69% at the west edge in run 015. The halo is
now 0.405 um, between two rails. The M8 and M9 straps are 1.5 um wide and 5 um
apart for each supply (were 1.2 and 1.6 um, 10 um apart), because the
partitions' current reaches the mesh along their 0.12 um M5 pin straps and the
M5 run to the nearest M8 strap carried 22 mV at tile 3. An analysis of run 015's
network with the sign-off check's own solver (not committed) put the drop of a
similar grid at about 2.1 to 2.3%, against 3.52 and 8.69%. The top's own M5 to
M8 stacks are held to three cuts a side, and the partitions' to six rows: the
first global route with full stacks under every M8 strap came eight gcells one
M6 track short over the partitions (a derate of 5% instead of 10% changed
nothing)::

    M6             1543113         74103            4.80%             1 /  0 /  8
    [ERROR GRT-0116] Global routing finished with congestion.

With six rows it routed with no overflow::

    Total          7727256        325126            4.21%             0 /  0 /  0

Hold repair at the clock tree (flow/zfb_top/cts_finish.tcl). With both corners
loaded, axil_clk's paths read false hold misses of up to 176 ps at FF, and the
repair spent itself on them. It now runs with axil_clk's hold paths cut and
restores them afterwards.

Sign-off configuration. The top's IR check gave the blend instance 0 W in run
015, while it took the tiles' power from their own runs; the blend's own figure
(31.532 mW, run 015) is now named in signoff/zfb_top.toml.

Partitions' gate-level runs. Sign-off's gate-level check was run again on both
partitions with the current RTL (``--only gatesim``, own output folders). Seed 1
no longer fails: the last check of ``zfb_blend_order`` that did not wait for the
reset now does. Every remaining miss is seed 2 at cycle 4::

    fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR workload cycle 4:
      AXI4-Lite handshake high during axil_aresetn: awready 0 wready 0 arready 1 bvalid 0 rvalid 0

The bench around a partition is the top's RTL with ``axil_aresetn`` low from
time 0 and its registers started at random values. The AXI4-Lite reset
synchronizer starts at 1 and its clear sees no edge, and the divided clock stops
once the run synchronizer clears the divider, so the slave's reset stays high
for about 13 ns. The tool gives its netlist cells' asynchronous clears a
power-on event, which is why the top's own gate-level runs pass 22 of 22, but
not this RTL; in silicon the clear is level-sensitive. Both rows now start with
``tool:``. The four-state bench stands in: it now also counts cycles in which
an AXI4-Lite handshake output is high or unknown during ``axil_aresetn``, and
fails on a copy of the RTL whose ``arready`` ignores the reset (2 misses).

Global route and detailed route
-------------------------------

Global routing took 12 minutes with no overflow; detailed routing ended with 0
violations after 59 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 5546.     (first pass)
    [INFO DRT-0199]   Number of violations = 0.

The clock tree on estimated wires
---------------------------------

========  ====================  =========================  ======================
corner    taps, htree.tcl       taps, tap report           timing, one corner a
          (24 ohm/um)           (platform's M6, M7)        session
========  ====================  =========================  ======================
SS        275.0-286.5 ps, 11.5  236.5-247.2 ps, 10.8       setup +67.7, hold -77.4
FF        193.3-204.3 ps, 10.9  154.5-171.0 ps, 16.5       setup +201.7, hold -84.2
========  ====================  =========================  ======================

The hold miss is one path, from the divider's ``toggle`` register to its
``phase`` register. ``toggle`` is clocked from the third pad buffer of the own
tree's root, about 160 ps before the own leaves, so that the registers on
``axil_clk`` arrive with the own port registers. The clock tree's repair gave
up on that path in this placement (``RSZ-0066``, -102.9 ps left) and repaired it
in the previous one with the same script (583 hold buffers, 0 left). A hold-pad
pass that inserts a buffer in front of each missing pin was tried on this
database (not committed): with both corners loaded it found 616 pins, where the
single-corner sessions find two, so it was left out.

The routed top
--------------

The ECO's tap balance (``make top-eco``) read the routed taps 32.1 ps apart at
SS and 27.5 ps at FF, and slowed tile 3's tap buffer twice (SLVT to LVT to RVT)::

    eco: tap spread 32.1 ps at slow, 27.5 ps at fast
    eco: tap spread 24.0 ps at slow, 24.3 ps at fast
    eco: 88 slew violations mended, 31 left

The tap report on the ECO'd database and its extraction
(runs/reports/htree_taps_SS.txt, _FF.txt):

=====  ======================  ==========================================
tap    SS ps (run 015 / 016)   FF ps (run 015 / 016)
=====  ======================  ==========================================
tile 0 339.3 / 319.9           - / 228.8
tile 1 339.4 / 320.2           - / 229.1
tile 2 326.5 / 296.3           - / 214.6
tile 3 334.6 / 296.1           - / 204.9
blend  328.0 / 307.2           - / 222.2
top    342.3 / 317.7           - / 225.8
spread 15.8 / 24.0             28.2 / 24.3
=====  ======================  ==========================================

The taps came out 24 ps earlier than in run 015, but the west arm (tiles 0 and
1) now arrives about 24 ps after the east arm, where the estimate had them
within 3 ps. Both arms have three segments of 56 um. The cause was not traced
in this run; the first place to look is the west arm's last segment, which
also carries the wire out to the blend partition's tap buffer at its end, and
the own tap. Tile 2's tap sees 94 ps of slew at SS behind its 208 um wire pad.

Sign-off of the top
-------------------

``signoff run signoff/zfb_top.toml -j 12 --record`` on the ECO'd final
database. Passed: placement, size, structure, design, equivalence, parasitics,
bench (14 of 14), macros (the views match now), power, coverage, clocks,
exceptions, constrained (the three repeater registers are gone), sdc, gate-level
runs (22 of 22), rtl, corners, routing (0 violations, opens and shorts),
mutants (28 of 30, 19 of 20 in control). Misses::

    fail slew/func/SS: 31 pins over; worst _07971_/A2 0.3836 ns (at most 0.32), _07596_/Y 0.3773 ns
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[11]
    fail hold/func/SS: -0.077994 ns (at least 0), u_clock_divider.toggle$_DFF_PN0_/QN to
      u_clock_divider.phase$_DFF_PN0_/D; 1 of 4652 endpoints miss
    fail hold/func/FF: -0.085759 ns (at least 0), same path; 87 of 4652 endpoints miss, by 0.4029 ns in all
    fail static/u_blend.fw_tdata: matches no crossing that an earlier entry has not taken
    fail drop/VDD: 2.9761 % (at most 2.5), 20.8 mV at u_tile0 (77.172, 248.4)
    fail drop/VSS: 3.0433 % (at most 2.5), 21.3 mV at u_tile1 (76.98, 78.843)

The run ended in 78 minutes::

    SIGNOFF FAIL zfb_top (not signed off): 21 passed; failed: crossings, macros, lvs, constrained;
      open: ir, slack, electrical, levels

Macros, LVS and constrained failed only on their pending rows, under which
nothing failed any more ("nothing fails under the pending row ...: remove the
row"); the rows were removed. DRC passed on the deck's 340 windows (of 1,700;
136,371 markers lie in 18 rules that stock blocks break too, which the check
does not judge), the first full DRC verdict of the top. LVS traced every
connection of the top's metal and vias to the cells' and the partitions' pins.
The levels check reads the partitions' run 015 reports as changed since,
because rtl/zfb_blend_order.sv and rtl/zfb_top.sv changed after them.

Setup is +101.7 ps at SS, +172.2 ps at TT and +209.6 ps at FF. The crossing
entry for the blend's reserved ``fw_tdata`` bits no longer matched anything,
since the top no longer reads them; it was removed, and
``--only lvs,crossings,levels,grid`` into its own folder (build/probe_top_lvs)
then passed crossings (5 of 5) and grid (7 of 7). No full run was made with
the corrected configuration and pending list. The drop halved on VSS (8.69 to 3.04%) and fell
from 3.52 to 2.98% on VDD, with the blend's 31.5 mW now counted, but stays over
2.5%: the rest lies in the partitions' own M5 pin straps and in the M5 to M8
stacks, which are held to six rows of cuts for routing.

Project checks
--------------

==========================  ==============================================  ==========================
check                       run 016                                         run 015
==========================  ==============================================  ==========================
flat timing, SS             setup -20.38 ps (3), hold -77.99 ps (3)         setup -146.55 (5), hold -39.37 (344)
flat timing, FF             setup +204.81 ps, hold -85.76 ps (199)          setup +74.71, hold -67.57 (616)
taps (clock-tree check)     26.25 ps at SS, 26.11 ps at FF                  14.23 ps at SS
insertion delay, clk        679.81 ps at SS                                 710.8 ps
insertion delay, axil_clk   679.22 ps at SS                                 711.0 ps
skew through the hierarchy  238.81 ps at SS, 189.04 ps at FF                245.8, 188.5 ps
SLVT share, top             17.47% (assembly 10.58%)                        14.97% (10.50%)
hold buffers, top           4.40% (assembly 8.19%)                          4.57% (8.19%)
utilization, top            65.94% (the L 45.18%)                           65.96% (45.20%)
scan shift                  12 chains, 0 bits wrong                         the same
four-state reset, netlists  scan_out[8] and [11] unknown                    scan_out[8], [10], [11]
==========================  ==============================================  ==========================

Of the 199 hold misses at FF in the flat timing, 103 are boundary paths from
tiles 1 and 2 and the blend to the top's repeaters, none worse than -10.2 ps.
``scan_out[10]`` is now known after reset. ``scan_out[11]`` is not: its chain
ends on ``u_axil_slave.s_axil_rdata[24]``, a ``$_SDFFCE_`` register whose reset
waits for its enable. flow/common/scan_stitch.tcl now takes only ``$_SDFF_``
and ``$_SDFFE_`` registers (checked on the top's placement in a probe session:
the chain then ends on ``u_axil_slave.bvalid``), and it buffers the top's
scan inputs (``SCAN_IN_BUFFERED``) for the ``port_buffers`` miss. Neither came
before this run's placement, so neither is in its database.

Not done in this run: the partitions were not placed or routed again (their
grid with M5 straps 2.7 um apart is finding L3); the hold miss on the divider
stays; the top's own views and the hand-off folder were not written again.
