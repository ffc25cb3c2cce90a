Placement of the reworked top RTL
=================================

The top's RTL was reworked in two rounds against the failing groups of
``place_pipelined_48`` (``place.rst``). Both runs used the flow and floorplan of
that run (12.96 um band under the memories, 217.08 um die) with the partition's
placed views, and were timed at SS with 5% derates and ideal clocks, hold at FF.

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
