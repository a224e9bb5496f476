#!/usr/bin/env python3
"""Write the testbench's stimulus and expected packets into tests/cases/ from the reference model."""

from __future__ import annotations

import argparse
import copy
import random
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rrc_model as rm  # noqa: E402

# Stimulus operations, one 64-bit entry each: {op[7:0], time[23:0], payload[31:0]}
OP_END = 0x00
OP_WRITE = 0x01
OP_CHECK = 0x02
OP_CHECK_RANGE = 0x03
OP_PHASE = 0x10
OP_WORD = 0x11
OP_TIMED_WRITE = 0x12
OP_REQ_STOP = 0x13
OP_REQ_START = 0x14
OP_FRAMING = 0x15
OP_LOST_EVENTS = 0x16
OP_TIMED_STATUS = 0x17
OP_PHASE_END = 0x1F

REQUIRED = 1
OPTIONAL = 2

SCRIPT = "tests/gen_cases.py"
SCLK_NS = 100.0
CROSSING_NS = 24.95


def write_frame_crossings(words: int = 1) -> int:
    """Crossings from a timed write's start to the moment its last data bit is in."""
    return int((0.5 + 24 + 16 * words) * SCLK_NS / CROSSING_NS) + 1


class Phase:
    def __init__(self, case: "Case", all_optional: bool):
        self.case = case
        self.all_optional = all_optional
        self.ops: list[tuple[int, int, int]] = []
        self.words: list[tuple[int, int]] = []
        self.registers: list[tuple[int, int, int]] = []
        self.resets: list[tuple[str, int, int]] = []
        self.req_stops: list[tuple[int, int]] = []
        self.framings: list[int] = []
        self.commits: list[tuple[int, int, int, rm.RegionEntry]] = []
        self.prefixes: list[tuple[int, int, list]] = []
        self.groups: list[int] = []
        self.next_time = 0

    def word(self, time: int, word: int) -> None:
        assert time >= self.next_time, "one word per crossing, in order"
        self.ops.append((OP_WORD, time, word))
        self.words.append((time, word))
        self.next_time = time + 1

    def framing_error(self, time: int, word: int) -> None:
        assert time >= self.next_time
        self.ops.append((OP_FRAMING, time, word))
        self.framings.append(time)
        self.next_time = time + 1

    def event(self, time: int, crossing: int, objects) -> int:
        self.word(time, rm.header_word(crossing))
        for kind, eta, phi in objects:
            time += 1
            self.word(time, rm.object_word(kind, eta, phi, time & 0xFFF))
        return time + 1

    def prefix_event(self, time: int, crossing: int, objects) -> int:
        """An event sent where the FIFO may overflow: any prefix of it may survive."""
        assert time >= self.next_time
        group = len(self.case.expected) + len(self.prefixes) + 1
        self.prefixes.append((group, crossing, objects))
        self.groups.append(group)
        self.ops.append((OP_WORD, time, rm.header_word(crossing)))
        for kind, eta, phi in objects:
            time += 1
            self.ops.append((OP_WORD, time, rm.object_word(kind, eta, phi, time & 0xFFF)))
        self.next_time = time + 1
        return time + 1

    def timed_write(self, time: int, address: int, value: int) -> int:
        self.ops.append((OP_TIMED_WRITE, time, address << 16 | value))
        landing = time + write_frame_crossings()
        if address == rm.REGISTER_CTRL:
            return landing
        self.registers.append((landing, address, value))
        return landing

    def commit(self, time: int, bank: int, region: int, entry: rm.RegionEntry) -> int:
        """Word 2 of a region entry, whose mask the case has staged before the phase."""
        address = rm.region_address(bank, region, 2)
        self.ops.append((OP_TIMED_WRITE, time, address << 16 | entry.spi_words()[2]))
        landing = time + write_frame_crossings()
        self.commits.append((landing, bank, region, entry))
        return landing

    def framing_counted(self, shift: int) -> int:
        """Framing errors outside every object-domain reset, with the resets moved by shift."""
        windows = [(start + shift, end + shift) for domain, start, end in self.resets if domain == "obj"]
        return sum(1 for time in self.framings
                   if not any(rm.to_cycle(start) <= rm.to_cycle(time) <= rm.to_cycle(end) for start, end in windows))

    def soft_reset(self, domain: str, start: int, end: int) -> tuple[int, int]:
        bit = {"obj": 1, "core": 2, "req": 4}[domain]
        first = self.timed_write(start, rm.REGISTER_CTRL, bit)
        last = self.timed_write(end, rm.REGISTER_CTRL, 0)
        self.resets.append((domain, first, last))
        return first, last

    def status(self, time: int, mask: int, value: int) -> None:
        """Read STATUS at a time and compare the bits under mask."""
        self.ops.append((OP_TIMED_STATUS, time, mask << 16 | value))

    def stop_req_clock(self, start: int, end: int) -> None:
        self.ops.append((OP_REQ_STOP, start, 0))
        self.ops.append((OP_REQ_START, end, 0))
        self.req_stops.append((start, end))

    def model(self, shift: int) -> rm.RrcModel:
        model = rm.RrcModel(copy.deepcopy(self.case.config), dict(self.case.regions))
        for time, word in self.words:
            model.add_word(time, word)
        for time, address, value in self.registers:
            model.write_register(time, address, value)
        for time, bank, region, entry in self.commits:
            model.commit_region(time, bank, region, entry)
        for domain, start, end in self.resets:
            model.reset(domain, start + shift, end + shift)
        for start, end in self.req_stops:
            model.stop_req_clock(start, end)
        return model


