Run 024: the H-tree shielded by blockages in the detailed routes, and hold buffers off the AXI4-Lite port paths
=============================================================================================================

The partitions of run 022 stand unchanged (``make stages``: every tile and blend stage unchanged). The top keeps run
023c's placement, clock tree and H-tree route (``top-cts`` unchanged); this run rebuilt its signal route, final
database and ECO with 14 threads (``make stage-top-eco TOP_ROUTE_THREADS=14 TOP_THREADS=14``; the Makefile pins 12,
so a plain ``make`` may route differently).

The shield: blockages in place of special nets
-----------------------------------------------

Run 023c's shield made the tree's nets special while the router ran and crashed the session after each route.
A small scratch design (the flow's gcd, its five clock nets given the tree's 0.16 um rule on M6 and M7 and routed
first, as ``htree_route.tcl`` does) gave the cause in one minute instead of forty: its first detailed route, with
the other nets set aside as special nets, died with signal 11 in ``dbITerm::setAccessPoint`` under
``drt::io::Writer::updateDbAccessPoints``, because the database still held the global route's access points on the
pins of nets that the router skipped. With the access points dropped before the route it wrote the database.

``flow/zfb_top/htree_shield.tcl`` now keeps the tree's nets regular: while the router runs, each tree net's wire is
detached, its pins are disconnected (their ``dont_touch`` marks lifted for that and set again after) and its global
route guides cleared, so that the router has nothing of it to route; every wire segment at its rule's width, every
via's shapes and every patch of the tree become routing blockages on their layers. After the route the blockages
go, and the nets get their pins and own wires back. Patches are read from the wire's encoding (opcode 14 and its
three operands), because the decoder's ``getRect`` takes output arguments that Tcl cannot pass.

Scratch trials on gcd, each routed to 0 violations by the router:

- signal route with the shield: the session wrote its database, and the tree nets came back with their pins, wires
  and ``dont_touch`` marks;
- the router's checker run with the tree drawn as blockages (the shield's own ``on`` step, then
  ``drt::check_drc``): 1 marker with the shield, between two signal nets, and 16 markers with a plain route, 15 of
  them between signal nets and the tree (corner spacing and end-of-line keep-out on M2 and M3);
- a routed ECO (three cells resized, their nets routed again incrementally) with the shield keeping the access
  points: 0 violations, database written.

The same blockage-view check on the top (``drt::check_drc`` after the shield's ``on`` step, one thread, scratch):

- run 023b's routed base (tree read at the default width): 372 markers, 260 of them against the tree's blockages,
  262 on M6, where sign-off had found 101 shorts and 96 spacing markers;
- run 024's routed base: 65 markers, none against the tree (the rest are the checker's usual markers on a clean
  route, 36 of them on M3).

The first signal route stopped with ODB-0370 (disconnecting a pin of the ``dont_touch`` buffer
``clkbuf_htree_trunk_1``); the shield now lifts the marks while the pins are off.

Signal route (``5_2_route.log``)::

    htree_shield: 10 tree nets taken off and shielded from the detailed router by 783 blockages; 12162 old access points dropped
    [INFO DRT-0199]   Number of violations = 0.
    htree_shield: 10 tree nets back with their pins and wires, 783 blockages taken off

The hold buffer on ``s_axil_awvalid``
-------------------------------------

The routed base read setup -81.0 ps at SS (``route_eco: routed base``; run 023b: +39.4) on the AXI4-Lite
port-to-port path ``s_axil_awvalid`` to ``s_axil_wready``. Run 023c's clock-tree stage (the divider moved to a
leaf, which shifted the ``axil_clk`` registers) had put ``hold2893`` (HB4xp67, threshold R) on the input port: 54.6
ps at FF, where hold through it needed about 20 ps to meet the 15 ps margin, and 134.5 ps at SS. The port-to-port
paths have about 290 ps between the input and output budgets at SS, less the early and late arrival at the
reference register, which gets no common-path credit on a port-to-port path.

