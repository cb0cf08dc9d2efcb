Gossan-ZFB specification
========================

Gossan-ZFB fuses the wide and tele luma of a phone camera ISP. It receives
both images over a 1,024-column super-stripe, measures the flow from the wide
image to the tele image for every 8x8 block, regularizes the flow, warps the
tele pixels onto the wide grid and blends the two images. The block runs at
1.0 GHz in ASAP7 and is built as a two-level hierarchy: four identical search
tiles (``zfb_tile``, instances ``u_tile0`` to ``u_tile3``), one blend partition
(``zfb_blend``, instance ``u_blend``) and the top (``zfb_top``), which holds the
stream splitter, the AXI4-Lite registers, the clock divider, the reset
synchronizers, the repeater registers between partitions and the output stage.

This document gives the function exactly, so that the reference model in
``model/`` and the RTL can be compared bit for bit. Ports, registers, resets
and the rules for requests that meet on one resource are in
:doc:`interface`. The floorplan, clocking and budgets are in :doc:`plan`.

Frame geometry
--------------

A frame is 1,024 columns wide and ``8 * B`` rows high, where ``B`` is the
FRAME_BANDS setting (2 to 511). Pixels are 10-bit unsigned luma. ``W(r, c)`` is
the wide image and ``T(r, c)`` the tele image. Rows and columns count from 0 at
the top left.

The frame is cut into 8x8 blocks. Block ``(i, g)`` covers rows ``8i`` to
``8i + 7`` and columns ``8g`` to ``8g + 7``. ``i`` is the band (0 to ``B - 1``)
and ``g`` the global block column (0 to 127). Stripe ``k = g / 32`` (integer
division) is served by tile ``k``, and ``j = g mod 32`` is the block's column
within its stripe.

Tele pixels outside the frame repeat the nearest edge pixel::

    T(r, c) = T(clamp(r, 0, 8B - 1), clamp(c, 0, 1023))

Wide pixels are only read inside the frame.

Block matching
--------------

Each block is matched at 80 integer offsets, ``dx`` from -8 to +7 along the
camera baseline and ``dy`` from -2 to +2 across it. The offset index is
``n = 16 * (dy + 2) + (dx + 8)`` (0 to 79). The cost of an offset is the sum of
absolute differences over the block::

    cost(dx, dy) = sum over y, x in 0..7 of |W(8i + y, 8g + x) - T(8i + y + dy, 8g + x + dx)|

A cost fits in 16 bits (at most 64 x 1,023 = 65,472).

The best offset ``(bx, by)`` has the lowest cost. Where several offsets share
the lowest cost, the one with the lowest index ``n`` is taken. The second-best
cost ``second`` is the lowest cost among the other 79 offsets, so it equals
``best`` when the minimum is shared.

Confidence
  ``conf = 0`` when ``second = 0``. Otherwise
  ``conf = min(255, floor(256 * (second - best) / second))``.

Sub-pixel refinement
  Along the baseline, ``fx = 0`` when ``bx`` is -8 or +7. Otherwise, with
  ``cm = cost(bx - 1, by)``, ``cp = cost(bx + 1, by)`` and
  ``den = cm + cp - 2 * best``, ``fx = 0`` when ``den = 0`` and else
  ``fx = trunc(4 * (cm - cp) / den)``, where ``trunc`` rounds toward zero.
  Because ``best`` is the lowest cost, ``den`` is not negative and ``fx`` lies
  in -4 to +4. Across the baseline, ``fy`` follows the same rule with
  ``cost(bx, by - 1)`` and ``cost(bx, by + 1)``, and is 0 when ``by`` is -2 or
  +2.

