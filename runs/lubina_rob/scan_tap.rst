Scan clock on the core trunk's taps
===================================

In shift each partition clocks its receive registers from its ``scan_clk`` pin and its core
registers from its ``core_clk`` pin, and the Gray pointers, the buffer entries, the overflow
flags and the ends of the receive chains cross between the two. The partition's shift
constraints had one ideal clock on both pins, and its shift hold of +0.19 ps
(``route_chain_ends``, ``u_buffer_a.read_gray[2]_reg`` into its synchronizer) held only if
the pins switched together. At the top the ``scan_clk`` pins took the scan clock straight
from the port while the ``core_clk`` pins took it through the core mux and trunk, and the
last flat run of both levels (``route_rebuild``) read shift hold -313.9 ps at SS and
-309.9 ps at FF. The top's own shift timing reads the partitions' timing models, which are
written from their func constraints and have no arcs from ``scan_clk``, so it could not see
these paths.

Change
------

The top now connects each partition's ``scan_clk`` pin to the muxed core clock, and the
clock tree stage hangs it on the tap of the partition's ``core_clk`` pin. Every balance delay
in front of a ``core_clk`` pin takes the ``scan_clk`` pin along, and the balance counts only
the ``core_clk`` pin as a sink. The partition's shift constraints give its ``scan_clk`` port
a source latency of 0 ps early and 50 ps late, so the crossings between the two pins are
timed over that window while paths within one pin's domains share it.

Runs
----

