Lubina-ROB model checking
=========================

The fabric contract and the retire unit that enforces it are checked with two
small Murphi models in ``model/murphi``. The message model follows the
messages between one die, the proxy, two unordered homes and a consumer. The
pipeline model follows the retire unit cycle by cycle with its tables. A third
model follows the link between one die and its port across resets, with the
session field and the credit initialization. All three are set at the smallest
size at which requests collide. Rumur translates each model into a C verifier,
which is compiled with ``gcc -O2 -mcx16`` and then visits every reachable
state.

Each model also runs in the variants that the contract replaced, or that an
implementation could easily fall into. Every such variant must fail with a
known counterexample, and each counterexample is a directed testbench case
(see `Counterexamples and bench cases`_).

Running the models
------------------

``make model`` at the top level, or ``make -C model/murphi``, builds and runs
nineteen verifiers in ``build/murphi``. The make fails when a contract run
finds an error or misses a cover property, when a variant run does not end with
its expected error, when Rumur or gcc is missing, or when a run takes more than
300 s. Each run writes its report and trace to ``build/murphi/RUN.log``.
Variants are produced from the model files by changing constants, and a
constant that is not found stops the build. The fields of free slots, empty
channel cells, unused window positions and a training die are kept undefined,
so that idle state does not multiply the state count.

The contract runs and ``no_reserve`` use four verifier threads. The other
variants use one thread, which gives a shorter trace. Rumur's own deadlock
check is off, because a finished message model has no enabled rule and an idle
pipeline stays in the same state. Deadlock is checked with liveness properties
instead, which require that from every reachable state a finished state can
still be reached.

Message model
-------------

The model (``messages.m``) holds one stream of one die, the proxy's tracker for
that stream, two homes and a consumer. The data home holds line A and the flag
home holds line F. The die sends three transactions, each chosen freely from a
posted write of A, a posted write of F, a completion, and a read of A. A
completion goes through the flag home to the consumer, which stands for its
requester. Two slots serve the three transactions, so at least one tag is
reused, and the proxy may allocate any free slot.

Each fabric channel is one cell per tag (``fab_req``, ``fab_rsp``, ``fab_ack``
and ``fab_done``), and the read results to the die are one cell per
transaction. Any occupied cell may be delivered next, so the homes answer in
any order and any message may overtake any other. The receiver of every message
checks that its state expects it, and an unexpected message is an error.
Messages carry the transaction number as a field that only the checks read.

The proxy follows the contract:

* The head of the P/C queue is issued whenever a slot is free.
* A read is issued only when the P/C queue is empty and no P/C entry of its
  stream is unconfirmed.
* A home answers a posted write or completion with one response and holds it.
  It takes effect when its acknowledgement arrives, and the home then sends
  its confirmation.
* A done P/C entry may be acknowledged once no older posted write of its stream
  is unconfirmed.
* A P/C slot is freed once the entry and every older P/C entry of the stream
  are confirmed. A read's slot is freed when its result is sent to the die.

A core reset may happen once, at any point. The proxy then voids every entry,
drops the results not yet sent, raises ``fab_sync_req``, issues nothing, and
discards every response and confirmation until ``fab_sync_ack`` rises. Until
then the fabric may answer or drop each old request, and a home may perform or
drop each old acknowledgement. The fabric raises ``fab_sync_ack`` only when no
old message and no held write remains, and issue resumes when the handshake
has closed.

.. list-table:: Properties of the message model
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Read data
     - A read result is at least as new as the latest posted write of A ahead of
       the read in its stream.
   * - Flag data
     - A consumer that has seen a flag or a completion, and then reads A, finds
       at least the value of the latest posted write of A ahead of that flag or
       completion.
   * - Write order
     - A posted write or completion takes effect at its home only after every
       older posted write of its stream has taken effect.
   * - Read order
     - A read is performed at its home only after every older posted write and
       completion of its stream has taken effect.
   * - Ownership
     - A slot is allocated only when no message and no held write carries its
       tag. Every message and held write with the tag of a busy slot belongs to
       that slot's transaction.
   * - Protocol
     - Every message is one that its receiver's state expects.
   * - Deadlock
     - From every reachable state, a state can be reached in which every
       transaction has finished and the fabric is empty.

