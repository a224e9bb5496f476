import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.rrc_model import (  # noqa: E402
    REGISTER_DEPTH, REGISTER_HOLD_TIME, AmbiguousStimulus, Config, Packet, RegionEntry, RrcModel, Timing,
    crc8, derandomizer_overflows, header_word, is_bank_pair, merge_distance, object_word, packet_words,
    parse_packet, region_updates, window_regions)


def region(eta: int, phi: int) -> int:
    return eta << 4 | phi


# CRC-8 and packet words

def test_crc8_check_value():
    assert crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4


def test_crc8_single_bits():
    assert crc8(0x01, 8) == 0x07
    assert crc8(0x80, 8) == 0x89


def test_packet_worked_example():
    words = packet_words(link=10, crossing=1203, length=2, mask=0x80000101)
    assert words == (0x2824, 0xB380, 0x0001, 0x0190)
    assert parse_packet(words) == Packet(10, 1203, 2, 0x80000101)


def test_packet_bad_crc_rejected():
    words = list(packet_words(3, 17, 1, 0xFFFF0000))
    words[2] ^= 0x0040
    with pytest.raises(ValueError):
        parse_packet(words)


# Window walks

def test_window_phi_wraps_at_15():
    assert window_regions(region(7, 15), 0, 1) == [region(7, 14), region(7, 15), region(7, 0)]
    assert window_regions(region(7, 0), 0, 2) == [region(7, 14), region(7, 15), region(7, 0),
                                                    region(7, 1), region(7, 2)]


def test_window_eta_clipped():
    assert window_regions(region(0, 4), 2, 0) == [region(0, 4), region(1, 4), region(2, 4)]
    assert window_regions(region(15, 4), 1, 1) == [region(14, 3), region(14, 4), region(14, 5),
                                                     region(15, 3), region(15, 4), region(15, 5)]


def test_window_full_size():
    walk = window_regions(region(8, 8), 3, 3)
    assert len(walk) == 49
    assert walk[0] == region(5, 5) and walk[-1] == region(11, 11)


# Merge modulo 3564

def test_merge_distance_wraps():
    assert merge_distance(3563, 0) == 1
    assert merge_distance(3562, 1) == 3
    assert merge_distance(0, 3563) == 3563


def wrap_model(merge_window: int) -> RrcModel:
    regions = {(0, region(2, 2)): RegionEntry(True, 9, 0x0000_00F0)}
    model = RrcModel(Config(merge_window=merge_window), regions)
    time = model.add_event(10, 3563, [(1, 0x20, 0x20, 5)])
    model.add_event(time, 0, [(1, 0x20, 0x20, 6)])
    return model


def test_merge_across_orbit_wrap():
    assert wrap_model(1).expected_packets() == Counter({Packet(9, 3563, 2, 0xF0): 1})


def test_no_merge_outside_window():
    assert wrap_model(0).expected_packets() == Counter({Packet(9, 3563, 1, 0xF0): 1,
                                                        Packet(9, 0, 1, 0xF0): 1})


def test_merge_takes_lowest_numbered_slot():
    regions = {(0, region(1, 1)): RegionEntry(True, 2, 0x1), (0, region(1, 2)): RegionEntry(True, 2, 0x2)}
    model = RrcModel(Config(merge_window=3, hold_time=40), regions)
    time = model.add_event(0, 102, [(1, 0x10, 0x10, 0)])
    time = model.add_event(time, 100, [(1, 0x10, 0x10, 0)])
    model.add_event(time, 103, [(1, 0x10, 0x20, 0)])
    assert model.expected_packets() == Counter({Packet(2, 102, 2, 0x3): 1, Packet(2, 100, 1, 0x1): 1})


# Bank-pair rule

def test_bank_pair_rule():
    assert is_bank_pair(RegionEntry(True, 4, 1), RegionEntry(True, 8, 2))
    assert not is_bank_pair(RegionEntry(True, 4, 1), RegionEntry(True, 5, 2))
    assert not is_bank_pair(RegionEntry(True, 4, 1), RegionEntry(True, 4, 2))
    assert not is_bank_pair(RegionEntry(True, 4, 1), RegionEntry(False, 8, 2))


def test_same_link_masks_ored():
    updates, ignored = region_updates(RegionEntry(True, 7, 0x0F), RegionEntry(True, 7, 0xF0), 64)
    assert updates == [(7, 0xFF)] and ignored == 0


def test_link_above_links_ignored():
    updates, ignored = region_updates(RegionEntry(True, 48, 1), RegionEntry(True, 3, 2), 48)
    assert updates == [(3, 2)] and ignored == 1
    updates, ignored = region_updates(RegionEntry(True, 47, 1), RegionEntry(False, 0, 0), 48)
    assert updates == [(47, 1)] and ignored == 0


