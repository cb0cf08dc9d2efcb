Run 022: every level rebuilt from the committed files, and the top's fixes for run 021's misses
==============================================================================================

This session started on a new machine with an empty build folder, so every level was built again from the
committed files: the partitions through ``make`` (``make -k -j 2 stage-tile-eco stage-blend-eco`` at 1a2ecf9, the
stages' own thread counts, tile 8 and blend 4), each partition's sign-off once its build had ended, and the top by
hand, stage by stage, as below. It is not a clean ``make signoff``: that does not fit a session here (see "Stage
times").

Top fixes for run 021's sign-off misses
---------------------------------------

``electrical`` (port_buffers). ``flow/zfb_top/scan_stitch.tcl`` sources the common stitching and then puts a
BUFx2 behind each ``scan_out`` gate, so that a buffer drives each scan port. The top's placement log::

    scan: scan_out_gate_0 drives scan_out_buffer_0, which drives scan_out[10]
    scan: scan_out_gate_1 drives scan_out_buffer_1, which drives scan_out[11]

``routing`` and ``lvs`` (shorts between the H-tree and the routed ECO's nets). With ``ECO_REROUTE_NDR`` (the top
sets ``^clk_(htree|tap)_``), ``flow/common/route_eco.tcl`` routes the H-tree's ten non-default-rule nets again with
the nets that the ECO changes, so that the router knows their 0.16 um rule, and runs the router's checker
(``drt::check_drc``) on the whole top before and after; a base marker on one of those nets sends the signal nets
in it to the router too. The ECO of this run's top::

    route_eco: 579 cells new, resized or moved; 1162 nets to route again
    route_eco: base: the router's checker gives 85 markers, 0 of them on the 10 nets with a non-default rule
    route_eco: 0 routing violations after the ECO
    route_eco: routed: the router's checker gives 90 markers, 0 of them on the 10 nets with a non-default rule

Sign-off's ``routing`` check found nothing (its only failed item asks to remove the pending row).

Flat hold at FF. The top's routed ECO repairs hold to 15 ps, the top's ``HOLD_SLACK_MARGIN``, in place of 5 ps:
run 021's flow read +3.1 ps at FF on the views where the flat assembly read -8.05 ps.

``macros`` (the blend's LEF). The abstract writer's ``-bloat_occupied_layers`` gives every layer one obstruction
over the box of all the block's shapes. On this build's blend that box runs from x = 0.355 to 95.927 um, with the
M2 wires to the pins, while the GDS draws LVT only over 1.08 to 95.31 um and SLVT over 1.188 to 95.202 um
(KLayout, layers 98/0 and 97/0). ``flow/common/write_abstract.tcl`` now gives each implant layer the outline of
the cells that draw it, which matches those extents. Sign-off read this check differently than run 021's note
said, see "Top sign-off".

Partitions
----------

Both partitions repeated run 021 to the picosecond (the same commits of their inputs, the same thread counts).

``signoff run signoff/zfb_blend.toml -j 3 --record`` (1,299 s)::

    SIGNOFF PASS zfb_blend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +9.1 ps, hold +4.0 ps, drop 0.355%, cell area 5,356.4 um2, 31.46 mW, coverage 99.43% and 99.40%, mutants
30 of 30 and 18 of 20 in control (90%).

``signoff run signoff/zfb_tile.toml -j 4 --record`` (1,691 s)::

    SIGNOFF PASS zfb_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup +12.6 ps, hold +1.8 ps, drop 0.330%, DRC 0, cell area 7,881.0 um2, 54.62 mW, coverage 100% and 99.76%,
mutants 29 of 30 and 18 of 20 in control.

The tile's detailed route took 2 h 56 min on 8 threads (20 CPU hours), in seven passes::

    pass   violations after   elapsed
    0      16,791             30 min
    1       2,477             47 min
    2       1,560             34 min
    3          76             20 min
    4-6    13, 13, 0          45 min together

The last markers were metal spacing and shorts on M2 and M3 between the clock balance buffers' nets
(``clk_balance_*``) and signal or supply wires. The route of run 018 took 55 minutes on another machine.

The top, built on early views
-----------------------------

To let the top run beside the tile's route, its placement, tree and route were run on views written from both
partitions' global-route databases (wires estimated), and its final report and ECOs on the final views, as a
trial (committed as a make path in 9e5dda8 and taken out again in this run's last flow commit):

=======================  ==============  ====================================================
stage                    time            reading
=======================  ==============  ====================================================
placement                322 s
clock tree               335 s           taps 200.0 to 204.2 ps at SS, as in run 021
route, 6 threads         6,063 s         taps 203.5 to 206.4 ps at SS on the global route;
                                         detailed route 51 passes to 0 violations
final report             180 s
routed ECO and threshold 2,187 s         base on the final views: setup -66.1 ps at SS,
ECO, 11 threads                          hold -44.9 ps at FF (TNS -6,866 ps), 579 hold cells;
                                         after the threshold ECO setup -37.3 ps, hold -7.7 ps,
                                         taps 59.9 ps apart at SS, 35.3 ps after its balance
=======================  ==============  ====================================================

On the final views the taps, which the tree had balanced on the early ones, came 59.9 ps apart, and hold at the
boundaries missed by up to 44.9 ps. The early-view path is therefore not kept: the top builds on the final
views only, as before.

Top sign-off
------------

``signoff run signoff/zfb_top.toml -j 12 --record`` on that top (1:58 to 3:00)::

    FAIL  slack        41 of 42 items passed
            fail output_setup/func/SS: -0.037286 ns (at least 0), s_axil_awvalid to s_axil_wready; 2 of 111
            endpoints miss, by 0.05641 ns in all
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _10578_/A 0.337 ns (at most 0.32), _10584_/A 0.3203 ns
    OPEN  macros       9 of 11 items passed
            fail lef/zfb_tile: 11 differences from the LEF that the layout was made with: the obstructions on
            LVTN, the obstructions on LVTP, ... (the same for lef/zfb_blend)
    OPEN  lvs          6 of 7 items passed
            fail shorts: 1 shorts: _01824_ to g_stripe[0].u_rflow_repeater.in_data[2]
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row zfb_top:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row zfb_top:drc: remove the row
    SIGNOFF FAIL zfb_top (not signed off): 23 passed; failed: routing, drc, slack; open: macros, lvs, electrical

What changed against run 021:

- The H-tree shorts are gone: ``routing`` and ``drc`` (340 of 1,700 windows) find nothing, and failed only
  on their stale pending rows, which are now removed.
- ``port_buffers`` passes; ``electrical`` now fails on two slew pins of this route.
- ``macros`` compares each partition's LEF in the views with the LEF in the top's database, the one the top was
  built with. Here those were the early views', so every obstruction layer differs. This is also the likely
  reading of run 021's blend failure, whose top was built on an earlier LEF of the blend than sign-off was
  given; the implant change above is kept, since it makes the implant obstructions match the GDS.
- The LVS short lies in the GDS and not in the database, which the router's checker and sign-off's routing
  check read clean; it is probably a partition's own wire near its pins that the early obstructions left open
  to the top's router (not traced).
- ``slack``: s_axil_awvalid to s_axil_wready misses by 37.3 ps at SS. The path runs through ``hold3366``, an
  HB4xp67 of 128 ps at SS that the clock-tree stage's AXI4-Lite hold repair put on the input's stem for its
  path to a register at FF; in run 021 the same top tree read +10.0 ps.
- Hold +6.7 ps at FF, drop 1.98%, coverage 99.87% and 99.43%, mutants 29 of 30 and 19 of 20, cell area
  1,584.0 um2 (run 021: 1,435.8; the 579 hold cells of the routed ECO).

The layout picture of this top is runs/pictures/zfb_top_overview_022.png.

The top on the final views
--------------------------

After the trial, the top was placed and given its tree again on the final views (``make top-place``,
``make top-cts``, 4 threads): the tree stage read the partition taps at 198.0 to 199.7 ps at SS (1.7 ps) and
132.2 to 134.5 ps at FF, setup +2.0 ps at SS and hold -4.6 ps at FF after its repair. Its route and ECOs were
running when this record was written. Its global route read the taps 197.8 to 252.2 ps at SS (54.4 ps) and
224.3 to 252.1 ps (27.7 ps) after the tap balance, with the H-tree's west arm on 69.5 um of M6 and M7 for a
168.5 um span and the trunk on 220.6 um for 123.7 um (grt_repair.tcl's report): the global router took part of
the arms off the clock layers, which the early-view route of the same tree had not done (185.2 and 181.8 um).

Its route stage ended with 0 violations after 5,679 s on 6 threads, and its final report took 215 s. The
routed ECO's first readings on this base (the final views throughout)::

    route_eco: routed base: slow setup 13.0/0.0 hold 12.4/0.0, fast setup 136.3/0.0 hold -56.9/-8386.8 (WNS/TNS ps),
      28 slew violations
    route_eco: after hold repair: slow setup 13.0/0.0 hold 36.6/0.0, fast setup 136.3/0.0 hold -7.2/-7.2 (WNS/TNS ps),
      27 slew violations
    route_eco: 757 cells new, resized or moved; 1511 nets to route again
    route_eco: base: the router's checker gives 2307 markers, 0 of them on the 10 nets with a non-default rule

Setup met at SS here (the AXI4-Lite path of the trial was not the worst), but hold at FF missed by 56.9 ps
before repair, worse than the trial, with the taps 27.7 ps apart after the global route's balance. The ECO's
detailed route was still running at the session's end; this top was not signed off.

Own checks
----------

``make checks CHECK_THREADS=8`` on the sign-off outputs of this run (the top being the early-view trial):

- SLVT: tile 12.47%, blend 12.33%, top 14.63%, assembly 12.54% (PASS).
- Hold buffers: tile 9.79%, blend 5.39%, top 14.74%, assembly 9.38% (FAIL at the top: 579 HB4xp67 of the
  routed ECO).
- Utilization: tile 56.16%, blend 63.61%, top 66.08%, the L 46.15% (PASS).
- Scan shift: all twelve chains, 0 bits wrong, through the top's new port buffers (PASS).
- Flat timing: setup -37.29 ps at SS (4 endpoints), hold +11.63 ps at SS and -46.67 ps at FF on 185 endpoints;
  every partition-to-top pair meets hold at FF (worst +0.23 ps, u_tile0 into a warp repeater; run 021:
  -8.05 ps), so the misses lie elsewhere; the worst path was not traced (FAIL).
- Clock tree (FAIL): taps 31.00 ps apart at SS and 42.59 ps at FF, ``clk`` insertion 653.88 ps and skew
  142.26 ps at SS, ``axil_clk`` insertion 805.86 ps, all over their limits; the trial's H-tree was balanced on
  the early views.
- Four-state reset run on the RTL and the netlists: 0 of 25 outputs unknown (PASS).

Stage times
-----------

From ``build/stamps/times.txt`` (start, seconds)::

    tile-place     21:39  380      blend-place   21:39  294
    tile-cts       21:46  371      blend-cts     21:44  214
    tile-route     21:52  11,659   blend-route   21:48  4,483
    tile-final     01:06  149      blend-final   23:02  132
    tile-eco       01:09  423      blend-eco     23:05  149
    signoff tile   01:16  1,691    signoff blend 23:08  1,299

A clean ``make signoff`` serializes the tile's route (3 h 14 min), the top's build on the final views (run 021: about
3 h 40 min), the top's sign-off (70 minutes) and the checks (41 minutes): about 9 hours here, more than a session.
