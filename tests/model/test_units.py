# ---------------------------------------------------------------------------
# test_units.py  Record, classifier, channel and trace replay checks
# ---------------------------------------------------------------------------

import pytest

from iptfs_model import channel, classifier, encap, frames, trace
from iptfs_model.decap import DecapLane, DecapSA


# ---------------------------------------------------------------------------
# Trace record
# ---------------------------------------------------------------------------

def test_record_fields():
    text = "0000012c0220051000000007007c0003"
    record = trace.Record.from_hex(text)
    assert (record.timestamp, record.event, record.status, record.sa,
            record.port, record.sequence, record.length, record.argument) \
        == (300, 0x02, 0x20, 0x05, 1, 7, 124, 3)
    assert record.to_hex() == text


def test_record_needs_32_digits():
    with pytest.raises(ValueError):
        trace.Record.from_hex("1234")


# ---------------------------------------------------------------------------
# Inner frame
# ---------------------------------------------------------------------------

def test_short_inner_frame_padded_to_60():
    packet = frames.ipv4_packet(0x0A000001, 0x0A000002, bytes(20))
    frame = frames.inner_frame(0x020000000010, 0x020000000000, packet)
    assert frame.hex() == ("020000000010" "020000000000" "0800"
                           "4500002800000000401166c3" "0a000001" "0a000002"
                           + "00" * 20 + "00" * 6)
    assert len(frame) == 60
    assert frame[14:54] == packet
    assert frame[54:] == bytes(6)


def test_ipv4_header_checksum():
    packet = frames.ipv4_packet(0x0A000001, 0x0A000002, bytes(20))
    assert packet[10:12] == bytes([0x66, 0xC3])


# ---------------------------------------------------------------------------
# Classifier
# ---------------------------------------------------------------------------

def inner(packet, ethertype=0x0800, padding=0):
    return (bytes(12) + ethertype.to_bytes(2, "big") + packet
            + bytes(padding))


def make_classifier(default_sa=None):
    sas = {
        3: encap.EncapSA(3, 0x103, 0, 0, tunnel=1),
        4: encap.EncapSA(4, 0x104, 0, 0, tunnel=1),
        5: encap.EncapSA(5, 0x105, 0, 0, tunnel=1),
        6: encap.EncapSA(6, 0x106, 0, 0, tunnel=2),
        7: encap.EncapSA(7, 0x107, 0, 0, tunnel=1, enabled=False),
    }
    rules = [
        classifier.Rule(sa=3, prefix=0x0A010000, prefix_length=16,
                        dscp_enable=True, dscp=46),
        classifier.Rule(sa=4, prefix=0x0A010000, prefix_length=16),
        classifier.Rule(sa=5, prefix=0x20010DB8 << 96, prefix_length=32,
                        ipv6=True),
        classifier.Rule(sa=6, prefix=0x0A020000, prefix_length=16),
        classifier.Rule(sa=7, prefix=0x0A030000, prefix_length=16),
    ]
    return classifier.Classifier(1, rules, default_sa, sas)


def test_first_matching_rule_wins():
    unit = make_classifier()
    voice = frames.ipv4_packet(1, 0x0A010203, bytes(30), dscp=46)
    data = frames.ipv4_packet(1, 0x0A010203, bytes(30), dscp=0)
    assert unit.classify(inner(voice)).sa == 3
    assert unit.classify(inner(data)).sa == 4


def test_ipv6_rule_and_padding_stripped():
    unit = make_classifier()
    packet = frames.ipv6_packet(1, 0x20010DB8 << 96 | 9, bytes(4))
    result = unit.classify(inner(packet, 0x86DD, padding=2))
    assert (result.status, result.sa, result.packet) == (0x00, 5, packet)


def test_default_sa_and_drops():
    miss = frames.ipv4_packet(1, 0x0B000001, bytes(30))
    assert make_classifier().classify(inner(miss)).status == 0x04
    assert make_classifier(default_sa=4).classify(inner(miss)).sa == 4
    wrong_tunnel = frames.ipv4_packet(1, 0x0A020001, bytes(30))
    assert make_classifier().classify(inner(wrong_tunnel)).status == 0x05
    disabled = frames.ipv4_packet(1, 0x0A030001, bytes(30))
    assert make_classifier().classify(inner(disabled)).status == 0x05
    assert make_classifier().classify(bytes(12) + b"\x08\x06"
                                      + bytes(46)).status == 0x02
    short = bytearray(frames.ipv4_packet(1, 0x0A010001, bytes(30)))
    short[3] = 200
    assert make_classifier().classify(inner(bytes(short))).status == 0x03


