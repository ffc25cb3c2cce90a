import random

import pytest

from .credits import POSTED, READ, CreditError, DieCredits, IngressQueues, ReturnCredits
from .flit import (CAUSE_CRC, CAUSE_MALFORMED, CAUSE_MARKER, KIND_CONTROL, KIND_DATA, TYPE_COMPLETION, TYPE_POSTED,
                   TYPE_READ, EntryPairing, Flit, Header, LinkSession, Receiver, control_flit, crc16, die_flits,
                   group_words, make_flit, pair_entries, result_flits, transaction_flits)
from .ordering import (ENTRIES, POSTED_RESERVE, OrderChecker, OrderError, ReferenceRob, StreamWindow, Transaction,
                       bucket, random_transactions)


# crc

def test_crc_of_ascii_check_string():
    # CRC-16/CCITT-FALSE of "123456789" is 0x29B1
    value = int.from_bytes(b"123456789", "big")
    assert crc16(value, 72) == 0x29B1


def test_crc_of_zero_flit_body():
    assert crc16(0) == crc16(0, 240)
    assert Flit.split(make_flit(KIND_CONTROL, 0)).crc_good()


def test_crc_catches_every_single_bit_error():
    flit = make_flit(0x01, random.Random(3).getrandbits(208), 0x123456)
    for bit in range(256):
        assert not Flit.split(flit ^ (1 << bit)).crc_good()


# formats

def test_header_round_trip():
    header = Header(TYPE_POSTED, stream=1, has_data=1, die_tag=0xA5, status=0, line=(1 << 46) - 3)
    assert Header.unpack(header.pack()) == header
    assert header.pack() & (3 << 16) == 0


def test_write_is_three_flits_and_read_one():
    data = random.Random(5).getrandbits(512)
    write = transaction_flits(Header(TYPE_POSTED, has_data=1, die_tag=7, line=99), data)
    read = transaction_flits(Header(TYPE_READ, die_tag=8, line=99))
    assert [Flit.split(flit).kind for flit in write] == [1, 2, 2]
    assert len(read) == 1
    assert Flit.split(write[2]).payload >> 160 == 0


def test_receiver_rebuilds_transactions():
    rng = random.Random(9)
    sent = []
    stream = []
    for index in range(40):
        kind = rng.choice((TYPE_READ, TYPE_POSTED, TYPE_COMPLETION))
        has_data = 0 if kind == TYPE_READ else 1 if kind == TYPE_POSTED else rng.randrange(2)
        header = Header(kind, rng.randrange(2), has_data, index, 0, rng.getrandbits(46))
        data = rng.getrandbits(512) if has_data else 0
        sent.append((header, data))
        stream += transaction_flits(header, data)
    receiver = Receiver()
    for flit in stream:
        receiver.take(flit)
    assert receiver.accepted == sent


def test_receiver_stops_at_bad_crc_mid_transaction():
    header = Header(TYPE_POSTED, has_data=1, die_tag=1, line=5)
    flits = transaction_flits(Header(TYPE_READ, die_tag=0, line=4)) + transaction_flits(header, 1 << 300)
    flits[2] ^= 1 << 250
    flits += transaction_flits(Header(TYPE_READ, die_tag=2, line=6))
    receiver = Receiver()
    for flit in flits:
        receiver.take(flit)
    assert receiver.cause == CAUSE_CRC
    assert [header.die_tag for header, _ in receiver.accepted] == [0]


def test_receiver_rejects_read_with_data():
    receiver = Receiver()
    receiver.take(make_flit(0x01, Header(TYPE_READ, has_data=1).pack()))
    assert receiver.cause == CAUSE_MALFORMED


def test_result_flits_carry_completion_header_and_credits():
    read = Header(TYPE_READ, stream=1, die_tag=0x3C, line=0x1234)
    data = random.Random(2).getrandbits(512)
    flits = [Flit.split(flit) for flit in result_flits(read, 0x5, data, 6, ((1, 0), (0, 2), (0, 0)))]
    header = Header.unpack(flits[0].payload & ((1 << 64) - 1))
    assert header == Header(TYPE_COMPLETION, 1, 1, 0x3C, 0x5, 0x1234)
    assert [flit.port for flit in flits] == [6, 6, 6]
    assert (flits[0].posted_credits, flits[1].read_credits) == (1, 2)
    rebuilt = flits[0].payload >> 64 | flits[1].payload << 144 | flits[2].payload << 352
    assert rebuilt == data


