import zlib
from dataclasses import dataclass, field

# SIZES
ADDR_W = 11
BANKS = 8
ROWS = 256
LINES = BANKS * ROWS
QUEUE_DEPTH = 12
STAMPS = 256
PASS_CYCLES = 4096

# FLIT TYPES
IDLE, READ, WRITE, RESPONSE, CONFIG, SQUASH = range(6)
QUEUED = (READ, WRITE, RESPONSE)


# LINK FORMAT
def crc32(payload):
    """CRC-32 of the 96-bit payload as twelve little-endian bytes."""
    return zlib.crc32(payload.to_bytes(12, "little"))


def seal(payload):
    return (crc32(payload) << 96) | payload


def crc_good(flit):
    return flit >> 96 == crc32(flit & ((1 << 96) - 1))


def pack(kind, sent=0, freed=0, addr=0, cycle=0, stamp=0, error=0, tag=0, word=0, enables=0, seed=0):
    addr, cycle, stamp, error, tag = addr & 0x7FF, cycle & 0xFF, stamp & 0xFF, error & 1, tag & 0xFF
    word, enables, seed = word & ((1 << 56) - 1), enables & 0xFF, seed & 0xFFFF
    payload = (kind << 92) | ((sent & 15) << 88) | ((freed & 15) << 84)
    if kind in (READ, WRITE):
        payload |= (addr << 72) | (cycle << 64) | (tag << 56)
        if kind == WRITE:
            payload |= word
    elif kind == RESPONSE:
        payload |= (error << 72) | (stamp << 64) | (tag << 56) | word
    elif kind == CONFIG:
        payload |= (enables << 16) | seed
    elif kind == SQUASH:
        payload |= cycle
    return seal(payload)


def unpack(flit):
    kind = (flit >> 92) & 15
    fields = {"kind": kind, "sent": (flit >> 88) & 15, "freed": (flit >> 84) & 15, "crc_good": crc_good(flit)}
    if kind in (READ, WRITE):
        fields.update(addr=(flit >> 72) & 0x7FF, cycle=(flit >> 64) & 0xFF, tag=(flit >> 56) & 0xFF)
        if kind == WRITE:
            fields["word"] = flit & ((1 << 56) - 1)
    elif kind == RESPONSE:
        fields.update(error=(flit >> 72) & 1, stamp=(flit >> 64) & 0xFF, tag=(flit >> 56) & 0xFF,
                      word=flit & ((1 << 56) - 1))
    elif kind == CONFIG:
        fields.update(enables=(flit >> 16) & 0xFF, seed=flit & 0xFFFF)
    elif kind == SQUASH:
        fields["cycle"] = flit & 0xFF
    return fields


# CREDITS
@dataclass
class LinkSide:
    """One side of a link: running totals of queued flits sent and of its own entries freed."""

    sent: int = 0
    freed: int = 0
    received: int = 0
    partner_freed: int = 0
    held: int = 0

    def can_send(self):
        return (self.sent - self.partner_freed) % 16 < QUEUE_DEPTH

    def send(self, kind):
        if kind in QUEUED:
            self.sent = (self.sent + 1) % 16
        return self.sent, self.freed

    def receive(self, kind, sent, freed):
        """A good flit: returns the number of queued flits lost before it."""
        lost = (sent - self.received - (1 if kind in QUEUED else 0)) % 16
        self.freed = (self.freed + lost) % 16
        self.received = sent
        self.partner_freed = freed
        if kind in QUEUED:
            self.held += 1
        return lost

    def free(self, count=1):
        self.held -= count
        self.freed = (self.freed + count) % 16


# HASHES
def seed_mix(a, seed):
    mix = 0
    if a >> 8 & 1:
        mix ^= seed & 0xFF
    if a >> 9 & 1:
        mix ^= seed >> 8 & 0xFF
    if a >> 10 & 1:
        mix ^= (seed & 15) << 4 | seed >> 12 & 15
    return mix


def hash0(a, seed):
    return (a & 0xFF) ^ (((a >> 8) & 7) << 5 | ((a >> 6) & 31)) ^ seed_mix(a, seed)


def hash1(a):
    return (((a & 31) << 3) | ((a >> 8) & 7)) ^ (((a >> 5) & 7) << 5)


