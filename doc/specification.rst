Lubina-ROB specification
========================

Lubina-ROB is an eight-port ordered-channel proxy for PCIe producer-consumer
traffic. It sits on the I/O die of a server processor with eight compute dies,
one port per die. Each die sends posted writes, reads and completions over its
own link. The proxy issues them out of order to the fabric, whose homes answer
in any order, and it returns each read result to its die. PCIe order is kept in
what the homes observe, because a posted write or a completion takes effect at
its home only when the proxy acknowledges it, and the proxy acknowledges them in
stream order.

The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as one top level,
``lubina_rob``, which holds eight copies of one hardened partition,
``rob_port``. Ports, formats and protocols are specified in the Lubina-ROB
interface document.

Function
--------

Each port receives two 64-bit lane groups from its PHY adapter, each
source-synchronous with its own receive clock. Each group writes pairs of
words into its elastic buffer. The core side pops both buffers together,
forms a 256-bit flit, checks its CRC and unpacks transactions into two ingress
queues, one for posted writes and completions (P/C) and one for reads (NP).
The free entries of each queue are granted to the die as link credits, which
return on the transmit link, so the receive link needs no backpressure. The
partition offers the top the older of its two queue heads.

The top arbitrates round-robin over the ports whose offer can be taken,
allocates an entry from the port's free list, records the entry's attributes
and stream, and sends the request on ``fab_req`` with the tag ``{port, slot}``.
The fabric answers each request once, a read with two beats, which are written
into the result store, and a posted write or completion with one.

A read retires once it is done and its port has return credit for two beats, in
any order. Its beats are read from the result store, carried by the return
crossbar to the port, packed into three flits with the CRC and sent to the die.
A P/C entry instead joins the list of its stream (sixteen streams, two per port,
chosen by a header bit), whose eight oldest entries that the head has not passed
form the head window. An entry is acknowledged on ``fab_ack`` when it is done
and no older posted write in its window is unconfirmed, and the home confirms it
on ``fab_done``. The head moves past confirmed positions and returns their
slots. The scan and the head advance form a one-cycle loop.

A posted write or completion therefore takes effect after every older posted
write of its stream, and a read is performed after every older P/C entry of its
stream has taken effect. Posted writes and completions may pass reads, posted
writes may pass completions, completions may pass completions and reads may
pass reads. Nothing is ordered between ports. Because eight slots of each port
are kept for P/C traffic and reads do not enter the windows, a read that cannot
retire never blocks a posted write or a completion. The outcome of each
collision of requests is listed in the interface document (Ordering and
collisions).

Issue
~~~~~

A port's offer can be taken when the port is enabled in ``PORT_ENABLE``, the
fabric synchronization after the last core reset has completed, and the offer
meets the rule of its type. The arbiter and the hazard filter each register the
enable and the synchronization state before use, so a change takes effect one
cycle after the core-side copy changes.

* A P/C transaction needs a free slot, the eight reserved slots included. A
  posted write also needs its port to have no full hazard bucket.
* A read needs more than eight free slots and no full hazard bucket in its
  port, every P/C entry of its stream older than the read confirmed, and no
  unconfirmed posted write of its port in the read's bucket.

The top raises ``ing_np_hold`` for a stream whenever a read of that stream
could not be taken, so that a held read never stands in front of younger P/C
transactions of its port. The hold is decided one cycle before it reaches the
partition, because it passes a second register placed beside the partition. A
read is taken only when the holds that its partition saw in that cycle and in
the cycle before were low. A port is granted a new transaction at most once in
three cycles, and one slot is allocated per cycle. A grant keeps the other port
of its pair out for one cycle, and the round-robin pointer then stops on that
port rather than passing it.

The grant logic reads its own register copy of the readies. The ``ing_ready``
registers drive the partitions, the pair stages and the hazard filter, and are
placed towards them, away from the round robin. The hazard filter gives its
read rule for an offer that is fresh and leaves that condition to the arbiter,
because the freshness depends on the present grant and the filter's per-port
logic lies along the strip.

A granted beat is registered in its pair's stage beside the partitions and then
in the request ring of the fabric registers, which it never bypasses, so a beat
taken on ``ing`` in cycle t is offered on ``fab_req`` from cycle t+3. The ring
is first in, first out, and ``fab_req`` carries beats in the order of their
grants. The ring and the ``fab_req`` output register hold five beats. Each beat
takes one of five request credits when it is granted and returns it when
``fab_req`` takes it. That loop is five cycles long, so the five credits
sustain one beat per cycle.

Retirement
~~~~~~~~~~

The retire unit keeps these rules cycle by cycle. Most were fixed with the
pipeline model, which differs in moving the head past the whole leading run of
confirmed positions in one cycle and in marking a window position done one
edge earlier.

* A response is seen by the retire unit one cycle after the edge that writes
  it. A confirmation is registered once more in the retire unit (port decoded,
  slot kept) before it reaches the windows, so it is seen two cycles after it
  is taken from ``fab_done``. Each window registers its match, and the hazard
  filter registers the merged match again before it releases the bucket, so a
  bucket is released two edges after the window marks its entry confirmed. A
  single-beat response is not written to the banks. The tracker marks its
  entry done on the edge after its input register takes it, and the window on
  the edge after that, since each half of the strip registers the done event
  again beside its windows. A read is done one edge after the edge that writes
  its second beat, since the done event is registered beside the slice's write
  queue.
* A P/C entry counts as unconfirmed from its allocation to its confirmation.
  Each stream offers its oldest eligible window position, and the offers are
  registered. Each half of the strip (streams 0 to 7 and 8 to 15) chooses one
  acknowledgement per cycle, round-robin over its registered offers, leaving
  out the stream it chose in the previous cycle, whose offer may be the one
  just taken. A position stays eligible until it is acknowledged, so it is
  acknowledged one cycle after it is offered at the earliest, and a stream at
  most every second cycle. The entry is marked acknowledged when it enters its
  half's two-entry queue beside the windows. The two queue heads merge into a
  two-entry acknowledgement queue, alternating when both wait, and that
  queue's head is passed to the ``fab_ack`` register, so an acknowledgement
  leaves two cycles after it is chosen. Every queue's room comes from its own
  state, so ``fab_ack_ready`` never reaches the window scan.
  The entry keeps blocking younger entries and reads until its confirmation.
* The head moves past at most one confirmed position per cycle. The free list
  takes back the slots of both stream heads of a port and of its read in the
  same cycle, so the head never waits for it. A slot returns only when the head
  passes it. It is registered as it arrives and again after its decode, reaches
  the free map two cycles after the head passed it, and can be allocated from
  the cycle after that.
* One window position is refilled per cycle from the link list, in the cycle of
  the head advance. An entry allocated in the cycle in which the last list
  entry enters the window becomes the new list head. A list head read from the
  link register file takes its done flag from the tracker one cycle after the
  link word, which is before its refill can be granted.
