First placement of the top
==========================

The first complete placement of ``lubina_rob`` ran on the RTL of the day at 64 entries per port,
with the partition's placed abstract and timing models (108.54 um square), through
synthesis, floorplan, global placement and the placement stage shared with the partition
(``repair_design``, ``repair_timing``, detailed placement). Timing is at SS with 5% derates
(10% on the memories), ideal clocks and placement parasitics. Hold is at FF, also with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 975.024 x 217.08 um, 972.864 x 214.92 um
   * - Standard cells (without taps)
     - 79,279, of them 12,813 scan flops; 62,240 after synthesis
   * - Standard cell area
     - 12,387 um2, 12.7% of the core outside the partitions and memories
   * - SLVT share
     - 2.0% of cells
   * - Setup WNS, TNS at SS
     - -1,946.7 ps, -3,046,566 ps (the target is -62 ps)
   * - Hold WNS at FF
     - +11.8 ps
   * - Fabric registers in the field
     - 610 of 628
   * - Density overflow at the end of global placement
     - 0.10
   * - Run time
     - floorplan 21 s, global placement 248 s, placement 1,811 s

The worst path (``place_worst_path.txt``) runs from a retire window's ``count`` register through
47 cells to ``u_fabric.fab_ack_tag[3]``: 1,075 ps of logic in the retire unit, then two wires
across the band with ten repeaters, and 450 ps of slew at the fabric register in the field.

::

   u_retire.streams[15].u_window.count[2]_reg/QN (SDFHx2_ASAP7_75t_L)   102.7
   ...
   u_fabric.fab_ack_tag[3]_reg/D (SDFHx1_ASAP7_75t_R)                  3055.4
                            1108.7   data required time
                           -1946.7   slack (VIOLATED)

The failing endpoints group by unit as follows (``reports/place_long_paths.txt`` lists every
one with its start, end and depth in cells):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
     - Depth of the worst
   * - ``u_retire`` to ``u_fabric``
     - 20
     - -1,946.7
     - 47
   * - ``u_retire`` to ``u_tracker`` (link file read address)
     - 297
     - -1,628.4
     - 44
   * - ``u_fabric`` to ``u_retire``
     - 13
     - -1,280.6
     - 38
   * - ``u_retire`` to ``u_retire``
     - 2,162
     - -1,262.0
     - 37
   * - ``u_tracker`` (link file data) to ``u_retire``
     - 34
     - -1,259.6
     - 30
   * - ``u_arbiter`` to ``u_fabric``
     - 1,242
     - -1,247.3
     - 45
   * - ``u_arbiter`` to ``u_tracker``, ``u_hazard``, ``u_issue``
     - 1,226
     - -1,187.6
     - 39
   * - ``u_core_reset_sync`` to ``u_free``, ``u_tracker``, ``u_arbiter`` and others
     - 57
     - -1,122.9
     - 20
   * - ``u_retire`` to ``u_free``
     - 172
     - -1,093.0
     - 25
   * - ``u_apb_regs`` request index to ``response`` (bound F10)
     - 16
     - -641.0
     - 23
   * - ``u_hazard.np_hold`` to ``u_port0/ing_np_hold``
     - 1
     - -513.2
     - 1
   * - ``u_xbar`` to the partitions' ``ret_*``
     - 98
     - -346.7
     - 4
   * - ``u_store`` to ``u_tracker``
     - 165
     - -281.7
     - 16

The placement cannot close these. The one-cycle retire loop, the arbiter's grant paths and the
synchronized core reset, which fans out from one register to every unit across the strip, need
changes in the RTL. Registers next to each partition would serve the paths that only cross the
strip (``ing_np_hold``, the status counters behind ``response``, and the return bus, which reaches
all eight partitions from one driver).

Not checked at this stage: routing (a global route probe is reported separately), clock
latencies, and timing with extracted parasitics.