def test_bank_pair_costs_one_cycle():
    pair = {(0, region(4, 4)): RegionEntry(True, 4, 1), (1, region(4, 4)): RegionEntry(True, 8, 2)}
    split = {(0, region(4, 4)): RegionEntry(True, 4, 1), (1, region(4, 4)): RegionEntry(True, 9, 2)}
    spans = []
    for regions in (pair, split):
        model = RrcModel(Config(), regions)
        model.add_event(0, 55, [(1, 0x40, 0x40, 0), (1, 0x50, 0x50, 0)], spacing=0)
        result = model.run(Timing.early())
        assert result.counters["UPDATES"] == 2 and result.counters["LOOKUPS"] == 2
        spans.append(result.lookup_last - result.lookup_first)
    assert spans == [2, 1]


def test_region_commit_sets_bank_pair():
    model = RrcModel(Config(), {(0, region(4, 4)): RegionEntry(True, 4, 1)})
    model.commit_region(0, 1, region(4, 4), RegionEntry(True, 8, 2))
    model.add_event(5, 55, [(1, 0x40, 0x40, 0)])
    early = model.run(Timing.early())
    assert early.multiset() == Counter({Packet(4, 55, 1, 1): 1, Packet(8, 55, 1, 2): 1})


# Seen map, slot hold and close between objects

def test_seen_region_looked_up_once_per_event():
    regions = {(0, region(3, 3)): RegionEntry(True, 1, 0x10)}
    model = RrcModel(Config(windows={2: (1, 1)}), regions)
    model.add_event(0, 7, [(2, 0x30, 0x30, 0), (2, 0x30, 0x40, 0)])
    result = model.run(Timing.early())
    assert result.counters["LOOKUPS"] == 9 + 3
    assert result.multiset() == Counter({Packet(1, 7, 1, 0x10): 1})


def hold_model(late_object: float) -> RrcModel:
    regions = {(0, region(1, 1)): RegionEntry(True, 6, 0x3), (0, region(1, 2)): RegionEntry(True, 6, 0xC)}
    model = RrcModel(Config(hold_time=10), regions)
    model.add_word(0, 200)
    model.add_word(1, object_word(1, 0x10, 0x10))
    model.add_word(late_object, object_word(1, 0x10, 0x20))
    return model


def test_slot_open_within_hold_time():
    assert hold_model(5).expected_packets() == Counter({Packet(6, 200, 1, 0xF): 1})


def test_slot_closed_by_hold_time_reopens():
    assert hold_model(20).expected_packets() == Counter({Packet(6, 200, 1, 0x3): 1, Packet(6, 200, 1, 0xC): 1})


def test_slot_held_while_object_walks():
    regions = {(0, region(eta, phi)): RegionEntry(True, phi, 1 << eta) for eta in range(16) for phi in range(16)}
    model = RrcModel(Config(hold_time=6, windows={3: (3, 3)}), regions)
    model.add_event(0, 77, [(3, 0x80, 0x80, 0)])
    expected = Counter({Packet(phi, 77, 1, 0x7F << 5): 1 for phi in range(5, 12)})
    assert model.expected_packets() == expected


def test_object_near_hold_boundary_is_ambiguous():
    with pytest.raises(AmbiguousStimulus):
        hold_model(10).expected_packets()


def walk_and_header_model(hold_time: int) -> RrcModel:
    regions = {(0, region(eta, phi)): RegionEntry(True, phi, 1 << eta) for eta in range(16) for phi in range(16)}
    regions[(0, region(1, 1))] = RegionEntry(True, 20, 0x5)
    model = RrcModel(Config(hold_time=hold_time, windows={3: (3, 2)}), regions)
    time = model.add_event(0, 77, [(3, 0x80, 0x80, 0)])
    model.add_event(time, 90, [(1, 0x10, 0x10, 0)])
    return model


def test_header_matched_while_previous_object_walks():
    # The second header takes slot 1 early in the 35-cycle walk. With a hold
    # time of 7 crossings that slot closes before its object walks, and the
    # waiting object matches again at once, into slot 2.
    for timing in (Timing.early(), Timing.late()):
        for hold_time, slot in ((40, 1), (7, 2)):
            result = walk_and_header_model(hold_time).run(timing)
            [second] = [sent for sent in result.packets if sent.packet.crossing == 90]
            assert second.packet == Packet(20, 90, 1, 0x5)
            assert second.slot == slot
            assert len(result.packets) == 6


