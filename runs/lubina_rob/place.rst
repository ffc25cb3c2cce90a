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
     - synthesis 62 s, floorplan 24 s, global placement 248 s, placement 1,811 s

The worst path of this run runs from a retire window's ``count`` register through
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

Second placement, pipelined RTL at 48 entries
----------------------------------------------

The RTL was then pipelined and set to 48 entries per port (three slices, twelve memories), and
the top was rebuilt by ``make lubina_rob-place`` with the same flow. The memory placement now
takes any even number of banks and register files.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - Standard cells after synthesis, placed
     - 62,240, 79,279
     - 57,343, 72,165
   * - Setup WNS, TNS at SS
     - -1,946.7 ps, -3,046,566 ps
     - -331.4 ps, -135,233.5 ps
   * - Hold WNS at FF
     - +11.8 ps
     - -92.8 ps
   * - SLVT share
     - 2.0%
     - 2.9%
   * - Fabric registers in the field
     - 610 of 628
     - 607 of 628
   * - Placement stage run time
     - 1,811 s
     - 2,945 s

The worst paths now end at the far partitions' ``ret_*`` pins, two cells from
``u_xbar.ret_data`` (``place_worst_path.txt``). Repair left one BUFx24 driving 278 fF of return
bus, with a 4 ns edge at ``u_port7``:

::

     8  278.2   59.4   44.0   97.7 ^ wire9735/Y (BUFx24_ASAP7_75t_SL)
              4067.5 1354.2 1451.9 ^ u_port7/ret_data[231] (rob_port)
                            -331.4   slack (VIOLATED)

The partition's timing model sets no slew limit on its pins, and no other limit reached that
net, so ``repair_design`` had nothing to repair. Both SDC files now set the kit's 320 ps for the
design (``set_max_transition``). A repair of the placed database with that limit took the
return bus off the worst list: after ``repair_design`` the worst slack was -266.1 ps, at
``u_free.free_map[311]``, before ``repair_timing``. The placement stage has not been run again
with the limit. The same happens on ``core_rst_n`` to the partitions (-177.3 ps
against its 1,250 ps bound, F7). The hold miss is ``scan_out[4N+3]`` in func, where the
partition's fast view gives -184.8 ps from ``rx_b_clk`` to ``scan_out[3]`` with ideal clocks at
the top.

The remaining failing endpoints group as follows (``reports/place_long_paths.txt``):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
   * - ``u_xbar`` to ``u_port7``, ``u_port6``, ``u_port0``
     - 262
     - -331.4
   * - ``u_retire`` to ``u_free``
     - 217
     - -266.1
   * - ``u_retire`` to ``u_retire``
     - 209
     - -254.6
   * - ``u_fabric`` to ``u_fabric``
     - 72
     - -248.6
   * - ``u_fabric`` to ``u_retire``
     - 62
     - -213.0
   * - ``u_store`` to ``u_retire``
     - 11
     - -212.6
   * - ``u_arbiter`` to ``u_hazard``
     - 242
     - -201.0

Global route probe
------------------

A global route of the first placed database on M2 to M7 (layer adjustment 0.3, five rounds of
overflow repair, no clock tree, 636 s) ends congested, on the horizontal layers:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2642685        799614           30.26%             7 /  1 / 43414
   M4             2488630        992001           39.86%             8 /  1 / 102486
   M6             2425546        991067           40.86%             8 /  1 / 95918
   M7             3271297        354954           10.85%             2 /  6 / 3766
   Total         16666334       4750933           28.51%            27 / 25 / 251318

The buses run along the strip, and over the partitions, which block M1 to M5, only M6 is
horizontal. The vertical layers are half used. The ingress buses that reach the middle from
every partition, and the return bus back to all eight, carry most of this demand. Spreading
the top's logic along the band, next to the partitions that it serves, shortens them.

Not checked at this stage: detailed routing, clock latencies, and timing with extracted
parasitics.

Slew limit and the wider band
-----------------------------

``place_max_transition`` rebuilt the top with the 320 ps slew limit in both SDC files and the
placed views of the partition, through ``make lubina_rob-place``. The slew limit took the
return bus off the worst list: repair put 12,071 buffers on 3,620 nets, and the worst paths
are now inside the retire unit and from the arbiter into the hazard filter
(``reports/place_long_paths.txt``):

::

    slack_ps levels  startpoint                          endpoint
      -211.8     20  u_retire.confirm_slot[5]_reg/QN     u_retire.posted_confirm_bucket[2]_reg/D
      -191.7     28  u_arbiter.pairs[2].from_odd_reg/QN  u_fabric.credits[2]_reg/D
      -188.9     21  u_retire.read_free_valid_reg/QN     u_free.stream_turn[3]_reg/D
      -183.5     24  u_arbiter.pairs[1].second_reg/QN    u_hazard.bucket_count[483]_reg/D

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
   * - ``u_retire`` to ``u_retire``
     - 381
     - -211.8
   * - ``u_arbiter`` to ``u_fabric``
     - 6
     - -191.7
   * - ``u_retire`` to ``u_free``
     - 238
     - -188.9
   * - ``u_arbiter`` to ``u_hazard``
     - 202
     - -183.5
   * - ``u_store`` to ``u_tracker``
     - 208
     - -141.1
   * - ``u_retire`` to ``u_hazard``
     - 18
     - -137.3

Its global placement left the top's logic in lumps around the memories, and a global route
probe overflowed over the memory block (see the routing congestion record). ``place_band_38``
widened the band under the memories from 12.96 to 38.88 um and used the partition's views
with its clock tree (see the clock tree record). Its placement stage repairs slew and
capacitance only: a repair of the total negative slack with ideal clocks took most of the
64 minutes of the stage before, and setup is repaired after the tree with its latencies.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place_max_transition``
     - ``place_band_38``
   * - Die
     - 975.024 x 217.08 um
     - 975.024 x 243.0 um
   * - Standard cells after synthesis, placed
     - 57,363, 74,055
     - 57,363, 70,894
   * - Standard cell area
     - 11,972 um2
     - 11,206 um2
   * - Setup WNS, TNS at SS (ideal clocks)
     - -211.8 ps, -75,687 ps
     - -749.0 ps, -594,857 ps (no setup repair)
   * - Hold WNS at FF (ideal clocks)
     - -83.3 ps
     - +0.5 ps
   * - SLVT share
     - 3.4%
     - 0.0%
   * - Global route probe of the global placement, overflow
     - 56,467
     - 1,927
   * - Run time: global placement, placement stage
     - 591 s, 3,818 s
     - 3,290 s, 450 s

The hold miss of ``place_max_transition`` is ``scan_out[4N+3]`` in func, where the placed
view gives the receive clock to ``scan_out[3]`` arc with no tree behind the pin. The view with
the partition's tree gives 215 ps for that arc at FF, against 106 ps in the placed view, and
the miss is gone in ``place_band_38``. The global placement of ``place_band_38`` took 14
rounds of routability inflation against 9 before.