``cts_scan_tap_probe`` took the top of commit 1070084 with the new wiring (build folder
``build/lubina_rob_probe``, views from the partition's shift-mode database with the window)
through placement and the tree stage. Its first tree stage diverged::

    cts: every core_clk sink 401.4 to 668.0 ps before the balance
    cts: balance pass 1, 59 delay buffers at 28 cells, every sink 543.4 to 714.8 ps
    cts: balance pass 2, 29 delay buffers at 13 cells, every sink 600.7 to 772.0 ps
    cts: balance pass 3, 36 delay buffers at 14 cells, every sink 659.2 to 830.6 ps
    cts: balance pass 4, 41 delay buffers at 17 cells, every sink 717.4 to 888.7 ps

The latest register, ``u_retire.link_write_data[5]_reg``, sat behind 12 delay buffers in
front of ``clkbuf_2_3__f_core_local_u_port4_regs``, a cell that the planner never chose (its
range ended at the window's end in every pass, read by a probe of the planner). The delay
chain of this change had built its load list with ``list``, which escapes the brackets of a
register's name before ``get_pins`` reads it. With the list made of the pins that ``get_pins``
finds for the load, and the partition's ``scan_clk`` pin added, the same placement gives::

    cts: balance pass 1, 59 delay buffers at 28 cells, every sink 557.1 to 671.4 ps
    cts: balance pass 2, 2 delay buffers at 2 cells, every sink 582.6 to 672.5 ps

The offset of each ``scan_clk`` pin from its ``core_clk`` pin on the stage's estimate of the
wires (``cts_partition_clocks.txt``, first stage run)::

    u_port0 ss pin 636.1 registers 775.6 to 804.3 scan_clk pin +31.2
    u_port3 ff pin 395.1 registers 488.9 to 509.7 scan_clk pin +28.9
    u_port6 ss pin 622.0 registers 761.4 to 790.1 scan_clk pin +31.9

Over all eight partitions the offset is +28.6 to +31.9 ps at SS and FF, inside the window.

The window costs the partition hold buffers on its receive inputs, whose capture clock it
makes later. On the same clock tree database the shift hold stage inserted 601 buffers with
the old constraints and 1,444 with a window of 60 ps, and the worst func setup slack from a
receive data pin fell from 350.8 to 105.7 ps at SS. The window was set to 50 ps on that
reading. No flat run of both levels has been made on a database with the change yet.

Review
------

A review of the change (doc/design_review.rst, Review of the shift clocking) found that
sign-off refuses a source latency on a port: an early sign-off of the partition's placement
failed its sdc check in shift (22 of 23 items), and passed with the constraints of the commit
before. The shift constraints now give each pin a clock of its own, ``scan_clk`` on
``core_clk`` and ``scan_clk_rx`` on ``scan_clk``, with the window as the source latency of
``scan_clk_rx``; a three-flop probe of the review kept the 50 ps on the crossings and
-50.4 ps of reconvergence credit within ``scan_clk_rx``. The partition of this pass
(``route_port_faults``) was laid out with the first form and judged by sign-off with the
second, which times the same window.

The review also measured, on the probe's database, that a plain delay buffer of the balance
in front of a partition drives some 20 fF more wire to the ``scan_clk`` pin, adding 87 ps
with a 218 ps edge at SS, and that it raises the offset to 34 to 38 ps; and that the
constraints' BUFx4 driving cells make the ``core_clk`` port about 12 ps later than
``scan_clk`` at FF, where the top drives both from one net, so the window covers about 38 ps
of offset at the pins. The balance now drives a pair with a BUFx4f cell, and the ECO's clock
slew buffer takes a partition's ``scan_clk`` pin along with its ``core_clk`` pin.

First pass of the layout run
----------------------------

The partition (``route_port_faults_1``) and the top (``place_port_faults_1`` to
``global_route_port_faults_1``) were laid out on the RTL of commit 7d8f8b2 with the first form
of the window, before the review. The top's tree stage read the pins 29.5 to 32.2 ps apart at
SS and FF, and its global routing stage, on the routes, 12.4 to 16.2 ps
(``global_route_partition_clocks.txt``)::

    u_port0 ss pin 435.0 registers 576.4 to 610.4 scan_clk pin +15.9
    u_port3 ff pin 312.0 registers 405.8 to 432.3 scan_clk pin +12.4
    u_port4 ss pin 428.4 registers 569.7 to 603.8 scan_clk pin +16.2

The partition pins came 12.6 ps apart at SS (424.9 to 437.5 ps) and every sink within 565.9
to 658.5 ps. Its detailed routing was stopped at its start, since the review changed the
constraints and the balance, and both levels were started again (``route_port_faults`` and
the runs ``*_port_faults`` of the top).

Second pass
-----------

With the constraints and balance of commit a8480eb the partition was laid out again
(``route_port_faults``) and the top built from synthesis on its tree views, in the build folder
``build/lubina_rob_next`` (``place_port_faults`` to ``global_route_port_faults``). Placement
read the same -6.5 ps, the tree stage -32.3 ps with hold +0.6 ps, and global routing, with no
overflow, every sink within 564.1 to 655.8 ps at SS, the partition pins 13.4 ps apart at SS
(422.9 to 436.3 ps) and 10.0 ps at FF, and setup -184.7 ps at SS before the ECO's repair. Each
``scan_clk`` pin is 12.8 to 16.2 ps behind its ``core_clk`` pin on the routes::

    u_port2 ff pin 310.6 registers 404.4 to 430.9 scan_clk pin +12.8
    u_port3 ss pin 423.2 registers 564.6 to 598.6 scan_clk pin +16.2

Routing and ECO rounds of the second pass
-----------------------------------------

``make TOP=build/lubina_rob_next PARTITION_VIEWS=build/lubina_rob_next/partition_views
TOP_ROUTE_THREADS=12 lubina_rob-gds`` went on from ``global_route_port_faults``:

- ``route_port_faults``: the detailed router at twelve threads ended with 0 violations after
  its 0th to 3rd rounds (32,956, 3,781, 2,033, 48 violations, then 4, 3, 3, 0 in the rounds
  that follow), in 75 minutes and 33.9 GB; 2,058,249 um of wire. On the extracted routes,
  before the ECO's repair (``eco_input.txt``): setup -276.8 ps at SS (TNS -79,050.8 ps), hold
  -23.9 ps at FF, 88,349 cells. The worst path runs from ``u_arbiter.stage_valid[0]_reg``,
  clocked at 622.6 ps, through three BUFx2 synthesis buffers and six wire repeaters to
  ``u_fabric.ring[150]_reg``, clocked at 483.9 ps: the path of the global routing stage's
  worst, 138.7 ps of clock skew and about 350 ps of wire.
- ``eco_first_port_faults``: 987 slew buffers, 364 hold buffers and 200 resized cells; the
  repair's own estimate ended at setup -61.1 ps (``u_port3/tx_ready``, 8 endpoints), hold
  +5.0 ps. 1,967 cells new, resized or moved; the wires of 92,451 nets were routed again from
  their guides, 0 violations after 7 rounds, in 91 minutes and 40.0 GB.
- ``eco_port_faults`` (second round), on the first round's extraction
  (``eco_second_input.txt``): setup -290.1 ps at SS (TNS -14,069.9 ps, against -79,050.8 ps
  before the first round), hold -16.3 ps at FF, 89,700 cells. The worst path,
  ``u_free.slot_valid[5]_reg`` into ``u_arbiter.ing_ready[6]_reg``, crosses two BUFx2
  repeaters that the first round added, each driving about 130 ps of routed wire, which that
  round had judged as bare pin loads. The round gave 18 register clock pins over 70 ps at SS
  a clock buffer each (eight of them the partition pin pairs, the ``scan_clk`` pin taken
  along), 106 slew buffers, 67 hold buffers and 115 resized cells (its estimate: setup
  -58.4 ps at ``u_port3/tx_ready``, hold +5.1 ps), and routed 628 nets on 281 cells and 697
  nets over them again. Its first detailed routing run stood at one violation from its 7th to
  its 19th round (51 minutes); the stage took the wires of the 14 nets at the marker out and
  routed again.
  Its second run ended at one violation too, at the same place: an M2 spacing marker between
  ``net20083`` and the obstruction of ``u_store.slices[2].u_bank_high.u_macro`` at (592.14,
  233.39) um (``eco_second_drc.rpt-retry1``), and so did its third, after which the stage
  saved its database with that marker (8,607 s in all, 38.7 GB). The marker stays open: the
  stage's retries take only the nets at a marker out, and this one lies against the memory's
  obstruction. ``net20083`` is the output of ``wire20086``, a BUFx3 repeater that the second
  round's slew repair placed at (581.96, 238.95) um, beside ``u_bank_high``, to drive
  ``wd_in[89]`` of ``u_store.slices[2].u_bank_low.u_macro``; its wire passes the upper
  memory's obstruction on M2 on the way down (read from ``eco.odb``).

- ``final_port_faults``, the final stage on the extracted routes (``final.txt``): setup
  -150.1 ps at SS (TNS -927.3 ps), hold +1.2 ps at FF, 89,892 cells, 119,402.6 um2, 49.7%
  utilization, 2.9% SLVT. The worst path is the second round's input worst,
  ``u_free.slot_valid[5]_reg`` into ``u_arbiter.ing_ready[6]_reg``, launched at 605.9 ps and
  captured at 471.0 ps. The stage's slew report lists 74 pins over the limit at SS, worst
  ``_114367_/SE`` at 534.1 ps against 320 ps (``final_electrical.txt``). Against the last
  complete top (``final_clusters``: -122.6 ps, TNS -3,552.7 ps, hold -17.6 ps, 118 slew
  pins), setup is 27.5 ps worse at its worst and TNS a quarter, and hold passes.

- The GDS was streamed from the final DEF with the partition's GDS merged (46 s, no orphan
  cells; the memories' cells empty, as the kit has no layout for them). The layout picture
  ``final_port_faults_layout.png`` was drawn from the final database.

Not run on this pass by this record: the flat timing of both levels (and with it the shift hold between each partition's two clock pins) and the
top's sign-off.

