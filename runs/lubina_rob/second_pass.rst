Second pass of the top
======================

The build folders of the first pass were lost with their machine, so both levels were built
again from synthesis on a new machine, on the RTL of the freeze (commit 96cf565) and the flow
of commit 0d68f8f:

- The partition through ``make rob_port-handoff`` (four threads a stage, eight in detailed
  routing). It repeated ``route_third`` figure for figure (see that record).
- The top through ``make PARTITION_VIEWS=build/lubina_rob/partition_views
  lubina_rob-partition-views`` and then ``ROUTE_THREADS=12 lubina_rob-route`` with the same
  views: the partition's views with its clock tree from its shift-mode database, one corner a
  session, as in the first pass. The routed views of the partition came an hour later. Their
  abstract is the same file; at SS their clock tree paths behind ``core_clk`` are 135.0 to
  195.6 ps, against 143.9 to 200.0 ps in the shift-mode views (93.2 to 135.3 ps and 97.3 to
  136.3 ps at FF).

Unlike the first pass, detailed routing runs to the router's own end (no
``ROUTE_ITERATIONS``).

Placement, clock tree and global routing
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, TNS at SS
     - Hold at FF
     - Cells
     - Notes
   * - ``place_rebuild``
     - -5.4 ps, -30.1 ps
     - +1.4 ps
     - 81,276
     - ideal clocks; the figures of ``place_second_pass``, which read the routed views
   * - ``cts_rebuild``
     - -146.0 ps, -2,470.3 ps
     - -19.3 ps
     - 92,308
     - every core_clk sink 573.2 to 675.7 ps on the stage's M5 estimate after four balance
       passes (321 delay buffers); partition pins 449.0 to 453.5 ps at SS, 317.7 to 320.1 ps
       at FF
   * - ``global_route_rebuild``
     - -276.1 ps, -114,914.7 ps
     - -113.1 ps
     - 93,591
     - after the shift-mode hold repair (1,283 cells more); no overflow, 2,264,028 um; core_clk over the top's
       registers 544.1 to 780.1 ps at SS (mean 658.7 ps), 362.6 to 537.9 ps at FF (mean
       433.1 ps)

Stage times at four threads: synthesis 20 s, floorplan 72 s, global placement 6.3 minutes,
placement 14.1 minutes, clock tree 17.8 minutes, global routing 11.8 minutes.

Where the routes leave the tree's estimate
------------------------------------------

On the parasitics of the global routes, the partitions' clock pins are much later than the
tree stage estimated, and by nearly as much at FF as at SS (the latest arrival, with the late
derate, as the stage reports it):

.. list-table::
   :header-rows: 1

   * - Pin
     - Tree estimate, SS
     - Global routes, SS
     - Tree estimate, FF
     - Global routes, FF
   * - ``u_port0/core_clk``
     - 449.2 ps
     - 544.1 ps
     - 318.4 ps
     - 401.6 ps
   * - ``u_port3/core_clk``
     - 449.2 ps
     - 613.1 ps
     - 318.5 ps
     - 471.3 ps
   * - ``u_port6/core_clk``
     - 448.5 ps
     - 570.4 ps
     - 317.7 ps
     - 427.2 ps
   * - all eight
     - 448.5 to 450.9 ps
     - 544.1 to 613.1 ps
     - 317.7 to 320.1 ps
     - 401.6 to 471.3 ps

Read from the routes (``report_dcalc`` and the nets' wire capacitance, placement estimate
against global routes, over all 2,586 clock nets):

- The trunk's 28 nets carry 1.48 times the wire capacitance of the estimate (450.7 fF against
  304.6 fF; ``core_trunk_4`` 41.2 fF against 20.1 fF), the register trees' leaf nets 1.16
  times. The router takes the trunk's hops over M4 and M5 with turns through M2, M3 and M6
  (``core_trunk_4`` has guides on all of M1 to M7), though M5 and M7 are 8.9% and 0.9% used.
- Each trunk hop is then led by its wire: the input of ``core_tap_u_port3`` sees an edge of
  about 200 ps at both corners, and the hop into it takes 80.5 ps at SS (early) and 88.4 ps at FF
  (late), about 84 ps at both corners before the 5% derates. A wire's delay does not scale with the cells' corner, so the trunk is about as slow at FF as
  at SS, while the register trees, led by their cells, are 1.5 times faster at FF.
