Run 023: the H-tree routed alone before the signal route, and the divider on a leaf
=====================================================================================

The partitions of run 022 stand unchanged (``make stages``: every tile and blend stage unchanged, their sign-off
verdicts of run 022 kept). This run rebuilt the top from its placement, on the final views, three times:

- run 023a: run 022's routed base on the final views, taken through the routed ECO (``make stage-top-eco``,
  8 threads, 4,948 s) and sign-off, as the reference for the cause below;
- run 023b: the same placement and tree, with the H-tree routed alone first (commit 7a8ca24), through the routed
  ECO (1,970 s) and sign-off;
- run 023c: as 023b, with the divider on a leaf net (commit d0a6e7f), through the routed ECO and sign-off.

Cause: the detailed router took the H-tree off M6
-------------------------------------------------

Run 022's routed base on the final views (6_final.def, lengths by layer of the tree's nets, read with a script)::

    clk_htree_west               M2=36.4 M3=14.5 M4=37.1 M5=20.7 M6=96.1 M7=15.0
    clk_htree_trunk_1            M2=1.2 M3=0.3 M4=2.1 M5=5.4 M6=120.0 M7=7.4
    clk_tap_u_blend              M2=14.7 M3=3.7 M4=18.2 M5=10.6 M6=2.2 M7=0.6
    clk_tap_u_tile2              M3=0.4 M4=0.0 M5=5.4 M6=51.2

