Run 009: partition clock trees to 320 ps
=======================================

The clock tree of each partition must bring the clock to its port registers
320 ps after its ``clk`` pin at SS, within 15 ps, so that every level of the
hierarchy meets the same port budgets. The first tree was built with the
stock settings on the placed databases of run 002 (``make tile-cts`` on
commit e837b66's placement, scripts of commit 252dca3 being written).

The stock tree was 110 ps too slow in the tile::

    clock: port registers' mean arrival at slow is 430.6 ps as built, target 320 ps
    [WARNING FLW-0941] clock: port registers' mean arrival 430.6 ps exceeds the target 320 ps

Three causes showed in the clock paths. The ``clk`` port's BUFx2 driver, from
the constraints, fed a long net and cost about 70 ps with 163 ps of slew. The
tree builder treated the 79 clock gates as macros with the depth of their own
trees, and one gate over 830 registers needed 190 ps below it, so every free
branch was padded with five delay buffers to match. Every stage was an LVT
BUFx24 of about 25 to 45 ps at SS. The gated branches also came out 100 ps
apart, because the builder's estimate of their depth differed from the timing.

The fixes, each measured on the tile with the tree alone:

=====================================================  ==========================  ================
change                                                 port registers at SS        all registers
=====================================================  ==========================  ================
stock tree                                             430.6 ps (414 to 450)       362 to 472 ps
buffer at the clock port                               404.1 ps (390 to 421)       340 to 443 ps
gates split to 64 registers, made ICGx3 LVT            329.1 ps (305 to 352)       305 to 356 ps
SLVT BUFx24 tree, ICGx3 SLVT gates, macro clusters     286.4 ps (276 to 299)       257 to 299 ps
root padded with two more BUFx24 at the port           327.6 ps (318 to 341)       299 to 355 ps
=====================================================  ==========================  ================

The split clones each gate by its registers' places, in halves across the
longer side, until no clone clocks more than 64 registers. Splits at 160 and 32
registers gave 385 ps and worse balance. Larger sink clusters, balanced levels
and clusters of ten gates changed the latency by less than 10 ps, and the gate
clusters were dropped again in run 008. Ignoring the
gates' depth (``-no_insertion_delay``) gave 300 ps but 145 ps of spread.

The macros are taken off the clock net before the tree is built and hung on
buffers of their own, fed one level above the nearest free leaf, so the
row caches are clocked a little ahead of their neighbours (305.6 against
310.3 ps in the tile). The SLVT share stays about 10% in the tile and 7% in
the blend partition.

Two settings of the repair after the tree came from the same runs. With a
20 ps hold margin nearly every scan hop took a buffer (8,637 hold endpoints in
the tile, over 6,400 buffers in the blend partition and still climbing), since
most hops have 0 to 20 ps of hold slack before repair. A 10 ps margin, which
still covers the 4 to 6 ps that hold loses in the flat assembly, took 4,120
buffers in the blend partition (5.8% of its cell area) and 7,576 in the tile
(7.0%). ``scan_en`` and ``scan_in`` get ten periods for setup in the flow's
constraints, as in shift: counted from the mean arrival, a one-cycle check
failed every clock gate's SE by up to 290 ps and kept repair busy for nothing.

Not checked in this run: the latency after routing, and the clock pin slew at
TT (38.8 ps was the worst at SS).
