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

The stage's setup and hold repair ends at setup -159.8 ps at SS (TNS -4,335.7 ps) and hold
-23.7 ps at FF, 89,643 cells (``cts_clusters``: -110.6 ps and -27.5 ps). The worst path is the
placement's, ``u_issue.append_stream[3]_reg`` into ``u_retire.streams[2].u_window.bucket[17]_reg``,
launched at 674.6 ps and captured at 530.5 ps with the 5% early derate, through the same
repeaters with 113 and 124 ps of wire at their inputs. The receive scan outputs, which missed
by 79 to 85 ps in the earlier passes, pass at this stage: ``scan_out[2]`` +5.1 ps, with
275.5 ps through ``u_port0`` against about 391 ps before. The shift-mode hold stage ends at
hold +3.8 ps at FF with 91,118 cells.

Partition pins aligned at global routing: stopped
-------------------------------------------------

Global routing ran without overflow (2,470,283 um, against 2,276,406 um in
``global_route_clusters``). The balance on the routes then took out the tree stage's 85 delay
buffers and put back 134 in four passes; the window's end moved with each incremental routing
pass even where no delay went in front of the latest sinks::

    global_route: every core_clk sink 380.5 to 686.4 ps before the balance
    global_route: balance pass 1, 96 delay buffers at 42 cells, every sink 552.2 to 686.0 ps
    global_route: balance pass 2, 16 delay buffers at 16 cells, every sink 590.0 to 696.2 ps
    global_route: balance pass 3, 12 delay buffers at 12 cells, every sink 602.3 to 705.1 ps
    global_route: balance pass 4, 9 delay buffers at 9 cells, every sink 610.4 to 704.6 ps

The new alignment of the partition pins (commit 78cda76) drifted the same way, and further,
since each of its passes put a delay buffer in front of most pins:

.. list-table:: Partition core_clk pins at SS, global routing stage
   :header-rows: 1
   :widths: 40 20 20

   * - After
     - Earliest pin, ps
     - Latest pin, ps
   * - the balance
     - 486.0
     - 529.8
   * - alignment pass 1
     - 527.4
     - 553.0
   * - pass 2
     - 546.4
     - 571.1
   * - pass 3
     - 562.3
     - 581.3
   * - pass 4
     - 572.9
     - 590.2

A pass puts a delay buffer only in front of pins more than 10 ps behind the latest, yet the
latest pin moved 60.4 ps later over the four passes (which pins got buffers in each pass was not
logged), so the alignment closed the spread (43.8 to 17.3 ps) only by making every pin later. The
partitions' registers then sat at up to 757.3 ps, beyond the top's latest sink of 704.6 ps,
and the stage read setup -375.2 ps at SS (TNS -123,616.0 ps) and hold -33.5 ps at FF, with skew
131.7 ps over the top's registers at SS and 164.1 ps at FF. The worst path,
``u_arbiter.pairs[1].merge_ready[0]_reg`` into ``u_fabric.ring[1036]_reg``, has 1,298.6 ps of
data path through an SDFHx1 driving three loads (183.2 ps) and BUFx2 cells at fanout 10
(130.5 ps), launched at 644.9 ps and captured at 550.0 ps. The detailed route was stopped at
its start, the alignment reverted (commit fc9e55e), and the global routing stage run again on
the same clock tree stage. A probe read the global routes that the stopped database keeps for the 60 trunk nets and
compared them with the trunk's own routes (``trunk_route.segments``, M6 and M7 over the band).
The seven trunk nets that drive a tap as well as the next hop (``core_trunk_1`` to
``core_trunk_7``, three to five pins each) had guides on M1 to M5 only, against 4 to 19
segments each on M6 and M7 in the trunk's own routes; the two-pin hops between them kept M6
and M7. A delay buffer that the balance puts in front of a cell on such a net makes the net
new to the incremental global router, which routes it again on its own layers, and every sink
below it, the latest ones among them, comes later. That fits the window's end moving in the
balance passes and every pin moving in the alignment passes; which pass first moved each net
was not logged.

