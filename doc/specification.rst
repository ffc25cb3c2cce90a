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
return on the transmit link. The receive link therefore needs no
backpressure.

The top arbitrates round-robin over the ports whose offered transaction can be
accepted. It allocates an entry from the port's free list, records the entry's
attributes and stream, and sends the request on ``fab_req`` with the tag
``{port, slot}``. The fabric answers each request once. A read's two response
beats are written into the result store, and the entry is done on the edge that
writes the second beat. A posted write or completion is done on its one
response beat.

Results retire in two ways:

* A read retires as soon as it is done and its port has return credit for two
  beats, in any order. One read retires every two cycles over all ports. Its
  beats are read from the result store, carried by the return crossbar to the
  port, packed into three flits with the CRC and sent to the die.
* A P/C entry joins its stream's list. Sixteen streams exist, two per port,
  chosen by a header bit. Each stream keeps the eight oldest entries that
  its head has not yet passed in a head window. An entry is acknowledged on ``fab_ack`` when it is
  done and no older posted write in its window is still unconfirmed. The home
  confirms each acknowledgement on ``fab_done``. The head moves past the leading
  run of confirmed positions, their slots return to the free list and the
  window refills. The scan and the head advance form a one-cycle loop.

The block keeps these ordering rules:

* A posted write or completion takes effect after every older posted write of
  its stream.
* A read is issued only while its stream has no unconfirmed P/C entry, and no
  unconfirmed posted write of its port falls in its hazard bucket.
* Posted writes and completions may pass reads, posted writes may pass
  completions, completions may pass each other, and reads may pass each other.
* Nothing is ordered between ports.

Because eight slots of each port are kept for P/C traffic and reads do not
enter the windows, a read that cannot retire does not block a posted write or a
completion. The outcome of each collision of requests is listed in the
interface document (Ordering and collisions).

Units
-----

.. list-table:: Partition ``rob_port``
   :header-rows: 1
   :widths: 22 22 16 40

   * - Unit
     - Instance
     - Domain
     - Function
   * - ``elastic_buffer``
     - ``u_buffer_a``, ``u_buffer_b``
     - rx write, core read
     - Pairs two words into a 128-bit entry. Gray write pointer to the core
       side and Gray read pointer back, each through a two-stage synchronizer.
       Sticky overflow flag.
   * - ``lane_deskew``
     - ``u_deskew``
     - core
     - Discards words up to the start marker after a reset, then pops both
       buffers together and forms one flit a cycle.
   * - ``flit_check``
     - ``u_check``
     - core
     - Checks the CRC, the kind and the start marker.
   * - ``txn_unpack``
     - ``u_unpack``
     - core
     - Splits flits into transactions and checks their framing.
   * - ``ingress_queue``
     - ``u_ingress``
     - core
     - P/C and NP queues, link credit count, drives ``ing_*``.
   * - ``tx_pack``
     - ``u_pack``
     - core
     - Return buffer, ``ret_credit``, packs results and credits into flits.
   * - ``tx_crc``
     - ``u_crc``
     - core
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
     - One pipelined 256-bit bus along the strip with a valid per port, and
       return credit counts per port.
   * - ``apb_regs``
     - ``u_apb_regs``
     - APB registers and the configuration handshake to the core side.

