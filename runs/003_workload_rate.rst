Run 003: the workload rate read 1999
====================================

The first full-design runs of the top-level bench printed a rate one short of
the specification's 2,000 fused pixels per 1,000 cycles (commit 68d6d81)::

    workload: 32768 pixels in 16387 cycles between band 1 and band 5
    FIGURE fused_px_per_kcycle 1999

Monitors in a scratch copy of the bench showed that the SAD array of every tile
started each of its 192 blocks exactly 128 cycles after the one before. No
cycle was lost. The time from a block's start to its fused output varied with
the block's flow instead: the warp read 8 or 9 tele rows and 1 or 2 words a
row, so it took 26 to 52 cycles, and the blend partition serves the blocks
strictly in order. The last block of band 0 in stripe 3 had a whole-pixel
vertical flow and skipped a row, so band 1 came out 3 cycles early against
band 5.

The warp now fetches the plan's 9 rows of 2 words for every block (commit
e9f86b6), so its latency and its bank accesses are the same for every block.

==============================================  ==============  =========
figure                                          before          after
==============================================  ==============  =========
warp take to done                               26 to 52        52
SAD start to first fused beat, tile 0           279 to 303      303
cycles from band 1 to band 5                    16,387          16,384
``fused_px_per_kcycle``                         1999            2000
==============================================  ==============  =========

The fixed fetch sits at the old worst case, so the latency grew by up to 24
cycles. At 80 lanes the fetch would leave little margin against a 64-cycle
block, which was not needed at the chosen 40 lanes.
