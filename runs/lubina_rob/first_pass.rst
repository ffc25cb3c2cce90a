First pass of the top to GDS
============================

The top was built through make on the RTL of commit 1bc1289 in a build folder of its own
(``make TOP=... PARTITION_VIEWS=... PARTITION_GDS=... ROUTE_THREADS=12 ROUTE_ITERATIONS=1
lubina_rob-gds``), with these inputs:

- The partition's views with its clock tree, written from its shift-mode database
  (``lubina_rob-partition-views``, one corner a session), from the chain of ``route_third``.
  The routed views of ``route_third`` came an hour later; the abstracts of the two are the
  same file, line for line.
- The partition's GDS from ``route_third``.
- The constraints of commit 61c5307 in placement and the clock tree, and of commit c74c1b4
  from global routing on; the two differ only in ``scan_out[34]``'s output delay (625 ps and
  5 ns on ``apb_clk``).
- Four threads a stage; detailed routing twelve, stopped after its first rounds (see below).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, TNS at SS
     - Hold at FF
     - Cells
     - Worst endpoints
   * - ``place_tree_views_1``
     - -72.4 ps, -898.8 ps
     - +6.4 ps
     - 81,994
     - the receive chains' ``scan_out`` in func against 625 ps; core_clk -11.3 ps
   * - ``place_tree_views_2``
     - -24.6 ps, -164.9 ps
     - +6.4 ps
     - 82,007
     - core_clk: the tracker's ``read_done`` into the read retirement's ``select_row``

The setup repair began at -909.9 ps on the read retirement's select (the same figure in both
runs, and in the run of the previous machine on this RTL), reached -59.0 ps, and the repair
after legalization took it to -18.2 ps; legalization then left -24.6 ps. The path
(``place_worst_path.txt``) runs from a tracker register through 21 cells, six of them wire
buffers and one a rebuffer, to the row register of the read retirement's choice (in the RTL,
the search of each port's done reads, the choice of slice and port, and the row multiplexer). The placement stage took 15.5 minutes and 1.9 GB.

The first run timed the receive chains' ``scan_out`` in func against 625 ps, the fabric
ports' budget, which on a 999.7 ps clock left 345 ps for a path that the partition alone may
take to 470 ps under its own budget. Commit 61c5307 gives every ``scan_out`` half the period of
its chain's clock, as at the partition's pins.

Clock tree (``cts_tree_views``)
-------------------------------

The stage's own estimate (clock wires as M5) at SS, after the balance:

- Partition clock pins 468.2 to 471.7 ps, so the partitions' registers 612.1 to 671.8 ps (their
  view puts them 143.9 to 200.0 ps behind the pin).
- Every core_clk sink 580.0 to 671.8 ps: 71.8 ps over the 600 ps insertion limit, skew 91.8 ps.
- Before the balance the sinks spread from 359.4 to 701.4 ps. The latest are the result
  store's gated registers: a leaf of the register tree, the clock gate (47 ps) and three
  levels below the gate (153 ps). The balance put four delay buffers (104 ps) between the root
  and the trunk, so that the partitions' registers came within the 80 ps window; without
  them the trunk reaches the partition pins in about 366 ps.
- 7,270 hold buffers; setup -158.8 ps (the receive chains' ``scan_out``; core_clk -16.8 ps),
  hold -27.6 ps at FF (``p3_tx_ready`` into ``u_port3``), 93,502 cells.

Two probes of the same placement, not kept: moving each clock gate two buffers up the
register tree made the latest sink 829.0 ps before the balance and 778.8 ps after it (the
gates then hang on long upper nets); clusters of 30 sinks in 20 um instead of 15 in 10 um
gave 656.7 ps after the balance, 15 ps better.

Shift-mode hold added 1,188 buffers (hold +3.5 ps at FF in shift, 94,690 cells).

Global routing (``global_route_tree_views``)
--------------------------------------------

No overflow, 2,508,158 um of wire. On the parasitics of the routes at SS: setup -293.3 ps
(core_clk, the arbiter's ``last`` into the fabric ring), hold -104.0 ps at FF, core_clk
538.4 to 799.6 ps over the top's registers. The stage repairs nothing at the top (see
``flow/common/global_route.tcl``).

Detailed routing (``route_first_pass``)
---------------------------------------

``ROUTE_ITERATIONS=1`` passes ``-droute_end_iter 1`` to the router, which then runs two
rounds (numbered 0 and 1). At twelve threads::

    [INFO DRT-0199]   Number of violations = 34629.
    [INFO DRT-0267] cpu time = 06:41:01, elapsed time = 00:35:58, memory = 26443.91 (MB), peak = 30429.36 (MB)
    [INFO DRT-0199]   Number of violations = 3356.
    [INFO DRT-0267] cpu time = 09:24:04, elapsed time = 00:50:30, memory = 27791.02 (MB), peak = 32749.35 (MB)

The stage took 88.7 minutes with a peak of 33.5 GB. Of the 3,356 violations left, 1,597 are
end-of-line keep-outs, 637 rechecks, 391 end-of-line spacings, 293 shorts, 283 metal
spacings, 146 cut spacings and 9 cut shorts. ``check_antennas`` found no violation. The
second round removed nine in ten of the first round's violations, so a converged route looks
within reach of a few more rounds; it has not been run.

Final stage and GDS
-------------------

The final stage placed 3,891,993 filler cells and extracted the parasitics. Its first run
wrote a netlist in which 767 nets had the names of instances (the trunk's repeaters and the
fanout trees of global placement name both alike): the sign-off's Verilog reader refused it,
and the parasitics reader took those nets' nodes for pins and left them unannotated, which
put some top registers' clock at 252.9 ps. The final stage now renames such nets (commit of
this record), and it was run again on the same routed database, by hand with the make
recipe's environment, since a make of this build folder would have placed it again for the
later constraints. The GDS was streamed again from the new DEF (56 s, 3.8 GB).