* A read is started at most every second cycle over all ports, round-robin over
  the ports with at least two return credits, and only while its slice's write
  queue holds at most one beat, so that a read never meets a full queue. Any
  done read of the port may be chosen. Its slot is freed when its second beat
  is read.
* After a core reset, responses and confirmations are discarded until
  ``fab_sync_ack`` rises, and issue resumes only once the handshake has closed.

Units
-----

.. list-table:: Partition ``rob_port``
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Instance
     - Function
   * - ``elastic_buffer``
     - ``u_buffer_a``, ``u_buffer_b``
     - Pairs two words into a 128-bit entry in the receive domain. Gray write
       pointer to the core side and Gray read pointer back, each through a
       two-stage synchronizer. Sticky overflow flag.
   * - ``lane_deskew``
     - ``u_deskew``
     - After a reset, drops each group's entries up to a marked entry of the
       port's session, then pops both buffers together and forms one flit a
       cycle.
   * - ``flit_check``
     - ``u_check``
     - Checks the CRC, the kind and the start marker, and compares the
       session field with the port's session.
   * - ``txn_unpack``
     - ``u_unpack``
     - Splits flits into transactions and checks their framing and session.
       Clears header bits ``[17:16]`` before the ingress queues.
   * - ``ingress_queue``
     - ``u_ingress``
     - P/C and NP queues, link credit count, drives ``ing_*``.
   * - ``tx_pack``
     - ``u_pack``
     - Return buffer, ``ret_credit``, packs results and credits into flits.
       Holds the port's link session.
   * - ``tx_crc``
     - ``u_crc``
     - Adds the CRC and drives ``tx_*``.

.. list-table:: Top ``lubina_rob``
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Instance
     - Function
   * - ``port_arbiter``
     - ``u_arbiter``
     - Round-robin over eligible ports. The data mux is a tree laid along the
       strip, so that at most two ingress buses cross any vertical cut.
   * - ``issue_stage``
     - ``u_issue``
     - Allocation, hazard filters, unconfirmed P/C counts, ``fab_req``
       registers.
   * - ``tracker``
     - ``u_tracker``
     - Entry state in flops (valid, done, posted, acked, confirmed) and one
       attribute and one link register file per slice.
   * - ``result_store``
     - ``u_store``
     - Two 256x128 banks per slice forming a 256-bit beat, with a four-beat
       write queue per slice.
   * - ``retire_unit``
     - ``u_retire``
     - Stream windows, acknowledgement select, read retire select, free lists.
   * - ``return_xbar``
     - ``u_xbar``
     - One 256-bit bus along the strip, registered beside the banks and again
       beside each pair of partitions, with a valid per port, and return
       credit counts per port.
   * - ``apb_regs``
     - ``u_apb_regs``
     - APB registers and the configuration handshake to the core side.

Memories are instantiated only through the wrappers ``sram_256x128``
(``fakeram_256x128``) and ``rf_128x64`` (``fakeregfile_128x64``). Every clock
gate is a ``clock_gate`` wrapper whose test
enable is driven by ``scan_en``.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - ``ENTRIES_PER_PORT``
     - 48 (legal values 48, 64, 80 and 96, see Cells and area)
   * - Slices P
     - ``ENTRIES_PER_PORT / 16``, so 3. A slice holds 128 entries.
   * - Slot
     - 6 bits (7 bits at 80 and 96 entries)
   * - Tag
     - ``{port, slot}``, 9 bits (10 bits at 80 and 96 entries), zero-extended in
       the 10-bit fabric tag fields
   * - Slice of entry (port, slot)
     - ``(slot + port) mod P``
   * - Result store row
     - ``{port, slot div P, beat}``, 8 bits
   * - Macros
     - Per slice two 256x128 banks, one attribute and one link 128x64 register
       file, so 12 macros
   * - Request queue
     - 5 beats, a four-entry ring and the ``fab_req`` output register
   * - Result store write queue
     - 4 beats per slice
   * - P/C reserve
     - 8 slots per port. A read is allocated only while its port has more than
       8 free slots.
   * - Streams
     - 16, numbered ``{port, stream bit}``
   * - Head window
     - 8 positions per stream
   * - Elastic buffer
     - 8 entries of 128 bits per lane group, 4-bit Gray pointers
   * - P/C ingress queue
     - 8 transactions of a 64-bit header and 512 data bits
   * - NP ingress queue
     - 8 transactions of a header
   * - Transmit return buffer
     - 8 beats. Return credits count beats.
   * - Hazard filter
     - 16 buckets per port with 4-bit counters. The bucket of a line address
       is ``line_address[3:0] ^ line_address[7:4]``.

Cells and area
~~~~~~~~~~~~~~

``ENTRIES_PER_PORT`` was to be set at the first synthesis to bring the placed
total nearest 209,000 cells. Both levels came out well over their estimates,
and the total is far above 209,000 at every legal value, so the smallest value,
48, is the nearest. Nothing was padded or cut to move the count. At 64 entries
the top would also exceed the size check's bound of 1.5 times its planned
34,000 cells.

.. list-table:: First synthesis against the estimates
   :header-rows: 1
   :widths: 34 22 44

   * - Level
     - Estimate
     - First synthesis
   * - ``rob_port``
     - 24,000
     - 27,344 cells in a plain mapping (12,156 flops, 49 clock gates). 36,119
       in the flow, whose QN-only scan flops bring inverters.
   * - ``lubina_rob``, 48 entries
     - 17,000
     - 46,600
   * - ``lubina_rob``, 64 entries
     - 17,000
     - 52,400
   * - Placed total, 48 entries
     - 209,000
     - about 343,000 (estimate, with about 7,000 repair buffers)

At 64 entries the top's cells divide as follows: retire unit 16,800
(sixteen windows), result store 10,000, tracker 5,400, arbiter 5,300, hazard
filter 4,900, free lists 4,500, fabric registers 3,600, return crossbar 2,100
and APB registers 900.

The partition's synthesized cells take 5,672 um2, and 6,558 um2 once the scan
flops are in. At the partition utilization of 58% its outline is 108.54 um
square (First placement of rob_port). The RTL of the timing rework gives
6,564.7 um2 with the scan flops in, so the floorplan stage sizes the core at
106.92 um and the outline at 109.08 um square (runs route_second and
route_third), which the top's floorplan takes from the partition's abstract.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 20 22

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Power
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 6
     - 8,427
     - 4 mW each
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 6
     - 1,685
     - 2 mW each
   * - Total
     -
     - 12
     - 10,112
     - 36 mW

All signal and supply pins of both macros lie on M4, the signal pins along the
west edge (the 84 um and 33.6 um sides), 267 on a bank. The 36 mW over
10,112 um2 is 3.6 W/mm2, which sets the power grid over the macro block.

Both macros have only a typical timing view (0.7 V, 25 C), with 218 ps from
clock to output and 50 ps of setup. They are timed with a 10% derate, and
figures that rest on their timing are estimates.

Pins per edge
~~~~~~~~~~~~~

