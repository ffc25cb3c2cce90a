Lubina-ROB integration notes
============================

``lubina_rob`` is delivered as a hard block for the I/O die. Its south edge
abuts the eight PHY adapters and the fabric stop, and its north edge takes the
clocks, resets, APB and scan. It contains eight copies of the hardened
partition ``rob_port``, which are delivered with views of their own. Budgets
and limits are given in the Lubina-ROB specification, and ports, formats and
protocols in the Lubina-ROB interface document.

The block is not signed off. The partition is (run ``route_groups``, see What
was run), but the top has no signed-off final database, so every clock, power
and drop figure of the top below is a plan, not a result.

Pins
----

Both levels place their pins from one pin-order file
(``constraints/pin_order.tcl``), and the PHY adapters and the fabric stop must
follow it. Every pin sits on a routing track and is 0.192 um long. The top's
side edges carry no pins.

.. list-table:: ``lubina_rob``, 1,004.4 x 243.0 um
   :header-rows: 1
   :widths: 18 46 18 18

   * - Edge
     - Groups, west to east
     - Layer
     - Pins
   * - South, each port
     - ``pN_rx_a_*``, ``pN_rx_b_*``, ``pN_tx_*``, directly below the pins of
       ``u_portN``
     - M5
     - 394 (3,152 for eight)
   * - South, fabric field
     - ``fab_req``, ``fab_ack``, ``fab_rsp``, ``fab_done``, ``fab_sync``
     - M5 and M7 in turn
     - 631
   * - North
     - Each partition's four chains above its west edge, the APB, then the
       clocks, resets and scan controls at the middle of the fabric field, then
       the top's own chains
     - M5
     - 158
   * - Supplies
     - ``VDD`` and ``VSS`` straps across the die
     - M9
     - 93 of each

The south edge holds, from west to east, ``u_port0`` to ``u_port3``, the fabric
field, and ``u_port4`` to ``u_port7``. The partitions stand in R0 with their
south edges 4.32 um above the die's.

.. list-table:: Partition and field positions on the top's south edge
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - West edge (um)
     - East edge (um)
   * - ``u_port0``
     - 8.640
     - 117.720
   * - ``u_port1``
     - 126.576
     - 235.656
   * - ``u_port2``
     - 244.512
     - 353.592
   * - ``u_port3``
     - 362.448
     - 471.528
   * - Fabric pins, ``fab_req_valid`` to ``fab_sync_ack``
     - 471.804
     - 532.620
   * - ``u_port4``
     - 532.656
     - 641.736
   * - ``u_port5``
     - 650.592
     - 759.672
   * - ``u_port6``
     - 768.528
     - 877.608
   * - ``u_port7``
     - 886.464
     - 995.544

These positions, the pin counts and the 93 supply straps of each net were read
from the top's floorplan stage of commit c132b50, built on the partition's
final views. Pins do not move after that stage. The die size is the frozen
outline of the specification (Floorplan).

Within a port the order from west to east is:

#. Group a: ``pN_rx_a_rst_n``, ``pN_rx_a_data[0]`` to ``[31]``,
   ``pN_rx_a_valid``, ``pN_rx_a_clk``, ``pN_rx_a_start`` and
   ``pN_rx_a_data[32]`` to ``[63]``, so that the clock sits in the middle of
   its data.
#. Group b, in the same order.
#. Transmit: ``pN_tx_data[0]`` to ``[127]``, ``pN_tx_valid``,
   ``pN_tx_ready`` and ``pN_tx_data[128]`` to ``[255]``.

The fabric field holds, from west to east, ``fab_req_valid``,
``fab_req_hdr[0]`` to ``[63]``, ``fab_req_tag[0]`` to ``[9]``,
``fab_req_data[0]`` to ``[255]``, ``fab_req_last``, ``fab_req_ready``,
``fab_ack_valid``, ``fab_ack_tag``, ``fab_ack_ready``, ``fab_rsp_valid``,
``fab_rsp_tag``, ``fab_rsp_status``, ``fab_rsp_data``, ``fab_rsp_last``,
``fab_rsp_ready``, ``fab_done_valid``, ``fab_done_tag``, ``fab_sync_req`` and
``fab_sync_ack``, each bus from bit 0 upward. The pins are spread evenly over
the 60.9 um field, one about every 96 nm, alternating between M5 (the first)
and M7. The alternation leaves each layer a pin on one track in four (M5) or
three (M7), so that the routes that fan out from the field's foot have room.