def test_errored_frame_reaches_lane():
    packet = frames.ipv4_packet(1, 0x0A010001, bytes(300))
    result = make_classifier().classify(inner(packet), errored=True)
    assert (result.status, result.passed, result.packet) == (0x01, True,
                                                            packet)
    early = make_classifier().classify(inner(packet), abort=40)
    assert (early.status, early.passed) == (0x01, False)


def test_prefix_length_past_the_width_compares_whole_address():
    host = classifier.Rule(sa=1, prefix=0x0A01022A, prefix_length=40)
    assert host.matches(False, 0x0A01022A, 0)
    assert not host.matches(False, 0x0A01022B, 0)
    whole = classifier.Rule(sa=1, prefix=0x20010DB8 << 96,
                            prefix_length=200, ipv6=True)
    assert whole.matches(True, 0x20010DB8 << 96, 0)
    assert not whole.matches(True, (0x20010DB8 << 96) | 1, 0)


def test_rule_bits():
    rule = classifier.Rule(sa=0x21, prefix=0x0A010000, prefix_length=16,
                           dscp_enable=True, dscp=46)
    assert rule.to_bits() == ((1 << 159) | (1 << 157) | (46 << 151)
                              | (16 << 143) | (0x21 << 135)
                              | (0x0A010000 << 96))


# ---------------------------------------------------------------------------
# Channel
# ---------------------------------------------------------------------------

def test_channel_script():
    actions = [channel.parse_action(line) for line in
               ("pass", "hold 2", "drop", "dup", "corrupt")]
    arrivals = channel.apply(["f0", "f1", "f2", "f3", "f4", "f5"], actions)
    assert arrivals == [(0, "f0", False), (3, "f3", False), (3, "f3", False),
                        (1, "f1", False), (4, "f4", True), (5, "f5", False)]


def test_channel_hold_past_end_released_in_order():
    actions = [channel.parse_action("hold 5"), channel.parse_action("hold 1")]
    assert channel.apply(["a", "b"], actions) == [(0, "a", False),
                                                  (1, "b", False)]


def test_channel_hold_released_after_idle_time():
    actions = [channel.parse_action(line) for line in
               ("pass", "hold 12", "pass", "pass", "pass")]
    ends = [0, 1000, 2000, 30000, 31000]
    assert channel.apply(["a", "b", "c", "d", "e"], actions, ends) == [
        (0, "a", False), (2, "c", False), (1, "b", False), (3, "d", False),
        (4, "e", False)]


def test_channel_hold_kept_below_idle_time():
    actions = [channel.parse_action(line) for line in
               ("hold 3", "pass", "pass", "pass", "pass")]
    ends = [0, 19000, 38000, 57000, 76000]
    assert [index for index, _, _ in channel.apply(
        ["a", "b", "c", "d", "e"], actions, ends)] == [1, 2, 3, 0, 4]


def test_channel_idle_time_at_release_is_undecided():
    actions = [channel.parse_action("hold 5"), channel.parse_action("pass")]
    with pytest.raises(channel.Undecided):
        channel.apply(["a", "b"], actions, [0, channel.HOLD_RELEASE_CYCLES + 1])


def test_channel_rejects_bad_lines():
    for line in ("hold", "hold 0", "swap", "pass 3"):
        with pytest.raises(ValueError):
            channel.parse_action(line)


# ---------------------------------------------------------------------------
# Encap replay against trace records
# ---------------------------------------------------------------------------

def replay_lane():
    sas = {1: encap.EncapSA(1, 0x101, 1, 2, payload_size=512),
           2: encap.EncapSA(2, 0x102, 1, 2, payload_size=512)}
    return encap.EncapLane(sas)


def packets_for_replay():
    return [encap.Packet(1, bytes([0x45]) + bytes(99)),
            encap.Packet(2, bytes([0x45]) + bytes(199)),
            encap.Packet(1, bytes([0x45]) + bytes(449))]


