Run 008: clock H-tree of the top
================================

The top's clock tree was built on the placed top of run 007
(``make -f flow/top.mk top-cts PARTITION_STAGE=4_cts``, commit d9c8392) and
reported at SS and FF, one corner a session (``make -f flow/top.mk
top-taps``). The partition views were written from the partitions' clock-tree
databases (``4_cts.odb``) as they stood at the run, so the paths into and out
of the partitions are estimates. All figures use wires estimated from the
placement, with clock wires as M6 and M7.

Structure
---------

``flow/zfb_top/htree.tcl`` finds the ``clk`` port, the five partition ``clk``
pins and the top's own sinks by query, and lays the tree along the middle of
the spine (y = 163.62 um). The branch point is the middle of the span of the
partition pins, x = 246.5 um on this die. The trunk and the two arms are
driven by BUFx12f SLVT buffers, and every tap by a BUFx6f SLVT tap buffer, so
that every tap sits behind exactly three buffers.

======================  ======================  ========  ========  =============================
buffer                  cell                    x/um      y/um      drives, pin span
======================  ======================  ========  ========  =============================
``clkbuf_htree_root``   BUFx12f_ASAP7_75t_SL    0.108     163.350   trunk, 246.2 um
``clkbuf_htree_west``   BUFx12f_ASAP7_75t_SL    246.024   163.350   west arm, 168.2 um
``clkbuf_htree_east``   BUFx12f_ASAP7_75t_SL    246.996   163.350   east arm, 166.2 um
``clkbuf_tap_u_tile0``  BUFx6f_ASAP7_75t_SL     79.110    163.350   ``u_tile0/clk``, 6.9 um
``clkbuf_tap_u_tile1``  BUFx6f_ASAP7_75t_SL     78.570    163.350   ``u_tile1/clk``, 6.1 um
``clkbuf_tap_u_tile3``  BUFx6f_ASAP7_75t_SL     413.910   163.350   ``u_tile3/clk``, 6.0 um
``clkbuf_tap_u_tile2``  BUFx6f_ASAP7_75t_SL     298.836   163.350   ``u_tile2/clk``, 58.6 um
``clkbuf_tap_u_blend``  BUFx6f_ASAP7_75t_SL     179.010   163.350   ``u_blend/clk``, 42.7 um
``clkbuf_tap_top``      BUFx6f_ASAP7_75t_SL     131.058   163.350   own tree root, 19.3 um
======================  ======================  ========  ========  =============================

Tiles 0, 1 and 3 sit at the ends of the arms. The pins of tile 2 and the blend
lie near the branch point, so their tap buffers slide along an arm, away from
the pin, until the tap arrives with the far taps at SS. The wire out to the
buffer and back pads the tap, about 105 um for tile 2 and 74 um for the blend.
Without it, tile 2's tap came 30 ps early (170.2 ps against 201.7 ps at SS,
the check of the spread below). The own tap is padded the same way after the
own tree is built.

The tree builder is given only ``clk_tap_top`` and ``axil_clk``
(``-clk_nets``), so the trunk is not buffered again. It lays its levels over
the bounding box of the top's registers, which is mostly partition, and
legalized the upper buffers into channels up to 80 um from the spine. A trial
with the same arguments gave 97.9 ps of spread at the own port registers at SS.
``flow/zfb_top/cts_finish.tcl`` therefore moves every branching buffer to the
mean of its loads, deepest first, which leaves 17.5 ps. It then pads the own
root with BUFx24 SLVT buffers, as the partitions pad theirs, to 320 ps less the
24.9 ps that the port's BUFx2 driving cell adds in the partitions' own count::

   htree: own port registers 155.0 ps after the own tap at slow as built, target 295.1 ps
   htree: 7 root buffers, own port registers 300.6 ps after the tap (20.8 ps a buffer)

The registers on ``axil_clk`` came 220 ps after the own port registers behind
the divider's clock-to-output and their own tree. The divider's output stage
now stands beside its register, and the register is clocked from the pad
buffer that brings them together at SS::

   htree: divider on clknet_leaf_18_clk_tap_top, divided clock registers +220.2 ps from the own port registers
   htree: divider on clk_top_root_3, divided clock registers +3.6 ps from the own port registers

