"""Padma-RRC reference model: object words in, readout-request packets out."""

from __future__ import annotations

from collections import Counter, deque
from dataclasses import dataclass, field, replace

CROSSINGS = 3564
SLOTS = 32
REGIONS = 256
CYCLES_PER_CROSSING = 3
CLEAR_CYCLES = 512
CRC_POLY = 0x07
GUARD_CYCLES = 12
# Slot table: a match opens its slot two cycles after the request, and a
# slot closes two cycles after the tick that ends its hold time
MATCH_CYCLES = 2
CLOSE_CYCLES = 2
OBJECT_FIFO_WORDS = 256
PACKET_FIFO_PACKETS = 128

REGISTER_CTRL = 0x0000
REGISTER_MERGE_WINDOW = 0x0002
REGISTER_HOLD_TIME = 0x0003
REGISTER_DEPTH = 0x0004
REGISTER_WINDOW = 0x0010
REGISTER_DROPPED_WORDS = 0x0020
REGISTER_BAD_HEADER = 0x0022
REGISTER_FRAMING = 0x0023
REGISTER_DRAIN = 0x0100
REGION_BASE = 0x4000


class AmbiguousStimulus(Exception):
    pass


# CRC and packet words

def crc8(value: int, bits: int, crc: int = 0) -> int:
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


@dataclass(frozen=True, order=True)
class Packet:
    link: int
    crossing: int
    length: int
    mask: int

    def words(self) -> tuple[int, int, int, int]:
        return packet_words(self.link, self.crossing, self.length, self.mask)


def packet_words(link: int, crossing: int, length: int, mask: int) -> tuple[int, int, int, int]:
    word0 = (link & 0x3F) << 10 | (length & 0x3F) << 4 | (crossing >> 8) & 0xF
    word1 = (crossing & 0xFF) << 8 | (mask >> 24) & 0xFF
    word2 = (mask >> 8) & 0xFFFF
    covered = word0 << 40 | word1 << 24 | word2 << 8 | mask & 0xFF
    word3 = (mask & 0xFF) << 8 | crc8(covered, 56)
    return word0, word1, word2, word3


def parse_packet(words) -> Packet:
    """Decode four request-bus words; raises ValueError on a CRC mismatch."""
    word0, word1, word2, word3 = words
    covered = word0 << 40 | word1 << 24 | word2 << 8 | word3 >> 8
    if crc8(covered, 56) != word3 & 0xFF:
        raise ValueError(f"bad CRC in {[hex(w) for w in words]}")
    return Packet(link=word0 >> 10,
                  crossing=(word0 & 0xF) << 8 | word1 >> 8,
                  length=(word0 >> 4) & 0x3F,
                  mask=(word1 & 0xFF) << 24 | word2 << 8 | word3 >> 8)


# Object words

def header_word(crossing: int) -> int:
    return crossing & 0xFFF


def object_word(kind: int, eta: int, phi: int, pt: int = 0) -> int:
    assert 1 <= kind <= 15
    return kind << 28 | (eta & 0xFF) << 20 | (phi & 0xFF) << 12 | pt & 0xFFF


def word_type(word: int) -> int:
    return word >> 28 & 0xF


def word_region(word: int) -> int:
    eta = word >> 20 & 0xFF
    phi = word >> 12 & 0xFF
    return (eta >> 4) << 4 | phi >> 4


def ddr_halves(word: int) -> tuple[int, int]:
    """Rising-edge half first, then the falling-edge half."""
    return word >> 16 & 0xFFFF, word & 0xFFFF


def window_regions(region: int, eta_half: int, phi_half: int) -> list[int]:
    """Walk order of an object's window: eta outer and clipped, phi inner and wrapped."""
    eta = region >> 4
    phi = region & 0xF
    walk = []
    for eta_step in range(max(0, eta - eta_half), min(15, eta + eta_half) + 1):
        for phi_step in range(phi - phi_half, phi + phi_half + 1):
            walk.append(eta_step << 4 | phi_step % 16)
    return walk


# Region entries