def test_init_flit_fields():
    flit = Flit.split(control_flit(3, 1, 8, 8, 2))
    assert (flit.kind, flit.port, flit.init, flit.posted_credits, flit.read_credits, flit.payload) == (3, 3, 1, 8, 8, 0)
    assert flit.session == 2
    assert control_flit(3, 1, 8, 8, 2) >> 208 & 0xFFFFFF == 0x788002


def test_crc_check_values_of_init_flits():
    values = [(0, 0), (7, 0), (0, 1), (7, 3)]
    assert [control_flit(port, 1, 8, 8, session) >> 240 for port, session in values] == [0x414F, 0xECB0, 0x5429, 0xD31A]


# start markers

def link_words(flits, marks=None, second_word_marks=()):
    """Both groups' words of a flit stream. marks maps a flit to the groups whose first word carries the start bit,
    and second_word_marks lists the flits whose group a entry has it on its second word."""
    marks = marks or {}
    pairing = [EntryPairing(), EntryPairing()]
    for number, flit in enumerate(flits):
        for group, words in enumerate(group_words(flit)):
            pairing[group].take(words[0], group in marks.get(number, ()))
            pairing[group].take(words[1], group == 0 and number in second_word_marks)
    return pairing


def received(flits, **marks):
    pairing = link_words(flits, **marks)
    receiver = Receiver()
    receiver.receive(*pairing)
    return receiver


def reads(count):
    return [flit for index in range(count) for flit in transaction_flits(Header(TYPE_READ, die_tag=index, line=index))]


def test_marked_flit_on_both_groups_is_accepted():
    receiver = received(reads(4), marks={0: (0, 1), 2: (0, 1)})
    assert receiver.cause == 0
    assert len(receiver.accepted) == 4


def test_marker_on_one_group_is_a_mismatch():
    receiver = received(reads(4), marks={0: (0, 1), 2: (0,)})
    assert receiver.cause == CAUSE_MARKER
    assert len(receiver.accepted) == 2


def test_marker_on_a_second_word_realigns_its_group_and_the_next_flit_fails_crc_first():
    pairing = link_words(reads(4), marks={0: (0, 1)}, second_word_marks={1})
    assert len(pairing[0].entries) == 3
    assert pair_entries(*pairing)[1][1]
    receiver = received(reads(4), marks={0: (0, 1)}, second_word_marks={1})
    assert receiver.cause == CAUSE_CRC
    assert len(receiver.accepted) == 1


def test_marked_word_after_a_half_entry_begins_a_new_entry():
    flits = reads(3)
    pairing = [EntryPairing(), EntryPairing()]
    pairing[1].take(0x1234)
    for number, flit in enumerate(flits):
        for index, words in enumerate(group_words(flit)):
            pairing[index].take(words[0], number == 0)
            pairing[index].take(words[1])
    receiver = Receiver()
    receiver.receive(*pairing)
    assert receiver.cause == 0
    assert [header.die_tag for header, _ in receiver.accepted] == [0, 1, 2]


def test_words_before_the_first_marker_are_dropped():
    receiver = received(reads(5), marks={2: (0, 1)})
    assert receiver.cause == 0
    assert [header.die_tag for header, _ in receiver.accepted] == [2, 3, 4]


# sessions

def session_reads(session, first, count):
    return [flit for index in range(first, first + count)
            for flit in die_flits(Header(TYPE_READ, die_tag=index, line=index), session=session)]


def init_flit(session, posted=8, reads=8):
    return control_flit(4, 1, posted, reads, session)


def port_in_session(session):
    """A port after power-on and enough receive resets, each after the die took its init flit."""
    port = Receiver()
    while port.session != session:
        port.link.transfer(init_flit(port.session))
        port.reset(receive=True)
    return port


