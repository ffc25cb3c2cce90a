Top trunk on M6 and M7
======================

The top was rebuilt from synthesis to global routing (runs ``place_trunk``, ``cts_trunk_ndr``
and ``global_route_trunk``) with the flow of commit abd57d0 (commit d8525bd mends its balance root and trunk stage) and the partition's views written
from the placed and tree-built ``route_gates`` database (registers 119.8 to 167.7 ps behind
the pin at SS). The stages ran four threads each. Detailed routing was not started.

Cause
-----

In the second pass the trunk's nets were routed among all others on M2 to M6 with detours.
On the global routes they carried 1.48 times the tree stage's estimated wire, each hop was
led by its wire, and the eight partition pins read 544.1 to 613.1 ps at SS and 401.6 to
471.3 ps at FF (``global_route_rebuild``). The router has one layer range for every clock net
that drives no register, and the top's register trees' upper nets share it: all of them on
M6 and M7 overflowed in the second pass.

Fix
---

- The tree stage gives the trunk's 28 nets a non-default rule with twice the spacing on M6
  and M7. The width stays at the minimum, since the kit's deck forbids an even multiple of
  the minimum width on these layers (M6.W.3: 64 nm is two widths).
- A stage of its own (``flow/lubina_rob/trunk_route.tcl``) routes the trunk alone with the
  clock layer range at M6 to M7 (``set_nets_to_route``) and writes its routes
  (``write_global_route_segments``). Global routing routes everything, then reads the trunk's
  routes back (``read_global_route_segments``), and the saved guides carry them: every
  trunk net's guides lie on M6 and M7 apart from the via stacks to its cells' pins.
- The balance procedures moved to ``flow/lubina_rob/clock_balance.tcl``, so that global
  routing can balance the leaves again on the routes.

Results
-------

::

    cts: 28 trunk nets on the rule trunk_rule
    cts: u_port0/core_clk 425.6 ps, its registers 545.4 to 593.2
    Total         25121416       3702111           14.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2346634 um

.. list-table:: Partition clock pins
   :header-rows: 1
   :widths: 40 30 30

   * - Run, parasitics
     - SS
     - FF
   * - ``global_route_rebuild``, global routes
     - 544.1 to 613.1 ps
     - 401.6 to 471.3 ps
   * - ``cts_trunk_ndr``, tree stage's estimate (M5)
     - 423.2 to 425.7 ps
     - not reported
   * - ``global_route_trunk``, global routes in the stage
     - 381.6 to 382.7 ps
     - 263.6 to 264.9 ps
   * - ``global_route_trunk``, guides read in a session of its own
     - 391.3 to 392.4 ps
     - not reported

The eight pins now lie within 1.1 ps of each other at SS and 1.3 ps at FF, and the trunk
fits the specification's 380 ps within 12 ps. No global routing overflow is left.

The leaves are not balanced. Read in a session of its own on the saved guides, the top's
registers lie between 502.8 and 727.4 ps at SS, while the partitions' registers lie between
511.1 and 560.1 ps. The latest are the return crossbar's data registers
(``u_xbar.ret_data[401]_reg`` at 726.5 ps), behind a tree branch to which the tree stage's
balance had added five delay buffers on its estimate. Two faults of the balance at global
routing kept it from acting in this run:

- It took the trunk's root as the net in front of ``core_trunk_root``, where the tree stage
  had put a delay buffer, so it saw the partitions alone (every sink 501.3 to 550.3 ps)
  and added nothing. It now walks up to the mux's output.
- In the stage's own session, after the trunk's routes were read back, the register trees
  read 262.9 to 446.7 ps at SS, some 240 ps earlier than on the guides in a session of its
  own. The router's routes of the other nets are not all in place in that session after
  ``read_global_route_segments``, so its timing cannot judge the balance. The stage's
  setup of -18.5 ps (TNS -170.3 ps) and hold of -89.5 ps at FF come from the same state and
  are not counted.

A balance run on the saved guides in a session of its own (outside the chain) found every
sink between 502.8 and 727.4 ps before its first pass, and then stopped in its first delay
buffer (signal 8 in the detailed placer's ``legalCellPos`` under ``insert_buffer``), since no
detailed placement had yet run in that session. Balancing by delay alone would put
the partitions' registers near 650 to 730 ps, over the 600 ps limit, so the late branches
must come earlier: the tree stage's estimate (clock wires as M5) put delay buffers on
branches that the routes make slow, and the top's leaves have to be balanced on the routes
without the tree stage's delay buffers. That is the next change to this stage, ahead of the
next detailed route.

Floorplan changes in the same runs
----------------------------------

- Every partition and memory has a ring of hard placement blockages, 1.08 um wide. One
  blockage over each macro and its halo made the global placer diverge at its first
  iteration (GPL-0304), so the ring is four blockages. The floorplan check now passes every
  keep-out item (76 items pass on ``shift_hold.odb``).
- A ring of routing blockage, 0.144 um wide on M1 to M3, stands outside each partition. The
  second pass's two router leftovers were M2 ends of vias that the router had dropped 13 to
  27 nm from ``u_port5``'s west edge, beside its M4 pins, where the abstract blocks M1 to M5
  up to the edge. The ring keeps such vias off the edge. It is not yet proven by a detailed
  route.
- The result banks were also tried in pairs at equal distance from the middle (each slice's
  high bank west, low bank east). Four banks then had their pins facing away from their
  logic against one before, so the order by name was kept.
- ``scan_mode`` is repaired with its case analysis lifted: a chain of BUFx16f repeaters about
  100 um apart now reaches all eight partitions' pins. The top's own scan inputs
  ``scan_in[32]`` to ``scan_in[34]`` have their port buffers.

Placement and tree stage
------------------------

::

    place: setup_wns_ss_ps -7.0
    place: setup_tns_ss_ps -18.7
    place: hold_wns_ff_ps 10.0
    cts: setup_wns_ss_ps -144.8
    cts: setup_tns_ss_ps -2149.4
    cts: hold_wns_ff_ps -16.1

Placement meets its -62 ps target with 81,977 cells.