On the extracted parasitics (the stage's own report, SS and FF):

- Setup -393.4 ps, TNS -154,604.5 ps at SS: the arbiter's ``stage_valid`` into the fabric
  ring. The receive chains' ``scan_out`` miss by 41.3 to 124.2 ps.
- Hold -130.7 ps at FF: the return crossbar's header register into a partition.
- core_clk over the top's registers 539.0 to 753.5 ps at SS (skew 214.6 ps), 328.5 to
  541.7 ps at FF.
- 94,690 cells, 120,005.4 um2, 49.9% of the core, 4.7% SLVT.

The project's checks on the final netlists of both levels and their parasitics:

- ``clock_tree.py``: core_clk over all 93,157 sinks 815.0 ps of insertion and 276.0 ps of
  skew at SS, 599.8 ps and 271.3 ps at FF (fails both limits); the 16 receive trees pass
  (199.0 to 202.1 ps, 13.3 ps of skew at SS).
- ``gray_bus_report.py``: all 32 buses of the eight instances pass, worst bit 152.0 ps,
  widest spread 15.3 ps.
- ``scan_shift.py``: all 35 chains shift a random pattern over 7,680 cycles with no wrong bit
  (before the renaming; the renaming changes no connection).
- ``floorplan_targets.py`` at the top fails 59 items (see the pending list).

Where the clock tree's time goes, from the flat check's arrivals at SS (its ``.facts`` file)
grouped by block:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - Top registers (retire, free lists, arbiter, tracker, store, fabric, others)
     - 14,877 with the memories
     - 539.0
     - 753.5
     - 576 to 677 by block
   * - ``u_port0``
     - 9,785
     - 688.6
     - 746.9
     - 727.4
   * - ``u_port3``
     - 9,785
     - 713.2
     - 771.5
     - 752.1
   * - ``u_port4``
     - 9,785
     - 756.7
     - 815.0
     - 795.6

The partition alone puts its registers 176.8 to 233.3 ps behind its clock port, so the trunk
delivers the clock to the partition pins at about 510 ps (``u_port0``) to 580 ps
(``u_port4``), where the stage's estimate had 468.2 to 471.7 ps for all eight: on the routed
wires the trunk is 40 to 110 ps slower than its estimate and no longer balanced between its
branches, the east branches (``u_port4`` to ``u_port7``) being the slowest. The tree's own
balance has to be judged on routed parasitics, or the trunk routed on known layers.

The routed DEF shows why: the trunk's 28 nets, each a 70 um hop between repeaters plus its
branches, run mostly on M4 (400 of their 1,058 segments), with 195 on M3 and 161 on M2, and
only 44 on M6 and M7; their routed lengths are 60 to 180 um, and two hops
(``core_trunk_4_1`` towards ``u_port2`` and ``u_port3``, ``core_trunk_7_1`` towards ``u_port6``
and ``u_port7``) run for tens of segments on M3 and M2. The stage's estimate takes every clock
wire as straight M5.

Sign-off
--------

``signoff run signoff/lubina_rob.toml -D partition_views=... -D partition_gds=... -j 12
--record`` on the final database after the renaming, with the routed views and GDS of
``route_third``. A first run on the database before the renaming stopped the rtl, structure,
crossings, equivalence and gate-level checks on the netlist's reader and was stopped. The
checks that the second run had finished::

    OPEN  size         1 of 2 items passed, 75 s
    FAIL  structure    5 of 6 items passed, 102 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  bench        31 of 31 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 158 s
    FAIL  crossings    2 of 6 items passed, 278 s
    PASS  placement    4 of 4 items passed, 395 s
    PASS  gatesim      20 of 20 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 530 s
    FAIL  rtl          4 of 6 items passed, 774 s

- size: 64,777 cells, buffers and ties aside, against at most 51,000 (pending).
- structure: two unread inputs, bit 9 of ``fab_done_tag`` and ``fab_rsp_tag``, which the
  issue stage drives low at 48 entries per port. They are now listed under ``[[allow]]``, and
  a run of the logic checks alone (``--only crossings,structure,rtl``, its own out folder)
  passes structure.
- crossings: the configuration named the APB handshake registers by their RTL names and gave
  the reset scheme the partitions' reset pins, which are no flip-flops. With the netlist's
  names and the partitions' pins under a scheme of their own (each partition synchronizes its
  resets inside, which its own sign-off checks), the logic run leaves one miss: the first
  stage of the core reset synchronizer feeds the second stage of every region copy, where the
  synchroniser scheme allows one flip-flop (pending).
