Clock tree rework of the top
============================

The clock tree stage of the top was reworked on the current placement (1,000.9 x 243.0 um,
79,016 cells) with the routed partition's timing views. Every figure below is the stage's own
estimate at SS (clock wires as M5, ``set_wire_rc -clock -layer M5``) unless FF is named. The
run before the rework is ``cts_balance`` (the stage as it stood, with the builder's
``-balance_levels``), the run after it is ``cts_rework``. The tree-only trials stopped after the
balance, before the repairs.

Where the delay went
--------------------

Clock paths were traced cell by cell on a rerun of the old script as far as the trunk
(``tree_base``), on the same placement.

.. list-table::
   :header-rows: 1

   * - Segment
     - Measured
   * - ``core_clk`` port and its input buffer
     - 35.8 ps
   * - Root mux (``AO21x2`` in SLVT), driving the trunk's root and both builder roots over
       95 um of wire
     - 75.4 ps
   * - Trunk, root to a partition pin, 566 um through ten ``BUFx16f`` stages of 24 to 44 ps
     - 326 ps (0.58 ps/um)
   * - Free registers' tree: delay chain at its root, then 11 or 12 ``BUFx12f`` about 45 um
       apart, 25 ps each
     - 79 ps, then 0.55 ps/um
   * - Last level of that tree: one buffer driving 10 to 14 leaf buffers over 120 to 130 um
     - 125 to 128 ps to the leaf buffer's output
   * - Clock gate outputs (172 gates), from the builder's macro tree
     - 312 to 584 ps

The trunk's first node sat 1.3 um after the last buffer of the vertical edge, so every path paid
one stage (23.8 ps) for no wire. The builder reported the register tree's depth and its own
balance as::

   [INFO CTS-0102]  Path depth 11 - 12
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 182 delay buffers

It also printed ``[WARNING CTS-0132] -balance_levels is obsolete.``, so that option did nothing.
The old balance measured its delay step only after it had inserted one ``BUFx4`` on each register
tree root, so a shortfall of 16.4 ps got 57 ps::

   cts: top registers 444.0 to 652.9 ps, latest tap 476.6, partitions late by 16.4 ps
   cts: 57.0 ps a delay buffer, 0 more on each register tree root

Trials
------

Trunk variants were built on the same tree and timed at the partition pins.

.. list-table:: Trunk trials, partition pins at SS (ps)
   :header-rows: 1

   * - Trunk
     - Mux output
     - Partition pins
   * - As built (``BUFx16f`` every 90 um, ``BUFx8`` taps)
     - 111.5
     - 472.8 to 476.0
   * - First node at the end of the vertical edge
     - 111.5
     - 455.7 to 458.9
   * - The same with ``BUFx24``
     - 111.6
     - 493.7 to 498.2
   * - ``BUFx16f`` every 70 um, every 120 um
     - 111.5
     - 464.3 to 467.8, 450.5 to 453.5
   * - ``INVx13`` every 60, 80 and 100 um
     - 111.5 to 123.5
     - 440.8 to 443.9, 437.1 to 440.1, 437.9 to 440.5
   * - ``INVx11`` every 70 um
     - 120.8
     - 431.3 to 433.8
   * - The same, with the mux driving only two buffers beside it
     - 75.3
     - 375.5 to 377.9
   * - The same, with a double width and spacing rule on the trunk nets
     - 75.3
     - 375.5 to 377.9

The estimate did not change with the rule, and the technology LEF allows no double width on M4
to M6 (its width tables step from 0.024 to 0.12 um on M4 and M5), so the trunk keeps the default
rule.

Builder options were tried with the tree only (top registers and memory clock pins, 14,400
sinks, before any balance of the stage).

.. list-table:: Builder trials, top sinks at SS (ps)
   :header-rows: 1

   * - Options beside the stage's own
     - Earliest
     - 1%
     - 99%
     - Latest
   * - ``-balance_levels`` (as it stood)
     - 444
     - 497
     - 643
     - 653
   * - ``-distance_between_buffers 100``
     - 417
     - 460
     - 618
     - 633
   * - The same, with gates clustered in fours within 40 um
     - 448
     - 496
     - 645
     - 660
   * - The same, with register clusters of 15 within 10 um (in place of 30 within 15)
     - 437
     - 455
     - 588
     - 617
   * - The same, with ``-delay_buffer_derate 0``
     - 437
     - 455
     - 588
     - 617

``-delay_buffer_derate 0`` did not stop the builder's delay buffers (173 were still inserted).

Changes
-------

- The builder runs with ``-distance_between_buffers 100`` and clusters of 15 registers within
  10 um. The wider spacing halves the depth of the register tree (5 to 6 buffers), and the
  smaller clusters bring the latest percent of sinks 30 ps earlier (trials above).
- The builder's delay buffers on ``core_clk`` (173) are taken out after the tree is built.
  They delayed the free registers' tree by eight buffers at its root, by the builder's own model.
- The root mux drives only two buffers placed beside it: the trunk's root and a new root
  (``BUFx16f``) for the builder's trees.
- The trunk is made of ``INVx11`` every 70 um at most, with its first node at the end of the
  vertical edge. The stage checks that every path to a partition pin passes an even number of
  inverters and mends an odd one with a ``BUFx16f``.
