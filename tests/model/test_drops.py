# ---------------------------------------------------------------------------
# test_drops.py  Drop-reason counters, record bit 64 and drain drops
# ---------------------------------------------------------------------------

import pytest

from iptfs_model import classifier, drops, encap, frames, trace
from iptfs_model.decap import DecapLane, DecapSA

TUNNEL = 1
PORT = TUNNEL + 4
DATA_SIZE = 508


# ---------------------------------------------------------------------------
# Case builders
# ---------------------------------------------------------------------------

def counted(records):
    counters = drops.DropCounters()
    counters.add_all(records)
    return counters.nonzero()


def outer(spi, sequence, block_offset, data):
    data = bytes(data) + bytes(DATA_SIZE - len(data))
    return frames.outer_frame(2, 3, 4, 5, spi, sequence, block_offset, data)


def packet(length, fill=0x11):
    """IPv4 packet of exactly length bytes."""
    return frames.ipv4_packet(1, 2, bytes([fill]) * (length - 20))


def decap_lane(window=4, enabled=True):
    return DecapLane(TUNNEL, {7: DecapSA(7, 0x00000107, window=window,
                                         tunnel=TUNNEL, enabled=enabled)})


def inner(ip, ethertype=0x0800):
    return bytes(12) + ethertype.to_bytes(2, "big") + ip


def encap_classifier(enabled=True):
    sas = {4: encap.EncapSA(4, 0x104, 1, 2, tunnel=TUNNEL, enabled=enabled),
           9: DecapSA(9, 0x109, tunnel=TUNNEL)}
    rules = [classifier.Rule(sa=9, prefix=0x0A090000, prefix_length=16)]
    return classifier.Classifier(TUNNEL, rules, 4, sas)


# ---------------------------------------------------------------------------
# Record format
# ---------------------------------------------------------------------------

def test_bit_64_round_trip():
    record = trace.record(trace.EVENT_FRAME_RECEIVED, 0x12, 7, PORT, 3,
                          known=True)
    text = record.to_hex()
    assert text == "00000000011207510000000300000000"
    assert trace.Record.from_hex(text).known
    assert not trace.Record.from_hex("00000000011207500000000300000000").known


def test_count_split_above_65536():
    assert trace.split_count(70000) == (4464, 1)
    record = trace.count_record(trace.EVENT_WINDOW_MOVED, 7, PORT, 1, 70000)
    assert (record.length, record.argument, record.count) == (4464, 1, 70000)
    assert record.to_hex()[-8:] == "11700001"


# ---------------------------------------------------------------------------
# Reason table
# ---------------------------------------------------------------------------

COUNTED = [
    (0, trace.EVENT_PACKET_DROPPED, 0x01, 0),
    (0, trace.EVENT_FRAME_RECEIVED, 0x01, 0),
    (1, trace.EVENT_FRAME_RECEIVED, 0x05, 0),
    (1, trace.EVENT_PACKET_DROPPED, 0x05, 0),
    (2, trace.EVENT_PACKET_DROPPED, 0x06, 0),
    (3, trace.EVENT_PACKET_DROPPED, 0x07, 0),
    (4, trace.EVENT_PAYLOAD_DISCARDED, 0x07, 3),
    (5, trace.EVENT_REKEY_NEEDED, 0x06, 0),
    (17, trace.EVENT_PACKET_LOST, 0x00, 0),
    (18, trace.EVENT_FRAME_RECEIVED, 0x12, 0),
    (19, trace.EVENT_FRAME_RECEIVED, 0x13, 0),
    (20, trace.EVENT_FRAME_RECEIVED, 0x14, 0),
    (21, trace.EVENT_FRAME_RECEIVED, 0x15, 0),
    (22, trace.EVENT_FRAME_RECEIVED, 0x16, 0),
    (23, trace.EVENT_FRAME_RECEIVED, 0x17, 0),
    (24, trace.EVENT_FRAME_RECEIVED, 0x18, 0),
    (25, trace.EVENT_FRAME_RECEIVED, 0x19, 0),
    (26, trace.EVENT_DECAP_PACKET_DROPPED, 0x1A, 0),
    (27, trace.EVENT_DECAP_PACKET_DROPPED, 0x1B, 0),
    (28, trace.EVENT_DECAP_PACKET_DROPPED, 0x1C, 0),
]


@pytest.mark.parametrize("index, event, status, argument", COUNTED)
def test_each_reason_counts_one(index, event, status, argument):
    record = trace.record(event, status, 200, PORT, 9, 100, argument,
                          known=True)
    assert counted([record]) == {(200, index % 16): 1}
    assert drops.reason(record) == index