Writes that a core reset voided are left out of both data checks, since the
Lubina-ROB interface (section Resets at the ports) leaves their effect open.
Cover properties show that the checks are not empty: a consumer holding a
flag with data ahead of it, a read result behind a posted write to its line, a
read returning the data of a younger posted write, a read held at issue with a slot free, two
acknowledgements awaiting confirmation, and a stale response discarded before
``fab_sync_ack``. A cover that is never reached fails the run.

Retire pipeline model
---------------------

The model (``retire_pipeline.m``) holds the retire unit of one port with one
stream, and one rule firing is one core cycle. Its tables are the tracker
(kind, phase and a retired flag per slot), the free list, the head window, the
link list with its head and tail, the ``fab_ack`` output register, the read
return pipe and the return credit count. The fabric's side is one field per
tag that says whether it owes a response or a confirmation.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1
   :widths: 40 20 40

   * - Table
     - Model
     - Design
   * - Slots per port
     - 4
     - 48
   * - Head window positions
     - 2
     - 8
   * - Slots reserved for P/C
     - 1
     - 8
   * - Return credits (beats)
     - 2
     - 8

In each cycle the environment may offer one transaction at the partition's P/C
or NP head, deliver one response for any tag that is owed one, deliver one
confirmation for any tag that is owed one, drive ``fab_ack_ready`` and return
one credit. The die may also stop returning credit for good. Every decision of
a cycle is made on the registered state:

#. The ``fab_ack`` register transfers when ready is high. When it is empty or
   transferring, the oldest eligible window position is loaded into it. A
   position is eligible when its entry is done and no older position holds a
   posted write that is not confirmed.
#. The read pipe reads the second beat of the read started in the previous
   cycle and frees its slot. Otherwise, with at least two credits, any done
   read is started and its first beat read.
#. The head moves past the leading run of confirmed positions and frees their
   slots, and one vacant position is refilled from the head of the link list.
#. The issue stage allocates a free slot to the P/C head, or to the NP head
   when more slots are free than the reserve and no P/C entry is unconfirmed.
   A P/C entry is appended to the link list.

A response or confirmation delivered in a cycle is seen by the scan in the next
cycle, and a slot freed in a cycle can be allocated in the next.

.. list-table:: Properties of the pipeline model
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Retired once
     - A P/C entry retires at its ``fab_ack`` transfer and a read when its first
       beat is read, each exactly once. No slot is freed before its entry has
       retired.
   * - Slot release
     - The free list matches the tracker. A free slot is in no window position,
       link list, ``fab_ack`` register or read pipe, and the fabric owes it
       nothing. A slot is allocated only under the same conditions.
   * - Head
     - The head passes only confirmed entries, and never an older entry of its
       stream. The window is filled from its head and holds the oldest P/C
       entries in age order. Every P/C entry is in the window or in the list,
       and in only one of them.
   * - Acknowledgement order
     - No acknowledgement is loaded while an older posted write of the stream is
       unconfirmed.
   * - Protocol
     - A response arrives only for an issued entry, and a confirmation only for
       an acknowledged one.
   * - Deadlock with credit withheld
     - From every reachable state, including every state after the die has
       stopped returning credit, a state can be reached with no P/C entry and
       no P/C transaction waiting.
   * - Deadlock with credit returned
     - From every reachable state, a state can be reached with every slot free
       and nothing waiting (run ``retire_pipeline_credit``).

Cover properties show a full window with an entry waiting in the list, a posted
write acknowledged ahead of an older unconfirmed completion, two
acknowledgements awaiting confirmation, a read retiring while a posted write is
unconfirmed, and reads holding every slot outside the reserve while credit is
withheld.

Link session model
------------------

The model (``link_session.m``) holds the link layer of one die, and the receive
side and transmit register of its port with one ingress queue. The hazard that
it checks involves no part of the fabric, and the message model's states would
be multiplied by those of the link, so the link has a model of its own.