def deliver(port, queues, flits, marks):
    """Flits on both groups since the port's last reset, with the transactions it accepts put into the queues."""
    for flit, mismatch in pair_entries(*link_words(flits, marks=marks), port.session):
        taken = port.take(flit, mismatch)
        if taken:
            queues.receive(READ if taken[0].type == TYPE_READ else POSTED)


def fill_both_queues(die):
    """The die's transactions on the full credits of the init flit it took last."""
    flits = []
    for index in range(8):
        die.send(POSTED)
        flits += die_flits(Header(TYPE_POSTED, has_data=1, die_tag=16 + index, line=index), index, die.session)
        die.send(READ)
        flits += die_flits(Header(TYPE_READ, die_tag=32 + index, line=index), session=die.session)
    return flits


def test_session_moves_on_at_each_reset_after_its_init_flit_is_transferred():
    link = LinkSession()
    for expected, core in ((1, False), (2, True), (3, False), (0, True), (1, True)):
        link.transfer(init_flit(link.value))
        assert link.reset(core=core, receive=not core) == expected
    assert link.reset(core=True) == 1
    assert link.reset(receive=True) == 1
    link.transfer(init_flit(1))
    assert link.reset(core=True, receive=True) == 0
    assert not link.init_transferred


def test_only_an_init_flit_of_the_present_session_sets_the_flag():
    link = LinkSession()
    link.transfer(control_flit(4, 0, 2, 1, 0))
    link.transfer(init_flit(3))
    assert not link.init_transferred
    link.transfer(init_flit(0))
    assert link.init_transferred


def test_core_reset_withdraws_an_offered_init_flit_unless_taken_on_its_first_edge():
    link = LinkSession()
    assert link.reset(core=True, offered=init_flit(0)) == 0
    assert not link.init_transferred
    assert link.reset(core=True, offered=init_flit(0), taken=True) == 1
    assert not link.init_transferred


def test_init_flit_offered_at_a_receive_reset_counts():
    # the die takes the init flit of session 1 after the receive reset has begun
    port, die = port_in_session(1), DieCredits()
    port.reset(receive=True, offered=init_flit(1))
    assert port.session == 2
    port.link.transfer(init_flit(1))
    die.initialise(8, 8, 1)
    assert not port.link.init_transferred
    die.initialise(8, 8, port.session)

    # left out, it would have kept session 1 and opened it twice
    port, die = port_in_session(1), DieCredits()
    port.reset(receive=True)
    port.link.transfer(init_flit(1))
    die.initialise(8, 8, 1)
    with pytest.raises(CreditError, match="second init flit"):
        die.initialise(8, 8, port.session)


def test_four_core_resets_behind_an_untaken_init_flit_keep_the_session():
    # the die takes the init flit of session 1 and sends a marked read, which the link holds through four core
    # resets while the die holds tx_ready low. the init flit of session 2 is offered after each release.
    port, queues, die = port_in_session(1), IngressQueues(), DieCredits()
    port.link.transfer(init_flit(1))
    die.initialise(8, 8, 1)
    die.send(READ)
    old = die_flits(Header(TYPE_READ, die_tag=1, line=0x40), session=die.session)
    offered = None
    for _ in range(4):
        port.reset(core=True, offered=offered)
        queues.core_reset()
        offered = init_flit(port.session)
    assert port.session == 2

    # the old read arrives after the last release, ahead of the die's transactions on the new credits
    port.link.transfer(offered)
    die.initialise(8, 8, Flit.split(offered).session)
    deliver(port, queues, old + fill_both_queues(die), {0: (0, 1), 1: (0, 1)})
    assert port.cause == 0
    assert queues.used == {POSTED: 8, READ: 8}
    assert 1 not in [header.die_tag for header, _ in port.accepted]

    # counted when it was loaded, each init flit would have moved the session on, back to 1 at the fourth reset
    port, queues, die = port_in_session(1), IngressQueues(), DieCredits()
    port.link.transfer(init_flit(1))
    die.initialise(8, 8, 1)
    die.send(READ)
    for _ in range(4):
        port.reset(core=True)
        queues.core_reset()
        port.link.transfer(init_flit(port.session))
    assert port.session == 1
    with pytest.raises(CreditError, match="second init flit"):
        die.initialise(8, 8, port.session)
    die = DieCredits()
    die.initialise(8, 8, port.session)
    with pytest.raises(CreditError, match="read queue overrun"):
        deliver(port, queues, old + fill_both_queues(die), {0: (0, 1), 1: (0, 1)})


