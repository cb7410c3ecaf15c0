# ---------------------------------------------------------------------------
# drops.py  Per-SA drop-reason counters and their record table
# ---------------------------------------------------------------------------

from . import trace

SAS = 256
REASONS_PER_SA = 16
DECAP_BASE = 16
COUNTER_MASK = 0xFFFFFFFF

# ---------------------------------------------------------------------------
# Reason indexes
# ---------------------------------------------------------------------------

INNER_ERROR = 0
SA_DISABLED = 1
SA_STOPPED = 2
LINK_DOWN = 3
PAYLOAD_DISCARDED = 4
PAYLOAD_FREED_STOPPED = 5
PAYLOADS_LOST = 16
PACKET_LOST = 17
PAYLOAD_LATE = 18
PAYLOAD_DUPLICATE = 19
PAYLOAD_REPLAY = 20
OUTER_ERROR = 21
OUTER_MALFORMED = 22
OUTER_SA_DISABLED = 23
PAYLOAD_REFUSED = 24
SEQUENCE_ZERO = 25
START_MALFORMED = 26
LENGTH_MISMATCH = 27
LENGTH_ABOVE_BOUND = 28

# (event, status) to reason index. Event 0x01 with status 0x01 is taken
# only when argument bit 0 is clear, which reason() tests.
REASON_OF_RECORD = {
    (trace.EVENT_PACKET_DROPPED, trace.STATUS_INNER_ERROR): INNER_ERROR,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_INNER_ERROR): INNER_ERROR,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_SA_DISABLED): SA_DISABLED,
    (trace.EVENT_PACKET_DROPPED, trace.STATUS_SA_DISABLED): SA_DISABLED,
    (trace.EVENT_PACKET_DROPPED, trace.STATUS_SA_STOPPED): SA_STOPPED,
    (trace.EVENT_PACKET_DROPPED, trace.STATUS_LINK_DOWN): LINK_DOWN,
    (trace.EVENT_PAYLOAD_DISCARDED, trace.STATUS_LINK_DOWN):
        PAYLOAD_DISCARDED,
    (trace.EVENT_REKEY_NEEDED, trace.STATUS_SA_STOPPED):
        PAYLOAD_FREED_STOPPED,
    (trace.EVENT_GAP_DECLARED, 0): PAYLOADS_LOST,
    (trace.EVENT_WINDOW_MOVED, 0): PAYLOADS_LOST,
    (trace.EVENT_WINDOW_FLUSHED, 0): PAYLOADS_LOST,
    (trace.EVENT_PACKET_LOST, 0): PACKET_LOST,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_LATE): PAYLOAD_LATE,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_DUPLICATE): PAYLOAD_DUPLICATE,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_REPLAY): PAYLOAD_REPLAY,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_OUTER_ERROR): OUTER_ERROR,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_OUTER_MALFORMED):
        OUTER_MALFORMED,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_SA_MISMATCH): OUTER_SA_DISABLED,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_EXHAUSTED): PAYLOAD_REFUSED,
    (trace.EVENT_FRAME_RECEIVED, trace.STATUS_SEQUENCE_ZERO): SEQUENCE_ZERO,
    (trace.EVENT_DECAP_PACKET_DROPPED, trace.STATUS_START_MALFORMED):
        START_MALFORMED,
    (trace.EVENT_DECAP_PACKET_DROPPED, trace.STATUS_LENGTH_MISMATCH):
        LENGTH_MISMATCH,
    (trace.EVENT_DECAP_PACKET_DROPPED, trace.STATUS_LENGTH_ABOVE_BOUND):
        LENGTH_ABOVE_BOUND,
}


def reason(record):
    """Reason index that a record counts at, or None."""
    if not record.known or record.port == trace.PORT_NONE:
        return None
    if (record.event == trace.EVENT_FRAME_RECEIVED
            and record.status == trace.STATUS_INNER_ERROR
            and record.argument & 1):
        return None
    return REASON_OF_RECORD.get((record.event, record.status))


def amount(record):
    """What a counted record adds: its 32-bit count or one."""
    if record.event in trace.COUNT_EVENTS:
        return record.count
    return 1


# ---------------------------------------------------------------------------
# Counters
# ---------------------------------------------------------------------------