Each direction of the link is a channel that keeps its flits in order. A
receive flit is the header flit of a one-flit transaction and carries its
session and start marker. A transmit flit is either a credit initialization
flit with its count and session, or a flit that returns credits. It waits in
the port's transmit register until the die takes it at the pins, and then
crosses the transmit channel to the die's link layer. The port keeps its
session, the flag that records that the initialization flit of that session
was transferred, whether its marker search has ended, the queue fill, the
credits freed since its last transmit flit, and whether an initialization flit
is due. The die keeps its credits, the session of the last initialization flit
it took, and whether its next flit is marked. Any enabled step may come next:

* The port loads a due initialization flit into the empty transmit register.
  Its count is the number of free queue entries at that moment, and the credits
  freed since the reset are dropped with it. With no initialization flit due,
  the port loads the credits freed since its last flit.
* The die takes the flit in the transmit register at the pins whenever the
  transmit channel has room. An initialization flit that carries the port's
  session sets the flag.
* The die's link layer takes the oldest flit on the transmit channel. An
  initialization flit replaces its credits with the flit's count, sets its
  session and marks its next flit. A credit flit adds its count, and a die in
  training drops it.
* The die sends a transaction when it holds a credit and the link has room. The
  flit carries the die's session and is marked when it is the first since the
  initialization flit.
* The port takes the oldest receive flit. During the marker search each lane
  group drops every entry that is unmarked or carries another session, and
  the first flit whose two entries are kept ends the search and is accepted.
  After the search every flit of the port's session is accepted, and a flit of
  another session is an error.
* The queue hands its head to ``ing`` and frees a credit.
* A core reset empties the queue, drops the freed credits, withdraws the flit
  in the transmit register and makes an initialization flit due. When the flag
  is set it clears the flag and advances the session by one modulo 4, and
  otherwise it keeps the session. The flits on the link are kept, and the die
  learns of the reset only from the new initialization flit.
* A receive reset advances the session in the same way, and also when the
  transmit register offers an initialization flit of the port's session. It
  empties both channels and sends the die back to training, in which it waits
  for an initialization flit. The queue keeps its transactions, and the
  transmit register keeps its flit, which the die may still take.
* A power-on reset (core and receive resets together) clears the session and
  the flag, and otherwise acts as a receive reset of an empty queue with the
  transmit register emptied.

A reset is one step from assertion to release. An initialization flit taken on
the edge that ends a core reset's first cycle is therefore a take just before
the reset. A flit that reaches the port while a core reset is asserted is taken
as arriving just after the release, where the search drops it. The run starts
after power-on, with the first initialization flit due and the die training.

The two entries of a flit are one item, except at the release of a core reset.
The write sides of the two buffers leave reset at their own instants, so the
release may take one group's entry from the first flits on the receive channel,
the same group's for each of them. The search offers the other group's entry of
such a flit alone. A group that keeps it holds it until the other group keeps
an entry too, which then belongs to a later flit, and the model takes that
pairing as an error because the port would see a bad CRC. An entry that the
search keeps carries the port's session, so it belongs to a flit that the die
sent after the last release, which no release has split. The variant
``search_without_session`` keeps every marked entry, as the search did before
header flits carried the session, and pairs an old flit's kept entry with the
die's new marked flit.

The die's take at the pins may wait behind any number of other steps, which
stands for the die holding ``tx_ready`` low. A flit on either channel is in
flight, and the Lubina-ROB interface (section Die-side rules) bounds the flight
by the reset episodes that advance the session meanwhile. A round trip begins
when an initialization flit is taken at the pins, and ends when the last flit
that the die sent before taking it reaches the port. A die flit is therefore in
the round trip of the oldest initialization flit on the transmit channel when
it is sent, or, with none there, in that of the next one taken at the pins. A
core reset that would advance the session is held back while a round trip under
way already holds two advancing episodes (``FLIGHT_ADVANCES``). A receive reset
ends every round trip and is never held back. The channel size cannot serve as
this bound, because a flit may stay on a channel for any number of steps.

.. list-table:: Sizes of the link session model
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Ingress queues
     - 1
     - 2 (P/C and NP)
   * - Queue depth
     - 2
     - 8
   * - Flits in flight in each direction
     - 3
     - No limit
   * - Transmit register
     - 1 flit
     - 1 flit
   * - Reset episodes
     - 8
     - No limit
   * - Advancing reset episodes within one round trip
     - 2
     - 2