Pins leave on M5 through the north and south edges and on M4 through the sides,
and the top adds M7 and M6. The track pitch is 48 nm on M4 and M5 and 64 nm on
M6 and M7, and the plan places one pin per two tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 15 15

   * - Edge
     - Pins
     - Layer and pin pitch
     - Length used
     - Length
   * - Partition south (receive, transmit)
     - 394
     - M5, 96 nm
     - 37.8 um
     - 108.5 um
   * - Partition north (``ing``, ``ret``, clock, reset, ``scan_mode``)
     - 651
     - M5, 96 nm
     - 62.5 um
     - 108.5 um
   * - Partition west and east (status, ``cfg_port_id``, scan)
     - 28, 21
     - M4, 96 nm
     - 2.8 um
     - 108.5 um
   * - Top south, each port
     - 394
     - M5, 96 nm
     - 37.8 um
     - 108.5 um
   * - Top south, fabric field
     - 631
     - M5 and M7 in turn, one pin every 96 nm
     - 60.6 um
     - 60.9 um
   * - Top north (clocks, resets, APB, scan)
     - 158
     - M5, 96 nm
     - 15.2 um
     - 944 um

The top's side edges carry no pins. The north edge of a partition splits into
the ``ing`` group of 325 pins on the west half and the ``ret`` group of 323
pins on the east half, each 31 um of a 54 um half. The fabric field is the
widest of the margins. Its pins alternate between M5 and M7, one every 96 nm,
so that each layer has a pin on one track in four (M5) or three (M7). A 35 um
field with every pin on M5 took nearly every track at the field's foot, and
global routing overflowed there (run ``global_route_cts_trunk``). The 60.9 um
field left an overflow of 5 in the probe of its global placement (run
``place_field_61``).

Receive window and elastic buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Receive data is valid from 100 ps to 450 ps after its clock's rising edge at
the partition pin, and the clock runs at up to 1.0003 GHz (a 999.7 ps period).
With a receive tree insertion of c, the data path d from the pin to the first
receive register must satisfy

.. math::

   c - 92\,\mathrm{ps} + t_{hold} \le d \le c + 520\,\mathrm{ps} - t_{setup}

after the 30 ps setup and 8 ps hold uncertainty. Each picosecond of receive
insertion must be matched by hold padding on the 67 inputs of a group, so the
receive trees are planned short, at about 150 ps against the 350 ps limit.

Each group writes at most one entry every two receive cycles (500.15 M entries
per second at +300 ppm), while the core side can pop one entry a cycle (800 M
entries per second). Because the reader is 1.6 times faster, frequency offset
between a group and ``core_clk`` does not accumulate. Between the two groups it
cannot accumulate either, because the die sends the same flits on both and the
faster group idles (a die-side rule of the interface document). The buffer
therefore holds only latency and skew. Each pointer crossing counts its Gray
bus at the 600 ps limit.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution (entries of one group)
     - Entries
   * - Write pointer to the core side (one rx cycle, 600 ps of Gray delay and
       up to three core cycles, 5.35 ns)
     - 2.7
   * - Pop and read pointer back to the write side (one core cycle, 600 ps of
       Gray delay and up to three rx cycles, 4.85 ns)
     - 2.4
   * - Four words of group skew, held by the leading group
     - 2
   * - Total, of 8
     - 7.1

This leaves 0.9 entries of margin.

The ppm run (test=ppm) checks the buffers and the deskew at the ends of the
receive clock tolerance. In each of its four cases one receive clock of a port
runs at +300 ppm (999.70 ps) and the other at -300 ppm (1000.30 ps) against a
1.25 ns ``core_clk``, and one group leads the other by four words at the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Case
     - ``rx_a_clk``
     - ``rx_b_clk``
     - Leading group
   * - 0
     - +300 ppm
     - -300 ppm
     - a
   * - 1
     - +300 ppm
     - -300 ppm
     - b
   * - 2
     - -300 ppm
     - +300 ppm
     - a
   * - 3
     - -300 ppm
     - +300 ppm
     - b

Every port runs all four cases in turn, port N taking case (N + r) mod 4 in
round r, so each case runs on two ports at a time. A round carries traffic
for 3,000 core cycles (3.75 us) and then drains, and the leading group changes
only while the link is quiet. Opposite offsets are the extreme case for a
port. Each buffer sees its own clock at one end of the range against
``core_clk``, and the two groups drift 600 ppm apart, so their relative phase
sweeps through every value that equal offsets would hold fixed.

A slip is counted each time a receive clock's phase against a nominal 1.0 GHz
receive clock passes a whole word (1 ns). The nominal clock has exactly five
edges to four of ``core_clk``. The testbench takes the phase at every rising
edge of the clock that it drives, as the edges counted since the round began
less the time since then in nominal periods. It is ahead for a fast clock and
behind for a slow one. A slip means that the group has written one word more,
or one fewer, than a nominal group in the same time. Its edges, which a
nominal clock places on a 0.25 ns grid against the ``core_clk`` edges, have
then each moved through four steps of that grid, so the write pointer has
crossed to the core side at every phase. Because the reader is 1.6 times
faster, a slip does not change the buffer's fill, and the design has no status
that counts it. In a round the fast clock gains 1.125 words and the slow one
loses as much, so each port reaches one slip in each direction and two
between its groups.

A flit is checked when the fabric model has compared the header and data of
its transaction on ``fab_req``. It is lost when its transaction was sent on
the link but had not reached ``fab_req`` when the round drained, and it is
reordered when its transaction reached ``fab_req`` after a younger one of the
same ingress queue. The run prints these counts with the slips for every port
and round, and totals for each case. It fails on any lost or reordered flit,
on fewer than one slip in either direction for any port and round, and on a
leading group whose lead at the pins did not reach exactly four words or a
trailing group that ever led. The same run is made on the final netlists of
both levels by ``make ppm-netlist``, with the kit's cell models and the
memory models of the repository.

Credits and queue depths
~~~~~~~~~~~~~~~~~~~~~~~~

A receive link carries at most 500 M flits per second, 0.625 flits per core
cycle. The port's side of the credit loop is about 11 core cycles, two to put a
freed credit into a transmit flit and about nine from the first word of the
next transaction at the pins to its ingress queue. With eight credits per
queue the loop sustains 8/L transactions per cycle for a loop of L cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Needed rate
     - Longest loop
     - Die's share
   * - One port alone, reads (one grant in three cycles)
     - 0.33 per cycle
     - 24 cycles
     - 13 cycles
   * - One port alone, 64-byte writes (link limited, 3 flits)
     - 0.21 per cycle
     - 38 cycles
     - 27 cycles
   * - Eight ports sharing the fabric, writes
     - 1/16 per cycle
     - 128 cycles
     - 117 cycles

A port alone reaches its full read rate only if the die turns a credit into a
read within 13 core cycles (16.25 ns). Under full load each port needs only its
share of the fabric, and the die may then take over 100 cycles.