Fix: ``flow/zfb_top/hold_trim.tcl``, called by the top's routed ECO just before its hold repair, makes every hold
buffer (HB family) on a path that misses setup at the slow corner the BUFx2 of the same threshold; the hold repair,
which weighs setup, then adds what hold still needs. In a scratch session on the routed base (placement estimates
for the changed net): setup +8.6 ps on ``s_axil_wready``, hold +12.7 ps at FF on ``s_axil_awready``. In the routed
ECO (``6_route_eco.log``)::

    hold_trim: hold2893 HB4xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R, on a path to s_axil_wready with -81.0 ps at slow
    route_eco: after hold repair: slow setup 8.5/0.0 hold 40.1/0.0, fast setup 140.6/0.0 hold 9.5/0.0 (WNS/TNS ps)

The routed ECO's router stops with DRT-1231
-------------------------------------------

Every routed ECO on run 024's routed base stopped in the router's first pass, at 50 to 60%, with::

    [ERROR DRT-1231] Pin g_stripe\[1\].u_warp_repeater.out_data\[50\]$_DFF_P_/SE does not have access point

Tried, each failing the same way:

- with the shield, the base's access points dropped (the router then computes its own);
- with the shield, the access points kept;
- without the shield (``flow/zfb_top/route_eco.tcl`` as committed in c7fa462);
- in scratch sessions on the routed base alone, with one net (``net695``) routed again and no ECO edit: plain
  (``out_data[80]`` of stripe 3 instead), after ``pin_access``, with ``-no_pin_access`` (then ``u_blend/clk``,
  a tree pin that had no access point because the shield had taken it off during the signal route), and with
  ``pin_access`` computed with every wire set aside and ``-no_pin_access``.

Before the router starts, the pin has a preferred access point in the database (a scratch session stopped the ECO
just before ``detailed_route``); the 170 pins without one are those of the ECO's new and resized cells. The same
scratch test on run 023b's routed base (routed without the shield) went through the router's first pass. The cause
is not found. The difference between the two bases is the shield: during run 024's signal route the tree's pins
were disconnected, which may change the router's pin-access patterns of the rows that hold the tree's buffers.
A last scratch trial routed the same global route again with the shield keeping the global route's access points
(no drop; 0 violations, database written, no crash): the one-net test on that base stopped with the same DRT-1231
(``out_data[80]`` of stripe 3), so dropping the access points is not the cause either. Left to test: a signal route
without the shield on this placement (run 023b's base also had run 023b's clock tree, before the divider moved to a
leaf).

The top is therefore built without the routed ECO in this run (``TOP_ROUTED_ECO = 0`` in ``flow/top.mk``): the
threshold ECO starts from the routed base. Its log (``6_vt_eco.log``)::

    eco: routed base: slow setup -81.0/-148.9 hold 29.5/0.0, fast setup 99.7/0.0 hold -1.1/-3.1 (WNS/TNS ps)
    eco: tap spread 25.3 ps at slow, 27.2 ps at fast
    eco: tap spread 10.2 ps at slow, 20.7 ps at fast
    eco: round 2, 1 swaps: slow setup -15.8/-25.2 hold 24.3/0.0, fast setup 121.4/0.0 hold -1.1/-3.1 (WNS/TNS ps)
    eco: 66 slew violations mended, 193 left

The 193 slew misses left in the flow's view lie on the nets that the top's stripe repeaters broadcast to the
four tiles: ``g_stripe[0].u_wide_repeater.out_data[30]`` runs 339.9 um on M2 (1,309 ps of slew at SS at
``u_tile3/wide_tdata[30]`` in the flow). Run 023b's base, routed without the shield, has it the same way (338.6 um
on M2), so it does not come from the shield; run 022's route was not measured. The global route puts these long
nets on M2 with no congestion anywhere (M2 10.84% used, no overflow): its layer assignment does not weigh
resistance.

Sign-off
--------

