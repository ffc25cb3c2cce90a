"""Flit, header and CRC formats of the die link, in both directions."""

from dataclasses import dataclass

FLIT_BITS = 256
CRC_BITS = 16
PAYLOAD_BITS = 208
COVERED_BITS = 240
CRC_POLYNOMIAL = 0x1021
CRC_START = 0xFFFF

KIND_START = 0x01
KIND_DATA = 0x02
KIND_CONTROL = 0x03

TYPE_READ = 0
TYPE_POSTED = 1
TYPE_COMPLETION = 2
TYPE_RESERVED = 3

CAUSE_NONE = 0
CAUSE_CRC = 1
CAUSE_MARKER = 2
CAUSE_OVERFLOW = 3
CAUSE_MALFORMED = 4

SESSIONS = 4

LINE_BITS = 46
DATA_BITS = 512
BEAT_BITS = 256


def mask(bits):
    return (1 << bits) - 1


def crc16(value, bits=COVERED_BITS):
    """CRC-16 of the low `bits` bits of value, most significant bit first."""
    crc = CRC_START
    for index in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> index) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


@dataclass(frozen=True)
class Header:
    type: int
    stream: int = 0
    has_data: int = 0
    die_tag: int = 0
    status: int = 0
    line: int = 0

    def pack(self):
        return ((self.line & mask(LINE_BITS)) << 18 | (self.status & 0xF) << 12 | (self.die_tag & 0xFF) << 4
                | (self.has_data & 1) << 3 | (self.stream & 1) << 2 | (self.type & 3))

    @classmethod
    def unpack(cls, value):
        return cls(type=value & 3, stream=(value >> 2) & 1, has_data=(value >> 3) & 1, die_tag=(value >> 4) & 0xFF,
                   status=(value >> 12) & 0xF, line=(value >> 18) & mask(LINE_BITS))

    def legal(self):
        if self.type == TYPE_READ:
            return self.has_data == 0
        if self.type == TYPE_POSTED:
            return self.has_data == 1
        return self.type == TYPE_COMPLETION

    def as_result(self, status):
        return Header(TYPE_COMPLETION, self.stream, 1, self.die_tag, status, self.line)


def control_field(port=0, init=0, posted_credits=0, read_credits=0, session=0):
    return (port & 7) << 21 | (init & 1) << 20 | (posted_credits & 0xF) << 16 | (read_credits & 0xF) << 12 | session & 3


def make_flit(kind, payload, control=0, crc_error=False):
    body = (kind & 0xFF) << 232 | (control & mask(24)) << 208 | (payload & mask(PAYLOAD_BITS))
    crc = crc16(body) ^ (1 if crc_error else 0)
    return crc << COVERED_BITS | body


@dataclass(frozen=True)
class Flit:
    crc: int
    kind: int
    control: int
    payload: int

    @classmethod
    def split(cls, value):
        return cls(value >> COVERED_BITS, (value >> 232) & 0xFF, (value >> 208) & mask(24), value & mask(PAYLOAD_BITS))

    def crc_good(self):
        return self.crc == crc16(self.kind << 232 | self.control << 208 | self.payload)

    @property
    def port(self):
        return (self.control >> 21) & 7

    @property
    def init(self):
        return (self.control >> 20) & 1

    @property
    def posted_credits(self):
        return (self.control >> 16) & 0xF

    @property
    def read_credits(self):
        return (self.control >> 12) & 0xF

    @property
    def session(self):
        return self.control & 3


class LinkSession:
    """The port's session, and whether the init flit that carries it has been transferred at the transmit pins."""

    def __init__(self):
        self.value = 0
        self.init_transferred = False

    def transfer(self, value):
        """A flit that the die takes. Only an init flit of the present session sets the flag."""
        flit = Flit.split(value)
        if flit.init and flit.session == self.value:
            self.init_transferred = True

    def reset(self, core=False, receive=False, offered=None, taken=False):
        """One reset episode, with the flit offered on tx_valid in its first cycle and whether the die takes it on the
        edge that ends that cycle. A core reset withdraws an offered flit that is not taken then. A receive reset
        leaves it offered, so it counts as if taken. The session moves on only if the die can hold it, and restarts
        when the core and the link are reset together."""
        if core and receive:
            self.value = 0
            self.init_transferred = False
            return self.value
        if offered is not None and (taken or not core):
            self.transfer(offered)
        if self.init_transferred:
            self.value = (self.value + 1) % SESSIONS
            self.init_transferred = False
        return self.value


def transaction_flits(header, data=0, controls=(0, 0, 0), header_session=0):
    """One flit for a header alone, three for a header with 64 bytes. header_session goes into header bits [17:16]."""
    packed = header.pack() | (header_session & 3) << 16
    if not header.has_data:
        return [make_flit(KIND_START, packed, controls[0])]
    return [make_flit(KIND_START, (data & mask(144)) << 64 | packed, controls[0]),
            make_flit(KIND_DATA, (data >> 144) & mask(208), controls[1]),
            make_flit(KIND_DATA, (data >> 352) & mask(160), controls[2])]


