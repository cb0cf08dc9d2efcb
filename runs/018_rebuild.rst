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

Top
---

``make top-place top-cts top-route top-final top-eco top-bumps THREADS=8`` on
the partitions' final views took 50 minutes. The flow's ECO printed::

    eco: 18 slew violations mended, 1 left
    eco: round 0, 0 swaps: slow setup -78.2/-152.8 hold 30.4/0.0, fast setup 1.4/0.0 hold -1.8/-1.8 (WNS/TNS ps)

``signoff run signoff/zfb_top.toml -j 12 --record`` (72 minutes, most of it
DRC) read otherwise: setup +90.0 ps and hold +1.9 ps over every corner and
mode, so the flow's -78.2 ps at SS is not a sign-off miss; its cause (the
flow's own timing setup against sign-off's) was not traced. Its end::

    fail slew/func/SS: 1 pins over; worst _08522_/B 0.3305 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row zfb_top:slack: remove the row
    fail pending/*: nothing fails under the pending row zfb_top:ir: remove the row
    SIGNOFF FAIL zfb_top (not signed off): 25 passed; failed: ir, slack; open: electrical, levels; ...

Figures: static drop 1.91% (13.4 mV) at the worse rail against 2.5%, clock
latency 607.4 ps and skew 212.4 ps as sign-off counts them (its own registers
only), clock pin slew 48.6 ps, mutants 28 of 30 and 19 of 20, DRC passed on 340
of 1,700 windows, LVS traced. The macro check passes: this top was built on one
set of partition views throughout, where run 017's had been placed on earlier
ones. The stale slack and drop rows were removed from signoff/pending, and the
electrical and levels rows rewritten; the top was not run again after that.

Own checks
----------

``make checks THREADS=8`` on the run 018 sign-off outputs: flat timing of the
assembly passes at SS (setup +29.54 ps, hold +25.13 ps) and at FF (setup
+216.84 ps, hold +2.05 ps); SLVT share 10.11% of the assembly's cells; hold
buffers 8.42% of its cell area; utilization tile 55.31%, blend 63.41%; scan
shift 0 bits wrong on every chain read. The clock tree and four-state checks
had not ended when this record was written.

``make check-clock-tree`` at SS (read after the paragraph above): the six
H-tree taps arrive at 320.4 to 326.5 ps, a spread of 6.17 ps against 20 (met);
insertion 754.97 ps at u_tile2's latest register against 600 ps and skew
through the hierarchy 333.51 ps against 100 ps (both missed, worse than run
016). The FF run and the four-state check were not read in this run.
