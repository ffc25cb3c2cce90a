Clock tree of the top
=====================

``core_clk`` enters at the middle of the north edge and passes the root clock mux
(``AO21x2`` in SLVT once sized) before it reaches three groups of sinks: 12,042 registers of
the top behind 172 clock gates or directly, the clock pins of the twelve memories, and the
``core_clk`` pins of the eight partitions. The clock tree stage (``flow/lubina_rob/cts.tcl``)
builds them apart and then balances them against each other.

Structure
---------

The partitions' clock pins and the memories' clock pins are taken off the root net before the
tree builder runs, since it would put all twenty macros on one macro tree of its own. The
builder then makes the register trees (SLVT buffers, clusters of 30 sinks within 15 um, clock
wires estimated on M5). Each memory clock pin gets a buffer of its own on the input net of the
nearest leaf buffer of its former tree, so that it is clocked with the registers around it.

The partitions are fed by a trunk along the band, 2.16 um above the partition row. It is a
binary tree over the eight clock pins, with a node buffer at the middle of each group, a
repeater every 90 um at most (``BUFx16f`` in SLVT) and one ``BUFx8`` tap right above each
pin, so that every path from the root to a pin has the same length and the same cells. The
trunk has 26 buffers and its taps agree within 3 ps.

The partition's own tree is read from its timing model (the clock tree paths of its
``core_clk`` pin). The partition's views written from its placed database have no tree
behind the pin: the pin is one unbuffered net of 286 fF and the clock tree path reads
1,660 ps. The stage refuses such a view, and the top is built with views written from the
partition's clock tree database (``flow/lubina_rob/partition_views.tcl``), whose pin is
16 fF with a clock tree path of 143.8 to 198.6 ps at SS. The routed partition's views give
133.9 to 192.8 ps.

Balance
-------

The partition's range of register arrivals is narrower than the top's, so the latest
partition register is aligned with the latest top register, which keeps the spread of the top
alone and adds the least insertion. The earlier side gets a delay chain at its root. Here the
trunk was 47 ps late and each register tree root got one ``BUFx4``, which added 57 ps.

.. list-table:: Insertion at SS before hold repair (ps)
   :header-rows: 1

   * - Sinks
     - After the tree builder and the trunk
     - After the balance
   * - Top registers
     - 444.2 to 629.8
     - 467.7 to 687.4
   * - Partition pins
     - 478.4 (latest)
     - 467.7 to 470.5
   * - Partition registers, from the pins and the model
     - 622.2 to 677.0
     - 611.6 to 669.1

Result
------

Hold was then repaired at both corners with the tree's latencies: 4,028 endpoints failed,
the worst at the memories' write data pins (-118.1 ps), and 6,761 buffers were added.

.. list-table:: After hold repair (``cts_trunk``, ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk``, top registers and partition pins
     - 466.6 to 684.3, skew 217.7
     - 309.4 to 451.6, skew 142.1
   * - ``core_clk``, partition pins
     - 466.6 to 468.6
     - 309.4 to 311.3
   * - ``core_clk``, partition registers from the pins and the model
     - 610.4 to 667.1
     - 406.7 to 444.2
   * - ``apb_clk``
     - 166.2 to 176.7
     - 97.6 to 104.6
   * - Setup WNS, TNS at SS; hold WNS at FF
     - -838.1, -870,004
     - +3.3

``core_clk`` misses the specification's 600 ps of insertion by 84 ps and its 100 ps of skew by
118 ps, at SS. Three causes were seen in the tree report:

- The register trees span 700 um of band. The tree builder treats the 172 clock gates as
  macros with an insertion delay of their own, builds their subtrees first and delays the
  plain registers' tree to match, with six ``delaybuf`` cells at its root and chains of
  single-fanout buffers across the strip. Of the builder's options, ``-balance_levels``
  changed nothing and ``-no_insertion_delay`` spread the registers from 452.9 to 883.2 ps
  (tried on the first placement).
- The trunk takes about 370 ps from the mux to a tap, through ten buffers of 24 to 39 ps,
  since the mux is placed at the north pin, about 125 um above the band.
- The delay buffer (``BUFx4`` in RVT) at each register tree root added 57 ps on average but
  loaded the two roots unequally, which widened the top's spread from 185.7 to 219.7 ps.

The worst setup path after the tree (``cts_worst_path.txt``) runs from a retire window's
``count`` register through 25 cells to ``u_retire.ack_tag[3]``. It launches at 599.2 ps and is
captured at 511.1 ps, so the tree's spread costs it 88 ps on top of 1,934 ps from the launching
clock pin to D. Setup is repaired after global routing.

Not checked at this stage: latencies with routed parasitics, and the receive clocks, whose
trees are inside the partitions.

Level balancing and a column trunk
----------------------------------

Run ``cts_balance`` took the placement of ``place_field_61`` (the reworked RTL on the
widened floorplan, 14,408 top registers behind 192 clock gates or directly) through the same
stage with the tree builder's level balancing across clock gates (``-balance_levels``) and a
setup repair of the worst tenth of the failing endpoints on the tree's latencies. A study of
the ``cts_trunk`` tree had found register paths of 12 to 27 cells from the root (19 typical),
with the gated and the free registers alike spread over the strip, so the balancing of levels
was the first thing to try. The builder answered ``CTS-0132`` (the option is obsolete), so the
tree itself is that of ``cts_trunk``'s script on the new placement.

::

    cts: top registers 444.0 to 652.9 ps, latest tap 476.6, partitions late by 16.4 ps
    cts: 57.0 ps a delay buffer, 0 more on each register tree root
    cts: top registers 465.4 to 710.9 ps, mean 613.5 ps
    [INFO RSZ-0032] Inserted 8957 hold buffers.

The balance then added one ``BUFx4`` at each register tree root although the partitions were
only 16.4 ps late: its logic inserts the first buffer to measure the step before it knows
whether a buffer helps. That moved the top's latest register 58 ps later than the latest
partition register.

A second attempt (``cts_columns``, stopped after the tree) fed, from each leaf of the trunk,
both the partition's pin and a root buffer for the top's own sinks in that partition's
column, with the fabric field's sinks on the trunk's middle, and ran the tree builder on
those nine column roots and the 192 clock gates' nets. The trunk reached the partition pins
at about 437 ps, and the columns' latest registers came out between 481.9 and 855.3 ps, so
it was dropped.

.. list-table:: Insertion at SS (ps)
   :header-rows: 1

   * - Sinks
     - cts_trunk
     - cts_balance
     - cts_columns (before any balance)
   * - Top registers, before the balance
     - 444.2 to 629.8
     - 444.0 to 652.9
     - 481.9 to 855.3 (latest of each column)
   * - Partition pins
     - 466.6 to 468.6
     - 463.9 to 468.3
     - about 437
   * - All ``core_clk`` registers after hold repair
     - 466.6 to 684.3, skew 217.7
     - 463.9 to 708.9, skew 245.0
     -
   * - Setup WNS, TNS at SS after the stage
     - -838.1 ps (no setup repair)
     - -235.2 ps, -3,549.6 ps
     -
   * - Hold WNS at FF after the stage
     - 3.3 ps
     - -13.9 ps (8,957 buffers)
     -

Both the trunk and the trees below the clock gates are too slow for the limits. The trunk
takes about 440 ps for some 570 um of wire from the root mux to the farthest pin, which
leaves the partitions' registers (134 to 193 ps behind their pins) no room under 600 ps.
