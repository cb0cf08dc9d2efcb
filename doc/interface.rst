Interface
=========

This page gives what you see at the ports and registers of every level, fully
enough to verify the block from. The function behind it is in
:doc:`specification`.

Clocks and resets
-----------------

=================  =========  ========================================================
port               direction  description
=================  =========  ========================================================
``clk``            in         core clock, 1.0 GHz (10 ns in scan shift)
``rst_n``          in         core reset, active low, asserted asynchronously
``axil_aresetn``   in         AXI4-Lite reset, active low, asserted asynchronously
``axil_phase``     out        phase of ``axil_clk``, registered on ``clk``
=================  =========  ========================================================

``axil_clk`` is made inside the top by dividing ``clk`` by two, so it is
synchronous to ``clk`` and every rising edge of ``axil_clk`` coincides with a
rising edge of ``clk``. ``axil_phase`` is 1 in exactly the core cycles that end
with a rising edge of ``axil_clk``. An AXI4-Lite master samples and drives the
AXI4-Lite ports on those edges, which you find as the rising edges of ``clk``
at the end of a cycle in which ``axil_phase`` is 1. While ``axil_clk`` is
stopped, ``axil_phase`` is 0.

Core reset alone
  While ``rst_n`` is low, the core domain (the partitions, the splitter, the
  configuration shadow sets and the output stage) is cleared, and the frame in
  progress is dropped. ``s_wide_tready``, ``s_tele_tready``,
  ``m_fused_tvalid`` and ``m_flow_tvalid`` are low from the cycle in which
  ``rst_n`` falls until the core leaves reset at the second rising edge of
  ``clk`` after ``rst_n`` rises. An input stream then looks at its offered
  beat for a cycle before it can raise ``tready``, so the first beat can
  transfer at the fourth rising edge. The count starts with the first rising
  edge that comes at least a setup time after ``rst_n`` rises, and it can be
  one edge more when the synchronizer resolves late. The AXI4-Lite registers,
  a pending commit, the divider and ``axil_phase`` are not touched, and
  AXI4-Lite transfers go on as normal during a core reset.

AXI4-Lite reset alone
  While ``axil_aresetn`` is low, the divider is cleared, ``axil_clk`` stops low
  and ``axil_phase`` is 0. ``awready``, ``wready``, ``arready``, ``bvalid`` and
  ``rvalid`` are low from the cycle in which ``axil_aresetn`` falls. After
  release the divider restarts. The first rising edge of ``axil_clk`` comes at
  the fourth rising edge of ``clk`` after ``axil_aresetn`` rises, counted as
  for ``rst_n``, and can be one edge later when the synchronizer resolves
  late. The AXI4-Lite domain then stays in reset for two more ``axil_clk``
  cycles, which returns every register to its default and clears a pending
  commit. The first transfer can be taken at the third rising edge of
  ``axil_clk`` after the release. The core keeps running with the settings
  that it has loaded, and frames go on without a break.

No port accepts a transfer while the logic behind it is in reset. An access
that is presented in the first cycle after a reset ends is accepted as soon as
the logic behind the port is out of reset, and completes normally.

Pixel input streams
-------------------

Both input streams are AXI4-Stream, four pixels a beat, on ``clk``. A beat
transfers in a cycle in which ``tvalid`` and ``tready`` are both high.

========================  =========  ==============================================
port                      direction  description
========================  =========  ==============================================
``s_wide_tdata[39:0]``    in         pixels ``4b`` to ``4b + 3`` of a line, pixel
                                     ``4b + p`` in bits ``10p + 9`` to ``10p``
``s_wide_tvalid``         in         beat valid
``s_wide_tuser[2:0]``     in         bit 0: start of frame (first beat of row 0);
                                     bits 2:1: frame number, read with bit 0
``s_wide_tlast``          in         end of line (beat 255)
``s_wide_tready``         out        beat accepted
``s_tele_*``              as above   the tele image, in the same format
========================  =========  ==============================================

A line is 256 beats. The beat count restarts after every beat with ``tlast``
and at every start of frame. The frame number counts frames modulo 4 at the
source, and both clients must give the wide and tele images of one scene the
same number.

Frame pairing after a core reset
  The read clients are not reset with the core, so after ``rst_n`` each stream
  may be anywhere in a frame, and the two streams may be in different frames.
  From the end of a core reset, each stream accepts and discards beats until a
  beat with start of frame. A seeking stream discards at half rate, because it
  looks at each offered beat in a cycle with ``tready`` low and raises
  ``tready`` in the next cycle only for a beat that it discards. It then holds
  that beat (``tready`` low) until the other stream also holds a start of
  frame. With both held, the frame numbers are compared. If they are equal,
  both frames are taken. If the wide number is one ahead of the tele number
  (modulo 4), the tele stream discards its held beat and the rest of that
  frame, and the wide stream keeps holding. If the wide number is two or three
  ahead, the wide stream discards its frame in the same way. This pairs the
  frames of one scene while, at the end of the reset, the wide stream's next
  start of frame is at most one frame ahead of the tele stream's, and the tele
  stream's at most two frames ahead of the wide stream's. Farther apart, it
  pairs frames that are a multiple of four scenes apart. Once a pair has been
  taken, frames are taken in order and the numbers are not compared again
  until the next core reset. STATUS bit 16 shows that pairing is still in
  progress.