Taps
----

The tap report (``4_htree_taps_SS.txt`` and ``4_htree_taps_FF.txt`` under the
top's reports) gives, with the functional constraints::

   spread of the six taps at SS: 4.2 ps (from 197.5 to 201.7 ps, mean 200.2 ps)
   spread of the six taps at FF: 4.5 ps (from 146.3 to 150.8 ps, mean 148.4 ps)

=========================  ==========  ==========
tap                        SS, ps      FF, ps
=========================  ==========  ==========
``u_tile0/clk``            201.7       150.8
``u_tile1/clk``            201.5       150.7
``u_tile2/clk``            199.9       146.3
``u_tile3/clk``            197.5       146.4
``u_blend/clk``            200.3       147.2
own tree root              200.3       148.8
spread                     4.2         4.5
=========================  ==========  ==========

The arrivals count from the port with its BUFx2 driving cell, which takes
24.9 ps at SS. The H-tree therefore takes about 177 ps of its 200 ps from the
port pin, or 202 ps with the driver.

=========================================  ============  ============
own registers                              SS, ps        FF, ps
=========================================  ============  ============
port registers, mean after the own tap     304.1         209.8
port registers, from the port              495.3-512.8   351.5-365.2
all ``clk`` registers, latest              515.6         367.7
``axil_clk`` registers, from the port      499.8-522.1   328.3-348.0
``axil_clk`` against the port registers    +0.4          -25.8
=========================================  ============  ============

Timing after the tree
---------------------

=============================  ===========  ===========
figure                         run 007      run 008
=============================  ===========  ===========
clocks                         ideal        propagated
setup WNS at SS                +113.0 ps    +46.1 ps
hold WNS at SS                 +38.6 ps     +19.8 ps
hold WNS at FF                 +13.3 ps     -1.3 ps
hold TNS at FF                 0            -8.7 ps
top cells, taps aside          7,665        9,944
cell area                      1,252.9 um2  1,465.2 um2
=============================  ===========  ===========

The worst setup path at SS is the reset into ``u_tile0/rst_n`` (+46.1 ps), and
on ``axil_clk`` it is ``s_axil_wready`` (+115.2 ps). At FF the worst hold is
an input skid register of the splitter, at -1.3 ps.

The repair in the flow inserted 2,146 hold buffers (BUFx2, 156.4 um2, 10.7% of
the top's cell area, over the 10% target). 1,541 of them sit on nets that leave
a partition. The views place the partitions' registers too early, because
``flow/common/write_abstract.tcl`` estimates parasitics while the clock is
still ideal, and the clock nets then get no wires. On the tile's database,
without the port's driving cell as the views are written, the port registers
come at 225.3 ps at SS that way, at 290.0 ps with the clock wires estimated as
M5 as in the partition flow, and at 329.2 ps with the platform's clock wires.
A trial with views written with the clock propagated first and the clock wires
as M5 gave::

   [INFO RSZ-0046] Found 231 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 654 hold buffers.

That is 47.7 um2, with setup +106.9 ps and hold +19.8 ps at SS, and hold
-1.3 ps at FF. The flow's own repair report reads worse than these, because
it runs with both corners loaded: ``s_axil_awready`` shows -137 ps of hold at
FF there and meets it in the one-corner sessions.

Open
----

- The views need the clock propagated before parasitics are estimated, and
  then ``top-cts`` again. The hold-buffer share is open until then.
- Routing layers are not assigned yet. The trunk and arms are estimated as M6
  and M7, and the route stage must keep them there.
- The padded taps drive long stubs, so tile 2's pin sees 46.5 ps of slew at
  SS, and 67 ps with the corrected views.
- The divider register now clocks about 210 ps before the other divider
  registers, and the flow repairs the hold from it to ``phase`` with buffers.
- The figures rest on placement estimates and on views of partitions whose
  trees have since been rebuilt. None of it was routed or extracted.
