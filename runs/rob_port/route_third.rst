Third route of rob_port
=======================

The partition was rebuilt from synthesis with ``make rob_port-handoff`` on a machine whose
build folder had been lost, with the flow of commit a7f5611 (global routing reads the
constraints first, commit 381c6dc) and the partition RTL of commit c043ccf, which no later
commit has changed. Normal stages used four threads and detailed routing eight; the machine
also ran a CI run and the top's placement.

The run repeated ``route_second`` figure for figure: the router's violations after each round
(15,457, 1,862, 1,094, 28, 6, 6, 0), 43,374 cells, 66.4% utilization, setup +5.5 ps at SS and
hold +6.9 ps at FF on extracted parasitics, and the same clock trees and Gray buses. Reading
the constraints before global routing changed nothing here, since the partition's clock and
signal layers are the same. Detailed routing took 50 minutes (3,006 s, 16.3 GB peak), against
101 minutes on the shared machine of ``route_second``.

The partition was built once more from synthesis with ``make rob_port-handoff`` on another
new machine (flow of commit 0d68f8f, same RTL, four threads a stage and eight in detailed
routing). It repeated these figures again: the router's violations after each round, 43,374
cells, +5.5 ps setup at SS and +6.9 ps hold at FF on the extracted parasitics. The whole
handoff took 70 minutes of stage time, 50 of them in detailed routing (2,975 s, 16.1 GB
peak). Its whole sign-off run was repeated on the rebuilt database and GDS (``-j 12
--record``)::

    SIGNOFF PASS rob_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Sign-off
--------

``signoff run signoff/rob_port.toml -j 8 --record`` on the final database::

    PASS  routing      6 of 6 items passed, 381 s
    PASS  clocks       16 of 16 items passed, 515 s
    PASS  drc          3 of 3 items passed, 731 s
    PASS  ir           2 of 2 items passed, 785 s
    PASS  gatesim      20 of 20 items passed, 802 s
    PASS  mutants      2 of 2 items passed, 883 s
    figures: bench_issue_rate=1 bench_retire_rate=1.083 bench_completion_latency=13 synth_cells=36186
      cell_area_um2=7549.5 power_mw=4.4129 setup_slack_ns=0.005466 hold_slack_ns=0.006933
      timed_endpoints=49922 exceptions=26 excepted_endpoints=890
    SIGNOFF PASS rob_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Power rose from 4.37 to 4.41 mW against ``route_second`` on the same layout; it is computed
from the bench's activity, and the bench has changed since (stray ``fab_sync_ack`` pulses in
the reset run).

The project's checks on the final netlist and parasitics (``make CHECK_FINAL=1`` with the
partition's checks):

- ``flat_timing.py``: passes setup, hold and constraint coverage in both modes at both
  corners: func setup +5.5 ps at SS, func hold +6.9 ps at FF, shift hold +6.9 ps at FF; no
  unconstrained endpoint, 7 endpoints bounded by a ``set_max_delay`` alone in func (the first
  stages of the reset synchronizers), and 49 clock gate enables held by ``scan_en`` in shift.
- ``clock_tree.py``: core_clk 233.3 ps and 56.4 ps of skew at SS (153.2 and 40.0 at FF);
  receive clocks 173.7 and 183.6 ps with 13.0 and 13.3 ps of skew at SS.
- ``gray_bus_report.py``: 4 buses, worst bit 152.0 ps, widest spread 15.2 ps.
- ``scan_shift.py``: a random pattern through all four chains (4,893, 4,892, 1,185 and 1,185
  flops) over 5,149 shift cycles, with no wrong bit.