- The balance brings every ``core_clk`` sink into one window at SS: the top's registers, the
  memories' clock pins and the partitions' registers (each pin plus the range of its timing
  view). The window ends at the latest sink and is 80 ps wide, 20 ps inside the specification's
  skew for the legalization and repairs that follow. Delay buffers (``BUFx2`` in LVT) go in front
  of the highest clock cell whose whole subtree can move by at least half a step without
  passing the window's end, and in front of single registers that hang on upper nets. The
  step is measured on the first buffer, which goes where the room is largest and is only
  inserted when that room exceeds 40 ps. Up to four passes follow, each legalized and timed
  again.

Result
------

The stage's log of ``cts_rework``::

   cts: 173 delay buffers of the builder taken out
   cts: trunk of 28 cells at y = 114.16, 0 odd paths mended
   cts: every core_clk sink 350.3 to 626.3 ps before the balance
   cts: 25.4 ps a delay buffer, in front of clkbuf_1_1__f_u_retire.streams\[0\].u_window.places\[3\].place_clock/A
   cts: balance pass 1, 218 delay buffers at 75 cells, every sink 471.1 to 599.4 ps
   cts: balance pass 2, 52 delay buffers at 47 cells, every sink 502.4 to 599.4 ps
   cts: balance pass 3, 8 delay buffers at 8 cells, every sink 507.0 to 599.4 ps
   [INFO RSZ-0046] Found 6055 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6900 hold buffers.

The fourth pass found nothing to add. The figures below were read from each run's final
database (after the setup and hold repairs) with the stage's estimate. "Every sink" means the
top's registers, the memories' clock pins and the partitions' registers.

.. list-table:: ``core_clk`` after the stage (ps)
   :header-rows: 1

   * - Figure
     - ``cts_balance``
     - ``cts_rework``
   * - Top registers and memory clock pins, SS
     - 498.5 to 708.9
     - 505.7 to 598.3
   * - Partition pins, SS
     - 463.9 to 465.2
     - 400.5 to 403.9
   * - Partition registers, SS
     - 597.7 to 657.9
     - 534.4 to 596.7
   * - Every sink, SS: insertion, skew
     - 708.9, 210.4
     - 598.3, 92.6
   * - Top registers and memory clock pins, FF
     - 303.9 to 473.1
     - 318.6 to 424.2
   * - Partition pins, FF
     - 309.0 to 310.2
     - 291.1 to 294.3
   * - Partition registers, FF
     - 399.8 to 439.1
     - 381.9 to 423.2
   * - Every sink, FF: insertion, skew
     - 473.1, 169.3
     - 424.2, 105.6

.. list-table:: Stage figures
   :header-rows: 1

   * - Figure
     - ``cts_balance``
     - ``cts_rework``
   * - Cells
     - 90,451
     - 89,368
   * - Delay buffers of the builder, of the stage's balance
     - 182, 2 (``BUFx4``)
     - 0 (173 taken out), 279 (``BUFx2``)
   * - Hold endpoints failing before repair, hold buffers added
     - 5,442, 8,957
     - 6,055, 6,900
   * - Hold WNS at FF
     - -13.9 ps
     - -14.6 ps
   * - Setup WNS, TNS at SS, all clocks
     - -235.2 ps, -3,549.6 ps
     - -235.2 ps, -5,605.9 ps
   * - Setup WNS at SS, ``core_clk`` only
     - -12.6 ps
     - -96.4 ps

At SS the specification's 600 ps of insertion and 100 ps of skew are met on the estimate, with
1.7 ps and 7.4 ps to spare. At FF the skew is 105.6 ps. The balance works at SS only, and the
cause of the wider spread at FF was not traced.

The worst setup path is unchanged (a partition's ``scan_out`` against its receive clock). The
worst ``core_clk`` path got worse: it runs from ``u_arbiter.middle[2]_reg`` to
``u_arbiter.pairs[3].from_odd_reg`` and carries a hold buffer (``HB4xp67``, 141.7 ps) that the
hold repair inserted right after the launching register. Setup is repaired after global
routing, and the hold repair of this stage was not changed.

The latest sink sets the window. In the trial before this run (``tree_new``, with a 90 ps
window) it was ``u_arbiter.pairs[3].data[0]_reg`` at 600.0 ps, 290 ps behind its clock gate.
That gate's 338 registers spread over about 450 um of the band, and no delay can bring them
forward.

Not checked
-----------

The figures rest on the placement estimate with clock wires as M5. The router will choose M4 to
M7 for the trunk and the tree, so the routed latencies will differ, and hold and skew have to be
judged again on extracted parasitics. The balance works at SS only. The partitions' registers
are read from the pin arrival and the range of the routed partition's timing view, not from
flat timing.

On the reworked RTL
-------------------

Run ``cts_rtl4`` took the placement of ``place_rework_make`` (the RTL of commit 970a3a7)
through the same stage. The balance's passes moved the window later each time instead of
closing it, and ended over the insertion limit::

    cts: balance pass 1, 325 delay buffers at 119 cells, every sink 477.0 to 600.8 ps
    cts: balance pass 2, 47 delay buffers at 44 cells, every sink 500.9 to 604.5 ps
    cts: balance pass 3, 29 delay buffers at 29 cells, every sink 510.8 to 612.0 ps
    cts: balance pass 4, 21 delay buffers at 21 cells, every sink 511.6 to 618.3 ps

Each pass legalizes the delay buffers, and the moves it makes delay the latest sinks as well.
After hold repair (6,524 buffers) setup is -228.7 ps WNS at SS (TNS -4,506.8 ps) and hold
-6.5 ps at FF.
