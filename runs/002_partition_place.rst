Run 002: partitions placed at 1.0 GHz
=====================================

Both partitions went through synthesis, floorplan, grid and placement with
scan flops swapped in, clock gates present, 5% OCV on cells and nets, 10% on
the SRAM macros and 30 ps of setup uncertainty, at SS with ideal clocks
(``make tile-place``, ``make tile-report``, commit e837b66).

::

    cells 48492 (flops 8935, buffers 1991), macros 4
    thresholds: LVT 14358, RVT 29992, SLVT 4142 (8.5% of cells)
    core 155.52 x 155.52 um, utilization 52.2%
    setup at SS: WNS 52.2 ps, TNS 0.0 ps
    hold at FF: WNS -32.6 ps, TNS -2296.0 ps (before the tree and hold repair)

==========================  ==============  ===============
figure                      ``zfb_tile``    ``zfb_blend``
==========================  ==============  ===============
core                        155.52 um       94.23 um
utilization                 52.2%           55.2%
SLVT share                  8.5%            5.7%
setup WNS at SS             +52.2 ps        +57.8 ps
hold WNS at FF, unrepaired  -32.6 ps        -33.6 ps
scan chains                 4,468 + 4,467   3,027 + 3,027
==========================  ==============  ===============

The tile's ten worst paths start at one register,
``u_sad_lanes.difference_first``, which drives about 800 loads through a buffer
tree that costs about 280 ps before any logic. Copying that register for each
group of lanes would free that time if the clock tree takes the margin. The
blend's worst paths are the ``rflow`` outputs against the 700 ps port budget.

Both placed databases passed the floorplan check and ``signoff run --early``
(SIGNOFF PARTIAL, with lock, placement taps, sdc, constrained and exceptions
passing). Hold was not repaired in this run, and no clock tree was built.
