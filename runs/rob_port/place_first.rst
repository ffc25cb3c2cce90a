First placement of rob_port
===========================

The first full run of the partition flow on the committed RTL (5e10f06) went
from synthesis through detailed placement and wrote the views for the top
(``make rob_port rob_port-place-checks rob_port-picture``). Every tool ran with
four threads on four pinned cores. The placed setup slack at SS is positive
with scan flops and clock gates in, so no RTL path blocks the target of -62 ps.

.. image:: place_layout.png
   :width: 320

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage
     - Cells
     - Area (um2)
     - Util. (%)
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
   * - Synthesis
     - 36,119
     - 5,672
     -
     -
     -
     -
   * - Floorplan, scan flops in
     - 36,119
     - 6,558
     - 58.0
     -
     -
     -
   * - Global placement, chains stitched
     - 36,689
     - 6,734
     - 59.9
     - +3.8
     - 0
     - -0.9
   * - Placement
     - 36,784
     - 6,749
     - 60.0
     - +34.4
     - 0
     - -0.6

Flops take 62% of the synthesized area (12,155 flops, 49 clock gates, all
from the RTL's wrappers). The scan swap adds 886 um2. The core is 106.38 um
square (die 108.54 um) at 58.0%, against the plan's first estimate of 78 um,
which was made for 24,000 cells. Repair inserted 95 buffers for 61 slew
violations and found no setup violation. No cell is SLVT.

The worst setup path starts at ``ing_ready``, whose budget leaves 500 ps
inside the partition, and ends at ``u_ingress.np_count[2]_reg`` through eight
cells (``place_worst_path.txt``)::

  750.0  750.0 v input external delay
          0.0  777.9 v _33952_/B (NAND2x1_ASAP7_75t_R)
  ...
          0.0 1146.3 v u_ingress.np_count[2]_reg/D (SDFHx1_ASAP7_75t_R)
               34.4   slack (MET)

The worst hold path at FF is ``scan_in[1]`` into the SI pin of the head of
chain 1, with ideal clocks and the 8 ps hold uncertainty. Hold is repaired
after the clock tree.

The chains hold 4,893, 4,892, 1,185 and 1,185 flops, each inside one clock,
and none ends on a synchronizer's first stage. The flow's own checks found no
unconstrained endpoint and no constraint that matches nothing in either mode,
no illegal macro and no unconnected supply. ``signoff run --early`` on the
placed database passes all five of its checks (`early_constraints`_).

.. _early_constraints: early_constraints.rst

Decisions
---------

Synthesis first merged the top bit of each Gray pointer into the top bit of its
binary count, which is the same function. The launching register of bit 3 was
then ``write_bin[3]_reg``, so the Gray-bus report and the SDC's
``write_gray[*]_reg`` patterns would have missed that bit::

  3 \u_buffer_a.write_gray_reg     (before)
  4 \u_buffer_a.write_gray_reg     (after)

The flow now keeps equal registers apart until they are mapped, and synthesis
names each flop after its RTL register.

The placement density was lowered from 0.70 to 0.63. At 0.70 the placer packed
the logic into the north and west and left the south-east corner empty. The
comparison ran on the RTL before 5e10f06 with the same netlist size.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Density
     - WNS after global placement (ps)
     - WNS after placement (ps)
     - Util. (%)
   * - 0.70
     - +32.4
     - +31.8
     - 60.1
   * - 0.63
     - +3.8
     - +34.4
     - 60.0

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Step
     - Seconds
   * - Synthesis
     - 20
   * - Floorplan, pins, taps, power grid, scan swap
     - 42
   * - Global placement and chains
     - 170
   * - Placement and repair
     - 87
   * - Flow checks, func and shift
     - 9 and 20
   * - Timing model, each corner
     - 13
   * - ``make ci-place`` from synthesis
     - 261

Not checked
-----------

A global route of this placement overflows on M2 to M4 (`route_probe`_). A
static drop estimate in a scratch session (placement parasitics, TT, an
activity of 0.2, fed at the M5 pins) read 2.08% at worst on VDD and 0.08% on
average. The worst nodes sit at the clock gates of the P/C queue, each of which
drives 576 flops directly until the clock tree is built, so the figure is
checked again after the tree against the specification's share of 0.5% for the
partition.

The clock tree, routing, DRC, sign-off IR drop and the timing of shift mode
were not run. Setup and hold come from ideal clocks and placement parasitics, and the
timing models of the views are written from the same placed database, so they
are estimates until the clock tree is built.

.. _route_probe: route_probe.rst