``signoff run signoff/zfb_top.toml -j 14 --record`` on the threshold ECO's top (2,325 s)::

    OPEN  slack        39 of 42 items passed
          fail output_setup/func/SS: -0.015832 ns (at least 0), s_axil_awvalid to s_axil_wready; 2 of 111 endpoints miss, by 0.02519 ns in all
          fail hold/func/FF: -0.001135 ns (at least 0), u_fw_output.u_buffer.storage[2][6]$_DFFE_PP_/QN to u_fw_output.u_buffer.storage[2][8]$_DFFE_PP_/SI; 4 of 4652 endpoints miss, by 0.002471 ns in all
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  macros       11 of 11 items passed
    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row zfb_top:routing: remove the row
    FAIL  lvs          7 of 8 items passed
          fail pending/*: nothing fails under the pending row zfb_top:lvs: remove the row
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL zfb_top (not signed off): 26 passed; failed: routing, lvs; open: slack

Every routing rule and the traced LVS pass: the shield cleared run 023b's 101 shorts and 96 spacing markers into
the tree, and the two pending rows that named them are removed. ``routing`` and ``lvs`` failed only on those rows;
the verdict with them gone was not run again. ``electrical`` passes although the flow's threshold ECO read 193 slew
misses on the broadcast nets on M2 (above): sign-off's extraction and slew limits were not compared with the flow's
in this run. The IR drop of the top is 1.91% on VDD (13.4 mV). Cell area 1,451.05 um2 (run 022: 1,584.01), power
256.61 mW.

The slack misses stay in ``signoff/pending`` under ``zfb_top:slack``: the setup miss is the HB4xp67 on
``s_axil_awvalid`` (127.5 ps at SS after the threshold ECO made it SL, every cell on the path SL), which only the
routed ECO can make smaller; the hold misses are scan shift paths inside the fused-output buffer at 1.1 ps, which
the routed ECO's hold buffers would have taken.

Pictures: ``runs/pictures/zfb_top_overview.png`` and ``runs/pictures/zfb_top_routed.png`` (``make
top-overview-picture top-route-picture``, from this run's ECO'd top).

Stage times (``build/stamps/times.txt``, 14 threads): top-route 1,628 s and 1,673 s (the second after a change to
the shield; its database hashed the same, so top-final was not run again), top-final 185 s, top-eco 235 s
(threshold ECO only), top sign-off 2,325 s.

Own checks
----------

``make checks CHECK_THREADS=12`` on the partitions' run 022 sign-off outputs and this run's top (``checks: failed:
check-hold-buffers check-flat-timing check-clock-tree``)::

    slvt_share: PASS          tile 12.47%, blend 12.33%, top 16.76%, assembly 12.61%
    utilization: PASS         tile 56.16%, blend 63.61%, top 66.00%, the L 46.05%
    scan_shift: PASS
    four_state_reset: PASS
    hold_buffer_share: FAIL   zfb_top 10.47% (2,070 buffers: 2,036 BUFx2_R of the clock-tree stage, 33 HB4xp67_R,
                              1 HB4xp67_SL); tile 9.79%, blend 5.39%, assembly 9.20%
    flat_timing: FAIL         SS: setup -15.83 ps (the AXI4-Lite path), hold +24.25 ps
                              FF: setup +148.67 ps, hold -15.56 ps on 7 endpoints (TNS -25.05 ps); every
                              partition-to-top pair meets, worst +1.83 ps (u_tile0 to a warp repeater)
    clock_tree: FAIL          SS: clk insertion 544.19 ps, skew 65.08 ps; axil_clk insertion 721.67 ps at
                              u_axil_slave.bvalid (limit 715), skew 17.73 ps; H-tree taps 220.65 to 232.82 ps,
                              spread 12.17 ps; at FF the taps spread 23.02 ps (not judged)

The seven flat hold misses at FF lie inside the top and were not traced. The ``axil_clk`` insertion miss comes with
the divider on a leaf (run 023c), which put the ``axil_clk`` registers about 33 ps later (run 023), probably; it
was not traced on this top. The pending rows of the
four missed checks carry these figures.
