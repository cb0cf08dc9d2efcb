Run 018: a clean rebuild of every level on a new machine
========================================================

The build folder was lost with the machine of run 017, so every level was
rebuilt from the committed files: ``make tile-place tile-cts tile-route
tile-final tile-eco THREADS=8`` and the blend's stages with ``THREADS=4``, side
by side, then the top's stages with ``THREADS=8``.

Partitions
----------

At the same thread counts the partitions came out as in run 017: the tile's ECO
made the same 13 hold swaps and the blend's the same one, with the same slacks::

    eco: hold round 1, 0 swaps: slow setup 29.5/0.0 hold 26.5/0.0, fast setup 171.4/0.0 hold -1.8/-3.4 (WNS/TNS ps)
    eco: hold round 1, 0 swaps: slow setup 10.7/0.0 hold 28.1/0.0, fast setup 126.9/0.0 hold 2.1/0.0 (WNS/TNS ps)

This machine is faster: the tile took 2 minutes to synthesize, 15 minutes of
global route and 55 minutes of detailed route on 8 threads (run 017: 25 minutes
and 2 h 17 min), and the whole partition build 1 h 25 min.

``signoff run signoff/zfb_tile.toml -j 4 --record`` and ``signoff run
signoff/zfb_blend.toml -j 3 --record``, now with the pending rows that run
017 left, end::

    SIGNOFF OPEN zfb_tile (not signed off): 25 passed; open: gatesim, electrical; ...
    SIGNOFF OPEN zfb_blend (not signed off): 25 passed; open: gatesim, ir; ...

with setup +29.5 ps and hold +5.5 ps on the tile and +8.3 and +2.1 ps on the
blend, DRC, LVS (traced), coverage and mutants passing, and the misses of run
017 unchanged (tile slew 346.7 ps at FF on ``clknet_2_3_0_clk``, blend VSS
drop 0.645%).
