Lubina-ROB interface
====================

The chip sees the ports of the top level, ``lubina_rob``. The ports of the
partition, ``rob_port``, are internal, but the partition is verified and signed
off on its own and they are specified here as well. Sizes and timing budgets
are given in the Lubina-ROB specification and are not repeated here.

A valid and ready pair transfers on a rising edge of its clock at which both are
1. Unless a rule below says otherwise, a sender that raises valid holds valid
and its payload until the transfer. Bit vectors are little-endian, and
``[n:m]`` names bits n down to m.

Top-level ports
---------------

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core domain reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - APB domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for all registers and holds all resets
       inactive
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - 35
     - ``scan_clk``
     - Chain inputs. Bits ``[4N+3:4N]`` serve partition N (core, core,
       ``rx_a``, ``rx_b`` from the low bit). Bits 32 and 33 serve the top's
       core chains and bit 34 its APB chain.
   * - ``scan_out``
     - out
     - 35
     - ``scan_clk``
     - Chain outputs, numbered as ``scan_in``. Tied to 0 in the RTL and
       stitched in the flow.

.. list-table:: Receive, for each port N from 0 to 7 and each group X of a and b
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pN_rx_X_clk``
     - in
     - 1
     -
     - Forwarded clock of the lane group, 1.0 GHz within 300 ppm
   * - ``pN_rx_X_rst_n``
     - in
     - 1
     - asynchronous
     - Group reset, active low. It marks a link retrain.
   * - ``pN_rx_X_data``
     - in
     - 64
     - ``pN_rx_X_clk``
     - Word
   * - ``pN_rx_X_valid``
     - in
     - 1
     - ``pN_rx_X_clk``
     - The word is valid
   * - ``pN_rx_X_start``
     - in
     - 1
     - ``pN_rx_X_clk``
     - Start marker, on the first word of a marked flit

.. list-table:: Transmit, for each port N
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pN_tx_valid``
     - out
     - 1
     - ``core_clk``
     - A flit is offered
   * - ``pN_tx_data``
     - out
     - 256
     - ``core_clk``
     - Flit
   * - ``pN_tx_ready``
     - in
     - 1
     - ``core_clk``
     - The die takes the flit

.. list-table:: Fabric, all on ``core_clk``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``fab_req_valid``
     - out
     - 1
     - A request beat is offered
   * - ``fab_req_hdr``
     - out
     - 64
     - Transaction header as received from the die
   * - ``fab_req_tag``
     - out
     - 10
     - ``{port, slot}``, zero-extended
   * - ``fab_req_data``
     - out
     - 256
     - Data beat, zero for a request without data
   * - ``fab_req_last``
     - out
     - 1
     - Last beat of the request
   * - ``fab_req_ready``
     - in
     - 1
     - The fabric takes the beat
   * - ``fab_ack_valid``
     - out
     - 1
     - A retire acknowledgement is offered
   * - ``fab_ack_tag``
     - out
     - 10
     - Tag of the acknowledged entry
   * - ``fab_ack_ready``
     - in
     - 1
     - The fabric takes the acknowledgement
   * - ``fab_rsp_valid``
     - in
     - 1
     - A response beat is offered
   * - ``fab_rsp_tag``
     - in
     - 10
     - Tag of the request
   * - ``fab_rsp_status``
     - in
     - 4
     - Status of a read
   * - ``fab_rsp_data``
     - in
     - 256
     - Data beat of a read
   * - ``fab_rsp_last``
     - in
     - 1
     - Last beat of the response
   * - ``fab_rsp_ready``
     - out
     - 1
     - The proxy takes the beat
   * - ``fab_done_valid``
     - in
     - 1
     - Confirmation of an acknowledgement. Always taken.
   * - ``fab_done_tag``
     - in
     - 10
     - Tag of the confirmed entry
   * - ``fab_sync_req``
     - out
     - 1
     - Synchronization request after a core reset
   * - ``fab_sync_ack``
     - in
     - 1
     - Synchronization acknowledge

.. list-table:: APB, all on ``apb_clk``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - End of the access
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid with ``apb_pready``

Partition ports
---------------