class DropCounters:
    """Counters of every SA as the host reads them. A record of a decap
    reason adds to slot r - 16 of its SA, so each SA has 16 slots."""

    def __init__(self):
        self.values = {}

    def add(self, record):
        index = reason(record)
        if index is None:
            return None
        key = (record.sa, index % REASONS_PER_SA)
        self.values[key] = (self.values.get(key, 0) + amount(record)) \
            & COUNTER_MASK
        return index

    def add_all(self, records):
        for record in records:
            self.add(record)

    def slot(self, sa, slot):
        return self.values.get((sa, slot), 0)

    def value(self, sa, index):
        return self.slot(sa, index % REASONS_PER_SA)

    def clear_sa(self, sa):
        for slot in range(REASONS_PER_SA):
            self.values.pop((sa, slot), None)

    def nonzero(self):
        return {key: value for key, value in sorted(self.values.items())
                if value}


def address(sa, slot):
    """Register address of counter slot of SA sa."""
    return 0xC000 + 64 * sa + 4 * slot


# ---------------------------------------------------------------------------
# SA context equalities
# ---------------------------------------------------------------------------

# (word, half, reason indexes) of a decap SA: the half equals the sum of
# the counters, modulo 2^32. Encap SAs have no such half.
DECAP_EQUALITIES = (
    (4, "high", (PAYLOADS_LOST,)),
    (4, "low", (PAYLOAD_LATE,)),
    (5, "high", (PAYLOAD_DUPLICATE,)),
    (5, "low", (PAYLOAD_REPLAY,)),
    (6, "high", (PAYLOAD_REFUSED,)),
    (6, "low", (PACKET_LOST,)),
    (7, "high", (OUTER_MALFORMED, START_MALFORMED, LENGTH_MISMATCH,
                 LENGTH_ABOVE_BOUND)),
    (7, "low", (OUTER_ERROR,)),
)


def sa_context_mismatches(counters, sa, words):
    """Halves of SA context words 3 to 7 of a decap SA that disagree with
    the counters. words maps a word index to its 64-bit value."""
    mismatches = []
    for word, half, indexes in DECAP_EQUALITIES:
        value = words[word]
        value = value >> 32 if half == "high" else value & COUNTER_MASK
        expected = sum(counters.value(sa, index) for index in indexes) \
            & COUNTER_MASK
        if value != expected:
            mismatches.append((word, half, value, expected))
    return mismatches


# ---------------------------------------------------------------------------
# Records predicted from model results
# ---------------------------------------------------------------------------

def classifier_record(tunnel, classified, frame_length):
    return trace.record(trace.EVENT_FRAME_RECEIVED, classified.status,
                        classified.sa or 0, tunnel, 0, frame_length,
                        classified.argument, known=classified.known)


def encap_drop_record(tunnel, drop):
    return trace.record(trace.EVENT_PACKET_DROPPED, drop.reason, drop.sa,
                        tunnel + 4, 0, drop.length, known=True)


def encap_discard_record(tunnel, discard):
    return trace.record(trace.EVENT_PAYLOAD_DISCARDED, trace.STATUS_LINK_DOWN,
                        discard.sa, tunnel + 4, discard.sequence,
                        discard.length, discard.buffer or 0, known=True)


def encap_stop_record(tunnel, sa):
    """Rekey record of a payload freed because its SA is stopped. The SA
    context's own rekey record has bit 64 clear and is never counted."""
    return trace.record(trace.EVENT_REKEY_NEEDED, trace.STATUS_SA_STOPPED, sa,
                        tunnel + 4, 0xFFFFFFFF, known=True)


def decap_frame_record(tunnel, outcome, frame_length):
    return trace.record(trace.EVENT_FRAME_RECEIVED, outcome.status,
                        outcome.sa or 0, tunnel + 4, outcome.sequence or 0,
                        frame_length, known=outcome.known)


def decap_drop_record(tunnel, sa, drop):
    return trace.record(trace.EVENT_DECAP_PACKET_DROPPED, drop.status, sa,
                        tunnel + 4, drop.sequence, drop.length, known=True)


def decap_lost_record(tunnel, sa, start, length):
    return trace.record(trace.EVENT_PACKET_LOST, 0, sa, tunnel + 4, start,
                        length, known=True)


def decap_count_record(tunnel, sa, event, sequence, count):
    return trace.count_record(event, sa, tunnel + 4, sequence, count)
