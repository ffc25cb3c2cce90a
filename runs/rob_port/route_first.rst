First route of rob_port
=======================

The partition was taken from synthesis to GDS on checkout 29df415, with the
scan order fixed (`route_scan_order`_). The stages before routing ran as
``make rob_port-shift-hold rob_port-views``, and each later stage as its own
make target. Normal stages used four threads and detailed routing eight, on a
machine whose load stayed near 15 on 15 cores, so the run times below are long
for the design's size.

.. image:: route_layout.png
   :width: 320

Figures
-------

Setup is at SS with 5% OCV and hold at FF, in functional mode. Up to global
routing the parasitics are estimated; from the final stage on they are
extracted (one ``read_spef -corner`` for each corner).

.. list-table::
   :header-rows: 1
   :widths: 20 10 9 9 9 9 9 25

   * - Stage
     - Cells
     - Util. (%)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Time (s)
     - Notes
   * - Placement
     - 36,696
     - 59.9
     - +36.1
     - 0
     - -0.5
     - 148
     - ideal clocks
   * - Clock tree
     - 40,480
     - 64.7
     - +3.8
     - 0
     - +4.0
     - 274
     - 697 hold buffers
   * - Shift-mode hold
     - 40,518
     - 64.7
     -
     -
     - +4.8
     - 172
     - 38 buffers, shift constraints
   * - Global route
     - 40,635
     - 64.8
     - +5.1
     - 0
     - +4.8
     - 1,198
     - no overflow, 117 hold buffers
   * - Detailed route
     - 40,635
     - 64.8
     -
     -
     -
     - 6,225
     - 0 violations, peak 15.2 GB
   * - Final, from the route
     - 40,635
     - 64.8
     - +17.7
     - 0
     - -0.1
     - 344
     - 24 pins over slew
   * - Final, after the ECO
     - 40,631
     - 64.8
     - +17.7
     - 0
     - -0.1
     - 305
     - 15 pins over slew

The global route used 34.7% of the derated capacity, with no overflow on any
layer, and 328,203 um of wire::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              247523        107760           43.54%             0 /  0 /  0
  M3              384379        212314           55.24%             0 /  0 /  0
  M4              314845         68059           21.62%             0 /  0 /  0
  M5              302678         45308           14.97%             0 /  0 /  0
  Total          1249425        433441           34.69%             0 /  0 /  0

The detailed router converged in seven iterations, the first two taking half
an hour each::

  [INFO DRT-0199]   Number of violations = 15888.
  [INFO DRT-0199]   Number of violations = 1759.
  [INFO DRT-0199]   Number of violations = 1072.
  [INFO DRT-0199]   Number of violations = 24.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The kit's LEF holds no antenna rules, so the antenna check finds nothing and no
diode was inserted. The GDS was streamed from the final DEF with a technology
file whose LEF paths are written relative to the DEF's folder, and the stream
reports every LEF cell matched by a GDS cell.

Clock trees and Gray buses at SS, from the final stage:

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Clock or bus
     - Insertion or delay (ps)
     - Skew or spread (ps)
     - Target (ps)
   * - ``core_clk``, 9,785 registers
     - 175.8 to 229.0
     - 53.2
     - 600 and 100, with the top
   * - ``rx_a_clk``, 1,185 registers
     - 160.3 to 172.5
     - 12.3
     - 350 and 80
   * - ``rx_b_clk``, 1,185 registers
     - 174.9 to 197.1
     - 22.2
     - 350 and 80
   * - Gray pointer bits, four buses
     - 136.7 to 176.3
     - 34.0 at most
     - 600 and 120

SLVT cells count 4.3% of all cells. The worst setup path at SS is kept in
``route_worst_path.txt``. It starts at ``ing_ready``, whose budget leaves
500 ps inside the partition, and its capturing register sits 40 ps before the
mean ``core_clk`` arrival that the budget counts from.

Failed attempts
---------------

The first start of the detailed route stopped at once, because the router takes
its layers from ``set_routing_layers`` and refuses its own layer options::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The options were removed. Signal routing stays on M2 to M5 by the global
router's settings, which the sign-off check ``routing`` confirms with M5 as the
top layer.

The first ECO repaired slew and hold with buffers (one slew buffer, 71 hold
buffers), destroyed the wires of the 72 nets that they touched and routed the
database again. The router's first iteration reported 552,393 violations at
30% of the die, so the ECO was stopped and no database was kept from it. The
cause was not found. The incremental global route in a fresh session wrote new
guides for every net, which the router may have taken as unrouted.

Sign-off of the routed database
-------------------------------

A whole ``signoff run`` on a copy of the final database from the route (a
scratch configuration that differed from the committed one only in its file
paths) found these misses:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Miss
     - Action
   * - ``structure``
     - Four scan outputs with two drivers. Stitching moved each
       ``scan_out`` port to its chain's end and left the former buffer from a
       tie cell driving a net of the port's name.
     - Fixed in the stitching. The ECO removes the four buffers from this
       database.
   * - ``structure``
     - 18 constant transmit bits, which the flit format holds at zero.
     - Listed under ``[[allow]]`` with the format's reason.
   * - ``crossings``
     - The synchronizer entries named RTL signals, which the final netlist
       does not hold, so 18 crossings were unlisted and the qualified buffer
       entries failed with them.
     - Named by their registers. ``--only crossings`` then passed 7 of 7.
   * - ``electrical``
     - 24 pins over the slew limit of 320 ps at FF (worst 332.8 ps), 14 at
       SS, all on one net of 114 loads driven by ``place1734``.
     - The ECO swaps the driver to SLVT, which leaves 15 pins over.
   * - ``slack``
     - Hold in func at FF, -0.075 ps on one scan link. Hold in shift at FF,
       -12.7 ps on 20 endpoints, from ``scan_in[3]`` and ``rx_a_data`` into
       receive registers. Their input delay counts from the mean scan clock
       arrival, which the receive registers, behind their muxes, see 40 ps
       later.
     - Open. Both need buffers, so routing.

