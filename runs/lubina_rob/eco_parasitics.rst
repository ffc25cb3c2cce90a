Top ECO on misread parasitics
=============================

This record covers the partial sign-off run on ``final_local_roots`` (flow of commit c378bd8),
the cause that it and a probe found in the ECO stage, and the top's rebuild from synthesis with
the fix and the partition's clustering below the local roots (runs ``*_clusters``, RTL of
commit 40e735f on the partition's views of ``route_groups``).

Sign-off on final_local_roots
-----------------------------

``signoff run signoff/lubina_rob.toml --only routing,antenna,placement,macros,grid,lvs,
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,levels`` at ``-j 6``
(folder ``build/signoff/lubina_rob_layout``). It was stopped after 70 minutes, before the
routing, LVS, macro, clock, constraint and level checks had ended, to free the memory for the
next detailed route. What it gave::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 266 s
    PASS  grid         7 of 7 items passed, 1749 s
    PASS  parasitics   3 of 3 items passed, 2597 s
    OPEN  electrical   1 of 13 items passed, 2597 s
          fail slew/func/SS: 175 pins over; worst hold19298/Y 0.7043 ns (at most 0.32),
               scan_out[32] 0.5497 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst hold19298/Y 30.07 fF (at most 23.04)
    OPEN  slack        28 of 36 items passed, 2599 s
          fail setup/func/SS: -0.14603 ns (at least 0), u_arbiter.pairs[0].merge_ready[0]_reg/QN
               to u_fabric.ring[582]_reg/D; 125 of 35822 endpoints miss, by 5.611 ns in all
          fail output_setup/func/SS: -0.079335 ns (at least 0), u_port0/scan_out[2] to
               scan_out[2]; 16 of 2342 endpoints miss, by 0.6617 ns in all
          fail hold/func/FF: -0.026134 ns (at least 0), u_store.slices[0].entries[3].word[12]_reg/QN
               to u_store.slices[0].u_bank_low.u_macro/wd_in[12]; 112 of 35794 endpoints miss
          fail hold/shift/FF: -0.029234 ns (at least 0), fab_rsp_data[49] to
               u_fabric.input_word[50]_reg/D; 113 of 34761 endpoints miss
    PASS  corners      11 of 11 items passed, 2599 s

Hold also missed by 0.4 ps at SS and by 5.7 ps (func) and 10.1 ps (shift) at TT, on one or two
endpoints each. Sign-off's figures equal the final stage's (setup -146.0 ps, hold -26.1 ps, 175
against 176 slew pins).

Cause
-----

The ECO stage had repaired to setup -93.1 ps and hold +5.0 ps on its own extraction of the
routes, so the 53 ps of setup and 31 ps of hold lost by the final stage were not the reroute's.
Its report of the extracted routes put the launching clock of the worst path at 361.2 ps,
where global routing and the final stage had about 540 to 600 ps. Reading the parasitics back
printed a thousand warnings of this kind and then stopped printing them::

    [WARNING STA-1652] .../route_0.spef line 251905, pin fanout_tree_70920_25:272 not found.

A net that bears an instance's name takes that instance's pins for its nodes. The final stage
renames such nets before its extraction, the ECO stage did not. On ``route_local_roots`` they
are 773 nets: 53 clock nets (19 of the trunk, the 8 local roots, the 8 taps and 18 memory
clock nets) and 720 nets of fanout trees. A probe extracted ``route.odb`` twice, once as the ECO
did and once with the nets renamed:

.. list-table::
   :header-rows: 1

   * - extraction of route_local_roots
     - STA-1652 warnings
     - launch clock at u_arbiter.pairs[1].merge_ready[0]_reg
     - capture clock at u_fabric.ring[373]_reg
     - setup WNS at SS
   * - as the ECO stage read it
     - 1,000 (then no more printed)
     - 361.2 ps
     - 278.5 ps
     - -243.7 ps
   * - nets renamed first
     - 0
     - 594.4 ps
     - 472.2 ps
     - -277.9 ps

So the ECO repaired setup and hold against a clock tree without most of its wire, hold at the
memories against a wrong clock arrival at their pins, and slew on fanout trees whose wires it
did not see. The sign-off run's worst hold misses (a store register into a memory's ``wd_in``,
a fabric input into its register) and most of its slew misses (fanout trees into the memories'
write data) are of those kinds.

Fixes
-----

* The ECO stage renames every net that bears an instance's name right after it reads the
  routes by name, before its extraction (commit b72db2a).
* The ECO stage repairs slew and capacitance once more after the timing repair and hold after
  that, since a hold buffer of ``final_local_roots`` drove 30.1 fF at 704 ps (commit 950e01e).

Rebuild with the fix
--------------------

The top was rebuilt from synthesis with the flow of commit 950e01e, which also takes the
partition's clustering below the local roots into the tree stage (30 sinks within 15 um, the
gates as macros of 10), on the partition's final views of ``route_groups``. Placement equals
``place_session_bits``. From the stage logs (``build/lubina_rob/logs``)::

    cts: balance pass 4, 5 delay buffers at 5 cells, every sink 564.3 to 657.6 ps
    global_route: every core_clk sink 377.8 to 623.8 ps before the balance
    global_route: balance pass 3, 1 delay buffers at 1 cells, every sink 526.7 to 619.6 ps
    Total         25120379       3605371           14.35%             0 /  0 /  0
    route: 0 violations left
    eco: 773 nets renamed apart from instances
    eco_input: setup_wns_ss_ps -241.6
    eco_input: hold_wns_ff_ps -38.2
    eco: 2263 cells new, resized or moved, 4627 nets to route again
    eco: 0 violations left