def test_replay_places_timed_close():
    records = [trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x21, sa=2,
                            sequence=1, length=200),
               trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x20, sa=1,
                            sequence=1, length=508)]
    lane = replay_lane()
    encap.replay(lane, packets_for_replay(), records)
    assert [(close.sa, close.reason, close.sequence) for close in
            lane.closes] == [(2, 0x21, 1), (1, 0x20, 1)]
    assert lane.open_length(1) == 42


def test_replay_refuses_close_at_wrong_length():
    records = [trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x21, sa=1,
                            sequence=1, length=300)]
    with pytest.raises(encap.ReplayError):
        encap.replay(replay_lane(), packets_for_replay(), records)


def test_replay_refuses_close_after_full_close_it_must_follow():
    records = [trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x21, sa=1,
                            sequence=1, length=100),
               trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x20, sa=1,
                            sequence=2, length=508)]
    lane = replay_lane()
    with pytest.raises(encap.ReplayError):
        encap.replay(lane, packets_for_replay()
                     + [encap.Packet(1, bytes([0x45]) + bytes(999))],
                     records)


def test_replay_link_down_drop():
    records = [trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x24, sa=1,
                            sequence=1, length=100),
               trace.record(trace.EVENT_PACKET_DROPPED, 0x07, sa=2,
                            length=200)]
    lane = replay_lane()
    dropped = encap.replay(lane, packets_for_replay()[:2], records)
    assert [len(packet.data) for packet in dropped] == [200]
    assert lane.open == {}


def test_replay_rollback_drop_may_overtake_earlier_close():
    packets = [encap.Packet(1, bytes([0x45]) + bytes(599)),
               encap.Packet(2, bytes([0x45]) + bytes(99), errored=True)]
    records = [trace.record(trace.EVENT_PACKET_DROPPED, 0x01, sa=2,
                            length=100),
               trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x20, sa=1,
                            sequence=1, length=508)]
    lane = replay_lane()
    encap.replay(lane, packets, records)
    assert [(drop.sa, drop.reason) for drop in lane.drops] == [(2, 0x01)]
    assert lane.open_length(1) == 92 and lane.open_length(2) == 0


def test_replay_rollback_needs_its_drop_record():
    packets = [encap.Packet(2, bytes([0x45]) + bytes(99), errored=True)]
    with pytest.raises(encap.ReplayError):
        encap.replay(replay_lane(), packets, [])


def test_replay_optional_packet_follows_the_drop_records():
    aborted = encap.Packet(1, bytes([0x45]) + bytes(299), errored=True,
                           optional=True)
    after = encap.Packet(1, bytes([0x45]) + bytes(507))
    records = [trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x20, sa=1,
                            sequence=1, length=508)]
    lane = replay_lane()
    encap.replay(lane, [aborted, after], records)
    assert lane.drops == [] and lane.open == {}

    rolled_back = [trace.record(trace.EVENT_PACKET_DROPPED, 0x01, sa=1,
                                length=300)] + records
    lane = replay_lane()
    encap.replay(lane, [aborted, after], rolled_back)
    assert len(lane.drops) == 1 and lane.open == {}


def test_replay_places_age_close():
    records = [trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x27, sa=2,
                            sequence=1, length=200),
               trace.record(trace.EVENT_PAYLOAD_CLOSED, 0x20, sa=1,
                            sequence=1, length=508)]
    lane = replay_lane()
    encap.replay(lane, packets_for_replay(), records)
    assert [(close.sa, close.reason) for close in lane.closes] == [
        (2, 0x27), (1, 0x20)]


# ---------------------------------------------------------------------------
# Encap idle and age closes in time
# ---------------------------------------------------------------------------

GAP_CYCLES = 100000

# The lossy runs hold a payload behind at most 16 frames of 858 core cycles
# at 80 % load
LOSSY_HOLD_FRAMES = 16
PAYLOAD_CYCLES = 858
LOSSY_LOAD = 0.8
LOSSY_HOLD_CYCLES = round(LOSSY_HOLD_FRAMES * PAYLOAD_CYCLES / LOSSY_LOAD)


SPLIT_CYCLE = 50000


