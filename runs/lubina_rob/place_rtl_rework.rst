Placement of the reworked top RTL
=================================

The top's RTL was reworked in three rounds against the failing groups of
``place_pipelined_48`` (``place.rst``). The runs of the first two rounds used
the flow and floorplan of that run (12.96 um band under the memories, 217.08 um
die) with the partition's placed views. Every run was timed at SS with 5%
derates and ideal clocks, hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_pipelined_48
     - place_rtl_rework_1
     - place_rtl_rework_2
   * - Cells after synthesis, placed
     - 57,343, 72,165
     - 63,992, 81,211
     - 65,902, 82,422
   * - Setup WNS, TNS at SS
     - -331.4 ps, -135,233.5 ps
     - -443.1 ps, -108,038 ps
     - -173.4 ps, -3,179 ps
   * - Hold WNS at FF
     - -92.8 ps
     - -88.6 ps
     - -83.3 ps
   * - SLVT share
     - 2.9%
     - 1.7%
     - 0.5%
   * - completion_latency (test=latency)
     - 11
     - 12
     - 13

The first round registered the return bus beside each pair of partitions, the
hold to the ingress queues beside each partition, the hazard counters from
per-port events, the APB status at the core side and the free-list returns, and
replicated the core reset's synchronizer per unit. No partition pin failed after
it, but the issue enable from ``u_apb_regs.configured`` reached the arbiter's
grants across the strip at -443.1 ps. The second round registered the enables in
the arbiter, split the acknowledgement choice into two halves of eight streams,
registered the read done beside the write queues and added reset copies.

The worst paths of ``place_rtl_rework_2`` (``reports/place_long_paths.txt``):

::

    slack_ps levels  startpoint                                                 endpoint
      -173.4     16  u_apb_regs.index_core[1]_reg/QN                            u_apb_regs.pick[119]_reg/D
      -111.2     19  u_retire.refill_grant[4]_reg/QN                            u_retire.link_write_slice[1]_reg/D
       -76.2     15  u_arbiter.pairs[1].second_reg/QN                           u_fabric.fab_req_data[64]_reg/D
       -75.3     12  u_core_reset_sync.regions[3].stage2_reg/QN                 u_hazard.reads[1].record_busy_reg/D
       -47.4     23  u_free.reserve_ok[6]_reg/QN                                u_arbiter.ing_ready[6]_reg/D

Eight endpoints remain worse than -62 ps: the APB status pick
(``index_core`` to ``pick``, 16 levels), the refill grant into the link write
slice in the retire unit, and the arbiter's pair steering into the fabric
request registers. The windows of ports 0 to 3 are also pulled west towards the
free list and hazard logic while their list registers stay by the retire logic,
which stretches a window over about 500 um. Neither run has been taken through
the widened floorplan of ``place_band_38`` or the clock tree.

Third round
-----------

The third round took the four groups above out of the RTL:

* The APB status pick. ``index_core`` reached the 128 ``pick`` registers of the
  eight ports through one compare and a wire along the whole strip. Each port
  now takes its own copy of the select and the field (``port_selected``,
  ``port_field``) in a handshake state of its own (``spread``), so an APB read
  of a port register takes one more core cycle.
* The link write address in the retire unit. The refill grant decided whether
  the window wrote a link, and the OR of sixteen tail slots then went through
  the divide-by-three map into ``link_write_slice``. A write always goes into
  the row of the stream's previous append, so each stream now keeps that row
  mapped from its last append (``tail_slice``, ``tail_row``), and the appending
  stream alone selects the address. The grant reaches only
  ``link_write_valid``.
* The arbiter's merge into the fabric request registers. Every beat now lands
  in the request ring in the fabric field and never bypasses it, so the merge
  ends at the ring's registers and the write position loads in every cycle
  without a gate from ``req_push``. The extra cycle in the credit loop is
  covered by a fifth request credit and a fourth ring entry. The merge is
  gated by the OR of the pair's two ready copies, since no grant goes to the
  other port of a pair while the stage holds a first beat
  (``merge_copies`` checks it), so the stage's port select left the merge.
* The core reset into the hazard filter. Each port's held-read record, stream
  counts and registered enable now use that port's bucket reset copy
  (``port_rst_n``), which leaves reset on the same edge as every other copy.

``place_rtl_rework_3`` ran the placement of the widened floorplan (975.024 x
243.0 um, 38.88 um band under the memories) with the partition's placed views.
Its placement stage repairs slew and capacitance only, as in
``place_band_38``, so its setup figures are before any setup repair and do not
compare with the repaired ones of the first two rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_band_38
     - place_rtl_rework_3
   * - RTL
     - before the rework
     - third round
   * - Partition views
     - with the partition's clock tree
     - placed
   * - Cells after synthesis, placed
     - 57,363, 70,894
     - 66,609, 83,277
   * - Setup WNS, TNS at SS, no setup repair
     - -749.0 ps, -594,857 ps
     - -905.8 ps, -40,570.5 ps
   * - Endpoints failing, worse than -62 ps
     - not counted
     - 212, 107
   * - Hold WNS at FF
     - +0.5 ps
     - -76.1 ps
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Run time: global placement, placement stage
     - 3,290 s, 450 s
     - 4,569 s, 594 s