- rtl: 22 registers of the RTL have no partner in the netlist. They only ever load
  constants, so synthesis ties them off, while in the RTL they hold an unknown value until
  their first load: the return crossbar's completion header bits 0, 1, 3, 16 and 17 (the
  netlist has no register for them), and the port number in bits 4 to 6 of each arbiter
  ``transaction_row`` (the netlist has bit 3 of each and none of bits 4 to 6). Through them
  the partitions' ``ret_hdr[1]`` and ``ret_hdr[3]`` inputs and eight arbiter registers (bits
  4 to 6 of the pairs' ``row``) differ from the RTL in the random runs. Listing the header
  registers under ``[[retimed]]`` did not clear it and was taken out again (pending); the
  fix in view is RTL that drives the constant fields without a register.

The layout and timing checks of the same run that had finished at 13:00 (the run was still
in its shift-mode constraint audit, routing, drop and clock checks then)::

    PASS  power        20 of 20 items passed, 2102 s
    FAIL  lvs          6 of 7 items passed, 2511 s
    PASS  grid         7 of 7 items passed, 3558 s
    FAIL  drc          3 of 10 items passed, 4092 s
    PASS  parasitics   3 of 3 items passed, 4999 s
    FAIL  electrical   0 of 13 items passed, 4999 s
    FAIL  slack        27 of 36 items passed, 5002 s
    PASS  corners      11 of 11 items passed, 5002 s
    PASS  macros       15 of 15 items passed, 5011 s

- lvs: 258 shorts, where the router left 293 after its two rounds. The memories are taken
  as their LEF pins and the partition as its pins.
- drc: the deck ran on 505 of the die's 2,525 windows and found 113 markers of seven spacing
  rules on M4 to M6 and V4, V5, at the router's leftovers.
- electrical: 2,356 pins over the slew limit at SS (589 at FF); the worst, 40 ns, are the
  partitions' ``ret_hdr[1]`` and ``ret_hdr[3]`` pins, which a single tie cell drives across
  the die since synthesis tied the constant header registers off.
- slack: setup -393.4 ps at SS (1,600 of 35,074 endpoints), output setup -184.5 ps (23
  ``scan_out`` endpoints in func), hold -129.6 ps at FF in func (3,283 endpoints) and
  -134.7 ps at FF in shift (``scan_in`` into the partitions' chains). The sign-off times the
  partitions by their Liberty views, not flat.

The drop check passed later in the same run (``PASS  ir  2 of 2 items passed, 7810 s``;
static, with ideal supplies at the 93 M9 pin shapes of each rail).

The checks that the whole run had not reported were then run on their own on the same
database and views (``--only routing,clocks,sdc,constrained,exceptions,levels,goals,faults
-j 6``, a folder of its own)::

    FAIL  clocks       8 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          38 of 38 items passed

- clocks: port skew of core_clk 63.5 ps at SS against 62.5 ps (``u_fabric.credits[1]_reg``,
  2 of 638 port registers over), and 35 of 14,953 clock pins over the 60 ps slew limit at
  TT in both modes, worst 481.7 ps at ``u_arbiter.pairs[3].hdr[0]_reg/CLK`` on the arbiter's
  gated stage clock; the cause was not traced.
- The routing check was in its DRC strips (seven of about ten done, some 16 minutes a strip)
  and levels, goals and faults had not reported when the machine that ran it was shut down.
  The first pass's build folder went with that machine, so these four checks have no result
  on the first pass; they stand open for the second pass.