@pytest.mark.parametrize("event", [trace.EVENT_GAP_DECLARED,
                                   trace.EVENT_WINDOW_MOVED,
                                   trace.EVENT_WINDOW_FLUSHED])
def test_window_records_add_their_count(event):
    records = [trace.count_record(event, 200, PORT, 9, 3),
               trace.count_record(event, 200, PORT, 12, 0)]
    assert counted(records) == {(200, 0): 3}


NEVER_COUNTED = [
    (trace.EVENT_FRAME_RECEIVED, 0x00, 0),
    (trace.EVENT_FRAME_RECEIVED, 0x01, 1),
    (trace.EVENT_FRAME_RECEIVED, 0x02, 0),
    (trace.EVENT_FRAME_RECEIVED, 0x03, 0),
    (trace.EVENT_FRAME_RECEIVED, 0x04, 0),
    (trace.EVENT_FRAME_RECEIVED, 0x10, 0),
    (trace.EVENT_FRAME_RECEIVED, 0x11, 0),
    (trace.EVENT_PAYLOAD_CLOSED, 0x24, 0),
    (trace.EVENT_SLOTS_EXHAUSTED, 0x00, 0),
    (trace.EVENT_SA_QUIESCED, 0x00, 0),
    (trace.EVENT_RECORDS_LOST, 0x00, 0),
    (trace.EVENT_PACKET_DROPPED, 0x02, 0),
]


@pytest.mark.parametrize("event, status, argument", NEVER_COUNTED)
def test_records_never_counted(event, status, argument):
    record = trace.record(event, status, 200, PORT, 9, 100, argument,
                          known=True)
    assert drops.reason(record) is None
    assert counted([record]) == {}


def test_unknown_sa_and_port_15_count_nothing():
    assert counted([trace.record(0x01, 0x15, 0, PORT, 0, 48)]) == {}
    assert counted([trace.record(0x03, 0x07, 3, 15, known=True)]) == {}


def test_counter_wraps_at_2_32():
    counters = drops.DropCounters()
    counters.add(trace.count_record(0x10, 5, PORT, 1, 0xFFFFFFFF))
    counters.add(trace.count_record(0x10, 5, PORT, 1, 2))
    assert counters.value(5, drops.PAYLOADS_LOST) == 1


def test_host_addresses():
    assert drops.address(0, 0) == 0xC000
    assert drops.address(255, 15) == 0xFFFC
    assert drops.address(17, 24 % 16) == 0xC000 + 17 * 64 + 32


# ---------------------------------------------------------------------------
# One count per dropped object
# ---------------------------------------------------------------------------

def test_errored_forwarded_frame_counts_once():
    unit = encap_classifier()
    ip = packet(200)
    result = unit.classify(inner(ip), errored=True)
    assert (result.status, result.sa, result.passed, result.known,
            result.argument) == (0x01, 4, True, True, 1)
    lane = encap.EncapLane({4: encap.EncapSA(4, 0x104, 1, 2,
                                             tunnel=TUNNEL)})
    [drop] = lane.packet(4, result.packet, errored=True)
    records = [drops.classifier_record(TUNNEL, result, 214),
               drops.encap_drop_record(TUNNEL, drop)]
    assert counted(records) == {(4, drops.INNER_ERROR): 1}


def test_errored_frame_not_passed_counts_at_the_classifier():
    result = encap_classifier(enabled=False).classify(inner(packet(200)),
                                                      errored=True)
    assert (result.status, result.passed, result.known, result.argument) \
        == (0x01, False, True, 0)
    record = drops.classifier_record(TUNNEL, result, 214)
    assert counted([record]) == {(4, drops.INNER_ERROR): 1}


def test_classifier_disabled_encap_sa_is_known():
    result = encap_classifier(enabled=False).classify(inner(packet(200)))
    assert (result.status, result.known) == (0x05, True)
    record = drops.classifier_record(TUNNEL, result, 214)
    assert counted([record]) == {(4, drops.SA_DISABLED): 1}


def test_classifier_wrong_direction_and_no_rule_count_nothing():
    wrong = encap_classifier().classify(inner(frames.ipv4_packet(
        1, 0x0A090001, bytes(20))))
    assert (wrong.status, wrong.sa, wrong.known) == (0x05, 9, False)
    not_ip = encap_classifier().classify(inner(bytes(46), 0x0806))
    assert (not_ip.status, not_ip.known) == (0x02, False)
    records = [drops.classifier_record(TUNNEL, wrong, 54),
               drops.classifier_record(TUNNEL, not_ip, 60)]
    assert counted(records) == {}


