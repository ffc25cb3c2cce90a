Global routing of the top
=========================

Two runs took the top through the global routing stage (``flow/common/global_route.tcl``),
both on the placement of ``place_field_61`` with the partition's routed views.

Stalled repair
--------------

``global_route_cts_balance`` started from the clock tree of ``cts_balance``. The router itself
converged in 14 rounds and 22 minutes::

    Total         25128762       3480825           13.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2212987 um
    [INFO GRT-0303] Global routing runtime = 00:21:56

The repairs that follow, with the parasitics of the routes, did not finish. After 50 minutes
the slew repair had printed no line past its first, and a stack sample of the process showed
it inside the incremental router for every buffer that it added::

    grt::FastRouteCore::check2DEdgesUsage()
    grt::FastRouteCore::getOverflow2D(int*)
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    rsz::Resizer::resizeToTargetSlew(sta::Pin const*)
    rsz::RepairDesign::makeRepeater(...)

Each added buffer makes the router check every edge of the grid again, which on the top's
strip costs seconds. The run was stopped, and the stage now skips its repairs where a level's
``route_repairs`` is 0, as the top's is. The top is repaired at the clock tree stage and is
left to an ECO after routing.

Routing of the reworked tree
----------------------------

.. image:: global_route_layout.png

The picture is drawn by ``flow/lubina_rob/picture.tcl`` from the database of this run: the
eight partitions along the south edge with the 60.9 um fabric field between ``u_port3``
and ``u_port4``, the memories in the middle of the band, and the top's cells around them.

``global_route_cts_rework`` routed the clock tree of ``cts_rework`` without repairs. It
converged in 10 rounds with no overflow::

    M2             3764324        738339           19.61%             0 /  0 /  0
    M4             3746061        758462           20.25%             0 /  0 /  0
    M6             4027985        729806           18.12%             0 /  0 /  0
    Total         25128743       3472119           13.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2209712 um
    [INFO GRT-0303] Global routing runtime = 00:20:20

With the parasitics of the routes the timing is far from met, and the clock tree has lost the
balance that the stage's estimate gave it:

.. list-table:: At SS, or FF where named (ps)
   :header-rows: 1

   * - Figure
     - Clock tree stage (estimate, clock wires as M5)
     - Global routing (parasitics of the routes)
   * - ``core_clk``, top registers and partition pins
     - 400.5 to 598.3
     - 527.6 to 825.4
   * - ``core_clk`` at FF
     - 291.1 to 424.2
     - 332.8 to 617.3
   * - Setup WNS, TNS
     - -235.2, -5,605.9
     - -547.2, -126,241.6
   * - Hold WNS at FF
     - -14.6
     - -184.1 (``u_xbar.ret_data[674]_reg`` into ``u_port4``)

The clock nets' routes are slower than the estimate that the tree was balanced with, and
unevenly so, and the hold miss into ``u_port4`` follows from it. The cause is in the stage:
it read the constraints only after the router had run, so the router found no clock net and
left the tree to the signal layers::

    [INFO GRT-0019] Found 0 clock nets.

The guides of the clock nets in this database lie mostly on M2 and M3 (31,031 and 14,659
boxes, against 6,306 on M4, 2,819 on M5 and 413 on M6 and M7), where the estimate assumed
M5. With the constraints read first, the router finds 2,531 clock nets on the same database
and keeps them on M4 to M7, and the stage now does so.

That was not the whole cause. ``global_route_rtl4`` ran the corrected stage on the tree of
``cts_rtl4`` (the reworked RTL), whose sinks the stage's estimate put at 511.6 to 618.3 ps.
The router found the clock nets and converged with no overflow, but the tree reads much the
same on the routes' parasitics::

    [INFO GRT-0019] Found 2702 clock nets.
    Total         25126696       3635159           14.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2299035 um
    core_clk ss registers 14815 insertion 523.0 to 815.8 mean 610.3 skew 292.7
    core_clk ff registers 14815 insertion 328.8 to 610.5 mean 413.0 skew 281.7

Setup is -350.6 ps WNS (TNS -152,746.7 ps) and hold -153.2 ps at FF. On the partition, whose
wires are short, the same three estimates agree within 22 ps (core_clk at SS: 245.3 ps at the
clock tree stage, 255.4 ps at global routing, 233.3 ps extracted after routing, ``route_second``),
so which of the top's two estimates the extraction will follow is not known until the top is
routed.

Detailed routing (``route_cts_rework``, eight threads) was started on this database even so,
to find the physical misses of the top. It shared the machine with the partition's detailed
routing and a CI run, and its first pass had reached 10% (406 violations) after some 30
minutes, so it could not end within the time left and was stopped::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 406 violations.

No detailed routing of the top has finished.
