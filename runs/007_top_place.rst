Run 007: top placement with scan and the output-stage fix
==========================================================

The top was placed again on the L outline with the same views of the placed
partitions (``make -f flow/top.mk top-clean top-place``, then ``top-timing``
with ``TIMING_CORNER`` at SS and FF), this time with scan flops and two chains,
and with the output stages rebuilt.

Cause
-----

Run 006 missed setup at SS by 134.9 ps, all of it in the output stages. Its
timer showed the worst path as::

   u_fw_output.u_buffer.in_ready$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)  951.58 1086.49 -134.91 (VIOLATED)

``m_flow_tready`` and ``m_fused_tready`` popped the receive buffer directly,
so a port with a 400 ps input budget ran through about six logic levels into
the buffer's ready, count and pointer registers, which sit about 150 um from
the south edge. ``m_flow_tvalid`` was gated by ``u_core_reset_sync`` through
the core reset's buffer tree and missed its 450 ps output budget by 62.0 ps.

Fix
---

Each output stage now ends in a registered output buffer: the port's valid and
data registers and one skid entry. The receive buffer pops whenever the skid
entry is free, so ``m_*_tready`` only decides whether the output register loads
and whether the skid entry fills. Two more instances of ``zfb_reset_sync``,
``u_input_port_reset_sync`` and ``u_output_port_reset_sync``, gate
``s_*_tready`` and ``m_*_tvalid``. They clear asynchronously with ``rst_n`` as
before. Their flops carry a keep attribute, because synthesis otherwise merged
all three core synchronizers into one. The first attempt showed it in the scan
swap::

   scan: swapped 1903 flops to SDFH, kept 9 sequential cells off the chains

With the attribute in place, all 13 asynchronous flops stay::

   scan: swapped 1903 flops to SDFH, kept 13 sequential cells off the chains
   scan: chain 0 has 1841 flops in 50 columns, from scan_in[10] to scan_out[10]
   scan: chain 1 has 62 flops in 20 columns, from scan_in[11] to scan_out[11]

The chains are stitched in placement order after global placement, with
``SCAN_PORT_OFFSET`` = 10 in ``flow/zfb_top/config.mk``. The five reset
synchronizers and the divider stay off the chains.

Results
-------

The placed top at SS, ideal clocks::

   Placed cells of the top: 7665, 1252.9 um2
   worst slack max 112.97
   tns max 0.00
   worst slack min 38.55

At FF, hold reads ``worst slack min 13.26`` in the functional, shift and flow
constraints alike.

=============================================  ===========  ===========
figure                                         run 006      run 007
=============================================  ===========  ===========
setup WNS at SS                                -134.9 ps    +113.0 ps
setup TNS at SS                                -691 ps      0 ps
``m_*_tready`` to a register, worst slack      -134.9 ps    +162.2 ps
``m_flow_tvalid``, worst slack                 -62.0 ps     +202.7 ps
``s_*_tready``, worst slack                    +258.5 ps    +340.2 ps
hold WNS at SS                                 +39.9 ps     +38.6 ps
hold WNS at FF                                 not run      +13.3 ps
top cells, taps aside                          7,102        7,665
cell area                                      1,011.6 um2  1,252.9 um2
flops on a scan chain                          0            1,903
=============================================  ===========  ===========

The worst setup path is now ``s_axil_wvalid`` to ``s_axil_wready`` on
``axil_clk``, and on ``clk`` it is ``axil_phase`` at +113.8 ps. Most of the
added area is the SDFH flops. The early sign-off run
(``signoff run signoff/zfb_top.toml --early`` on ``3_place.odb``) ends with::

   SIGNOFF PARTIAL zfb_top (not signed off): 5 passed

Lock, placement, exceptions, constrained and sdc pass. The partitions still
have no Liberty in that run, so the paths into them are not judged there.

The unit bench (5 of 5), the independent bench (11 of 11 runs at 1 ns) and the
four-state reset simulation pass on this RTL. A copy of the RTL with the skid
entry disabled fails the independent bench's ``backpressure`` run.