The ECO stage's repairs, in order (``repair_design``, hold, setup, ``repair_design``, hold)::

    final |     +0.1% |     500 |     972 |           970 |         0
    final |       0 |     582 |            0 |    +0.0% |   5.025 |   0.000 | u_store.slices[2].u_bank_high.u_macro/wd_in[104]
    final |       0 |     210 |        0 |      0 |     3 |    +0.0% |  -84.196 |    -2364.1 |     -752.4 |     16 | scan_out[15]
    final |     +0.0% |       0 |       0 |           108 |         0
    final |       0 |      55 |            0 |    +0.0% |   5.025 |   0.000 | u_store.slices[2].u_bank_high.u_macro/wd_in[104]

.. list-table::
   :header-rows: 1

   * - figure
     - final_local_roots
     - final_clusters
   * - every core_clk sink at global routing, SS
     - 541.7 to 635.2 ps
     - 526.7 to 619.6 ps
   * - partition pins at global routing, SS and FF
     - 423.5 to 452.0 ps, 294.9 to 315.3 ps
     - 403.2 to 429.6 ps, 282.3 to 301.7 ps
   * - setup and hold at global routing
     - -225.1 ps, -24.9 ps
     - -145.3 ps, -32.7 ps
   * - ECO input on the extracted routes
     - -243.7 ps, -23.5 ps (parasitics misread)
     - -241.6 ps, -38.2 ps
   * - ECO's own estimate after the repair
     - -93.1 ps, +5.0 ps
     - -84.2 ps, +5.0 ps
   * - final stage, setup at SS (TNS)
     - -146.0 ps (-6,271.1 ps)
     - -122.6 ps (-3,552.7 ps)
   * - final stage, hold at FF
     - -26.1 ps
     - -17.6 ps
   * - pins over the slew limit at SS
     - 176
     - 118
   * - flat core_clk at SS: insertion, skew
     - 614.2 ps, 90.9 ps
     - 607.0 ps, 99.4 ps
   * - flat core_clk at FF: insertion, skew
     - 456.6 ps, 96.4 ps
     - 451.9 ps, 114.3 ps
   * - detailed router, routing and ECO
     - 0 and 0
     - 0 and 0

The flat figures are ``checks/clock_tree.py`` on the final netlists and parasitics of both
levels (``make check-clock-tree CHECK_FINAL=1``). With the parasitics read right,
``final_clusters`` still loses 38 ps of setup and 23 ps of hold between the ECO's estimate and
the final stage. Its worst paths now part on the clock: the setup path launches
at 576.8 ps and captures at 448.7 ps, the hold path launches at 324.4 ps and captures at
424.2 ps. The ECO routes every wire again from the guides, the clock nets too, so the clock
arrivals that it repaired against move. The next change is to keep the clock nets' wires
through that reroute and to repair once more on the rerouted database.

Sign-off on final_clusters
--------------------------

``signoff run signoff/lubina_rob.toml --only parasitics,corners,slack,electrical,clocks,routing,
sdc,constrained,exceptions`` at ``-j 6`` (folder ``build/signoff/lubina_rob_clusters``), no
sign-off verdict by design. Its timing agrees with the final stage::

    OPEN  electrical   7 of 13 items passed, 2474 s
          fail slew/func/SS: 118 pins over; worst _104155_/A2 0.5423 ns (at most 0.32)
          fail slew/func/TT: 41 pins over; worst _104155_/A2 0.4831 ns (at most 0.32)
          fail slew/func/FF: 37 pins over; worst _105487_/A 0.4573 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2474 s
    OPEN  slack        28 of 36 items passed, 2476 s
          fail setup/func/SS: -0.12259 ns (at least 0), u_arbiter.stage_valid[0]_reg/QN to
               u_fabric.ring[582]_reg/D; 101 of 35822 endpoints miss, by 2.802 ns in all
          fail output_setup/func/SS: -0.084768 ns (at least 0), u_port3/scan_out[3] to
               scan_out[15]; 16 of 2342 endpoints miss, by 0.7519 ns in all
          fail hold/func/FF: -0.01759 ns (at least 0), u_apb_regs.response[5]_reg/QN to
               u_retire.streams[0].u_window.bucket[19]_reg/SI; 13 of 35794 endpoints miss,
               by 0.05602 ns in all
    PASS  corners      11 of 11 items passed, 2476 s

Shift mode reads the same slew and hold figures. Hold misses at TT by 11.3 ps (2 endpoints) and
at SS by 0.03 ps (1 endpoint). Against ``final_local_roots`` the hold misses fell from 112 to 13
endpoints at FF and from 113 to 13 in shift mode, capacitance now passes, and the setup misses
fell from 125 endpoints (5.611 ns in all) to 101 (2.802 ns).

The routing, clock, constraint and exception checks had not ended when the run was stopped at
the end of the working session. The routing check's first strip (x up to 130.5 um) and its
recheck listed spacing and end-of-line markers on three nets that the detailed router's own
count of 0 did not show::

    violation type: Metal Spacing
        srcs: net:_010928_
        bbox = (120.0110, 97.9560) - (120.0190, 97.9740) on Layer M2
    violation type: Lef58SpacingEndOfLine
        srcs: net:_009436_
        bbox = (210.8450, 122.9760) - (210.8770, 123.0000) on Layer M4
    violation type: Metal Spacing
        srcs: net:_010837_
        bbox = (242.6270, 97.9560) - (242.6350, 97.9740) on Layer M2

The two M2 markers lie at the same height in the channels east of ``u_port0`` and west of
``u_port2``; their cause is not yet traced.