# VERSIONS AND REPLAY
@dataclass
class Replay:
    """The replay control and every line's two slots, one access at a time."""

    committed_cycle: int = 0
    committed_stamp: int = 0
    runahead_stamp: int = 1
    next_stamp: int = 2
    floor_stamp: int = 0
    pass_floor: int = 0
    label_state: str = "normal"
    squashed_stamps: list = field(default_factory=lambda: [False] * STAMPS)
    signature0: set = field(default_factory=set)
    signature1: set = field(default_factory=set)
    seed: int = 0
    configured_seed: int = 0
    enables: int = 0xFF
    current: list = field(default_factory=lambda: [(0, 0)] * LINES)
    next: list = field(default_factory=lambda: [(0, 0)] * LINES)
    squashes: int = 0
    advances: int = 0

    # STAMP CLASSES
    def free_stamps(self):
        return (self.floor_stamp - self.next_stamp) % STAMPS

    def squashed(self, stamp):
        return self.squashed_stamps[stamp]

    def classify(self, stamp):
        if stamp == self.runahead_stamp:
            return "runahead"
        if self.squashed(stamp):
            return "squashed"
        return "committed"

    def port_open_after_squash(self):
        return self.free_stamps() >= 3

    def port_open(self):
        return self.free_stamps() >= 2

    # ACCESSES AT T4
    def read(self, a):
        stamp, word = self.next[a]
        if self.classify(stamp) == "committed":
            return word, stamp
        return self.current[a][1], self.current[a][0]

    def local_write(self, a, word, own_stamp, squashed=False):
        """squashed: a squash took effect between the write's take and its T4."""
        if squashed or own_stamp != self.runahead_stamp:
            return 0, own_stamp
        if self.classify(self.next[a][0]) == "committed":
            self.current[a] = self.next[a]
        self.next[a] = (self.runahead_stamp, word)
        return 0, own_stamp

    def remote_write(self, a, word):
        stamp = self.committed_stamp
        kind = self.classify(self.next[a][0])
        if kind == "runahead":
            self.current[a] = (stamp, word)
        else:
            if kind == "committed":
                self.current[a] = self.next[a]
            self.next[a] = (stamp, word)
        return 0, stamp

    def scrub(self, a):
        kind = self.classify(self.next[a][0])
        if kind == "committed":
            self.current[a] = self.next[a] = (self.committed_stamp, self.next[a][1])
        elif kind == "runahead":
            self.current[a] = (self.committed_stamp, self.current[a][1])
        else:
            self.current[a] = self.next[a] = (self.committed_stamp, self.current[a][1])

    # SIGNATURES
    def insert(self, a):
        self.signature0.add(hash0(a, self.seed))
        self.signature1.add(hash1(a))

    def hits(self, a):
        return hash0(a, self.seed) in self.signature0 and hash1(a) in self.signature1

    def clear(self):
        self.signature0.clear()
        self.signature1.clear()
        self.seed = self.configured_seed

    # A freed stamp keeps the bit of its squash until it is allocated again, as the run-ahead or committed stamp.
    def clear_squashed(self):
        self.squashed_stamps[self.runahead_stamp] = False
        self.squashed_stamps[self.committed_stamp] = False

    # EVENTS
    def squash(self):
        """Returns the emulated cycle squashed."""
        self.squashed_stamps[self.runahead_stamp] = True
        self.runahead_stamp = self.next_stamp
        self.next_stamp = (self.next_stamp + 1) % STAMPS
        self.label_state = "squashed"
        self.clear_squashed()
        self.clear()
        self.squashes += 1
        return (self.committed_cycle + 1) % 256

    def advance(self):
        self.committed_cycle = (self.committed_cycle + 1) % 256
        self.committed_stamp = self.runahead_stamp
        self.runahead_stamp = self.next_stamp
        self.next_stamp = (self.next_stamp + 1) % STAMPS
        self.label_state = "normal"
        self.clear_squashed()
        self.clear()
        self.advances += 1

    def pass_start(self):
        if self.label_state == "squashed" and self.free_stamps() >= 1:
            self.committed_stamp = self.next_stamp
            self.next_stamp = (self.next_stamp + 1) % STAMPS
            self.label_state = "relabeled"
            self.clear_squashed()
        self.pass_floor = self.runahead_stamp if self.label_state == "relabeled" else self.committed_stamp

    def pass_end(self):
        self.floor_stamp = self.pass_floor

    # Steps in the order of the schedule below: every bank pair on row 0, then on row 1, and so on.
    def scrub_pass(self):
        self.pass_start()
        for row in range(ROWS):
            for bank in range(BANKS):
                self.scrub(row << 3 | bank)
        self.pass_end()


# SCRUBBER SCHEDULE
# Cycles and edges count from the end of the initialization pass, where slot_count is 0. Cycle n begins at edge n.
SCRUB_PERIOD = 16


def scrub_grant(row, bank, pass_number=0):
    """Cycle at whose end bank pair bank grants its scrubber the step on row."""
    return pass_number * PASS_CYCLES + row * SCRUB_PERIOD + 2 * bank


def pass_start(pass_number):
    """Edge that begins the issue slot of bank pair 0's row 0 step."""
    return scrub_grant(0, 0, pass_number) + 1


def pass_end(pass_number):
    """Edge that ends the T4 of bank pair 7's row 255 step."""
    return scrub_grant(ROWS - 1, BANKS - 1, pass_number) + 3


def scrub_slots(bank, cycle):
    """Whether the scrubber holds bank pair bank in the issue slot of cycle (its step and the write after it)."""
    return (cycle - 1 - 2 * bank) % SCRUB_PERIOD in (0, 1)


def write_barred(bank, cycle):
    """Whether the slot after cycle is the one before the scrubber's, where no write may be granted."""
    return (cycle + 1) % SCRUB_PERIOD == 2 * bank


# IDEAL MEMORY
@dataclass
class Ideal:
    """What the cluster must see: reads return the committed cycle's words, whatever the stamps do."""

    committed: dict = field(default_factory=dict)
    runahead: dict = field(default_factory=dict)

    def read(self, a):
        return self.committed.get(a, 0)

    def local_write(self, a, word):
        self.runahead[a] = word

    def remote_write(self, a, word):
        self.committed[a] = word

    def squash(self):
        self.runahead.clear()

    def advance(self):
        self.committed.update(self.runahead)
        self.runahead.clear()