.. list-table:: Properties of the link session model
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Overflow
     - No transaction arrives at a full ingress queue.
   * - Session
     - The port accepts no flit that the die sent on an initialization flit
       from before the port's last reset. Each flit carries the number of the
       reset episode whose initialization flit the die last took, for this
       check only, so that the check does not rest on the two-bit field.
   * - Credits
     - Within the current reset episode, the queued transactions, the credits
       freed and not yet sent, the free entries that a due initialization flit
       will grant, the counts of the flits in the transmit register and on the
       transmit channel, the die's credits and the die's flits of that episode
       on the link add up to the queue depth. The die never holds more credits
       than the depth.
   * - Protocol
     - No credit flit of the current episode reaches a training die. No flit of
       another session follows the marker search, and the search never pairs
       the entries of two flits.
   * - Deadlock
     - From every reachable state, a state can be reached in which both
       channels, the transmit register and the queue are empty, the port has
       ended its marker search and the die holds the whole depth in the
       port's session.

Cover properties show a flit of an earlier session waiting at the port after
its reset, a marked flit of another session and a marked flit split by a
release reaching the marker search, the die sending in the new session while
an older flit is still on the link, an initialization flit that grants less
than the depth, an initialization flit and a credit flit still offered after a
receive reset, a full queue, a session value used again after a power-on, a die
that keeps the power-on session across four resets, a flit from four resets
back reaching the port, and a round trip that holds two advancing episodes.

Results
-------

The times are wall-clock times of the verifier alone. The whole set, compilation
included, takes 213 s. No model had to be cut down to stay within 300 s.

.. list-table::
   :header-rows: 1
   :widths: 24 36 12 12 6 10

   * - Run
     - Setting
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - Three transactions, two slots, one core reset
     - 30,473
     - 87,040
     - 1 s
     - No error
   * - ``messages_four``
     - Four transactions, two slots, one core reset
     - 329,857
     - 1,043,701
     - 4 s
     - No error
   * - ``retire_pipeline``
     - Credit may stop for good
     - 97,796
     - 1,264,590
     - 42 s
     - No error
   * - ``retire_pipeline_credit``
     - Credit always returned
     - 48,898
     - 763,150
     - 20 s
     - No error
   * - ``link_session``
     - Queue depth 2, three flits in flight each way, two advancing episodes
       per round trip, eight resets
     - 285,515
     - 1,277,505
     - 2 s
     - No error
   * - ``plan_flag_data``
     - Acknowledgement retired on sending, hazard by line, fresh tags
     - 6,147
     - 15,344
     - < 1 s
     - Flag seen before its data
   * - ``plan_read_data``
     - As above, read data check only
     - 3,158
     - 7,388
     - < 1 s
     - Stale read
   * - ``plan_tag_reuse``
     - Acknowledgement retired on sending, ownership check only
     - 769
     - 1,459
     - < 1 s
     - Tag reused
   * - ``address_hazard``
     - Confirmations kept, hazard by line only
     - 316
     - 554
     - < 1 s
     - Read passes a posted write
   * - ``reset_without_sync``
     - Issue resumes at once after a core reset
     - 616
     - 864
     - < 1 s
     - Stale response
   * - ``no_reserve``
     - No slots reserved for P/C
     - 98,004
     - 1,266,820
     - 43 s
     - Deadlock
   * - ``reads_in_window``
     - Reads enter the head window
     - 87,816
     - 1,050,521
     - 79 s
     - Deadlock
   * - ``free_at_confirm``
     - Slot freed at its confirmation
     - 4,968
     - 8,996
     - < 1 s
     - Held slot freed
   * - ``append_from_register``
     - List append on the registered list head
     - 29
     - 34
     - < 1 s
     - Entry lost
   * - ``no_session``
     - The port ignores the session field, whole flits only
     - 3,952
     - 11,652
     - < 1 s
     - Ingress overflow
   * - ``session_reset_by_core``
     - A core reset alone clears the session, whole flits only
     - 3,786
     - 10,999
     - < 1 s
     - Malformed flit after the marker
   * - ``advance_on_load``
     - The session advances once its initialization flit is loaded, even
       when a core reset withdraws it
     - 3,610
     - 11,260
     - < 1 s
     - Old flit taken as the marker
   * - ``offered_init_uncounted``
     - A receive reset does not count an offered initialization flit
     - 6,966
     - 23,167
     - < 1 s
     - Ingress overflow
   * - ``search_without_session``
     - The marker search keeps every marked entry, and the unpack stage
       waits for the port's session
     - 1,796
     - 5,479
     - < 1 s
     - Entries of two flits paired