def test_refusal_counts_once():
    lane = decap_lane()
    lane.upper_bound = 15
    outcome = lane.receive(outer(0x107, 10, 0, b""), refused=True)
    assert (outcome.status, outcome.known, outcome.moved) == (0x18, True,
                                                               (1, 6))
    records = [drops.decap_frame_record(TUNNEL, outcome, 558),
               trace.record(trace.EVENT_SLOTS_EXHAUSTED, 0, 7, PORT, 10,
                            known=True),
               drops.decap_count_record(TUNNEL, 7, trace.EVENT_WINDOW_MOVED,
                                        1, 6)]
    assert counted(records) == {(7, 24 % 16): 1, (7, 16 % 16): 6}
    assert lane.statistics(7).exhausted == 1
    assert lane.statistics(7).payloads_lost == 6


# ---------------------------------------------------------------------------
# Frames of no known SA
# ---------------------------------------------------------------------------

def test_cut_frame_counts_nothing():
    lane = decap_lane()
    outcome = lane.receive(outer(0x107, 1, 0, b"")[:40], errored=True)
    lane.take_alternative(outcome, trace.STATUS_OUTER_ERROR)
    assert (outcome.status, outcome.known) == (0x15, False)
    assert counted([drops.decap_frame_record(TUNNEL, outcome, 48)]) == {}
    assert lane.statistics(7).errored == 0


def test_non_esp_frame_counts_nothing():
    frame = bytearray(outer(0x107, 1, 0, b""))
    frame[23] = 17
    outcome = decap_lane().receive(bytes(frame))
    assert (outcome.status, outcome.known) == (0x16, False)
    assert counted([drops.decap_frame_record(TUNNEL, outcome, 558)]) == {}


def test_stale_spi_counts_nothing_and_disabled_sa_counts():
    lane = decap_lane()
    lane.rekey(7, DecapSA(7, 0x40000107, tunnel=TUNNEL))
    stale = lane.receive(outer(0x107, 1, 0, b""))
    assert (stale.status, stale.known) == (0x17, False)
    disabled = decap_lane(enabled=False).receive(outer(0x107, 1, 0, b""))
    assert (disabled.status, disabled.known) == (0x17, True)
    records = [drops.decap_frame_record(TUNNEL, stale, 558),
               drops.decap_frame_record(TUNNEL, disabled, 558)]
    assert counted(records) == {(7, drops.OUTER_SA_DISABLED % 16): 1}


def test_errored_frame_of_disabled_sa_counts_as_errored():
    lane = decap_lane(enabled=False)
    outcome = lane.receive(outer(0x107, 1, 0, b""), errored=True)
    lane.take_alternative(outcome, trace.STATUS_OUTER_ERROR)
    assert (outcome.status, outcome.known) == (0x15, True)
    assert lane.statistics(7).errored == 1


def test_sa_context_rekey_record_is_not_counted():
    sa_context = trace.record(trace.EVENT_REKEY_NEEDED, 0x06, 4, PORT,
                              0xFFFFFFFF)
    lane_record = drops.encap_stop_record(TUNNEL, 4)
    assert counted([sa_context, lane_record]) == {
        (4, drops.PAYLOAD_FREED_STOPPED): 1}


# ---------------------------------------------------------------------------
# Long outage
# ---------------------------------------------------------------------------

def test_jump_beyond_65536_counts_the_whole_count():
    lane = decap_lane()
    outcome = lane.receive(outer(0x107, 70010, 0, b""))
    assert outcome.status == 0x11 and outcome.moved == (1, 70006)
    record = drops.decap_count_record(TUNNEL, 7, trace.EVENT_WINDOW_MOVED, 1,
                                      70006)
    assert (record.length, record.argument) == (4470, 1)
    counters = drops.DropCounters()
    counters.add(record)
    assert counters.value(7, drops.PAYLOADS_LOST) == 70006
    assert lane.statistics(7).payloads_lost == 70006


# ---------------------------------------------------------------------------
# Encap link down
# ---------------------------------------------------------------------------

def test_link_down_discards_and_drops():
    lane = encap.EncapLane({4: encap.EncapSA(4, 0x104, 1, 2, tunnel=TUNNEL)})
    lane.packet(4, packet(100))
    close, discard = lane.link_down()
    assert (close.reason, close.sequence) == (trace.CLOSE_LINK_DOWN, 1)
    assert (discard.sa, discard.sequence, discard.length) == (4, 1, 100)
    [drop] = lane.packet(4, packet(60))
    assert drop.reason == trace.STATUS_LINK_DOWN
    records = [drops.encap_discard_record(TUNNEL, discard),
               drops.encap_drop_record(TUNNEL, drop)]
    assert records[0].to_hex()[8:] == "04070451000000010064" "0000"
    assert counted(records) == {(4, drops.PAYLOAD_DISCARDED): 1,
                                (4, drops.LINK_DOWN): 1}
    assert lane.frames() == []