On the north edge, ``scan_en``, ``scan_mode``, ``core_rst_n``, ``core_clk``,
``apb_rst_n``, ``apb_clk`` and ``scan_clk`` lie in that order within 1.5 um of
the middle of the fabric field (``core_clk`` at x = 502.188 um). The APB pins
lie 40 to 10 um west of that point, in the order ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
``apb_prdata``, ``apb_pready`` and ``apb_pslverr``. ``scan_in`` and
``scan_out`` of chains 32 to 34 lie 10 to 12 um east of it, and those of
chains 4N to 4N+3 lie 2 to 6 um east of the west edge of ``u_portN``.

.. list-table:: ``rob_port``, 109.08 x 109.08 um
   :header-rows: 1
   :widths: 14 56 12 18

   * - Edge
     - Groups and their span (um from the west or south corner)
     - Layer
     - Pins
   * - South
     - ``rx_a_*`` 3.41 to 21.65 (clock at 12.67), ``rx_b_*`` 25.20 to 43.49
       (clock at 34.46), ``tx_*`` 54.62 to 105.70
     - M5
     - 394
   * - North
     - ``ing_*`` 3.31 to 51.17, ``core_rst_n``, ``core_clk`` and
       ``scan_mode`` at 53.09, 54.53 and 55.97, ``ret_*`` 57.89 to 105.74
     - M5
     - 651
   * - West
     - ``scan_clk``, ``scan_out[3:2]``, ``scan_in``, ``scan_en`` 50.45 to
       69.50, ``sts_rx_count``, ``sts_rx_cause``, ``sts_rx_error`` 77.04 to
       102.91
     - M4
     - 28
   * - East
     - ``scan_out[1:0]``, ``sts_tx_count``, ``cfg_port_id`` 76.99 to 102.96
     - M4
     - 21
   * - Supplies
     - ``VDD`` and ``VSS`` straps from south to north
     - M5
     - 11 of each

The partition's figures were read from its abstract in the final views of the
``route_groups`` flow on commit c132b50. The abstract blocks M1 to M5 over the
whole outline. Each top port below a partition sits at the x of the partition
pin that it feeds, and the top's floorplan stops if the order along the edge
differs from the pin-order file.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 24 18 24 34

   * - Clock
     - Frequency
     - Source
     - Delivery
   * - ``core_clk``
     - 800 MHz
     - I/O-die PLL
     - North edge. The chip's tree ends at this pin, and the block's
       insertion limit counts from it.
   * - ``pN_rx_a_clk``, ``pN_rx_b_clk``
     - 1.0 GHz within 300 ppm
     - PHY adapter N, forwarded with its lane group
     - South edge, in the middle of the group's data. Data is valid from
       100 to 450 ps after the clock's rising edge at the pin.
   * - ``apb_clk``
     - 100 MHz
     - Chip APB clock
     - North edge
   * - ``scan_clk``
     - 100 MHz at most
     - Tester, through a pin
     - North edge, shift mode only

The functional clocks are asynchronous to each other, the two receive clocks
of one port included, and need no phase relation. ``core_clk`` and
``apb_clk`` pass a clock mux at the top's root, which selects ``scan_clk`` in
test. The receive clocks pass straight from the south pins to the partitions,
so the receive window is the same at the top's pins and at the partition's.

The port budgets of the block count from the mean clock arrival at its own
port registers, so the block's clock insertion cancels out of them. The
hand-off SDC writes this reference as one register's clock pin
(``-reference_pin``), the register nearest the mean arrival over SS, TT and FF.
The chip must therefore balance the registers that face the block to the
block's internal registers, whose arrival behind the pin is the latency below.

.. list-table:: ``rob_port`` clock latency in its timing models, pin to registers (ps, rise and fall)
   :header-rows: 1
   :widths: 22 12 33 33

   * - Clock
     - Corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``core_clk``
     - SS
     - 130.5, 131.3
     - 167.1, 169.8
   * -
     - TT
     - 102.3, 103.6
     - 133.1, 137.3
   * -
     - FF
     - 87.7, 89.2
     - 116.2, 121.0
   * - ``rx_a_clk``
     - SS
     - 127.0, 131.9
     - 152.9, 161.0
   * -
     - TT
     - 96.6, 99.2
     - 118.5, 123.8
   * -
     - FF
     - 80.4, 81.9
     - 101.4, 106.0
   * - ``rx_b_clk``
     - SS
     - 130.9, 135.7
     - 160.3, 166.5
   * -
     - TT
     - 99.7, 102.4
     - 125.0, 130.6
   * -
     - FF
     - 82.9, 84.7
     - 107.5, 112.6

