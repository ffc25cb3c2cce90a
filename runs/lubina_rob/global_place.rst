Global placement of the top without timing
==========================================

The partition's global placement is timing driven. On the top it was not finished after more
than 30 minutes in its first virtual repair, at the same line as on the partition:

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     70207

A separate ``repair_design -verbose`` on a plain placement showed the cause. It had repaired
11,000 of 70,000 nets with 119,000 buffers (+44% area) and was still climbing:

::

   11000 |    +44.0% |    6622 |  119279 |         10266 |     59207

The limits it worked to were 1,000 times too tight. The level's Liberty list put the memories'
views first, and OpenSTA takes its units from the first Liberty read. The memories' views are in
ns and pF, so the SDC's ``set_load 10`` read as 10 pF and every limit in ps as ns. The kit's
files now come first, so the SDC reads in ps and fF.

The strip still has long nets by nature: about 7,800 nets span more than 100 um after a plain
global placement, 322 of them across the whole row (``ret_data`` and ``ret_hdr``, which reach all
eight partitions). The top's global placement stays routability driven but not timing driven,
and the placement stage repairs once.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Result
   * - Timing driven, memories' units
     - stopped after 30 minutes
     - no placement
   * - Not timing driven, kit units
     - 248 s
     - final density overflow 0.10, placement area +139% from routability inflation

With the units right, the placement stage's ``repair_design`` passed 45,000 nets in four minutes
and then stopped on one net for over ten. A stack sample showed it in
``EstimateParasitics::updateParasitics`` under ``RepairDesign::repairNet``, extracting a Steiner
tree of ``scan_en`` (12,800 loads across the strip) again after every buffer. The top's global
placement now gives every data net of more than 1,000 loads a buffer tree by location
(``BUFx4``, at most 24 loads a buffer) before the repair:

::

   global_place: _002077_ gets 47 buffers by location
   global_place: net1433 gets 565 buffers by location

The fabric field's region then stopped legalization. With the channels widened, 333 cells
still failed, all of them in the field and none of them members of its group: the fabric
ports' buffers, the inverters behind the registers' QN outputs, the fabric clock gate and
repeaters on the registers' nets.

::

   [INFO DPL-0034] Detailed placement failed on the following 333 instances:
   [INFO DPL-0035]  u_fabric.u_out_gate.u_icg
   [ERROR DPL-0036] Detailed placement failed.

The detailed placer keeps every cell that is not a member out of a region, inclusive or
suggested alike (154 failures with a suggested region). The region now guides global placement
only and is removed before repair and legalization. Measured on one global placement:

.. list-table::
   :header-rows: 1

   * - Field region
     - Registers in the field after global placement
     - Legalization
     - Registers in the field after legalization
   * - inclusive, kept
     - 624 of 624
     - 333 failures
     - not reached
   * - suggested, kept
     - 624 of 624
     - 154 failures
     - not reached
   * - inclusive, removed after global placement
     - 624 of 624
     - clean
     - 613 of 624

The estimated routing overflow (RUDY) at the end of global placement was high, 28.6% of the
tiles, and is the first thing to check at global routing:

::

   [INFO GPL-0041] Total routing overflow: 31907.8844
   [INFO GPL-0042] Number of overflowed tiles: 179977 (28.60%)
