Global routing probe of the first placement
===========================================

To size the work ahead of the routing stage, the placed database of the first
placement was routed globally in a scratch session, with the flow's layers
(signals on M2 to M5) and the kit's usual 25% adjustment on every layer. The
probe is not a stage of the flow and wrote no database.

The demand exceeds the derated capacity on M2, M3 and M4, and the router
stopped after its extra iterations with congestion left::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              248311        327880          132.04%            113 / 10 / 176688
  M3              384379        440913          114.71%            17 / 64 / 82802
  M4              314845        352293          111.89%            93 /  8 / 178769
  M5              302678        260778           86.16%             7 / 14 / 22825
  Total          1250213       1381864          110.53%            230 / 96 / 461084

  [INFO GRT-0018] Total wirelength: 1056623 um
  [INFO GRT-0303] Global routing runtime = 00:47:38

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Placed HPWL
     - 466,368 um
   * - Global route wire length
     - 1,056,623 um
   * - Demand over derated capacity
     - 110.5%
   * - Demand over raw capacity
     - about 83%
   * - Largest net
     - 577 pins

Cause
-----

Flops take 62% of the cell area, and most of them sit in wide storage read
through multiplexers: the P/C ingress queue (eight entries of 576 bits), the
transmit return buffer and the two elastic buffers. At 58% utilization the
partition routes on four signal layers, two fewer than the kit's blocks usually
have (M2 to M7), and the detours in the probe more than double the placed wire
length.

What follows
------------

The routing stage will not close at this density without changes. The levers,
to be weighed with the RTL and the specification, are fewer wires across the
storage (narrower read multiplexers or memory macros for the queue and the
return buffer), a lower global-route adjustment with a detailed-routing trial,
and cell padding in the storage regions. The utilization of 58% and the top
layer M5 are the specification's and were not changed. The probe took 48
minutes, so congestion is judged from the placer's own estimate in CI, not
from a global route.
