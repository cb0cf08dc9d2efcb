Run 017: the partitions on a denser grid, and the top rebuilt on them
=====================================================================

Both partitions were placed, routed and signed off again from their netlists
(``make tile-place tile-cts tile-route tile-final tile-eco``, tile on 8 threads,
blend on 4), and the top was rebuilt from synthesis on their new views. Run
015's partitions missed their static drop by a factor of two, and the top of
run 016 missed hold on the divider, slew on 31 nets and the tap spread.

Partition changes
-----------------

Grid (flow/common/pdn.tcl, finding L3 in the design review). The M5 supply
pairs repeat every 2.7 um instead of 5.4 um. Rows that ended at a macro's halo
had hung up to 4.5 um past the last strap, and a 64x21 macro met a single strap
of each supply.

Clock gate clones (flow/common/cts_prepare.tcl). A gate's registers are split
into clones also where they spread over more than 30 um
(``CLOCK_GATE_MAX_SPAN``). In run 015 one tile register lay 50 um from the
other 12 registers of its clone's group, and its 68 um leaf net gave the only
clock pin over 60 ps of slew at TT (72.4 ps).

Scan. Each partition chain now ends on a flop with a synchronous reset
(``SCAN_CHAIN_END_RESET``), so that ``scan_out`` is known after reset.

Repair margins. Setup is repaired with 10 ps to spare at the clock tree and the
global route (``SETUP_SLACK_MARGIN``), because run 015's blend ended 0.6 ps
short at sign-off after an ECO to +10 ps on the flow's own extraction.

Hold in the ECO (flow/common/vt_eco.tcl). The routed partitions missed hold at
FF by 0.5 ps (blend) and 1.8 ps (tile) on scan hops. The threshold ECO now
swaps the driver of each register input below 2 ps of hold slack
(``ECO_HOLD_TARGET``) to its slower twin, and keeps a swap only where that
input's hold improves and the worst setup slack stays above the margin. A
first version that chose the cell with the most setup slack on the path took
the blend's setup to -1.8 ns and was replaced; on the tile,
``find_timing_paths`` on hold paths crashed OpenSTA (``sta::Path::minMax``), so
the misses are found by their register inputs' slack::

    eco: hold at g_lane[3].u_warp_buffer.in_ready$_SDFF_PN0_/SI -0.5 to 9.4 ps,
      g_lane[3].u_warp_buffer.storage[3][43]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R

The tile's ECO made 13 such swaps, and the flow's own extraction still read
-1.8 ps at FF on one endpoint. Sign-off's extraction found no hold miss.

Routing
-------

=========  ==========================  ==========================  ==============
level      global route                detailed route              hold buffers
=========  ==========================  ==========================  ==============
tile       25 min, 0 overflow, M5      2 h 17 min on 8 threads,    1,575 (run 015:
           at 4.99% of its capacity    15,348 then 0 violations    2,002)
blend      12 min, 0 overflow, M5      2 h 12 min on 4 threads,    242 (322)
           at 16.79%                   11,574 then 0 violations
=========  ==========================  ==========================  ==============

Sign-off of the partitions
--------------------------

``signoff run signoff/zfb_tile.toml -j 5 --record`` and ``signoff run
signoff/zfb_blend.toml -j 3 --record`` on the ECO'd final databases.

======================  =================================  =================================
item                    tile, run 015 / run 017            blend, run 015 / run 017
======================  =================================  =================================
setup                   +8.2 / +29.5 ps                    -0.6 / +8.3 ps
hold                    +5.0 / +5.5 ps                     +0.2 / +2.1 ps
static drop VDD         1.10% / passed (at most 0.5%)      0.955% / passed
static drop VSS         0.875% / passed                    0.841% / 0.645%
clock pin slew          72.4 ps at TT / passed             passed / passed
slew (electrical)       passed / 6 pins at FF, 346.7 ps    passed / passed
gate-level runs         seed 2 (tool) / the same           seed 2 (tool) / the same
DRC, LVS (traced)       passed / passed                    passed / passed
======================  =================================  =================================

The blend's verdict was SIGNOFF FAIL only because its pending row for the
setup miss had nothing left under it ("nothing fails under the pending row
zfb_blend:slack:setup/func/SS: remove the row"); the tile's failed on its
clock pin and drop rows in the same way, and on the new slew miss::

    fail slew/func/FF: 6 pins over; worst clkbuf_leaf_31_clk/A 0.3467 ns (at most 0.32),
      clkbuf_leaf_30_clk/A 0.345 ns (at most 0.32)
    fail drop/VSS: 0.645 % (at most 0.5), 4.51 mV at clkbuf_leaf_26_clk_regs (16.632, 34.56)

The slew miss is one clock tree net, ``clknet_2_3_0_clk``, on which a BUFx24
drives eight leaf buffers and the tree builder's CKINVDCx20 dummy load over
86 by 56 um. It passes at SS. It came with the denser grid, which takes twice
as many M5 tracks, and was not present in run 015. The blend's drop is now
worst at a clock leaf buffer near the west edge. The stale rows were removed
and the new misses listed in signoff/pending; the partitions were not run
again after that.

The gate-level rows were run again with signoff 1.6d, since the tool's notes
asked for ``tool:`` rows to be retried, and fail as before: every test from
seed 2 at cycle 4, with ``arready`` high during ``axil_aresetn``.

The top on the new partitions
-----------------------------

The top was built from synthesis to placement on the partitions' clock tree
views, then through clock tree, routing, the final database and its ECO on
their final views (build/flow/zfb_top). Changes for the top: the divider's
toggle register gets four HB4xp67_ASAP7_75t_R cells on its data input after
the clock tree (``DIVIDER_HOLD_CELL``, ``DIVIDER_HOLD_MARGIN`` 20 ps), hold is
repaired with 15 ps to spare and slew and capacitance with 20%, and the global
route step balances the H-tree's taps by swapping tap buffers to weaker
masters, each trial timed after an incremental reroute.

What the flow's logs printed:

=============================  ===============================================
step                           figure
=============================  ===============================================
global route, H-tree wires     trunk_3 235.4 um for a 48.6 um span, trunk_2
                               120.8 um, west_1 221.2 um for 56.6 um
taps, before the balance       301.8 to 354.0 ps (52.2 ps)
taps, after it (global route)  327.2 to 352.6 ps (25.5 ps at SS, 29.3 ps at FF)
detailed route                 0 violations
ECO                            tap spread 17.8 to 14.6 ps at SS (15.6 ps at
                               FF); setup -72.1 ps at SS (TNS -143.9 ps) with
                               no swap left; 14 slew misses mended, 3 left
=============================  ===============================================

The H-tree's router detours, up to four times the span, came where its
branches cross the spine and the north-south channel between the tiles; they
cost the taps about 25 ps against run 016. The setup miss was not traced.

The top's full sign-off (``signoff run signoff/zfb_top.toml -j 12 --record``)
was cut off by a machine shutdown before its drop and DRC runs. The parts that
had printed: slew at SS on 3 pins (worst ``_10621_/Y``, 379.3 ps; run 016: 31
pins), hold at FF -0.29 ps on one endpoint (``m_flow_tready`` to
``u_fw_output.skid_valid``; the divider's miss is gone), clock pin slew
75.8 ps at TT on ``u_fw_repeater.out_data[11]/CLK`` (1 of 1,883 pins, at most
60), and the macro check's obstruction differences on the threshold layers
between the partitions' abstracts that the top was placed with and the ones
written later. No verdict was recorded, so the top's figures in the README
stay those of run 016.