class Case:
    def __init__(self, name: str):
        self.name = name
        self.config = rm.Config()
        self.regions: dict[tuple[int, int], rm.RegionEntry] = {}
        self.entries: list[tuple[int, int, int]] = []
        self.counters = Counter()
        self.counter_range: dict[str, tuple[int, int]] = {}
        self.expected: list[tuple[int, int, int, tuple[int, int, int, int]]] = []
        self.required = 0
        self.phase_count = 0

    # Configuration over SPI, ahead of a phase

    def write(self, address: int, value: int) -> None:
        self.entries.append((OP_WRITE, 0, address << 16 | value))
        self.config.write_register(address, value)

    def check(self, address: int, value: int) -> None:
        self.entries.append((OP_CHECK, 0, address << 16 | value))

    def check_range(self, address: int, low: int, high: int) -> None:
        self.entries.append((OP_CHECK_RANGE, high, address << 16 | low))

    def check_counter(self, address: int, name: str) -> None:
        """A counter of the latest phase, between the least and most that its model runs give."""
        low, high = self.counter_range[name]
        self.check_range(address, low, high)

    def stage(self, entry: rm.RegionEntry) -> None:
        """Words 0 and 1 of an entry, sent to an address whose word 2 is never written."""
        for word, value in enumerate(entry.spi_words()[:2]):
            self.entries.append((OP_WRITE, 0, rm.region_address(1, 0xFF, word) << 16 | value))

    def window(self, kind: int, eta_half: int, phi_half: int) -> None:
        self.write(rm.REGISTER_WINDOW + kind, phi_half << 2 | eta_half)

    def region(self, region: int, first: rm.RegionEntry, second: rm.RegionEntry = rm.INVALID) -> None:
        for bank, entry in enumerate((first, second)):
            for word, value in enumerate(entry.spi_words()):
                self.entries.append((OP_WRITE, 0, rm.region_address(bank, region, word) << 16 | value))
            self.regions[(bank, region)] = entry

    # Timed traffic, checked against the model

    def phase(self, build, shifts=(0,), all_optional: bool = False, margin: int = 60,
              required_after: int | str | None = None) -> Phase:
        phase = Phase(self, all_optional)
        build(phase)
        if required_after == "reset":
            required_after = max(end for _, _, end in phase.resets)
        counts: list[Counter] = []
        certain = None
        possible = Counter()
        end_cycle = 0
        for shift in shifts:
            expectation = phase.model(shift).expect()
            sure = expectation.certain
            if required_after is not None:
                sure = expectation.early.multiset(required_after) & expectation.late.multiset(required_after)
            certain = sure if certain is None else certain & sure
            counts += [Counter(run.counters, FRAMING=phase.framing_counted(shift))
                       for run in (expectation.early, expectation.late)]
            possible |= expectation.possible
            end_cycle = max(end_cycle, expectation.early.end_cycle, expectation.late.end_cycle)
            self.counters = expectation.late.counters
        self.counter_range = {name: (min(count[name] for count in counts), max(count[name] for count in counts))
                              for name in set().union(*counts)}
        if required_after is not None:
            undisturbed = phase.model(0)
            undisturbed.actions = [action for action in undisturbed.actions if action[2] != "reset"]
            possible |= undisturbed.expect().possible
        if all_optional:
            certain = Counter()
        optional = possible - certain
        for packet, count in sorted(certain.items()):
            self.expected += [(REQUIRED, 0, self.phase_count, packet.words())] * count
        for packet, count in sorted(optional.items()):
            self.expected += [(OPTIONAL, 0, self.phase_count, packet.words())] * count
        self.required += sum(certain.values())
        for group, crossing, objects in phase.prefixes:
            for count in range(1, len(objects) + 1):
                model = rm.RrcModel(copy.deepcopy(self.config), dict(self.regions))
                model.add_event(0, crossing, [(kind, eta, phi, 0) for kind, eta, phi in objects[:count]])
                for packet in model.expected_packets().elements():
                    self.expected.append((OPTIONAL, group, self.phase_count, packet.words()))
        duration = end_cycle // rm.CYCLES_PER_CROSSING
        duration += duration // 8 + margin
        quiet = self.config.hold_time + (400 if phase.prefixes else 150)
        self.entries.append((OP_PHASE, 0, quiet << 16 | min(duration, 0xFFFF)))
        self.entries += sorted(phase.ops, key=lambda op: op[1])
        self.entries.append((OP_PHASE_END, self.phase_count, self.required))
        self.phase_count += 1
        for time, address, value in phase.registers:
            self.config.write_register(address, value)
        for time, bank, region, entry in phase.commits:
            self.regions[(bank, region)] = entry
        return phase

    def expect_optional_group(self, group: int, packets) -> None:
        for packet in packets:
            self.expected.append((OPTIONAL, group, self.phase_count, packet.words()))

    def clear_counters(self) -> None:
        for address in range(rm.REGISTER_DROPPED_WORDS, rm.REGISTER_FRAMING + 1):
            self.write(address, 0)

    def lost_events(self, first: int, last: int) -> None:
        self.entries.append((OP_LOST_EVENTS, 0, first << 16 | last))

    # Output

    def save(self, folder: Path, command: str) -> None:
        heading = f"// generated by {SCRIPT} ({command}); do not edit\n"
        lines = [heading]
        for op, time, payload in self.entries + [(OP_END, 0, 0)]:
            lines.append(f"{op:02x}{time & 0xFFFFFF:06x}{payload & 0xFFFFFFFF:08x}\n")
        (folder / f"{self.name}.stim").write_text("".join(lines))
        lines = [heading]
        for flag, group, phase, words in self.expected:
            lines.append(f"{phase:02x}{group:04x}{flag:01x}" + "".join(f"{word:04x}" for word in words) + "\n")
        (folder / f"{self.name}.exp").write_text("".join(lines))