Output streams
--------------

============================  =========  ========================================
port                          direction  description
============================  =========  ========================================
``m_fused_tdata[39:0]``       out        four fused pixels of a block row
``m_fused_tvalid``            out        beat valid
``m_fused_tuser``             out        start of frame (first beat of block
                                         ``(0, 0)``)
``m_fused_tlast``             out        end of block (beat 15)
``m_fused_tready``            in         beat accepted
``m_flow_tdata[31:0]``        out        flow-and-weight word of a block
``m_flow_tvalid``             out        word valid
``m_flow_tuser``              out        start of frame (word of block ``(0, 0)``)
``m_flow_tready``             in         word accepted
============================  =========  ========================================

Both are AXI4-Stream: once ``tvalid`` is high it stays high, with the same
data, until the transfer. The orders and formats are in :doc:`specification`.
The two streams are independent in time but not in capacity: if one of them is
held off for long, the other stops too, after its buffers fill.

AXI4-Lite
---------

The slave has a 12-bit address and 32-bit data on ``axil_clk``. It has
``s_axil_awaddr[11:0]``, ``awvalid``, ``awready``, ``s_axil_wdata[31:0]``,
``wstrb[3:0]``, ``wvalid``, ``wready``, ``s_axil_bresp[1:0]``, ``bvalid``,
``bready``, ``s_axil_araddr[11:0]``, ``arvalid``, ``arready``,
``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``rvalid`` and ``rready``, all
with the prefix ``s_axil_``. There are no protection ports.

- A write is taken when both the address and the data are present:
  ``awready`` and ``wready`` rise together in that cycle. The register changes
  at that edge, and ``bvalid`` rises in the next cycle.
- A read is taken when ``arvalid`` is high and no read response is waiting.
  ``rvalid`` rises in the next cycle with the data as it was at the edge that
  took the address.
- A write and a read of one register taken at the same edge: the read returns
  the value from before the write.
- Only one write and one read are outstanding. ``awready`` and ``wready`` stay
  low while a write response waits, and ``arready`` while a read response
  waits.
- ``wstrb`` selects the bytes that are written. A read-only register ignores
  writes. An address that maps to no register reads 0, ignores writes and
  responds OKAY. The low two address bits are ignored. Every response is OKAY.

=========  ===========  ======  =========  =======================================
address    name         access  default    fields
=========  ===========  ======  =========  =======================================
0x000      ID           RO      5A464201   identification
0x004      COMMIT       RW      0          bit 0: write 1 to ask for a commit;
                                           reads 1 while one is pending
0x008      FRAME_BANDS  RW      135        bits 8:0: frame height in 8-row bands;
                                           loaded as 2 when below 2
0x00C      OCC_STEP     RW      16         bits 6:0: occlusion step, in eighths
                                           of a pixel
0x010      CONF_OFFSET  RW      32         bits 7:0
0x014      CONF_GAIN    RW      32         bits 7:0
0x018      STATUS       RO      10000      bits 15:0: frames completed; bit 16:
                                           frame pairing in progress
0x01C      TILE_BAND01  RO      0          bits 8:0: band of tile 0's latest SAD
                                           pass; bits 24:16: tile 1's
0x020      TILE_BAND23  RO      0          bits 8:0: tile 2; bits 24:16: tile 3
=========  ===========  ======  =========  =======================================

Unused bits read 0. Writing 0 to COMMIT has no effect. The frame count in
STATUS counts frames whose last fused beat has left the blend partition, wraps
at 65,536 and is cleared by a core reset. A read counts a frame when it is
taken at an AXI4-Lite edge at most 2 cycles of ``clk`` before the frame's last
fused beat transfers on ``m_fused_*``, or at any later edge, and the count can
rise while up to 9 of the frame's last beats still wait in the top's output
stage. STATUS bit 16 is 1 from a core reset until the first pair of
frames is taken, so STATUS reads 0x0001_0000 after a core reset.

Each TILE_BAND field shows the band of the pass that the tile's SAD array
started last. While the tile waits for rows, and between frames, the field
keeps that band, so it shows the frame's last band until the tile starts the
next frame. A core reset sets every field to 0. The tiles work through the
same blocks in the same order but not in the same cycle, so near a band or
frame boundary two fields can differ by one band, or one can show band 0 of
the next frame while another still shows the last band.

