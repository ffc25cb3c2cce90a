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


def next_session(session, core=False, receive=False, init_sent=True):
    """The port's session after one reset. It restarts only when the core and the link are reset together, because
    the die's flits in flight after a core reset alone still carry the old session. A reset that comes before the
    last init flit was sent keeps it, since the die cannot have taken that flit."""
    if core and receive:
        return 0
    return (session + 1) % SESSIONS if init_sent else session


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


def transaction_flits(header, data=0, controls=(0, 0, 0)):
    """One flit for a header alone, three for a header with 64 bytes."""
    packed = header.pack()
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
    """A transaction as the die sends it, with the session of the last init flit it received."""
    return transaction_flits(header, data, (session,) * 3)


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


def pair_entries(group_a, group_b):
    """Flits as the deskew forms them after a reset. Each group's entries before its first marked one are dropped, and
    the rest are popped in pairs. A flit comes with whether its start marks disagree and whether both are set."""
    groups = []
    for group in (group_a, group_b):
        marks = [marked for _, marked in group.entries]
        groups.append(group.entries[marks.index(1):] if 1 in marks else [])
    return [(entry_b << 128 | entry_a, marked_a != marked_b, bool(marked_a and marked_b))
            for (entry_a, marked_a), (entry_b, marked_b) in zip(*groups)]


class Receiver:
    """Unpacks a flit stream into transactions and stops at the first receive error. It starts as after power-on,
    waiting for the marker of session 0."""

    def __init__(self):
        self.session = 0
        self.waiting = True
        self.cause = CAUSE_NONE
        self.open = None
        self.pieces = []
        self.accepted = []
        self.discarded = 0

    def reset(self, core=False, receive=False, init_sent=True):
        """A core reset, a receive reset or both. The error state and an open transaction are cleared, and the port
        waits for the marker of its next session."""
        self.session = next_session(self.session, core, receive, init_sent)
        self.waiting = True
        self.cause = CAUSE_NONE
        self.open = None

    def take(self, value, marker_mismatch=False, marked=False):
        """Causes found on one flit are tried lowest code first, so the lowest is kept. marked is set when the flit's
        entries carry the start marker on both groups."""
        if self.cause:
            return None
        flit = Flit.split(value)
        if not flit.crc_good():
            return self._error(CAUSE_CRC)
        if marker_mismatch:
            return self._error(CAUSE_MARKER)
        if flit.session != self.session:
            if self.waiting:
                self.discarded += 1
                return None
            return self._error(CAUSE_MALFORMED)
        if self.waiting:
            if not marked or flit.kind != KIND_START:
                return self._error(CAUSE_MALFORMED)
            self.waiting = False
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
