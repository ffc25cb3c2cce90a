Floorplan of the top from the partition's abstract
==================================================

The outline is derived at run time from the partition's abstract and the number of fabric
pins, so it follows the partition without edits. The first partition abstract
(``rob_port.lef`` from the partition's placed database) is 108.54 um square, against the first
estimate of 78 um, and the strip grew from about 720 x 180 um to 975.024 x 217.08 um.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value (um)
   * - Fabric field
     - 631 ``fab_*`` pins at the M5 pitch of 0.048 um with 15% spare tracks, on the 0.432 um
       grid shared by sites and M5 tracks
     - 34.992
   * - Channels
     - 8.64 um asked, each partition then snapped up to the 0.432 um grid; wide enough for a
       row that reaches an M3 strap of each supply net (see below)
     - 8.64 to 8.964
   * - Die width
     - two edge channels, eight partitions, six channels and the field
     - 975.024
   * - Partition row
     - 4.32 um above the south edge, on the 2.16 um grid shared by rows and M4 tracks
     - 4.32 to 112.86
   * - Memory row
     - 38.88 um above the partitions, a band for the buses that cross the memory block and
       for the write queues (12.96 um before the global routing probe), on the 2.16 um grid
     - 153.36 to 237.36
   * - Die height
     - memory row and a 5.4 um north margin for the north pins, on the row grid
     - 243.0 (217.08 before)
   * - Core
     - die less 1.08 um on every side
     - 972.864 x 240.84

The partitions stand in a row along the south edge in R0, with ``u_port0`` to ``u_port3`` west
and ``u_port4`` to ``u_port7`` east of the field. Every ``pN_rx_*`` and ``pN_tx_*`` port lies
right below the partition pin that it feeds, on the same layer, and the flow stops if the order
along the edge differs from the pin-order file. The 631 fabric pins spread over the field in
the order of the same file's fabric group.

The memories sit above the field in two mirrored halves, from x = 351.2 to 624.1 um. Next to
the middle logic column (38.88 um) stand two columns of stacked register files, then four
result banks, 6.48 um apart. The west half is mirrored (MY) so that every pin edge faces the
middle column. 624 registers
that a ``fab_*`` port reaches directly or through one buffer or inverter join an inclusive
region over the field.

Power grid
----------

The first grid took the rails from M2 straight to M7. pdngen stopped:

::

   [WARNING PDN-0178] Remaining channel (1.0800, 83.6910) - (697.8960, 84.7890) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Every VSS rail under an M6 strap stayed unconnected, since the M2 to M7 stack is blocked where
an M6 strap of the other net lies over the rail. Thin M3 straps (0.09 um at 5.4 um) now take the
rails up to M6, as in the partition. Rows in the 5 um channels between partitions and between
memories could not reach a strap of each net either, and were cut (``-row_min_width 5.4``).

The first placement then failed in legalization:

::

   [INFO DPL-0034] Detailed placement failed on the following 308 instances:
   [INFO DPL-0035]  wire12716
   [ERROR DPL-0036] Detailed placement failed.

The 308 cells were repeaters that ``repair_design`` put on the nets of the partitions' west and
east edge pins (status, scan and configuration), which run up the channels. With no rows there,
the nearest row lay beyond the legalizer's reach of 100 rows. The channels are now 8.64 um wide,
so that their rows (6.48 um inside the halos) reach an M3 strap of each net and keep their
taps. The gaps between memories stay without rows.

.. list-table::
   :header-rows: 1

   * - Grid
     - Unconnected rails
     - Result
   * - M2 to M7 stacks, all rows
     - 83 channels
     - PDN-0179
   * - M3 straps to M6, rows under 5.4 um cut, 5 um channels
     - none
     - all shapes connected; 308 repeaters could not be legalized
   * - as above, 8.64 um channels with rows
     - none
     - all shapes connected

Not checked at this stage: the static drop (no power figures before placement), the V6 and V8
cut pitches against the DRC deck, and 16 M3 to M6 vias that pdngen could not place at the top
edge of the core (PDN-0110).