The return loop (``ret`` beat, return register, pack, ``ret_credit`` and the
top's count) is about 7 cycles. Eight beats of credit sustain 1.1 beats per
cycle against the 0.67 beats per cycle that a transmit link drains (three
flits per two-beat result).

Acknowledgement loop
~~~~~~~~~~~~~~~~~~~~

The posted writes of one stream are acknowledged one at a time, each after the
previous one's confirmation. A stream therefore sustains one posted write per
acknowledgement loop (the ``fab_ack`` register, the fabric, the ``fab_done``
register, the window update and the registered choice of stream, about 7
cycles plus the fabric's own delay). The issue rate of 1.0 with 64-byte posted
writes needs 0.5 writes per cycle over 16 streams, a loop of 32 cycles, so the
fabric's delay from ``fab_ack`` to ``fab_done`` must average at most about 25
cycles in the workload. Completions do not wait for
each other and are not limited by this loop.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Clock (SDC name and source port)
     - Level
     - Period
     - Source and reach
   * - ``core_clk``
     - both
     - 1.25 ns
     - I/O-die PLL. Muxed with ``scan_clk`` once at the top's root
       (``u_core_clock_mux``). The partitions receive the muxed clock.
   * - ``p0_rx_a_clk`` to ``p7_rx_b_clk``
     - top
     - 0.9997 ns
     - PHY adapters, 1.0 GHz within 300 ppm. They pass straight from the south
       pins to the partitions.
   * - ``rx_a_clk``, ``rx_b_clk``
     - partition
     - 0.9997 ns
     - Muxed with ``scan_clk`` inside the partition (``u_rx_a_clock_mux``,
       ``u_rx_b_clock_mux``).
   * - ``apb_clk``
     - top
     - 10 ns
     - APB registers only. Muxed with ``scan_clk`` at the top
       (``u_apb_clock_mux``).
   * - ``scan_clk``
     - both
     - 10 ns
     - Pin of the top, shift mode only. In shift it reaches each partition on
       both clock pins (table of modes below). The partition's ``scan_clk`` pin carries the
       muxed core clock in every mode and clocks nothing in func, and the
       partition's shift constraints name its clock ``scan_clk_rx``.

The receive period is the fastest that the 300 ppm tolerance allows, and timing
at it covers the whole range. All functional clocks are asynchronous to each
other, including the two receive clocks of one port.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Operation
   * - ``func``
     - 0
     - 0
     - Each domain runs on its own clock.
   * - ``shift``
     - 1
     - 1
     - All registers are clocked by ``scan_clk`` through their domain's mux,
       every clock gate is forced open by ``scan_en`` on its test enable, and
       all resets are held inactive. The top delivers the scan clock to each
       partition on ``core_clk`` and on ``scan_clk`` alike: both pins hang on
       the partition's tap of the core trunk, and the ``scan_clk`` pin lies
       further along the same wire.

Scan chains never cross a clock domain. Each partition has four chains (two
core, one ``rx_a``, one ``rx_b``) and the top has three (two core, one APB).

Resets
------

Each clock domain has its own active-low reset input (``core_rst_n``,
``apb_rst_n``, ``pN_rx_a_rst_n``, ``pN_rx_b_rst_n``). Each is synchronized into
its domain by a two-stage reset synchronizer, and all registers reset
synchronously. Assertion and release both pass the two stages. The top and each
partition synchronize ``core_rst_n`` on their own and may leave reset up to two
cycles apart, which the boundary handshakes tolerate. The top's core synchronizer
(``u_core_reset_sync``) has two stages and, after them, 22 register copies of the
synchronized reset, placed beside the registers they reset: one for each of the
ten units, one for each port's hazard buckets, stream counts and held read, and
one for each group of four stream windows. The copies add one cycle to the top's
core reset, and every unit of the top leaves reset on the same edge. Reset state crosses between
domains through further synchronizers (``u_core_reset_to_rx_a``,
``u_core_reset_to_rx_b``, ``u_rx_a_reset_to_core``, ``u_rx_b_reset_to_core``
and ``u_core_reset_to_apb``). The minimum width of each reset, and what each
port shows during and after it, are specified in the interface document
(Resets at the ports).

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Voids all outstanding entries and clears every core register except
       the ports' link sessions, the receive error state of every port
       included. The fabric stop is reset with the same signal. After release
       the top runs the fabric synchronization and issues nothing until it and
       the first configuration copy have completed. Each elastic buffer's write
       side holds its pointers at zero and discards words while it sees the
       core reset. Each port advances its link session if the die has taken
       the initialization flit of the present one (Link session), sends a
       credit initialization flit that carries the session and searches for
       its marker. Reads outstanding at the reset get no result.
   * - ``pN_rx_a_rst_n`` or ``pN_rx_b_rst_n``
     - Link retrain of port N. The pointers of the reset buffer are held at
       zero on both sides. The other buffer is flushed, its read pointer
       stepping one entry per cycle so that its Gray pointer still changes one
       bit at a time. A partly assembled transaction is discarded and the
       receive error state clears. Transactions already in the ingress queues
       stay, and outstanding entries still retire. The port advances its link
       session as Link session states, sends a credit initialization flit once
       its receive path is empty and searches for the marker of the session.
       The transmit path finishes a result already begun and keeps offering
       an initialization flit already offered, but starts no other result or
       control-only flit until the reset's initialization flit has been sent.
       Other ports are not disturbed.
   * - ``apb_rst_n``
     - The APB registers return to their defaults, which are copied to the
       core side. Core traffic is not disturbed.

Link session
~~~~~~~~~~~~

The session field of the flit format tells a flit of the port's present link
session from flits sent before the port's last reset (interface document, Link
session). Each partition holds its port's session as two bits in ``tx_pack``,
in the core domain, with a flag that records that the initialization flit of
the present session has been transferred. ``rob_port`` routes ``tx_valid``,
``tx_ready``, ``tx_data[228]`` (the initialization bit) and
``tx_data[209:208]`` from the partition's transmit pins into ``tx_pack`` for
this. The flag is set only by an initialization flit whose session field equals
the present session, so an older one that the die takes late does not set it.

The session can move on in the first cycle of each reset episode of the port,
which is a cycle in which the synchronized core reset or either receive reset
as seen in the core domain is asserted after one in which none was. Resets that
overlap in the core domain therefore count as one episode. The episode advances
the session by one, modulo 4, and clears the flag in two cases. Either the flag
is set, or an initialization flit of the present session is on ``tx_valid`` in
that cycle while ``tx_ready`` is 1 or the synchronized core reset is not
asserted. The transmit path runs on through a receive reset, so an offered flit
may still be transferred then, and were it not counted the port would send a
second initialization flit of the same session and the die would take its
credits twice. A core reset clears ``tx_valid`` on the edge that ends its first
cycle, so only a transfer on that edge counts. An episode that does not advance
the session keeps it, because the die cannot have taken its initialization flit
and still sends in an older session. From the release onward the receive path
expects the session, and the reset's credit initialization flit carries it.
Every other transmit flit carries a copy taken when the last initialization
flit was sent.

The session and the flag are the only core registers that a core reset alone
does not clear. The die's flits in flight at a core reset carry an older
session, and a register cleared by the core reset could give the new session
that same value. Both are cleared only while the core reset and a receive reset
of the same port are both asserted in the core domain, which happens at
power-on and at a full reset, so the four-state simulation starts from a
defined value. The clear is safe because a receive reset marks a retrain of the
link, during which the die's link layer drops every flit not yet delivered and
sends nothing, and after which it sends only once it has received an
initialization flit. No flit sent before a receive reset therefore reaches the
pins after its release (interface document, Die-side rules).

On the receive path, ``lane_deskew`` compares the session of each marked entry
during its marker search, header bits ``[17:16]`` on group a and entry bits
``[81:80]`` (flit bits ``[209:208]``) on group b, and drops a marked entry of
another session as it drops an unmarked one. A marked flit of an older session
therefore never pairs, whether it arrives whole or split. The write sides of
the two buffers leave a core reset at their own instants, a few receive cycles
apart, and the groups run up to four words apart, so one write side can keep its
group's entry of an old flit while the other still drops its own. Without the
session copy that entry would pair with the other half of the die's first
marked flit of the new session, and the port would stop on a CRC error.
``flit_check`` registers the comparison of each flit's session field against
the port's session, and ``txn_unpack`` takes a flit of another session as
malformed, since the search has dropped every older flit ahead of the marker.
``txn_unpack`` also clears header bits ``[17:16]`` before the header is pushed,
so the top sees them zero. A dropped flit pushes nothing, so it takes no credit.

The field tells the present session from the last three only, so a flit taken
for one of the present session could be an old one if the session moved on
three times while it was in flight. The flight is bounded by the round trip of
the interface document's die-side rules, which begins at the transfer of the
initialization flit that ends the flit's session. The port can already have
advanced once by then, and each further advance needs a reset episode after the
transfer of the initialization flit of the session that it leaves. A receive
reset ends every flight, so the three episodes are core resets, each at least
40 ns wide and so asserted for at least 31 core cycles after synchronization.
Each but the first can begin one cycle after the previous one's release, with
its initialization flit transferred on its first edge, and the flit must
arrive after the last release. Three advances therefore need a flight of at
least 3 x 31 + 1 = 94 core cycles (117.5 ns), and a round trip of at most
100 ns holds at most two.

Floorplan
---------

The die is a strip of 1,004.4 by 243.0 um (4.13 to 1; 1,000.9 um with the
108.54 um partitions of the first route). It follows the
partition's abstract (Floorplan of the top from the partition's abstract), a
38.88 um band between the partition row and the memories (run
``place_band_38``) and the 60.9 um fabric pin field. The eight partitions sit in a row along the south edge, ports 0 to 3
west and 4 to 7 east of the fabric pin field, each opposite its PHY adapter.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Region
     - Position
     - Size
   * - Partitions ``u_port0`` to ``u_port7``
     - South edge, west to east, 4.32 um above it
     - 109.08 x 109.08 um
   * - Channels
     - Between partitions, and between a partition and the die edge
     - About 5 um (at most 10 um)
   * - Fabric pin field
     - South edge between ``u_port3`` and ``u_port4``
     - 60.9 um wide, partition height
   * - Top band
     - Above the partition row, full width
     - 130 um high
   * - Macro block
     - Middle of the band, above the fabric field
     - About 250 x 84 um (estimate)

