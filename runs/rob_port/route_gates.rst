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

Second and third runs
---------------------

Run ``route_span`` rebuilt the partition on the RTL of the session field's review (commit
40e735f, flow of commit 25a4fd5) with groups also cut to the 30 um span: 477 gate copies,
0 router violations, core_clk 147.5 to 199.1 ps at SS (skew 51.6 ps) and 93.5 to 127.3 ps
at FF (skew 33.8 ps). Its whole sign-off run passed 26 checks, the clocks check among them
(no clock pin over 60 ps at TT), and failed slack::

    FAIL  slack        29 of 30 items passed
    figures: setup_slack_ns=-0.005741 hold_slack_ns=0.006185 synth_cells=36346
    SIGNOFF FAIL rob_port (not signed off): 26 passed; failed: slack

The failing path ran from ``ing_np_hold[1]`` (750 ps of input delay) into
``u_ingress.ing_data[36]_reg``, whose clock came at 155.8 ps against the constraints'
reference at the mean of 188.2 ps. The free registers were balanced as one tree, whose mean
met the core mean while its own leaves spread about 30 ps either side.

Run ``route_leaves`` (same RTL, flow of commit d8525bd) balances each leaf buffer of the free
registers' tree as a group of its own, and a free register on an upper net of that tree
alone, as it does the gate copies::

    cts: balance pass 1, core registers 157.8 to 210.9 ps, mean 200.1 at ss, 143 delay buffers added
    cts: balance pass 2, core registers 191.1 to 210.9 ps, mean 203.0 at ss, 35 delay buffers added
    cts: balance pass 3, core registers 193.8 to 210.9 ps, mean 203.7 at ss, 16 delay buffers added
    route: 0 violations left
    final: setup_wns_ss_ps 19.1
    final: hold_wns_ff_ps 4.7

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure, extracted, partition alone
     - ``route_third``
     - ``route_span``
     - ``route_leaves``
   * - core_clk at SS
     - 176.8 to 233.3 ps, skew 56.4
     - 147.5 to 199.1 ps, skew 51.6
     - 177.3 to 199.2 ps, skew 21.9
   * - core_clk at FF
     - 113.2 to 153.2 ps, skew 40.0
     - 93.5 to 127.3 ps, skew 33.8
     - 110.4 to 127.4 ps, skew 17.1
   * - Receive trees at SS, skew
     - 13.0 and 13.3 ps
     - 17.9 and 23.2 ps
     - 18.7 and 23.1 ps
   * - Setup at SS, hold at FF
     - +5.5, +6.9 ps
     - -6.1, +6.5 ps
     - +19.1, +4.7 ps
   * - Cells
     - 43,374
     - 41,334
     - 41,434

The receive trees are built by the same commands as before, yet their skew rose from 13 to
about 23 ps, since their placement moved with the core's new cells; both stay far inside 80
ps. The driving cell's 25 ps is counted in the insertion above; from the pin the latest
register is about 175 ps.

The transmit registers' mean is 186.4 ps at SS against 188.2 ps for all core registers
(118.0 against 118.8 ps at FF). The whole sign-off run on this database::

    PASS  slack        30 of 30 items passed, 110 s
    FAIL  clocks
      slew/func/TT: 62.443 ps (at most 60), u_pack.beat_out[2243]_reg/CLK; 8 of 12130 pins over
    figures: setup_slack_ns=0.018983 hold_slack_ns=0.003757 synth_cells=36346 cell_area_um2=7389.3
    SIGNOFF FAIL rob_port (not signed off): 26 passed; failed: clocks

A gate copy that drives 24 registers directly reaches the TT slew limit when its group
spreads over its 30 um, as eight of ``u_pack``'s did here after the leaves' balance moved
their placement. The next run takes groups of at most 20 registers.

Run ``route_groups`` (same RTL, flow of commit fecd5af, groups of at most 20 registers):
core_clk 173.2 to 200.6 ps at SS with 27.4 ps of skew and 107.5 to 131.2 ps at FF with
23.6 ps, setup +17.1 ps, hold +6.2 ps, 41,557 cells, 0 router violations. Its whole sign-off
run (``-j 12 --record``)::

    FAIL  clocks       16 of 17 items passed, 810 s
      fail pending/slew/*/TT: nothing fails under the pending row rob_port:clocks:slew/*/TT: remove the row
    figures: setup_slack_ns=0.016084 hold_slack_ns=0.006212 cell_area_um2=7405.4 power_mw=6.8155
    SIGNOFF FAIL rob_port (not signed off): 26 passed; failed: clocks

Every item of every check passed. The one failing item is the pending row written for
``route_leaves``, which nothing fails under any more, and the row has been removed. The run repeated without it::

    SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