The global route had given ``clk_htree_west`` guides on M6 and M7 only, with M1 to M5 boxes at its five pins. The
detailed router, routing every net at once, left those guides where the spine's buses and vias crowd M6 and ran
the arm in short jogs from M2 to M7 between x = 150 and 247 um. The blend's tap net, which the global router counts
as a leaf net (it ends on a partition's clock pin) and so gives the signal layers, went on M2 to M5. At FF the
stage from ``clkbuf_htree_west`` to ``clkbuf_tap_top/Y`` then took 139.0 ps (OpenSTA on the base's SPEF), the top's
registers came over 100 ps after the partitions' port registers, and hold at FF missed by 56.9 ps on 639 endpoints
(TNS -8,386.8 ps); the routed ECO put in 756 hold buffers. Run 023a's sign-off found the west taps' input slew at
406.8 ps (``clkbuf_tap_u_tile1/A``, SS; limit 320) on the same jogs.

Run 023a's sign-off (``signoff run signoff/zfb_top.toml -j 6``, into a scratch folder, not recorded)::

    SIGNOFF FAIL zfb_top (not signed off): 24 passed; failed: macros, lvs, slack, clocks, record; open: electrical

``macros``, ``lvs`` and ``slack`` failed only on their stale pending rows of run 022 (setup +10.4 ps at SS, hold
+4.2 ps at FF, the final-view LEFs, no short). ``clocks``: ``u_clock_divider.toggle$_DFF_PN0_/CLK`` at 60.672 ps
of slew at TT against 60, on the branch net ``clknet_3_3_0_clk_tap_top``. ``electrical``: ``clkbuf_tap_u_tile1/A``
at 406.8 ps and ``clkbuf_tap_u_tile0/A`` at 406.6 ps of slew at SS, at the end of the jogging west arm.

Fix: ``flow/zfb_top/htree_route.tcl``
-------------------------------------

At the end of the clock-tree stage, in a session of its own, every net other than the tree's ten is set aside
(marked special, which both routers skip), the tree is globally routed with no capacity on M2 to M5 (so that it
takes M6 and M7, and the lower layers only in its pins' via stacks), its taps are balanced on that route as
``grt_repair.tcl`` did before, and the detailed router routes it alone to no violation. The other nets come back,
and the wires stay in the database. The signal route keeps them and routes round them.

Two scratch trials came first:

- the tree routed alone from run 022's clock-tree database: 0 violations in 385 s on 4 threads, the west arm
  156.8 um on M6 for a 168.5 um span;
- 3,713 nets whose pins lie near the spine routed with those tree wires kept: 0 violations after the router's
  passes, the arms' wires unchanged, and the router's checker (``drt::check_drc``) gave 30 markers, none on a tree
  net. Run 021's routed ECO had routed new nets into kept tree wires; this trial did not repeat that.

Two attempts failed on the way and are kept out: with the signal layers set to M6 and M7 alone, the guides left
out the pins' via stacks and the detailed router stopped with DRT-0255 (no path from a buffer's pin); and run in
the global route's own session, the repair after the signal route stopped with EST-0104 (inconsistent parasitics
state), so the tree's route moved into a session of its own at the end of the clock-tree stage.

The routed ECO no longer routes the tree's nets again (``ECO_REROUTE_NDR`` is no longer set for the top): routed
among all the other nets they would leave M6 again.

Run 023b's tree (``4_3_htree_route.log``)::

    htree_route: routed clk_htree_root        120.9 um on M6 and M7,   0.6 um below, for a  121.2 um span
    htree_route: routed clk_htree_trunk_1     120.7 um on M6 and M7,   3.9 um below, for a  123.7 um span
    htree_route: routed clk_htree_west        155.4 um on M6 and M7,  17.4 um below, for a  168.5 um span
    htree_route: routed clk_htree_east        164.8 um on M6 and M7,   0.7 um below, for a  165.2 um span
    htree_route: routed clk_tap_u_tile2        56.8 um on M6 and M7,   0.5 um below, for a   57.5 um span
    htree_route: routed clk_tap_u_blend        38.4 um on M6 and M7,   4.1 um below, for a   41.5 um span
    htree_route: routed clk_tap_top            18.9 um on M6 and M7,   0.5 um below, for a   19.1 um span
    htree_route: at slow the 6 taps arrive from 177.0 to 180.7 ps, spread 3.7 ps
    htree_route: at fast the 6 taps arrive from 111.3 to 113.1 ps, spread 1.8 ps

The tap arrivals are the global route's estimate of the tree's own route, at the wide wire's figures; the
estimator warned that the route does not reach the pins (EST-0350), since M2 to M5 had no capacity, so the pins'
stubs are left out of these figures. The signal route's log repeats the same lengths after the global route and
the repair (``route: the tree's nets have 30.5 um of wire below M6 after the global route``).

Effect on the routed base (``route_eco: routed base``, two corners, the flow's SPEF)::

    run 022 (final views): slow setup 13.0/0.0 hold 12.4/0.0, fast setup 136.3/0.0 hold -56.9/-8386.8 (WNS/TNS ps)
    run 023b:              slow setup 39.4/0.0 hold 13.2/0.0, fast setup 156.5/0.0 hold -9.5/-297.1 (WNS/TNS ps)

The routed ECO's hold repair put in 50 buffers (run 022: 756). The top's detailed route took 2,508 s on 8 threads
(run 022: 5,679 s on 6).

Run 023b's sign-off: the router read the kept tree wires at the default width
------------------------------------------------------------------------------

Run 023b's sign-off (in a copy of the checkout with 023b's ECO'd top, ``-j 7``, stopped after its routing check,
since that had failed) passed ``macros``, ``lvs`` was not reached, and ``slack`` read setup +39.1 ps at SS and hold
-0.24 ps at FF on one endpoint (``m_flow_tready`` to ``u_fw_output.skid_valid``, see below). Its routing check::

    fail rules/Short/M6: 101 in build/signoff/zfb_top/routing/violations.txt: _00233_ and clk_htree_west at
      173.625 163.088 um, _00233_ and clk_htree_west at 173.628 163.088 um, _00835_ and clk_htree_west at ...
    fail rules/Metal_Spacing/M6: 96 ...: _00211_ and clk_htree_trunk_1 at 167.724 163.504 um, ...
    fail shorts: 65 shorts: clk_htree_root to clknet_3_2_0_clk_tap_top on M6 at 35.726 163.472 um, ...

The detailed router keeps a net's existing wire, but models it at the layer's default width (0.032 um on M6), so it
routed signal nets into the outer parts of the tree's 0.16 um wires; its own checker saw none of them, as in the
scratch trial above and in run 021's ECO. The scratch trial's clean checker result was therefore no evidence.

Fix: ``flow/zfb_top/htree_shield.tcl`` wraps ``detailed_route``. While the router runs, each tree net is a special
net whose special wires draw its routed wires at their true width with their vias, its own wire is detached and its
guides are cleared; the router routes every other net round those shapes as round the power grid. After the router,
the special wires go, the net is regular again and its wire is attached again. The signal route loads it as its
``PRE_DETAIL_ROUTE_TCL``, and the routed ECO runs through ``flow/zfb_top/route_eco.tcl``, which loads it before
``flow/common/route_eco.tcl``. Two steps failed on the way: with the guides left on the special nets the router
stopped with DRT-0218 (guide not connected to design), and with the wires left on them it wrote no wire back for
them (FLW-0965 in the first version of the script); a scratch session checked that detaching and attaching a tree
net's wire gives back the same wire, operation for operation.

Run 023c's signal route was run by hand from the stage's global route (``do-5_2_route`` with the shield, then the
fill cells; the global route of the same stage had completed), so the stage ``top-route`` has no stamp from this run.

The divider on a leaf net (commit d0a6e7f)
-------------------------------------------

Run 023a's ``clocks`` miss sits on the branch net ``clknet_3_3_0_clk_tap_top``: one BUFx24 at (56.7, 164.8) um
drives twelve leaf BUFx24, two balance buffers and the divider's register at (101.2, 162.9) um, 92 um end to end;
the routed ECO read 64.6 ps at SS there and left it (``which is no leaf net``). ``flow/zfb_top/cts_finish.tcl`` now
lets the divider take only a leaf net. Run 023c's clock-tree log::

    htree: divider on clknet_leaf_21_clk_tap_top, -1.1 ps before the own port registers at slow, a leaf
    htree: divider on clknet_3_3_0_clk_tap_top, 32.2 ps before the own port registers at slow
    htree: u_clock_divider.toggle$_DFF_PN0_ clocked from clknet_leaf_21_clk_tap_top, divided clock registers +199.3 ps from the own port registers at slow

The ``axil_clk`` registers then come about 33 ps later than on the branch (run 023b's routed base: 622.9 ps of
latency at SS, against 715 behind the divider).

Run 023c: the shielded signal route crashes after it ends
----------------------------------------------------------

Run 023c's signal route with the shield (14 threads) reached 0 violations in both attempts, the same passes
each time (9,598, 1,920, 1,366, 76, then 10 to 5 to 0), in about 34 minutes. The session then died:

- first attempt: ``htree_shield: 10 tree nets regular again, with their own wires``, then ``write_db`` of
  5_2_route.odb stopped with signal 11 in ``odb::operator<<(odb::dbOStream&, odb::_dbAccessPoint const&)``;
- second attempt, with the shield dropping every access point before the write: signal 11 in
  ``odb::dbAccessPoint::destroy``.

A scratch session that made the tree special, detached its wires and undid it all without the router in between
wrote the database without trouble, so the bad access points come from the router's pin access on the special tree
nets. Not traced further in this run. The flow does not use the shield (``flow/top.mk``), so ``make`` builds the
top as run 023b did, with the H-tree routed first and the shorts of its routing check open
(``signoff/pending``). The top was not signed off in this run, and the own checks were not run on it.

Stage times of this run (``build/stamps/times.txt`` and the logs): top-cts 551 s and 695 s (with the tree's own
route), top-route 2,508 s (run 023b, 8 threads), top-final 187 s, top-eco 1,970 s (run 023b, 8 threads) and
4,948 s (run 023a, 8 threads).
