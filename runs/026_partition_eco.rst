Run 026: the tile laid out on the repaired RTL, and the blend's input setup miss taken to a routed ECO
=====================================================================================================

Same machine and build folder as run 025, at the RTL of 39c2a14 (unchanged). The tile's place and clock-tree stages
of run 025 stood (stamps unchanged); its route, final report and ECO ran again through ``make -k stage-tile-eco
TILE_THREADS=12`` (12 threads in place of the Makefile's 10, since the blend's route had ended). The blend's ECO
stage ran again because its settings changed (below), through ``make stage-blend-eco BLEND_THREADS=3``.

The tile
--------

Stage times (``build/stamps/times.txt``): tile-route 17,165 s on 12 threads (the detailed route 4 h 29 min, 45.5 CPU
hours, 24.5 GB at its peak), tile-final 274 s, tile-eco 632 s. The detailed route's passes, violations after each::

    pass        0       1       2     3    4   5
    violations  18,213  2,593   1,788 113  22  0

Run 022's route of the RTL before the repair took seven passes (16,791 after pass 0) in 2 h 56 min on 8 threads.

The routed ECO found nothing to mend (no clock net over its slew limit) and passed the base on. The threshold ECO
(``6_vt_eco.log``)::

    eco: routed base: slow setup 23.3/0.0 hold 12.7/0.0, fast setup 130.0/0.0 hold -2.3/-7.1 (WNS/TNS ps)
    eco: hold round 0, 3 swaps: slow setup 23.3/0.0 hold 21.7/0.0, fast setup 130.0/0.0 hold -1.7/-2.5 (WNS/TNS ps)
    eco: 3 cells swapped to a slower threshold for hold

``make signoff-zfb_tile TILE_SIGNOFF_THREADS=6`` (``signoff run signoff/zfb_tile.toml -j 6 --record``, 2,104 s)::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001699 ns (at least 0), u_tele_cache.end_of_row[3]$_DFFE_PP_/QN to
            u_tele_cache.g_entry[0].g_beat[1].beat_storage[0]$_DFF_P_/SI; 2 of 18351 endpoints miss, by 0.002543 ns in all
            fail hold/shift/FF: the same path
    SIGNOFF FAIL zfb_tile (not signed off): 27 passed; failed: slack

Every other check passes, among them the bench, gate-level simulation, coverage, mutants (survivors 16, 93 and 98;
16 is the change that the README's table calls 15, renumbered on the repaired RTL), equivalence, LVS, DRC and IR
drop. The failing path runs from the QN of an LVT register through ``hold12616`` (BUFx2, already RVT) to a scan
input. The threshold ECO tries only the driver of the failing input, which has no slower twin, so the launching
register stayed LVT; the path stands in ``signoff/pending``.

Figures, tile, run 026: setup +24.0 ps at SS, hold -1.7 ps at FF, cell area 7,931.8 um2 (run 022: 7,881.0), power
54.92 mW, 43,324 cells at synthesis, 269,467 um of wire.

Picture: ``runs/pictures/zfb_tile_routed.png`` (``make tile-route-picture``).

The blend's input setup miss
----------------------------

Run 025's blend missed setup by 8.0 ps at SS on ``warp0_tdata[8]``. A scratch session on run 025's ECO'd database
with sign-off's own extraction read that input's hold at FF::

    -20.0  151.8 v input external delay
     14.8  179.5 v input_hold_11234898/Y (BUFx2_ASAP7_75t_SL)
     12.1  191.6 v input_hold_6754450/Y (BUFx2_ASAP7_75t_SL)
     50.0  241.6 v input_hold_2133988/Y (HB4xp67_ASAP7_75t_SL)
     24.4  265.9 v input221/Y (BUFx2_ASAP7_75t_SL)
           38.4   slack (MET)

so the clock-tree stage's input hold repair, which sizes on estimated wires, left 38.4 ps of hold at FF on a path
that misses setup at SS. The routed ECO (``flow/common/route_eco.tcl``) has a fifth edit for this: an input path
under ``ECO_INPUT_SETUP_MARGIN`` (5 ps) of setup at SS loses input-hold cells, the one with the least delay at FF
first, while the worst hold through them at FF keeps ``ECO_INPUT_HOLD_KEEP`` (10 ps). The blend now takes the
routed ECO with both set (``flow/partitions.mk``); the tile takes it without them. On the blend's routed base (before
the threshold ECO, which is where the routed ECO works), from ``6_route_eco.log``::

    route_eco: 36 input paths under 5 ps of setup at slow
    route_eco: input_hold_6754450 (BUFx2_ASAP7_75t_SL, 23.2 ps at slow, 12.1 ps at fast) taken off the input path
      to g_lane[0].u_warp_buffer.arrive_data[8]$_DFF_P_/D
    route_eco: input_hold_11234898 (BUFx2_ASAP7_75t_SL, 30.1 ps at slow, 14.8 ps at fast) taken off ...
    route_eco: input setup -22.1 ps at g_lane[0].u_warp_buffer.arrive_data[8]$_DFF_P_/D; about 31.2 ps with the
      cells taken off, hold through them 40.6 ps and about 13.7 ps after
    route_eco: input setup -2.1 ps at g_lane[0].u_warp_buffer.arrive_data[12]$_DFF_P_/D; about -2.1 ps with the
      cells taken off, hold through them 20.4 ps and about 20.4 ps after
    route_eco: 36 input hold cells removed