The fabric pin field is a placement region of the top that holds the fabric
I/O registers right at the pins. It is not a channel, and the channel limit
applies only to the gaps between partitions and between a partition and the die
edge.

The band holds twelve macros. The six banks stand upright, 84 um tall, and the
six register files stand in three columns of two. They are placed in
back-to-back pairs with logic columns between, so that every macro's pin edge
faces logic or a channel and never the back of another macro. Each slice's
macros sit together, with its write queue and read path in the logic column
that their pins face. Standing banks set the band's height and keep the strip
near 4 to 1. The arbiter tree and the return bus run along the band just above
the partitions, with each partition's ``ing`` and ``ret`` registers above its
north edge.

Inside a partition the receive path runs north on the west side and the
transmit path south on the east side. The receive pins lie on the west part of
the south edge, each group's clock pin in the middle of its own data pins, and
the transmit pins on the east part. The elastic buffers and receive trees sit
right behind the receive pins, and the Gray synchronizers beside them, so that
the pointer buses stay short. ``ing_*`` leaves on the west half of the north
edge, ``ret_*`` enters on the east half, and ``core_clk`` enters at the middle
of the north edge beside ``core_rst_n`` and ``scan_mode``.

Partitions route on M1 to M5 and have their supply pins on M5. The top routes
on M1 to M7, and M8 and M9 carry power.

Clocking
--------

``core_clk`` enters at the middle of the top's north edge and passes
``u_core_clock_mux``. One trunk runs down to the band above the partition row
and along it as a balanced binary tree, with a tap at each partition's
``core_clk`` pin, so that the eight taps arrive together by construction.
Beside each tap a local root, a twin of the tap on the same net, drives the
top's own leaves nearest it along the band (band logic, fabric field and macro
clock pins). The top's registers then share the trunk with the partitions'
registers, and both move together from corner to corner.

.. list-table:: ``core_clk`` budget
   :header-rows: 1
   :widths: 44 18 38

   * - Part
     - Insertion at SS
     - Skew or spread, at SS and FF
   * - Pin, root mux and trunk to the eight partition pins
     - at most 380 ps
     - at most 20 ps between the pins, on extracted routes
   * - Partition, ``core_clk`` pin to its registers
     - at most 200 ps
     - at most 60 ps, transmit registers not ahead of the rest
   * - Top registers
     - inside the partitions' register range
     - the top's port registers within 55 ps of their own mean
   * - Total, over all ``core_clk`` sinks of both levels
     - at most 580 ps (limit 600)
     - at most 80 ps (limit 100)

The trunk is built from SLVT inverters every 70 um, with an even count on every
path. Its wires must scale with the cells from corner to corner, so its nets
carry a non-default rule and are routed on M6 and M7 only. The rule doubles the
spacing, while the width stays at the minimum, since the kit's deck forbids a
width of an even multiple of the minimum on these layers (M6.W.3). The global
router has one layer range for every clock net that drives no register, which
the register trees' upper nets share, so the trunk is routed alone in a stage
of its own (``trunk_route``) and the global routing stage reads those routes
back after routing the rest. The top's core clock gates are split as the
partition's are (below), and the top's register trees below each local root
have a buffer every 100 um at most and clusters of 30 sinks within 15 um. One
balance at the tree stage, on its estimate, and one at global routing, on the
routes, bring every sink into a window that ends at the latest, with delay
buffers ahead of the highest clock cell whose whole subtree is early. The
global routing stage takes the tree stage's delay buffers out before its own
balance.

