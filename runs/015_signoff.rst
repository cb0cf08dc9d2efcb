Run 015: full sign-off at every level, flat timing and the project's own checks
=================================================================================

Inputs: the ECO'd final databases and GDS of run 014 (tile, blend with the
second ECO at a 10 ps setup margin, top), the partitions' views written from
them one corner a session, the RTL at commit 643d6ec. Each level ran
``signoff run signoff/LEVEL.toml -j 5 --record`` into its default folder
(build/signoff/LEVEL), the partitions first; the figures are in
runs/signoff.csv.

Verdicts
--------

::

    SIGNOFF FAIL zfb_tile (not signed off): 24 passed; failed: gatesim, ir, clocks
    SIGNOFF FAIL zfb_blend (not signed off): 24 passed; failed: gatesim, ir, slack
    zfb_top: stopped in drc; failed: structure, crossings, electrical, slack, constrained, macros, lvs, ir

``zfb_tile``: setup +8.2 ps and hold +5.0 ps over every mode and corner; DRC 0
markers in 258 rules; LVS traced clean (metal and vias to the cells' pins; the
kit has no LVS deck); routing 0 violations, 0 opens and shorts; equivalence,
crossings, bench (14 of 14), coverage (100% of lines, 99.75% of branches) and
mutants (29 of 30, 18 of 20 in control) passed. Power 51.6 mW on the workload.
Misses::

    fail drop/VDD: 1.0999 % (at most 0.5), 7.7 mV at clkbuf_4_8_0_clk_regs (59.184, 113.13)
    fail drop/VSS: 0.875 % (at most 0.5), 6.12 mV at clkbuf_2_3_0_clk (59.184, 91.26)
    slew/func/TT 72.378 ps (at most 60), u_line_window.wide_row[0][6]$_DFF_P_/CLK; 1 of 8771 pins over

Its gate-level runs in this full run used the RTL before commit 643d6ec, and
failed on the blend's and the skid buffer's assertions from every start state.
Run again with ``--only gatesim`` at 643d6ec, all-ones and seed 3 pass, seeds 1
and 2 still fail::

    fail synth/test=workload: fails from seed1, seed2: %Error: zfb_blend_order.sv:190: Assertion failed

``zfb_blend``: hold +0.2 ps; DRC, LVS, routing, equivalence, crossings, bench,
coverage (99.43% of lines, 99.41% of branches) and mutants (30 of 30, 18 of 20)
passed; power 31.5 mW. Misses::

    fail setup/func/SS: -0.000611 ns (at least 0), cfg_conf_gain[4] to conf_gain_q[4]$_DFF_P_/D; 1 of 12862 endpoints miss
    fail drop/VDD: 0.95529 % (at most 0.5), 6.69 mV at g_lane[2].u_lane.u_store.u_ram (58.753, 37.824)
    fail drop/VSS: 0.841 % (at most 0.5), 5.89 mV at g_lane[2].u_lane.u_store.u_ram (58.753, 37.824)
    fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR workload cycle 4: AXI4-Lite
      handshake high during axil_aresetn: awready 0 wready 0 arready 1 bvalid 0 rvalid 0

``zfb_top`` (partition views of run 014): the run judged every check but the
DRC deck, which on this top cuts the layout into 340 windows and had finished
134 of them after 57 minutes; it was stopped there, since the other 206 would
have run about 80 minutes more, past this session's landing; so the top has no verdict line, no report.json and no row in
runs/signoff.csv. Gate-level runs (22 of 22), bench, coverage, power, mutants,
clocks, equivalence, routing, placement, grid, parasitics, corners, design,
size, rtl, exceptions and the SDC checks passed. Misses::

    fail hold/func/FF: -0.063453 ns (at least 0), u_tile2/warp_tdata[15] to
      g_stripe[2].u_warp_repeater.out_data[15]$_DFF_P_/D; 522 of 4715 endpoints miss, by 12.33 ns in all
    fail hold/func/SS: -0.034581 ns (at least 0), ...; 220 of 4715 endpoints miss
    fail slew/func/SS: 95 pins over; worst clkbuf_htree_east/A 0.4625 ns (at most 0.32)
    fail endpoints/func: 3 endpoints are unconstrained: u_fw_repeater.out_data[29]$_DFF_P_/D, [30], [31]
    fail lef/zfb_tile: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    fail gds/cells: 1 cells differ between the GDS and the database: zfb_blend is not drawn as in its library
    fail drop/VDD: 3.517 % (at most 2.5), 24.6 mV at u_tile0 (77.172, 248.4)
    fail drop/VSS: 8.6896 % (at most 2.5), 60.8 mV at rebuffer694 (2.403, 169.02)
    fail constant_output: 7 constant outputs not listed under [[allow]]
    fail unread_input: 29 unread inputs not listed under [[allow]]
    fail unlisted/func: 21 crossings with no [[crossing]] entry

The last three came from entries missing in signoff/zfb_top.toml. With the
AXI4-Lite ports and the crossings listed (commit 88bb60e), ``signoff run
signoff/zfb_top.toml --only structure,crossings`` passes both (7 of 7 and 6 of
6 items).

Flat timing
-----------

``make check-flat-timing`` (scripts/own/flat_timing.tcl): OpenSTA with every
level's final netlist and its sign-off parasitics, each partition's read with
``read_spef -path``, the top's constraints, one corner a session; 15 minutes for
both corners on 4 threads.

