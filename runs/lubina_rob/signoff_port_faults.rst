Top sign-off on final_port_faults, and flat timing with joined parasitics
=========================================================================

This record covers the top's whole ``signoff`` run on ``final_port_faults`` (the second pass of
the layout run for the RTL of commit 7d8f8b2, build folder ``build/lubina_rob_next``, on the
views and GDS of the partition's ``route_port_faults``), the project's flat checks of both
levels on the same databases, and what the run changed in the flow for the next layout.

Whole sign-off run
------------------

Command, from the project's root at commit 2106903, with ``build/lubina_rob`` a link to the
second pass's build folder::

    signoff run signoff/lubina_rob.toml -D partition_views=build/rob_port/final_views -j 8 \
      --record --out build/signoff/lubina_rob

It took 11,125 s (3.1 hours), and its own processes peaked at 38.7 GB, in the DRC and routing
checks. A partition route beside it (16 GB) was stopped by the kernel for memory three times.
The tool's verdict::

    SIGNOFF FAIL lubina_rob (not signed off): 23 passed; failed: structure, ir, levels, record;
      open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Checks that did not pass, and the figures of the others that the plan names
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - structure
     - FAIL, 6 of 7: ``apb_paddr[0]`` and ``apb_paddr[1]`` are unread inputs not listed under
       ``[[allow]]``. The interface ignores those bits and the RTL of commit 7d8f8b2 no longer
       decodes them; they are listed from commit 465f413, and ``signoff --only structure``
       then passes (7 of 7).
   * - ir
     - FAIL only on its pending row, which no miss sits under any more, and the row is
       removed: VDD 1.05% (7.33 mV at ``clkbuf_3_4__f_core_local_u_port3``), VSS 0.92%
       (6.47 mV), against 2%, at 106.3 mW. ``final_clusters`` read VSS 2.02% on the rail under
       the memories' keep-out, which the power grid of commit 378acef now feeds.
   * - levels
     - FAIL: the partition's own report says FAIL (``route_port_faults``, on power and ir).
       Pending row ``lubina_rob:levels``.
   * - record
     - FAIL only on its pending row, removed; the run wrote its 16 figures to
       ``runs/signoff.csv``.
   * - slack
     - OPEN, 33 of 36: setup -150.1 ps at SS in func, 25 of 35,803 endpoints, 0.709 ns in all
       (``u_free.slot_valid[5]_reg`` into ``u_arbiter.ing_ready[6]_reg``); hold -4.0 ps at FF
       in func and in shift, 3 endpoints (``u_port3/sts_rx_count[14]`` into
       ``u_apb_regs.near_rx_count[62]_reg``). The scan outputs pass in func, +52.3 ps
       (``u_port2/scan_out[2]`` to ``scan_out[10]``), where ``final_clusters`` missed by
       84.8 ps.
   * - clocks
     - OPEN, 11 of 13: the port skew of core_clk passes, 19.1 ps at SS and 12.7 ps at TT
       against 62.5 ps; one of 14,946 register clock pins is over the 60 ps slew limit at TT in
       both modes, ``u_retire.streams[6].u_window.list_head_done_reg/CLK`` at 61.9 ps
       (``final_clusters``: 15 pins, worst 151.95 ps).
   * - electrical
     - OPEN, 6 of 13: 75 pins over the slew limit at SS, 28 at TT, 23 at FF in both modes
       (worst ``_114367_/SE`` 534.1 ps against 320); ``port_buffers``: ``scan_out[33]`` is
       joined straight to the output of its chain's last flop, which also feeds two gates.
       Capacitance passes.
   * - routing, drc, lvs
     - PASS: 0 opens, shorts and rule violations over 96,918 signal nets (the router's M2
       marker at ``u_store.slices[2].u_bank_high`` is not among them), 2,071,741 um of wire;
       the deck ran on 505 of the die's 2,525 windows, as the tool draws them, with no marker
       outside the 17 rules that stock blocks break; LVS traced the GDS to the cells' pins.
   * - others
     - PASS: lock, size, design, equiv, bench, coverage, gatesim, rtl, grid, mutants (the
       five survivors that the specification lists), placement, power, parasitics, corners,
       crossings, macros, exceptions, constrained, sdc (38 of 38), goals.

Why the setup misses
--------------------

A probe (OpenROAD on ``final.odb`` and ``final.spef``, SS, func) expanded the worst path's
clocks. ``u_free.slot_valid[5]_reg`` hangs on the local root beside ``u_port3`` and
``u_arbiter.ing_ready[6]_reg`` on the one beside ``u_port6``; their clock paths part after
``core_trunk_1``, 125 ps from the port, so some 480 ps of each is not common and carries the
5% derates (the launch at 605.9 ps late, the capture at 471.0 ps early, 24.3 ps of
reconvergence credit). The data path itself takes 1,213 ps across the band, with about 300 ps
of it in wires and the second ECO round's BUFx2 repeaters. The top's setup is the same figure
in the final stage, in sign-off and flat.

Flat timing of both levels
--------------------------

The flat check read each level's SPEF side by side (``read_spef -path`` on each instance). A
probe listed its annotation: 8,741 drivers had parasitics on one level's part of their net
only. On a partition output into the top (``ing_hdr[336]``, from ``u_port5`` into
``u_arbiter.pairs[2].hdr[16]_reg``) the net read 0.4 fF and the top's AO21 12.5 ps, against
23.9 fF and 55.6 ps with the top's wires, and the check reported that path as the worst hold
at FF, -34.7 ps. ``checks/spef_stitch.py`` now writes one SPEF of the flat design in which
each net across a partition pin joins its two parts at the pin (123 s and 0.65 GB here, 8,752
pins joined, 1.28 GB written), and the flat session fails on any driver whose net reaches
another pin without parasitics. On the same databases (``make check-flat-timing
CHECK_TOP=build/lubina_rob_next CHECK_FINAL=1`` at commit 1026720) it reads 0 partly
annotated drivers and::

    FAIL  func ss setup: worst -150.1 ps, total -823.9 ps
    pass  func ss hold: worst 21.9 ps, total 0.0 ps
    pass  func ff setup: worst 185.5 ps, total 0.0 ps
    FAIL  func ff hold: worst -9.8 ps, total -30.9 ps
    pass  shift ss setup: worst 3505.6 ps, total 0.0 ps
    pass  shift ss hold: worst 21.9 ps, total 0.0 ps
    pass  shift ff setup: worst 3968.0 ps, total 0.0 ps
    FAIL  shift ff hold: worst -9.8 ps, total -36.9 ps

with every constrained item passing. The four worst hold paths run from ``u_port3``'s status
counters (``accepted_count[15:11]``) through the partition's output buffers straight into
``u_apb_regs.near_rx_count[63:59]``; sign-off, on the partition's timing model, reads the same
path at -4.0 ps.

Changes for the next layout
---------------------------

- The partition's func constraints start core_clk at both clock pins (commit c00c225), which
  the partition's power check needs, since the top drives its ``scan_clk`` pin from the tap of
  its ``core_clk`` pin. The partition is laid out again with it (``build/rob_port_next``), and
  the top after it.
- The top's global placement gives each of its chain output ports a buffer at the pin
  (commit 3a253ae), for the ``port_buffers`` item above.

Next layout of the top
----------------------

The top's layout on the views of the partition's ``route_scan_clock`` is recorded in
``runs/lubina_rob/scan_clock.rst``.
