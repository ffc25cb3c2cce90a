"""Ordering and retirement rules of the proxy at transaction level."""

import random
from dataclasses import dataclass, field

from .flit import TYPE_COMPLETION, TYPE_POSTED, TYPE_READ

PORTS = 8
ENTRIES = 48
POSTED_RESERVE = 8
WINDOW = 8
QUEUE_DEPTH = 8
HAZARD_BUCKETS = 16


class OrderError(Exception):
    pass


def bucket(line):
    return (line & 0xF) ^ ((line >> 4) & 0xF)


@dataclass(eq=False)
class Transaction:
    port: int
    stream: int
    type: int
    line: int = 0
    sequence: int = -1
    slot: int = -1
    received_at: int = -1
    issued_at: int = -1
    confirmed_at: int = -1
    issued: bool = False
    responded: bool = False
    acked: bool = False
    confirmed: bool = False
    delivered: bool = False

    @property
    def ordered(self):
        return self.type in (TYPE_POSTED, TYPE_COMPLETION)

    @property
    def stream_id(self):
        return self.port * 2 + self.stream


class OrderChecker:
    """Every rule that shows at the pins, applied event by event."""

    def __init__(self):
        self.sent = {port: [] for port in range(PORTS)}
        self.last_issued = {}

    def send(self, txn):
        txn.sequence = len(self.sent[txn.port])
        self.sent[txn.port].append(txn)

    def older(self, txn):
        return self.sent[txn.port][:txn.sequence]

    def issue(self, txn):
        if txn.issued:
            raise OrderError("issued twice")
        key = (txn.port, txn.ordered)
        if self.last_issued.get(key, -1) > txn.sequence:
            raise OrderError("issued out of link order within its queue")
        self.last_issued[key] = txn.sequence
        if txn.type == TYPE_READ:
            for other in self.older(txn):
                if other.ordered and other.stream == txn.stream and not other.confirmed:
                    raise OrderError("read issued ahead of an older unconfirmed posted write or completion")
                if other.type == TYPE_POSTED and other.line == txn.line and not other.confirmed:
                    raise OrderError("read issued ahead of an older unconfirmed posted write to its line")
        txn.issued = True

    def respond(self, txn):
        if not txn.issued or txn.responded:
            raise OrderError("response without an outstanding request")
        txn.responded = True

    def ack(self, txn):
        if not txn.ordered:
            raise OrderError("acknowledgement of a read")
        if not txn.responded or txn.acked:
            raise OrderError("acknowledgement before the response, or twice")
        for other in self.older(txn):
            if other.type == TYPE_POSTED and other.stream == txn.stream and not other.confirmed:
                raise OrderError("acknowledgement ahead of an older unconfirmed posted write")
        txn.acked = True

    def confirm(self, txn):
        if not txn.acked or txn.confirmed:
            raise OrderError("confirmation without an acknowledgement")
        txn.confirmed = True

    def deliver(self, txn):
        if txn.type != TYPE_READ or not txn.responded or txn.delivered:
            raise OrderError("result without a responded read, or twice")
        txn.delivered = True

    def finished(self):
        return all(txn.delivered if txn.type == TYPE_READ else txn.confirmed
                   for txns in self.sent.values() for txn in txns)


class StreamWindow:
    """The head window of one stream: positions with their slot and state, oldest first."""

    def __init__(self):
        self.waiting = []
        self.positions = []

    def join(self, txn):
        self.waiting.append(txn)
        self.refill()

    def refill(self):
        while len(self.positions) < WINDOW and self.waiting:
            self.positions.append(self.waiting.pop(0))

    def eligible(self):
        for txn in self.positions:
            if txn.responded and not txn.acked:
                return txn
            if txn.type == TYPE_POSTED and not txn.confirmed:
                return None
        return None

    def advance(self):
        """Slots freed as the head moves past the leading run of confirmed positions."""
        freed = []
        while self.positions and self.positions[0].confirmed:
            freed.append(self.positions.pop(0).slot)
        self.refill()
        return freed


@dataclass
class Port:
    number: int
    link: list = field(default_factory=list)
    posted_queue: list = field(default_factory=list)
    read_queue: list = field(default_factory=list)
    free: list = field(default_factory=lambda: list(range(ENTRIES)))
    return_credit: int = 8
    hazards: dict = field(default_factory=dict)