@pytest.mark.parametrize("kept", (0, 1))
def test_old_marked_flit_split_by_a_core_release_pairs_with_nothing(kept):
    # one group's write side leaves the core reset first and keeps its entry of a marked flit of session 1, while
    # the other still drops its own. the die's first flits of session 2 follow.
    old = session_reads(1, 0, 1)[0]
    pairing = [EntryPairing(), EntryPairing()]
    first, second = group_words(old)[kept]
    pairing[kept].take(first, 1)
    pairing[kept].take(second)
    for number, flit in enumerate(session_reads(2, 1, 3)):
        for group, words in enumerate(group_words(flit)):
            pairing[group].take(words[0], number == 0)
            pairing[group].take(words[1])
    port = port_in_session(2)
    port.receive(*pairing)
    assert port.cause == 0
    assert [header.die_tag for header, _ in port.accepted] == [1, 2, 3]

    # a search by the marker alone pairs the old entry with the new marker, and the crc fails
    ahead = [next(entry for entry, marked in group.entries if marked) for group in pairing]
    assert not Flit.split(ahead[1] << 128 | ahead[0]).crc_good()


def test_marker_search_drops_unmarked_flits_and_marked_flits_of_other_sessions():
    flits = session_reads(0, 0, 1) + session_reads(1, 1, 1) + session_reads(1, 2, 2) + session_reads(3, 4, 1)
    port = port_in_session(1)
    port.receive(*link_words(flits, marks={0: (0, 1), 2: (0, 1), 4: (0, 1)}))
    assert [header.die_tag for header, _ in port.accepted] == [2, 3]
    assert port.cause == CAUSE_MALFORMED


def test_header_copy_of_the_session_is_cleared_and_not_checked_after_the_search():
    header = Header(TYPE_POSTED, has_data=1, die_tag=5, line=77)
    flit = Flit.split(die_flits(header, 3, session=3)[0])
    assert (flit.payload >> 16 & 3, flit.session) == (3, 3)
    port = port_in_session(3)
    port.receive(*link_words(die_flits(header, 3, session=3), marks={0: (0, 1)}))
    for value in transaction_flits(header, 4, (3, 3, 3), header_session=1):
        port.take(value)
    assert port.cause == 0
    assert [(header.pack() >> 16 & 3, data) for header, data in port.accepted] == [(0, 3), (0, 4)]


def test_own_marked_continuation_flit_ends_the_search_as_malformed():
    port = Receiver()
    port.receive(*link_words([make_flit(KIND_DATA, 0)] + session_reads(0, 0, 1), marks={0: (0, 1), 1: (0, 1)}))
    assert port.cause == CAUSE_MALFORMED
    assert not port.accepted


def test_old_session_after_the_marker_is_malformed():
    receiver = port_in_session(2)
    receiver.take(session_reads(2, 0, 1)[0])
    receiver.take(session_reads(1, 1, 1)[0])
    assert receiver.cause == CAUSE_MALFORMED
    assert len(receiver.accepted) == 1


def test_crc_error_counts_on_the_marker_and_not_on_flits_the_search_drops():
    crc = Receiver()
    crc.receive(*link_words([session_reads(0, 0, 1)[0] ^ 1 << 9], marks={0: (0, 1)}))
    assert crc.cause == CAUSE_CRC
    dropped = port_in_session(1)
    flits = [session_reads(0, 0, 1)[0] ^ 1 << 9] + session_reads(1, 1, 1)
    dropped.receive(*link_words(flits, marks={0: (0, 1), 1: (0, 1)}))
    assert dropped.cause == 0
    assert [header.die_tag for header, _ in dropped.accepted] == [1]


