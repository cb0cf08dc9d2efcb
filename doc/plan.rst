Implementation plan
===================

This page derives the main sizes and margins of Gossan-ZFB from its function
and its targets: the memories, the SAD schedule, the pipeline between the
partitions, the floorplan, the clocks and the power grid. The function itself
is in :doc:`specification`, the ports in :doc:`interface`.

Levels
------

==================  =============  =============================  ===================  ========================
level               module         instances                      own cells, estimate  macros
==================  =============  =============================  ===================  ========================
top                 ``zfb_top``    1                              12,000               none of its own
search tile         ``zfb_tile``   ``u_tile0`` to ``u_tile3``     23,000               4 x ``fakeram_256x128``
blend partition     ``zfb_blend``  ``u_blend``                    18,000               4 x ``fakeram7_64x21``
==================  =============  =============================  ===================  ========================

The sizing parameter is ``SAD_LANES``, the number of SAD accumulators per
tile. A block needs whole passes over the 80 offsets, so 80 / ``SAD_LANES``
must be an integer and the legal values are 20, 40 and 80. The measured cell
counts and the chosen value are in the README.

Row caches
----------

Each tile holds its stripe's tele and wide rows in single-port SRAMs of 256
words of 128 bits. A word holds 12 pixels of 10 bits, and bits 127:120 are
written 0.

A tile's tele line is 68 beats of 4 pixels (columns ``256k - 8`` to
``256k + 263``), 272 pixels, which takes 23 words. Row ``r`` lies in bank
``r mod 2``, and each bank has 11 row slots, so 253 of its 256 words are used.
The 22 slots hold band ``b``'s 12 rows (``8b - 2`` to ``8b + 9``), up to 8 rows
of band ``b + 1`` and 2 spare rows.

A wide line is 64 beats, 256 pixels, which takes 22 words. Wide rows rotate
across both banks in the same way, 11 slots a bank and 242 of 256 words, so
that the wide stream keeps running while band ``b``'s rows wait for the warp
of its last block.

Band ``b``'s tele rows ``8b - 2`` to ``8b + 5`` and its wide rows are released
when the warp of the band's last block ends. Rows above row 0 and below the
last row are read from the edge row, so no copies are stored.

Each of the blend partition's four 64x21 flow row stores keeps the previous
band of its stripe, one block column an entry: the raw ``dx`` and ``dy`` that
the median reads, and the block weight that the feathering reads (20 of 21
bits). The confidence is not kept, because nothing reads it back. Entries 0 to
31 are used. The store is read two columns ahead and written one column
behind, so three previous-band entries are held in registers.

SAD schedule
------------

A pass covers ``SAD_LANES / 5`` consecutive ``dx`` offsets for all five ``dy``
offsets and takes 64 cycles, one wide pixel a cycle broadcast to every lane. A
block needs ``80 / SAD_LANES`` passes, so it takes ``5120 / SAD_LANES``
cycles:

===========  ======  =================  ================  ==================
SAD_LANES    passes  cycles per block   pixels per cycle  Gpixel/s at 1 GHz
===========  ======  =================  ================  ==================
20           4       256                1.0               1.0
40           2       128                2.0               2.0
80           1       64                 4.0               4.0
===========  ======  =================  ================  ==================

At 40 lanes the rate is enough for 50-megapixel fusion at 30 frames per second
(1.5 Gpixel/s) with 33% margin.

Bank access budget
------------------

At 40 lanes, a block of 128 cycles makes these accesses to the two tele banks:

==============================================  ========
access                                          words
==============================================  ========
SAD line loads: 12 rows, 2 words, 2 passes      48
warp reads: 9 rows, 2 words                     18
writes: 23 words x 8 rows per band / 32 blocks  6 (8 at most)
total, of 256 bank cycles                       74
==============================================  ========

A write goes only to a bank that no read uses in that cycle, and waits in its
four-word buffer otherwise. At 80 lanes the load is 36 line loads and 18 warp
reads in each 64 cycles, about half of the banks' cycles.