Lock, design, bench, coverage, size, placement, grid, routing, lvs, equiv,
rtl, parasitics, corners, clocks, sdc, constrained, exceptions, power, ir and
drc passed. The drop was judged with the supplies fed at their M5 pins, and the
DRC deck ran on 36 of the die's 121 windows of 10 um, where 18,716 markers lie
in rules that stock blocks break too and are not judged. Mutants passed as well.
Gate simulation failed the latency test from two of its random starts, on the
synthesized netlist as on the final one, which points at the RTL or the bench
rather than the layout::

  fail final/test=latency: fails from seed2, seed3: BENCH FAIL: 1 errors, after: ERROR 51.875 ns cycle 41: no fab_sync_req within 40 cycles of the core reset release

The check ``record`` stopped because ``runs/signoff.csv`` holds no row for
the partition yet. The run ended with::

  SIGNOFF FAIL rob_port (not signed off): 21 passed; failed: gatesim, structure, crossings, slack, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

ECO stage
---------

The ECO stage (``make rob_port-eco``) works on the routed database and leaves
every wire in place. A first session removes buffers and ties that drive a net
without a load, extracts the parasitics and lists each driver of a net over its
slew limit. A second session applies the same removal and swaps each listed
driver to SLVT, which keeps the cell's footprint and pins, on the routed
database as read. The final stage reads its result. Since the stitching fix
changes an input of the floorplan, the ECO and the stages after it ran as
``make -o build/rob_port/route.odb``, and the database predates the fix.

The stage removed the four buffers and swapped ``place1734`` from
``BUFx10_ASAP7_75t_L`` to ``BUFx10_ASAP7_75t_SL``, which lowered the worst
slew at FF from 332.8 ps to 329.7 ps and the pins over the limit from 24 to
15. Setup and hold did not move::

  eco: 4 dead drivers removed
  eco: place1734 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
  final: setup_wns_ss_ps 17.7
  final: hold_wns_ff_ps -0.1

Its first version made both edits in one session after the extraction, and
saved that database. A whole sign-off run on it then failed ``lvs``, which had
passed on the database from the route::

  FAIL  lvs          6 of 7 items passed, 312 s
    fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 13.077 um, on M2 at 9.114 75.717 um, on M2 at 9.114 76.023 um, on M2 at 9.114 88.677 um

None of the four places lies at a removed cell, and the GDS streamed from
that database was 4 MB smaller than the one before, so the extraction is taken
to have changed the router's patches in the saved database. No database is now
saved after an extraction, and on the database of the second version
``lvs`` passed 7 of 7.

On the final database, ``signoff run --only lvs,structure,timing,routing``
gave the same timing misses as on the route's database, with the slew misses
down to FF alone, and four new routing markers::

  PASS  structure    7 of 7 items passed, 111 s
  PASS  lvs          7 of 7 items passed, 304 s
  FAIL  electrical   11 of 13 items passed, 420 s
    fail slew/func/FF: 15 pins over; worst _54953_/A 0.3297 ns (at most 0.32), _54954_/A1 0.3297 ns (at most 0.32)
  FAIL  slack        26 of 30 items passed, 427 s
    fail hold/func/FF: -7.5e-05 ns (at least 0), u_buffer_b.entries[5].data[123]_reg/QN to u_buffer_b.entries[7].data[123]_reg/SI; 1 of 24352 endpoints miss, by 7.5e-05 ns in all
    fail hold/shift/FF: -0.012663 ns (at least 0), scan_in[3] to u_buffer_b.entry_in[95]_reg/SI; 20 of 24359 endpoints miss, by 0.02943 ns in all
  FAIL  routing      5 of 6 items passed, 1186 s
    fail rules/Min_Area/M1: 4 in routing/violations.txt: _33744_ at 1.557 52.839 um, _33744_ at 1.557 55.701 um, _33744_ at 106.785 76.491 um and 1 more

The four ``Min_Area`` markers lie on the tie net that fed the removed buffers.
Its M1 stubs to their pins stay, since the ECO does not route the net again.
They disappear once the stitching fix runs from the floorplan, or with a
routing ECO of that one net.

Not checked
-----------

No whole sign-off run has been made on the final database. The whole run of
the committed configuration ran on the first ECO's database, and the run on
the final database left out the function, power, drop and deck checks other
than ``lvs``. Flat timing with the top, the Gray-bus report over all eight
instances and the scan shift simulation on the final netlist were not run. The
fixed stitching has run only as the ECO's removal of the four buffers, not in
a placement from the floorplan. The hold misses that
need buffers stay open, since a routing ECO did not work in this run.

.. _route_scan_order: route_scan_order.rst