These are the partition's final views of run ``route_chain_ends`` (flow of commit
78cda76; ``rob_port_ss.lib``, ``rob_port_tt.lib`` and ``rob_port_ff.lib``),
which the hand-off copies unchanged. The models are written without a driving
cell on the clock pin, while the clock tree figures in the partition's run
records count the port's driver (about 25 ps at SS), so the two must not be
compared directly.

The top has no signed-off final database, so its views carry no latency that
can be given here. The plan of the specification (Clocking) is at most 380 ps
from the ``core_clk`` pin to the eight partition pins, at most 200 ps inside a
partition, and at most 580 ps of insertion and 80 ps of skew over every
``core_clk`` sink of both levels (limits 600 ps and 100 ps). The receive trees
inside the partitions are planned at about 150 ps against a limit of 350 ps,
with at most 80 ps of skew, and the top adds its port buffer and wire in front
of them. The specification gives no plan for ``apb_clk``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Reset (active low, asynchronous)
     - Minimum width
     - Effect
   * - ``core_rst_n``
     - 40 ns, with ``core_clk`` and ``apb_clk`` running
     - Core domain of the top and of every partition. Voids all outstanding
       entries.
   * - ``apb_rst_n``
     - 40 ns, with ``apb_clk`` running
     - APB registers only. Core traffic is not disturbed.
   * - ``pN_rx_a_rst_n``, ``pN_rx_b_rst_n``
     - 8 cycles of the group's clock, with that clock and ``core_clk``
       running
     - Link retrain of port N, driven by its PHY adapter. Other ports are not
       disturbed.

Each reset is synchronized inside the block by two stages in every domain
that takes it. A domain leaves reset on the second rising edge of its clock
after the input rises, and the third edge is the earliest on which one of its
ports takes a transfer. The top adds one cycle for the register copies of its
core reset, and the top and the partitions may leave the core reset up to two
cycles apart, which their boundary tolerates. The full rules, port by port,
are in the interface document (Resets at the ports).

At power-on every reset must be asserted with its clocks running, and
``core_rst_n`` must overlap a receive reset of every port. A port's link
session returns to 0 only while both are asserted, and a core reset alone
keeps it (interface document, Link session).

Fabric synchronization
~~~~~~~~~~~~~~~~~~~~~~

The fabric stop must be reset by ``core_rst_n`` itself, so that neither side
keeps state that the other has dropped. After every core reset, power-on
included, the top runs a four-phase handshake before it issues anything:

#. The top raises ``fab_sync_req`` and from release takes and discards every
   ``fab_rsp`` beat and ``fab_done`` confirmation.
#. The fabric raises ``fab_sync_ack`` once its homes have dropped every request
   and acknowledgement of the block and every older response and confirmation
   has been delivered.
#. The top stops discarding and lowers ``fab_sync_req``.
#. The fabric lowers ``fab_sync_ack``. It sends nothing to the block between
   raising and lowering it.

The top issues its first request or acknowledgement only after it has seen
``fab_sync_ack`` low again and the first configuration copy from the APB side
has arrived. ``CORE_STATUS.SYNC_DONE`` then reads 1. Until the next core reset
a stray rise of ``fab_sync_ack`` changes nothing.

A core reset voids every transaction in flight. A posted write or completion
confirmed before it has taken effect, one acknowledged but not confirmed may or
may not, and one not acknowledged never does. A die gets no result for its
outstanding reads and must recover them by its own completion timeout.

Credit initialization
---------------------

After every reset of a port (``core_rst_n``, ``pN_rx_a_rst_n`` or
``pN_rx_b_rst_n``) the port sends a credit initialization flit ahead of every
later result, after finishing a result already being sent at a receive reset.
It is a control-only flit (kind 0x03) with bit 228 set, the port
number in bits ``[231:229]``, the P/C and NP credits in bits ``[227:224]`` and
``[223:220]``, and the session that it opens in bits ``[209:208]``. Its counts
are the free entries of each ingress queue once the receive path is empty,
which after a core reset are the queue depths, 8 and 8. The interface
document gives the CRC of such flits as check values (Flit).

The PHY adapter and the die's link layer must keep the die-side rules of the
interface document. For integration the main ones are:

* After link training and after every initialization flit, the die sends
  nothing until it has received that flit. It then drops all older credits and
  any partly received result, takes the flit's counts and session, and sends
  its first flit with the start marker on both groups.
