Routing congestion of the top
=============================

The placement run ``place_max_transition`` (``make lubina_rob-place`` with the 320 ps slew
limit in both SDC files, 48 entries per port and the placed views of the partition) was
probed by a global route of its global placement, on M2 to M7 with a 25% adjustment on
every layer and five rounds of overflow repair (``flow/lubina_rob/route_probe.tcl``). The
probe writes no database.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2921005        798127           27.32%             5 /  0 / 7168
   M4             2888342        833121           28.84%             6 /  0 / 30747
   M6             2739453        718145           26.21%             5 /  0 / 18396
   Total         18530044       3773896           20.37%            20 /  5 / 56467

Where and which nets
--------------------

All but 33 of the 10,033 overflowed cells in the report are horizontal, and all lie between
x = 350 and 625 um. All but 415 are above y = 100 um: over the memories, in the 14.58 um
between the memories and the partitions, and over the top edge of ``u_port4``. The rest are
at the foot of the fabric field. The band above the outer partitions is clear. The nets named most often in the congestion report are the
buses that cross the memory block along the strip:

.. list-table::
   :header-rows: 1

   * - Nets
     - Overflowed cells naming them
   * - ``ret_data``, ``ret_hdr`` (return bus to all eight partitions)
     - 10,006
   * - ``rsp_data`` (fabric responses into the write queues)
     - 6,411
   * - ``ing_data``, ``ing_hdr`` (ingress buses to the arbiter)
     - 7,687
   * - write queue heads and bank read data of ``u_store``
     - 10,103

Cause and fix
-------------

The memories block M1 to M4 over 84 of the band's 104 um, across the 226 um of the memory
block (x = 374.5 to 600.8 um). A bus that crosses the block has M6 over the macros and the two thin strips above and
below them, where M2 and M4 run, and the return, ingress and response buses all meet there
on their way to the middle. The band between the partitions and the memories was widened
from 12.96 to 38.88 um, so that those buses and the write queues pass under the memories
on M2, M4 and M6. The die grew from 217.08 to 243.0 um, which takes the aspect ratio from
4.49 to 4.01, and the partition row and its channels are unchanged.

After the fix
-------------

The same probe of ``place_band_38``'s global placement, and of the same placement with the
adjustment on M6 and M7 lowered to 5%:

.. list-table::
   :header-rows: 1

   * - Figure
     - 12.96 um band
     - 38.88 um band
     - and M6, M7 at 5%
   * - Overflow M2, M4, M6
     - 7,168, 30,747, 18,396
     - 152, 329, 1,427
     - 59, 84, 479
   * - Total overflow
     - 56,467
     - 1,927
     - 622
   * - Wire length
     - 2,405,096 um
     - 2,048,043 um
     - 1,981,289 um
   * - Probe run time
     - 2,235 s
     - 582 s
     - 361 s

What overflow is left lies at the foot of the fabric field, at x = 455 to 470 and 504 to
510 um and below y = 50 um, where the gcells straddle the partitions' edges beside the field.
The nets there are the fabric ports and the nets from their buffers into the field's registers
(``fab_rsp_data``, ``fab_req_data``, ``fab_req_hdr``): the 631 pins take nearly every M5 track
of the field's 35 um. M6 is the only horizontal layer over the partitions and the memories, so
the flow's global routing keeps 95% of its tracks and those of M7 (``route_adjustments``). A
zero adjustment on every layer over the field alone (``set_global_routing_region_adjustment``)
made the probe worse, 2,584, and was dropped. Pins on two layers would thin the field out; the
pin placement was not changed in this pass.

After the clock tree
--------------------

The same probe of the clock tree database of ``cts_trunk``, with 6,761 hold buffers in and
M6 and M7 at 5%, left 662 (M2 47, M4 55, M6 556) after five rounds in 1,061 s, for a wire
length of 2,155,048 um. Of its 565 overflowed cells, 507 lie at x = 500 to 550 um and most
below y = 60 um, at the foot of the fabric field, on the fabric port nets and their buffers'
nets. The global routing stage itself (``flow/lubina_rob/global_route.tcl``, from the clock
tree database in this run, without the shift-mode hold stage) was stopped by hand in its 17th
of 50 rounds of overflow repair, after 57 minutes. No detailed routing was started. The field's pin density is the next fix: the fabric pins on two layers,
or a wider field.

Wider fabric field
------------------

Run ``place_field_61`` widened the fabric pin field from 34.6 to 60.9 um and put its pins on
M5 and M7 in turn, one every 96 nm (``fabric_pin_slot`` and ``fabric_pin_layers`` in the top's
settings). The die grew from 975.0 to 1,000.9 um. The probe of its global placement, with
M6 and M7 at 5% as before, on the reworked RTL and the partition's routed views:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5             3819341        329297            8.62%             0 /  1 /  1
    M6             4027985        757024           18.79%             1 /  0 /  4
    Total         25142315       3196623           12.71%             1 /  1 /  5
    [INFO GRT-0018] Total wirelength: 2009059 um
    [INFO GRT-0303] Global routing runtime = 00:06:06

.. list-table::
   :header-rows: 1

   * - Figure
     - place_band_38 (35 um field, M5 only)
     - place_field_61
   * - Total overflow of the global placement's probe
     - 622
     - 5
   * - Wire length
     - 1,981,289 um
     - 2,009,059 um

The two runs differ in the RTL as well (``place_band_38`` ran before the timing rework), so
the wire length is not a like-for-like figure. The five overflowed gcells lie along the
partitions' north edges (y = 101 to 113 um, at x = 231, 533 and 858 um), none at the foot of
the field.
