Top on the views of route_scan_clock
====================================

This record covers the top's layout on the final views and GDS of the partition's
``route_scan_clock`` (``runs/rob_port/route_scan_clock.rst``), build folder
``build/lubina_rob_v3``, on the RTL of commit 7d8f8b2 with the flow of commit 3a253ae through
detailed routing, of commit 8ec338f for the first ECO round and of commit 541d78d for the second
round, the final stage and the GDS. The partition's layout gives SIGNOFF PASS. Command, from the
project's root::

    make TOP=build/lubina_rob_v3 PORT=build/rob_port_next \
      PARTITION_VIEWS=build/rob_port_next/final_views \
      PARTITION_GDS=build/rob_port_next/final.gds TOP_ROUTE_THREADS=12 lubina_rob-gds

- ``place_scan_clock``: 81,540 cells, setup -6.5 ps at SS (TNS -58.3 ps), hold +12.7 ps at FF
  with ideal clocks, the same as ``place_port_faults``; global placement gave ``scan_out[32]``
  to ``scan_out[34]`` a buffer each at their pins.
- ``cts_scan_clock``: every core_clk sink 399.5 to 632.1 ps at SS before the balance and
  544.2 to 642.1 ps after four passes; setup -18.9 ps (TNS -69.5 ps) and hold -70.7 ps at FF
  on the stage's estimate, before the shift hold stage and the later repairs
  (``cts_port_faults``: -32.3 ps and +0.6 ps).
- ``global_route_scan_clock``: no overflow, 2,280,003 um; every core_clk sink 561.8 to
  653.0 ps at SS after three balance passes, the partition pins 435.8 to 446.5 ps (10.7 ps
  apart), each ``scan_clk`` pin 24.6 to 31.7 ps behind its ``core_clk`` pin; setup -250.2 ps
  at SS (TNS -18,910.9 ps), worst ``u_arbiter.stage_valid[0]_reg`` into
  ``u_fabric.ring[90]_reg``, and hold -37.3 ps at FF, before the ECO's repair.
  ``global_route_port_faults`` read -184.7 ps and -28.4 ps.
- ``route_scan_clock``: 0 router violations after 7 rounds, 73 min and 32.6 GB at 12 threads,
  2,056,261 um. Read on its extracted routes at the start of the ECO: setup -371.7 ps at SS
  (TNS -57,515.5 ps) and hold -30.8 ps at FF (``route_port_faults``: -276.8 ps and -23.9 ps).
  The worst path is the one of global routing, ``u_arbiter.stage_valid[0]_reg`` into
  ``u_fabric.ring[90]_reg``: launched at 606.5 ps and captured at 470.6 ps, through an OAI22,
  seven BUFx4f repeaters of about 60 ps each and an AO221 of 141.8 ps.
- ``eco_first_scan_clock``: the slew repair found 1,066 nets and inserted 989 buffers, hold
  repair 447 buffers at 5 ps of margin, and setup repair went from -190.9 ps to -64.1 ps on its
  own estimate (347 cells resized), ending at ``u_port6/tx_ready``; 2,092 cells new, resized
  or moved, and all 92,088 nets routed again from their guides with 0 violations (85 min,
  39.6 GB). Read on its extraction at the start of the second round: setup -218.3 ps at SS
  (TNS -18,285.3 ps) and hold -16.5 ps at FF (``eco_first_port_faults``: -290.1 ps and
  -16.3 ps).
- Second round, repair: 17 clock buffers for slow register clock pins; the slew repair found
  209 nets (192 buffers); hold repair at 15 ps of margin found 1,475 endpoints and inserted
  1,307 buffers, and stopped at -8.4 ps on ``u_port2/tx_ready`` (RSZ-0064); setup repair
  reached -13.6 ps on its estimate, which now estimates each changed net from placement; the
  last slew repair found 60 nets. 2,001 cells new, resized or moved, 3,930 nets on them and
  3,493 nets over them routed again.
- Second round, first run (flow of commit 8ec338f): with the wires of the nets on changed cells
  and of the nets over them taken out, the detailed router stood at 29,800 violations after its
  first round and 1,486 after its second, and stopped 3 minutes into its third with DRT-1231,
  no access point at ``u_free.free_map[211]_reg/SI``, 69 minutes into the stage. No
  ``eco.odb`` was written.