# ---------------------------------------------------------------------------
# Drain drops
# ---------------------------------------------------------------------------

def drain(payloads, window=4):
    """Payloads as (sequence, block offset, data) of SA 7, in order."""
    lane = decap_lane(window)
    for sequence, block_offset, data in payloads:
        assert lane.receive(outer(0x107, sequence, block_offset,
                                  data)).status == 0x10
    state = lane.sa_state(7)
    return state, [(drop.status, drop.sequence, drop.length)
                   for drop in state.dropped_packets]


def test_length_matching_the_block_offset_is_sent():
    long = packet(600)
    short = packet(100, 0x22)
    state, dropped = drain([(1, 0, long[:DATA_SIZE]),
                            (2, 92, long[DATA_SIZE:] + short)])
    assert dropped == []
    assert state.packets == [long, short]


def test_overrun_against_the_block_offset_is_dropped():
    long = packet(600)
    short = packet(100, 0x22)
    state, dropped = drain([(1, 0, long[:DATA_SIZE]),
                            (2, 50, long[DATA_SIZE:DATA_SIZE + 50] + short)])
    assert dropped == [(0x1B, 1, 600)]
    assert state.packets == [short]
    assert state.statistics.malformed == 1


def test_early_end_against_the_block_offset_is_dropped():
    long = packet(600)
    short = packet(100, 0x22)
    state, dropped = drain([(1, 0, long[:DATA_SIZE]),
                            (2, 150, long[DATA_SIZE:] + bytes(58) + short)])
    assert dropped == [(0x1B, 1, 600)]
    assert state.packets == [short]


def test_block_offset_past_the_successor_resumes_one_payload_later():
    long = packet(600)
    short = packet(100, 0x22)
    state, dropped = drain([(1, 0, long[:DATA_SIZE]),
                            (2, 700, bytes([0x45]) * DATA_SIZE),
                            (3, 192, bytes(192) + short)])
    assert dropped == [(0x1B, 1, 600)]
    assert state.packets == [short]


def test_length_split_over_payloads_is_checked_once_read():
    first = packet(DATA_SIZE - 3, 0x33)
    long = packet(300)
    short = packet(100, 0x22)
    state, dropped = drain([(1, 0, first + long[:3]),
                            (2, 290, long[3:293] + short)])
    assert dropped == [(0x1B, 1, 300)]
    assert state.packets == [first, short]


def test_length_above_the_bound_drops_the_rest_of_the_payload():
    big = bytearray(packet(400))
    big[2:4] = (1600).to_bytes(2, "big")
    after = packet(100, 0x22)
    state, dropped = drain([(1, 0, bytes(big) + after),
                            (2, 0, after)])
    assert dropped == [(0x1C, 1, 1600)]
    assert state.packets == [after]


def test_ipv6_length_above_the_bound():
    ip = bytearray(frames.ipv6_packet(1, 2, bytes(60)))
    ip[4:6] = (1461).to_bytes(2, "big")
    state, dropped = drain([(1, 0, bytes(ip))])
    assert dropped == [(0x1C, 1, 1501)]


def test_malformed_starts():
    bad_version = bytes([0x55]) + bytes(99)
    short = bytearray(packet(100))
    short[2:4] = (10).to_bytes(2, "big")
    after = packet(100, 0x22)
    state, dropped = drain([(1, 0, bad_version), (2, 0, bytes(short)),
                            (3, 0, after)])
    assert dropped == [(0x1A, 1, 0), (0x1A, 2, 10)]
    assert state.packets == [after]
    assert state.statistics.malformed == 2


def test_drain_records_and_word_7():
    long = packet(600)
    big = bytearray(packet(400))
    big[2:4] = (1600).to_bytes(2, "big")
    state, _ = drain([(1, 0, long[:DATA_SIZE]),
                      (2, 50, bytes(50) + bytes(big))])
    records = [drops.decap_drop_record(TUNNEL, 7, drop)
               for drop in state.dropped_packets]
    assert [record.to_hex()[8:] for record in records] == [
        "151b07510000000102580000", "151c07510000000206400000"]
    counters = drops.DropCounters()
    counters.add_all(records)
    words = {word: 0 for word in range(3, 8)}
    words[7] = state.statistics.malformed << 32
    assert drops.sa_context_mismatches(counters, 7, words) == []
    words[7] += 1 << 32
    assert drops.sa_context_mismatches(counters, 7, words) == [
        (7, "high", 3, 2)]