Inside the partition every core clock gate is split into copies that each
drive one group of at most 20 registers within 30 um, with no buffer below the
gate, and the tree builder skips the gates' outputs. Delay buffers in front of a
gate, or at the root of the free registers' tree, then bring each group's mean
to within half a clock buffer of the mean of all core registers, so that no
group, the transmit registers' included, runs ahead.

Each receive clock stays inside its partition. Its tree starts at the clock
pin, passes the partition's clock mux and drives only the write side of its
buffer, about 1,150 registers. The plan is about 150 ps of insertion against
the limit of 350 ps (see Receive window and elastic buffer depth).

Power grid and IR drop
----------------------

Partitions carry M1 and M2 rails and M3 and M5 straps, with supply pins on M5.
The top carries an M8 and M9 mesh fed from bump points, M6 and M7 straps down
to the rails and onto the partitions' M5 pins, and M5 straps over the macros,
whose supply pins are on M4. The bump points are modelled on M9 at a 50 um
pitch over the die and a 25 um pitch over the macro block.

The static drop limit of 2.5% per rail is shared between the levels, since
their drops add. A partition may drop 0.5% from its M5 pins to its cells, and
the top 2.0% from the bumps to any cell or partition pin. Drop is computed at
the typical corner with the workload's activity and the macro powers above.

Throughput and latency
----------------------

The top issues one request beat per cycle on ``fab_req`` and retires one
result per cycle, or one 64-byte read every two. Each resource is sized for
those rates:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Resource
     - Capacity per core cycle
     - Use
   * - ``fab_req``
     - 1 beat
     - 1 per read, 2 per 64-byte write or completion
   * - ``fab_rsp``
     - 1 beat
     - 2 per read, 1 per P/C entry
   * - ``fab_ack``
     - 1 acknowledgement
     - 1 per P/C entry
   * - Return crossbar
     - 1 beat
     - 2 per read
   * - One port's grants
     - 0.33 transactions (one in three cycles, a 64-byte one in four)
     - 1 per transaction
   * - One receive link
     - 0.625 flits
     - 1 per read, 3 per 64-byte write
   * - One transmit link
     - 1 flit
     - 3 per read result

An issue rate of 1.0 fills ``fab_req`` while ``fab_rsp`` carries two beats per
read and one per write. Both stay within one beat per cycle only while reads
are at most half of the transactions. A read-only load is limited to 0.5 by
``fab_rsp`` and by the return crossbar. One port alone issues reads at 0.33 per
cycle, so a full issue rate needs at least three ports. A drain of reads alone
retires at exactly 1.0 with no margin, and acknowledgements add to it on their
own channel. One port alone drains at most 0.67 because of its transmit link,
so a drain must spread over at least two ports.

.. list-table:: Figures printed by the testbench
   :header-rows: 1
   :widths: 26 16 40 18

   * - Figure
     - Run
     - Definition
     - Bound
   * - ``issue_rate``
     - test=workload
     - Request beats taken on ``fab_req`` per core cycle over the measurement
       window, every port backlogged and the fabric always ready
     - at least 1.0
   * - ``retire_rate``
     - test=drain
     - Retirements per core cycle while a backlog of done entries drains. A
       P/C entry counts at the transfer of its acknowledgement on ``fab_ack``,
       and a read counts twice when the last flit of its result is taken on
       ``tx``.
     - at least 1.0
   * - ``completion_latency``
     - test=latency
     - Cycles from the edge that takes the first response beat of a read at
       ``fab_rsp`` to the edge that takes the last flit of its result at
       ``tx``, with ``tx_ready`` high and no other traffic
     - at most 14

The latency budget is 14 cycles, 9 in the top and 5 in the partition. Cycle
t0 is the one in which beat 0 is on the ``fab_rsp`` pins, and each row gives
where the read stands in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Position of the read
   * - t0
     - Beat 0 on the ``fab_rsp`` pins, taken at the end of the cycle
   * - t1
     - Beat 0 in the input register
   * - t2
     - Beat 0 written to its bank from the slice write queue
   * - t3
     - Beat 1 written
   * - t4
     - Done event in the register beside the slice's write queue, done set
       at the end of the cycle
   * - t5
     - Read select
   * - t6
     - Bank and attribute read of beat 0
   * - t7
     - Bank read of beat 1
   * - t8
     - Beat 0 in the return bus register beside the banks
   * - t9
     - Beat 0 on the partition's ``ret`` pins, from the register beside its
       pair of partitions
   * - t10
     - Beat 1 on the ``ret`` pins
   * - t11
     - Beat 1 in the partition's return register
   * - t12
     - Pack and CRC
   * - t13 to t15
     - Flits 0, 1 and 2 on the ``tx`` pins, the last taken at the end of t15

Counted row by row without overlap, the table comes to one cycle over the
budget. The latency run (test=latency) measures 13 cycles on this RTL, 12
before the done event was registered beside the write queue and 11 before the
register beside each pair of partitions was added, so the design overlaps at
least two of the rows. Which rows overlap was not traced, and the budget is
held by the measured figure alone. The bank read cycles rest on the
typical-only SRAM timing and are estimates.

Partition port budgets
----------------------

All partition boundary ports are registered on both sides. The budgets below
are those of the partition's SDC, and every budget counts from the mean clock
arrival at the port's registers, so the clock insertion cancels.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Ports
     - Clock
     - Budget at the partition pin
   * - ``rx_a_*``, ``rx_b_*`` (data, valid, start)
     - ``rx_a_clk``, ``rx_b_clk``
     - Input valid 100 to 450 ps after the clock edge at the pin
   * - ``tx_valid``, ``tx_data``
     - ``core_clk``
     - Output delay 585 ps, hold 0 ps
   * - ``tx_ready``
     - ``core_clk``
     - Input delay 585 ps, hold 0 ps
   * - ``ing_*`` outputs, ``ret_credit``, ``sts_*``
     - ``core_clk``
     - Output delay 750 ps, hold 0 ps
   * - ``ing_ready``, ``ing_np_hold``, ``ret_*`` inputs, ``cfg_port_id``
     - ``core_clk``
     - Input delay 750 ps, hold 0 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk`` (shift)
     - 5 ns

A ``core_clk`` path between a partition register and a top register splits
its 1,250 ps into 500 ps inside the partition, 500 ps on the top's side, 100 ps
of clock skew, 37.5 ps of setup uncertainty and 112.5 ps of margin.

Transmit budgets
~~~~~~~~~~~~~~~~

The transmit ports pass straight from the top's pins to a partition register
(``tx_ready``) or from a partition register to the top's pins (``tx_valid``,
``tx_data``), so the top's 500 ps must also cover its own part of the path. At
the partition pin the budget is therefore larger by that part.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - At SS
   * - Budget at the top's pin, from the mean arrival at the top's port registers
     - 500 ps
   * - The top's port buffer and about 10 um of wire to the partition pin
     - 35 ps
   * - 5% derate on the top's part of the path and on the trunk from the
       common point of the top's and the partition's clocks
     - 20 ps
   * - The partition's clock pin against the top's port registers (the trunk's
       20 ps spread between pins, and 10 ps for the top's port registers within
       their band)
     - 30 ps
   * - Budget at the partition pin, from the mean arrival at the partition's
       core registers
     - 585 ps

