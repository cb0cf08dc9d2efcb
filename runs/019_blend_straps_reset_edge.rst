Run 019: the blend's rows end at strap pairs, and the bench's AXI4-Lite reset has an edge
=====================================================================================

The machine was replaced again and the build folder lost. The tile was rebuilt
from the committed files (``make tile-place tile-cts tile-route tile-final
tile-eco THREADS=8``) and repeats runs 017 and 018: the same ECO, setup +29.5
ps and hold +5.5 ps at sign-off, and the same clock net slew. The blend was
rebuilt with two changes, and the bench with one.

Blend VSS drop (0.645% in runs 017 and 018)
-------------------------------------------

Run 017 put the worst VSS drop, 4.51 mV, on the clock leaf buffer
``clkbuf_leaf_26_clk_regs`` at (16.6, 34.6) um, just left of stripe 0's row
store. The grid of run 017 was read back from the routed database of this run's
first blend build (the same as run 018's) with a scratch script that lists the
M5 straps and the M2 to M5 via stacks near that point, and the row segments'
ends against their last via:

- A rail segment gets its vias to M5 only under a strap that lies wholly over
  it. The row store at x = 18.576 um cut the rows 1 um before it, at 17.576 um,
  and the VSS strap at 17.52 um reached past that end, so the segment's last
  VSS via stood at 14.82 um: the rail hung 2.64 um past it (VDD 2.44 um). Stripe
  3's store stood the same way; the core's right edge left 2.07 um.
- The worst hang of any row was 2.67 um on VSS and 2.48 um on VDD.

The fix (``flow/zfb_blend/macros.tcl``, ``flow/common/pdn.tcl``,
``flow/zfb_blend/config.mk``):

- The M5 straps start 1.62 um in (``PDN_M5_OFFSET``; the tile keeps the default
  0.3 um), so that the core's two edges hang equally, 1.56 um.
- Each row store moves by at most half a strap period from the site that its
  ports call for, to a site where the rows that its halo cuts end within 0.3 um
  past a pair on both sides. The macro with its two 1 um halos spans 7.51 um,
  and three periods less one pair leave 7.788 um, so such a site always exists.
  The stores now stand at x = 17.658, 36.396, 55.458 and 74.358 um.

On the new floorplan the worst hang is 1.81 um on VDD and 1.62 um on VSS, both
at the core's edge. The blend then placed, built its tree, routed and took its
ECO with no other change (``THREADS=4``; the flow's ECO ended at setup +11.5
ps, hold +5.8 ps). ``signoff run signoff/zfb_blend.toml -j 4 --record``::

    ir drop/VDD 0.35486 % (at most 0.5), 2.48 mV at g_lane[3].u_lane.u_store.u_ram (77.113, 37.824)
    ir drop/VSS 0.33129 % (at most 0.5), 2.32 mV at g_lane[1].u_lane.u_store.u_ram (39.151, 37.824)
    SIGNOFF FAIL zfb_blend (not signed off): 26 passed; failed: ir; ...
    fail pending/*: nothing fails under the pending row zfb_blend:ir: remove the row

The drop fell from 0.645% to 0.331% on VSS, and the worst point moved from a
clock buffer to a row store's own pins. The only failure was the stale pending
row, removed afterwards. Setup +3.4 ps (an output path of lane 0, against +8.3
ps in run 018), hold +5.8 ps, cell area 5,295.9 um2, utilization 62.93%.

Gate-level runs from a random start (the ``tool:`` gatesim rows)
------------------------------------------------------------------

Sign-off's gate-level runs of both partitions failed from one random start in
runs 016 to 018, at cycle 4, with ``arready`` high during ``axil_aresetn``. The
bench is the top's RTL around the partition's netlist, and it held
``axil_aresetn`` low from time 0. The AXI4-Lite domain's second synchronizer
(``u_axil_reset_sync``) is clocked by the divided clock, which stops in reset,
and its reset is the first synchronizer's output. An event-driven simulation
clears a register's asynchronous reset on the reset's edge; when the first
synchronizer started at 0, no edge ever came, and the second synchronizer and
the AXI4-Lite registers kept their random start values. Silicon clears on the
level, so the earlier rows blamed the tool. The tool's own rule, though, is
that the bench judges no output before reset has acted, and here reset never
acted: the fault was the bench's.

The bench (``tb/zfb_tb.sv``, ``start_bench``) now starts ``axil_aresetn``
high, lets the clock run 12 edges so that both synchronizers hold 1, and then
asserts it with a falling edge, which passes down the chain. The core reset
stays low from time 0, since its synchronizers run on ``clk`` and clear at the
first edge. Checks begin 4 edges after the new edge, as before. The workload
now takes 27,768 cycles (27,756 before), with the same 2,000 fused pixels per
1,000 cycles. With it:

    PASS  gatesim      22 of 22 items passed, 1259 s        (zfb_tile)
    PASS  gatesim      22 of 22 items passed, 1053 s        (zfb_blend)

and both ``tool:`` rows were removed.

Tile
----

``signoff run signoff/zfb_tile.toml -j 6 --record``::

    SIGNOFF OPEN zfb_tile (not signed off): 26 passed; open: electrical; ...
    fail slew/func/FF: 6 pins over; worst clkbuf_leaf_31_clk/A 0.3467 ns (at most 0.32), ...

The one open item is the clock net ``clknet_2_3_0_clk``. Read on this run's
routed database (``5_route.odb``, a scratch script walking the net's wire): the
net runs 232 um (M5 137, M4 93, M3 3 um) with 53 M4-M5 vias, where its sibling
``clknet_2_2_0_clk``, with 14 loads, runs 135 um. Its load is about 79 fF: 42 fF
of wire, eight BUFx24 inputs of 2.8 fF and the tree builder's CKINVDCx20 dummy
load of 14.4 fF at 40 um from the driver. At the tree stage its slew was
estimated at under 23 ps. The driver is already a BUFx24, and no threshold twin
of the dummy load has much less input capacitance (13.2 fF in RVT), so the
threshold ECO cannot mend it; removing the dummy load would leave its wire and
via on a pin that no longer exists. The fix to try is in the tree stage:
``-dont_use_dummy_load`` and a cap on the clock nets' wire length, with the tile
rebuilt from its tree and the top after it.

Blend sign-off after the rows were removed
------------------------------------------

``signoff run signoff/zfb_blend.toml -j 4 --record`` again, with the ``ir``
and ``gatesim`` rows gone from ``signoff/pending``::

    SIGNOFF PASS zfb_blend: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with the same figures: setup +3.4 ps, hold +5.8 ps, drop 0.355% (VDD) and
0.331% (VSS), DRC 0 judged markers on 36 of 100 windows, LVS traced, coverage
99.43% of lines and 99.41% of branches, mutants 30 of 30 and 18 of 20, power
31.45 mW on the workload (now the blend's figure in signoff/zfb_top.toml).

Top
---

``make top-place top-cts top-route top-final top-eco top-bumps THREADS=12`` on
the tile's and the new blend's final views (12 threads this time, so the top is
not the same as run 018's; the bump map came out unchanged). The H-tree's taps
arrive at 320.4 to 326.5 ps at SS on the global route (spread 6.2 ps), as in
run 018. The flow's ECO printed::

    eco: 27 slew violations mended, 0 left
    eco: round 0, 0 swaps: slow setup -86.1/-169.8 hold 24.4/0.0, fast setup 3.7/0.0 hold -4.0/-7.0 (WNS/TNS ps)

As in run 018 (-78.2 ps in the flow, +90.0 ps at sign-off), the flow's setup at
SS is read with the slow and fast corners loaded in one session, where the
divided clock's latency mixes the corners; sign-off times one corner at a time.

``make top-taps`` on the ECO'd top and its extracted parasitics
(runs/reports/htree_taps_SS.txt and _FF.txt): the six taps arrive at 302.9 to
310.3 ps at SS, a spread of 7.3 ps against 20 (met), and at 198.3 to 216.9 ps at
FF, a spread of 18.6 ps (run 016: 24.0 and 24.3 ps).

``signoff run signoff/zfb_top.toml -j 8 --record`` was started on this top.
Its clock check failed on one pin, which run 018's top had not::

    fail slew/func/TT: 156.97 ps (at most 60), g_stripe[3].u_warp_repeater.out_data[50]$_DFF_P_/CLK; 1 of 1883 pins over

The leaf buffer ``clkbuf_leaf_84_clk_tap_top`` at (166.0, 127.3) um drives eight
flops of ``u_fw_output`` beside it and this repeater flop 107 um away, at
(272.8, 159.7) um (read on the ECO'd database). The row ``zfb_top:clocks``
holds it. The rest of that run had not ended when this record was written, and
``make checks`` had read the top's sign-off database while the new run had
emptied its folder, so its SLVT check could not run and it must run again once
sign-off ends. Scan shift read 0 bits wrong on the tile's and the blend's chains
before that.

The same sign-off run, read at 00:51 while its DRC was still running (later
lines are not in this record)::

    FAIL  electrical   13 of 14 items passed, 59 s
            fail pending/*: nothing fails under the pending row zfb_top:electrical: remove the row
    FAIL  slack        40 of 42 items passed, 60 s
            fail hold/func/FF: -0.004641 ns (at least 0), m_flow_tready to u_fw_output.skid_valid$_SDFF_PN0_/D; 1 of 4652 endpoints miss, by 0.004641 ns in all
    FAIL  clocks       14 of 16 items passed, 237 s
    PASS  gatesim      22 of 22 items passed, 656 s
    PASS  ir           2 of 2 items passed, 1336 s
    PASS  mutants      2 of 2 items passed, 1361 s
    PASS  lvs          7 of 7 items passed, 1937 s

The slew pin of run 018 is gone, so the ``zfb_top:electrical`` row was removed.
Hold misses by 4.6 ps at FF on one input path into the flow output's skid
buffer, where run 018's top met it by 1.9 ps; the flow's ECO had read -4.0 ps
there and swapped the flop to RVT. That miss is the row ``zfb_top:slack``.
Both new misses at the top (this one and the clock pin) came with the build on
12 threads; the next top build goes back to 8 threads and mends them in its own
stages, not by relaxing anything.

The run ended at 01:08 (DRC took 5,478 s on 8 jobs)::

    PASS  drc          3 of 3 items passed, 5478 s
    SIGNOFF FAIL zfb_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels; ...

It failed on the two misses above, which had no row when it started, and on
the stale ``zfb_top:electrical`` row. Setup +87.9 ps, hold -4.6 ps, static drop
1.91% (13.4 mV) against 2.5%, DRC passed on 340 of 1,700 windows, sign-off's
clock latency 602.5 ps and skew 248.8 ps at the top's own registers. The levels
check is open on the tile alone. ``make checks`` was not run again on this top.