def entry(link: int, mask: int) -> rm.RegionEntry:
    return rm.RegionEntry(True, link, mask & 0xFFFFFFFF)


def region_of(eta: int, phi: int) -> int:
    return eta << 4 | phi


def centre(region: int) -> tuple[int, int]:
    """Object eta and phi whose region is the given one."""
    return (region >> 4) << 4 | 8, (region & 0xF) << 4 | 8


def obj(kind: int, region: int) -> tuple[int, int, int]:
    eta, phi = centre(region)
    return kind, eta, phi


def fast_drains(case: Case, links) -> None:
    for link in links:
        case.write(rm.REGISTER_DRAIN + link, 1)


# Workload: the throughput figures and the activity for power

WORKLOAD_A = (0, 16, 32, 44)
WORKLOAD_B = (5, 21, 37, 47)
WORKLOAD_CENTRES = (region_of(1, 1), region_of(1, 4), region_of(4, 1), region_of(4, 4))


def workload_map(case: Case, rng: random.Random) -> None:
    for eta in range(6):
        for phi in range(6):
            first = entry(WORKLOAD_A[(eta * 6 + phi) % 4], rng.getrandbits(32) | 1)
            second = entry(WORKLOAD_B[(eta + 2 * phi) % 4], rng.getrandbits(32) | 2)
            case.region(region_of(eta, phi), first, second)


