Runs of rob_port
================

Each row is one run of the partition flow (``make rob_port``) at the SS corner
(0.63 V, 100 C) with 5% OCV derates, timed in functional mode with ideal clocks
before the clock tree. Hold is the worst hold slack at the FF corner. Cells and
area exclude tap and end cap cells. Utilization counts cells and taps over the
core. For a run that stopped before routing, the overflow is the global
router's total from a probe, and there is no DRC count.

.. list-table::
   :header-rows: 1
   :widths: 14 10 9 8 8 10 14 6 9 9 9

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Util. (%)
   * - `place_first`_
     - 5e10f06
     - placement
     - +34.4
     - 0
     - -0.6
     - 461,084 (`route_probe`_)
     - n/a
     - 36,784
     - 6,749
     - 60.0

.. _place_first: place_first.rst
.. _route_probe: route_probe.rst