class ReferenceRob:
    """A cycle-stepped proxy that keeps every rule, against homes that answer in any order."""

    def __init__(self, seed=1, latency=(2, 30), done_delay=(1, 20), break_rule=None):
        self.random = random.Random(seed)
        self.latency, self.done_delay = latency, done_delay
        self.break_rule = break_rule
        self.checker = OrderChecker()
        self.ports = [Port(number) for number in range(PORTS)]
        self.windows = [StreamWindow() for _ in range(PORTS * 2)]
        self.unconfirmed = [[] for _ in range(PORTS * 2)]
        self.responses, self.dones, self.done_reads = [], [], []
        self.cycle = 0
        self.next_port = 0
        self.next_stream = 0
        self.read_busy = 0
        self.trace = []

    def offer(self, txn):
        self.ports[txn.port].link.append(txn)

    def _receive(self):
        """One transaction a cycle from each die, while its ingress queue has a credit."""
        for port in self.ports:
            if not port.link:
                continue
            txn = port.link[0]
            queue = port.posted_queue if txn.ordered else port.read_queue
            if len(queue) < QUEUE_DEPTH:
                port.link.pop(0)
                self.checker.send(txn)
                txn.received_at = self.cycle
                queue.append(txn)

    def _read_held(self, port, txn):
        """What the top signals on ing_np_hold for the stream of the read at the NP head."""
        if len(port.free) <= POSTED_RESERVE:
            return True
        if self.break_rule == "read_passes_posted":
            return False
        open_entries = self.unconfirmed[txn.stream_id]
        if self.break_rule != "hold_on_younger":
            open_entries = [other for other in open_entries if other.sequence < txn.sequence]
        return bool(open_entries) or port.hazards.get(bucket(txn.line), 0) > 0

    def _head(self, port):
        """The older of the two queue heads by arrival, passing over a held read."""
        posted = port.posted_queue[0] if port.posted_queue else None
        read = port.read_queue[0] if port.read_queue else None
        if read is not None and self._read_held(port, read):
            read = None
        if read is not None and (posted is None or read.sequence < posted.sequence):
            return read
        if posted is not None and port.free:
            return posted
        return None

    def _issue(self):
        for step in range(PORTS):
            port = self.ports[(self.next_port + step) % PORTS]
            txn = self._head(port)
            if txn is None:
                continue
            (port.posted_queue if txn.ordered else port.read_queue).pop(0)
            txn.slot = port.free.pop(0)
            self.checker.issue(txn)
            txn.issued_at = self.cycle
            self.trace.append(("issue", txn))
            if txn.ordered:
                self.unconfirmed[txn.stream_id].append(txn)
                self.windows[txn.stream_id].join(txn)
                if txn.type == TYPE_POSTED:
                    port.hazards[bucket(txn.line)] = port.hazards.get(bucket(txn.line), 0) + 1
            self.responses.append((self.cycle + self.random.randint(*self.latency), txn))
            self.next_port = (port.number + 1) % PORTS
            return

    def _respond(self):
        ready = [entry for entry in self.responses if entry[0] <= self.cycle]
        if not ready:
            return
        entry = self.random.choice(ready)
        self.responses.remove(entry)
        txn = entry[1]
        self.checker.respond(txn)
        self.trace.append(("respond", txn))
        if txn.type == TYPE_READ:
            self.done_reads.append(txn)

    def _acknowledge(self):
        for step in range(PORTS * 2):
            stream = (self.next_stream + step) % (PORTS * 2)
            window = self.windows[stream]
            txn = window.eligible()
            if self.break_rule == "ack_passes_posted":
                txn = next((one for one in window.positions if one.responded and not one.acked), None)
            if txn is None:
                continue
            self.checker.ack(txn)
            self.trace.append(("ack", txn))
            self.dones.append((self.cycle + self.random.randint(*self.done_delay), txn))
            self.next_stream = (stream + 1) % (PORTS * 2)
            return

    def _confirm(self):
        ready = [entry for entry in self.dones if entry[0] <= self.cycle]
        if not ready:
            return
        entry = self.random.choice(ready)
        self.dones.remove(entry)
        txn = entry[1]
        self.checker.confirm(txn)
        txn.confirmed_at = self.cycle
        self.trace.append(("confirm", txn))
        port = self.ports[txn.port]
        self.unconfirmed[txn.stream_id].remove(txn)
        if txn.type == TYPE_POSTED:
            port.hazards[bucket(txn.line)] -= 1
        port.free.extend(self.windows[txn.stream_id].advance())

    def _retire_read(self):
        if self.read_busy:
            self.read_busy -= 1
            return
        for txn in list(self.done_reads):
            port = self.ports[txn.port]
            if port.return_credit >= 2:
                self.done_reads.remove(txn)
                self.checker.deliver(txn)
                self.trace.append(("deliver", txn))
                port.free.append(txn.slot)
                self.read_busy = 1
                return

    def step(self):
        self._confirm()
        self._acknowledge()
        self._retire_read()
        self._respond()
        self._issue()
        self._receive()
        self.cycle += 1

    def run(self, transactions, limit=100000):
        for txn in transactions:
            self.offer(txn)
        while any(port.link for port in self.ports) or not self.checker.finished():
            self.step()
            if self.cycle > limit:
                raise OrderError("the reference proxy did not drain")
        return self.trace


def random_transactions(seed, count, lines=16):
    pick = random.Random(seed)
    result = []
    for _ in range(count):
        kind = pick.choice((TYPE_READ, TYPE_READ, TYPE_POSTED, TYPE_POSTED, TYPE_COMPLETION))
        result.append(Transaction(pick.randrange(PORTS), pick.randrange(2), kind, pick.randrange(lines)))
    return result