def make_workload() -> Case:
    rng = random.Random(11)
    case = Case("workload")
    case.window(1, 1, 1)
    case.window(2, 0, 0)
    case.write(rm.REGISTER_DEPTH, 15)
    case.write(rm.REGISTER_HOLD_TIME, 240)
    fast_drains(case, WORKLOAD_A + WORKLOAD_B)
    workload_map(case, rng)

    # 200 objects back to back behind one header
    def burst(phase: Phase) -> None:
        regions = [region_of(eta, phi) for eta in range(6) for phi in range(6)]
        objects = [obj(2, regions[index % len(regions)]) for index in range(200)]
        phase.event(0, 100, objects)
    case.write(0x0020, 0)
    case.phase(burst)

    # Lookup stretch: 16 events of four disjoint 3 x 3 windows
    def stretch(phase: Phase) -> None:
        time = 0
        for index in range(16):
            time = phase.event(time, 200 + 7 * index, [obj(1, region) for region in WORKLOAD_CENTRES])
    case.write(0x0030, 0)
    case.phase(stretch)
    case.check(0x0030, case.counters["LOOKUPS"])
    case.check(0x0036, case.counters["UPDATES"])

    # Packets held while req_clk stops, then sent back to back
    def held(phase: Phase) -> None:
        time = 0
        for index in range(10):
            time = phase.event(time, 600 + 5 * index, [obj(1, region) for region in WORKLOAD_CENTRES])
        phase.stop_req_clock(0, 700)
    case.phase(held)

    # Sustained traffic for power: one event every 20 crossings
    def sustained(phase: Phase) -> None:
        for index in range(40):
            centres = WORKLOAD_CENTRES[index % 2:] + WORKLOAD_CENTRES[:index % 2]
            phase.event(20 * index, (1000 + 9 * index) % rm.CROSSINGS, [obj(1, region) for region in centres])
    case.phase(sustained)
    return case


# Small maps shared by the directed cases