@dataclass(frozen=True)
class RegionEntry:
    valid: bool = False
    link: int = 0
    mask: int = 0

    def sram_word(self) -> int:
        return int(self.valid) << 38 | (self.link & 0x3F) << 32 | self.mask & 0xFFFFFFFF

    def spi_words(self) -> tuple[int, int, int]:
        return self.mask & 0xFFFF, self.mask >> 16 & 0xFFFF, int(self.valid) << 15 | self.link & 0x3F


INVALID = RegionEntry()


def region_address(bank: int, region: int, word: int) -> int:
    return REGION_BASE + (bank << 10) + (region << 2) + word


def is_bank_pair(first: RegionEntry, second: RegionEntry) -> bool:
    return (first.valid and second.valid and first.link != second.link
            and first.link & 3 == second.link & 3)


def region_updates(first: RegionEntry, second: RegionEntry, links: int) -> tuple[list[tuple[int, int]], int]:
    """Updates (link, mask) of one lookup, in lane order, and the number ignored."""
    updates = []
    ignored = 0
    if first.valid and second.valid and first.link == second.link:
        entries = [RegionEntry(True, first.link, first.mask | second.mask)]
    else:
        entries = [entry for entry in (first, second) if entry.valid]
    for entry in entries:
        if entry.link >= links:
            ignored += 1
        else:
            updates.append((entry.link, entry.mask))
    return updates, ignored


def merge_distance(first: int, crossing: int) -> int:
    return (crossing - first) % CROSSINGS


# Configuration

@dataclass
class Config:
    links: int = 64
    merge_window: int = 0
    hold_time: int = 16
    depth: int = 8
    windows: dict[int, tuple[int, int]] = field(default_factory=dict)
    drain: dict[int, int] = field(default_factory=dict)

    def window(self, kind: int) -> tuple[int, int]:
        return self.windows.get(kind, (0, 0))

    def depth_value(self) -> int:
        return max(1, self.depth)

    def drain_time(self, link: int) -> int:
        return max(1, self.drain.get(link, 0))

    def write_register(self, address: int, value: int) -> None:
        if address == REGISTER_MERGE_WINDOW:
            self.merge_window = value & 0xF
        elif address == REGISTER_HOLD_TIME:
            self.hold_time = value & 0xFF
        elif address == REGISTER_DEPTH:
            self.depth = value & 0xF
        elif REGISTER_WINDOW + 1 <= address <= REGISTER_WINDOW + 15:
            self.windows[address - REGISTER_WINDOW] = (value & 3, value >> 2 & 3)
        elif REGISTER_DRAIN <= address < REGISTER_DRAIN + self.links:
            self.drain[address - REGISTER_DRAIN] = value & 0x3FF


# Timing bounds, in core cycles

@dataclass(frozen=True)
class Timing:
    word_latency: int
    header_cycles: int
    scoreboard_bubbles: bool
    update_drain: int
    scan_cycles: int
    build_cycles: int
    publish_latency: int
    leave_latency: int
    register_latency: int

    @staticmethod
    def early() -> "Timing":
        return Timing(word_latency=3, header_cycles=0, scoreboard_bubbles=False,
                      update_drain=8, scan_cycles=16, build_cycles=4,
                      publish_latency=3, leave_latency=2, register_latency=3)

    @staticmethod
    def late() -> "Timing":
        return Timing(word_latency=12, header_cycles=3, scoreboard_bubbles=True,
                      update_drain=8, scan_cycles=40, build_cycles=10,
                      publish_latency=9, leave_latency=6, register_latency=24)


def to_cycle(crossing_time: float) -> int:
    return int(round(crossing_time * CYCLES_PER_CROSSING))


# Simulation state

@dataclass
class Slot:
    first: int = 0
    length: int = 1
    state: str = "free"
    age: int = 0
    hold: int = 16
    opened: int = 0
    last_lookup: int = -1
    handoff: int = 0
    hold_cycle: int = 0
    first_arrival: float = 0.0


@dataclass
class SentPacket:
    packet: Packet
    slot: int
    header_time: float
    built_cycle: int
    leave_cycle: int | None = None


