Partition on the RTL of the faults at the ports
===============================================

The partition was laid out again from synthesis on the RTL of commit 7d8f8b2, whose ingress
queue offers its next transaction in the cycle after a last beat (one port alone granted every
three cycles), with the shift constraints of commit a8480eb: one clock on each clock pin,
``scan_clk`` on ``core_clk`` and ``scan_clk_rx`` on ``scan_clk``, and a source latency of 0 ps
early and 50 ps late on ``scan_clk_rx`` for the window between the pins
(``runs/lubina_rob/scan_tap.rst``). ``make rob_port-handoff rob_port-views``, four threads a
stage and eight in detailed routing, 65 minutes of stages in all.

Shift hold
----------

The window makes the receive registers' capture clock later against the port budgets, which
count from the core registers' mean arrival, and the crossings from the core into the receive
domains later by up to 50 ps::

    [INFO RSZ-0046] Found 1112 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1468 hold buffers.

The first form of the window (``route_port_faults_1``, a source latency on the port with one
clock on both pins) inserted 1,152, and the constraints without a window 601 on an earlier
tree database. The hold buffers on the receive inputs cost func setup there: the worst receive
data pin into its buffer entry reads +128.5 ps at SS on the final database, against 350.8 ps on
a tree database without the window. The read Gray pointers, which cross from the core into the
receive domains, take 269.6 to 289.4 ps at SS (spread at most 17.0 ps), against 189.0 ps
in ``route_chain_ends`` without the window, under the 600 ps and 120 ps of the Gray-bus targets.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Note
   * - place
     - +5.1
     - -0.4
     - 36,648
     - ideal clocks
   * - cts
     - +2.5
     - +7.8
     - 40,022
     -
   * - shift_hold
     -
     - +4.5
     - 41,490
     - shift mode, 1,468 hold buffers
   * - global_route
     - +3.5
     - +10.0
     - 41,897
     - no overflow
   * - final
     - +7.6
     - +7.3
     - 41,897
     - extracted; 65.4% utilization, 3.3% SLVT

The detailed router reached 0 violations in its seventh round (15,393, 1,883, 1,163, 44, 6, 6,
0; 43 minutes, 16.1 GB). The final stage reads core_clk 174.7 to 201.8 ps at SS with 27.1 ps
of skew (FF 107.3 to 132.8 ps), ``rx_a_clk`` 163.7 to 177.0 ps and ``rx_b_clk`` 162.1 to
187.2 ps at SS.

Checks
------

``make CHECK_FINAL=1`` with each of ``check-flat-timing-rob_port``,
``check-clock-tree-rob_port``, ``check-gray-bus-rob_port``, ``check-scan-shift-rob_port`` and
``check-floorplan-rob_port`` passes. The partition's flat timing, on its own constraints,
reads hold +7.3 ps at FF in func and in shift, and setup +7.6 ps at SS in func::

    pass  shift ff hold: worst 7.3 ps, total 0.0 ps
    pass  func ss setup: worst 7.6 ps, total 0.0 ps
    pass  ss core_clk: 9759 sinks, insertion 201.8 ps (at most 600), skew 27.0 ps (at most 100)

Sign-off
--------

``signoff run signoff/rob_port.toml -j 4 --record`` on this database: placement, size,
structure, design, lvs, grid, crossings, equiv, rtl, electrical, parasitics, slack (setup
+7.6 ps at SS in func, hold +7.3 ps at FF in func and in shift), corners, routing, bench,
constrained, clocks, exceptions, sdc (23 of 23 with the two clocks of the shift constraints),
coverage, drc and gatesim pass, 25 checks in all, and the verdict is SIGNOFF FAIL on power and
ir. The power check refuses the workload::

    FAIL  power        5 of 6 items passed, 1285 s
            fail period/scan_clk: the workload test=workload runs scan_clk at 1.25 ns, and the
            mode func signs it off at 10 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 1285 s

Since commit 7d8f8b2 the top drives the partition's ``scan_clk`` pin with the muxed core
clock, which toggles at 800 MHz in func, and the partition's func constraints name no clock on
that pin. A run with ``--only design,power`` and the pin's period in the design file set to
1.25 ns read the same failure, so the design file keeps 10 ns. The IR check needs the
workload's power and did not run. Both stand in ``signoff/pending``.

Probe of the fix, outside the build (a scratch checkout of commit 879988e whose func
constraints start core_clk from both clock ports, ``create_clock -name core_clk -period 1250
[get_ports {core_clk scan_clk}]``, read against this database):

- ``--only sdc,timing,clocks``: sdc 23 of 23, clocks 19 of 19, slack 30 of 30 (setup +7.6 ps,
  hold +7.3 ps), constrained, exceptions, electrical, corners and parasitics pass. In func the
  clock stops at the receive clock muxes' scan inputs, which ``scan_mode`` low deselects.
- ``--only power,ir``: power passes (6.845 mW at TT, ``period/scan_clk`` 1.25 ns against
  1.25 ns), IR passes (VDD 0.357%, 2.5 mV; VSS 0.252%, 1.77 mV; at most 0.5%). Both checks
  then fail only on their pending rows, which would go.
- The partition's stages with that file, in a scratch build folder: synthesis, floorplan and
  global placement came out the same as this run's (same cells and locations), but the tree
  stage then builds on the scan leg (``Net "scan_clk" found for clock "core_clk"``, a clock
  net of 2 sinks behind the port's input buffer) and its placement differs from this run's.

So the change moves the partition's layout and its timing model, and with them the top's
inputs. It was not made in this layout run and goes with the next layout of both levels.
