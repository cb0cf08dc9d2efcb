Run 014: threshold-swap ECO at every level
===========================================

Because the rerouting ECO of run 012 costs a full detailed route, the ECO
stage became flow/common/vt_eco.tcl: on the routed final database and its
extracted parasitics at SS and FF it swaps cells on each failing setup path to
a faster threshold of the same cell (RVT to LVT to SLVT), the slowest first,
and undoes a swap that would take an endpoint's hold below the smaller of its
slack before and the 10 ps margin. Twins share footprint and pins, so the
routing, fill and extraction stay valid, and the flow's final report and GDS
stages then run in the ECO variant (``make tile-eco``, ``make blend-eco``,
``make top-eco``; a few minutes each). At the top it first balances the H-tree
(``ECO_BALANCE_TAPS``): it slows the tap buffer of the earliest tap, SLVT to
LVT to RVT, while the spread at SS narrows and the spread at FF widens by no
more than 2 ps.

The figures below are the flow's, on the base's extracted parasitics, with
both corners loaded (the top with axil_clk's hold left out, see run 013).

Tile (4 threads)::

    eco: routed base: slow setup -12.2/-391.5 hold 23.3/0.0, fast setup 107.0/0.0 hold 6.6/0.0 (WNS/TNS ps)
    eco: round 0, 62 swaps: slow setup -7.7/-133.6 ...
    eco: round 1, 45 swaps: slow setup -3.7/-20.3 hold 20.2/0.0, fast setup 109.7/0.0 hold 5.0/0.0 (WNS/TNS ps)
    eco: 107 cells swapped to a faster threshold, 0 swaps undone for hold

Blend partition (4 threads)::

    eco: routed base: slow setup -34.3/-568.4 hold 29.9/0.0, fast setup 111.9/0.0 hold 0.2/0.0 (WNS/TNS ps)
    eco: round 1, 31 swaps: slow setup -11.2/-40.1 ...
    eco: round 3, 2 swaps: slow setup -6.5/-12.7 hold 24.6/0.0, fast setup 113.4/0.0 hold 0.2/0.0 (WNS/TNS ps)
    eco: 143 cells swapped to a faster threshold, 0 swaps undone for hold

On the tile's routed base, sign-off had read -0.3 ps at SS where the flow read
-12.2 ps; sign-off extracts the layout itself.

A first sign-off of this blend result still missed setup by 0.6 ps at an
input and 5.0 ps at the ``rflow2_tdata[0]`` output, and slew at two pins
(330.9 and 323.5 ps against 320 ps). The ECO then gained a slew step (the
violating pin's driver to a faster threshold) and the blend a 10 ps setup
margin, and ran again on the same base::

    eco: slew at place3009/A 330.6 to 290.2 ps, reset_n$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    eco: 1 slew violations mended, 0 left
    eco: setup margin 10 ps
    eco: round 5, 0 swaps: slow setup -6.5/-12.7 hold 21.3/0.0, fast setup 113.4/0.0 hold 0.2/0.0 (WNS/TNS ps)
    eco: 465 cells swapped to a faster threshold, 0 swaps undone for hold

In run 015 sign-off passed its slew and the output, and still read -0.6 ps at
the one input (``cfg_conf_gain[4]``).

Top, with the partitions' ECO'd views::

    eco: routed base: slow setup -28.9/-43.7 hold -58.8/-5037.7, fast setup 47.3/0.0 hold -73.5/-13752.7 (WNS/TNS ps)
    eco: tap spread 41.5 ps at slow, 39.0 ps at fast
    eco: clkbuf_tap_u_tile2 BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L
    eco: clkbuf_tap_u_tile3 BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L
    eco: clkbuf_tap_u_tile2 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R
    eco: clkbuf_tap_u_tile3 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R
    eco: tap spread 15.8 ps at slow, 28.2 ps at fast
    eco: after the tap balance: slow setup -28.9/-43.5 hold -34.6/-2540.1, fast setup 47.3/0.0 hold -63.5/-12684.4 (WNS/TNS ps)
    eco: 0 cells swapped to a faster threshold, 0 swaps undone for hold

The tap spread at SS came within its 20 ps; at FF it stays at 28.2 ps,
because the threshold step slows a buffer by more at SS than at FF. The top's
hold at FF stays open: its worst paths run from tile 2's warp outputs straight
into the stripe 2 repeaters, with no top cell between them to slow, and need
hold buffers, which need a new route. No setup path of the top had a cell left
to swap.
