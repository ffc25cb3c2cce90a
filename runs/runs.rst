Runs
====

Each row is one run of the flow of one level, the partition ``rob_port`` or the top
``lubina_rob``, timed in functional mode at the SS corner (0.63 V, 100 C) with 5% OCV
derates at its last stage. A run that stopped at placement is timed with ideal clocks and
placement parasitics, a clock tree run on the stage's own estimate of the clock wires, a
global routing run on the routes' parasitics, and a routed run with the clock tree and
extracted parasitics. Hold is the worst hold slack at the FF corner. The top reads each
partition through its abstract and timing model, and each memory through its typical-only
model derated by 10%, so every timing figure of the top is an estimate.

Cells and area exclude tap, end cap and filler cells. The top's area from ``place_field_61``
on also counts the eight partitions and the memories, which the stage report counts with the
cells, while the earlier rows of the top count the cells alone. Utilization counts cells and
taps over the core and is given for the partition only. For a run that stopped before
routing, the overflow is the global router's total, from a probe where the row says so, and
there is no DRC count. For a routed run, DRC gives the detailed router's markers and the
sign-off deck's result. An empty cell is a figure that the run did not give or that was not
recorded. The partition's rows have no note, and the top's rows name their RTL in the note
where it changed.

.. csv-table:: Runs of both levels
   :file: runs.csv
   :header-rows: 1
   :widths: auto

Records
-------

The column ``record`` names the record of each run that has one. The records are:

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
   * - `First placement of rob_port <rob_port/place_first.rst>`__
     - ``place_first``
   * - `Global routing probe of the first placement <rob_port/route_probe.rst>`__
     - the probe in the overflow of ``place_first``
   * - `Scan order and routing congestion of rob_port <rob_port/route_scan_order.rst>`__
     - the scan order fix after the probe
   * - `Early sign-off of the rob_port constraints <rob_port/early_constraints.rst>`__
     - early sign-off on the partition's global placement
   * - `Clock trees of rob_port <rob_port/clock_tree.rst>`__
     - the partition's three trees
   * - `First route of rob_port <rob_port/route_first.rst>`__
     - ``route_first``
   * - `Second route of rob_port <rob_port/route_second.rst>`__
     - ``route_second``
   * - `Third route of rob_port <rob_port/route_third.rst>`__
     - ``route_third``
   * - `Partition tree with split clock gates <rob_port/route_gates.rst>`__
     - ``route_gates``, ``route_span``, ``route_leaves``, ``route_groups``
   * - `Floorplan of the top from the partition's abstract <lubina_rob/floorplan.rst>`__
     - ``floorplan_m7_rails``, ``place_5um_channels``, ``place_inclusive_field``,
       ``place_suggested_field``
   * - `Global placement of the top without timing <lubina_rob/global_place.rst>`__
     - ``global_place_timing_driven``
   * - `First placement of the top <lubina_rob/place.rst>`__
     - ``place_field_guide``, ``place_pipelined_48``, ``place_max_transition``,
       ``place_band_38``
   * - `Routing congestion of the top <lubina_rob/route_probe.rst>`__
     - ``global_route_cts_trunk``, ``place_field_61``
   * - `Early sign-off of the top's constraints <lubina_rob/early_constraints.rst>`__
     - early sign-off on the top's netlist and placement
   * - `Clock tree of the top <lubina_rob/clock_tree.rst>`__
     - ``cts_trunk``, ``cts_balance``, ``cts_columns``
   * - `Placement of the reworked top RTL <lubina_rob/place_rtl_rework.rst>`__
     - ``place_rtl_rework_1`` to ``place_rtl_rework_4``, ``place_rework_make``
   * - `Clock tree rework of the top <lubina_rob/clock_tree_rework.rst>`__
     - ``cts_rework``, ``cts_rtl4``
   * - `Global routing of the top <lubina_rob/global_route.rst>`__
     - ``global_route_cts_balance``, ``global_route_cts_rework``, ``route_cts_rework``,
       ``global_route_rtl4``
   * - `First pass of the top to GDS <lubina_rob/first_pass.rst>`__
     - ``place_rtl6``, ``place_tree_views_1``, ``place_tree_views_2``, ``cts_tree_views``,
       ``global_route_tree_views``
   * - `Second pass of the top <lubina_rob/second_pass.rst>`__
     - ``place_second_pass``, ``place_rebuild``, ``cts_rebuild``, ``global_route_rebuild``,
       ``global_route_clock_upper_probe``, ``global_route_trunk_35_probe``,
       ``global_route_repair_probe``, ``route_rebuild``, ``eco_probe``
   * - `Top trunk on M6 and M7 <lubina_rob/trunk_rebuild.rst>`__
     - ``place_trunk``, ``cts_trunk_ndr``, ``global_route_trunk``
   * - `Trunk routes read back at global routing <lubina_rob/trunk_segments.rst>`__
     - probes of the global routing stage of ``global_route_trunk``
   * - `Top register trees on the trunk <lubina_rob/local_roots.rst>`__
     - ``place_session_bits``, ``cts_local_roots``, ``global_route_local_roots``,
       ``global_route_clusters_probe``, ``route_local_roots``, ``eco_local_roots``,
       ``final_local_roots``
   * - `Top ECO on misread parasitics <lubina_rob/eco_parasitics.rst>`__
     - sign-off on ``final_local_roots``, ``cts_clusters``, ``global_route_clusters``,
       ``route_clusters``, ``eco_clusters``, ``final_clusters``
   * - `Top sign-off on final_clusters and the ECO's second round <lubina_rob/signoff_clusters.rst>`__
     - the whole sign-off run on ``final_clusters``, the stopped second ECO round on
       ``eco_clusters``
   * - `Partition with chain ends at the scan pins <rob_port/route_chain_ends.rst>`__
     - ``route_chain_ends``
   * - `Third pass of the top <lubina_rob/third_pass.rst>`__
     - ``place_third_pass`` and the later stages of the pass
   * - `Partition on the RTL of the faults at the ports <rob_port/route_port_faults.rst>`__
     - ``route_port_faults_1``, ``route_port_faults``
   * - `Partition with core_clk on both clock pins <rob_port/route_scan_clock.rst>`__
     - ``route_scan_clock``
   * - `Scan clock on the core trunk's taps <lubina_rob/scan_tap.rst>`__
     - ``cts_scan_tap_probe``, ``place_port_faults_1`` to ``global_route_port_faults_1``,
       ``place_port_faults`` to ``global_route_port_faults``, ``route_port_faults`` (top),
       ``eco_first_port_faults``, ``eco_port_faults``, ``final_port_faults``
   * - `Top sign-off on final_port_faults, and flat timing with joined parasitics <lubina_rob/signoff_port_faults.rst>`__
     - the whole sign-off run and the flat checks on ``final_port_faults``
   * - `Top on the views of route_scan_clock <lubina_rob/scan_clock.rst>`__
     - ``place_scan_clock``, ``cts_scan_clock``, ``global_route_scan_clock``,
       ``route_scan_clock`` (top), ``eco_first_scan_clock``, ``eco_scan_clock``,
       ``final_scan_clock`` with its whole sign-off run and the flat checks, and
       ``place_view_fix`` to ``global_route_view_fix``
   * - `Bench checks of the arbiter, the APB registers and the buffer exceptions <bench_checks.rst>`__
     - bench runs on the RTL before and after the fixes of the faults at the ports

The runs ``route_rtl4``, ``place_rtl5``, ``cts_rtl5``, ``cts_second_pass`` and
``global_route_balance_second_pass`` have no record of their own.