Stream crossings and buffers
----------------------------

Every signal between partitions is registered at the source and at the sink,
and the top adds one repeater register each way. A stream therefore has a
ready loop of six cycles: the sink's ready register, the repeater, the
source's valid register, the repeater back, the sink's input register and the
cycle in which the sink decides. A sink lowers its ready while fewer than six
entries of its receive buffer are free. The tile's row-cache writers hold four
words and lower their ready while fewer than two words are free.

The flow round trip counts the registers on its path:

===================================  ======
stage                                cycle
===================================  ======
tile flow register                   0
top repeater                         1
blend input register                 2
median and output register           3 to 7
top repeater                         8
tile input register                  9
===================================  ======

So the regularized flow arrives within 10 cycles, which the row cache's
release schedule assumes.

Timing budgets between partitions
---------------------------------

Every partition's clock tree and the top's own tree are built to the common
latency target T of the clock budget below, with their port registers within
15 ps of it. The 1,000 ps period is then split as follows for a path from one
partition to another:

===========================================  ======
part                                         ps
===========================================  ======
source partition (clock to output pin)       300
top route, including the repeater hop        300
sink partition (input pin to register)       300
skew between levels and clock-path OCV       100
===========================================  ======

A partition's inputs therefore carry a maximum input delay of 700 ps and its
outputs a maximum output delay of 700 ps, both against the mean clock arrival
at its registers. The longest boundary route is about 250 um of buffered M6,
about 100 ps.

Hold at FF on a boundary path is fixed at the level that owns the capturing
register: in the sink partition's input stage when a partition captures, and
beside the register in the spine or the channels when one of the top's
repeaters or output registers captures. A change of T moves every boundary
hold window, so flat hold at FF is checked again on every boundary path, by
pair of levels, after each change of the clock trees.

Floorplan
---------

The outline is an L. The die is its bounding box, W by H, and the notch in the
northeast corner (x above 0.6 W, y above 0.5 H) belongs to the ISP's
noise-reduction block. It carries placement and routing blockages on every
layer, power included.

::

   H  +---------+--+-------------+ . . . . . . . . . . . . . +
      | u_tile0 |  | u_blend and |  notch (noise-reduction   :
      |  R0     |  | top glue    |  block), nothing of ours  :
      |  pins v |  |  pins v     |                           :
   0.5H+--------+--+-------------+---------------------------+
      ====== spine: top repeaters, H-tree trunk, buses =======
      |  pins ^ |  |  pins ^           |  pins ^             |
      | u_tile1 |  | u_tile2           | u_tile3             |
      |  MX     |  |  MX               |  MX                 |
   0  +---------+--+-------------------+---------------------+
      0                           0.6W                       W

Every tile has its signal pins and its ``clk`` pin on one edge, and faces the
spine, a 12 um channel from the west edge to the east edge just below the
notch. The blend partition sits above the spine at the inner corner of the L,
so tile 3 reaches it around that corner. The buses run over the partitions on
M6 and M7, because the spine has only about 187 M6 tracks for about 440 bus
signals. Inputs, AXI4-Lite, ``clk``, resets and scan enter on the west edge,
spread along the edges of ``u_tile0`` and ``u_tile1``. The outputs leave on
the south edge below the channel between ``u_tile1`` and ``u_tile2``.

Partition sizes follow from the cell area and the starting utilization:

======================  ==================================  ==============
partition               area at the starting utilization    side
======================  ==================================  ==============
tile, 52%               (3,700 + 4 x 1,404) um2 / 0.52      about 134 um
blend partition, 55%    cells and 4 x 62 um2 of macros      about 75 um
======================  ==================================  ==============

With 10 um channels and the 12 um spine, W is about 3 x 134 + 2 x 10 = 422 um
and H about 2 x 134 + 12 + 2 x 6 = 292 um by the plan's estimates.

The first synthesis (run 001) gave larger partitions, mostly in flip-flops, so
the sizes were derived again from it. The core side is the cell area, plus
0.073 um2 for each flip-flop swapped to a scan flop, plus the macro area, over
the starting utilization:

======================  =================================================  ==========  ===========
partition               area                                               core side   die side
======================  =================================================  ==========  ===========
tile, 52%               (6,319 + 651 + 5,618) um2 / 0.52 = 24,208 um2      155.52 um   157.68 um
blend partition, 55%    (4,190 + 441 + 247) um2 / 0.55 = 8,869 um2         94.23 um    96.39 um
======================  =================================================  ==========  ===========

The die then follows from the partitions' abstracts (run 006). W is
3 x 157.68 + 2 x 10 um, rounded up to the site, which is 493.074 um. The spine
top must sit at 0.5 H below the notch, so H is twice 157.68 + 12 um rounded
down to whole rows, 339.12 um. The notch starts at x = 295.812 um and
y = 169.56 um. The channels are 10.0 um and the spine 11.88 um, within the
12 um limit.

Inside a tile, the two tele macros face each other across the window logic
(MY and R0), and the two wide macros do the same. Both pairs sit along the
edge away from the pins, and the SAD lanes, min-tree and warp sit between the
macros and the pin edge. The macros' pin side keeps a 5 um halo, because the
macro inputs need hold buffers. In the blend partition, each row store sits
next to its stripe's median lane.

Clocks
------

==============  ================================================  ============  ============
clock           source                                            ``func``      ``shift``
==============  ================================================  ============  ============
``clk``         port on the west edge                             1.0 ns        10 ns
``axil_clk``    divide-by-two register in the top and its buffer  2.0 ns        20 ns
==============  ================================================  ============  ============

Uncertainty is 30 ps for setup and 10 ps for hold in both modes, with 5% OCV
on cells and nets, and 10% on the SRAM macros, which have only a typical view.
The partitions see ``clk`` alone, because every setting is copied into the
core domain.

A scripted H-tree on M6 and M7 runs from ``clk`` on the west edge along the
spine to six taps: the ``clk`` pins of the four tiles and of the blend
partition, and the root of the top's own register tree. A common trunk runs to
the first branch point at the middle of the spine. On the die of run 006 that
point lies 246.5 um in, and the arms to the shared branch point of tiles 0 and
1 (which face each other) and to tile 3 are 168 and 166 um (run 008). Tile 2, the blend partition
and the top's own tap sit near the branch point and are padded with wire
rather than buffers, because buffer delay scales between corners and ASAP7
wire delay does not.

A BUFx24 SLVT at the ``clk`` port drives the trunk. At the branch point one
BUFx24 SLVT drives each arm, and BUFx24 SLVT repeaters cut the trunk and each
arm into equal segments of at most 170 um. On the present die the trunk takes
one repeater and the arms none, so the clock reaches every tap through the
root, the trunk repeater, the arm buffer and the tap buffer, four stages in
all. Each tap buffer is placed as a BUFx12f SLVT. The tree's nets are 0.16 um
wide on M6 and M7 and are timed at 5 ohm/um and 0.30 fF/um, and every other
clock net at the minimum width's 24 ohm/um and 0.22 fF/um. The taps are balanced at SS, and on the tree's own
global route every tap that arrives more than 4 ps before the latest takes a
weaker or slower buffer, with at most 100 ps of slew at its pin.

Clock budget
------------

A clock sink is a register clock pin or an SRAM clock pin. Each sink hangs on
the tree of its level (the top, ``u_tile0`` to ``u_tile3`` or ``u_blend``),
and each level's tree hangs on one tap of the H-tree. The
insertion delay of a clock is the arrival at its latest sink, and its skew
through the hierarchy is the latest arrival less the earliest. Both are
counted per clock, over every register and SRAM clock pin that the clock
reaches at every level, from the ``clk`` port with its driving cell to the
sink, as the late arrival of the sink's clock edge with the derates that
sign-off uses. They are measured at SS and at FF. The limits of the
specification apply at SS, and the FF figures are reported beside them.