The figure holds only while the partition's transmit registers are not ahead
of its other core registers, since the constraints count from the mean of all
of them. The partition's tree stage brings the registers of every clock gate to
within half a clock buffer of that mean. Hold keeps 0 ps at both pins, which
the top's own timing and the flat timing check judge.

The receive ports have the same window at both pins, because a
group's clock and data pass the same port buffers and equal wires in the south
channel. The 0 ps hold budgets on both sides leave the clock skew between a
partition register and a top register to the minimum clock-to-output delay of
the launching register. The top's timing and the flat timing check judge both.

In ``func`` the scan outputs carry no data, but they stay timed so that no
endpoint is left without a constraint. Each of the top's ``scan_out`` ports has
an output delay of half the period of its chain's clock: 625 ps on
``core_clk``, 499.85 ps on a receive clock and 5 ns on ``apb_clk`` (the top's
chain 34). The partition's core chains take the same half period at its pins.
Its receive chains' outputs take a budget derived from the top's, since the
top's receive scan paths run from the receive clock port through the partition
to the north edge, where the plan puts the scan pins. The top's own share of
such a path, from its receive clock port to the partition's clock pin and from
the partition's ``scan_out`` pin to its port, read 164 ps at SS in
``final_clusters``, which missed by 84.8 ps with 391 ps in the partition. The
partition's output delay on ``scan_out[2]`` and ``scan_out[3]`` is therefore
499.85 + 164 ps, plus the 183 ps by which its receive registers' mean clock
arrival, from which its port budgets count, trails its clock pin at SS: 847 ps.
That leaves the partition's path about 306 ps from its clock pin, and the scan
chains end on their flop nearest the pin so that the path is short.

At the top, ``fab_req_ready`` and ``fab_ack_ready`` are used in the cycle in
which they arrive (interface document, Fabric interface), so their logic must
fit in the 587.5 ps left after the 625 ps input delay and the setup
uncertainty.

Timing exceptions
-----------------

Exceptions follow four rules:

* Asynchronous clocks are declared as groups, never as point false paths
  (What does set_clock_groups -asynchronous -allow_path do?, sections 2 and 5).
  The groups use ``-allow_paths``, so that the bounds below stay in force.
* Every crossing keeps a datapath bound, ``set_max_delay
  -ignore_clock_latency`` with ``set_false_path -hold`` on the same points. An
  asynchronous relation does not remove the need for a delay limit (False path
  audit: classifying cross-clock and functional false paths, finding excess
  false paths and validating constraints before sign-off, sections 2 and 4). A
  full false path is never used, since a later ``set_max_delay`` and a false
  path on one path conflict (False paths in timing analysis, section 4.3).
* Each exception is written in the SDC of the mode in which it holds, and no
  exception is shared between modes (Test-mode SDC: DFT shift and capture
  constraints, false path declarations and clock-domain crossings, sections 1
  and 3).
* No wildcard is used without its expansion, the objects it matches and their
  count, recorded in the exception register (False path audit, sections 3 and
  4). Each exception carries its reason in a comment beside it (False paths in
  timing analysis, section 5.3).

Each level keeps its own exception register, with the mode, SDC line, expanded
objects and reason of every exception (Exception register of rob_port, and
Timing exceptions of lubina_rob). The crossings and their bounds are these:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Crossing
     - From and to
     - Bound
   * - Gray write pointer, rx to core
     - ``write_gray`` to stage 1 of ``u_write_gray_sync``, 4 bits per buffer
     - 600 ps
   * - Gray read pointer, core to rx
     - ``read_gray`` to stage 1 of ``u_read_gray_sync``, 4 bits per buffer
     - 600 ps
   * - Overflow flag, rx to core
     - ``overflow`` to stage 1 of ``u_overflow_sync``
     - 1,250 ps
   * - Buffer entries, rx to core
     - ``entries`` to the core-side read registers. Each entry is written at
       least two core edges before the synchronized write pointer allows its
       read.
     - 1,250 ps
   * - Reset inputs
     - Each reset port to stage 1 of every synchronizer that takes it, and at
       the top to the partitions' reset pins
     - One period of the capturing clock
   * - Configuration request, APB to core
     - ``request`` through ``u_request_sync``. ``config_hold[7:0]``,
       ``request_read`` and ``request_index[5:0]`` are held stable while the
       request is open.
     - 1,250 ps
   * - Acknowledge, core to APB
     - ``acknowledge`` through ``u_acknowledge_sync``, with ``response[31:0]``
       held until the next request
     - 1,250 ps
   * - Core reset state, core to APB
     - ``core_rst_n`` through ``u_core_reset_to_apb``
     - 10 ns

In shift mode only ``scan_clk`` exists, and functional inputs reach no
register because each scan flop selects its scan input.

In shift the partition's receive registers take the clock from its ``scan_clk``
pin and its core registers from its ``core_clk`` pin, and the Gray pointers,
the buffer entries, the overflow flags and the ends of the receive chains cross
between them. The ``scan_clk`` pin switches 0 to 50 ps after the ``core_clk``
pin. The partition's shift constraints time the crossings over that window as
the source latency of ``scan_clk_rx``, which paths within the receive domains
share. The window is not all margin: the constraints drive each clock port
through its own BUFx4 cell, which makes the heavily loaded ``core_clk`` port
about 12 ps later than the ``scan_clk`` port at FF, where the top drives both
pins from one tap, so the window covers an offset of about 38 ps at the pins.
The top's clock tree stage read 29.1 to 32.2 ps at SS and FF between the two
pins of every partition on its estimate of the wires (``cts_port_faults``),
and its global routing stage 12.8 to 16.2 ps on the routes
(``global_route_port_faults``). Both stages report the offset of each
partition.
A balance delay in front of a partition is a stronger cell where it drives
both pins. The partitions' timing models are written from their func
constraints and carry no arcs from ``scan_clk``, so the top's own shift timing
cannot see these paths. Flat timing of both levels (``make check-flat-timing``),
part of ``make signoff``, checks them.

Protocol models
---------------

The fabric protocol and the retire unit are model-checked with Murphi
(``make model``), outside CI, as Lubina-ROB model checking describes. Its
section Results gives the state count and time of each run. The four contract
runs find no error (the largest reaches 329,857 states), each of the nine
variants fails with its expected counterexample, and the whole set takes 222 s
with no model cut down. The models hold a read for every unconfirmed P/C entry
of its stream and offer a read only when the P/C queue is empty, so the
design's narrower hold and its offer of the older queue head are not covered.

RTL freeze
----------