def result_flits(read_header, status, data, port, credits=((0, 0), (0, 0), (0, 0)), session=0):
    """The three flits that carry a read's result back to its die."""
    controls = [control_field(port, 0, posted, read, session) for posted, read in credits]
    return transaction_flits(read_header.as_result(status), data, controls)


def control_flit(port, init=0, posted_credits=0, read_credits=0, session=0):
    return make_flit(KIND_CONTROL, 0, control_field(port, init, posted_credits, read_credits, session))


def die_flits(header, data=0, session=0):
    """A transaction as the die sends it, with the session of the last init flit it received in every flit and in
    header bits [17:16], where group a's marker search finds it."""
    return transaction_flits(header, data, (session,) * 3, session)


def group_words(flit):
    """Words of group a and group b, first word first."""
    return ([(flit >> 64 * index) & mask(64) for index in (0, 1)],
            [(flit >> 64 * index) & mask(64) for index in (2, 3)])


def beats(data):
    return [data & mask(BEAT_BITS), data >> BEAT_BITS]


class EntryPairing:
    """The write side of one group's elastic buffer: two words make an entry, first word low."""

    def __init__(self):
        self.held = None
        self.entries = []

    def take(self, word, start=0):
        # a start word always begins a new entry, so a half entry held before it is dropped
        if start or self.held is None:
            self.held = (word, start)
            return
        first, marked = self.held
        self.held = None
        self.entries.append((word << 64 | first, marked))


def entry_session(entry, group):
    """The session in an entry of a marked flit: header bits [17:16] in group a, flit bits [209:208] in group b."""
    return (entry >> (16 if group == 0 else 80)) & 3


def pair_entries(group_a, group_b, session=0):
    """Flits as the deskew forms them after a reset. The marker search drops each group's entries ahead of its first
    marked entry of the port's session, and the rest are popped in pairs. A flit comes with whether its start marks
    disagree."""
    groups = []
    for group, pairing in enumerate((group_a, group_b)):
        first = next((index for index, (entry, marked) in enumerate(pairing.entries)
                      if marked and entry_session(entry, group) == session), len(pairing.entries))
        groups.append(pairing.entries[first:])
    return [(entry_b << 128 | entry_a, marked_a != marked_b)
            for (entry_a, marked_a), (entry_b, marked_b) in zip(*groups)]


class Receiver:
    """Unpacks a flit stream into transactions and stops at the first receive error. It starts as after power-on, in
    session 0. Its flits come from the marker search, so the first one after a reset is marked on both groups."""

    def __init__(self):
        self.link = LinkSession()
        self.cause = CAUSE_NONE
        self.open = None
        self.pieces = []
        self.accepted = []

    @property
    def session(self):
        return self.link.value

    def reset(self, core=False, receive=False, offered=None, taken=False):
        """A core reset, a receive reset or both. The error state and an open transaction are cleared."""
        self.link.reset(core, receive, offered, taken)
        self.cause = CAUSE_NONE
        self.open = None

    def receive(self, group_a, group_b):
        """Both groups' entries since the last reset, through the marker search."""
        for flit, mismatch in pair_entries(group_a, group_b, self.session):
            self.take(flit, mismatch)

    def take(self, value, marker_mismatch=False):
        """Causes found on one flit are tried lowest code first, so the lowest is kept. Header bits [17:16] are not
        checked here, and the header that is kept has them clear."""
        if self.cause:
            return None
        flit = Flit.split(value)
        if not flit.crc_good():
            return self._error(CAUSE_CRC)
        if marker_mismatch:
            return self._error(CAUSE_MARKER)
        if flit.session != self.session:
            return self._error(CAUSE_MALFORMED)
        if flit.kind == KIND_START:
            if self.open is not None:
                return self._error(CAUSE_MALFORMED)
            header = Header.unpack(flit.payload & mask(64))
            if not header.legal() or header.type == TYPE_RESERVED:
                return self._error(CAUSE_MALFORMED)
            if not header.has_data:
                return self._accept(header, 0)
            self.open, self.pieces = header, [flit.payload >> 64]
            return None
        if flit.kind == KIND_DATA:
            if self.open is None:
                return self._error(CAUSE_MALFORMED)
            self.pieces.append(flit.payload)
            if len(self.pieces) < 3:
                return None
            data = self.pieces[0] | self.pieces[1] << 144 | (self.pieces[2] & mask(160)) << 352
            header, self.open = self.open, None
            return self._accept(header, data)
        return self._error(CAUSE_MALFORMED)

    def _accept(self, header, data):
        self.accepted.append((header, data))
        return header, data

    def _error(self, cause):
        self.cause = cause
        self.open = None
        return None
