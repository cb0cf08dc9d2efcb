Run 010: first routes of the partitions, stopped at global route
================================================================

Both partitions were synthesized again from commit 252dca3 (the RTL of
50ce5e4, which has the tile's nine-row warp fetch and the blend's six block
records), pinned under ``build/pnr`` with ``ZFB_RTL``, and taken through
placement, the tree of run 009 and global routing (``make tile-place
tile-cts tile-route ZFB_RTL=...``). The global-route gate
(``grt_judge.tcl``) stopped both before detailed routing::

    route: global route at slow, setup WNS -43.1 ps TNS -2432.7 ps, hold WNS 33.7 ps TNS 0.0 ps
    [ERROR FLW-0951] route: setup at slow is -43.1 ps, beyond the limits for detailed routing

    route: global route at fast, setup WNS 127.4 ps TNS 0.0 ps, hold WNS -15.1 ps TNS -255.1 ps
    [ERROR FLW-0951] route: hold at fast is -15.1 ps, beyond the limits for detailed routing

Every failing path runs from an input port to its first register. An input
may change 30 ps before the partition's mean clock arrival, so its path needs
about 80 ps at FF, counted from a reference register with 5% OCV on both clock
paths and no common-path credit. The flow's RVT hold buffers took 30 ps each
at SS for 12 ps at FF, so eight of them filled 258 ps at SS against the 215 ps
that the 700 ps input budget leaves. The blend partition added distance: its
450 input registers stood 14.4 um from their pins on average and 84 of them
over 30 um, where the tile's stood 2.6 um away.

The tile's tree also spread from 41 ps after the tree to 141 ps at global
route, with 104 ps of slew. Part of that came from the legalization of the
3,700 hold buffers of the global route's repair, which moved clock buffers.
With the tree's cells fixed the spread at global route was 84 ps, left by a few
upper nets of about 100 um whose far ends see 70 ps of slew at SS.

Fixes, in the order they were tried:

==========================================================  ===================================
change                                                      result
==========================================================  ===================================
repair the blend's remaining hold, setup allowed to fail    hold +7.3 ps, setup -98.4 ps: dropped
clock tree cells FIRM after the tree's repair               tile spread 300 to 384 ps, 70 ps slew
SLVT BUFx2 on each input until its hold margin is met       tile setup -0.7 ps after the tree
root tuned again on global-route parasitics                 tile port registers 339.7 to 319.2 ps
blend: the same SLVT chains                                 setup -31.2 ps, buffers on long wires
blend: port registers moved next to their pins              setup -55.2 ps, 3,611 buffers crowded
blend: HB4 SLVT delay cells, a third of the count           setup -16.5 ps after the tree
==========================================================  ===================================

With these the tile passed its global route at -2.7 ps of setup and +4.3 ps
of hold. The blend partition stopped again::

    route: global route at slow, setup WNS -28.2 ps TNS -166.5 ps, hold WNS 32.7 ps TNS 0.0 ps
    route: global route at fast, setup WNS 107.9 ps TNS 0.0 ps, hold WNS -12.8 ps TNS -578.5 ps

Its worst input registers, now at the south edge, are clocked 19.7 ps after
the mean at SS and 23.4 ps after it at FF, on longer clock wires than the
rest, whose delay does not shrink at FF. With a delay cell ratio of about 1.85
between SS and FF, the input window of the blend partition is about 50 ps
short. Clocking those registers at the mean would recover about 22 ps, and an
input hold budget of -10 ps instead of -30 ps about 37 ps. The budget belongs
to the interface between the levels and is left as it is. The blend partition
was routed on from the stopped global route to give the top a database, with
these misses listed as open.