- So a partition's pin moves against the top's registers from corner to corner. The inputs
  are timed from the top register nearest the mean clock arrival (``u_fabric.input_word[0]_reg``).
  In the setup check at SS that register's clock comes at 606.1 ps and ``u_port3/core_clk``
  at 500.9 ps (the early arrival, 105.2 ps before it); in the hold check at FF they come at
  342.8 ps and 471.3 ps (the late arrival, 128.5 ps after it). The ports that feed a
  partition straight from a top input have that whole swing in their window: ``p3_tx_ready`` into ``u_port3`` has +6.0 ps of setup at SS and -113.1 ps of hold at
  FF, so no delay on the path can meet both. This is the worst hold path of the stage, and of
  the first pass's routed database too (-130.7 ps).

Probes on the same databases, not kept:

- ``global_route_clock_upper_probe``: every clock net on M6 and M7 (``set_routing_layers
  -clock M6-M7``) from the shift-mode database. The global router was still removing
  overflow in its 15th extra iteration after 20 minutes and was stopped: the leaf nets' via
  stacks down to the registers' pins do not fit. The router has no layer range for a single
  net.
- ``global_route_trunk_35_probe``: the tree stage with a trunk repeater every 35 um instead of
  70 (54 trunk cells), then global routing straight after it. On the stage's estimate the
  partition pins came to 413.8 to 418.8 ps and every sink to 543.8 to 640.5 ps after the
  balance; on the global routes the partition pins read 498.6 to 578.2 ps at SS and 371.7 to
  450.3 ps at FF, 35 to 45 ps earlier than with 70 um hops but with the same spread of about
  80 ps between the eight, and hold -137.4 ps at FF before any shift-mode hold repair. The
  trunk stays led by its wires, since the routes' detours remain.
- ``global_route_repair_probe``: repair on the global routes' parasitics of
  ``global_route_rebuild``, outside any incremental routing. Hold repair took 6 minutes and
  2,808 buffers and left the worst at -113.1 ps (``p3_tx_ready``, RSZ-0064); setup repair then
  took 2.3 minutes from -276.1 to -151.8 ps (322 cells resized, 18 buffers added, 37 taken
  out).

Detailed routing (``route_rebuild``)
------------------------------------

At twelve threads the router ran to its own end in 48 rounds. Its violations after each
round::

    34079, 3587, 1803, 56, 5, 5, 2, 2, ... (2 in each of the last 41 rounds)

The first round took 37.4 minutes and the second 46.8; the router took 1:55:01 in all, the
stage 117.4 minutes (7,045.7 s) with a peak of 33.8 GB. The two violations left are M2
spacing against the abstract of ``u_port5`` at x = 650.58 um, on nets ``net1446`` (y = 96.6)
and ``rx_cause[15]`` (y = 105.9). ``check_antennas`` found no violation. The stage's log was
overwritten afterwards by two runs of make that were stopped at once: the routing stages'
stamps hold the router's thread count, which the partition and the top share
(``ROUTE_THREADS``), so a make of the top at twelve threads also restarts the partition's
routing at eight. The figures above were read from the log before that.

``route_rebuild_layout.png`` is the routed database drawn by ``flow/lubina_rob/picture.tcl``
(``FLOW_STAGE=route``; the make target draws the final database, whose 3.9 million filler
cells needed more memory than the sign-off run beside it left).

Final stage and GDS (``route_rebuild``)
---------------------------------------

``make PARTITION_VIEWS=build/lubina_rob/partition_views PARTITION_GDS=... ROUTE_THREADS=12
lubina_rob-gds`` on the routed database, the partition's GDS from a copy of its own build
folder's. The final stage placed 3,902,341 filler cells. On the extracted parasitics (the
stage's own report): setup -378.7 ps at SS (TNS -204,895.6 ps), hold -121.8 ps at FF,
93,591 cells, 119,651.7 um2, 49.8% of the core, 3.6% SLVT. This database has no repair after
routing; it is the one that the sign-off run below reads.

Repair on the routed database (``eco_probe``)
---------------------------------------------

``flow/lubina_rob/eco.tcl`` on ``route_rebuild``'s routed database, eight threads, in a
folder of its own. It extracts the routes, reads the parasitics at both corners, repairs hold
(margin 5 ps, the hold cells freed) and then setup, legalizes the new and resized cells with
the others locked, takes the wires off every net of a changed cell, routes the whole design
globally again and then calls the detailed router.