Memories are instantiated only through the wrappers ``sram_256x128``
(``fakeram_256x128``) and ``rf_128x64`` (``fakeregfile_128x64``), with models
written by the team.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - ``ENTRIES_PER_PORT``
     - 64 planned. 48, 64, 80 and 96 are legal, chosen at the first synthesis
       to bring the placed total nearest 209,000 cells.
   * - Slices P
     - ``ENTRIES_PER_PORT / 16``, 4 at 64 entries. A slice holds 128 entries.
   * - Slot
     - 6 bits at 48 and 64 entries, 7 bits at 80 and 96
   * - Tag
     - ``{port, slot}``, 9 bits at 64 entries, carried in 10-bit fabric tag
       fields with the upper bits zero
   * - Slice of entry (port, slot)
     - ``(slot + port) mod P``
   * - Result store row
     - ``{port, slot div P, beat}``, 8 bits
   * - Macros
     - Per slice two 256x128 banks, one attribute and one link 128x64 register
       file. 16 macros at 64 entries.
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
   * - Link credits
     - One per free ingress queue entry, per queue
   * - Transmit return buffer
     - 8 beats. Return credits count beats.
   * - Hazard filter
     - 16 buckets per port. The bucket of a line address is
       ``line_address[3:0] ^ line_address[7:4]``.
   * - Status counters
     - 16 bits, wrapping

Cells and area
~~~~~~~~~~~~~~

The partition's size is set by its storage. The fixed queue and buffer depths
above need about 11,600 flops, close to half of the 24,000 cells planned. The
estimate below takes 0.36 um2 for a scan flop (``SDFHx1``) and 0.12 um2 for an
average other cell. It assumes that queue entries are loaded through clock
gates, one per entry. A hold mux on each stored bit would add about 9,500
cells per partition. All figures in this section are estimates, to be replaced
by the first placement.

.. list-table:: Partition estimate
   :header-rows: 1
   :widths: 46 18 18

   * - Unit
     - Flops
     - Other cells
   * - Elastic buffers (2 x 8 x 128 bits, pairing, pointers)
     - 2,260
     - 1,300
   * - Deskew and check registers, receive CRC
     - 520
     - 2,000
   * - Unpack
     - 100
     - 600
   * - Ingress queues and ``ing`` register
     - 5,460
     - 3,200
   * - ``ret`` register, return buffer, pack, transmit CRC and register
     - 3,140
     - 3,900
   * - Status, credits, resets and control
     - 120
     - 1,400
   * - Total
     - 11,600
     - 12,400

The partition's cells take about 5,700 um2. At the partition utilization of
58% the outline is about 9,800 um2, which is about 99 um square.

The top holds about 17,300 flops (entry state, windows, hazard counts, the
``ing`` and ``ret`` registers at each partition, the result store's write
queues and the fabric registers) and about 16,000 other cells, about 33,000
cells and 8,100 um2 in all, within the planned size of 34,000 that the size
check holds. With 24,000 cells per partition the placed total at 64 entries
comes to about 225,000, and 48 entries, the legal value nearest 209,000, is
the expected choice of the first synthesis.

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
     - 8
     - 11,236
     - 4 mW each
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8
     - 2,247
     - 2 mW each
   * - Total
     -
     - 16
     - 13,483
     - 48 mW

All signal and supply pins of both macros lie on M4, the signal pins along
the west edge (the 84 um and 33.6 um sides). The 48 mW over 13,483 um2 is
3.6 W/mm2, which sets the power grid over the macro block.

Both macros have only a typical timing view (0.7 V, 25 C), with 218 ps from
clock to output and 50 ps of setup. They are timed with a 10% derate, and
figures that rest on their timing are estimates.

Pins per edge
~~~~~~~~~~~~~

Pins on the north and south edges leave on vertical layers (M5 at a 48 nm pitch
in a partition, M5 and M7 at 48 and 64 nm at the top). Pins on the side edges
leave on the horizontal layers (M4 at 48 nm in a partition, M4 and M6 at 48 and
64 nm at the top). The plan places one pin per two tracks.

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
     - 99 um
   * - Partition north (``ing``, ``ret``, clock, reset, ``scan_mode``)
     - 651
     - M5, 96 nm
     - 62.5 um
     - 99 um
   * - Partition west (receive status, scan)
     - 29
     - M4, 96 nm
     - 2.8 um
     - 99 um
   * - Partition east (``cfg_port_id``, transmit status, scan)
     - 21
     - M4, 96 nm
     - 2.0 um
     - 99 um
   * - Top south, each port
     - 394
     - M5, 96 nm
     - 37.8 um
     - 99 um
   * - Top south, fabric field
     - 631
     - M5 at 96 nm and M7 at 128 nm
     - 34.6 um
     - 35 um
   * - Top north (clocks, resets, APB, scan)
     - 158
     - M5, 96 nm
     - 15.2 um
     - 870 um
   * - Top west and east
     - 0
     - M4, M6
     -
     - 205 um