None of the four groups is on the failing list of ``place_rtl_rework_3``. The
worst paths by unit (``reports/place_long_paths.txt``):

::

    units                                    endpoints  worst_ps
    u_arbiter -> u_arbiter                          33    -905.8
    u_arbiter -> u_hazard                           12    -122.6
    u_issue -> u_retire                             94    -201.7
    u_retire -> u_retire                            23    -255.9
    u_retire -> u_tracker                           36    -319.9
    u_tracker -> u_retire                           14     -67.4

The arbiter's grant loop is the worst. ``ing_ready[7]`` drives the ready pin of
partition 7 and also the pair rules and freshness in the grant logic, the round
robin chooses among all eight ports, and the next readies return to every
partition. Its worst path has 32 levels, 17 of them wire buffers. The retire
unit's other paths come from the sixteen windows spread along the strip:
``append_slot`` from the issue stage reaches every window's done compare, and
the refill choice selects the link read address among the sixteen windows'
list heads on its way to the link register files. The hold miss is at the link
register files' pins, which the clock tree stage repairs.

To see what setup repair leaves, a separate session ran ``repair_timing
-setup`` and ``detailed_placement`` on a copy of this placement (not the run's
database, which stays as the flow wrote it). It ended at -370.5 ps WNS and
-10,817.4 ps TNS with 0.4% SLVT. All 31 endpoints left below -62 ps are in the
grant loop, starting at ``u_arbiter.ing_ready[7]_reg``, and the retire unit's
worst paths came to -3.7 ps and -3.9 ps:

::

    slack_ps levels  startpoint                                                 endpoint
      -370.5     24  u_arbiter.ing_ready[7]_reg/QN                              u_arbiter.pairs[1].from_odd_reg/D
      -370.4     25  u_arbiter.ing_ready[7]_reg/QN                              u_arbiter.pairs[0].merge_ready[0]_reg/D
      -364.4     24  u_arbiter.ing_ready[7]_reg/QN                              u_arbiter.ing_ready[2]_reg/D

    units                                    endpoints  worst_ps
    u_arbiter -> u_arbiter                          31    -370.5
    u_retire -> u_retire                             1      -3.7
    u_retire -> u_tracker                            1      -3.9

The grant loop is therefore the one group that the RTL must still cut on this
floorplan. It has not been changed in this round, and the clock tree has not
been run on this placement.

Fourth round
------------

In ``place_rtl_rework_3`` the arbiter's registers lie together between x = 300
and 365 um, but its worst path leaves them twice for cells at x = 685 to 720
um and returns each time, with 17 wire buffers on the way. Those cells sit
beside the hazard filter's read records of ports 4 to 7
(``u_hazard.reads[7].record_valid`` at x = 721 um), which are placed near the
east reset copies of the third round. The filter's ``read_ok`` contained
``read_seen``, which the arbiter forms from the freshness of the offer and so
from ``ing_ready``. Every grant therefore went out to the read records and back
to the round robin in the same cycle. The request depth is not on the path,
since the credit count has three bits at a depth of four and of five, and the
merge copies only add endpoints at the same slack as ``from_odd``. The
placement of the read records moved the loop, and no placement of the RTL
before the third round was at hand to show what held them near the arbiter
then.

The fourth round made two changes:

* ``read_ok`` no longer contains ``read_seen``. A read is eligible only when the
  arbiter sees it as a fresh offer, so the grant is unchanged
  (``read_grant_seen`` checks it), and the filter's rule depends on registers
  alone.
* The grant logic reads its own copy of the readies (``granted``), loaded from
  the same next value as ``ing_ready`` (``granted_copy`` checks it). The pair
  rules, freshness, owed beats, the credit check and ``middle`` use it, and
  ``ing_ready`` is left to the partition pins, the pair stages and the hazard
  filter.

``place_rtl_rework_4`` ran ``make lubina_rob-place`` with the partition's placed
views on the floorplan of the third round, again without setup repair in the
placement stage. A copy was then repaired in a separate session
(``repair_timing -setup``, ``detailed_placement``), as in the third round.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_rtl_rework_3
     - place_rtl_rework_4
   * - Cells after synthesis, placed
     - 66,609, 83,277
     - 66,657, 83,542
   * - Setup WNS, TNS at SS, no setup repair
     - -905.8 ps, -40,570.5 ps
     - -227.3 ps, -3,945.3 ps
   * - Endpoints failing, worse than -62 ps
     - 212, 107
     - 61, 22
   * - Setup WNS, TNS at SS after the separate repair
     - -370.5 ps, -10,817.4 ps
     - +0.7 ps, 0.0 ps
   * - Hold WNS at FF
     - -76.1 ps
     - -76.1 ps
   * - SLVT share (placement, after repair)
     - 0.0%, 0.4%
     - 0.0%, 0.1%
   * - Run time: global placement, placement stage
     - 4,569 s, 594 s
     - 5,798 s, 484 s