@dataclass
class Result:
    packets: list[SentPacket]
    counters: Counter
    throttle: list[tuple[int, int]]
    end_cycle: int
    lookup_first: int | None
    lookup_last: int | None
    near_misses: list[str]

    def multiset(self, after: float | None = None) -> Counter:
        return Counter(sent.packet for sent in self.packets
                       if after is None or sent.header_time >= after)


@dataclass
class Expectation:
    certain: Counter
    possible: Counter
    early: Result
    late: Result

    @property
    def exact(self) -> bool:
        return self.certain == self.possible


class RrcModel:
    """Feed timed words, register writes, region commits and resets; then call expect()."""

    def __init__(self, config: Config | None = None, regions: dict | None = None):
        self.config = config or Config()
        self.regions: dict[tuple[int, int], RegionEntry] = dict(regions or {})
        self.words: list[tuple[float, int]] = []
        self.actions: list[tuple[float, int, str, tuple]] = []
        self.req_stops: list[tuple[float, float]] = []

    # Stimulus

    def add_word(self, time: float, word: int) -> None:
        self.words.append((time, word))

    def add_event(self, time: float, crossing: int, objects, spacing: float = 1.0) -> float:
        """Header at time, then one object per spacing; returns the time after the last word."""
        self.add_word(time, header_word(crossing))
        for kind, eta, phi, pt in objects:
            time += spacing
            self.add_word(time, object_word(kind, eta, phi, pt))
        return time + spacing

    def write_register(self, time: float, address: int, value: int) -> None:
        self.actions.append((time, len(self.actions), "register", (address, value)))

    def commit_region(self, time: float, bank: int, region: int, entry: RegionEntry) -> None:
        self.actions.append((time, len(self.actions), "region", (bank, region, entry)))

    def reset(self, domain: str, start: float, end: float) -> None:
        assert domain in ("obj", "core", "req")
        self.actions.append((start, len(self.actions), "reset", (domain, to_cycle(end))))

    def stop_req_clock(self, start: float, end: float) -> None:
        self.req_stops.append((start, end))

    # Results

    def run(self, timing: Timing) -> Result:
        return _Run(self, timing).execute()

    def expect(self) -> Expectation:
        early = self.run(Timing.early())
        late = self.run(Timing.late())
        first = early.multiset()
        second = late.multiset()
        return Expectation(certain=first & second, possible=first | second, early=early, late=late)

    def expected_packets(self) -> Counter:
        expectation = self.expect()
        if not expectation.exact:
            differing = expectation.possible - expectation.certain
            raise AmbiguousStimulus(f"{sum(differing.values())} packets depend on timing, "
                                    f"e.g. {next(iter(differing))}")
        near = expectation.early.near_misses + expectation.late.near_misses
        if near:
            raise AmbiguousStimulus(f"decided within {GUARD_CYCLES} core cycles of a limit: {near[0]}")
        return expectation.certain