The north edge of a partition splits into the ``ing`` group of 325 pins on the
west half and the ``ret`` group of 323 pins on the east half, each 31 um of a
49.5 um half. The fabric field is the narrowest of the margins. At one pin per
two tracks on both M5 and M7 it holds 637 pins. The field cannot be
narrower than 35 um unless pins use every M5 track (729 pins).

Receive window and elastic buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Receive data is valid from 100 ps to 450 ps after its clock's rising edge at
the partition pin, and the clock runs at up to 1.0003 GHz (a 999.7 ps period).
With a receive tree insertion of c, the data path d from the pin to the first
receive register must satisfy

.. math::

   c - 92\,\mathrm{ps} + t_{hold} \le d \le c + 520\,\mathrm{ps} - t_{setup}

after the 30 ps setup and 8 ps hold uncertainty. Each picosecond of receive
insertion must be matched by hold padding on the 67 inputs of a group. The
receive trees are therefore planned short, at about 150 ps against the 350 ps
limit.

Each group writes at most one entry every two receive cycles (500.15 M entries
per second at +300 ppm), while the core side can pop one entry a cycle (800 M
entries per second). Because the reader is 1.6 times faster, frequency offset
between a group and ``core_clk`` does not accumulate. Between the two groups it cannot
accumulate either, because the die sends the same flits on both and the faster
group idles (a die-side rule of the interface document). The buffer therefore
holds only latency and skew:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution (entries of one group)
     - Entries
   * - Write pointer to the core side (one rx cycle and up to three core cycles)
     - 2.4
   * - Pop and read pointer back to the write side (one core cycle and up to
       three rx cycles)
     - 2.1
   * - Four words of group skew, held by the leading group
     - 2
   * - Total, of 8
     - 6.5

This leaves 1.5 entries of margin. The ppm run (test=ppm) holds the groups
300 ppm off in each direction with four words of skew.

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
   * - One port alone, reads (grant limited)
     - 0.5 per cycle
     - 16 cycles
     - 5 cycles
   * - One port alone, 64-byte writes (link limited, 3 flits)
     - 0.21 per cycle
     - 38 cycles
     - 27 cycles
   * - Eight ports sharing the fabric, writes
     - 1/16 per cycle
     - 128 cycles
     - 117 cycles

With eight entries per queue a port alone reaches its full read rate only if
the die turns a credit into a read within 5 core cycles (6.25 ns). Under full
load each port needs only its share of the fabric, and the die may then take
over 100 cycles.