The readies no longer start a failing path. Every arbiter endpoint below -62 ps
now starts at ``u_arbiter.view_bucket[25]_reg``, the view of port 6's hazard
bucket, which selects one of sixteen bucket flags in the filter's
``block_seen`` on its way to ``read_ok`` (``reports/place_long_paths.txt``):

::

    slack_ps levels  startpoint                                                 endpoint
      -227.3     22  u_arbiter.view_bucket[25]_reg/QN                           u_arbiter.pairs[3].from_odd_reg/D
      -224.8     22  u_arbiter.view_bucket[25]_reg/QN                           u_arbiter.ing_ready[7]_reg/D
      -153.0     21  u_arbiter.view_bucket[25]_reg/QN                           u_arbiter.granted[2]_reg/D

    units                                    endpoints  worst_ps
    u_arbiter -> u_arbiter                          38    -227.3
    u_arbiter -> u_fabric                           11     -35.7
    u_issue -> u_retire                              1      -0.2
    u_retire -> u_retire                             1      -9.1
    u_tracker -> u_retire                           10     -58.6

The worst path reaches the end of ``read_ok`` at 675 ps, after the view
register's 22 loads and nine levels of bucket select and read rule, and three
wire buffers then carry it to the round robin. The held read already takes its
bucket flag from a register loaded with the next counts (``record_busy``). The
same can be done for the offered read's bucket from the next view, which takes
the select off the grant path. That change has not been made or placed. The
``reserve_ok`` path of the second round is not among the failing ones.

The separate repair session (``repair_timing -setup``, ``detailed_placement``
and ``optimize_mirroring`` on a copy of the placement) found 61 violating
endpoints, resized 55 cells (47 of them to a faster threshold voltage) and
inserted no buffer. Its worst path runs from a hazard bucket count through
``read_ok`` and six wire buffers to the round robin:

::

    Startpoint: u_hazard.bucket_count[302]_reg
    Endpoint: u_arbiter.ing_ready[2]_reg
         6  111.1  111.1 v u_hazard.bucket_count[302]_reg/QN (SDFHx1_ASAP7_75t_R)
         1   38.2  467.2 ^ _100547_/Y (OAI21x1_ASAP7_75t_R)
         5   32.9  706.8 ^ wire3982/Y (BUFx4f_ASAP7_75t_L)
         3   92.4 1089.6 ^ _101123_/Y (AND2x2_ASAP7_75t_R)
             45.4 1135.0 ^ u_arbiter.ing_ready[2]_reg/D (SDFHx1_ASAP7_75t_R)
                    0.7   slack (MET)

The clock tree has not been run on this placement, so these figures use ideal
clocks. The hold figure, before and after the repair, is that of ``scan_out``
paths from the partitions' receive-clocked registers (``u_port1`` to
``scan_out[6]``, -76.1 ps), which the repair session did not address.

Through make
------------

Run ``place_rework_make`` placed the same RTL through make with the placement stage's new
setup repair, on the routed partition's views (``place_rtl_rework_4`` used the placed
partition's views). The repair ended at -42.8 ps, and legalization and mirroring after it
left -124.5 ps WNS and -2,374.6 ps TNS at SS::

    [INFO RSZ-0099] Repairing 216 out of 216 (100.00%) violating endpoints...
        final |      31 |     443 |        8 |      0 |     4 |    -0.0% |  -42.755 | ...
    place: setup_wns_ss_ps -124.5
    place: setup_tns_ss_ps -2374.6

The worst path runs from the read port of a link register file (240 ps from its clock) through
five wire buffers to the done compare of a retire window (``u_retire.streams[6].u_window.
list_head_done_reg``), and the second from a partition's receive-clocked chain to its
``scan_out`` pin (-38.6 ps). The failing paths of this placement (``reports/place_long_paths.txt``)
fall in two groups::

    slack_ps levels  startpoint                                                 endpoint
      -124.5     19  u_tracker.slices[0].u_link.u_macro/rdata_out[3]            u_retire.streams[6].u_window.list_head_done_reg/D
      -120.0     19  u_tracker.slices[0].u_link.u_macro/rdata_out[3]            u_retire.streams[7].u_window.list_head_done_reg/D
      -115.0     19  u_retire.refill_grant[3]_reg/QN                            u_retire.refill_grant[14]_reg/D
      -108.5     17  u_retire.refill_grant[3]_reg/QN                            u_retire.refill_grant[15]_reg/D

So the placement target is met in one placement and missed by 62.5 ps in the other, and the
link read into every window's done compare and the refill grant's round robin are the next
paths to cut in the RTL.