The RTL of both levels is frozen at commit 96cf565. From then on an RTL change
needs a reason from a report, a review finding or a failing test, named in its
commit, and continuous integration runs the bench with coverage at both levels
on every change. The last changes before the freeze came from the first pass's
sign-off run: the top's registers that only held constants (the return
crossbar's fixed completion header fields and the port number in the arbiter's
row registers) are constants in the RTL, and the core reset synchronizer's
first stage feeds one second stage, whose value is then copied once per region.

At the freeze the placed partition's cells take 6,740.8 um2 (59.4% of its
core, place stage of run route_third), and the partition's utilization of 58% gives
a core of 106.92 um and an outline of 109.08 um square, which the top's
floorplan takes from the partition's abstract.

The first RTL change after the freeze is the session field of the flit format
(Link session), with review finding V5 as its reason. It adds seven flops to
each partition: the session, its copy for transmit flits, the reset episode
flag, the flag of a transferred initialization flit and the session bit of the
receive path. Header bits ``[17:16]`` are now cleared before the ingress
queues, so synthesis removes the 36 flops that held them in the queues and the
assembly and output registers, and the partition has 29 flops fewer than at
the freeze.

Four faults at the ports changed the RTL next, each with a bench run that
failed before the change (test=grants, test=apb): the arbiter's round-robin
pointer, the ingress queue's offer after a last beat with the free list's
refill, the copy of ``PORT_ENABLE`` and the APB address decode. The
partition's ``scan_clk`` pin then took the muxed core clock at the top (Clocks
and modes).

Mutants the bench does not catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check at the top leaves five of its fixed draw alive. For
each, the reasoning below shows that no run the bench can drive changes an
output, and a scratch copy of the bench that compared a per-cycle signature of
every top output found all ten runs identical to the unmutated netlist. They
stay listed as weaknesses of the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - ``tracker``, bit 26 of the status arm of a slice's attribute write
       inverted
     - The status arm is written only when ``attr_mine`` is low, and its write
       mask then covers bits 60 to 57 alone, so the flipped bit never reaches
       the register file.
   * - ``port_arbiter``, bit 1 of a port's ``transaction_slice`` stuck at 1
     - The register is read only for the second beat of a transaction, which
       writes no attribute row, and by the ``beat_slot_exact`` assertion, which
       the mutants leave out. It has no functional load.
   * - Test enable of one receive buffer entry's clock gate stuck at 0
     - The enable matters only while ``scan_en`` is high. The RTL has no scan
       chains, and the extra clock edges only load an entry without reset that
       is written again before it is read. The scan shift simulation on the
       netlists is what exercises these pins.
   * - ``elastic_buffer``, ``aligned`` of port 7's group b never cleared by
       reset
     - Words before the first start marker then enter the buffer, but every
       reset of that write side also resets the deskew, which drops each
       unmarked head of group b faster than the write side fills it. Only a
       reset pulse shorter than the specified eight cycles would reach it.
   * - ``stream_window``, ``~filled[i]`` stuck at 1 in ``count_is``
     - ``count_is`` feeds only the write qualifier, and the two values differ
       only when the window is full, when neither the direct write nor the
       registered refill grant can occur.

Targets
-------

Each measured figure names the run that gave it; the README's table of targets
carries the same figures with the commit behind each run.

.. list-table::
   :header-rows: 1
   :widths: 24 24 18 34

   * - Target
     - Limit
     - Checked by
     - Measured
   * - ``core_clk`` at SS, 0.63 V, 100 C
     - 1.25 ns
     - Sign-off timing, both levels
     - Partition +8.6 ps setup, +7.0 ps hold at FF, extracted
       (route_scan_clock, SIGNOFF PASS). Top -150.1 ps setup, -4.0 ps hold at FF in the
       whole sign-off run (final_port_faults): open
   * - Receive ports
     - Valid 100 to 450 ps after the clock at the pin
     - Sign-off SDC check
     - Partition: passes in the whole sign-off run (route_third)
   * - Transmit and fabric ports
     - 500 ps and 625 ps on ``core_clk``, 0 ps hold
     - Sign-off SDC check
     - Partition: passes in the whole sign-off run (route_third)
   * - APB ports
     - 5 ns on ``apb_clk``
     - Sign-off SDC check
     - Top: see the first pass's record
   * - Uncertainty
     - Setup 3% of the period, hold 8 ps
     - Sign-off SDC check
     - Partition: passes in the whole sign-off run (route_third)
   * - ``core_clk`` tree
     - Insertion at most 600 ps, skew at most 100 ps over all levels
     - Own check, flat
     - 643.0 ps and 100.3 ps at SS, 481.8 ps and 113.4 ps at FF, flat
       (final_port_faults with route_port_faults): open
   * - Receive trees
     - Insertion at most 350 ps, skew at most 80 ps
     - Own check
     - 173.7 and 183.6 ps, skew 13.0 and 13.3 ps at SS in the partition
       (route_third); 199.0 to 201.9 ps, skew 13.0 to 13.3 ps flat at the top
       (route_rebuild)
   * - Gray buses (32)
     - At most 600 ps per bit, 120 ps spread between bits
     - Gray-bus report
     - 152.0 ps worst bit, 15.3 ps spread, all 32 buses flat
       (route_first_pass, route_rebuild)
   * - Partition utilization
     - 58%
     - Floorplan check
     - 59.4% placed, 66.4% routed with taps, tree and repair buffers
       (route_third)
   * - Channels
     - At most 10 um
     - Floorplan check
     - 16 channels, widest 8.86 um on the routed top (route_rebuild)
   * - SLVT cells
     - At most 25% of cells
     - Own check
     - 3.9% partition (route_third), 3.6% top, 3.8% of the chip
       (route_rebuild)
   * - Static IR drop
     - 0.5% partition, 2.0% top, 2.5% per rail
     - Sign-off IR check, both levels
     - Top VDD 1.05%, VSS 0.92% (final_port_faults, ideal supplies at the
       top's M9 pin shapes). Partition VDD 0.330%, VSS 0.216%
       (route_scan_clock)
   * - Cells as placed
     - About 209,000 in all
     - Sign-off size check (at most 1.5 times 48,000 per partition and
       34,000 top)
     - 41,467 per partition routed (route_scan_clock); 67,165 top cells in
       the size check, buffers and ties aside (final_port_faults): passes
   * - ``issue_rate``, ``retire_rate``
     - At least 1.0 each
     - test=workload, test=drain
     - 1.000 and 1.083 (bench, RTL of this specification's freeze)
   * - ``completion_latency``
     - At most 14
     - test=latency
     - 13 (bench)
   * - Receive clocks at +300 and -300 ppm with four words of skew
     - No lost or reordered flit, at least one slip each way per case
     - test=ppm
     - None lost or reordered in 8,255 transactions (17,739 flits checked),
       one slip ahead and one behind on every port in every case (the
       sign-off tool's bench check on the RTL of commit 40e735f, with the
       bench that states these cases)