- ``eco_scan_clock``, the second round run again at commit 541d78d, which routes every net
  again from its guides (commit 1770039): the repair made the same 2,001 changes as above, on
  the same estimate; the router took the 96,382 signal and clock nets from 37,461 violations
  after its first round to 0 after its eighth, with no retry (5,012 s for the stage, 38.7 GB
  at 12 threads), 2,077,292 um.
- ``final_scan_clock``: 91,493 cells, 119,578.2 um2 (49.8%); its layout is in
  ``runs/lubina_rob/final_scan_clock_layout.png`` (drawn from ``final.odb`` by
  ``flow/lubina_rob/picture.tcl``). On its extraction, with the views
  that the layout was made on: setup -243.2 ps at SS (TNS -21,373.9 ps), worst
  ``u_arbiter.stage_valid[0]_reg`` into ``u_fabric.ring[159]_reg``, and hold -44.7 ps at FF,
  worst ``p5_tx_ready`` into ``u_port5`` (clock at the partition pin 415.7 ps, against 350.2 ps
  at the input's reference, eight hold buffers and the input buffer in the path, 7.6 to 8.6 ps
  each); 123 pins over the
  slew limit at SS in the stage report, worst ``hold20239/Y`` at 541.3 ps, 14 of the 37 worst
  drivers hold buffers of the second round (``reports/final_electrical.txt``). The stage took
  1,101 s and 17.7 GB, the GDS 54 s.

Changes to the ECO for this layout
----------------------------------

- The second round estimates each net that its repair makes or changes from placement, and keeps
  the extracted parasitics on the rest (commit 157d5b7); on ``final_port_faults`` each round's
  last slew repair counted 115 and 128 nets and changed none.
- The second round repairs hold to 15 ps of margin, not 5 (commit 8ec338f): on
  ``final_port_faults`` the final stage read +1.2 ps at FF where sign-off read -4.0 ps and the
  flat check -9.8 ps, on paths from the partitions' status outputs into ``u_apb_regs``.
- The routing retries of the second round stop once a run leaves the same markers as the run
  before it (commit 99365a4): on ``final_port_faults`` both retries left the first run's one
  marker and took 41 minutes each.

The partition's views
---------------------

The partition's func constraints create core_clk on its ``core_clk`` and ``scan_clk`` pins
(commit c00c225). ``write_timing_model`` ties a clock's arcs to every port at which the clock is
created, so ``route_scan_clock``'s views hold each of the 1,267 core_clk arcs twice, once on
``core_clk`` and once on ``scan_clk`` (331 hold, 334 setup and 602 clock-to-output arcs at
SS). In func, ``scan_mode`` low keeps the ``scan_clk`` pin from every register of the
partition, so the copies describe no path. The top drives each ``scan_clk`` pin from the tap of
its ``core_clk`` pin, 24.6 to 31.7 ps later at SS in ``global_route_scan_clock``, and so read
that much more hold at each partition input and that much later outputs. This layout was made
on those views: the second round's 1,307 hold buffers and its stop at ``u_port2/tx_ready``
answer the copied hold arcs.

From commit b34796e the three view writers take their constraints from
``flow/common/view_constraints.tcl``, which keeps each clock on its first port only. Written
again from ``route_scan_clock``'s database into a scratch folder, one corner a session, the
views lost the 1,267 copies; every core_clk arc is unchanged at SS, TT and FF, and the LEF is
the same file byte for byte.

Read on the first round's database and its extraction (``eco_first.odb`` and
``eco_second_input.spef``), in one session with each set of views, the copies change no worst
figure of the top (setup -218.3 ps at SS, hold -16.5 ps at FF, both at the top's own
registers and memories), but they change every path across the partition's edge:

- hold at FF into the partition's inputs: worst ``u_port3/tx_ready`` +32.5 ps with the copies,
  ``u_port2/tx_ready`` +55.3 ps without (every ``tx_ready`` 20 to 32 ps better);
- setup at SS through the partition's outputs: worst
  ``u_arbiter.pairs[0].u_stage_gate.u_icg_part1/ENA`` -2.1 ps with the copies, +23.1 ps without.

The partitions' clock pins after the second round
-------------------------------------------------

The second round buffers every register clock pin whose edge is slower than 70 ps at SS, and
the partition's timing model makes each ``rob_port`` a register. On these views its
``scan_clk`` pin, which shares the ``core_clk`` pin's net, counted as a clock pin too, so each
partition's two pins were one group, and the group's buffer went to the mean of the two pins'
places. A probe (OpenROAD, clock arrivals and edges at the pins on each database with its own
extraction, SS) read:

.. list-table:: ``u_port1``, ``u_port5`` and ``u_port6``, core_clk pin at SS
   :header-rows: 1
   :widths: 28 24 24 24

   * - Database
     - ``u_port1``
     - ``u_port5``
     - ``u_port6``
   * - ``eco_first_scan_clock``, driver ``route_balance_*`` (BUFx4f) at the pin
     - 436.1 ps, edge 91.9 ps
     - 431.8 ps, 92.4 ps
     - 420.8 ps, 90.4 ps
   * - ``final_scan_clock``, driver ``clock_slew_*`` (BUFx4f) about 60 um away
     - 564.0 ps, 215.0 ps
     - 562.3 ps, 225.6 ps
     - 518.1 ps, 172.5 ps

Over the eight partitions the pins moved from 420.8 to 443.0 ps to 505.9 to 564.0 ps at SS,
and each ``scan_clk`` pin, which was 25 to 33 ps behind its ``core_clk`` pin, came 20 to 57 ps
ahead of it. The trunk's nets kept their extracted capacitance and resistance between the two
databases. Flat, the partitions' registers arrive at 668.6 to 755.0 ps at SS against 536.3 to
635.3 ps for the top's own registers, which is the flat check's skew of 218.7 ps, and the
worst flat hold paths at FF run from ``u_xbar`` registers into ``u_port5``'s registers.

From commit a26151b, a partition's ``scan_clk`` pin still moves onto the new net but
stays out of the mean, and a partition's pins get the large cell (BUFx12f). The same probe on
``eco_first_scan_clock``'s database, with the new nets estimated from placement, put each
partition's buffer at its ``core_clk`` pin, at 448.9 to 469.7 ps with an edge of about 27 ps at
SS. The layout has not been run with it.

A what-if probe on ``final_scan_clock`` (OpenROAD, the final database and its extraction with the
16 nets into and out of the partitions' eight ``clock_slew`` buffers taken out and estimated from
placement, func with ``scan_en`` free as the flow times it) read:

- with the buffers where they stand, the pins at 434.8 to 446.3 ps at SS (three partitions
  read), against 505.9 to 564.0 ps on the routes: the placement estimate of those nets, which
  the second round's repair timed against, misses some 120 ps of their routed delay;
- with each buffer moved to its ``core_clk`` pin as a BUFx12f, unlegalized and unrouted, the pins
  at 422.3 to 433.8 ps with a 23.3 ps edge;
- in both cases hold at ``u_port5/tx_ready`` +41.1 and +46.9 ps at FF, against -44.7 ps on the
  routes, the worst hold -2.3 ps at FF (``u_tracker.read_done[85]_reg/SI``) and setup
  -243.2 ps at SS, unchanged.

Whole sign-off run
------------------

Command, from the project's root at commit 541d78d with ``build/lubina_rob`` a link to
``build/lubina_rob_v3``, and the partition's views written again by make with each clock on its
first port only (``make PORT=build/rob_port_next rob_port-final-views``, the same files as the
scratch copy above)::

    signoff run signoff/lubina_rob.toml -D partition_views=build/rob_port_next/final_views \
      -D partition_gds=build/rob_port_next/final.gds -j 8 --record --out build/signoff/lubina_rob