The partition's receive and transmit ports are the top's ports without the
``pN_`` prefix. All other ports are on ``core_clk`` apart from the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - The top's muxed core clock. It carries the scan clock in shift mode.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, synchronized inside
   * - ``rx_a_clk``, ``rx_b_clk``
     - in
     - 1
     - Receive clocks
   * - ``rx_a_rst_n``, ``rx_b_rst_n``
     - in
     - 1
     - Group resets, active low, synchronized inside to their own clocks
   * - ``rx_a_data``, ``rx_b_data``
     - in
     - 64
     - Words
   * - ``rx_a_valid``, ``rx_b_valid``
     - in
     - 1
     - Word valid
   * - ``rx_a_start``, ``rx_b_start``
     - in
     - 1
     - Start marker
   * - ``tx_valid``
     - out
     - 1
     - A flit is offered
   * - ``tx_data``
     - out
     - 256
     - Flit
   * - ``tx_ready``
     - in
     - 1
     - The die takes the flit
   * - ``ing_valid``
     - out
     - 1
     - An ingress beat is offered. Register output.
   * - ``ing_hdr``
     - out
     - 64
     - Transaction header
   * - ``ing_data``
     - out
     - 256
     - Data beat, zero for a transaction without data
   * - ``ing_last``
     - out
     - 1
     - Last beat of the transaction
   * - ``ing_ready``
     - in
     - 1
     - The top takes the beat. Register output of the top.
   * - ``ing_np_hold``
     - in
     - 2
     - Bit S asks the partition not to offer a read of stream S, from the
       next cycle
   * - ``ret_valid``
     - in
     - 1
     - A result beat is sent. Register output of the top.
   * - ``ret_hdr``
     - in
     - 64
     - Result header, the same on both beats
   * - ``ret_data``
     - in
     - 256
     - Result data beat
   * - ``ret_last``
     - in
     - 1
     - Last beat of the result
   * - ``ret_credit``
     - out
     - 1
     - One pulse per beat freed in the return buffer
   * - ``cfg_port_id``
     - in
     - 3
     - Port number, tied by the top to N for ``u_portN``
   * - ``sts_rx_error``
     - out
     - 1
     - The port is in its receive error state
   * - ``sts_rx_cause``
     - out
     - 3
     - Cause of the receive error
   * - ``sts_rx_count``
     - out
     - 16
     - Transactions accepted into the ingress queues, wrapping
   * - ``sts_tx_count``
     - out
     - 16
     - Flits sent on ``tx``, control flits included, wrapping
   * - ``scan_clk``
     - in
     - 1
     - Shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Chains 0 and 1 core, chain 2 ``rx_a``, chain 3 ``rx_b``. ``scan_out``
       is tied to 0 in the RTL and stitched in the flow.

Link format
-----------

Flit
~~~~

Both directions carry 256-bit flits.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[255:240]``
     - CRC-16 of bits ``[239:0]``
   * - ``[239:232]``
     - Kind. 0x01 header flit (a transaction starts), 0x02 data continuation,
       0x03 control only (transmit only).
   * - ``[231:208]``
     - Control. On transmit, ``[231:229]`` port number, ``[228]`` credit
       initialization, ``[227:224]`` P/C credits, ``[223:220]`` NP credits,
       ``[219:210]`` zero. On receive, ``[231:210]`` zero, and ignored. In
       both directions ``[209:208]`` is the session (Link session).
   * - ``[207:0]``
     - Payload

The CRC uses the polynomial 0x1021 (x^16 + x^12 + x^5 + 1) with an initial value
of 0xFFFF, no reflection and no final inversion. Bits 239 down to 0 are fed in
that order, which is CRC-16/CCITT-FALSE over bytes ``[239:232]`` first.

.. list-table:: CRC check values
   :header-rows: 1
   :widths: 70 30

   * - Bits ``[239:0]``
     - CRC ``[255:240]``
   * - All zero
     - 0x2A45
   * - Credit initialization of port 0 with counts 8 and 8 (bits 239 to 208
       equal to 0x03188000, the rest zero)
     - 0x414F
   * - The same for port 7 (bits 239 to 208 equal to 0x03F88000)
     - 0xECB0
   * - Credit initialization of port 0 with counts 8 and 8 and session 1
       (bits 239 to 208 equal to 0x03188001)
     - 0x5429