def test_hold_time_change_applies_to_new_slots():
    regions = {(0, region(1, 1)): RegionEntry(True, 6, 0x3), (0, region(1, 2)): RegionEntry(True, 6, 0xC)}
    model = RrcModel(Config(hold_time=40), regions)
    model.add_word(0, header_word(300))
    model.add_word(1, object_word(1, 0x10, 0x10))
    model.write_register(2, REGISTER_HOLD_TIME, 10)
    model.add_word(20, object_word(1, 0x10, 0x20))
    model.add_word(30, header_word(400))
    model.add_word(31, object_word(1, 0x10, 0x10))
    model.add_word(60, object_word(1, 0x10, 0x20))
    assert model.expected_packets() == Counter({Packet(6, 300, 1, 0xF): 1, Packet(6, 400, 1, 0x3): 1,
                                                Packet(6, 400, 1, 0xC): 1})


def test_objects_without_event_counted_as_dropped():
    model = RrcModel(Config(), {(0, region(1, 1)): RegionEntry(True, 6, 0x3)})
    model.add_word(0, object_word(1, 0x10, 0x10))
    model.add_word(1, header_word(3600))
    model.add_word(2, object_word(1, 0x10, 0x10))
    model.add_word(3, object_word(1, 0x10, 0x10))
    model.add_event(4, 12, [(1, 0x10, 0x10, 0)])
    for timing in (Timing.early(), Timing.late()):
        result = model.run(timing)
        assert result.counters["DROPPED_WORDS"] == 3 and result.counters["BAD_HEADER"] == 1
        assert result.multiset() == Counter({Packet(6, 12, 1, 0x3): 1})


# Credits, drain on leave and throttle

def test_drain_starts_when_packet_leaves():
    regions = {(0, region(0, phi)): RegionEntry(True, 5, 1 << phi) for phi in range(16)}
    model = RrcModel(Config(depth=1, drain={5: 60}, hold_time=8), regions)
    time = 0
    for event in range(20):
        time = model.add_event(event * 20, event * 10, [(1, 0x00, phi << 4, 0) for phi in range(3)])
    model.stop_req_clock(30, 130)
    for timing in (Timing.early(), Timing.late()):
        result = model.run(timing)
        leaves = [(sent.packet.link, sent.leave_cycle / 3) for sent in result.packets]
        assert len(leaves) == 20
        assert derandomizer_overflows(leaves, 1, {5: 60}) == []
        assert result.throttle[0][0] < 30 * 3


def credit_model(depth: int) -> RrcModel:
    regions = {(0, region(0, 0)): RegionEntry(True, 5, 0x1), (0, region(0, 1)): RegionEntry(True, 5, 0x2)}
    model = RrcModel(Config(depth=depth, drain={5: 200}, hold_time=4), regions)
    model.add_event(0, 100, [(1, 0x00, 0x00, 0)])
    model.add_event(10, 120, [(1, 0x00, 0x10, 0)])
    return model


def second_leave(model: RrcModel, timing: Timing) -> float:
    result = model.run(timing)
    assert len(result.packets) == 2
    return max(sent.leave_cycle for sent in result.packets) / 3


def test_depth_raise_frees_credit_at_once():
    for timing in (Timing.early(), Timing.late()):
        assert second_leave(credit_model(1), timing) > 200
        raised = credit_model(1)
        raised.write_register(40, REGISTER_DEPTH, 2)
        assert second_leave(raised, timing) < 60


def test_depth_lowered_below_credits_in_use():
    model = credit_model(2)
    model.write_register(40, REGISTER_DEPTH, 1)
    result = model.run(Timing.early())
    ends = [end for _, end in result.throttle]
    assert ends[-1] / 3 > 2 * 200


def test_request_reset_returns_credit_of_queued_packet():
    regions = {(0, region(0, 0)): RegionEntry(True, 5, 0x1)}
    model = RrcModel(Config(depth=1, drain={5: 200}, hold_time=4), regions)
    model.add_event(0, 100, [(1, 0x00, 0x00, 0)])
    model.stop_req_clock(0, 100)
    model.reset("req", 40, 45)
    for timing in (Timing.early(), Timing.late()):
        result = model.run(timing)
        assert result.packets == []
        assert result.counters["PACKETS"] == 1
        assert result.throttle[-1][1] / 3 < 50


def test_derandomizer_emulation_flags_overflow():
    assert derandomizer_overflows([(5, 100), (5, 102)], 1, {5: 60}) == [(5, 102)]
    assert derandomizer_overflows([(5, 100), (5, 160)], 1, {5: 60}) == []
