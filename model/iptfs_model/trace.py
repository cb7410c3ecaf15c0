# ---------------------------------------------------------------------------
# trace.py  Trace record fields, event and status codes
# ---------------------------------------------------------------------------

from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Event types
# ---------------------------------------------------------------------------

EVENT_FRAME_RECEIVED = 0x01
EVENT_PAYLOAD_CLOSED = 0x02
EVENT_PACKET_DROPPED = 0x03
EVENT_PAYLOAD_DISCARDED = 0x04
EVENT_GAP_DECLARED = 0x10
EVENT_WINDOW_MOVED = 0x11
EVENT_SLOTS_EXHAUSTED = 0x12
EVENT_WINDOW_FLUSHED = 0x13
EVENT_PACKET_LOST = 0x14
EVENT_DECAP_PACKET_DROPPED = 0x15
EVENT_REKEY_NEEDED = 0x20
EVENT_SA_QUIESCED = 0x21
EVENT_RECORDS_LOST = 0x3F

# ---------------------------------------------------------------------------
# Status and reason codes
# ---------------------------------------------------------------------------

STATUS_FORWARDED = 0x00
STATUS_INNER_ERROR = 0x01
STATUS_NOT_IP = 0x02
STATUS_MALFORMED = 0x03
STATUS_NO_RULE = 0x04
STATUS_SA_DISABLED = 0x05
STATUS_SA_STOPPED = 0x06
STATUS_LINK_DOWN = 0x07
STATUS_KEPT = 0x10
STATUS_KEPT_BEYOND = 0x11
STATUS_LATE = 0x12
STATUS_DUPLICATE = 0x13
STATUS_REPLAY = 0x14
STATUS_OUTER_ERROR = 0x15
STATUS_OUTER_MALFORMED = 0x16
STATUS_SA_MISMATCH = 0x17
STATUS_EXHAUSTED = 0x18
STATUS_SEQUENCE_ZERO = 0x19
STATUS_START_MALFORMED = 0x1A
STATUS_LENGTH_MISMATCH = 0x1B
STATUS_LENGTH_ABOVE_BOUND = 0x1C

CLOSE_FULL = 0x20
CLOSE_IDLE = 0x21
CLOSE_EVICTED = 0x22
CLOSE_FLUSH = 0x23
CLOSE_LINK_DOWN = 0x24
CLOSE_DISABLE = 0x25
CLOSE_ROLLBACK = 0x26
CLOSE_AGE = 0x27

TIMED_CLOSES = (CLOSE_IDLE, CLOSE_FLUSH, CLOSE_LINK_DOWN, CLOSE_DISABLE,
                CLOSE_AGE)

PORT_NONE = 15

# Events whose count runs past 16 bits keep count bits 31:16 in the argument
COUNT_EVENTS = (EVENT_GAP_DECLARED, EVENT_WINDOW_MOVED, EVENT_WINDOW_FLUSHED)


def split_count(count):
    """Length and argument fields of a 32-bit count."""
    count &= 0xFFFFFFFF
    return count & 0xFFFF, count >> 16


@dataclass
class Record:
    timestamp: int
    event: int
    status: int
    sa: int
    port: int
    sequence: int
    length: int
    argument: int
    known: bool = False

    @property
    def count(self):
        """32-bit count of a gap, window-moved or flush record."""
        return self.length | self.argument << 16

    @classmethod
    def from_int(cls, value):
        return cls(timestamp=(value >> 96) & 0xFFFFFFFF,
                   event=(value >> 88) & 0xFF,
                   status=(value >> 80) & 0xFF,
                   sa=(value >> 72) & 0xFF,
                   port=(value >> 68) & 0xF,
                   sequence=(value >> 32) & 0xFFFFFFFF,
                   length=(value >> 16) & 0xFFFF,
                   argument=value & 0xFFFF,
                   known=bool((value >> 64) & 1))

    @classmethod
    def from_hex(cls, text):
        text = text.strip()
        if len(text) != 32:
            raise ValueError("trace record needs 32 hex digits: %r" % text)
        return cls.from_int(int(text, 16))

    def to_int(self):
        return ((self.timestamp & 0xFFFFFFFF) << 96
                | (self.event & 0xFF) << 88
                | (self.status & 0xFF) << 80
                | (self.sa & 0xFF) << 72
                | (self.port & 0xF) << 68
                | int(bool(self.known)) << 64
                | (self.sequence & 0xFFFFFFFF) << 32
                | (self.length & 0xFFFF) << 16
                | (self.argument & 0xFFFF))

    def to_hex(self):
        return "%032x" % self.to_int()

    def describe(self):
        return ("t=%d event=0x%02x status=0x%02x sa=%d port=%d seq=0x%x "
                "length=%d argument=%d" % (
                    self.timestamp, self.event, self.status, self.sa,
                    self.port, self.sequence, self.length, self.argument))


def record(event, status=0, sa=0, port=PORT_NONE, sequence=0, length=0,
           argument=0, timestamp=0, known=False):
    return Record(timestamp, event, status, sa, port, sequence, length,
                  argument, known)


def count_record(event, sa, port, sequence, count, timestamp=0):
    """Gap, window-moved or flush record of a decap SA with its count
    split over the length and argument fields."""
    length, argument = split_count(count)
    return Record(timestamp, event, 0, sa, port, sequence, length, argument,
                  True)