Transaction header
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[1:0]``
     - Type. 0 read, 1 posted write, 2 completion, 3 reserved.
   * - ``[2]``
     - Stream
   * - ``[3]``
     - Data follows (64 bytes in two continuation flits). A read must have 0, a
       posted write 1, and a completion may have either.
   * - ``[11:4]``
     - Die tag
   * - ``[15:12]``
     - Status. Zero from the die. In a read result it is the fabric's status.
   * - ``[17:16]``
     - Session copy. From the die, the flit's session field (bits
       ``[209:208]``), so that both entries of a marked flit carry the session
       (Receive framing). The port clears these bits before the header enters
       its ingress queues, so they are zero in every header that it passes on
       and in a read result.
   * - ``[63:18]``
     - Line address, address bits ``[51:6]``

Transactions in flits
~~~~~~~~~~~~~~~~~~~~~

A transaction takes one flit without data or three flits with 64 bytes. Data
beat 0 is ``data[255:0]`` and beat 1 is ``data[511:256]``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Flit
     - Kind
     - Payload ``[207:0]``
   * - 0
     - 0x01
     - ``{data[143:0], header[63:0]}``, with the data part zero in a
       transaction without data
   * - 1
     - 0x02
     - ``data[351:144]``
   * - 2
     - 0x02
     - ``{48'b0, data[511:352]}``

A read result sent to the die is a three-flit transaction. Its header is the
read's header as the port passed it on, with type 2, data-follows 1 and the
status of the fabric's response.

Receive framing
~~~~~~~~~~~~~~~

Each group carries one 64-bit word per rising edge of its clock on which its
valid is 1. Two consecutive valid words of a group form a 128-bit entry, the
first word in bits ``[63:0]``. Valid may be low between them. A flit is made of
one entry of each group, ``flit[127:0]`` from group a and ``flit[255:128]`` from
group b.

The start bit is 1 with the first word of each group's entry of a marked flit
and 0 on every other word. A word with the start bit always begins a new entry,
and a first word that its group holds at that moment is dropped. A marked flit
is a header flit, and each of its entries carries the session, group a's in
header bits ``[17:16]`` and group b's in the session field ``[209:208]``. A
start-marker mismatch is a flit whose entry from one group is marked and whose
entry from the other is not.

After any reset of the port, each group discards all words before its first
word with the start bit, and the port then searches for the marker of its
session. During the search each group drops every unmarked entry, whatever its
session, and every marked entry whose session differs from the port's session.
A marked entry of the port's session is held until the other group has one too,
and the two form the first flit after the reset. From then on the groups are
taken in pairs. Nothing dropped in the search is checked, so a flit of an older
session is dropped without an error, whether it is marked or not and whether it
arrives whole or split between the groups by the release of a reset.

The first flit after the search is checked like any other, so it is accepted
only if its CRC is good and it is a legal header flit (Receive errors). A flit
whose session field differs from the port's session is malformed. The session
copy in header bits ``[17:16]`` is read only in the search, and a header flit
whose copy differs from its session field is not an error.

A dropped flit takes no credit and no ingress queue entry, and a transaction
dropped with it is never performed. The die can tell such a transaction,
because it was sent before the initialization flit that opened the port's
session.

Transmit flits and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each transmit flit carries the port number and the credits freed in each
ingress queue since the previous flit. A credit is freed when the last beat of a
transaction is taken on ``ing``. When credits are pending and no result flit is
ready, the port sends a control-only flit (kind 0x03, payload zero). Apart from
an initialization flit it sends one only then, so every control-only flit
carries at least one credit. The three flits of a result are sent in order with
no other flit between them, although ``tx_valid`` may fall between them.

After each reset of the port (core, ``rx_a`` or ``rx_b``) the port sends a
credit initialization flit. It is a control-only flit with bit 228 set, and it
carries the session that it opens (Link session). Its two counts equal the free
entries of each queue at the moment it is formed, which is only once the
receive path is empty. Credits pending at that moment are dropped, because the
counts include them. After a core reset both counts equal the queue depths. The
initialization flit precedes any flit of a later result. A result whose flits
were already being sent when an ``rx`` reset arrived is finished first. From the
start of an ``rx`` reset until its initialization flit has been sent, the port
starts no other result and sends no control-only flit, and the credits freed
meanwhile are part of the initialization flit's counts. A core reset can cut a
result after one or two of its flits, and the initialization flit that follows
cancels it at the die.

Link session
~~~~~~~~~~~~

The session field numbers the link sessions of a port modulo 4, so that a flit
sent before a reset of the port can be told from one sent after it. The port
holds its session in the core domain. A reset of the port (core, ``rx_a`` or
``rx_b``), or several that overlap in the core domain, form one reset episode.
From the release of an episode the port expects its session, which the
episode's initialization flit carries.

An episode advances the session by one only if the die can hold the present
session, which is when an initialization flit that carries it has been
transferred (``tx_valid`` and ``tx_ready`` both 1). At an episode without a core
reset, such a flit that ``tx_valid`` still offers counts too, because the
transmit path runs on through an ``rx`` reset and the die may still take it. A
core reset withdraws an offered initialization flit, so there it counts only if
it is transferred on the edge that ends the episode's first cycle. An
initialization flit of an older session does not count. A die that holds
``tx_ready`` low through any number of resets therefore never sees the session
wrap.

A core reset alone does not clear the session, because the die's flits in
flight still carry an older one. The session returns to 0 while ``core_rst_n``
and a receive reset of the same port are both asserted, as at power-on. This is
safe because no flit that the die sent before a receive reset reaches the port
after its release (Die-side rules).

Every transmit flit other than an initialization flit carries the session of
the last initialization flit sent. The die puts the session of the last
initialization flit that it received into every receive flit and into header
bits ``[17:16]`` of every header flit, and it must take the value from that
flit rather than count resets.

Die-side rules
--------------

The die's link layer must keep these rules. A transfer that breaks one has no
specified outcome unless the table of receive errors names it.

* After link training, and after every credit initialization flit, the die
  sends nothing until it has received that initialization flit. It then drops
  all older credits and any result whose flits it has only partly received,
  takes the flit's counts as its credits and its session as the link's session,
  and sends its first flit with the start marker on both groups.
* The die sends a P/C transaction only with a P/C credit and a read only with an
  NP credit, one credit per transaction. It adds the credits carried by all
  later transmit flits.
* Each flit is sent as one entry on each group. The faster group idles with
  valid low, so that neither group runs more than four words ahead of the other
  at the pins.
* The start bit is set only on the first word of each group's entry of a marked
  flit. The die may mark any header flit.
* Receive flits use only kinds 0x01 and 0x02. Their control field is zero
  except the session field, which carries the session of the last credit
  initialization flit that the die received. Every header flit carries the
  same session in header bits ``[17:16]``.
* The three flits of a transaction are sent in order, with no other flit
  between them.
* The die takes transmit flits at any rate, and ``tx_ready`` may be low for any
  time.
* A receive reset of the port (``pN_rx_a_rst_n`` or ``pN_rx_b_rst_n``) marks a
  retrain of its link. During it the die's link layer drops every flit that it
  has not yet delivered at the receive pins and sends nothing, and after it the
  die sends only once it has received an initialization flit. One that it takes
  while the reset is asserted counts too, but it carries an older session than
  the port expects after the reset, so the flits that the die sends on it are
  dropped, and the reset's own initialization flit follows it. No flit sent
  before a receive reset reaches the receive pins after its release. The
  credits of a transmit flit that reaches the die before that initialization
  flit are dropped, while a result that it carries is still taken.
* Within one round trip of the link, at most two reset episodes of the port may
  advance its session. The round trip runs from the transfer of an
  initialization flit at the transmit pins, through the die's turnaround, to
  the arrival at the receive pins of the last flit that the die sent before it
  took that flit. A round trip of at most 100 ns keeps this rule when every core
  reset is at least its minimum width (Resets at the ports).

Receive errors
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Cause
     - Found when
   * - 1
     - CRC
     - The CRC of bits ``[239:0]`` differs from bits ``[255:240]``.
   * - 2
     - Marker
     - A start-marker mismatch is seen.
   * - 3
     - Overflow
     - A valid word arrives while the group's buffer is full, or a transaction
       arrives while its ingress queue is full (the die broke its credits). A
       buffer's flag is sticky on the write side until that group's own reset
       or a core reset, and only its rise at the core side counts, so that a
       reset of the other group alone still clears the error state.
   * - 4
     - Malformed
     - A kind other than 0x01 or 0x02, type 3, a data-follows bit against its
       type, a continuation flit with no transaction open (a marked one that
       ends the marker search included), a header flit while a transaction is
       open, or a flit whose session field differs from the port's session.

On the first error the port enters its receive error state. It drops the flit
in error, all later flits and the transaction that was being assembled.
Transactions completed before the error stay in the ingress queues and are
issued, outstanding entries retire, and results and credits are still sent.
The first cause is kept, and of causes found in the same cycle the lowest code.
The error state is visible on ``sts_rx_error`` and ``sts_rx_cause`` and in
``PORT_STATUS``. An ``rx_a`` or ``rx_b`` reset of the port clears it, and so
does a core reset.

Ingress interface
-----------------

The partition drives ``ing_*`` to the top and the top answers with
``ing_ready``. Both ``ing_valid`` and ``ing_ready`` are register outputs.

* The partition offers the older of its two queue heads, by order of arrival.
  A read at the head of the NP queue is skipped, and the P/C head offered,
  while ``ing_np_hold`` is set for the read's stream. ``ing_np_hold`` acts on
  the offer of the next cycle.
* A P/C transaction, once offered, stays offered until it is taken. The offer
  can therefore change without a transfer only from a read to a P/C
  transaction, or by a read being withdrawn with ``ing_valid`` falling.
* A transaction without data is one beat with ``ing_last``. A 64-byte
  transaction is beat 0 and then beat 1 with ``ing_last``, with the same header
  on both. Beat 1 is offered in the cycle after beat 0 is taken and held until
  taken. After a transfer with ``ing_last`` the next transaction is offered in
  the following cycle, where the queues hold one.
* The top raises ``ing_np_hold`` for a stream whenever it could not take a read
  of that stream, and takes an offered read only when its issue rules allow it
  (specification, Issue).

Return interface
----------------

The top sends read results to the partition on ``ret_*``.

* The top sends a beat only with a return credit. Its count of credits returns
  to the return buffer's depth on the synchronized core reset, and grows by one
  for each ``ret_credit`` pulse.
* A result is two beats, beat 0 and then beat 1 with ``ret_last``, with the same
  header on both. Idle cycles may lie between them, but no beat of another
  result.
* The partition sends ``ret_hdr`` to the die exactly as received. The top has
  already set its type to 2, its data-follows bit to 1 and its status.
* The partition frees a beat, and pulses ``ret_credit``, once the beat has been
  packed into flits.

Fabric interface
----------------

The top drives requests and acknowledgements and takes responses and
confirmations. Every ``fab_*`` output comes straight from a register, and every
``fab_*`` input is registered before use, except ``fab_req_ready`` and
``fab_ack_ready``. These are used in the cycle in which they arrive, because a
registered ready could not sustain one beat per cycle without a skid buffer.

* A request without data is one beat with ``fab_req_last`` and zero data. A
  64-byte request is beat 0 and then beat 1 with ``fab_req_last``, with the
  same header and tag. Beat 1 is offered in the cycle after beat 0 is taken.
* A read's response is two beats, beat 0 and then beat 1 with
  ``fab_rsp_last``, taken in consecutive transfers of ``fab_rsp``. A P/C
  response is one beat with ``fab_rsp_last``. Its data and status are ignored,
  and it is not written to the result store.
* ``fab_rsp_ready`` is low only during a core reset and within 3 cycles after
  the transfer of a read beat that finds its result store write queue full.
  Each cycle in which the head of that queue is a read's last beat while the
  attributes of a newly granted transaction of the same slice are written adds
  one cycle, because both write the slice's attribute register file.
* Each P/C entry is acknowledged once on ``fab_ack``, at most one
  acknowledgement per cycle.
* ``fab_done_valid`` is always taken, at most one confirmation per cycle.

The fabric, and the testbench's model of it, must keep these rules:

* Each request gets exactly one response, after the request has been taken.
  A home answers when it is ready to perform the request, in any order across
  tags, and never waits for the acknowledgement or confirmation of any other
  request before it answers. A read's two beats carry the same status.
* A posted write or completion takes effect at its home only when its
  acknowledgement arrives. The home then sends exactly one confirmation with
  its tag, in any order and after any delay, but not in the cycle in which the
  acknowledgement is taken.
* Responses and confirmations carry only tags that are outstanding.

Synchronization after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every core reset, power-on included, the top runs a four-phase
handshake before it issues anything:

#. The top raises ``fab_sync_req``. From release it takes and discards all
   ``fab_rsp`` beats and ``fab_done`` confirmations.
#. The fabric raises ``fab_sync_ack`` once its homes have dropped all requests
   and acknowledgements of this proxy and all older responses and
   confirmations have been delivered.
#. The top stops discarding and lowers ``fab_sync_req``.
#. The fabric lowers ``fab_sync_ack``. The fabric sends nothing to the proxy
   between its raising and lowering of ``fab_sync_ack``.

The top issues its first request or acknowledgement only after it has seen
``fab_sync_ack`` low again and the configuration copy from the APB side has
arrived. ``CORE_STATUS.SYNC_DONE`` is then set.
Once the handshake has completed, and until the next core reset, the top ignores
``fab_sync_ack``, and a stray rise of it changes nothing that the top takes or
sends.

APB interface
-------------

The APB port is APB3 with 32-bit data and a 12-bit byte address. ``apb_pready``
may be low for wait states, and ``apb_pslverr`` is valid with it.

* ``ID``, ``SCRATCH`` and ``PORT_ENABLE`` are held in the APB domain. An
  access to them completes without waiting for the core side, apart from the
  case of ``PORT_ENABLE`` below.
* The other registers are core-side. A read goes through the request and
  acknowledge handshake and returns a value sampled in the core domain during
  the access.
* A write to a read-only or unmapped address ends with ``apb_pslverr`` and has
  no effect. A read of an unmapped address returns 0 with ``apb_pslverr``.
* A core-side access ends at once with ``apb_pslverr`` and read data 0 while the
  APB side sees the core in reset, whatever copy is open, and an access in
  progress when the core enters reset ends the same way. The APB side sees the
  core enter and leave reset within 3 ``apb_clk`` cycles.
* ``PORT_ENABLE`` is copied to the core side after each write and after either
  domain leaves reset. No copy is opened while the APB side sees the core in
  reset, and a copy open when the core enters reset is abandoned and sent again
  after the release. The held data stays stable while a copy is open, and a
  write to ``PORT_ENABLE`` waits with ``apb_pready`` low while a copy is open or
  due to open.
  With the core out of reset, the core side uses the new value in every cycle
  that begins 40 ns or more after the end of the write: no transaction is taken
  on ``ing`` against it, and the old value holds none back.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 22 8 14 14 26

   * - Offset
     - Name
     - Access
     - Domain
     - Reset value
     - Cleared by
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x4C524F42
     - constant
   * - 0x004
     - ``SCRATCH``
     - RW
     - APB
     - 0x00000000
     - ``apb_rst_n``
   * - 0x008
     - ``PORT_ENABLE``
     - RW
     - APB, copied to core
     - 0x000000FF
     - ``apb_rst_n``
   * - 0x00C
     - ``CORE_STATUS``
     - RO
     - core
     - 0x00000000
     - ``core_rst_n``
   * - 0x100 + 0x10 N
     - ``PORT_STATUS`` of port N
     - RO
     - core
     - 0x00000000
     - ``core_rst_n``, ``pN_rx_a_rst_n`` or ``pN_rx_b_rst_n``
   * - 0x104 + 0x10 N
     - ``PORT_RX_COUNT`` of port N
     - RO
     - core
     - 0x00000000
     - ``core_rst_n``
   * - 0x108 + 0x10 N
     - ``PORT_TX_COUNT`` of port N
     - RO
     - core
     - 0x00000000
     - ``core_rst_n``

All other offsets are unmapped, ``0x10C + 0x10 N`` included.

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 12 20 48

   * - Register
     - Bits
     - Field
     - Function
   * - ``ID``
     - ``[31:0]``
     - ``ID``
     - Block identifier, "LROB" in ASCII
   * - ``SCRATCH``
     - ``[31:0]``
     - ``SCRATCH``
     - No effect
   * - ``PORT_ENABLE``
     - ``[7:0]``
     - ``ENABLE``
     - Bit N set lets port N issue. Bits 31 to 8 read 0 and ignore writes.
   * - ``CORE_STATUS``
     - ``[0]``
     - ``SYNC_DONE``
     - The fabric synchronization after the last core reset has completed.
   * - ``CORE_STATUS``
     - ``[17:8]``
     - ``OUTSTANDING``
     - Allocated entries of all ports. The other bits read 0.
   * - ``PORT_STATUS``
     - ``[0]``
     - ``RX_ERROR``
     - The port is in its receive error state.
   * - ``PORT_STATUS``
     - ``[3:1]``
     - ``RX_CAUSE``
     - Receive error code, 0 without an error
   * - ``PORT_RX_COUNT``
     - ``[15:0]``
     - ``COUNT``
     - ``sts_rx_count`` of the port
   * - ``PORT_TX_COUNT``
     - ``[15:0]``
     - ``COUNT``
     - ``sts_tx_count`` of the port

A port whose enable bit is clear is not granted, but it still takes the second
beat of a 64-byte transaction already granted, its entries still complete and
retire, and its link keeps running.

Resets at the ports
-------------------

Each reset input must be held low for at least its minimum width, with the
clocks named below running, so that every domain that samples it sees it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum width
   * - ``core_rst_n``
     - 40 ns, with ``core_clk`` and ``apb_clk`` running
   * - ``apb_rst_n``
     - 40 ns, with ``apb_clk`` running
   * - ``pN_rx_a_rst_n``, ``pN_rx_b_rst_n``
     - 8 cycles of the group's receive clock, with that clock and ``core_clk``
       running

A domain leaves reset on the second rising edge of its clock after its reset
input rises, and the third edge is the earliest on which one of its ports can
take a transfer. No port takes a transfer while the logic behind it is in
reset. A transfer offered from the first cycle after release waits for its
ready, and is then taken or discarded as the tables show. The testbench may
therefore offer one in that cycle and hold it. A receive word has no ready and
is taken or discarded on the edge that samples it.

.. list-table:: Core reset
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - During the reset
     - After release
   * - ``pN_rx_*``
     - Words are discarded. The write side of each buffer stays at zero for as
       long as it sees the core reset.
     - Words are discarded until a marked word on each group, and entries
       until the marker of the port's session (Receive framing).
   * - ``pN_tx_*``
     - ``tx_valid`` is low. A result being sent is cut.
     - The first flit is the credit initialization flit of each port.
   * - ``PORT_STATUS``, ``sts_rx_*``
     - Cleared
     - Holds the next error, if any
   * - ``fab_req``, ``fab_ack``
     - Valid is low.
     - Nothing is offered until the synchronization has completed.
   * - ``fab_rsp``, ``fab_done``
     - ``fab_rsp_ready`` is low and confirmations are ignored.
     - Beats and confirmations are taken and discarded until
       ``fab_sync_ack`` rises.
   * - ``fab_sync_req``
     - Low
     - Raised to start the synchronization
   * - APB
     - Core-side registers answer with ``apb_pslverr``. APB-domain registers
       work and keep their values.
     - ``PORT_ENABLE`` is copied to the core side again.
   * - ``ing_*``, ``ret_*``
     - ``ing_valid``, ``ing_ready``, ``ret_valid`` and ``ret_credit`` are low.
     - The return credit count starts at the buffer depth.

A core reset voids all outstanding entries. A posted write or completion whose
confirmation arrived before the reset has taken effect. One that was
acknowledged but not confirmed may or may not take effect, and one that was not
acknowledged never does. Reads outstanding at the reset return no result.

A flit that the die sent before a core reset, and that reaches the port after
the release, carries a session other than the port's. The marker search drops
it, even when it is marked and when the release split it between the groups, so
the flits that the die sends on the full credits of the next initialization
flit fit in the queues.

.. list-table:: Receive group reset of port N (``pN_rx_a_rst_n`` or ``pN_rx_b_rst_n``)
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - During the reset
     - After release
   * - ``pN_rx_*``, both groups
     - Words of both groups are discarded. The reset buffer is held at zero on
       both sides and the other buffer is flushed.
     - Words are discarded until a marked word on each group, and entries
       until the marker of the port's session. No flit that the die sent
       before the reset arrives (Die-side rules).
   * - ``pN_tx_*``
     - A result already being sent is finished, and an initialization flit
       already offered stays offered. No other result or control-only flit is
       started.
     - The credit initialization flit follows any result already being sent,
       and results and credits follow it.
   * - ``PORT_STATUS`` of port N
     - Cleared
     - Holds the next error, if any
   * - Other ports, fabric, APB
     - Not disturbed
     - Not disturbed

A transaction is kept when the last word of its last flit was sampled on both
groups at least 10 receive clock cycles before the first rising edge of
``pN_rx_X_clk`` that samples ``pN_rx_X_rst_n`` low. It is dropped when the last
word of either group was sampled one cycle or less before that edge, or later.
In between either outcome is possible, but the kept transactions are whole and
precede every dropped one, and the credit initialization flit counts exactly
the kept ones.

.. list-table:: APB reset
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - During the reset
     - After release
   * - APB
     - ``apb_pready`` is low. An access in progress is abandoned and must be
       started again after release.
     - Registers hold their reset values. The defaults, which enable all
       ports, are copied to the core side. With the core out of reset, the
       core side uses the defaults in every cycle that begins 50 ns or more
       after the rise of ``apb_rst_n``. ``apb_rst_n``
       does not reset the APB side's view of the core reset, which keeps
       following ``core_rst_n``.
   * - Other ports
     - Not disturbed
     - Not disturbed

Ordering and collisions
-----------------------

Older and younger refer to the order in which transactions of one stream reach
the ingress queues. Where the table says the order is free, the testbench must
accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Read after a posted write to the same line, same stream
     - The read is issued only after the write is confirmed. It returns the
       written data or newer data.
   * - Read after a posted write to the same line, other stream of the same
       port
     - The read is held while an unconfirmed posted write of the port falls in
       its hazard bucket. It returns the written data or newer data.
   * - Read after a posted write or completion to another line, same stream
     - The read is issued only once every older P/C entry of its stream is
       confirmed. Younger P/C entries do not hold it.
   * - Read after a completion to the same line, other stream of the same port
     - The order is free.
   * - Read after a posted write, different ports
     - The order is free. The read returns the old or the new data.
   * - Posted write after a read, same stream
     - The order is free, and a read of the same line returns the old or the
       new data. If the write is issued first, the read waits for its
       confirmation through the hazard bucket.
   * - Write after write, same stream
     - The younger write is acknowledged only after the older one is
       confirmed, and it takes effect second.
   * - Write after write, different streams or ports
     - The order is free. Acknowledgements overlap.
   * - Completion after a posted write, same stream
     - The completion is acknowledged only after the write is confirmed.
   * - Posted write after a completion, same stream
     - The order is free.
   * - Completion after completion
     - The order is free.
   * - Read after read
     - The order is free. Each result is sent once, identified by its die tag.
   * - P/C and NP transactions waiting at one port
     - The older is offered first. A read held by ``ing_np_hold`` is skipped,
       and younger P/C transactions of its port go ahead of it.
   * - A full hazard bucket (15 unconfirmed posted writes)
     - The port takes no read and no posted write until one of them is
       confirmed. Completions continue.
   * - A stalled port (``tx_ready`` low)
     - Its reads stop retiring once its return credits fall below two beats.
       Its P/C entries are still acknowledged and retired. Its die receives no
       credits, and its link stops once they are spent. No other port's share
       of issue and retirement falls.
   * - Link credits at zero
     - The die sends nothing of that class. The other class continues.
   * - Return credits below two beats
     - The port's done reads wait in the result store. Other ports retire.
   * - A full head window
     - Younger P/C entries of the stream wait outside the window in their
       order, and enter it as the head advances. Allocation continues.
   * - No free slot in a port
     - The port is not granted. Other ports continue.
   * - Eight or fewer free slots in a port
     - Reads of the port are not granted. P/C transactions are.
   * - A full result store write queue
     - ``fab_rsp_ready`` falls until the queue has room, and while it is full
       its writes take the banks ahead of retirement reads. No beat is lost.
   * - Acknowledgements confirmed out of order
     - Each confirmation applies to its own entry. A posted write releases its
       hazard bucket and its place in its stream's unconfirmed count on its own
       confirmation. Its slot is freed when the head passes it, after all
       older positions are confirmed.
   * - A core-side APB access during an open copy
     - It waits with ``apb_pready`` low until the copy completes, or ends at
       once with ``apb_pslverr`` if the core enters reset.
   * - A write to ``PORT_ENABLE`` during a core reset
     - It completes at once. The value is copied when the core leaves reset.