======  ==============================  ================================
corner  setup WNS / TNS / endpoints     hold WNS / TNS / endpoints
======  ==============================  ================================
SS      -146.55 ps / -361.63 ps / 5     -39.37 ps / -5533.47 ps / 344
FF      +74.71 ps / 0 / 0               -67.57 ps / -20015.60 ps / 616
======  ==============================  ================================

All 5 setup misses and 298 of the 344 hold misses at SS, and 405 of the 616
hold misses at FF, cross the top's boundary with a partition; the rest lie
within one level, which the report does not break down by level. By pair, at
SS: top to tile 3 setup -146.55 ps (4
endpoints, ``u_tile3/u_wide_receive.arrive_data[27]``), top to tile 2 -59.38
ps (1); tiles 0 and 1 to the top hold -33.85 and -33.32 ps. At FF: tile 2 to
the top hold -67.57 ps (106 endpoints), tiles 0 and 1 -38.67 and -38.30 ps,
the blend to the top -32.77 ps (75). The tile-to-top misses all end at the
top's repeater registers, which the top's own tree clocks after the
partitions' taps; the top-to-tile-3 setup path is the one that the top's view
timing read as -28.9 ps, longer flat because the tile's input hold cells count
in full.

Own checks
----------

``make check-slvt``, ``check-hold-buffers`` and ``check-utilization`` on the
sign-off databases passed:

==========  ==========  ===================  ============
level       SLVT share  hold-buffer share    utilization
==========  ==========  ===================  ============
zfb_tile    10.37%      8.81%                55.08%
zfb_blend   10.18%      5.59%                63.37%
zfb_top     14.97%      4.57%                65.96%
assembly    10.50%      8.19%                45.20% of the L
==========  ==========  ===================  ============

The H-tree tap report of the final top (``make top-taps``) is committed as
runs/reports/htree_taps_SS.txt and _FF.txt: spread 15.8 ps at SS, 28.2 ps at
FF; the top's own registers arrive at 437.6 to 667.1 ps at SS, counted from
the clk pin without its driving cell.

``make check-clock-tree`` (scripts/own/clock_tree.tcl, the assembly flat, late
arrivals from the clk port with its driving cell) failed at both corners::

    clock_tree: miss: clk reaches u_fused_output.u_buffer.storage[6][35]$_DFFE_PP_/CLK after 710.78 ps at SS, over 600 ps
    clock_tree: miss: clk skew through the hierarchy is 245.81 ps at SS, over 100 ps
    clock_tree: miss: clk skew through the hierarchy is 188.50 ps at FF, over 100 ps
    axil_clk: insertion delay 711.04 ps at u_axil_slave.bvalid$_SDFFE_PN0P_/CLK (limit 715)

The partitions' registers arrive at 614.6 to 702.6 ps at SS, the top's own at
465.0 (the divider's registers, clocked early by design) to 710.8 ps. Its first
run took the top's tap at the last pin that the top's registers share, below
the root padding, and so read a tap spread of 110.38 ps; with ``TOP_TAP``
naming the tap buffer's output it reads 14.23 ps at SS (the tap report's 15.8
ps counts from the clk pin without its driving cell, at the taps' load pins).

``make check-scan`` (scripts/own/scan_shift.py, Verilator on the final
netlists with the cells' Liberty functions) shifted a pattern through every
chain of the tile (4,386 and 4,385 flops) and the blend (3,175 and 3,175) with
0 bits wrong at each scan_out.

The top's two chains shifted too (1,841 flops on ``clk`` at full rate, 62 on
``axil_clk`` at half rate), as did every partition chain inside the
assembly, 0 bits wrong at each of the twelve scan outputs.

``make check-four-state`` (scripts/own/four_state_reset.py, Icarus, 400 idle
cycles after both resets) passed on the RTL (25 control outputs, 0 X or Z) and
failed on the assembled netlists::

    miss: netlist: scan_out[11] is X or Z in 12 cycles, first in cycle 12, last value 1
    miss: netlist: scan_out[10] is X or Z in 409 cycles, first in cycle 12, last value x
    miss: netlist: scan_out[8] is X or Z in 409 cycles, first in cycle 12, last value x

In the functional mode a scan output carries the Q of its chain's last flop.
The top's clk chain (scan_out[10]) and the blend's second chain (scan_out[8])
end on data registers without a reset, which stay X in a four-state
simulation; the axil_clk chain's end settles after 12 cycles. The check counts
the scan outputs among the control outputs; no valid, ready or response output
was X. It stays a listed miss.

``make handoff`` wrote the hand-off views of every level under
build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC).

Mutant survivors
----------------

Listed from build/signoff/LEVEL/mutants/mutants.csv; none was examined in this
run, and each needs a better test or a reason:

* tile 15 (all): ``rtl/zfb_tile_sad_control.sv:72``,
  ``current_pass_offset[2]`` stuck at 0 in the incoming request's row offset.
* tile 93 (control): ``rtl/zfb_tile_sad_control.sv:330``,
  ``current_frame_first`` inverted.
* tile 98 (control): ``rtl/zfb_tile_sad_control.sv:312``, the flow
  estimator's ``rst_n`` stuck at 1 in the logic of ``pixel_active``.
* blend 102 (control): ``rtl/zfb_blend_lane.sv:114``, ``flow_first`` stuck at
  0 in ``left_now``.
* blend 103 (control): ``rtl/zfb_blend_lane.sv:255``, ``stage[2]`` inverted as
  the condition of the ``left_flow`` load.
