Top on the views of route_scan_clock
====================================

This record covers the top's layout on the final views and GDS of the partition's
``route_scan_clock`` (``runs/rob_port/route_scan_clock.rst``), build folder
``build/lubina_rob_v3``, on the RTL of commit 7d8f8b2 with the flow of commit 3a253ae through
detailed routing and of commit 8ec338f for the ECO rounds. The partition's layout gives SIGNOFF
PASS. Command, from the project's root::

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
- Second round, routing: with the wires of the nets on changed cells and of the nets over them
  taken out, the detailed router stood at 29,800 violations after its first round and 1,486
  after its second, and stopped 3 minutes into its third with DRT-1231, no access point at
  ``u_free.free_map[211]_reg/SI``, 69 minutes into the stage (``logs/eco.log``). No
  ``eco.odb`` was written, so this layout has no final database yet. From commit 1770039 the
  second round routes every net again from its guides, as the first round does; the stage has
  not been run since.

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