Raw flow
  ``dx = clamp(8 * bx + fx, -64, 63)`` and ``dy = clamp(8 * by + fy, -16, 16)``,
  both in eighths of a pixel. The raw flow word has 21 bits: ``dx`` in bits 6:0
  and ``dy`` in bits 12:7 (both two's complement), and ``conf`` in bits 20:13.

Regularization
--------------

The blend partition applies a causal five-point median to the raw flow of each
block. The five points are the block itself (C), its left neighbor (L,
``(i, g - 1)``), up-left (UL, ``(i - 1, g - 1)``), up (U, ``(i - 1, g)``) and
up-right (UR, ``(i - 1, g + 1)``). The median is taken separately over the
five ``dx`` values and the five ``dy`` values, as signed numbers. The
confidence of the block is kept as it is.

A neighbor that is not available is replaced by C:

- In band 0, UL, U and UR are not available.
- In a stripe's column 0 (``j = 0``), L and UL are not available. The tiles
  work through the same blocks in the same order, though not in the same
  cycle, so the left stripe's column 31 is not computed yet when column 0 is
  regularized, and every stripe's left edge is treated as an image edge.
- In block column 127, UR is not available. In column 31 of stripes 0 to 2,
  UR is column 0 of the next stripe in the previous band, which the blend
  partition keeps in a register for that purpose.

The regularized flow ``(rdx, rdy)`` goes back to the tile within 10 cycles of
the tile's flow register, as a 13-bit word with ``rdx`` in bits 6:0 and ``rdy``
in bits 12:7.

Warp
----

The tile resamples its tele pixels onto the wide grid with the regularized
flow of the block. With ``ix = floor(rdx / 8)``, ``ax = rdx - 8 * ix``,
``iy = floor(rdy / 8)`` and ``ay = rdy - 8 * iy`` (so ``ax`` and ``ay`` lie in
0 to 7), each pixel ``(r, c)`` of the block gives::

    P00 = T(r + iy,     c + ix)        P01 = T(r + iy,     c + ix + 1)
    P10 = T(r + iy + 1, c + ix)        P11 = T(r + iy + 1, c + ix + 1)

    warped = ((8 - ax)(8 - ay) P00 + ax (8 - ay) P01 + (8 - ax) ay P10 + ax ay P11 + 32) >> 6

A term whose factor is 0 contributes nothing, so when ``ay = 0`` the rows
``r + iy + 1`` need not be read, and when ``ax = 0`` the columns ``c + ix + 1``
need not be read. Every tele pixel that is read lies within the stripe's
columns ``256k - 8`` to ``256k + 263`` and the band's rows ``8i - 2`` to
``8i + 9``.

Occlusion and block weight
--------------------------

A block is occluded when its regularized ``rdx`` steps by more than OCC_STEP
against a neighbor along the baseline:

- for ``j`` of 1 or more, ``|rdx(i, g) - rdx(i, g - 1)| > OCC_STEP``;
- in addition, in column 31 of stripes 0 to 2,
  ``|rdx(i, g) - rdx(i, g + 1)| > OCC_STEP``, where ``(i, g + 1)`` is column 0
  of the next stripe in the same band. A step across a stripe edge therefore
  flags the block on the left of the edge, because column 0 of a stripe is
  regularized before its left neighbor exists.

The block weight ``w`` (0 to 64, where 64 selects the tele pixel alone) is::

    w = 0                                                          if the block is occluded
    w = clamp(floor((conf - CONF_OFFSET) * CONF_GAIN / 32), 0, 64)   otherwise

with ``conf - CONF_OFFSET`` taken as a signed number.

Feathering and fusion
---------------------

The weight is feathered per pixel between nodes that sit on each block's last
pixel (row 7, column 7). True block centers would need the next band's
weights, which would mean buffering a band of warped pixels, so every node
lies half a block down and right of its block's center. A pixel is
interpolated between the nodes of its own block and of the left, up and
up-left blocks, which keeps the weight causal and continuous across block
edges.

For pixel ``(y, x)`` of block ``(i, g)`` (``y`` and ``x`` from 0 to 7), the four
node weights start as ``WC = w(i, g)``, ``WL = w(i, g - 1)``,
``WU = w(i - 1, g)`` and ``WUL = w(i - 1, g - 1)``, and are then replaced in
this order:

1. In column 31 of stripes 0 to 2: ``WC = w(i, g + 1)`` and
   ``WU = w(i - 1, g + 1)``, the weights of column 0 of the next stripe in
   this band and the previous one. The weight then ramps to the next stripe's
   value by the stripe's last pixel, so it is continuous across the stripe
   edge.
2. In band 0: ``WU = WC`` and ``WUL = WL``.
3. In column 0 of a stripe: ``WL = WC`` and ``WUL = WU``.

With ``a = x + 1`` and ``b = y + 1``::

    wp = (8 - a)(8 - b) WUL + a (8 - b) WU + (8 - a) b WL + a b WC      (0 to 4096)

    fused = (wp * warped + (4096 - wp) * W(r, c) + 2048) >> 12

Outputs
-------

The fused image leaves in 8x8 block order. Each band leaves as block column 0
of stripes 0, 1, 2 and 3, then block column 1 of each stripe, and so on to
column 31. A block is 16 beats of 4 pixels in raster order: beat ``2y + h``
carries pixels ``x = 4h`` to ``4h + 3`` of row ``y``, pixel ``4h + p`` in bits
``10p + 9`` to ``10p``.

For each block, in the same order, a 32-bit flow-and-weight word leaves for
the chroma path:

=========  ==========================================================
bits       field
=========  ==========================================================
6:0        ``rdx``, eighths of a pixel, two's complement
12:7       ``rdy``, eighths of a pixel, two's complement
19:13      ``w``, the block's own weight (before the column-31 replacement)
27:20      ``conf``
28         occlusion flag
31:29      0
=========  ==========================================================

Throughput
----------

The SAD array has ``SAD_LANES`` accumulators per tile, each adding one absolute
difference per cycle. A block takes ``5120 / SAD_LANES`` cycles (128 at the
planned 40 lanes), and the four tiles run side by side, so the block sustains
``4 * 64 / (5120 / SAD_LANES) = SAD_LANES / 20`` pixels per cycle, which is 2.0
pixels per cycle at 40 lanes. Every other stage has a peak of 4 pixels per
cycle, so the SAD array alone sets the rate, and it must start a new block in
the cycle after the last one ends for as long as both input streams keep up.