def test_stale_marked_flit_after_a_core_reset_v5():
    # a receive reset, its init flit, and the die's first flit F1 still on the link at a core reset
    port, queues, die = Receiver(), IngressQueues(), DieCredits()
    port.link.transfer(init_flit(0))
    die.initialise(8, 8, 0)
    port.reset(receive=True)
    init = control_flit(4, 1, *queues.initialisation(), session=port.session)
    port.link.transfer(init)
    init = Flit.split(init)
    die.initialise(init.posted_credits, init.read_credits, init.session)
    die.send(READ)
    first = die_flits(Header(TYPE_READ, die_tag=1, line=0x40), session=die.session)
    port.reset(core=True)
    queues.core_reset()

    # F1 arrives after the release, then the die fills both queues on the next init flit's credits
    init = Flit.split(control_flit(4, 1, *queues.initialisation(), session=port.session))
    assert (init.posted_credits, init.read_credits, init.session) == (8, 8, 2)
    die.initialise(init.posted_credits, init.read_credits, init.session)
    deliver(port, queues, first + fill_both_queues(die), {0: (0, 1), 1: (0, 1)})
    assert port.cause == 0
    assert queues.used == {POSTED: 8, READ: 8}
    assert 1 not in [header.die_tag for header, _ in port.accepted]

    # taken as the marker, as it was without the session field, F1 leaves one read too many
    queues.core_reset()
    for _ in range(8):
        queues.receive(READ)
    with pytest.raises(CreditError):
        queues.receive(READ)


# credits

def test_die_never_exceeds_queue_depth():
    die, queues = DieCredits(), IngressQueues()
    die.initialise(*queues.initialisation())
    for _ in range(8):
        die.send(POSTED)
        queues.receive(POSTED)
    with pytest.raises(CreditError):
        die.send(POSTED)
    queues.issue(POSTED)
    die.returned(*queues.returned())
    die.send(POSTED)
    with pytest.raises(CreditError):
        die.returned(9, 0)


def test_init_after_receive_reset_grants_only_free_entries():
    queues = IngressQueues()
    for _ in range(3):
        queues.receive(READ)
    queues.issue(READ)
    assert queues.initialisation() == (8, 6)
    assert queues.returned() == (0, 0)


def test_return_credits_need_two_beats_for_a_read():
    credits = ReturnCredits()
    for _ in range(7):
        credits.send_beat()
    assert not credits.can_send_read()
    credits.credit()
    assert credits.can_send_read()


# ordering

def test_reference_traces_pass_the_checker():
    for seed in range(6):
        rob = ReferenceRob(seed=seed)
        rob.run(random_transactions(seed, 400))
        assert rob.checker.finished()


def test_checker_catches_read_ahead_of_posted_write():
    with pytest.raises(OrderError, match="read issued ahead"):
        ReferenceRob(seed=4, break_rule="read_passes_posted").run(random_transactions(4, 400))


def test_checker_catches_ack_ahead_of_posted_write():
    with pytest.raises(OrderError, match="acknowledgement ahead"):
        ReferenceRob(seed=4, break_rule="ack_passes_posted").run(random_transactions(4, 400))


def test_reads_answered_in_reverse_retire_once_and_free_every_slot():
    rob = ReferenceRob(seed=1, latency=(1, 1))
    reads = [Transaction(0, 0, TYPE_READ, line) for line in range(8)]
    for txn in reads:
        rob.offer(txn)
    for _ in range(20):
        rob._receive()
        rob._issue()
        rob.cycle += 1
    assert all(txn.issued for txn in reads)
    rob.responses = []
    for txn in reversed(reads):
        rob.checker.respond(txn)
        rob.done_reads.append(txn)
    while not rob.checker.finished():
        rob.step()
    delivered = [txn for event, txn in rob.trace if event == "deliver"]
    assert sorted(id(txn) for txn in delivered) == sorted(id(txn) for txn in reads)
    assert len(rob.ports[0].free) == ENTRIES


