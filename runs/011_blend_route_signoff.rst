Run 011: the blend partition routed, and its first full sign-off run
=====================================================================

The blend partition was routed on from the global route that run 010 stopped
(``make blend-route blend-final``, 4 threads, the RTL and constraints of run
010), with -28.2 ps of setup at SS and -12.8 ps of hold at FF known to be open.
Detailed routing took 2 h 05 min and ended clean::

    [INFO DRT-0199]   Number of violations = 11119.     (first pass)
    [INFO DRT-0199]   Number of violations = 1516.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The final database was timed one corner a session on its extracted parasitics
(``make blend-clock-report``, flow/common/report_clock.tcl):

======  ==============  ===============  ==============  ===================
corner  setup WNS / ps  setup TNS / ps   hold WNS / ps   port registers / ps
======  ==============  ===============  ==============  ===================
SS      -34.3           -572.4           +29.9           309.1 (288.9-324.2)
TT      +68.2           0                +11.9           243.7
FF      +111.9          0                -11.8           210.8
======  ==============  ===============  ==============  ===================

Every failing path runs from an input port to its first register: 106 setup
paths at SS and 61 hold paths at FF, none inside the partition.

Sign-off
--------

``signoff run signoff/zfb_blend.toml -j 4`` (all checks, both modes, every
corner; 22 minutes) gave::

    SIGNOFF FAIL zfb_blend (not signed off): 18 passed; failed: bench, coverage,
    mutants, gatesim, structure, power, ir, slack, electrical, record

    fail setup/func/SS: -0.028228 ns (at least 0), warp2_tdata[63] to
      g_lane[2].u_warp_buffer.arrive_data[63]$_DFF_P_/D; 28 of 12862 endpoints miss
    fail output_setup/func/SS: -0.00804 ns (at least 0), g_lane[0].u_lane.rflow_tdata[4]$_DFFE_PP_/QN
      to rflow0_tdata[4]; 2 of 152 endpoints miss
    fail hold/func/FF: -0.016719 ns (at least 0), warp2_tdata[49] to
      g_lane[2].u_warp_buffer.arrive_data[49]$_DFF_P_/D; 109 of 12862 endpoints miss
    fail slew/func/SS: 2 pins over; worst place3009/A 0.3306 ns (at most 0.32)
    fail constant_output: 3 constant outputs not listed under [[allow]]: fw_tdata[29], fw_tdata[30], fw_tdata[31]
    error run: the bench does not build: %Error-MODMISSING: rtl/zfb_sram_256x128.sv:12:3:
      Cannot find file containing module: 'fakeram_256x128'

DRC, LVS (metal and vias traced to the cells' pins; the kit has no LVS deck),
routing, grid, equivalence, crossings, macros, parasitics, constraints and the
SDC checks passed.

Causes and fixes
----------------

* The bench, coverage, mutants, gate-level simulation, power and IR checks
  never ran: the partition is tested in the top's bench, which instantiates the
  tiles' row stores too, and ``signoff/zfb_blend.toml`` did not name that macro.
  Both partitions' configurations now name each other's macro (commit 1474fbb).
* ``fw_tdata[31:29]`` are 0 by the specification (section "Outputs") and are
  now listed under ``[[allow]]`` with that reason.
* ``record``: runs/signoff.csv needs a row from a run with ``--record``.
* The hold path at FF::

      clkbuf_leaf_92_clk_regs  ...  0.1875  reference register at the mean
      input external delay         -0.0300
      warp2_tdata[49] (in)          0.1664
      2 x HB4xp67 SLVT, BUFx2 LVT   0.2455  data arrival
      clkbuf_4_5__f_clk_regs        0.1816
      clkbuf_leaf_147_clk_regs      0.2433  (+61.7 ps, a long wire to a far leaf)
      arrive_data[49]/CLK           0.2456  capture, 58 ps after the reference
      library hold time             0.0066  -> slack -0.0167

  The twelve leaf buffers that clock the failing registers hang on long wires
  (clkbuf_leaf_124 to _147, 234 to 246 ps at FF against a mean of 202 ps). Wire
  delay does not shrink from SS to FF, so these registers clock near the mean at
  SS and about 35 ps after it at FF, while the hold cells that would cover that
  take about twice as long at SS as at FF. With the -30 ps input hold budget
  there was no window between the 700 ps setup budget at SS and hold at FF.
  Finding L1 in doc/design_review.rst sets the partitions' input hold budget to
  0 ps from the mean arrival, which the sign-off port budgets already stated,
  because every partition input comes from a register of the top clocked within
  20 ps of the mean.
* A first ECO trial on this database (flow/common/eco.tcl, the -30 ps budget)
  repaired setup to +0.1 ps at SS by taking hold cells out, which left hold at
  -26.7 ps at FF, and was stopped in detailed routing. The ECO then ran again
  with the 0 ps budget and a slew repair first (run 012).
