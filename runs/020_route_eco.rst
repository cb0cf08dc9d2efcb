Run 020: a routed ECO stage; the tile's clock net slew and the top's two misses
===============================================================================

Run 019 left three misses that threshold swaps cannot mend: the tile's clock net
``clknet_2_3_0_clk`` over its slew limit at TT and FF, and at the top one clock
pin over 60 ps and hold at FF on one input path. This run adds a stage between
the final report and the threshold ECO: ``flow/common/route_eco.tcl``, in a
flow variant of its own (``fix``), from which the threshold ECO
(``flow/common/vt_eco.tcl``) then starts. It makes three kinds of edit, each
only where the base misses, and nothing else: it takes the tree builder's dummy
loads off clock nets that break a slew limit, moves a register clock pin over
``ECO_CLOCK_PIN_SLEW`` to a nearer leaf buffer of its tree, and, with
``ECO_HOLD_MARGIN``, buffers hold misses. The partitions' and the top's earlier
stages did not change, so their databases are those of run 019.

Tile: the dummy load off, the wire trimmed
------------------------------------------

Read on run 019's final database with a scratch session in OpenSTA: with the
CKINVDCx20 dummy load (12.9 fF of input) swapped for an INVx1 in place, on the
same extracted wires, the net's worst slew fell from 326.3 to 241.8 ps at TT
and from 346.7 to 253.1 ps at FF. Setup (+29.5 ps at SS) and hold (+5.47 to
+5.60 ps at FF) did not get worse, although the five leaf buffers on the net
are clocked about 30 ps earlier (leaf 31: 303.6 to 273.4 ps at TT); none of the
tile's 25 leaf buffers that drive port registers is among them, so the tile's
views keep their port timing.

The first version of the stage took the dummy off, took the net's wires off
and let the detailed router route it again. The router's passes covered the
whole tile: the first took 33 minutes (the first route's took 32, for the same
total wire length within 2 um), left 1,073 metal spacing violations on M1 and
M2, of which the second pass mended 5, and the third stopped with::

    [ERROR DRT-1231] Pin u_sad_lanes.difference\[5\]\[8\]$_DFF_P_/SE does not have access point

on a net that the ECO had not touched. That run was stopped there.

The stage now keeps the net's wire and takes off only the branch that led to
the removed pin (``flow/common/trim_wire.tcl``). The router writes each
segment, via and patch as a path of its own; the procedure decodes them, works
out each path's shapes, joins paths whose shapes touch on a layer, builds a
breadth-first tree of paths from one remaining pin to every other, and takes off
the paths that the removed pin's own paths reach without crossing that tree.
Patches (the router's RECT shapes, whose offsets the Tcl decoder cannot read,
so they come from the flow's DEF of the same wire) stay where they hang off the
tree. An earlier form that took off every path with at most one joined
neighbour removed a patch on a via that a remaining load needs, and was
replaced before any run used it. On the tile::

    route_eco: dummy load clkload2 (CKINVDCx20_ASAP7_75t_SL) taken off clknet_2_3_0_clk
    trim_wire: clknet_2_3_0_clk: 7 of 186 paths taken off, 179 kept
    route_eco: 1 nets trimmed, none routed again

The seven paths are the via stack from M1 to M4 at the removed pin (99.621,
104.805) um, its M2 patch, an M3 and an M4 segment, and the M4-M5 via at (100.284,
104.796) um; 0.48 um of the M5 segment that carried them stays as an end. The
stage took 7 minutes with the final report. On the flow's extraction, the net's
worst slew is 247.5 ps at FF and 236.7 ps at TT. The threshold ECO then swapped
one flop for hold (fast hold +0.6 to +5.6 ps on the flow's reading).

``signoff run signoff/zfb_tile.toml -j 4 --record`` (48 minutes)::

    PASS  electrical   13 of 13 items passed, 471 s
    PASS  ir           2 of 2 items passed, 1659 s
    PASS  drc          3 of 3 items passed, 2570 s
    SIGNOFF PASS zfb_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +29.5 ps, hold +5.6 ps (run 019: +5.5 ps), drop 0.426% on VDD and
0.351% on VSS (run 019: 0.369%), DRC 0 judged markers on 52 of 256 windows,
LVS traced, coverage 100% of lines and 99.76% of branches, mutants 29 of 30 and
18 of 20, gate-level runs 22 of 22, cell area 7,675.2 um2. The worst slew at FF
is now a data pin, 302.4 ps at ``_74907_/C`` against 320. The row
``zfb_tile:electrical`` was removed before the run.

Top: the far clock pin and the input hold path
----------------------------------------------

``make top-route-eco`` on run 019's top (``ECO_CLOCK_PIN_SLEW=60``,
``ECO_HOLD_MARGIN=5``, ``axil_clk``'s hold left out of the two-corner session
as in the threshold ECO), run on 4 threads on the tile's run-019 views::

    route_eco: clock pin g_stripe[3].u_warp_repeater.out_data[50]$_DFF_P_/CLK slew 160.0 ps, 140.5 um from clkbuf_leaf_84_clk_tap_top, moved to clkbuf_leaf_79_clk_tap_top, 1.9 um away
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    route_eco: 4 cells new, resized or moved; 10 nets to route again

The hold buffers stand on ``m_fused_tready`` and ``m_flow_tready``, ahead of
the output skid buffers. In run 019's sign-off the ready inputs' setup paths had
119 ps to spare at SS. The detailed route ran four passes (30, 19, 19, 0
violations; 65 minutes on 4 threads). The script had been edited while this run
read it (OpenROAD reads a script as it runs), so it stopped after writing its
database with ``invalid command name "ent"``; the remaining steps were run by
hand from the same make recipe. The final report of the variant read setup
-86.2 ps at SS (the two-corner reading of run 019, unchanged) and hold +5.0 ps at
FF.

After the tile's ECO the partition views were written again (``make
top-abstracts``), and the threshold ECO ran on them from the ``fix`` variant: it
balanced the taps as in run 019 (spread 8.5 to 7.4 ps at SS on its reading),
mended 27 slew violations and read fast hold +5.0 ps, the same as on the old
views. The rows ``zfb_top:clocks``, ``zfb_top:slack`` and ``zfb_top:levels``
were removed before the top's sign-off.

