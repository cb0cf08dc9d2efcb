Run 013: the top routed, and its H-tree on extracted parasitics
=================================================================

The top was taken from its placement (run 007) through the H-tree and its own
trees again, with partition views written by the corrected
flow/common/write_abstract.tcl (clock propagated before the wires are
estimated): the tile's from its global route, the blend's from its routed
base with extracted parasitics. Then global and detailed routing (``make
top-cts top-route top-final``, 4 threads).

Clock tree
----------

Timed one corner a session on the clock-tree database (run-time probes, not
committed), setup was +95.4 ps at SS and hold -0.6 ps at FF. The flow's own
two-corner report of the same database read -23.1 ps and -137.3 ps: with both
corners loaded, the divider's generated clock takes the slow corner's latency
up to the divider at the fast corner too.

Global route
------------

The first global route overflowed::

    M6             1424757         60709            4.26%             1 /  0 / 99
    Total          6828202        374969            5.49%             3 /  0 / 103
    [ERROR GRT-0116] Global routing finished with congestion.

All five gcells in the congestion report lie in the spine's middle row
(y = 162.45 um, x = 127 to 172 um), where the H-tree trunk, now held to M6 and
M7 with every clock net, runs beside the buses. With M6 and M7 derated by 10%
instead of the platform's 25% (they carry under 5% of their capacity over the
partitions) it routed with no overflow::

    Total          7746501        318365            4.11%             0 /  0 /  0

The flow's timing repair at global route then read hold misses of up to
178 ps on the AXI4-Lite paths (s_axil_awready first, TNS -12.9 ns) and began to
fill them with buffers; single-corner timing of the tree's database had
shown +8.7 ps there at FF. That run was stopped, and the top now repairs only
slew and capacitance at global route (flow/zfb_top/grt_repair.tcl): 89 cells
resized, 25 buffers.

Detailed route
--------------

Detailed routing took about two hours on 4 threads and ended clean::

    [INFO DRT-0199]   Number of violations = 5417.     (first pass)
    ...
    [INFO DRT-0199]   Number of violations = 0.

The H-tree on extracted parasitics
----------------------------------

``flow/zfb_top/tap_report.tcl`` on the routed database and its SPEF, one
corner a session:

========  ===========  ===========  =====================================
corner    taps / ps    spread / ps  own port registers / ps
========  ===========  ===========  =====================================
SS        308.4-344.9  36.5         640.0-659.1 (308.6 after the own tap)
FF        251.2-285.4  34.2         487.5-505.7 (214.0 after the own tap)
========  ===========  ===========  =====================================

Before routing, with clock wires estimated as M6 and M7, the taps had arrived
at 202.7 to 207.3 ps at SS (spread 4.6 ps). The routed trunk and arms are each
one BUFx12f driving 166 to 246 um of wire with no repeater, and their extracted
delay is far above the estimate: clkbuf_htree_east takes 151.4 ps at FF and
clkbuf_htree_west 172.3 ps, and the top's own tap buffer another 98.6 ps on
its way back west. The taps of tiles 2 and 3 (east arm) come 33 ps before
those of tiles 0 and 1 at SS. So the tap spread misses its 20 ps, and the
insertion delay reaches about 667 ps at the top's own registers and about
670 ps at the partitions' (tap plus their 320 ps), over the 600 ps limit.

Timing of the routed top, one corner a session, with these views:

======  ==================  ================================================
corner  worst               where
======  ==================  ================================================
SS      setup -69.1 ps      top to ``u_tile3/wide_tdata[27]``, 4 endpoints
FF      hold -49.2 ps       ``u_tile2/warp_tdata`` to the stripe 2 warp
                            repeaters, TNS -7.6 ns
======  ==================  ================================================

Both follow from the spread: tile 2's tap is 32 ps ahead of the top's own at
FF, and tile 3's 31 ps at SS.

The fix belongs in flow/zfb_top/htree.tcl: repeaters every 60 to 80 um on the
trunk and arms, and balancing on global-route parasitics rather than the
placement's estimate. It needs the top's tree and routing again (about two
and a half hours), which did not fit in this run; the ECO of run 014 narrows
the spread by slowing the buffers of the early taps.
