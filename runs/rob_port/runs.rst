Runs of rob_port
================

Each row is one run of the partition flow at the SS corner (0.63 V, 100 C) with
5% OCV derates, timed in functional mode at its last stage: with ideal clocks
and estimated parasitics for a run that stopped at placement, and with the
clock tree and extracted parasitics for a routed run. Hold is the worst hold
slack at the FF corner. Cells and area exclude tap, end cap and filler cells.
Utilization counts cells and taps over the core. For a run that stopped before
routing, the overflow is the global router's total from a probe, and there is
no DRC count. For a routed run, DRC gives the detailed router's markers and the
sign-off deck's result.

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
   * - `route_first`_
     - 29df415
     - GDS, ECO
     - +17.7
     - 0
     - -0.1
     - 0
     - 0 (4 after the ECO), deck passes
     - 40,631
     - 7,292
     - 64.8
   * - `route_second`_
     - c043ccf
     - GDS, whole sign-off
     - +5.5
     - 0
     - +6.9
     - 0
     - 0, deck passes
     - 43,374
     - 7,550
     - 66.4

   * - `route_third`_
     - c043ccf
     - GDS, whole sign-off
     - +5.5
     - 0
     - +6.9
     - 0
     - 0, deck passes
     - 43,374
     - 7,550
     - 66.4
   * - `route_gates`_
     - ea71392
     - GDS, whole sign-off (FAIL: structure, clock slew at TT)
     - +4.2
     - 0
     - +6.6
     - 0
     - 0, deck passes
     - 41,462
     - 7,351
     - 64.7
   * - `route_span`_
     - 40e735f
     - GDS, whole sign-off (FAIL: slack)
     - -6.1
     - -11.2
     - +6.5
     - 0
     - 0, deck passes
     - 41,334
     - 7,372
     - 64.9
   * - `route_leaves`_
     - 40e735f
     - GDS, whole sign-off (FAIL: clock slew at TT, 8 pins)
     - +19.1
     - 0
     - +4.7
     - 0
     - 0
     - 41,434
     - 7,389
     - 65.0
   * - `route_groups`_
     - 40e735f
     - GDS, whole sign-off (SIGNOFF PASS, 27 checks)
     - +17.1
     - 0
     - +6.2
     - 0
     - 0, deck passes
     - 41,557
     - 7,405
     - 65.2

.. _place_first: place_first.rst
.. _route_first: route_first.rst
.. _route_second: route_second.rst
.. _route_third: route_third.rst
.. _route_gates: route_gates.rst
.. _route_span: route_gates.rst
.. _route_leaves: route_gates.rst
.. _route_groups: route_gates.rst
.. _route_probe: route_probe.rst