==========================================  ==================================================
item                                        budget
==========================================  ==================================================
H-tree, ``clk`` port to every tap           at most 200 ps, taps within 20 ps at SS and
                                            25 ps at FF
own tree of every level, tap to its sinks   balanced over all its sinks to the common target T
common target T                             the slowest level's balanced mean latency, at most
                                            360 ps
port registers of every level               within 15 ps of T
every sink of every level, after routing    within 40 ps of T
insertion delay of ``clk``                  at most 200 + T + 40 ps, 600 ps at T = 360 ps
skew of ``clk`` through the hierarchy       at most 20 + 2 x 40 = 100 ps
``axil_clk`` registers                      at most 715 ps from the ``clk`` port
==========================================  ==================================================

Each level's tree is first balanced over all of its sinks, SRAM clock pins
together with the registers. The largest of the levels' mean latencies from
tap to sink is T, and every level is padded up to it. The top's own
registers (splitter, repeaters, port registers and the divider) are held to
the same window as the partitions' registers. The two limits of the
specification then follow, because a sink arrives at most 200 + T + 40 ps
after the port, and two sinks differ by at most the 20 ps spread of the taps
and the 80 ps width of the window.

The H-tree is routed on M6 and M7 alone, with wires wider than minimum and
spaced, before the signal route, in fewer and longer stages. A near tap takes
the same number of buffer stages as the far taps where it can, and only the
remainder in wire, because buffer delay scales with the corner and ASAP7 wire
delay does not. The spread is therefore held at FF as well, where the
project's clock-tree check judges it against 25 ps. The partitions' minimum
input budget rests on that figure. Every partition input comes from a
register of the top or of another partition. That register clocks within
15 ps of T after its own tap, which is at most 25 ps earlier than the
partition's, and its clock-to-output at FF is at least 20 ps. The input
therefore changes no earlier than 15 + 25 - 20 = 20 ps before the partition's
mean arrival, and the partitions' SDC sets an input minimum of -20 ps.

The divider's registers are ``clk`` sinks in the same window as every other.
The ``axil_clk`` registers arrive later by the divider's clock-to-output, the
``axil_clk`` buffer and their own tree, and must do so within 715 ps of the
port. With the divider at most 200 + T + 40 ps after the port, that offset may
take at most 715 - 240 - T ps, which is 115 ps at T = 360 ps. The offset is
part of the budget. Both directions of the crossings between ``clk`` and
``axil_clk`` are timed and hold-fixed with it, and the divider is not clocked
early to bring the ``axil_clk`` registers in line with the ``clk`` ones.

This budget replaced one of 200 ps for the H-tree and 350 ps for each
partition's tree, with the trees built to 320 ps at their port registers.
With the trees built to it, every level signed off (the tiles and the top in run 020,
the blend partition in run 019), and the clock-tree check of the assembly
(``make check-clock-tree``) on those outputs still missed both limits at SS.

==========================================  ===============  ===============
figure, run 020                             SS               FF
==========================================  ===============  ===============
H-tree taps (first cells inside each tap)   319.32 to        210.66 to
                                            329.55 ps        230.19 ps
insertion delay of ``clk``                  727.43 ps        530.92 ps
skew of ``clk``                             303.82 ps        239.88 ps
sinks of ``u_tile2``                        604.89 to        425.36 to
                                            727.43 ps        530.92 ps
divider register ``toggle``                 423.61 ps        291.04 ps
``axil_clk`` root, after ``toggle``         136.87 ps        68.87 ps
latest ``axil_clk`` sink, after ``toggle``  233.88 ps        138.12 ps
insertion delay of ``axil_clk``             657.49 ps        429.16 ps
==========================================  ===============  ===============

The check times a partition's tap at the first cells inside its ``clk`` pin.
The tap report (``make top-taps``) read 302.9 to 310.3 ps at SS and 198.3 to
216.9 ps at FF in run 020.