``signoff run signoff/zfb_top.toml -j 12 --record`` (81 minutes, DRC 4,870 s)::

    PASS  slack        42 of 42 items passed, 72 s
    PASS  clocks       16 of 16 items passed, 152 s
    PASS  ir           2 of 2 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 1402 s
    PASS  lvs          7 of 7 items passed, 2231 s
    PASS  drc          3 of 3 items passed, 4870 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS zfb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +13.6 ps at SS, now on a path from ``m_flow_tready`` behind the new hold
buffers (run 019: +87.9 ps); hold +5.0 ps at FF (run 019: -4.6 ps); the worst
register clock pin 42.97 ps at TT against 60; drop 1.84% on VDD and 1.91% on VSS
(13.4 mV); DRC 0 judged markers on 340 of 1,700 windows; LVS traced; mutants 28
of 30 and 19 of 20; sign-off's clock latency 602.9 ps and skew 226.5 ps at the
top's own registers; port skew at most 13.8 ps. The levels check reads PASS from
the tile's (run 020) and the blend's (run 019) runs. With the blend's run 019
verdict, every level has SIGNOFF PASS.

The setup figure shows the cost of the hold repair in a two-corner session
whose SS setup reads -86.2 ps where sign-off read +87.9 ps (likely the divided
clock's latency mixing the corners; not traced): the repair could not tell real
setup margin from that reading.

``make top-taps`` on the new top (runs/reports/htree_taps_SS.txt and
_FF.txt): spread 7.4 ps at SS (302.9 to 310.3 ps) and 18.6 ps at FF.

Own checks
----------

``make checks CHECK_THREADS=3`` on sign-off's outputs of this run (tile and top
run 020, blend run 019), started after the top's sign-off had written its
layout and parasitics::

    slvt_share: PASS           tile 9.66%, blend 10.73%, top 15.79%, assembly 10.04% (limit 35%)
    hold_buffer_share: PASS    tile 9.07%, blend 4.48%, top 7.96%, assembly 8.38% (limit 10%)
    utilization: PASS          tile 55.31%, blend 62.93%, top 65.98% of its bounding box, the L 45.36%
    scan_shift: PASS           all twelve chains of the assembly, 0 bits wrong
    flat_timing: PASS          SS setup +22.93 ps, hold +26.58 ps; FF setup +204.20 ps, hold +0.33 ps
    clock_tree: FAIL           clk insertion 727.43 ps at SS (limit 600), skew 303.82 ps (limit 100); FF 530.92 and 239.88 ps
    four_state_reset: FAIL     netlist: scan_out[11] X in cycles 12 to 23; RTL 0 of 25
    checks: failed: check-clock-tree check-four-state

The flat hold at FF (+0.33 ps) is on u_tile0's outputs into
``g_stripe[0].u_warp_repeater.out_data[39]``. The insertion, skew and
four-state rows in signoff/pending carry these figures.
