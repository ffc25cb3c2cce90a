"""Link credits between a die and its port, and return credits between the top and a port."""

QUEUE_DEPTH = 8
RETURN_BEATS = 8

POSTED = "posted"
READ = "read"


class CreditError(Exception):
    pass


class IngressQueues:
    """The port side: two ingress queues whose free entries are granted to the die."""

    def __init__(self):
        self.used = {POSTED: 0, READ: 0}
        self.pending = {POSTED: 0, READ: 0}

    def receive(self, queue):
        if self.used[queue] == QUEUE_DEPTH:
            raise CreditError(f"{queue} queue overrun")
        self.used[queue] += 1

    def issue(self, queue):
        if not self.used[queue]:
            raise CreditError(f"{queue} queue is empty")
        self.used[queue] -= 1
        self.pending[queue] += 1

    def returned(self):
        """Credits carried by the next transmit flit."""
        counts = self.pending[POSTED], self.pending[READ]
        self.pending = {POSTED: 0, READ: 0}
        return counts

    def initialisation(self):
        """Counts of an init flit. Pending credits are dropped, since the counts hold them."""
        self.pending = {POSTED: 0, READ: 0}
        return QUEUE_DEPTH - self.used[POSTED], QUEUE_DEPTH - self.used[READ]

    def core_reset(self):
        self.used = {POSTED: 0, READ: 0}
        self.pending = {POSTED: 0, READ: 0}


class DieCredits:
    """The die side. It sends nothing before an init flit and never holds more than a queue's depth. Every flit it
    sends carries the session of the last init flit. A new one is made at each power-on."""

    def __init__(self):
        self.available = None
        self.session = None

    def initialise(self, posted, read, session=0):
        if posted > QUEUE_DEPTH or read > QUEUE_DEPTH:
            raise CreditError("init flit grants more than a queue holds")
        if session == self.session:
            raise CreditError(f"second init flit of session {session}")
        self.available = {POSTED: posted, READ: read}
        self.session = session

    def returned(self, posted, read):
        if self.available is None:
            return
        self.available[POSTED] += posted
        self.available[READ] += read
        if max(self.available.values()) > QUEUE_DEPTH:
            raise CreditError("credits returned beyond the queue depth")

    def can_send(self, queue):
        return self.available is not None and self.available[queue] > 0

    def send(self, queue):
        if not self.can_send(queue):
            raise CreditError(f"{queue} transaction sent without a credit")
        self.available[queue] -= 1


class ReturnCredits:
    """The top's count of free beats in a port's transmit return buffer."""

    def __init__(self):
        self.free = RETURN_BEATS

    def send_beat(self):
        if not self.free:
            raise CreditError("return beat sent without a credit")
        self.free -= 1

    def credit(self):
        if self.free == RETURN_BEATS:
            raise CreditError("return credit beyond the buffer depth")
        self.free += 1

    def can_send_read(self):
        return self.free >= 2