The plan's data failures are shown with fresh tags (a slot is never allocated
twice), so that the tag-reuse failure of the same plan, which is shorter, does
not hide them.

Decisions
---------

The contract leaves the following points open. The models were written with
these choices, and the specification must state them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Decision
     - Reason
   * - A read followed by a posted write to the same line in its stream may
       return either value.
     - In the models the younger write reaches the P/C queue, which has
       priority there, and the read then waits for its confirmation. In the
       design the write's hazard bucket holds the read once the write is
       issued. The cover shows that the newer value is reached. PCIe lets a
       posted write pass a read.
   * - A posted write may take effect ahead of an older completion of its
       stream. A completion holds younger reads, and nothing else.
     - Eligibility looks at older posted writes only, which PCIe allows.
   * - A completion is ordered behind the older posted writes of its stream in
       the same way as a posted write.
     - The consumer that receives it must see their data (flag data property).
   * - The fabric keeps state for a tag from its request to its confirmation,
       and the proxy reuses a slot only after the head has passed it.
     - An acknowledgement carries only the tag (``plan_tag_reuse``).
   * - At a core reset, a P/C entry acknowledged but not confirmed may or may
       not take effect, one not acknowledged never does, and outstanding reads
       return nothing.
     - A home may perform or drop an acknowledgement in flight. Data and flag
       order still hold across the reset, because a flag is acknowledged only
       after its data is confirmed.
   * - Responses and confirmations are discarded until ``fab_sync_ack`` rises,
       and issue resumes only once the handshake has closed.
     - ``reset_without_sync``.
   * - A P/C entry counts as unconfirmed from its allocation to its
       confirmation. It is marked when loaded into the ``fab_ack`` register
       and retires at the transfer.
     - The register may wait for ``fab_ack_ready``, and the entry must keep
       blocking younger entries and reads meanwhile.
   * - The window position acknowledged is the one that was oldest eligible in
       the previous cycle, whose offer was registered.
     - Any eligible choice passes the checks, and a position stays eligible
       until it is acknowledged. The oldest keeps the loop short for the
       stream's posted writes.
   * - A response or confirmation is seen by the scan one cycle after the edge
       that writes it, and a read is done one edge after its second beat is
       written. A freed slot reaches the free map two cycles after the head
       passes it and can be allocated from the cycle after that.
     - No bypass is stated in the contract, and none is needed. A later done
       or a later return of a slot behaves as a later response or a later
       head advance, which the models cover.
   * - One window position is refilled per cycle, in the cycle of the head
       advance. An entry allocated in the cycle in which the last list entry
       enters the window becomes the new list head.
     - One link read per cycle. Appending to the registered tail loses the
       entry (``append_from_register``).
   * - A slot is freed only when the head passes it.
     - ``free_at_confirm``.
   * - A read starts at most every second cycle with two credits, and its slot
       is freed at its second beat. Any done read may be chosen.
     - Reads retire in any order, and the checks hold for every choice.
   * - Slots are reserved for P/C, and reads stay outside the head windows.
     - ``no_reserve`` and ``reads_in_window`` deadlock with credit withheld.
   * - The free list may hand out any free slot.
     - Free slots are alike, and the checks hold for every choice.
   * - During the marker search each lane group drops every entry that is
       unmarked or carries another session, so a flit of another session is
       dropped without an error and takes no credit. After the search such a
       flit is malformed.
     - The die learns of a core reset only from the next initialization flit,
       and its flits of the old session may still be on the link
       (``no_session``). A release can split an old marked flit between the
       groups, and a search that keeps it pairs its kept entry with half of the
       die's new marked flit (``search_without_session``). The die's flits stay
       in order, so none of an older session can follow the marker.
   * - A reset episode advances the session only when an initialization flit
       of the present session has been transferred at the pins or, at an
       episode without a core reset, is still offered there. A core reset
       withdraws an offered flit, and only a power-on clears the session.
     - A die that holds ``tx_ready`` low keeps sending in the session of the
       last initialization flit it took. Advancing on a flit that a core reset
       withdrew brings that session back after four core resets
       (``advance_on_load``). A flit still offered at a receive reset may be
       taken after it, and a port that does not count it accepts the die's
       flits on that flit's credits and then grants the same entries again in
       a second initialization flit of the session
       (``offered_init_uncounted``). A core reset that clears the session
       gives the new episode the value of an older one whenever that value is
       zero (``session_reset_by_core``). A power-on retrains the link and
       empties it.
   * - In the models a read waits as long as its stream has unconfirmed P/C
       entries, younger ones issued ahead of it included. The design holds a
       read only for the older P/C entries of its stream, and the partition
       offers the older of its two queue heads.
     - The models show only that a read is issued once P/C traffic pauses. The
       design's narrower hold and its offer order are not modelled.

