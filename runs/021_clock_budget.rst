Run 021: every level's clock tree rebuilt to the clock budget
=============================================================

Run 020 signed off every level and missed two clock targets at SS: 727.43 ps of
insertion at u_tile2's latest register against 600, and 303.82 ps of skew
through the hierarchy against 100. This run rebuilds the clock trees of the
three levels from their placed databases to the budget of the plan (doc/plan.rst,
"Clock budget"), fixes the four-state miss on ``scan_out[11]``, and makes the
flow's two-corner sessions time the divided clock as sign-off does. The
partitions start again from clock tree synthesis on their run 020 placements,
the top from placement (its scan stitching changed).

Partition trees
---------------

Cause. The tile's registers behind clock gates whose subtree had no buffer came
up to 70 ps after those whose subtree had two (tile alone, run 020 database,
own scratch session at SS): 287.3 to 357.9 ps on the clock tree's estimate and
274.4 to 388.4 ps routed. Two BUFx24 at the root put its port registers at
the 320 ps target, so the latest register came 417 ps after its tap.

Fix. ``flow/common/clock_balance.tcl``, sourced by ``cts_finish.tcl`` after the
macros are hung on the register tree, delays every early leaf (a leaf buffer, a
clock gate or a macro's buffer) by a BUFx2 SLVT ahead of its clock input, round
by round, until every leaf lies within ``CLOCK_BALANCE_WINDOW`` (20 ps) of the
latest at SS. The tile's root is no longer padded: it is the slowest level and
sets the common target. The blend is padded to it (``CLOCK_LATENCY_TARGET =
301``).

The first balanced tile tree met 22.2 ps at SS on the placement's estimate
(295.8 to 317.9 ps), but its global route read hold at -128.1 ps on 1,853 scan
links, and the route was stopped. One net of the clock gates' own tree,
``clknet_2_3_0_clk``, ran from one BUFx24 to nine loads over 86 x 56 um (the
same net broke the slew limit in runs 019 and 020)::

    placement estimate:  66.2   180.6 ^ clkbuf_leaf_33_clk/Y (BUFx24_ASAP7_75t_SL)
    global route:       182.0   299.3 ^ clkbuf_leaf_33_clk/Y (BUFx24_ASAP7_75t_SL)

The tree builder clusters clock gates by up to four within 168 um unless told
otherwise. Three settings were tried in a scratch session (registers only, from
the clk port at SS):

======================================================  ===================  ===================
clock gate clustering                                   placement estimate   global route
======================================================  ===================  ===================
as before                                               191.7-237.6 (45.9)   199.6-294.7 (95.1)
groups of 4 within 40 um                                56.4 spread          84.1 spread
pairs within 25 um, a buffer every 60 um of trunk       175.6-223.6 (48.1)   192.6-237.1 (44.4)
======================================================  ===================  ===================

The last is in the tile's ``CTS_ARGS``. With it and the balance (1,500 buffers):

==========================  =========================  ===================
tile, flow estimate at SS   port registers             every register
==========================  =========================  ===================
run 020, padded root        315.9 (307.8-325.4)        287.3-357.9 (70.7)
run 021, tree stage         303.6 (296.9-306.5)        290.9-311.9 (21.0)
run 021, global route       315.8 (mean)               not measured
==========================  =========================  ===================

At FF the run 021 tile tree spans 190.6 to 220.0 ps (29.4 ps). The tree stage's
repair gave 7,643 hold buffers and 738 input hold cells, 7.92% of cell area on
that database (own check), and ended at setup +25.9 ps (SS) and hold +8.8 ps
(FF). The blend's tree (141 balance buffers) spans 303.5 to 323.6 ps at SS,
port registers at 309.4 ps; its global route took one root buffer out to bring
the port registers from 319.8 ps back to the 301 ps target.

Port budgets. The partitions' minimum input delay rested on taps within about
5 ps, but run 020's taps spread 18.6 ps at FF. With the budget's 20 ps of tap
spread at SS and FF and 15 ps port windows, a source register clocks at most
35 ps before a partition's mean arrival, and with at least 20 ps of
clock-to-output (23 ps for the fastest SDFH at FF) an input changes no earlier
than 15 ps before it: the minimum input delay is now -15 ps at both partitions.

Top: H-tree, own tree and divider
---------------------------------

Cause. The H-tree reached its taps through nine BUFx12f stages about 50 um
apart on minimum-width M6 (the routed nets extract at about 24 ohm/um), which
took 300 ps of the 200 ps budget. M6 and M7 accept only the widths of their
width table (0.032, 0.16 um and up).

Fix. The tree's nets now carry a non-default rule of 0.16 um on M6 and M7 with
0.072 um spacing, BUFx24 SLVT repeaters stand every 170 um, and every tap
takes four stages (root, trunk repeater, branch and tap buffer). The taps are
timed at the wide wire's figures (5 ohm/um, 0.30 fF/um) and the own trees at
the minimum width's. On the run 020 views at CTS:

=======================================  ==================  ==================
H-tree                                   taps at SS          taps at FF
=======================================  ==================  ==================
repeaters every 130 um, all clock nets   295.5-301.2         n/a
timed at 24 ohm/um (tile2 and blend
padded with 168 and 129 um of wire)
every 130 um, taps at the wide figure    204.0-221.3 (17.3)  140.2-146.8 (6.6)
every 170 um, taps at the wide figure    198.1-199.7 (1.7)   132.2-134.5 (2.2)
=======================================  ==================  ==================

The own registers on ``clk`` are balanced as the partitions' are and padded to
the common target. The divider's register is now a ``clk`` sink inside the
window: its clock cells are SLVT and stand at the middle of the 64 ``axil_clk``
registers, and it takes its clock from the branch of its own tree that leads
the own port registers by at most 35 ps (30.7 ps one branch above its leaf, on
the estimates). On its leaf the ``axil_clk`` registers came 200.8 ps after the
own port registers.

Hold of the divided clock. With the divider in the window, the crossings into
``axil_clk`` need about 100 ps of data delay at FF. ``flow/zfb_top/axil_hold.tcl``
repairs them after the tree with the fast corner alone loaded; on the run 020
views it gave 35 endpoints 95 hold buffers, from -89.2 ps to +15.0 ps, and the
AXI4-Lite reset synchronizer's removal went from -67.0 to +44.5 ps.

Flow timing against sign-off
----------------------------

Cause (traced on run 020's top, runs/reports/flow_vs_signoff.txt). With both
corners loaded, OpenSTA times ``axil_clk`` with the fast corner's source latency
on every early path and the slow corner's on every late one, and drops the
common-path credit between ``clk`` and ``axil_clk`` (48.7 ps at SS, 32.6 ps at
FF). The flow's worst setup path at SS, ``s_axil_awvalid`` to
``s_axil_awready``, took a capture latency of 316.9 ps in place of 490.9 ps.
The SPEF was not the cause: the flow's is byte-identical to sign-off's but for
its date line.

Fix. ``flow/common/corner_timing.tcl`` sets each corner's own latency on
``axil_clk`` and gives the credit back as inter-clock uncertainty. The top's
tree stage and both ECO sessions source it; the ECO sessions also read the
constraints after the parasitics, as sign-off does.

=========================================  ========  ========  ========  ========
session, run 020 top                       SS setup  SS hold   FF setup  FF hold
=========================================  ========  ========  ========  ========
sign-off                                   +13.6     +29.1     +204.2    +5.0
threshold ECO as run in run 020            -86.2     +33.7     +3.6      +5.0
two corners, no correction                 -86.2     -145.2    +3.6      -196.0
two corners, corrected (the ECO's reading  +13.3     +29.1     +177.6    +5.0
in this run's flow)
=========================================  ========  ========  ========  ========

The tree stage on the run 020 views read slow setup -131.2 ps and fast hold
-351.4 ps after its repair before the correction, and +1.0 ps and -14.0 ps
(one endpoint) with it.

Four-state netlist run
----------------------

Cause: the top's ``axil_clk`` chain ends on a flop with a synchronous reset,
whose divided clock stands still in reset, so ``scan_out[11]`` stayed unknown
through reset. Fix: each of the top's ``scan_out`` bits is now driven by an
AND2 of its chain's last flop and ``scan_en`` (``SCAN_OUT_GATED``), so it is low in
the functional mode.

Results
-------

Blend. ``signoff run signoff/zfb_blend.toml -j 3 --record`` (33 minutes)::

    PASS  slack        36 of 36 items passed, 508 s
    PASS  drc          3 of 3 items passed, 1922 s
    PASS  mutants      2 of 2 items passed, 1991 s
    SIGNOFF PASS zfb_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +9.1 ps at SS (``warp0_tdata[12]`` into lane 0), hold +4.0 ps at FF
(``cfg_bands[7]``), sign-off's clock arrival 284.0 ps at SS with 23.1 ps of
skew and 12.9 ps of port skew, drop 0.355%, DRC 0, coverage 99.43% of lines and
99.40% of branches, mutants 30 of 30 and 18 of 20, cell area 5,356.4 um2.

Tile. The detailed route ran on 10 threads from the global route above and
took 5 h 44 min, about an hour a pass: 16,791 violations after the first
pass, 2,477, 1,560, 76, 13, then 0. The routed ECO had nothing to change (no
clock net over its slew limit, no pin to move) and stopped with an error, so
it now passes such a base on unchanged. The threshold ECO then left two clock
gates' SE pins at 320.9 ps against sign-off's 320 ps limit, on a scan enable
net of 80 loads whose BUFx5 SLVT driver has no faster twin::

    fail slew/func/SS: 2 pins over; worst u_line_window.g_loaded[4].g_group[1].u_gate.u_icg/SE
         0.3209 ns (at most 0.32)

Fix. The ECO now takes such a pin further: the driver's own driver to a
faster threshold (BUFx5 LVT to SLVT, 160.7 to 143.4 ps at its input, which
alone gave only 0.4 ps), then the net's loads that drive no clock to a slower
threshold, whose SE pins load the net less, each kept only where the worst
setup slack stays above the margin. It aims 2 ps inside the limit. 42 of the
80 loads moved, and the pin read 318.0 ps. Sign-off
(``signoff run signoff/zfb_tile.toml -j 4 --record``, 45 minutes)::

    PASS  electrical   13 of 13 items passed, 1110 s
    PASS  slack        36 of 36 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 2349 s
    SIGNOFF PASS zfb_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ====================  ====================
tile, sign-off                   run 020               run 021
===============================  ====================  ====================
setup (SS)                       +29.5 ps              +12.6 ps
hold (FF)                        +5.6 ps               +1.8 ps
clock arrival at port registers  n/a                   289.1 ps (SS), 195.1 ps (FF)
port skew                        n/a                   9.3 ps (SS), 10.7 ps (FF)
clock skew (sign-off's)          n/a                   53.8 ps
IR drop                          0.426% VDD            0.279% VDD, 0.330% VSS
DRC                              0 on 52 windows       0 on 52 windows
cell area                        7,675.2 um2           7,881.0 um2
power at TT                      52.6 mW               54.6 mW
mutants                          29 of 30, 18 of 20    29 of 30, 18 of 20
===============================  ====================  ====================

Top. Built on the tile's views written from its global-route database (wires
estimated from the placement) and the blend's final views, since the tile's
route was still running: the tree stage read the taps at 200.0 to 204.2 ps at
SS (4.3 ps) and 133.5 to 138.1 ps at FF on the estimates, setup +5.8 ps at SS
and hold -9.6 ps at FF (one endpoint) after its repair; the fast-corner session
for the divided clock mended 1 endpoint (-8.6 to +15.0 ps). The first global
route stopped with GRT-0228 (see the H-tree rule above); the second routed
without overflow, read the taps at 198.1 to 217.4 ps at SS and balanced them to
212.8 to 216.3 ps (3.5 ps; 10.8 ps at FF). The two padded tap nets (u_tile2 and
u_blend) routed below M6 at minimum width, which made them the latest. The
detailed route ended with 0 violations. 

Top, final views. The tile's views were written again from its ECO'd final
database (``make top-abstracts``), and the top's final report and ECOs ran on
them. The routed base read hold -16.2 ps at FF (221.1 ps TNS) and one slew
miss that no swap at the top can mend, 321.4 ps at the stripe-2 ready
repeater, 150 um from ``u_tile2``'s ``wide_tready``. The routed ECO now puts a
BUFx4f halfway along such a net (``ECO_SLEW_BUFFER``), then repairs hold with
buffers (51 cells, 102 nets routed again). Its first run left the slew
buffer's nets unrouted, because they changed before the global router's
incremental tracking began; the tracking now starts before the first edit.
The second took 36 minutes on 10 threads. The threshold ECO then balanced the
taps (``clkbuf_tap_u_tile2`` SLVT to RVT, ``clkbuf_tap_u_tile1`` SLVT to
LVT)::

    eco: tap spread 20.0 ps at slow, 22.3 ps at fast
    eco: tap spread 7.7 ps at slow, 15.4 ps at fast
    eco: hold round 0, 0 swaps: slow setup 10.0/0.0 hold 26.2/0.0, fast setup 159.8/0.0 hold 3.1/0.0 (WNS/TNS ps)

Top sign-off (``signoff run signoff/zfb_top.toml -j 12 --record``, 70
minutes, DRC 3,846 s) ends ``SIGNOFF FAIL zfb_top (not signed off): 24
passed; failed: macros, routing, drc, lvs, electrical``, with setup +10.0 ps
at SS, hold +5.0 ps at FF, drop 1.98%, coverage 99.87% and 99.43%, and
mutants 29 of 30 and 19 of 20 (top 29 is now caught):

- ``routing`` and ``lvs``: 15 shorts and 24 spacing markers on M6, each
  between an H-tree net (``clk_htree_trunk_1``, ``clk_htree_west``,
  ``clk_tap_top``, ``clk_tap_u_blend``) and a net that the routed ECO routed
  again, all but two of them its hold buffers' nets and the slew buffer's.
  The ECO's detailed route read 0 violations, so it did not see the H-tree's
  0.16 um wires, which the flow's first route drew under their non-default
  rule. The two other nets (``_04988_``, ``stat_frames[6]``) were not routed
  again, and whether the base route had them was not checked.
- ``drc``: two markers of M6.AUX.3 (M6 may not bend) at (169.68, 164.48)
  and (185.57, 165.22) um, beside the H-tree trunk where the ECO's nets run.
- ``electrical``: ``port_buffers`` finds ``scan_out[11]`` driven by its AND2
  gate with no buffer between it and the port (``scan_out[10]``'s gate
  drives a BUFx24). The gate is this run's fix for the four-state miss.
- ``macros``: the blend partition's LEF in the top's views gives its
  threshold-implant obstructions up to x = 95.927 um, while its GDS of run 021
  ends them at 95.789 um. The tile's LEF and GDS agree; why the blend's differ
  was not traced.

Own checks (``make checks CHECK_THREADS=8`` on every level's sign-off
outputs; a run before the top's sign-off ended, with the top's ECO'd final
database and the flow's SPEF, gave the same figures):

=======================================  =====================  =====================
check, run 021                           SS                     FF
=======================================  =====================  =====================
H-tree taps                              229.7 to 240.5 ps      163.0 to 179.5 ps
                                         (10.86 ps)             (16.47 ps)
insertion delay of ``clk``               563.83 ps (met)        409.78 ps
skew of ``clk``                          76.38 ps (met)         66.30 ps
divider ``toggle`` to ``axil_clk`` root  114.56 ps              n/a
insertion delay of ``axil_clk``          690.28 ps (met)        477.49 ps
flat setup                               +12.59 ps              +185.13 ps
flat hold                                +11.40 ps              -8.05 ps, 54 endpoints
SLVT share, assembly                     12.63%
hold buffers, assembly                   9.17% (tile 9.79%, top 9.53%)
four-state netlist run                   PASS
scan shift                               0 bits wrong on all 12 chains; the
                                         trace broke at the gated scan_out of
                                         chains 10 and 11 (the check is
                                         corrected, see below)
=======================================  =====================  =====================

The flat hold miss at FF is on ``u_tile0`` and ``u_tile1`` into the top's
warp repeaters (-5.1 and -4.4 ps per pair, 53 of the 54 endpoints). The
top's hold repair times the partitions by their views and read +3.1 ps on
these paths, about 8 ps above the flat figure; before the ECO the flat figure
was -23.5 ps. The scan-shift trace did not pass the AND2 that gates
``scan_out``; it now follows an AND2 whose other input is ``scan_en``
through buffers, reaches ``scan_out[11]``, and on a copy of the netlist with
that input tied to a data net it stops at chain 11 as before.



The tap report (``make top-taps``, runs/reports/htree_taps_SS.txt and
htree_taps_FF.txt) gives the taps at 217.7 to 225.4 ps at SS (7.7 ps) and
152.9 to 168.3 ps at FF (15.4 ps) at the tap buffers' loads; its own session
reads setup -17.8 ps at SS where sign-off reads +10.0 ps, which is not traced.

``make handoff`` wrote every view from run 021's sign-off outputs in the kept
build folder (14 minutes; the top's GDS 162.7 MB, each level's SPEF at SS and
FF, Liberty at SS, TT and FF, LEF, netlist and SDC). It was not run from a
clean clone. Not run in run 021: ``make signoff`` from a clean clone, which
needs more than a session here (the tile's detailed route alone took 5 h 44
min and 45 CPU hours, against 55 minutes on 8 threads in run 018; the cause
is not traced, and the tile shared the machine with the blend's and the top's
runs for part of it).

CI rehearsals (clean clone, empty HOME): 588fb7e with THREADS=3 passed 7 of 7,
and a7ec507 with THREADS=4 passed 7 of 7 in 1,109 s.