Configuration and commits
-------------------------

Settings reach the core through a shadow set, so that a group of register
writes takes effect together on a frame boundary. Write the settings, then
write 1 to COMMIT. When the splitter takes a start of frame on the wide
stream and a commit is pending, it copies FRAME_BANDS, OCC_STEP, CONF_OFFSET and
CONF_GAIN into the shadow set, and the commit is no longer pending. Without a
pending commit the shadow set keeps its settings. The first frame taken after a
core reset loads the registers whether a commit is pending or not, because
the core reset has cleared the shadow set. An AXI4-Lite reset clears a pending
commit and returns the registers to their defaults, but the core goes on with
the shadow set that it has.

The splitter takes the wide start of frame at the edge after the one at which
the beat transfers on ``s_wide_*``, or at a later edge while tile 0 cannot
accept the beat. Tile 0 accepts it at once when the tiles hold nothing of the
stream, as after a core reset or once the previous frame's last fused beat has
left. The commit stops being pending at the first AXI4-Lite edge after the edge
that follows the take.

Core reset at a start of frame
  A core reset drops a start of frame that the splitter has not taken. If
  ``rst_n`` is low at the edge that would take the wide start of frame, that
  start of frame takes no commit: a pending commit stays pending, COMMIT reads
  1 through the reset, and the first frame taken after the reset takes it. If
  ``rst_n`` falls after that edge, the start of frame has taken the commit
  although its frame is dropped, so COMMIT reads 0. In both cases the first
  frame after the reset loads the registers. For example, with the wide start
  of frame transferred at edge ``n`` to idle tiles, a reset that falls between
  edges ``n`` and ``n + 1`` leaves COMMIT at 1, and one that falls between
  edges ``n + 1`` and ``n + 2`` leaves it at 0.

Frames overlap in the pipeline: a tile's row cache holds 22 rows, so a whole
frame of 16 rows can wait in it behind the previous frame. The top therefore
raises ``cfg_take`` for one cycle after each wide start of frame that the
splitter takes, in the first cycle in which the ``cfg_*`` ports hold that
frame's settings, whether or not a commit was pending. Each partition
registers ``cfg_*`` and ``cfg_take`` and, at each take, writes the settings
into a frame queue of four entries. Each stage that uses settings reads the
queue with a pointer of its own, takes the entry at its own first block of a
frame and then steps to the next entry. The tile's SAD array takes FRAME_BANDS
at the first pass of a frame. Each blend lane takes OCC_STEP, CONF_OFFSET and
CONF_GAIN at its stripe's first flow word of a frame. The blend partition's
block order reads the height for stripes 0 to 3 from one entry and steps at
stripe 3's first block of a frame, and its frame count follows from that
height. Four entries suffice, because a frame is at least 16 rows, a tile's
row cache holds 22 and the tiles run at most a few blocks ahead of the block
order, so while the slowest stage still works toward frame ``f``, at most
frames ``f + 1`` and ``f + 2`` have been taken. A take into a full queue fails
an assertion in simulation.

Write and read collisions
-------------------------

===================================================  ============================================
case                                                 outcome
===================================================  ============================================
AXI4-Lite write and read of one register at one      read returns the old value
edge
COMMIT write taken at or before the edge that        the commit applies to that frame. A
takes the wide start of frame                        COMMIT write taken at a later edge
                                                     applies to the next frame, because the
                                                     shadow set is copied at the edge after
                                                     the one that takes the start of frame
register write after the commit, before the start    that write applies to the frame too, because
of frame                                             the copy is made at the start of frame
core reset and the wide start of frame, with a       ``rst_n`` low at the edge that takes the start
commit pending                                       of frame: the commit stays pending for the
                                                     first frame after the reset. ``rst_n`` falling
                                                     after that edge: the commit is taken, and the
                                                     frame is dropped
AXI4-Lite reset and the wide start of frame, with a  ``axil_aresetn`` low at the edge that takes
commit pending                                       the start of frame: the frame takes no commit,
                                                     as if none were pending. ``axil_aresetn``
                                                     falling after that edge: the frame takes the
                                                     committed settings. Either way COMMIT reads
                                                     0 after the reset
tele or wide cache write and a read of one bank in   the read goes first; the write waits in its
one cycle                                            four-word buffer for a cycle in which no read
                                                     uses that bank
flow row store read ahead of column ``j + 1`` and    the read of the previous band's entry happens
write behind of column ``j - 1``                     before the write of that entry, so no entry
                                                     is overwritten before it is read
two frames' settings in flight                       each stage uses the settings of the frame of
                                                     the block it works on
===================================================  ============================================

Scan
----