def slow_sa_run(age_cycles, until=260000, step=100):
    """One SA with 100-byte packets into 2,044-byte data areas. Packets come
    every 2,500 cycles until packet 20 splits at cycle 50,000, then every
    6,000 cycles, less than the idle time. Returns the closes with their
    times."""
    lane = encap.EncapLane({1: encap.EncapSA(1, 0x101, 1, 2)})
    packet = bytes([0x45]) + bytes(99)
    times = set(range(0, SPLIT_CYCLE + 1, 2500)) | set(
        range(SPLIT_CYCLE + 6000, until, 6000))
    closes = []
    for now in range(0, until, step):
        if now in times:
            for close in lane.packet(1, packet, now=now):
                closes.append((now, close))
        for close in lane.expire(now, encap.IDLE_CYCLES_RESET, age_cycles):
            closes.append((now, close))
    return closes


def test_slow_sa_outlasts_the_gap_timer_without_age_close():
    closes = slow_sa_run(age_cycles=0)
    now, full = closes[0]
    assert now == SPLIT_CYCLE and full.reason == trace.CLOSE_FULL
    # The continuation fills only after the far end's gap timer has run out
    now, continuation = closes[1]
    assert continuation.block_offset == 56
    assert continuation.reason == trace.CLOSE_FULL
    assert now - SPLIT_CYCLE > GAP_CYCLES


def test_slow_sa_closed_on_age_from_the_split():
    closes = slow_sa_run(age_cycles=encap.AGE_CYCLES_RESET)
    now, full = closes[0]
    assert now == SPLIT_CYCLE and full.reason == trace.CLOSE_FULL
    now, continuation = closes[1]
    assert continuation.reason == trace.CLOSE_AGE
    assert continuation.block_offset == 56
    assert now == SPLIT_CYCLE + encap.AGE_CYCLES_RESET
    assert continuation.sequence == full.sequence + 1
    assert continuation.length == 56 + 10 * 100
    assert now - SPLIT_CYCLE + encap.far_end_wait(0, LOSSY_HOLD_CYCLES) \
        < GAP_CYCLES


def test_default_age_limit_fits_the_default_gap_timer():
    assert encap.far_end_wait(encap.AGE_CYCLES_RESET,
                              LOSSY_HOLD_CYCLES) < GAP_CYCLES
    assert encap.far_end_wait(encap.largest_age_cycles(GAP_CYCLES)) \
        < GAP_CYCLES
    assert encap.far_end_wait(encap.largest_age_cycles(GAP_CYCLES) + 1) \
        >= GAP_CYCLES
    # The idle time alone does not bound a slow SA
    assert encap.far_end_wait(0) + encap.IDLE_CYCLES_RESET < GAP_CYCLES


def test_reset_value_arithmetic():
    # Payload age limit derivation of the specification, at the reset values
    assert LOSSY_HOLD_CYCLES == 17160
    assert encap.far_end_wait(0) == 16040
    largest_reorder = GAP_CYCLES - encap.far_end_wait(encap.AGE_CYCLES_RESET) - 1
    assert largest_reorder == 23959
    assert largest_reorder - LOSSY_HOLD_CYCLES == 6799
    assert encap.largest_age_cycles(GAP_CYCLES) == 83959


def test_idle_close_wins_when_both_limits_pass():
    lane = encap.EncapLane({1: encap.EncapSA(1, 0x101, 1, 2)})
    lane.packet(1, bytes([0x45]) + bytes(99), now=0)
    assert lane.due(1, 999, 1000, 1000) is None
    closes = lane.expire(1000, idle_cycles=1000, age_cycles=1000)
    assert [close.reason for close in closes] == [trace.CLOSE_IDLE]


def test_age_close_ignores_writes_and_zero_turns_it_off():
    lane = encap.EncapLane({1: encap.EncapSA(1, 0x101, 1, 2),
                            2: encap.EncapSA(2, 0x102, 1, 2)})
    for now in range(0, 3000, 500):
        lane.packet(1, bytes([0x45]) + bytes(19), now=now)
        lane.packet(2, bytes([0x45]) + bytes(19), now=now)
    assert lane.due(1, 2999, 1000, 3000) is None
    assert lane.due(1, 3000, 1000, 3000) == trace.CLOSE_AGE
    assert lane.due(1, 100000, 0, 0) is None
    closes = lane.expire(3000, idle_cycles=1000, age_cycles=3000)
    assert [(close.sa, close.reason) for close in closes] == [
        (1, trace.CLOSE_AGE), (2, trace.CLOSE_AGE)]