It took 10,241 s (2.8 hours) and its largest process 38.2 GB. The tool's verdict::

    SIGNOFF FAIL lubina_rob (not signed off): 25 passed; failed: clocks, levels; open: slack,
      electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Checks that did not pass, and the figures of the others that the plan names
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - clocks
     - FAIL only on its pending row, under which nothing failed, and the row is removed: core_clk
       port skew 22.9 ps at SS, 16.2 ps at TT and 14.9 ps at FF against 62.5 ps; every one of the
       14,946 register clock pins within 60 ps at TT (worst 51.0 ps,
       ``u_hazard.bucket_count[320]_reg/CLK``); scan_clk port skew 406.0 ps at SS against 500 ps
       in shift.
   * - levels
     - FAIL only on its pending row, removed: the partition's report says PASS
       (``route_scan_clock``).
   * - slack
     - OPEN, 29 of 36: setup -243.2 ps at SS in func, 432 of 35,803 endpoints, 21.36 ns in all
       (``u_arbiter.stage_valid[0]_reg`` into ``u_fabric.ring[159]_reg``; +134.4 ps at TT);
       hold in func -1.2, -25.3 and -44.4 ps at SS, TT and FF (``p5_tx_ready`` into
       ``u_port5/tx_ready``, 211 endpoints at FF), in shift -30.5, -42.4 and -52.6 ps
       (``scan_in[21]`` into ``u_port5/scan_in[1]``, 220 endpoints at FF). The scan outputs pass
       in func (+14.3 ps at SS) and in shift.
   * - electrical
     - OPEN, 1 of 13: 123 pins over the slew limit at SS, 40 at TT and 30 at FF in both modes
       (worst ``hold20239/Y`` 541.3 ps at SS, ``wire13841/A`` 482.1 ps at TT), and
       ``hold20239/Y`` drives 23.2 fF against 23.04 fF; ``port_buffers`` passes, with each chain
       output buffered at its pin.
   * - routing, drc, lvs
     - PASS: 0 opens, shorts and rule violations over 98,519 signal nets, 2,077,292 um of wire;
       the deck ran on 505 of the die's 2,525 windows, as the tool draws them, with no marker
       outside the 18 rules that stock blocks break; LVS traced the GDS to the cells' pins.
   * - ir, power
     - PASS: VDD 1.09% (7.63 mV at ``clkbuf_3_4__f_core_local_u_port3``), VSS 0.93% (6.53 mV),
       against 2%; 159.1 mW on the workload at TT, each ``rob_port`` counted with the 6.588 mW
       of its own run.
   * - others
     - PASS: lock, size, structure, design, equiv, bench, coverage, placement, gatesim, mutants,
       rtl, crossings, grid, macros, parasitics, corners, exceptions, constrained, sdc (38 of
       38), goals.

The hold misses at ``u_port5``'s pins and the flat misses below follow the partitions' clock
pins, which the second round's clock buffers made 85 to 128 ps later than after the first
round (above); that reading rests on the probe's arrivals and was not tried on a layout. The
slew misses are not traced: 14 of the stage report's 37 worst drivers are hold buffers of the
second round.

Flat checks of both levels
--------------------------

``make check-flat-timing`` and ``make check-clock-tree`` with ``CHECK_TOP=build/lubina_rob_v3
CHECK_PORT=build/rob_port_next CHECK_FINAL=1`` at commit 541d78d (1,015 s and 6.0 GB, and 583 s
and 6.1 GB), each boundary net's parasitics joined at the partition pin:

- flat timing, FAIL on 4 items: func setup -243.2 ps at SS (total -29,695.5 ps); func hold
  +17.2 ps at SS and -36.2 ps at FF (total -17,559.2 ps, worst ``u_xbar.ret_data[598]_reg``
  into ``u_port5/u_pack.beat_out[407]_reg``, launched at 343.5 ps and captured at 538.3 ps);
  shift hold -4.0 ps at SS and -61.8 ps at FF (worst ``p1_rx_b_rst_n`` into
  ``u_port1/u_rx_b_reset_to_core.stage1_reg``); setup in shift and constraint coverage pass;
- clock tree, FAIL on 2 items: core_clk insertion 755.0 ps and skew 218.7 ps at SS, 550.7 ps
  and 190.2 ps at FF, against 600 and 100 ps; the 16 receive trees pass (206.7 to 219.4 ps,
  skew 64.0 and 66.6 ps at SS).

The next layout
---------------

Build folder ``build/lubina_rob_v4``, the same RTL and flow, on the partition's views as make
now writes them (each clock on its first port only), by the command above with
``TOP=build/lubina_rob_v4`` and ``lubina_rob-global-route``, at commit 541d78d:

- ``place_view_fix``: the same figures as ``place_scan_clock``, since placement times with ideal
  clocks.
- ``cts_view_fix``: setup -18.9 ps at SS and hold -14.7 ps at FF on the stage's estimate
  (``cts_scan_clock``: -70.7 ps of hold), 86,497 cells.
- ``global_route_view_fix``: no overflow, 2,275,882 um; setup -217.7 ps at SS (TNS
  -12,932.1 ps) and hold -41.3 ps at FF (``global_route_scan_clock``: -250.2 ps, -18,910.9 ps
  and -37.3 ps); partition pins 434.5 to 446.5 ps at SS. The worst path is
  ``u_arbiter.stage_valid[0]_reg`` into ``u_fabric.ring[90]_reg``, launched at 607.6 ps and
  captured at 488.8 ps, with 77.4 ps of setup time at the flop behind an AO221x1 with 58.1 ps of
  wire.

Its detailed routing and ECO rounds, with the clock buffer fix of commit a26151b, are still to
run.