What the models leave out
-------------------------

The message model leaves out the second stream of the port and the hashed
address filter between the two streams, the other ports, 64-byte data and its
beats, valid and ready flow control, link and return credits, and the P/C
reserve. Every P/C entry of the model fits in one head window. It allows one
core reset, so a reset during the handshake is not covered, and it leaves out
receive group resets. The die does not read F, and the consumer writes nothing.

The pipeline model leaves out the second stream and the other ports, and with
them the round-robin of acknowledgements and reads over streams and ports. It
leaves out the issue stage's hazard filter and grant rules, the partition's NP
queue shared by both streams (``ing_np_hold``), the result store and its write
queues (a response is one event that makes its entry done, and
``fab_rsp_ready`` is not modelled), the input register on ``fab_ack_ready``,
and resets.

The link session model leaves out the NP queue, the elastic buffers and their
skew, the CRC, transactions of three flits, and result flits on the transmit
side. A receive flit stands for a whole transaction, so a receive reset never
cuts one. The two entries of a flit are one item except where a core reset
release takes one of them, and a marker mismatch within a whole flit does not
arise. The model stops at the first pairing of two flits' entries, and does not
follow the two groups apart after it. A receive reset of either group is taken
as a retrain that empties both directions of the link. Each reset is one step,
so a reset that arrives while another is asserted is not covered. The channels
hold three flits, and the die or the port waits while its channel is full. The
die keeps the rules of the Lubina-ROB interface (section Die-side rules).
``no_session`` and ``session_reset_by_core`` run with whole flits only,
because a split old flit would otherwise end them first with the pairing error
that ``search_without_session`` shows.

The link session model allows eight reset episodes, so the two-bit session can
go twice around between power-ons. With the session advanced on a loaded
initialization flit, the die takes an initialization flit, sends a marked flit
and then holds ``tx_ready`` low through four core resets, each of which
withdraws the initialization flit loaded since the one before. The marked flit
is then taken as the marker (``advance_on_load``, twelve steps). With the rule
of the design, resets behind a withdrawn initialization flit keep the session,
and the contract run finds no error.

The rule still leaves a fast run of resets whose initialization flits are all
transferred. The contract run bounds it by the rule of the Lubina-ROB interface
(section Die-side rules), two advancing episodes per round trip. With
``FLIGHT_ADVANCES`` set to 3 the model finds a wrap in fifteen steps. The die
takes the initialization flit of session 0 and sends a marked flit, and a core
reset advances the port to session 1 before that flit's round trip begins.
Three more core resets, each after its initialization flit was taken at the
pins, bring the port back to session 0 before the flit arrives. With one flit
per channel the model finds the same case in seventeen steps. The design keeps
the rule only by the spacing of the port's resets and the length of the round
trip (Lubina-ROB specification, section Link session).

Counterexamples and bench cases
-------------------------------