- On the extracted parasitics it started from setup -378.4 ps (TNS -202,786.4 ps) and hold
  -119.7 ps at FF on 2,267 endpoints.
- Hold: 595 buffers and 81 resized cells took hold to +5.0 ps at FF (2,580 iterations, about
  8 minutes).
- Setup: its first try crashed (signal 11 in ``rsz::Resizer::stitchTrees``, called from the
  estimate of slews after a buffer removal). With ``-skip_buffer_removal`` it took setup from
  -376.0 ps to -194.4 ps and the failing endpoints' TNS from -202,657.5 ps to -2,751.0 ps,
  with 24 endpoints left (396 cells resized, 2 cloned), the worst ``u_port6/tx_ready``; these
  are the ports that feed a partition straight from a top input (see above).
- 3,260 cells were new, resized or moved and 6,358 nets were routed again. After the new
  global routes the detailed router reported 193,974 violations at 10% of its first round and
  had reached 39 GB; the probe was stopped there, since it was heading for a full reroute
  beside the sign-off run. Routing the whole design globally again moves the guides of nets
  whose wires were kept, so the router had to undo them: the repair is sound, the way back to
  routed wires is not. An incremental global route around the repair keeps the other nets'
  guides, but the first pass's probe of that stalled in the repair for more than 26 minutes.

The project's checks on the final netlists and parasitics of both levels
------------------------------------------------------------------------

