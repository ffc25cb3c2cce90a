Top register trees on the trunk
===============================

The top was rebuilt from placement on the partition's final views (``route_groups``) with
three changes to the clock tree and global routing stages. The runs are ``place_session_bits``
(placement with the corrected case analysis on the partitions' ``tx_data[209:208]``),
``cts_local_roots`` and ``global_route_local_roots``, all on the RTL of commit 40e735f and the
flow of commit f1f10b9.

Cause
-----

A probe of the tree stage's database before the change (``cts_trunk_ndr`` flow) traced the
latest register, ``u_store.slices[1].entries[2].word[34]_reg`` at 680.6 ps at SS on the
stage's estimate. Its clock left the root mux, took seven delay buffers of the tree stage's
balance (about 140 ps), ran 110 um east and back west through the builder's upper levels, and
reached the entry's clock gate at (500.8, 200.1) um, which the placer had left 125 um from its
registers. Below the gate the builder built three more levels (about 180 ps):

.. code-block:: text

    clkbuf_leaf_32_u_store...entry_clock  BUFx8   (624.1 183.9)  fanout 12
    clkbuf_2_2__f_u_store...entry_clock   BUFx12f (548.7 203.8)  fanout 11
    clkbuf_0_u_store...entry_clock        BUFx12f (545.9 204.4)  fanout 5
    u_store...u_entry_gate.u_icg          ICGx3   (500.8 200.1)  arrival 501.3
    core_balance_713811 .. 1313817        7 x BUFx2, 205.7 to 325.3

On the global routes, without the tree stage's delay buffers, the top's registers spread from
341.7 to 767.5 ps at SS with that tree, so no balance could bring them under 600 ps.

Changes
-------

* The trunk is built before the register trees. Beside each partition pin's tap a local root,
  a twin of the tap on the same net, takes the top's core sinks nearest it along the band, and
  the tree builder builds only below the local roots and the APB clock (``-clk_nets``). The
  top's registers then share the trunk with the partitions' registers at every corner.
* The core clock gates are split as in the partition: each copy (ICGx5) drives at most 20
  registers within 30 um without a tree, at their centre. 209 gates became 971.
* Global routing writes every net's segments, replaces the trunk's with the trunk stage's, and
  reads the merged file back (``trunk_segments.rst``), then takes out the tree stage's delay
  buffers before the balance on the routes. Taken out after the first parasitic estimate, the
  next estimate stopped with ``EST-0104`` (inconsistent parasitics state), so they now go
  before it.
* ``repair_clock_inverters`` runs before the trunk is built, since it split the trunk's
  inverters, which drive two nets each, and the builder then found none of its root nets
  (``CTS-0056``).

Results
-------

From the stage logs (``build/lubina_rob/logs``)::

    cts: 971 core clock gates after splitting, 762 new
    cts: 8 local roots, 5588 core sinks moved onto them
    cts: every core_clk sink 399.6 to 669.2 ps before the balance
    trunk_balance: 95065 routed nets read back, 55 of them the trunk's
    trunk_balance: 83 delay buffers of the tree stage taken out
    global_route: every core_clk sink 377.9 to 631.4 ps before the balance
    global_route: balance pass 3, 3 delay buffers at 3 cells, every sink 541.7 to 635.2 ps

.. list-table:: core_clk at SS on the global routes (``estimate_parasitics -global_routing``), ps
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``global_route_trunk`` flow (old tree)
     - ``global_route_local_roots``
   * - Every sink, before the balance
     - 341.7 to 767.5
     - 377.9 to 631.4
   * - Every sink, after the balance
     - 632.3 to 725.1
     - 541.7 to 635.2
   * - Partition pins
     - 507.7 to 509.9
     - 423.5 to 452.0
   * - Setup WNS, TNS at SS
     - -196.4, not recorded
     - -225.1, -16,703.5
   * - Hold WNS at FF
     - -30.8
     - -24.9

The old tree's column comes from the same global routing stage run on the previous tree stage
in this session (the partition views and constraints as here), which stopped at the first
balance pass with ``EST-0104`` once and was run again with the delay buffers taken out first.
Global routing has no overflow (2,291,209 um, 95,065 nets). The partition pins are 28.5 ps
apart at SS and 20.4 ps at FF, against 20 ps: the balance delays the taps of the earlier pins.

The worst setup path at SS (-225.1 ps) runs from ``u_arbiter.pairs[1].merge_ready[0]_reg``
to ``u_fabric.ring[1035]_reg`` through ten wire repeaters. Its launch clock arrives at
602.6 ps and its capture clock at 476.3 ps early, with 25.6 ps of common path credit, since
the two registers hang on different local roots and their clock paths part at the trunk's
root, so the 5% derates act on almost the whole tree.

Detailed routing
----------------

``route_local_roots`` routed ``global_route_local_roots`` in detail at twelve threads in 69
minutes and 32 GB, and ended with no violation, so the two M2 spacing leftovers at
``u_port5``'s edge of the second pass (``route_rebuild``) are gone with the M1 to M3 blockage
ring that the floorplan puts round each partition::

    [INFO DRT-0199]   Number of violations = 31515.   (0th optimization iteration)
    [INFO DRT-0199]   Number of violations = 47.      (3rd)
    [INFO DRT-0199]   Number of violations = 7.       (6th, guides tiles)
    [INFO DRT-0199]   Number of violations = 0.       (7th, stubborn tiles)
    route: 0 violations left

The routed wire is 2,075,509 um with 1,118,159 vias.

ECO stage
---------

The ECO stage (``flow/lubina_rob/eco.tcl``) extracts the routed database, reads every net's
global routes back, repairs slew, hold and setup at SS and FF inside an incremental pass of
the global router, legalizes only the new and resized cells and routes the changed nets again.
On ``route_local_roots`` it read::

    eco_input: setup_wns_ss_ps -243.7
    eco_input: setup_tns_ss_ps -24719.9
    eco_input: hold_wns_ff_ps -23.5
    [INFO RSZ-0034] Found 1089 slew violations.
    [INFO RSZ-0038] Inserted 1007 buffers in 994 nets.
    [INFO RSZ-0032] Inserted 176 hold buffers.          (hold +5.0 ps)
        final |  0 | 125 | 1 | 0 | 5 | +0.0% | -93.139 | -1936.0 | -610.1 | 15 | scan_out[3]
    eco: 1806 cells new, resized or moved, 3793 nets to route again

With every other net's wires kept, the detailed router's first round stood at 2,237,965
violations at 30% of the die and 41 GB, and the run was stopped. The stage now takes every
signal wire out after the incremental pass and routes the whole top again from the guides,
which the pass left as they were for the nets that kept their places. Why the kept wires gave
the router so many violations was not found.

The second run (``eco_local_roots``) made the same repairs, took the wires of 92,413 nets
out after the incremental pass and routed the top again in 75 minutes at twelve threads and
39 GB at its peak. The router ended with no violation::

    [INFO DRT-0199]   Number of violations = 34546.   (0th optimization iteration)
    [INFO DRT-0199]   Number of violations = 3692.    (1st)
    [INFO DRT-0199]   Number of violations = 0.       (last)
    eco: 0 violations left

The final stage (``final_local_roots``: fill, extraction, SS and FF loaded together) and the
GDS followed::

    final: setup_wns_ss_ps -146.0
    final: setup_tns_ss_ps -6271.1
    final: hold_wns_ff_ps -26.1
    final: core_clk ss registers 14856 insertion 425.2 to 614.2 mean 571.0 skew 189.0
    final: core_clk ff registers 14856 insertion 300.2 to 456.6 mean 409.5 skew 156.4

The clock figures count the eight partition pins among the registers, so their lower ends are
the pins, not registers. The worst setup path at SS is again an arbiter-to-fabric-ring path
(``u_arbiter.pairs[0].merge_ready[0]_reg`` to ``u_fabric.ring[582]_reg``), the worst hold
path at FF a store word register to a memory's write data (-26.1 ps), and ``scan_out[2]``
misses setup on its receive clock by 79.3 ps. The final stage's slew report lists 176 pins
over their limit at SS, worst ``hold19298/Y`` at 704.3 ps against 320 ps, with fanout trees
behind the memories' write data among them. The routes changed in the full reroute, so the
repair's estimate (hold +5.0 ps, setup -93.1 ps) did not hold on the extracted parasitics.

.. list-table:: Top after routing, extracted parasitics, final stage
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route_rebuild`` (second pass)
     - ``final_local_roots``
   * - Setup WNS at SS, ps
     - -378.7
     - -146.0
   * - Setup TNS at SS, ps
     - -204,895.6
     - -6,271.1
   * - Hold WNS at FF, ps
     - -121.8
     - -26.1
   * - Latest core_clk register at SS, ps
     - 822.7 (flat)
     - 614.2 (stage report)
   * - Router violations
     - 2
     - 0

The flat clock tree check (``checks/clock_tree.py --level lubina_rob --final`` on both final
netlists and parasitics, run by hand since the chain's stamps had moved on) reads::

    FAIL  ss core_clk: 92946 sinks, insertion 614.2 ps (at most 600), skew 90.9 ps (at most 100),
          earliest u_retire.u_read_select.select_row[0]_reg/CLK, latest u_xbar.ret_data[518]_reg/CLK
    pass  ff core_clk: 92946 sinks, insertion 456.6 ps (at most 600), skew 96.4 ps (at most 100)
    clock_tree lubina_rob: FAIL (1 items)

Against 822.7 ps and 278.6 ps at SS in the second pass, the skew now passes at both corners
and the insertion misses by 14.2 ps at SS. Every receive clock passes. The sign-off run and the
hand-off views have not been run on this database yet.

Probe: the partition's clustering below the local roots
-------------------------------------------------------

A probe outside the chain ran the tree stage with the partition's clustering below the local
roots (``-sink_clustering_size 30 -sink_clustering_max_diameter 15 -macro_clustering_size 10
-macro_clustering_max_diameter 15 -sink_clustering_buffer BUFx12f_ASAP7_75t_SL``, against 15
sinks within 10 um), on a copy of ``place_session_bits`` and the chain's own scripts for the
stages after it (``cts_clusters_probe`` and ``global_route_clusters_probe``). The probe's tree
script is not in the repository.

.. list-table:: core_clk at SS on the global routes, ps
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``global_route_local_roots``
     - ``global_route_clusters_probe``
   * - Every sink, before the balance
     - 377.9 to 631.4
     - 377.8 to 623.8
   * - Every sink, after the balance
     - 541.7 to 635.2
     - 526.7 to 619.6
   * - Setup WNS, TNS at SS
     - -225.1, -16,703.5
     - -145.3, -17,012.6
   * - Hold WNS at FF
     - -24.9
     - -32.7

The probe's latest sink is 15.6 ps earlier and its window 93.0 ps wide. At the tree stage the
balance pushed its latest sink from 624.0 to 657.6 ps on the estimate over four passes,
although a pass should only add delay below the window's end: the legalization and the new
buffers' loads move sinks after the plan is made.

Open
----

The latest sinks (635.2 ps) are still over the 600 ps budget, and the window is 93.5 ps wide
against the 80 ps goal. The top's own trees below the local roots were not yet traced on the
routes. The top has no repair at global routing, so setup and hold go to the detailed route
and the ECO stage as they are.