The balance on the routes then put no delay buffer on any net of the trunk's rule (commit
563cf23), so that the cells below such a net were delayed instead. The window's end no longer
moved, but without delays on the taps the partitions stayed where the trunk puts them, ahead
of the top's registers on their local roots::

    global_route: every core_clk sink 380.5 to 686.4 ps before the balance
    global_route: balance pass 1, 116 delay buffers at 41 cells, every sink 489.0 to 668.8 ps
    global_route: balance pass 2, 9 delay buffers at 8 cells, every sink 489.0 to 668.8 ps

The balance found nothing more to plan after its second pass, and the stage ended at setup
-374.3 ps at SS (TNS -142,402.9 ps) and hold -53.1 ps at FF, with the top's own registers 358.5
to 668.8 ps at SS (310.3 ps of skew); which early sinks were left without an allowed place for a delay was
not traced. The rule now (commit ba55e16) leaves out
only the trunk nets whose delay would move other sinks: a trunk net with one load whose own
output is off the trunk (a tap into a partition pin, a local root) may take a delay, and the
trunk's hops and the nets that feed several cells may not. The tree stage's balance on the
placement's estimate, where the trunk has no routes yet, is unchanged by either rule, so the
tree stage's database stands (its stamp was computed anew on the changed file), and the global
routing stage runs again on it.

Global routing with the balance's new rule
------------------------------------------

The stage's own lines::

    global_route: every core_clk sink 380.5 to 686.4 ps before the balance
    global_route: balance pass 1, 148 delay buffers at 49 cells, every sink 542.9 to 668.8 ps
    global_route: balance pass 2, 9 delay buffers at 8 cells, every sink 577.0 to 668.8 ps
    global_route: setup_wns_ss_ps -374.2
    global_route: setup_tns_ss_ps -141691.5
    global_route: hold_wns_ff_ps -31.9

.. list-table:: core_clk on the global routes' parasitics after the balance
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``global_route_clusters``
     - ``global_route_third_pass``
   * - Every sink at SS
     - 526.7 to 619.6 ps
     - 577.0 to 668.8 ps (91.8 ps)
   * - Partition pins at SS
     - 403.2 to 429.6 ps (26.4 apart)
     - 459.8 to 480.5 ps (20.7 apart)
   * - Partition pins at FF
     - 282.3 to 301.7 ps (19.4 apart)
     - 316.2 to 337.0 ps (20.8 apart)
   * - Partition registers at SS
     -
     - 590.3 to 647.6 ps
   * - Setup at SS, hold at FF
     - -145.3 ps, -32.7 ps
     - -374.2 ps, -31.9 ps
   * - Wire, overflow
     - 2,276,406 um, 0
     - 2,470,283 um, 0

The window's end no longer moves after the first pass, and the pins close to within 0.7 ps of
the plan's 20 ps at SS, but the whole tree sits 49 ps later than in ``global_route_clusters``
(668.8 ps against the 600 ps limit of insertion), since the tree stage's trunk and local trees
were already later (every sink 597.1 to 689.4 ps on the estimate, against 564.3 to 657.6 ps).

The worst setup path is not the clock's: ``u_arbiter.pairs[1].last_reg`` into
``u_fabric.ring[1036]_reg`` has 1,453.5 ps of data path, through the synthesis buffers
``_101433_`` and ``_105508_`` (BUFx2 in LVT at a fanout of ten, 130.5 and 91.7 ps) and nine
BUFx4f repeaters across the band, launched at 640.6 ps and captured at 518.0 ps with the 5%
early derate. The stage has no timing repair on the top, whose repairs come at the tree stage
and in the ECO rounds on the extracted routes; the tree stage's repair saw this path on the
placement's estimate, where it was not among the worst. In ``eco_clusters`` the first ECO round
took the routed top from -241.6 ps to an estimate of -84.2 ps.

Detailed routing was started on this database (twelve threads) with about 80 minutes of the
session left, so that a later session can go on from its database if the build folder stays.

At the session's last reading the detailed router had ended its first round with 31,596
violations after 45 minutes (peak 30.7 GB; ``route_clusters``: 0 violations after 5 rounds in
69 minutes) and started its second round. The route, both ECO rounds, the final stage and the
top's sign-off of this pass are still to run.
