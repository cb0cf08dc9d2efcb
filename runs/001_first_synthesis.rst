Run 001: first synthesis of the partitions
==========================================

The first ORFS synthesis of each partition (SS libraries, LVT, RVT and SLVT,
no adder map, ``-noabc``) counted the cells that the floorplan is sized from.

::

       54776 1.26E+04 cells
           4  5.5E+03   fakeram_256x128
    Chip area for module '\zfb_tile': 12587.252880
      of which used for sequential elements: 2604.279600 (20.69%)

===============  ==============  ============  ===================
partition        plan estimate   synthesized   cell area, macros aside
===============  ==============  ============  ===================
``zfb_tile``     23,000          54,797        6,969 um2
``zfb_blend``    18,000          33,818
===============  ==============  ============  ===================

The tile holds 8,924 flip-flops. Its line registers, the 80-entry cost store,
the warp block buffer and the receive buffers are registers with enables, and
ASAP7 has no enable flop, so each enabled bit costs a multiplexer as well. Group
clock gates on the line loads, writer words, accumulators and warp buffer took
the tile to 46,962 cells at the next synthesis, with the same function.

Cell counts of the tile alone at each legal lane count, from a quick Yosys
mapping to RVT cells at SS (``tests/unit/tile/synth.sh``):

=========  ============  =====================
lanes      ASAP7 cells   pixels per cycle
=========  ============  =====================
20         29,307        1.0
40         34,214        2.0
80         44,072        4.0
=========  ============  =====================

Decision: ``SAD_LANES`` stays at 40. 20 lanes is nearest the plan's 23,000
cells, but its 1.0 pixel per cycle misses the specification's 2,000 fused
pixels per 1,000 cycles. The partitions were sized again from this synthesis:
the tile core is 155.52 um square and the blend core 94.23 um square, against
about 134 and 75 um in the plan, which makes the die about 493 by 339 um.
