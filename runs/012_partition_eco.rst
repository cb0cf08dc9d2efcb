Run 012: timing ECO on the routed partitions
=============================================

flow/common/eco.tcl repairs a routed partition in a variant of its own
(``make blend-eco``, ``make tile-eco``): it reads the base's ``5_route.odb``
and the extracted parasitics of its final report at SS and FF, mends slew with
5% to spare, repairs setup at SS and then hold at both corners against the
flow's constraints, legalizes with every unchanged cell locked, routes again
and refills. A base that meets setup, hold, slew and capacitance is written
unchanged, without a detailed route.

Blend partition
---------------

First trial, with the input hold budget of -30 ps (stopped in detailed
routing)::

    eco: routed base: slow setup -34.3/-568.4 hold 29.9/0.0, fast setup 111.9/0.0 hold -11.8/-233.5 (WNS/TNS ps)
    eco: after setup repair: slow setup 0.1/0.0 hold 20.6/0.0, fast setup 113.4/0.0 hold -26.7/-454.7 (WNS/TNS ps)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup repair took hold cells out of the input paths, and hold repair could put
none back, since the window between setup at SS and hold at FF did not exist
(finding L1). With the input hold budget of 0 ps::

    eco: routed base: slow setup -34.3/-568.4 hold 29.9/0.0, fast setup 111.9/0.0 hold 0.2/0.0 (WNS/TNS ps)
    eco: after setup repair: slow setup 0.1/0.0 hold 29.9/0.0, fast setup 113.4/0.0 hold 0.2/0.0 (WNS/TNS ps)
    eco: after hold repair: slow setup 0.1/0.0 hold 32.2/0.0, fast setup 113.4/0.0 hold 3.3/0.0 (WNS/TNS ps)
    eco: 263 cells new, resized or moved; 523 nets to route again

Only the 523 touched nets had their wires taken off, yet the router's first
pass swept the whole partition and took as long as the base's first pass (25
minutes on 4 threads), and its third pass stopped::

    [INFO DRT-0199]   Number of violations = 1428.
    [INFO DRT-0199]   Number of violations = 506.
    [ERROR DRT-1231] Pin u_feather.g_pixel\[3\].sum_low\[6\]$_DFF_P_/SI does not have access point

The scan net on that pin had kept its wires. The ECO now takes the wires off
every signal and clock net and routes them all from the incremental global
route's guides, which costs a full detailed route but leaves no net with old
wires and new neighbours.

Tile
----

The tile's detailed route (the ORFS stages from run 010's global route, 8
threads) ended clean after about two hours::

    [INFO DRT-0199]   Number of violations = 14344.     (first pass)
    [INFO DRT-0199]   Number of violations = 1488.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Its ECO::

    eco: routed base: slow setup -12.2/-391.5 hold 23.3/0.0, fast setup 107.0/0.0 hold 6.6/0.0 (WNS/TNS ps)
    eco: after hold repair: slow setup -5.4/-5.4 hold 23.3/0.0, fast setup 108.2/0.0 hold 10.0/0.0 (WNS/TNS ps)
    eco: 474 cells new, resized or moved; 764 nets to route again

All 62 setup misses of the routed base run from the stream inputs to the
receive buffers' first registers (``u_wide_receive.arrive_data``,
``u_tele_receive.arrive_data``), whose hold cells were sized for the -30 ps
budget.