===================  =========  ===================================================
port                 direction  description
===================  =========  ===================================================
``scan_en``          in         shift enable, also the test enable of every clock gate
``scan_in[11:0]``    in         chain inputs: bits ``2k+1:2k`` tile ``k``, 9:8 the
                                blend partition, 10 the top's ``clk`` chain, 11 the
                                top's ``axil_clk`` chain
``scan_out[11:0]``   out        chain outputs, in the same order
===================  =========  ===================================================

In functional mode hold ``scan_en`` at 0. The chains shift at 100 MHz, and the
``axil_clk`` chain at half that rate, because the divider keeps running in
shift. The reset synchronizers and the divider are not on a chain.

Partition ports
---------------

Every signal between partitions is registered at the source partition and
again at the sink, and the top adds one repeater register on each path. A
stream between partitions uses ready with latency: a beat transfers in every
cycle in which ``tvalid`` is high, and the sender raises ``tvalid`` only in a
cycle in which the ``tready`` that it receives is high. The receiver lowers
``tready`` while its buffer could not take every beat that may still be in
flight, which is 6 beats with a repeater each way. ``flow*`` and ``rflow*`` have
no ready: the receiver always takes them.

``zfb_tile``:

=========================  =========  ================================================
port                       direction  description
=========================  =========  ================================================
``clk``, ``rst_n``         in         core clock; synchronized core reset, registered
                                      again inside
``tele_tdata[39:0]``       in         tele beats ``64k - 2`` to ``64k + 65`` of a line
                                      (68 beats, edge pixel repeated outside the image)
``tele_tvalid``            in         beat valid
``tele_tuser``             in         first beat of the frame
``tele_tlast``             in         last beat of a line
``tele_tready``            out        ready, with latency
``wide_tdata[39:0]``       in         wide beats ``64k`` to ``64k + 63`` of a line
``wide_tvalid``,           in         as for tele
``wide_tuser``,
``wide_tlast``
``wide_tready``            out        ready, with latency
``flow_tdata[20:0]``       out        raw flow word of the block
``flow_tvalid``            out        one cycle per block
``flow_tuser``             out        first block of a frame
``rflow_tdata[12:0]``      in         regularized flow of the block
``rflow_tvalid``           in         one cycle per block
``warp_tdata[79:0]``       out        four pairs, pair ``p`` with the warped tele pixel
                                      in bits ``20p + 9:20p`` and the wide pixel in
                                      ``20p + 19:20p + 10``
``warp_tvalid``            out        beat valid
``warp_tuser``             out        first beat of a frame
``warp_tlast``             out        last beat of a block
``warp_tready``            in         ready, with latency
``cfg_bands[8:0]``         in         FRAME_BANDS of the shadow set
``cfg_take``               in         high for one cycle when ``cfg_bands`` first
                                      holds a newly taken frame's setting
``stat_band[8:0]``         out        band of the SAD array's latest pass, kept
                                      while it waits for rows and between frames;
                                      0 after a core reset
``scan_en``                in         shift enable
``scan_in[1:0]``           in         chain inputs
``scan_out[1:0]``          out        chain outputs
=========================  =========  ================================================

``zfb_blend``, with ``k`` from 0 to 3:

=============================  =========  ============================================
port                           direction  description
=============================  =========  ============================================
``clk``, ``rst_n``             in         as for the tile
``flow<k>_tdata[20:0]``,       in         raw flow from tile ``k``
``flow<k>_tvalid``,
``flow<k>_tuser``
``rflow<k>_tdata[12:0]``,      out        regularized flow to tile ``k``
``rflow<k>_tvalid``
``warp<k>_tdata[79:0]``,       in         warped pairs from tile ``k``
``warp<k>_tvalid``,
``warp<k>_tuser``,
``warp<k>_tlast``
``warp<k>_tready``             out        ready, with latency
``fused_tdata[39:0]``,         out        fused luma, AXI4-Stream toward the top's
``fused_tvalid``,                         output stage
``fused_tuser``,
``fused_tlast``
``fused_tready``               in         ready, with latency
``fw_tdata[31:0]``,            out        flow-and-weight word
``fw_tvalid``, ``fw_tuser``
``fw_tready``                  in         ready, with latency
``cfg_bands[8:0]``,            in         settings of the shadow set
``cfg_occ_step[6:0]``,
``cfg_conf_offset[7:0]``,
``cfg_conf_gain[7:0]``
``cfg_take``                   in         high for one cycle when ``cfg_*`` first hold
                                          a newly taken frame's settings
``stat_frames[15:0]``          out        frames completed
``scan_en``,                   in/out     scan
``scan_in[1:0]``,
``scan_out[1:0]``
=============================  =========  ============================================

The blend partition returns ``rflow<k>`` at most 5 cycles after ``flow<k>``
reaches its input, so the round trip from the tile's flow register through the
two repeaters and back to the tile's input register is at most 10 cycles.