* The two groups of a port carry the same flits, the faster group idling, so
  that neither runs more than four words ahead of the other at the pins.
* During a receive reset the die drops every flit not yet delivered and sends
  nothing, so no flit sent before the reset reaches the pins after it.
* The link's round trip is at most 100 ns, from the transfer of an
  initialization flit at the transmit pins to the arrival at the receive pins
  of the last flit that the die sent before it took that flit.
* ``tx_ready`` may be low for any time. A stalled die stops receiving credits,
  and its link stops once they are spent, while no other port's share of
  issue and retirement falls.

A port alone reaches its full read rate only if the die turns a credit into a
read within 13 core cycles (specification, Credits and queue depths). Link
retry belongs to the adapter. A receive error (CRC, marker, overflow or a
malformed flit) stops the port's receive link until a group reset or a core
reset, and ``PORT_STATUS`` shows the cause. The port keeps retiring its entries
and returning results and credits meanwhile.

The top ties each partition's ``cfg_port_id`` to N for ``u_portN``, and the
number appears in bits ``[231:229]`` of every transmit flit. The chip must
connect die N to the ``pN_*`` pins for the numbers to match the dies.

Fabric stop
-----------

Every ``fab_*`` output leaves a register at the pins, and every input but
``fab_req_ready`` and ``fab_ack_ready`` is registered at the pins. The two
ready inputs are used in the cycle in which they arrive, so the stop must drive
them from registers at its own pins to stay within the 625 ps input budget. A
home must answer every request without waiting for the acknowledgement or
confirmation of another request (interface document, Fabric interface),
because the block acknowledges a posted write only after the older ones of its
stream are confirmed, and a home that waits can deadlock two streams. The
fabric's delay from ``fab_ack`` to ``fab_done`` sets the posted-write rate of
each stream (specification, Acknowledgement loop).

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_mode``
     - 1 in test. Selects ``scan_clk`` at every clock mux and holds every reset
       inactive. 0 otherwise.
   * - ``scan_en``
     - 1 while shifting. It also drives the test enable of every clock gate.
   * - ``scan_clk``
     - Shift clock, at most 100 MHz. The top passes it through its core clock
       mux and trunk to each partition's ``core_clk`` and ``scan_clk`` pins in
       shift mode. Both pins of a partition share one net of the trunk, and the
       ``scan_clk`` pin, on the partition's west edge, must switch 0 to 50 ps
       after the ``core_clk`` pin in shift, which the partition's shift
       constraints assume.
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - 35 chains. Bits ``4N`` and ``4N+1`` are core chains of ``u_portN``,
       ``4N+2`` its ``rx_a`` chain and ``4N+3`` its ``rx_b`` chain. Bits 32
       and 33 are the top's core chains and bit 34 its APB chain.

``scan_in`` must be held low outside test, since the functional constraints
take it as constant. Chains never cross a clock domain. Each partition's
chains hold 4,880, 4,880, 1,185 and 1,185 flops, from the stitching of the same
``route_groups`` rebuild on commit c132b50. The top's chain lengths come with
its netlist, which has not been handed off. The polarity along a chain must be
taken from the stitched netlist, because the ASAP7 scan flop has an inverting
output. Two modes are timed, ``func`` and ``shift``. Capture cycles run at the
shift clock and are not timed as a mode of their own.

Power and IR drop
-----------------

The block has one supply pair, ``VDD`` and ``VSS``. The chip reaches them on
the top's M9 straps (1.6 um wide, 10.8 um pitch), with bump points that the
specification models at a 50 um pitch over the die and 25 um over the macro
block in the middle of the band (Power grid and IR drop). The top's M8 and M9
mesh feeds M6 and M7 straps down to its rails and onto each partition's M5
supply straps (0.216 um wide, 10.8 um pitch), and M5 straps over the macros'
M4 supply pins.

The static drop limit of 2.5% per rail counts from the bump points and is
shared between the levels, since their drops add: 0.5% inside a partition,
from its M5 pins to its cells, and 2.0% on the top, from the bumps to any cell
or partition pin. Drop is computed at TT with the workload's activity, 4 mW for
each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Level
     - Power
     - Static drop
   * - ``rob_port``, each
     - 6.8 mW (run ``route_chain_ends``, sign-off's figure with the bench's
       activity)
     - Passes the 0.5% share in the sign-off run of ``route_chain_ends``:
       VDD 0.313% (2.19 mV), VSS 0.223% (1.56 mV).
   * - ``lubina_rob``
     - No signed-off figure. Planned: 36 mW in the twelve macros
       (specification, Macros) beside the top's logic and eight partitions.
     - No signed-off figure. The drop check passed on the routed databases of
       runs ``route_first_pass`` and ``route_rebuild`` with ideal supplies at
       the 93 M9 pin shapes of each rail, not with bumps at the planned pitch,
       so the 2.0% share is not yet shown for the chip's bumps.