def small_map(case: Case, rng: random.Random, links=range(8)) -> list[int]:
    links = list(links)
    regions = []
    for index in range(12):
        region = region_of(2 + index // 4, 3 + index % 4)
        first = links[index % len(links)]
        second = links[(index * 3 + 1) % len(links)]
        if (first - second) % 4 == 0:
            second = first
        case.region(region, entry(first, rng.getrandbits(32) | 1 << index), entry(second, rng.getrandbits(32)))
        regions.append(region)
    return regions


def steady_traffic(phase: Phase, regions, start: int, count: int, first_crossing: int,
                   spacing: int = 12, per_event: int = 3) -> int:
    time = start
    for index in range(count):
        objects = [obj(1, regions[(index * per_event + step) % len(regions)]) for step in range(per_event)]
        phase.event(time, (first_crossing + 3 * index) % rm.CROSSINGS, objects)
        time += spacing
    return time


def directed_base(name: str, seed: int, hold: int = 12) -> tuple[Case, list[int]]:
    rng = random.Random(seed)
    case = Case(name)
    case.window(1, 0, 1)
    case.write(rm.REGISTER_HOLD_TIME, hold)
    fast_drains(case, range(8))
    regions = small_map(case, rng)
    return case, regions


# Resets

def make_reset_pin() -> Case:
    case, regions = directed_base("reset_pin", 21)
    case.phase(lambda phase: steady_traffic(phase, regions, 0, 40, 100), all_optional=True)
    return case


def make_reset_after_pin() -> Case:
    """Reloaded after rst_n: the same map, then one exact phase."""
    case, regions = directed_base("reset_pin_after", 21)
    case.phase(lambda phase: steady_traffic(phase, regions, 0, 12, 900))
    return case


def countable_words(phase: Phase, time: int, regions) -> int:
    """Objects without a header and framing errors in turn, then a bad header."""
    for step in range(12):
        word = rm.object_word(1, *centre(regions[step]), 0)
        if step % 2:
            phase.framing_error(time + step, word)
        else:
            phase.word(time + step, word)
    phase.word(time + 12, rm.header_word(3600))
    phase.word(time + 13, rm.object_word(1, *centre(regions[0]), 0))
    return time + 14


def make_reset_obj() -> Case:
    case, regions = directed_base("reset_obj", 22)

    # Mid-event: a reset lands between the objects of one event
    def mid_event(phase: Phase) -> None:
        time = steady_traffic(phase, regions, 0, 16, 100, spacing=10, per_event=6)
        phase.soft_reset("obj", 20, 190)
        time = max(time, 360)
        steady_traffic(phase, regions, time, 6, 400, spacing=6)
    case.phase(mid_event, shifts=(-3, 0, 4), required_after="reset")

    # Idle: set and clear the reset with nothing else running
    def idle(phase: Phase) -> None:
        first, last = phase.soft_reset("obj", 0, 170)
        steady_traffic(phase, regions, last + 2, 8, 700)
    case.phase(idle, shifts=(-3, 0, 4))

    # Countable words from the first crossing after the shortest reset, with
    # the chip idle and then in traffic
    def first_crossings(phase: Phase, busy: bool) -> None:
        if busy:
            steady_traffic(phase, regions, 0, 18, 1000, spacing=10, per_event=4)
        first, last = phase.soft_reset("obj", 60, 230)
        if busy:
            for time in range(190, last + 1):
                phase.word(time, rm.object_word(1, *centre(regions[time % 12]), 0))
        time = countable_words(phase, last + 1, regions)
        steady_traffic(phase, regions, time, 6, 1200, spacing=6)
    for busy in (False, True):
        case.clear_counters()
        case.phase(lambda phase: first_crossings(phase, busy), shifts=(-3, 0, 4), required_after="reset")
        case.check_counter(rm.REGISTER_DROPPED_WORDS, "DROPPED_WORDS")
        case.check_counter(rm.REGISTER_FRAMING, "FRAMING")
        case.check(rm.REGISTER_BAD_HEADER, 1)
    return case


def bank_pair_entries(case: Case, rng: random.Random, base: int) -> None:
    """Region base names links 4 and 8 (both bank 0), the next region link 12 (bank 0)."""
    case.region(base, entry(4, rng.getrandbits(32)), entry(8, rng.getrandbits(32)))
    case.region(base + 1, entry(12, rng.getrandbits(32)))
    case.region(base - 1, entry(16, rng.getrandbits(32)), entry(17, rng.getrandbits(32)))


def make_reset_core() -> Case:
    case, regions = directed_base("reset_core", 23)
    rng = random.Random(123)
    bank_pair_entries(case, rng, 0x35)
    case.window(3, 0, 1)
    for link in range(64):
        case.write(rm.REGISTER_DRAIN + link, CORE_RESET_DRAIN)

    # Reset lands while packets are being built and sent; traffic resumes at once
    def mid_packet(phase: Phase) -> None:
        steady_traffic(phase, regions, 0, 30, 100, spacing=8, per_event=4)
        first, last = phase.soft_reset("core", 90, 470)
        phase.status(first + 2, 0x0005, 0x0005)
        time = phase.event(last + 2, 500, [obj(3, 0x35)])
        steady_traffic(phase, regions, time + 2, 8, 520)
    case.phase(mid_packet, shifts=(-3, 0, 4), required_after="reset")
    case.check(rm.REGISTER_DRAIN + 5, CORE_RESET_DRAIN)

    # The shortest core reset, two frames back to back, with the chip idle
    # and then in traffic. Words and a STATUS read follow from the first
    # crossing after it, while the banks are still being cleared.
    def first_crossings(phase: Phase, busy: bool) -> None:
        if busy:
            steady_traffic(phase, regions, 0, 24, 1000, spacing=8, per_event=4)
        first, last = phase.soft_reset("core", 90, 260)
        if busy:
            for time in range(200, last + 1):
                phase.word(time, rm.object_word(1, *centre(regions[time % 12]), 0))
        phase.status(last + 1, 0x0007, 0x0003)
        time = countable_words(phase, last + 1, regions)
        steady_traffic(phase, regions, time, 6, 1200, spacing=6)
    for busy in (False, True):
        case.clear_counters()
        case.phase(lambda phase: first_crossings(phase, busy), shifts=(-3, 0, 4), required_after="reset")
        case.check_counter(rm.REGISTER_DROPPED_WORDS, "DROPPED_WORDS")
        case.check_counter(rm.REGISTER_FRAMING, "FRAMING")
        case.check(rm.REGISTER_BAD_HEADER, 1)
    return case


def make_reset_req() -> Case:
    case, regions = directed_base("reset_req", 24)

    def mid_packet(phase: Phase) -> None:
        steady_traffic(phase, regions, 0, 30, 100, spacing=6, per_event=4)
        phase.soft_reset("req", 60, 300)
    case.phase(mid_packet, shifts=(-3, 0, 4), required_after="reset")
    case.phase(lambda phase: steady_traffic(phase, regions, 0, 10, 700))
    return case


# SPI under traffic

COMMIT_REGION = region_of(8, 8)


def make_spi() -> Case:
    case, regions = directed_base("spi", 25)
    case.phase(lambda phase: steady_traffic(phase, regions, 0, 60, 100, spacing=14))

    # A bank A commit while 7 x 7 windows walk its region: events before it
    # take the old entry, later ones the new, which forms a bank pair
    case.window(5, 3, 3)
    case.write(rm.REGISTER_DRAIN + 9, 1)
    case.region(COMMIT_REGION, entry(2, 0x0000_00FF), entry(9, 0x0003_0000))
    new_entry = entry(5, 0xA500_0000)
    case.stage(new_entry)

    def commit(phase: Phase) -> None:
        for index in range(28):
            phase.event(20 * index, 1500 + 3 * index, [obj(5, COMMIT_REGION)])
        phase.commit(200, 0, COMMIT_REGION, new_entry)
    case.phase(commit)
    return case


# Credit, drain and throttle

CREDIT_LINK = 10
CORE_RESET_DRAIN = 40
CREDIT_DRAIN = 200


def make_credit() -> Case:
    rng = random.Random(26)
    case = Case("credit")
    case.window(1, 0, 0)
    case.write(rm.REGISTER_DEPTH, 1)
    case.write(rm.REGISTER_HOLD_TIME, 10)
    case.write(rm.REGISTER_DRAIN + CREDIT_LINK, CREDIT_DRAIN)
    first_region = region_of(7, 7)
    second_region = region_of(7, 8)
    case.region(first_region, entry(CREDIT_LINK, 0x0000_0100))
    case.region(second_region, entry(CREDIT_LINK, rng.getrandbits(32) | 0x8000_0000), entry(11, 0x1234_5678))

    # Throttle falls one drain time after the packet left, with no other traffic
    drain_margin = CREDIT_DRAIN + 100
    case.phase(lambda phase: phase.event(0, 50, [obj(1, first_region)]), margin=drain_margin)

    # req_clk stopped: the drain waits for the packet to leave
    def held(phase: Phase) -> None:
        phase.event(0, 60, [obj(1, first_region)])
        phase.stop_req_clock(0, 420)
    case.phase(held, margin=drain_margin)

    # A second slot of the same link retires while the link waits for credit
    def waiting(phase: Phase) -> None:
        time = phase.event(0, 70, [obj(1, first_region)])
        phase.event(time + 30, 80, [obj(1, second_region)])
    case.phase(waiting, margin=drain_margin)

    # Closed slots retire oldest first, also while their links wait for credit
    case.write(rm.REGISTER_DEPTH, 2)
    for link in range(8):
        case.write(rm.REGISTER_DRAIN + link, 40)
    regions = small_map(case, rng)
    case.phase(lambda phase: steady_traffic(phase, regions, 0, 16, 100, spacing=8, per_event=4), margin=400)
    return case


# Bank-pair regions under heavy retirement

def make_bank_pair() -> Case:
    rng = random.Random(27)
    case = Case("bank_pair")
    case.window(1, 1, 1)
    case.write(rm.REGISTER_DEPTH, 15)
    case.write(rm.REGISTER_HOLD_TIME, 2)
    pairs = ((4, 8), (1, 5), (2, 6), (3, 7))
    fast_drains(case, range(9))
    regions = []
    for eta in range(3):
        for phi in range(3):
            first, second = pairs[(eta + phi) % 4]
            region = region_of(5 + eta, 9 + phi)
            case.region(region, entry(first, rng.getrandbits(32)), entry(second, rng.getrandbits(32)))
            regions.append(region)

    def retiring(phase: Phase) -> None:
        time = 0
        for index in range(60):
            time = phase.event(time, 300 + 2 * index, [obj(1, regions[index % 9])])
    case.phase(retiring)
    return case


# Object FIFO overflow that drops headers

def make_overflow() -> Case:
    rng = random.Random(28)
    case = Case("overflow")
    case.window(1, 3, 3)
    case.window(2, 0, 0)
    case.write(rm.REGISTER_DEPTH, 15)
    case.write(rm.REGISTER_HOLD_TIME, 250)
    links = list(range(0, 48, 3))
    fast_drains(case, links)
    regions = []
    for index in range(16):
        region = region_of(4 + index // 4, 4 + index % 4)
        first = entry(links[index], 1 << (2 * index % 32))
        second = entry(links[(index + 5) % 16], 1 << ((2 * index + 1) % 32))
        case.region(region, first, second)
        regions.append(region)

    # Events of five 7 x 7 objects, sent far faster than the walker takes them.
    # The words that fit into the FIFO are certain; every later event ends as
    # some prefix of its objects, and at least one loses its header.
    def flood(phase: Phase) -> None:
        time = 0
        for index in range(60):
            objects = [obj(1, regions[(index + step) % 16]) for step in range(5)]
            if time + len(objects) + 1 <= 250:
                time = phase.event(time, 1500 + 2 * index, objects)
            else:
                time = phase.prefix_event(time, 1500 + 2 * index, objects)
    phase = case.phase(flood)
    case.lost_events(phase.groups[0], phase.groups[-1])

    # Counters: a framing error and a bad header, each followed by a header
    def counted(phase: Phase) -> None:
        time = phase.event(0, 2000, [obj(2, regions[0]), obj(2, regions[1])])
        phase.framing_error(time, rm.object_word(2, *centre(regions[2]), 0))
        phase.word(time + 1, rm.header_word(3600))
        phase.event(time + 2, 2010, [obj(2, regions[3])])
    case.write(0x0020, 0)
    case.phase(counted)
    case.check(0x0022, 1)
    case.check(0x0023, 1)
    return case


# Merges, wrap-around and an object after the hold time

def make_merge_hold() -> Case:
    case, regions = directed_base("merge_hold", 29, hold=40)
    case.write(rm.REGISTER_MERGE_WINDOW, 4)

    def merges(phase: Phase) -> None:
        time = 0
        for crossing in (1000, 1002, 1005, 1006, 3562, 3563, 1):
            time = phase.event(time, crossing, [obj(1, regions[crossing % 12]), obj(1, regions[(crossing + 5) % 12])])
            time += 2
    case.phase(merges)

    case.write(rm.REGISTER_MERGE_WINDOW, 0)
    case.write(rm.REGISTER_HOLD_TIME, 20)

    def late_object(phase: Phase) -> None:
        phase.event(0, 1200, [obj(1, regions[0])])
        phase.word(60, rm.object_word(1, *centre(regions[6]), 0))
    case.phase(late_object)
    return case


# Random traffic

def make_random(seed: int) -> Case:
    rng = random.Random(1000 + seed)
    case = Case(f"random_s{seed}")
    for kind in range(1, 6):
        case.window(kind, rng.randrange(3), rng.randrange(3))
    case.write(rm.REGISTER_MERGE_WINDOW, rng.randrange(4))
    case.write(rm.REGISTER_HOLD_TIME, rng.randrange(10, 40))
    case.write(rm.REGISTER_DEPTH, rng.randrange(2, 9))
    links = rng.sample(range(48), 16)
    for link in links[:6]:
        case.write(rm.REGISTER_DRAIN + link, rng.randrange(0, 30))
    regions = []
    for index in range(20):
        region = region_of(rng.randrange(2, 14), rng.randrange(16))
        if region in regions:
            continue
        regions.append(region)
        first = rng.choice(links)
        choice = rng.randrange(4)
        if choice == 0:
            second = rm.INVALID
        elif choice == 1:
            second = entry(first, rng.getrandbits(32))
        else:
            second = entry(rng.choice(links), rng.getrandbits(32))
        case.region(region, entry(first, rng.getrandbits(32)), second)

    def traffic(phase: Phase) -> None:
        time = 0
        crossing = rng.randrange(rm.CROSSINGS)
        for index in range(40):
            count = rng.randrange(1, 5)
            objects = [(rng.randrange(1, 6), rng.randrange(256), rng.randrange(256)) for _ in range(count)]
            objects = [(kind, eta, phi) if rng.random() < 0.3 else obj(kind, rng.choice(regions))
                       for kind, eta, phi in objects]
            time = phase.event(time, crossing, objects) + rng.randrange(0, 30)
            crossing = (crossing + rng.randrange(1, 9)) % rm.CROSSINGS
    case.phase(traffic, shifts=(0,))
    return case


# Every slot open at once, merges into each, and headers that wait for a slot

def make_slots() -> Case:
    rng = random.Random(30)
    case = Case("slots")
    case.window(1, 0, 0)
    case.write(rm.REGISTER_HOLD_TIME, 200)
    case.write(rm.REGISTER_MERGE_WINDOW, 3)
    case.write(rm.REGISTER_DEPTH, 15)
    fast_drains(case, range(8))
    regions = small_map(case, rng)

    # One valid entry, with the other bank's invalid entry naming the same link
    only_second = region_of(9, 2)
    only_first = region_of(9, 3)
    case.region(only_second, rm.RegionEntry(False, 5, 0x0000_F0F0), entry(5, 0x0F00_0000))
    case.region(only_first, entry(6, 0x0000_0001), rm.RegionEntry(False, 6, 0x8000_0000))
    regions += [only_second, only_first]

    def fill(phase: Phase) -> None:
        time = 0
        for index in range(32):
            time = phase.event(time, 100 + 10 * index, [obj(1, regions[index % len(regions)])])
        for index in range(32):
            time = phase.event(time, 102 + 10 * index, [obj(1, regions[(index + 5) % len(regions)])])
        phase.word(time, rm.header_word(2000))
        phase.event(time + 1, 2100, [obj(1, regions[3])])
    case.phase(fill)
    return case


# Every link: round-robin order within one slot, then one drain time per link

LINK_COUNT = 48
LINK_SPACING = 40


def link_drains() -> dict[int, int]:
    return {link: 2 + (link * 7) % 23 for link in range(LINK_COUNT)}


def make_links() -> Case:
    rng = random.Random(31)
    case = Case("links")
    case.window(1, 0, 0)
    case.window(2, 2, 2)
    case.write(rm.REGISTER_DEPTH, 1)
    case.write(rm.REGISTER_HOLD_TIME, 4)
    drains = link_drains()
    for link in range(64):
        case.write(rm.REGISTER_DRAIN + link, drains.get(link, 0x3FF - link))

    # A 5 x 5 block naming two links per region, lanes in different banks
    block = [region_of(eta, phi) for eta in range(2, 7) for phi in range(2, 7)]
    for index, region in enumerate(block[:LINK_COUNT // 2]):
        case.region(region, entry(2 * index, rng.getrandbits(32) | 1),
                    entry(2 * index + 1, rng.getrandbits(32) | 2))
    single = [region_of(8 + link // 8, link % 8) for link in range(LINK_COUNT)]
    for link, region in enumerate(single):
        case.region(region, entry(link, rng.getrandbits(32) | 4))

    case.phase(lambda phase: phase.event(0, 300, [obj(2, region_of(4, 4))]), margin=100)

    def one_by_one(phase: Phase, spacing) -> None:
        time = 0
        for link in range(LINK_COUNT):
            phase.event(time, 500 + link, [obj(1, single[link])])
            time += spacing(link)
    case.phase(lambda phase: one_by_one(phase, lambda link: drains[link] + LINK_SPACING))

    for link in range(LINK_COUNT):
        case.write(rm.REGISTER_DRAIN + link, 0)
    case.phase(lambda phase: one_by_one(phase, lambda link: LINK_SPACING))

    # Drain steps: each probe link measured with DRAIN d and then d + 1
    case.window(3, 3, 3)
    case.window(4, 3, 2)
    for link, drain in DRAIN_STEPS:
        for value in (drain, drain + 1):
            case.write(rm.REGISTER_DRAIN + link, value)
            case.phase(lambda phase: drain_probes(phase, single[link], drain + LINK_SPACING))
        case.write(rm.REGISTER_DRAIN + link, 0)
    return case


# One link per bitmap bank and arbiter group, from link 2 to the last served
# link, each stepped across a different set of low DRAIN bits. A step on every
# link would cost the gate-level and mutant runs too much.
DRAIN_STEPS = ((2, 6), (13, 3), (24, 7), (38, 31), (47, 15))

# Filler objects walk unmapped regions (kind, eta row) for 20 to 42 positions,
# so the slot closes after the walk and not on a tick. The packet then leaves
# at a different phase of the crossing for every probe.
DRAIN_FILLERS = ((4, 0), (4, 1), (3, 0), (4, 2), (3, 1), (3, 2))


def drain_probes(phase: Phase, region: int, spacing: int) -> None:
    time = 0
    for index, (kind, eta) in enumerate(DRAIN_FILLERS):
        filler = (kind, eta << 4 | 8, 12 << 4 | 8)
        phase.event(time, 2000 + 20 * index, [obj(1, region), filler])
        time += spacing


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    cases = [make_workload(), make_reset_pin(), make_reset_after_pin(), make_reset_obj(),
             make_reset_core(), make_reset_req(), make_spi(), make_credit(), make_bank_pair(),
             make_overflow(), make_merge_hold(), make_slots(), make_links(), make_random(1), make_random(2)]
    for case in cases:
        case.save(folder, "python3 tests/gen_cases.py")
        required = sum(1 for flag, _, _, _ in case.expected if flag == REQUIRED)
        print(f"{case.name}: {len(case.entries)} entries, {required} required and "
              f"{len(case.expected) - required} optional packets")


if __name__ == "__main__":
    main()