A tile's own sinks spread over about 122 ps at SS, from the warp buffer's
registers to the wide line window, and the latest of them lay about 398 ps
behind its tap. The divider's register, clocked early at 423.61 ps so that
the ``axil_clk`` registers would line up with the ``clk`` ones, was the
earliest sink and alone accounts for about 157 ps of the skew. Its
``axil_clk`` registers came up to 233.88 ps after it at SS, about twice the
115 ps that the budget leaves for that offset.

Run 021 rebuilt every level's tree to this budget. The clock-tree check on
its sign-off outputs meets both limits at SS:

==========================================  ===============  ===============
figure, run 021                             SS               FF
==========================================  ===============  ===============
H-tree taps (first cells inside each tap)   229.68 to        163.00 to
                                            240.54 ps        179.46 ps
tap spread                                  10.86 ps         16.47 ps
common target T (the top's mean tree)       305.21 ps        215.67 ps
insertion delay of ``clk``                  563.83 ps        409.78 ps
skew of ``clk``                             76.38 ps         66.30 ps
``axil_clk`` root, after ``toggle``         114.56 ps        n/a
latest ``axil_clk`` sink, after ``toggle``  202.84 ps        n/a
insertion delay of ``axil_clk``             690.28 ps        477.49 ps
==========================================  ===============  ===============

The taps arrive 30 to 41 ps later than the 200 ps that the budget gives the
H-tree, and the top's own tree, at 305.21 ps the slowest, sets T. The
partitions' sinks lie from 50.58 ps below T to 8.04 ps above it, and the top's
registers from 47.45 ps below to 28.94 ps above. All sinks span 79.5 ps, inside
the window's 80 ps width, but the earliest lie up to 10.6 ps outside the 40 ps
that the budget allows below T (the check prints that window and does not
judge it). The
``axil_clk`` registers lie up to 202.84 ps behind the divider, more than the
115 ps that the offset is budgeted, but their insertion delay of 690.28 ps
stays inside the 715 ps limit, because the rest of the tree came in under its
budget.

Power
-----

Partitions have their grid on M1 to M5, with block pins on the M5 straps. The
top has a mesh on M8 and M9 with via stacks down to the partitions' pins and
to the grid of its own cells in the channels. The grid is fed only at the SoC
bumps, 16 um pads on a 50 um grid for each rail, and the sign-off sources are
the points where M9 straps pass under each pad.

The static IR-drop limit of 3% per rail is shared out as 2.5% for the top and
0.5% for each partition, because the drops of the levels add. The SRAM power
is taken as 4 mW for each 256x128 and 1 mW for each 64x21. The expected
density is 1.3 to 1.5 W/mm2, of which the tile macros alone are 0.9.

Test
----

Every flop is on a scan chain except the reset synchronizers and the divider,
which must not be disturbed by shifting. There are two chains in each
partition and two in the top (one on ``clk``, one on ``axil_clk``). Flops are
swapped to SDFH cells by script, because the flow's scan insertion fails on
ASAP7, and chains are stitched in placement order. Clock gates are ICGx1
cells with their test enable on ``scan_en``.

RTL freeze
----------

The RTL is frozen as of commit 7f6eca0. From the freeze on, an RTL change needs a
reason from a report (sign-off, a flow run or one of the project's own
checks), a review finding or a failing test, named in its commit message and
in the run record that shows it. Coverage of lines and branches over all bench
runs is measured in CI on every landing (``signoff run --only coverage``
within ``make test``), and must stay at 90% or more of each.

Changes after the freeze:

- Commit 643d6ec: the RTL assertions wait until the reset has been seen low,
  outside synthesis. Reason: the gate-level runs of sign-off (run 015) start
  the other levels' RTL from random and all-ones states, where the checks
  fired at the first clock edge. No netlist changes.

- Commit 39c2a14: each partition keeps the settings of every frame in flight
  in a four-entry queue (``zfb_frame_settings``), written at every wide start
  of frame (``cfg_take``, a new partition port) and read by each stage at its
  own first block of a frame. Reason: a failing test. With a 2-band frame
  held whole in the row caches behind the previous frame, stages took the next
  frame's band count, weights and height (interface, section "Configuration
  and commits"). Every level's netlist changes.