class _Run:

    def __init__(self, model: RrcModel, timing: Timing):
        self.timing = timing
        self.config = replace(model.config, windows=dict(model.config.windows),
                              drain=dict(model.config.drain))
        self.regions = dict(model.regions)
        self.bank_pairs = {region for region in range(REGIONS)
                           if is_bank_pair(self.entry(0, region), self.entry(1, region))}
        self.arrivals = deque(sorted(((to_cycle(time), index, time, word)
                                      for index, (time, word) in enumerate(model.words))))
        self.actions = deque(sorted((to_cycle(time) + (timing.register_latency if kind != "reset" else 0),
                                     order, kind, payload)
                                    for time, order, kind, payload in model.actions))
        self.req_stops = [(to_cycle(start), to_cycle(end)) for start, end in sorted(model.req_stops)]
        self.counters = Counter()
        self.near_misses: list[str] = []
        self.lookup_first: int | None = None
        self.lookup_last: int | None = None

        self.fifo: deque = deque()
        self.fifo_ready_cycle = 0
        self.discarding = False
        self.obj_reset_until = -1

        self.slots = [Slot() for _ in range(SLOTS)]
        self.rows: dict[tuple[int, int], int] = {}
        self.event_crossing: int | None = None
        self.event_time = 0.0
        self.event_slot: int | None = None
        self.event_hold_cycle = -GUARD_CYCLES - 1
        self.seen: set[int] = set()
        self.walk: deque = deque()
        self.walk_slot = 0
        self.walk_seen: set[int] = set()
        self.object_cycle = 0
        self.rematch_cycle = 0
        self.stall = 0
        self.bubble_phase = 0
        self.pending_header: tuple[int, float] | None = None
        self.clear_until = -1

        self.close_queue: deque = deque()
        self.scoreboard_slot: int | None = None
        self.scan_done = 0
        self.pending_links: list[int] = []
        self.arbiter = 0
        self.build_done = 0
        self.building: SentPacket | None = None

        self.packet_fifo: deque = deque()
        self.transmitting: SentPacket | None = None
        self.req_free = 0
        self.req_reset_until = -1
        self.sent: list[SentPacket] = []

        self.used = [0] * 64
        self.drain_queue = [deque() for _ in range(64)]
        self.drain_end: list[int | None] = [None] * 64
        self.throttle_intervals: list[tuple[int, int]] = []
        self.throttle_since: int | None = None

    def entry(self, bank: int, region: int) -> RegionEntry:
        return self.regions.get((bank, region), INVALID)

    # Main loop

    def execute(self) -> Result:
        cycle = 0
        while not self.finished(cycle):
            self.step(cycle)
            cycle += 1
        if self.throttle_since is not None:
            self.throttle_intervals.append((self.throttle_since, cycle))
        return Result(self.sent, self.counters, self.throttle_intervals, cycle,
                      self.lookup_first, self.lookup_last, self.near_misses)

    def near(self, cycle: int, limit: int, what: str) -> None:
        if abs(cycle - limit) <= GUARD_CYCLES:
            self.near_misses.append(f"{what} at cycle {cycle}, limit at {limit}")

    def finished(self, cycle: int) -> bool:
        return (not self.arrivals and not self.actions and not self.fifo and not self.walk
                and self.pending_header is None and self.scoreboard_slot is None
                and not self.close_queue and self.building is None and not self.packet_fifo
                and all(slot.state == "free" for slot in self.slots)
                and cycle > self.clear_until and cycle > self.req_free
                and all(end is None for end in self.drain_end))

    def step(self, cycle: int) -> None:
        tick = cycle % CYCLES_PER_CROSSING == 0
        while self.actions and self.actions[0][0] <= cycle:
            _, _, kind, payload = self.actions.popleft()
            self.apply_action(cycle, kind, payload)
        while self.arrivals and self.arrivals[0][0] <= cycle:
            _, _, time, word = self.arrivals.popleft()
            self.write_object_fifo(cycle, time, word)
        if tick:
            for slot in self.slots:
                if slot.state == "open":
                    slot.age += 1
        self.credit_returns(cycle, tick)
        self.close_slots(cycle)
        if cycle >= self.clear_until:
            self.expander(cycle)
        self.scoreboard(cycle)
        self.transmitter(cycle)
        self.update_throttle(cycle)

    # Configuration, region commits and resets

    def apply_action(self, cycle: int, kind: str, payload) -> None:
        if kind == "register":
            address, value = payload
            self.config.write_register(address, value)
        elif kind == "region":
            bank, region, entry = payload
            self.regions[(bank, region)] = entry
            self.bank_pairs.discard(region)
            if is_bank_pair(self.entry(0, region), self.entry(1, region)):
                self.bank_pairs.add(region)
        else:
            domain, end = payload
            self.reset_domain(cycle, domain, end)

    def reset_domain(self, cycle: int, domain: str, end: int) -> None:
        if domain in ("obj", "core"):
            self.fifo.clear()
            self.discarding = True
            self.fifo_ready_cycle = end + self.timing.word_latency
            if domain == "obj":
                self.obj_reset_until = end
        if domain in ("core", "req"):
            lost = list(self.packet_fifo)
            if self.building is not None:
                lost.append(self.building)
                self.building = None
                self.build_done = max(self.build_done, end)
            if self.transmitting is not None and cycle < self.transmitting.leave_cycle:
                lost.append(self.transmitting)
                self.drain_queue[self.transmitting.packet.link].pop()
            self.transmitting = None
            if domain == "req":
                for sent in lost:
                    self.return_credit(sent.packet.link)
                self.refund_unseen_leaves(cycle)
            self.sent = [sent for sent in self.sent if all(sent is not other for other in lost)]
            self.packet_fifo.clear()
            self.req_reset_until = end
            self.req_free = end
        if domain == "core":
            self.slots = [Slot() for _ in range(SLOTS)]
            self.rows.clear()
            self.event_crossing = None
            self.event_slot = None
            self.seen = set()
            self.walk.clear()
            self.walk_seen = set()
            self.pending_header = None
            self.close_queue.clear()
            self.scoreboard_slot = None
            self.pending_links = []
            self.clear_until = end + CLEAR_CYCLES
            self.used = [self.config.depth_value()] * 64
            self.drain_end = [None] * 64
            for link in range(64):
                self.drain_queue[link] = deque([(self.clear_until, False)] * self.config.depth_value())

    def refund_unseen_leaves(self, cycle: int) -> None:
        # The flush of the queued-link list also refunds packets that have
        # left but whose leave the core has not counted yet
        for link in range(64):
            unseen = [entry for entry in self.drain_queue[link] if entry[1] and entry[0] > cycle]
            for entry in unseen:
                self.drain_queue[link].remove(entry)
                self.return_credit(link)

    # Object receiver and FIFO

    def write_object_fifo(self, cycle: int, time: float, word: int) -> None:
        if cycle <= self.obj_reset_until:
            return
        header = word_type(word) == 0
        if cycle < self.fifo_ready_cycle:
            self.discarding = True
            self.counters["DROPPED_WORDS"] += 1
            return
        if self.discarding and not header:
            self.counters["DROPPED_WORDS"] += 1
            return
        self.near(len(self.fifo), OBJECT_FIFO_WORDS, "object FIFO level")
        if len(self.fifo) >= OBJECT_FIFO_WORDS:
            self.discarding = True
            self.counters["DROPPED_WORDS"] += 1
            return
        self.discarding = False
        self.fifo.append((cycle + self.timing.word_latency, time, word))

    # Cone expander, slot match and region lookup

    def expander(self, cycle: int) -> None:
        if self.walk:
            self.prefetch(cycle)
        if self.stall:
            self.stall -= 1
            return
        if not self.walk and self.pending_header is not None:
            if not self.match_header(cycle, *self.pending_header):
                return
            self.pending_header = None
        while not self.walk:
            if not self.fifo or self.fifo[0][0] > cycle:
                return
            if word_type(self.fifo[0][2]) != 0 and cycle < self.object_cycle:
                return
            _, time, word = self.fifo.popleft()
            if word_type(word) == 0:
                if not self.start_event(cycle, time, word & 0xFFF):
                    return
                if self.timing.header_cycles:
                    self.stall = self.timing.header_cycles - 1
                    return
                continue
            if self.event_crossing is None:
                self.counters["DROPPED_WORDS"] += 1
                continue
            if self.event_slot is None:
                self.near(cycle, self.event_hold_cycle, "object after its slot closed")
                if not self.match_header(cycle, self.event_crossing, self.event_time):
                    self.fifo.appendleft((cycle, time, word))
                    return
            else:
                self.near(cycle, self.slots[self.event_slot].hold_cycle, "object on an open slot")
            eta_half, phi_half = self.config.window(word_type(word))
            self.walk.extend(window_regions(word_region(word), eta_half, phi_half))
            self.walk_slot = self.event_slot
            self.walk_seen = self.seen

        if self.timing.scoreboard_bubbles and self.scoreboard_slot is not None:
            self.bubble_phase = (self.bubble_phase + 1) % 4
            if self.bubble_phase == 0:
                return
        region = self.walk.popleft()
        if region in self.walk_seen:
            return
        self.walk_seen.add(region)
        self.lookup(cycle, region)
        if region in self.bank_pairs:
            self.stall = 1

    def prefetch(self, cycle: int) -> None:
        # The word after a walking object waits in the prefetch register. A
        # header there is matched at once, and the first object of an event
        # whose slot closed meanwhile matches again at once, so an event can
        # take a slot long before its first object walks.
        if self.pending_header is not None:
            if self.match_header(cycle, *self.pending_header):
                self.pending_header = None
            return
        if not self.fifo or self.fifo[0][0] > cycle:
            return
        _, time, word = self.fifo[0]
        if word_type(word) == 0:
            self.fifo.popleft()
            self.start_event(cycle, time, word & 0xFFF)
            self.object_cycle = cycle + self.timing.header_cycles
        elif self.event_crossing is not None and self.event_slot is None and cycle >= self.rematch_cycle:
            self.near(cycle + len(self.walk), self.event_hold_cycle, "walk ahead of an object whose slot closed")
            self.match_header(cycle, self.event_crossing, self.event_time)

    def start_event(self, cycle: int, time: float, crossing: int) -> bool:
        self.event_crossing = None
        self.event_slot = None
        if crossing >= CROSSINGS:
            self.counters["BAD_HEADER"] += 1
            return True
        self.event_crossing = crossing
        self.event_time = time
        self.seen = set()
        if not self.match_header(cycle, crossing, time):
            self.pending_header = (crossing, time)
            return False
        return True

    def match_header(self, cycle: int, crossing: int, time: float) -> bool:
        for number, slot in enumerate(self.slots):
            if slot.state != "free" and merge_distance(slot.first, crossing) <= self.config.merge_window:
                self.near(cycle, slot.hold_cycle, f"match of crossing {crossing} against slot {number}")
            if slot.state == "open" and merge_distance(slot.first, crossing) <= self.config.merge_window:
                slot.length = max(slot.length, merge_distance(slot.first, crossing) + 1)
                self.event_slot = number
                return True
        for number, slot in enumerate(self.slots):
            if slot.state == "free":
                first_tick = cycle + CYCLES_PER_CROSSING - cycle % CYCLES_PER_CROSSING
                hold = self.config.hold_time
                hold_cycle = first_tick + CYCLES_PER_CROSSING * (hold - 1) if hold else cycle
                self.slots[number] = Slot(first=crossing, length=1, state="open", hold=hold, opened=cycle,
                                          hold_cycle=hold_cycle, first_arrival=time)
                self.event_slot = number
                return True
        return False

    def lookup(self, cycle: int, region: int) -> None:
        self.counters["LOOKUPS"] += 1
        if self.lookup_first is None:
            self.lookup_first = cycle
        self.lookup_last = cycle
        slot = self.slots[self.walk_slot]
        slot.last_lookup = cycle
        updates, ignored = region_updates(self.entry(0, region), self.entry(1, region), self.config.links)
        self.counters["IGNORED_LINK"] += ignored
        for link, mask in updates:
            self.counters["UPDATES"] += 1
            key = (self.walk_slot, link)
            self.rows[key] = self.rows.get(key, 0) | mask

    # Slot closing, between objects only

    def close_slots(self, cycle: int) -> None:
        for number, slot in enumerate(self.slots):
            if slot.state != "open" or slot.age < slot.hold or cycle < slot.hold_cycle + CLOSE_CYCLES:
                continue
            if number == self.walk_slot and self.walk:
                continue
            slot.state = "closing"
            slot.handoff = max(cycle, slot.last_lookup + self.timing.update_drain)
            self.close_queue.append(number)
            if number == self.event_slot:
                self.event_slot = None
                self.event_hold_cycle = slot.hold_cycle
                self.rematch_cycle = cycle + MATCH_CYCLES

    # Scoreboard and packet builder

    def scoreboard(self, cycle: int) -> None:
        if self.scoreboard_slot is None:
            if not self.close_queue or self.slots[self.close_queue[0]].handoff > cycle:
                return
            self.scoreboard_slot = self.close_queue.popleft()
            self.slots[self.scoreboard_slot].state = "retiring"
            self.scan_done = cycle + self.timing.scan_cycles
            self.pending_links = []
            return
        number = self.scoreboard_slot
        slot = self.slots[number]
        if cycle < self.scan_done:
            return
        if cycle == self.scan_done:
            self.pending_links = sorted(link for (row_slot, link), mask in self.rows.items()
                                        if row_slot == number and mask)
        if self.building is not None:
            if cycle < self.build_done:
                return
            self.publish(cycle, self.building)
            self.building = None
        if not self.pending_links:
            for key in [key for key in self.rows if key[0] == number]:
                del self.rows[key]
            self.slots[number] = Slot()
            self.scoreboard_slot = None
            return
        if cycle <= self.req_reset_until or len(self.packet_fifo) >= PACKET_FIFO_PACKETS:
            return
        ready = [link for link in self.pending_links if self.used[link] < self.config.depth_value()]
        if not ready:
            return
        link = min(ready, key=lambda candidate: (candidate - self.arbiter) % 64)
        self.arbiter = (link + 1) % 64
        self.pending_links.remove(link)
        self.used[link] += 1
        mask = self.rows.pop((number, link))
        packet = Packet(link, slot.first, slot.length, mask)
        self.building = SentPacket(packet, number, slot.first_arrival, cycle)
        self.sent.append(self.building)
        self.build_done = cycle + self.timing.build_cycles

    def publish(self, cycle: int, sent: SentPacket) -> None:
        sent.built_cycle = cycle
        self.packet_fifo.append(sent)
        self.counters["PACKETS"] += 1

    # Request transmitter, read side of the packet FIFO

    def req_clock_stopped(self, cycle: int) -> int | None:
        for start, end in self.req_stops:
            if start <= cycle < end:
                return end
        return None

    def transmitter(self, cycle: int) -> None:
        if cycle < self.req_free or not self.packet_fifo:
            return
        head = self.packet_fifo[0]
        if head.built_cycle + self.timing.publish_latency > cycle:
            return
        if self.req_clock_stopped(cycle) is not None:
            return
        finish = cycle + 6
        stop = next((start for start, _ in self.req_stops if cycle < start < finish), None)
        if stop is not None:
            finish = self.req_clock_stopped(stop) + (finish - stop)
        self.packet_fifo.popleft()
        self.transmitting = head
        head.leave_cycle = finish
        self.req_free = finish
        self.drain_queue[head.packet.link].append((finish + self.timing.leave_latency, True))

    # Credits and throttle

    def credit_returns(self, cycle: int, tick: bool) -> None:
        if not tick:
            return
        for link in range(self.config.links):
            end = self.drain_end[link]
            if end is not None and cycle >= end:
                self.return_credit(link)
                self.drain_queue[link].popleft()
                self.drain_end[link] = None
            if self.drain_end[link] is None and self.drain_queue[link]:
                if self.drain_queue[link][0][0] <= cycle:
                    self.drain_end[link] = cycle + CYCLES_PER_CROSSING * self.config.drain_time(link)

    def return_credit(self, link: int) -> None:
        self.used[link] = max(0, self.used[link] - 1)

    def update_throttle(self, cycle: int) -> None:
        depth = self.config.depth_value()
        high = cycle < self.clear_until or max(self.used[:self.config.links]) >= depth
        if high and self.throttle_since is None:
            self.throttle_since = cycle
        elif not high and self.throttle_since is not None:
            self.throttle_intervals.append((self.throttle_since, cycle))
            self.throttle_since = None


# Front-end derandomizer emulation, used on the request bus as observed

def derandomizer_overflows(arrivals, depth: int, drain_times: dict[int, int]) -> list[tuple[int, float]]:
    """Packets (link, time in crossings of their last word at the pins) that find the derandomizer full."""
    busy_until: dict[int, list[float]] = {}
    overflows = []
    for link, time in sorted(arrivals, key=lambda item: item[1]):
        ends = busy_until.setdefault(link, [])
        while ends and ends[0] <= time:
            ends.pop(0)
        if len(ends) >= max(1, depth):
            overflows.append((link, time))
            continue
        start = max(time, ends[-1]) if ends else time
        ends.append(start + max(1, drain_times.get(link, 0)))
    return overflows