Each variant's trace is in ``build/murphi/RUN.log``. The table gives the trace
in short, the stimulus that reproduces it on the RTL, and the result the
testbench must check. The fabric model must apply a posted write or
completion only at its acknowledgement, as the Lubina-ROB interface (section
Fabric interface) requires, for these cases to be seen.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Run
     - Trace
     - Bench case
   * - ``plan_flag_data``
     - Posted write of A, posted write of F. Both are answered and both
       acknowledgements sent, and F's acknowledgement reaches its home first.
       The consumer sees F and reads the old A.
     - One stream sends a posted write of line A (home X), then a posted write
       of line F (home Y). The fabric answers both at once and delays the
       confirmation of A by 50 cycles. Check that F's ``fab_ack`` appears only
       after A's ``fab_done``, and that a fabric-side read of A at the moment F
       takes effect returns the new data. Repeat with a completion in place of
       the write of F.
   * - ``plan_read_data``
     - Posted write of A, read of A. The write's acknowledgement is sent, the
       read is issued and performed before that acknowledgement arrives.
     - One stream sends a posted write of A, then a read of A. The fabric
       answers the write at once, delays its confirmation by 50 cycles, and
       answers every read as soon as it is taken. Check that the read's
       ``fab_req`` appears only after the write's ``fab_done``, and that the
       read returns the written data.
   * - ``plan_tag_reuse``
     - Two posted writes. The first is acknowledged and its slot is given to
       the second while the acknowledgement is still in flight.
     - One port sends a long run of posted writes to one home while the fabric
       delays every confirmation by a random 20 to 200 cycles and holds
       ``fab_ack_ready`` low at random. The fabric model keeps the tags it owes
       a response or confirmation and fails on any ``fab_req`` that carries one
       of them.
   * - ``address_hazard``
     - Posted write of F, read of A. The read is issued at once and performed
       before the write of F takes effect.
     - One stream sends a posted write of F (home Y), then a read of A
       (home X). The fabric delays the confirmation of F by 50 cycles. Check
       that the read's ``fab_req`` appears only after F's ``fab_done``, while a
       read of the port's other stream to a third line is issued in the
       meantime.
   * - ``reset_without_sync``
     - Posted write issued and answered at the home, core reset, the old
       response reaches the proxy, which holds no entry for its tag.
     - With a posted write and a read taken by the fabric and their responses
       held back, ``core_rst_n`` is asserted for 20 cycles. After release the
       fabric delivers both old responses and an old confirmation before it
       raises ``fab_sync_ack``. Check that they are taken and discarded, that
       no ``fab_req`` or ``fab_ack`` appears until ``fab_sync_ack`` has fallen,
       and that the first read after the handshake, offered in its first
       cycle, returns its own data with a tag that may equal an old one.
   * - ``no_reserve``
     - Reads take all four slots, credit is spent and then withheld, and a
       posted write waits for a slot for good.
     - Port N holds ``tx_ready`` low and sends reads of one stream until its
       return credits are spent, then keeps sending reads and, after them,
       posted writes and completions. The fabric answers everything. Check that
       reads stop being allocated at eight free slots and that every posted
       write and completion is acknowledged and confirmed while ``tx_ready``
       stays low.
   * - ``reads_in_window``
     - A read done at the head of the window with one credit left, credit
       withheld, a completion behind it confirmed, and a posted write and a
       completion left in the list outside the window.
     - Port N holds ``tx_ready`` low after one read has retired, then sends one
       more read of the stream followed by ten posted writes and completions of
       the same stream. Check that all ten are acknowledged and confirmed
       while the read waits, and that the read retires once ``tx_ready`` rises.
   * - ``free_at_confirm``
     - A posted write is confirmed and its slot goes to the free list while the
       window still holds it.
     - One stream sends a posted write W, then a completion C. The fabric
       confirms C at once and delays W's confirmation by 50 cycles, while the
       port's other traffic leaves only a few slots free. Check that C's tag
       does not appear on ``fab_req`` before W is confirmed, and that both are
       acknowledged exactly once.
   * - ``append_from_register``
     - Posted write W0 allocated into an empty stream, W1 allocated in the
       next cycle, in which W0 moves from the list into the window. W1 is
       linked behind an entry that has left the list and is never acknowledged.
     - An idle stream receives P/C transactions on consecutive issue cycles,
       with the fabric answering at once. Repeat with the window full and one
       entry in the list when the head advances in the cycle of an allocation.
       Check that every P/C entry is acknowledged exactly once and in the order
       the rules allow.
   * - ``no_session``
     - The die takes the power-on initialization flit with two credits and
       sends a marked flit F1 and a flit F2. A core reset follows, F1 reaches
       the port after the release and is taken as the marker. The new
       initialization flit grants the one free entry, and the die sends its
       marked flit F3 on it. F2 fills the queue, and F3 finds it full.
     - The testbench run ``+test=session``. After a receive reset of port N and
       its initialization flit, the die sends a marked header flit F1, which the
       die model keeps on the link. ``core_rst_n`` is asserted for its minimum
       width, and F1 reaches the pins after the release, before the die takes
       the new initialization flit. The die then sends P/C transactions on all
       the new credits. Check that F1 is dropped without a receive error and
       without a credit, that the new initialization flit carries the next
       session, that the first transaction accepted is the die's marked flit
       of that session, and that every transaction sent on the new credits is
       taken on ``ing`` while ``sts_rx_error`` stays low.
   * - ``session_reset_by_core``
     - The port offers the power-on initialization flit of session 0, and a
       receive reset advances the session to 1. The die takes the flit after
       the release and sends a marked flit F1 in session 0, then takes the
       initialization flit of session 1 and sends its marked flit F2. A core
       reset returns the session to 0, F1 ends the search, and F2 follows as a
       flit of another session.
     - The same run repeats the case after a core reset in place of the
       receive reset. A session cleared by every core reset would open session
       0 again while a flit of session 0 can still be on the link. Check the
       same results, and that the initialization flit of each core reset
       carries the session after that of the one before.
   * - ``advance_on_load``
     - The die takes the power-on initialization flit and sends a marked flit
       F1, and a core reset advances the session. Three more core resets
       follow, each withdrawing the initialization flit that the port loaded
       after the one before. The session comes back to that of F1, and F1 is
       taken as the marker.
     - The same run, with the die holding ``tx_ready`` low. After an
       initialization flit of port N the die sends a marked header flit F1,
       which the die model keeps on the link. ``core_rst_n`` is asserted four
       times for its minimum width, each time after the port has offered its
       initialization flit on ``tx_valid``. F1 reaches the pins after the last
       release, and ``tx_ready`` then rises. Check that F1 is dropped without
       a receive error and without a credit, that the initialization flit
       carries the session after that of F1, and that every transaction sent
       on the new credits is taken on ``ing`` while ``sts_rx_error`` stays
       low.
   * - ``offered_init_uncounted``
     - The port offers the power-on initialization flit (session 0, two
       credits), and a receive reset follows. The die takes the flit after the
       release and sends a marked flit F1 and a flit F2. The port keeps session
       0, takes F1 as the marker, and grants the one free entry again in an
       initialization flit of session 0. The die sends its marked flit F3 on
       it, F2 fills the queue, and F3 finds it full.
     - With ``tx_ready`` low and an initialization flit of port N offered on
       ``tx_valid``, ``pN_rx_a_rst_n`` is asserted for its minimum width.
       ``tx_ready`` rises after the release, and the die takes the flit and
       sends P/C transactions on all its credits. Repeat with ``tx_ready``
       rising while the reset is asserted. Check that the next initialization
       flit carries the session after that of the offered one, that the
       transactions sent on the offered flit's credits are dropped without a
       receive error and without a credit, and that every transaction sent on
       the new credits is taken on ``ing`` while ``sts_rx_error`` stays low.
   * - ``search_without_session``
     - The die takes the power-on initialization flit and sends a marked flit
       F1. A core reset follows, and its release drops F1's entry on group b
       while group a keeps its own. The die takes the next initialization flit
       and sends its marked flit F2, whose entry on group b is paired with
       F1's entry on group a.
     - The die model sends a marked header flit F1 of the old session with
       group b four words behind group a, timed so that the release of
       ``core_rst_n`` falls between the two groups' words of F1. Repeat with
       the release stepped one receive cycle at a time across F1, and with
       group a behind. Check that F1 takes no credit, that the first flit
       accepted is the die's marked flit of the new session, and that
       ``sts_rx_error`` stays low.
