Third pass of the top
=====================

The build folder was lost with the machine that ran the second ECO round
(``runs/lubina_rob/signoff_clusters.rst``), so both levels were rebuilt from synthesis. The
partition came first (``route_chain_ends``, ``runs/rob_port/route_chain_ends.rst``, SIGNOFF
PASS), and the top was started on its routed views with::

    make PARTITION_VIEWS=build/rob_port/final_views TOP_ROUTE_THREADS=12 lubina_rob-gds

on the RTL of commit 40e735f and the flow of commit 78cda76, four threads a stage and twelve
in detailed routing and the ECO rounds. Against ``*_clusters`` the flow has four changes, each
at a cause that the earlier records found:

- Power grid (commit 378acef): the core grid keeps one row less out of each memory's keep-out
  at its lower and upper edges, so that the M3 straps cross the rail on the keep-out's edge.
- Scan chains end on their flop nearest the scan output pin (commit 294da35), at both levels,
  and the partition's receive scan outputs take a budget derived from the top's (commit
  853e150).
- Global routing (commit 78cda76): after the balance on the routes, the eight partition
  core_clk pins are brought within 10 ps of the latest of them.
- ECO in two rounds (commit 17f2a36, its procedures shared in 378acef): the second repairs on
  the extraction of the first and routes only what it changes.

Power grid at the floorplan
---------------------------

The whole sign-off run on ``final_clusters`` failed static IR drop on one VSS rail (2.02%
against 2%), at y = 152.28 um, the row edge under the memories' keep-out ring. The memories'
macro grid had a halo equal to the keep-out (1.08 um), which ends on a row edge, and the core
grid's M3 straps were cut at the halo short of the rail that lies on that edge. The halo is now
one row (0.27 um) smaller at the memory's lower and upper edges.

A probe read every M2 rail of the floorplan databases of the old and the new flow, built side
by side on the partition's placement views, and took the longest span along each rail without
a via up to M3 (a span fed from one end counted twice):

.. list-table:: Longest unfed span on a rail, floorplan stage
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - Flow of 17f2a36
     - Flow of 378acef
   * - VSS at y = 152.28 um (1,002.24 um long, 157 vias before)
     - 48.6 um
     - within the strap pitch of 5.4 um
   * - VSS at y = 195.48 um (97.31 um long)
     - 16.2 um
     - within the strap pitch
   * - worst VSS rail anywhere
     - 48.6 um
     - 10.7 um (a 37 um rail fed from one side, counted twice)
   * - worst VDD rail anywhere
     - 10.5 um
     - 10.5 um
   * - PDN-0110 warnings (no via between M3 and M6)
     - 12
     - 0

The static drop itself is judged by the sign-off run on the routed top, not yet run.

Placement
---------

Synthesis took 119 s, the floorplan 47 s. The placement stage reads setup -72.5 ps at SS with
ideal clocks (TNS -556.0 ps), hold +2.4 ps at FF, 82,606 cells and 49.3% utilization, against
the target of -62 ps and ``place_session_bits``' -10.0 ps. The worst path runs from
``u_issue.append_valid_reg`` across the band into ``u_retire.streams[2].u_window.bucket[16]_reg``
through a chain of BUFx16f repeaters whose inputs take 113 and 125 ps of wire each
(``build/lubina_rob/reports/place_setup_ss.txt``). The top's own scan chains now end near
their pins, which moved the global placement; a probe of the same stages on the partition's
placement views read the same -72.5 ps, so the figure is the flow's, not the views'. The tree
stage's repair follows with the clock latencies, as in the earlier passes.

Clock tree
----------

The tree stage placed the trunk of 27 cells at y = 115.16 um, eight local roots (42 to 1,315
sinks each), 1,275 core clock gates after splitting, and balanced with one measuring delay
buffer and three passes (85 delay buffers): every core_clk sink 597.1 to 689.4 ps at SS on the
stage's M5 estimate, partition pins 466.9 to 517.2 ps, against 564.3 to 657.6 ps in
``cts_clusters``. The partition's registers sit 130.5 to 167.1 ps behind its pin at SS in the
views of ``route_chain_ends``.

The later stages are entered below as they end.
