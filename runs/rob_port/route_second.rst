Second route of rob_port
========================

The partition was rebuilt from synthesis on the RTL of commit c043ccf (the first route's RTL
with four assertions gated on reset edges, which changes the netlist's mapping but not its
logic) with the flow of commit abcfb9a. The rebuild carried the fixes for the misses of
``route_first``'s whole sign-off run:

- The scan chains are stitched from the floorplan with the old ``scan_out`` drivers removed,
  so the ECO has nothing to take out and leaves no M1 stubs.
- In shift mode the input ports' hold is repaired against inputs 30 ps early, since those paths
  lost up to 26 ps from the placement estimate to extraction (550 buffers).
- The hold margin is 10 ps instead of 5, since hold inside a block reads a few ps worse in flat
  timing than alone.
- Global routing repairs slew and capacitance with 10 ps and 10 fF of margin.

Normal stages used four threads and detailed routing eight, on a machine shared with the top's
runs and a CI run. The detailed router converged in seven iterations::

    [INFO DRT-0199]   Number of violations = 15457.
    [INFO DRT-0199]   Number of violations = 1862.
    [INFO DRT-0199]   Number of violations = 1094.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:46:40, elapsed time = 01:40:51, memory = 13442.90 (MB), peak = 15664.52 (MB)

The slew analysis of the ECO stage found no driver to swap and the scan fix found no dead
driver, so the ECO left the routed database as it was.

.. list-table:: Final stage, extracted parasitics
   :header-rows: 1

   * - Figure
     - route_first
     - route_second
   * - Cells, utilization
     - 40,631, 64.8%
     - 43,374, 66.4%
   * - Setup WNS at SS
     - +17.7 ps
     - +5.5 ps
   * - Hold WNS at FF (func)
     - -0.1 ps
     - +6.9 ps
   * - Hold in shift mode
     - -20.8 ps at SS
     - passes (+9.0 ps at FF in flat timing)
   * - Pins over the slew limit at FF
     - 15
     - 0
   * - M1 min-area markers
     - 4
     - 0
   * - SLVT share
     - 4.3%
     - 3.9%
   * - core_clk insertion, skew at SS
     - 229.0 ps, 53.2 ps
     - 233.3 ps, 56.4 ps
   * - Receive clocks at SS
     - 172.6 and 197.1 ps, skew 12.3 and 22.2 ps
     - 173.7 and 183.6 ps, skew 13.0 and 13.3 ps
   * - Gray buses, worst bit and widest spread
     - 176.3 ps, 34.0 ps
     - 152.0 ps, 15.2 ps

The clock tree stage added 2,249 hold buffers with the larger margin (697 in ``route_first``),
the shift-mode stage 550 and global routing 538, which is most of the 2,743 cells more.

Sign-off
--------

The first whole ``signoff run --record`` on the final database passed 22 checks and failed
gatesim, electrical, slack, routing and record only because their pending rows (the latency
run from random starts, slew at FF, func and shift hold, the M1 min-area markers, and the
missing record) no longer had anything under them. With those rows removed, a second whole
run on the same database gave::

    PASS  routing      6 of 6 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  ir           2 of 2 items passed, 1520 s
    PASS  mutants      2 of 2 items passed, 1835 s
    PASS  gatesim      20 of 20 items passed, 1866 s
    SIGNOFF PASS rob_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``, which ``signoff run --record`` writes (setup slack
+5.5 ps, hold slack +6.9 ps, 4.37 mW, 7,549.5 um2 of cells in 11,431.9 um2 of core). The
project's checks on the final netlist and parasitics: ``clock_tree.py`` and
``gray_bus_report.py`` pass, and ``flat_timing.py`` passes setup and hold in both modes at
both corners but fails on its count of unconstrained endpoints (7 in func, 17,543 in shift),
which is still not explained. ``scan_shift.py`` shifts a pattern through all four chains of the
final netlist (4,893, 4,892, 1,185 and 1,185 flops) with no wrong bit.

This database predates commit 381c6dc, after which global routing reads the constraints first
and routes the clock nets on their layers, so the next make routes the partition again and
its sign-off has to be repeated on that database.
