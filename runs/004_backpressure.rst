Run 004: back-pressure overflowed a blend queue
===============================================

The bench's ``backpressure`` run stalls ``m_fused_tready`` and
``m_flow_tready`` in long random bursts with the inputs at full rate. It
stopped on an overflow assertion in the blend partition (commit 68d6d81)::

    rtl/zfb_blend_fifo.sv:76: Assertion failed in zfb_tb.dut.u_blend.g_lane[0].u_lane.u_records

Each blend lane keeps a record for every block whose flow has returned but
whose fused block has not opened yet. The lane held four, from the reading that
a tile runs at most four flows ahead. A tile starts blocks on its four-deep tag
queue alone, and with the output stalled one more block sits in its warp fetch
and one more partly in its warp buffer and partly in the blend's receive
buffer, so six records can wait. A scratch copy with eight entries peaked at
exactly six in all four lanes.

The record queue now holds six (commit f57a110), with the reasoning beside it.

===========================  ============  ============
figure                       before        after
===========================  ============  ============
``backpressure``             assertion     pass
blend cells, quick mapping   24,930        25,614
===========================  ============  ============