def test_window_skips_retired_positions_and_frees_slots_in_order():
    window = StreamWindow()
    entries = [Transaction(0, 0, TYPE_COMPLETION, slot=slot) for slot in range(10)]
    for txn in entries:
        txn.issued = txn.responded = True
        window.join(txn)
    assert len(window.positions) == 8
    for txn in reversed(entries[1:8]):
        txn.acked = txn.confirmed = True
    assert window.advance() == []
    entries[0].acked = entries[0].confirmed = True
    assert window.advance() == list(range(8))
    assert window.positions == entries[8:]


def test_posted_write_blocks_later_acks_in_its_window():
    window = StreamWindow()
    write = Transaction(0, 0, TYPE_POSTED)
    completion = Transaction(0, 0, TYPE_COMPLETION)
    for txn in (write, completion):
        txn.responded = True
        window.join(txn)
    assert window.eligible() is write
    write.acked = True
    assert window.eligible() is None
    write.confirmed = True
    assert window.eligible() is completion


def test_hazard_bucket_matches_the_specified_hash():
    assert bucket(0x3A) == 0xA ^ 0x3
    assert bucket(0x1_0000_0055) == 0


def test_checker_rejects_a_second_result():
    checker = OrderChecker()
    read = Transaction(0, 0, TYPE_READ)
    checker.send(read)
    checker.issue(read)
    checker.respond(read)
    checker.deliver(read)
    with pytest.raises(OrderError):
        checker.deliver(read)


def streaming_writes(break_rule=None):
    """Posted writes of one stream every 24 cycles with a read of the stream after every fourth, each read's wait from
    the confirmation of its last older write (or its arrival) to its issue."""
    rob = ReferenceRob(seed=2, latency=(20, 30), done_delay=(8, 12), break_rule=break_rule)
    read_list = []
    for index in range(64):
        rob.offer(Transaction(2, 0, TYPE_POSTED, line=0x50 + index % 4))
        if index % 4 == 2:
            read = Transaction(2, 0, TYPE_READ, line=0x60 + index % 4)
            read_list.append(read)
            rob.offer(read)
        for _ in range(24):
            rob.step()
    while not rob.checker.finished():
        rob.step()
    waits = []
    for read in read_list:
        older = [txn for txn in rob.checker.older(read) if txn.ordered and txn.stream == read.stream]
        ready = max([read.received_at] + [txn.confirmed_at for txn in older])
        waits.append(read.issued_at - ready)
    return waits


def test_reads_progress_while_posted_writes_stream_on():
    assert max(streaming_writes()) <= 2


def test_holding_reads_on_younger_writes_starves_them():
    assert max(streaming_writes("hold_on_younger")) > 200


def test_posted_writes_pass_a_held_read():
    rob = ReferenceRob(seed=3, latency=(1, 1), done_delay=(60, 60))
    write = Transaction(0, 0, TYPE_POSTED, line=1)
    read = Transaction(0, 0, TYPE_READ, line=2)
    later = [Transaction(0, index % 2, TYPE_POSTED if index < 2 else TYPE_COMPLETION, line=3 + index)
             for index in range(4)]
    for txn in [write, read] + later:
        rob.offer(txn)
    for _ in range(40):
        rob.step()
    assert all(txn.issued for txn in later)
    assert not read.issued
    rob.run([])
    assert read.issued_at >= write.confirmed_at


def test_an_older_read_is_offered_before_younger_posted_writes():
    rob = ReferenceRob(seed=4, latency=(1, 1))
    read = Transaction(1, 1, TYPE_READ, line=7)
    writes = [Transaction(1, 0, TYPE_POSTED, line=8 + index) for index in range(6)]
    rob.run([read] + writes)
    assert read.issued_at < min(txn.issued_at for txn in writes)


def test_reads_stop_at_the_reserve():
    rob = ReferenceRob(seed=5, latency=(10000, 10000))
    for index in range(ENTRIES):
        rob.offer(Transaction(3, index % 2, TYPE_READ, line=index))
    for _ in range(200):
        rob.step()
    assert len(rob.ports[3].free) == POSTED_RESERVE
