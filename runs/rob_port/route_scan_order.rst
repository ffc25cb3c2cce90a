Scan order and routing congestion of rob_port
=============================================

The global routing probe of the first placement overflowed on M2 to M5, at
110.5% of the derated capacity (`route_probe`_). Its congestion report spread
the overflow evenly over the core, and the nets named most often were the P/C
queue's entry clocks, ``core_clk`` and a few thousand nets of three pins. The
cause was the order of the scan chains, not the storage of the RTL.

Cause
-----

In the placed database the 12,684 nets of three or four pins held 354,074 um of
the 461,547 um of net bounding boxes (by pin centres), an average of 28 um a
net. Nearly all of them are flop outputs that feed their logic and the scan
input of the next flop of the chain, and many of them spanned the whole core::

  _04401_  u_pack.beat_out[1858]_reg            SI  105.971  36.035
           u_ingress.pc_entries[7].data[153]_reg QN    3.796  29.835
           _38878_                              A     2.717  35.775
  _10069_  u_ingress.pc_entries[3].data[123]_reg SI    3.324  61.955
           u_pack.beat_out[1522]_reg            QN  105.121  58.185

The scan links alone measured 322,324 um, 26.5 um on average, and 6,012 of the
12,151 links were longer than 20 um. The chains are stitched after global
placement in a serpentine over bands of rows. The band is given in um, while
the flop locations are in database units, so each band was 5.4 nm high. The
chain therefore took the flops in order of height and crossed the core's width
between almost every pair of neighbours.

Fix
---

The stitching converts the band to database units. The chains keep their
lengths (4,893, 4,892, 1,185 and 1,185 flops) and each stays inside its clock.
The procedure is shared with the top level, whose chains had the same fault.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - First placement
     - After the fix
   * - Scan link length
     - 322,324 um (26.5 um mean)
     - 29,344 um (2.4 um mean)
   * - Placed HPWL (detailed placement)
     - 466,368 um
     - 174,372 um
   * - Setup WNS after placement, SS
     - +34.4 ps
     - +36.1 ps
   * - Global route wire length
     - 1,056,623 um
     - 326,440 um
   * - Demand over derated capacity
     - 110.5%
     - 34.7%
   * - Total overflow
     - 461,084
     - 0
   * - Global routing time, four threads
     - 47 min 38 s
     - 21 s

The second global route ran on the clock tree database with the probe's
settings (25% adjustment on M2 to M5, no pin access)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              248282        105067           42.32%             0 /  0 /  0
  M3              384379        212872           55.38%             0 /  0 /  0
  M4              314845         63290           20.10%             0 /  0 /  0
  M5              302678         52123           17.22%             0 /  0 /  0
  Total          1250184        433352           34.66%             0 /  0 /  0

Other settings
--------------

Each of the other settings that the probe named was judged at global route on
the fixed placement.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Setting
     - Result
     - Decision
   * - Layer adjustment
     - At 25% on every layer the fullest layer is M3 at 55.5%. With 50% on M2
       and 30% on M3, M2 fell to 52.2% of its smaller capacity and M4 rose to
       26.2%, for 0.3% more wire and 3.8% more vias (390,850 against 376,663).
     - 25% kept, since no layer needs relief.
   * - Cell padding in the storage
     - No overflow is left in the queue or the return buffer.
     - None. Padding would only raise the density around the storage.
   * - Placement density
     - 0.63 routes with no overflow.
     - Kept.
   * - Pin access before global routing
     - Without it, the incremental rip-up during the repairs after global
       routing stopped twice with ``[ERROR GRT-0228] Horizontal edge usage
       exceeds the maximum allowed. (43, 120) usage=65533 limit=2500``; with it,
       three runs passed.
     - Adopted. It adds 7 minutes at four threads.

The storage of the RTL (the P/C queue of 8 x 576 bits behind an 8:1 read
multiplexer, the transmit return buffer and the elastic buffers) needs no
change for routing. With the same RTL and placement, the partition routes at
35% of the derated capacity with 58% utilization and M5 as its top layer.

Not checked
-----------

The comparison of layer adjustments rests on global routing alone. Detailed
routing ran only with the adjustment that was kept.

.. _route_probe: route_probe.rst