# ---------------------------------------------------------------------------
# Decap header tests
# ---------------------------------------------------------------------------

def outer(spi, sequence, data_size=508):
    return frames.outer_frame(2, 3, 4, 5, spi, sequence, 0,
                              bytes(data_size))


def test_spi_mismatch_and_malformed():
    lane = DecapLane(0, {1: DecapSA(1, 0x00000101),
                         2: DecapSA(2, 0x00000102, tunnel=1)})
    assert lane.receive(outer(0x00000201, 1)).status == 0x17
    assert lane.receive(outer(0x00000102, 1)).status == 0x17
    bad = bytearray(outer(0x00000101, 1))
    bad[23] = 51
    assert lane.receive(bytes(bad)).status == 0x16
    trailer = bytearray(outer(0x00000101, 1))
    trailer[-1] = 0x04
    assert lane.receive(bytes(trailer)).status == 0x16
    assert lane.receive(outer(0x00000101, 1)).status == 0x10


def test_payload_size_outside_the_sa_sizes_is_malformed():
    # Ten data bytes with a good trailer give P = 14, as the old outer probe
    # of the top-level bench sent them
    lane = DecapLane(0, {1: DecapSA(1, 0x00000101)})
    for size in (10, 500, 1022, 2045, 2052):
        outcome = lane.receive(outer(0x00000101, 1, size))
        assert (outcome.status, outcome.sa, outcome.known) == (0x16, 1, True)
    assert lane.statistics(1).malformed == 5
    assert lane.receive(outer(0x00000101, 1, 2044)).status == 0x10
    assert lane.receive(outer(0x00000101, 2, 508)).status == 0x10


def test_trailer_must_carry_two_padding_bytes():
    lane = DecapLane(0, {1: DecapSA(1, 0x00000101)})
    frame = bytearray(outer(0x00000101, 1, 508))
    frame[-8:] = bytes([1, 2, 3, 4, 5, 6, 6, 0x90])
    assert lane.receive(bytes(frame)).status == 0x16
    assert lane.receive(outer(0x00000101, 1, 508)).status == 0x10


def test_decap_rekey_starts_a_new_window_and_keeps_the_frames():
    lane = DecapLane(0, {1: DecapSA(1, 0x00000101, window=4)})
    packet = frames.ipv4_packet(1, 2, bytes(488))
    first = frames.outer_frame(2, 3, 4, 5, 0x00000101, 1, 0, packet)
    assert lane.receive(first).status == 0x10
    lane.statistics(1).late = 7
    lane.rekey(1, DecapSA(1, 0x40000101, window=4))
    assert lane.sa_state(1).head == 1
    assert lane.receive(first).status == 0x17
    renewed = frames.outer_frame(2, 3, 4, 5, 0x40000101, 1, 0, packet)
    assert lane.receive(renewed).status == 0x10
    assert len(lane.frames(1)) == 2
    assert lane.statistics(1).late == 0
    assert [part.late for part in lane.sa_state(1).retired] == [7]


def test_aborted_packet_rolls_back_only_what_arrived():
    lane = replay_lane()
    lane.packet(1, bytes([0x45]) + bytes(399))
    events = lane.packet(1, bytes([0x45]) + bytes(49), errored=True,
                         length=300)
    assert [(drop.reason, drop.length) for drop in events] == [(0x01, 300)]
    assert lane.open_length(1) == 400 and lane.closes == []


def test_ip_length_past_the_frame_reaches_the_lane_and_rolls_back():
    packet = bytearray(frames.ipv4_packet(1, 0x0A010001, bytes(100)))
    packet[2:4] = (400).to_bytes(2, "big")
    result = make_classifier(default_sa=4).classify(inner(bytes(packet)))
    assert (result.status, result.sa, result.passed, result.length) == \
        (0x03, 4, True, 400)
    assert result.packet == bytes(packet)
    packet[0] = 0x44
    result = make_classifier(default_sa=4).classify(inner(bytes(packet)))
    assert (result.status, result.passed) == (0x03, False)