Hand-off views
--------------

``make handoff`` builds the partition's views and then the top's on them. Each
level's views can also be built alone, by ``make rob_port-handoff-views`` and
by ``make PARTITION_VIEWS=<folder> lubina_rob-handoff-views``, which must get
the partition views that the top's final database was built with. Each writes
``build/<level>/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``<level>.gds``
     - Layout. The top's has the cell and partition layouts merged and the
       memory cells empty, since the kit has no memory layout.
   * - ``<level>.lef``
     - Abstract with pins and blockages. The partition's blocks M1 to M5 over
       its whole outline.
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own from the functional
       constraints without the driving cell
   * - ``<level>.v``
     - Netlist without spacer, well tap and endcap cells, with the stitched
       chains
   * - ``<level>_physical.v``
     - Netlist of every instance with ``VDD`` and ``VSS``, for LVS
   * - ``<level>.spef``
     - One extraction, which serves all three corners, because the kit's
       extraction rules hold a single process corner. The top's holds its own
       wires only.
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of each mode as the timer holds them on the final database,
       every object and wildcard written out
   * - ``<level>_exceptions.rst``
     - Exception register of both modes, with the reason for every exception
   * - ``README.rst``
     - Generated list of the files, their sources and the commit

For the chip's floorplan and routing, the abstract and the GDS are used. For
block-level timing, the Liberty models stand for the block and the functional
SDC gives its port budgets and clocks. For flat timing, the top's netlist and
SPEF are read with the partition's netlist and SPEF from its own hand-off, and
the memories' models from the kit, derated by 10% as in the top's SDC. A net
that crosses a partition pin has its wires in both SPEF files; read side by
side, the timer keeps one level's part and leaves the other's loads without
wires, so the project's flat checks join the two parts of each such net at the
pin into one SPEF of the flat design (``checks/spef_stitch.py``) and fail on
any driver left without parasitics. Every
arc of the top's models that passes a partition or a memory is an estimate,
because it rests on the partition's abstract and model and on the memories'
typical-only models, and the first line of each of the top's models says so.
Before the manifest is written, ``checks/handoff_sdc.py`` re-reads both SDCs
in OpenSTA on the handed-off netlist and SS libraries.

The top's constraints hold ``u_portN/tx_data[219:210]`` and
``u_portN/tx_data[239:234]`` at 0 in both modes, since the partition drives
them from tie cells. Bits 209 and 208 carry the link session from registers
and are timed like the rest of ``pN_tx_data``.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Item
     - Run
     - Result
   * - Partition to GDS and its whole sign-off
     - ``route_groups`` (RTL of commit 40e735f, flow of commit fecd5af)
     - SIGNOFF PASS, 27 checks
   * - Partition final views (latencies, abstract, chain lengths above)
     - ``route_groups`` flow rebuilt on commit c132b50
     - Written. No sign-off result of this rebuild is recorded.
   * - Top to detailed routing and its whole sign-off
     - ``route_rebuild`` (RTL of commit 96cf565, flow of commit 0d68f8f)
     - SIGNOFF FAIL (routing, slack, clocks, size and electrical among the
       misses). No later detailed route.
   * - Top with the ``core_clk`` trunk on M6 and M7
     - ``global_route_trunk`` (flow of commit abd57d0)
     - Global routing only. The top's leaves are not balanced on the routes.
   * - Hand-off views (``make handoff``)
     - Not run on either level
     -
   * - Testbench, 12 runs at each level, ppm run
     - Sign-off bench check on the RTL of commit 7d8f8b2, and
       ``make bench-internal`` with the checks inside the elastic buffers
     - Passes. ``make ppm-netlist`` passed on the final netlists of
       ``final_clusters`` and ``route_groups`` (RTL of commit 40e735f), and
       has not been run on a later layout.
   * - Top IR drop with bumps at the planned pitch
     - Not run
     -

The die and the fabric have been exercised only against the testbench's
models of them. No chip-level simulation or timing with the PHY adapters or
the fabric stop has been run.