Run one by one with the arguments that ``checks/checks.mk`` gives them (the make targets
would have rebuilt the top on the partition's default views):

- ``clock_tree.py``: core_clk over all 93,146 sinks 822.7 ps of insertion and 278.6 ps of
  skew at SS, 617.5 ps and 277.6 ps at FF (fails both limits); the earliest sink a retire
  window register, the latest a register of ``u_port3``. The 16 receive trees pass (199.0 to
  201.9 ps, 13.0 to 13.3 ps of skew at SS; 124.6 to 124.9 ps at FF).
- ``gray_bus_report.py``: all 32 buses of the eight instances pass, worst bit 152.0 ps,
  widest spread 15.3 ps.
- ``flat_timing.py``: func setup -378.7 ps at SS (TNS -214,211.4 ps), func hold -54.5 ps at
  SS and -136.7 ps at FF, shift hold -313.9 ps at SS and -309.9 ps at FF (fails 5 items).
- ``channels_sizes.py``: SLVT 3.6% of the top's cells, 3.9% of the partition's and 3.8% of the
  chip's, partition utilization 59.0% placed, pass. Its first run failed the channels: the
  check knew the fabric pin field between ``u_port3`` and ``u_port4`` (61.13 um) only by its
  placement region, which the global placement stage takes out, so on every later database
  (``shift_hold.odb``, ``route.odb``, ``final.odb``) it counted the field as a channel. The
  check now also finds the field by the ``fab_*`` pins, with a case where the pins mark it
  (passes) and one where neither region nor pins do (fails); on the final database it then
  passes: 16 channels, widest 8.86 um.
- ``floorplan_targets.py`` on the shift-mode database, as in the first pass: 58 items fail
  (keep-outs, the chains through the partitions, the memory count, one memory's pin edge).
  On the final database it also loses the chains' links.
- ``scan_shift.py``: every chain of both levels' final netlists shifts a random pattern over
  7,674 cycles of ``scan_clk`` with no wrong bit (passes).
- ``four_state_reset.py``: no control output unknown over 720 core cycles after all resets
  (passes).

Sign-off
--------

``signoff run signoff/lubina_rob.toml -D partition_views=build/rob_port/final_views -D
partition_gds=build/rob_port/final.gds -j 8 --record`` on ``route_rebuild``'s final database,
with the partition's routed views. A first start of it at ``-j 6`` was ended 16 minutes in by
the operating system, which stopped the sign-off process (18 GB) when the repair probe's
router held 39 GB::

    Out of memory: Killed process 15513 (python3) total-vm:22533588kB, anon-rss:18088756kB

It was started again with nothing else heavy beside it. The checks it had reported when this
record was written::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  bench        31 of 31 items passed, 214 s
    PASS  gatesim      20 of 20 items passed, 496 s
    FAIL  crossings    7 of 8 items passed, 668 s
    PASS  placement    4 of 4 items passed, 682 s
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  grid         7 of 7 items passed, 1061 s
    FAIL  rtl          7 of 8 items passed, 1098 s

- size: 64,773 cells against at most 51,000 (pending).
- structure passes now (in the first pass only with the configuration's corrected entries).
- crossings and rtl: the one failing item of each is that nothing fails under its pending
  row (``nothing fails under the pending row ...: remove the row``). The RTL of the freeze
  has removed both misses of the first pass, and the rows are taken out of the pending list.
  The rtl check proves 52,900 of 52,932 compare points and leaves 32 (the free list's
  ``outstanding`` counters) to 20,000 random cycles.

Later in the same run::

    FAIL  lvs          7 of 8 items passed, 1559 s

- lvs: the layout matches the netlist; the one failing item is again that nothing fails under
  the first pass's pending row (258 shorts there), which is taken out. The memories are taken
  as their LEF pins and the partition as its pins.

Then::

    PASS  macros       15 of 15 items passed, 3292 s
    PASS  parasitics   3 of 3 items passed, 4037 s
    OPEN  electrical   6 of 13 items passed, 4038 s
    OPEN  slack        28 of 36 items passed, 4039 s
    PASS  corners      11 of 11 items passed, 4039 s

(OPEN: every failing item stands under a pending row.)

- electrical: 1,892 pins over the slew limit at SS, 210 at TT and 113 at FF, in both modes.
  The worst are the partitions' ``scan_mode`` pins, 3.79 ns at SS against 0.32 ns:
  ``scan_mode`` is held by case analysis in both modes, and the flow's port buffering and slew
  repair leave such nets alone, so one port drives all eight partitions across the die.
  ``scan_in[33]`` and ``scan_in[34]`` meet logic with no port buffer. The first pass's worst
  (the partitions' ``ret_hdr`` pins on one tie cell) is gone with the RTL of the freeze.
- slack: setup -378.7 ps at SS in func (1,555 of 35,060 endpoints, the arbiter's
  ``pairs[1].last_reg`` into ``u_fabric.ring[655]_reg``), output setup -74.9 ps (18
  ``scan_out`` endpoints in func), hold in func -131.7 ps at FF (2,047 endpoints), -95.3 ps
  at TT and -46.0 ps at SS (``u_xbar.ret_valid[4]_reg`` into ``u_port4/ret_valid``), hold in
  shift -137.8 ps at FF (``scan_in[16]`` into ``u_port4``'s chain). The sign-off times the
  partitions by their Liberty views, not flat.

Then::

    FAIL  drc          3 of 4 items passed, 4742 s
    PASS  power        20 of 20 items passed, 5530 s

- drc: no marker in the 505 of the die's 2,525 windows that the deck ran on (the first pass
  had 113 there); the one failing item is that nothing fails under the first pass's pending
  row, which is taken out. Whether the windows drawn cover the two router violations at
  ``u_port5``'s edge (spacing against the partition's abstract) was not checked.

Then::

    PASS  exceptions   3 of 3 items passed, 7093 s
    OPEN  clocks       10 of 13 items passed, 7093 s
    PASS  constrained  19 of 19 items passed, 7094 s
    PASS  sdc          38 of 38 items passed, 7097 s

- clocks: port skew of core_clk 62.6 ps at SS against 62.5 ps (one of 638 port registers,
  ``u_retire.streams[8].u_window.places[1].place_posted_reg``), and 32 of 14,942 clock pins
  over the 60 ps slew limit at TT in both modes, worst 213.8 ps at
  ``u_apb_regs.near_tx_count[52]_reg/CLK``; the cause was not traced.

Then::

    PASS  ir           2 of 2 items passed, 8313 s

(static, with ideal supplies at the 93 M9 pin shapes of each rail, as in the first pass).

And last::

    FAIL  routing      5 of 6 items passed, 10346 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lubina_rob (not signed off): 19 passed; failed: rtl, crossings, routing, drc, lvs, levels; open: size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- routing: the router's two leftovers, M2 spacing between ``u_port5``'s abstract and
  ``net1446`` and ``rx_cause[15]`` (pending).
- levels: the partition's GDS is the one of this machine's rebuild, which no sign-off run of
  the partition had judged (``no run of its own has judged this GDS``); the partition's whole
  run was started again on it after this run.
- rtl, crossings, drc and lvs fail only on their first-pass pending rows, now removed, so a
  new run reads them as passes.

The whole run took 10,346 s (2.9 hours) at ``-j 8``; its figures are in ``runs/signoff.csv``
(``--record``).
