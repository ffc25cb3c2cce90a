Partition tree with split clock gates
=====================================

Run ``route_gates`` rebuilt the partition from synthesis with ``make rob_port-handoff``
(RTL of commit ea71392 with the first link session, flow of commit c1d30be, four threads a
stage and eight in detailed routing). Its aim was the revised core_clk budget: at most 200 ps
from the partition's ``core_clk`` pin to its registers, at most 60 ps of skew at SS and FF,
and the transmit registers not ahead of the rest, with the receive trees kept.

Cause
-----

In ``route_third`` every clock gate drove a tree of its own below the gate. A gated register
passed three buffers above the gate and three below it, the slowest path read 228.5 ps at SS
on the extracted parasitics, and the builder put the 490 free registers behind four delay
buffers to meet the gated ones. The tree builder balances against the gates' clock pins, not
the registers behind them, so gates with a small or compact group came early: the 238
transmit registers behind ``u_crc.flit_clock`` sat about 35 ps ahead of the rest. The stage's
own lines from ``route_third``::

    core_clk (in)                             24.6
    clkbuf_0_core_clk/Y        BUFx12f        44.9
    clkbuf_1_0__f_core_clk/Y   BUFx12f        63.5
    clkbuf_leaf_1_core_clk/Y   BUFx8         107.2
    u_entry_gate.u_icg/GCLK    ICGx3         128.9
    clkbuf_0_..entry_clock/Y   BUFx12f       150.8
    clkbuf_2_2_0_..entry_clock BUFx12f       182.9
    clkbuf_leaf_16_..entry_clk BUFx8         228.5   u_ingress.pc_entries[7].data[356]_reg

Fix
---

The tree stage (``flow/common/cts.tcl``) now splits each core clock gate into copies that
each drive one group of registers directly, with no buffer below the gate. Groups hold at
most 24 registers and are cut by halving along the wider side. The copies are ``ICGx5`` and
stand at their group's centre. The builder skips their outputs (``cts::set_skip_clock_nets``,
since its command has no option for that list), so the receive trees are built as before.
After the tree, delay buffers in front of a gate, or at the root of the free registers'
tree, bring each group's mean to within half a buffer of the mean of all core registers at
SS. The partition's transmit pins take 585 ps of input and output delay (specification,
Transmit budgets)::

    cts: 398 core clock gates after splitting, 367 new
    cts: balance pass 1, core registers 156.3 to 210.5 ps, mean 198.6 at ss, 41 delay buffers added
    cts: balance pass 2, core registers 166.6 to 210.5 ps, mean 200.1 at ss, 2 delay buffers added
    route: 0 violations left
    final: setup_wns_ss_ps 4.2
    final: hold_wns_ff_ps 6.6

Results
-------

On the extracted parasitics of the final stage, partition alone (the port's driving cell,
about 25 ps, included):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route_third``
     - ``route_gates``
   * - core_clk at SS, earliest to latest register
     - 176.8 to 233.3 ps, skew 56.4 ps
     - 149.5 to 205.5 ps, skew 55.9 ps
   * - core_clk at FF
     - 113.2 to 153.2 ps, skew 40.0 ps
     - 95.7 to 137.4 ps, skew 41.7 ps
   * - Transmit registers' mean against all core registers, SS
     - about 35 ps ahead
     - 185.4 against 186.8 ps
   * - Receive trees at SS
     - 160.7 to 183.6 ps, skew 13.0 and 13.3 ps
     - 159.7 to 194.0 ps, skew 10.6 and 23.5 ps
   * - Setup at SS, hold at FF
     - +5.5 ps, +6.9 ps
     - +4.2 ps, +6.6 ps
   * - Cells, router violations
     - 43,374, 0
     - 41,462, 0

The latest register is still 5.5 ps over 200 ps here, with the driving cell's 25 ps counted;
from the pin it is about 180 ps.

Sign-off
--------

The whole run on this database (``signoff run signoff/rob_port.toml -j 8``, from a checkout
of commit c1d30be, so that the RTL matched the layout)::

    FAIL  structure    6 of 7 items passed
      listed: 2 [[allow]] names that match no finding: constant_output tx_data[208], constant_output tx_data[209]
    FAIL  clocks       14 of 16 items passed
      slew/func/TT: 81.656 ps (at most 60), u_ingress.pc_entries[4].data[464]_reg/CLK; 17 of 12166 pins over
    figures: synth_cells=36530 die_area_um2=11898 cell_area_um2=7350.6 power_mw=5.9658
      setup_slack_ns=0.004546 hold_slack_ns=0.003903 timed_endpoints=50703
    SIGNOFF FAIL rob_port (not signed off): 24 passed; failed: structure, clocks

Both misses followed from this run's changes. The transmit bits 209 and 208 now carry the
session, so the structure allowance for constant outputs no longer names them. The ingress
entries' registers spread over the block, and a gate copy that drives 24 of them with no
buffer left 17 clock pins over the slew limit at TT. The groups are now also cut to a span of
30 um (half their box's perimeter), which gives 483 gate copies on the same placement, and
the next run rebuilds on the RTL of the session field's review.