The return loop (``ret`` beat, return register, pack, ``ret_credit`` and the
top's count) is about 7 cycles. Eight beats of credit sustain 1.1 beats per
cycle against the 0.67 beats per cycle that a transmit link drains (three
flits per two-beat result).

Acknowledgement loop
~~~~~~~~~~~~~~~~~~~~

The posted writes of one stream are acknowledged one at a time, each after the
previous one's confirmation. A stream therefore sustains one posted write per
acknowledgement loop (the ``fab_ack`` register, the fabric, the ``fab_done``
register and the window update, about 4 cycles plus the fabric's own delay).
The issue rate of 1.0 with 64-byte posted writes needs 0.5 writes per cycle
over 16 streams. The fabric's delay from ``fab_ack`` to ``fab_done`` must
therefore average at most about 28 cycles in the workload. Completions do not
wait for each other and are not limited by this loop.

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
     - Pin. Shift mode only.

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
     - All registers are clocked by ``scan_clk`` through their domain's mux
       and all resets are held inactive. The top delivers the scan clock to each
       partition on ``core_clk``.

Scan chains never cross a clock domain. Each partition has four chains (two
core, one ``rx_a``, one ``rx_b``) and the top has three (two core, one APB).

Resets
------

Each clock domain has its own active-low reset input (``core_rst_n``,
``apb_rst_n``, ``pN_rx_a_rst_n``, ``pN_rx_b_rst_n``). Each is synchronized into
its domain by a two-stage reset synchronizer, and all registers reset
synchronously. Assertion and release both pass the two stages, and the
interface document gives the cycle in which each port can first take a
transfer. The top and each partition synchronize ``core_rst_n`` on their own and may
leave reset one cycle apart, which the boundary handshakes tolerate.
Reset state crosses between domains through further synchronizers
(``u_core_reset_to_rx_a``, ``u_core_reset_to_rx_b``, ``u_rx_a_reset_to_core``,
``u_rx_b_reset_to_core`` and ``u_core_reset_to_apb``).

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Voids all outstanding entries and clears the tracker, windows, queues,
       return buffers and status counters. The fabric stop is reset with the
       same signal. After release the top runs the fabric synchronization and
       issues nothing until it and the first configuration copy have
       completed. Each elastic buffer's write side holds its pointers at zero
       and discards words while it sees the core reset. Each port then sends a
       credit initialization flit and waits for a start marker on both groups.
       The receive error state of each port is kept. Reads outstanding at the
       reset get no result, and the die must recover them by its own timeout.
   * - ``pN_rx_a_rst_n`` or ``pN_rx_b_rst_n``
     - Link retrain of port N. Both buffers of the port are flushed, the
       pointers of the reset buffer are held at zero on both sides, a partly
       assembled transaction is discarded and the receive error state clears.
       Transactions already in the ingress queues stay, and outstanding entries
       still retire. The port sends a credit initialization flit and waits for
       a start marker on both groups. The transmit path and other ports are
       not disturbed.
   * - ``apb_rst_n``
     - The APB registers return to their defaults, and the defaults are sent
       to the core side, which enables all ports. An APB access in progress is
       abandoned. Core traffic is otherwise not disturbed.

What each port shows during and after these resets is specified in the
interface document (Resets at the ports).

Floorplan
---------

The die is a strip of about 870 by 205 um (4.2 to 1). These figures follow
from the cell estimate above and are replaced by the first placement. The
eight partitions sit in a row along the south edge, ports 0 to 3 west and 4 to 7
east of the fabric pin field, each opposite its PHY adapter.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Region
     - Position
     - Size (estimate)
   * - Partitions ``u_port0`` to ``u_port7``
     - South edge, west to east
     - 99 x 99 um
   * - Channels
     - Between partitions, and between a partition and the die edge
     - 5 um, about 4 um at the south edge (at most 10 um)
   * - Fabric pin field
     - South edge between ``u_port3`` and ``u_port4``
     - 35 um wide, partition height
   * - Top band
     - Above the partition row, full width
     - about 100 um high
   * - Macro block
     - Middle of the band, above the fabric field
     - about 250 x 84 um

The fabric pin field is a placement region of the top that holds the fabric
I/O registers right at the pins. It is not a channel, and the channel limit
applies only to the gaps between partitions and between a partition and the die
edge.

The banks stand upright, 84 um tall, in two mirrored groups of four whose pin
edges face a central logic column, and the register files sit in pairs beside
that column, also facing it. The column holds the result store's write queues
and read path, and the retire and issue logic sits on both sides of the block.
Standing banks set the band's height and keep the strip near 4 to 1. The
arbiter tree and the return bus run along the band just above the partitions,
with each partition's ``ing`` and ``ret`` registers above its north edge.

Inside a partition the receive path runs north on the west side and the
transmit path south on the east side. The receive pins lie on the west part of
the south edge, each group's clock pin in the middle of its own data pins, and
the transmit pins on the east part. The elastic buffers and receive trees sit
right behind the receive pins, and the Gray synchronizers beside them, so that
the pointer buses stay short. ``ing_*`` leaves on the west half of the north
edge, ``ret_*`` enters on the east half, and ``core_clk`` enters at the middle
of the north edge beside ``core_rst_n`` and ``scan_mode``. The receive status
and most scan pins sit on the west edge, and ``cfg_port_id``, the transmit
status and the other scan outputs on the east edge.

Partitions route on M1 to M5 and have their supply pins on M5. The top routes
on M1 to M7, and M8 and M9 carry power.

Clocking
--------

``core_clk`` enters at the middle of the top's north edge and passes
``u_core_clock_mux``. One trunk runs along the band as a balanced binary tree
with a tap at each partition's ``core_clk`` pin, so that the eight taps arrive
together by construction. The top's own leaves (band logic, fabric field and
macro clock pins) are built from the same trunk and balanced to the arrival at
the partitions' registers.

.. list-table:: ``core_clk`` budget
   :header-rows: 1
   :widths: 60 20 20

   * - Segment
     - Insertion
     - Skew
   * - Pin, root mux and trunk root
     - 50 ps
     -
   * - Trunk to the partition clock pins
     - 250 ps
     - 20 ps
   * - Partition tree
     - 250 ps
     - 40 ps
   * - Top leaves, matched to the partition registers
     -
     - 40 ps
   * - Total, over all ``core_clk`` sinks of all levels
     - 550 ps (limit 600)
     - 100 ps (limit 100)

Because the eight partitions are copies of one hardened block, their trees are
identical and the skew between them is the trunk's tap mismatch. The top's
tree takes each partition's clock pin as a sink with the internal insertion
given by the partition's timing view.

Each receive clock stays inside its partition. Its tree starts at the clock
pin, passes the partition's clock mux and drives only the write side of its
buffer, about 1,150 registers. The limits are 350 ps insertion and 80 ps skew,
and the plan is about 150 ps of insertion (see Receive window and elastic
buffer depth). Between the top's pins and a partition's pins, a group's clock
and data pass the same port buffers and equal wires in the south channel, so
the window at the partition pin matches the one at the top's pin.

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
the typical corner with the workload's activity and 4 mW per 256x128 macro and
2 mW per register file.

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
     - 0.5, or two beats in three cycles for 64-byte writes
     - Never granted two cycles running, except for a second beat
   * - One receive link
     - 0.625 flits
     - 1 per read, 3 per 64-byte write
   * - One transmit link
     - 1 flit
     - 3 per read result

An issue rate of 1.0 fills ``fab_req`` while ``fab_rsp`` carries two beats per
read and one per write. Both stay within one beat per cycle only while reads
are at most half of the transactions (one read per 64-byte write or fewer). A
read-only load is limited to 0.5 by ``fab_rsp`` and by the return crossbar.
A drain of reads alone retires at exactly 1.0 with no margin, and
acknowledgements add to it on their own channel. One port alone drains at most
0.67 because of its transmit link. A drain must therefore spread over at least
two ports.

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
     - Retirements per core cycle while a backlog of done entries drains, a
       64-byte read counted twice
     - at least 1.0
   * - ``completion_latency``
     - test=latency
     - Cycles from the edge that takes the first response beat of a read at
       ``fab_rsp`` to the edge that takes the last flit of its result at
       ``tx``, with ``tx_ready`` high and no other traffic
     - at most 14

No run has measured these figures yet.

The first latency budget is 13 cycles, counting the edge on which each stage
registers the last item it needs:

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Stage
     - Cycles
     - Cycle count
   * - ``fab_rsp`` input register takes beat 0
     - 1
     - 1
   * - Two bank writes, done set on the edge that writes beat 1
     - 2
     - 3
   * - Retire select
     - 1
     - 4
   * - Two bank reads
     - 2
     - 6
   * - Return crossbar
     - 2
     - 8
   * - Partition return register
     - 1
     - 9
   * - Pack and CRC in one stage
     - 1
     - 10
   * - Three flits through the transmit register
     - 3
     - 13

This leaves one cycle of the 14. The bank read stages rest on the typical-only
SRAM timing and are estimates.

Partition port budgets
----------------------

All partition boundary ports are registered on both sides. The budgets below
are those of the partition's SDC.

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
     - Output delay 500 ps, hold 0 ps
   * - ``tx_ready``
     - ``core_clk``
     - Input delay 500 ps, hold 0 ps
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

The transmit ports carry the same 500 ps at the partition pin as at the top's
pin. The top's port buffer and the wire across the south channel must fit in
the partition's own slack. The partition therefore closes ``tx_*`` with at
least 40 ps of slack. The receive ports have the same window at both pins, which
holds as long as clock and data of a group see matched paths through the top.
The 0 ps hold budgets on both sides leave the clock skew between a partition
register and a top register to the minimum clock-to-output delay of the
launching register. The flat timing check covers both cases.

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

The exception register lists each exception below with its mode, its SDC line,
its expanded objects and its reason, and the sign-off record shows when one
widens. Gray pointer bits carry their 600 ps limit. Other
single-bit levels (overflow flags, resets and handshake levels) carry one
period of the capturing clock. A data bus qualified by a synchronized control
carries one destination period, because the receiver uses it no earlier than
two destination edges after the control first arrives. All reset inputs are
asynchronous and carry such a bound from the port to each first synchronizer
stage that takes them.

.. list-table::
   :header-rows: 1
   :widths: 9 10 34 10 11 26

   * - Mode
     - Level
     - Exception and objects
     - Count
     - Bound
     - Reason
   * - func
     - both
     - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - 2
     -
     - Selects functional clocks and capture paths.
   * - func
     - partition
     - Groups ``core_clk``, ``rx_a_clk``, ``rx_b_clk``
     - 3
     -
     - Independent sources.
   * - func
     - top
     - Groups ``core_clk``, ``apb_clk`` and each of the 16 receive clocks
     - 18
     -
     - Independent sources.
   * - func
     - partition
     - ``write_gray`` to ``u_write_gray_sync`` stage 1, both buffers
     - 8 bits
     - 600 ps
     - Gray pointer, one bit changes per write.
   * - func
     - partition
     - ``read_gray`` to ``u_read_gray_sync`` stage 1, both buffers
     - 8 bits
     - 600 ps
     - Gray pointer, one bit changes per read.
   * - func
     - partition
     - ``overflow`` to ``u_overflow_sync`` stage 1, both buffers
     - 2
     - 1,250 ps
     - Sticky level.
   * - func
     - partition
     - ``entries`` of both buffers to the core-side read registers
     - from the netlist
     - 1,250 ps
     - Written at least two core edges before the synchronized write pointer
       allows the read.
   * - func
     - partition
     - Ports ``core_rst_n``, ``rx_a_rst_n`` and ``rx_b_rst_n`` to stage 1 of
       ``u_core_reset_sync``, ``u_rx_a_reset_to_core`` and
       ``u_rx_b_reset_to_core``
     - 3
     - 1,250 ps
     - Asynchronous reset inputs into the core domain.
   * - func
     - partition
     - Ports ``rx_a_rst_n``, ``rx_b_rst_n`` and ``core_rst_n`` to stage 1 of
       ``u_rx_a_reset_sync``, ``u_rx_b_reset_sync``, ``u_core_reset_to_rx_a``
       and ``u_core_reset_to_rx_b``
     - 4
     - 999.7 ps
     - Asynchronous reset inputs into the receive domains.
   * - func
     - top
     - Request to ``u_request_sync`` stage 1
     - 1
     - 1,250 ps
     - Handshake level into the core domain.
   * - func
     - top
     - Acknowledge to ``u_acknowledge_sync`` stage 1, and the core reset state
       to ``u_core_reset_to_apb`` stage 1
     - 2
     - 10 ns
     - Levels into the APB domain.
   * - func
     - top
     - Held configuration (``PORT_ENABLE``) to its core-side copy
     - 8
     - 1,250 ps
     - Held stable while a request is open.
   * - func
     - top
     - Held read data and error from the core side to the APB side
     - 33
     - 10 ns
     - Held stable until the acknowledge is seen.
   * - func
     - top
     - Ports ``core_rst_n`` to ``u_core_reset_sync`` stage 1 and
       ``apb_rst_n`` to ``u_apb_reset_sync`` stage 1, and the reset ports to
       the reset pins of ``u_port0`` to ``u_port7``
     - 26
     - One period of the capturing clock
     - Asynchronous reset inputs. Each partition bounds its own part.
   * - shift
     - both
     - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - 2
     -
     - Selects ``scan_clk`` on all registers, the scan path of each flop and
       inactive resets.
   * - shift
     - partition
     - ``scan_clk`` defined on the ports ``scan_clk`` and ``core_clk``
     - 2
     -
     - The top delivers the scan clock on ``core_clk`` in this mode.

In shift mode only one clock exists, and functional inputs reach no register because
each scan flop selects its scan input.

Protocol models
---------------

The fabric protocol and the retirement pipeline are model-checked with Murphi
(``make model``), outside CI. The message model takes one stream, a die, two
unordered homes and a consumer, and checks that a read sees every older posted
write of its stream, that a flag is never seen before its data, that each tag
has one owner, and that nothing deadlocks, across a core reset and the fabric
synchronization. The pipeline model follows the head window cycle by cycle
with its tables. No result of either model is recorded yet. What each model
leaves out will be stated with its results.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 32 30 22 16

   * - Target
     - Limit
     - Checked by
     - Measured
   * - ``core_clk`` at SS, 0.63 V, 100 C
     - 1.25 ns
     - Sign-off timing, both levels
     - not yet measured
   * - Receive ports
     - Valid 100 to 450 ps after the clock at the pin
     - Sign-off SDC check
     - not yet measured
   * - Transmit and fabric ports
     - 500 ps and 625 ps on ``core_clk``, 0 ps hold
     - Sign-off SDC check
     - not yet measured
   * - APB ports
     - 5 ns on ``apb_clk``
     - Sign-off SDC check
     - not yet measured
   * - Uncertainty
     - Setup 3% of the period, hold 8 ps
     - Sign-off SDC check
     - not yet measured
   * - ``core_clk`` tree
     - Insertion at most 600 ps, skew at most 100 ps over all levels
     - Own check, flat
     - not yet measured
   * - Receive trees
     - Insertion at most 350 ps, skew at most 80 ps
     - Own check
     - not yet measured
   * - Gray buses (32)
     - At most 600 ps per bit, 120 ps spread between bits
     - Gray-bus report
     - not yet measured
   * - Partition utilization
     - 58%
     - Floorplan check
     - not yet measured
   * - Channels
     - At most 10 um
     - Floorplan check
     - not yet measured
   * - SLVT cells
     - At most 25% of cells
     - Own check
     - not yet measured
   * - Static IR drop
     - 0.5% partition, 2.0% top, 2.5% per rail
     - Sign-off IR check, both levels
     - not yet measured
   * - Cells as placed
     - About 209,000 in all
     - Sign-off size check (planned 48,000 per partition and 34,000 top)
     - not yet measured
   * - ``issue_rate``, ``retire_rate``, ``completion_latency``
     - At least 1.0, at least 1.0, at most 14
     - test=workload, test=drain, test=latency
     - not yet measured
   * - Receive clocks 300 ppm apart with four words of skew
     - No lost or reordered flit
     - test=ppm
     - not yet run