One input (``arrive_data[12]`` of lane 0) keeps its cells, since each would take its hold under 10 ps.

The router stops with DRT-1231
------------------------------

The first try's detailed route stopped in its first pass, at 50 to 60%, with::

    [ERROR DRT-1231] Pin fw_word\[24\]$_DFFE_PP_/SE does not have access point

on an unchanged register, as the top's routed ECO did in run 024. The ASAP7 notes of ``signoff help closing``
give the remedy seen elsewhere: route the named pin's net again too. The ECO now reads a file of such pins
(``ECO_ACCESS_PINS_FILE``) and takes the wires off their nets with the changed ones, and ``flow/partitions.mk`` and
``flow/top.mk`` run a routed ECO up to three times, adding the pin that each failed try names. The second try
(``net3386``, that pin's net, routed again) went through the first pass and stopped in the third with::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.u_records.g_entry\[1\].entry\[0\]$_DFF_P_/SI does not have access point

The third try, with both pins' nets routed again, stopped in its detailed route at about 15:25 on
``g_lane\[1\].u_lane.u_records.g_entry\[5\].entry\[0\]$_DFF_P_/SI`` (its log was overwritten by the next try, so
the pass is not known). The fourth try (``build/flow/zfb_blend/results/asap7/zfb_blend/fix/access_pins.txt`` holds
the three pins) was in its first pass when the session stopped. The blend's layout and figures are therefore still
run 025's, and its row in ``signoff/pending`` stands. Every pin named so far is a scan pin of an unchanged register,
two of them in one clock-gated queue; routing every scan net again, or finding why the router's own pin access
leaves these pins without a point on a routed base, are the next steps, not tried.

Each try costs a detailed route over the whole blend partition (its first pass about 45 minutes on 3 threads).

Checks and CI
-------------

CI rehearsal on a clean clone at e588eda (empty HOME, ``THREADS=4``, beside the tile's sign-off and the blend's
ECO): 7 of 7 steps passed. Later commits touch documents, records and ``signoff/pending`` only.

Formal, on the repaired RTL, each name alone (``FORMAL_OUT=... tests/formal/run.sh NAME``): tile15, tile93,
top107 and blend102, bmc and pdr, PASS; top7, pdr PASS and its full-push control FAIL as expected; top7_sizing
``tile_array`` TIMEOUT at 1,800 s (counted as failed, as in the earlier runs); ``tile_warp`` TIMEOUT the same way, ``blend`` pdr PASS (unbounded).

Not run in this session: the top's build and sign-off on the repaired RTL, ``make checks``, and the routed ECO of
the top (``TOP_ROUTED_ECO`` stays 0).
