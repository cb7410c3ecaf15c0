# ---------------------------------------------------------------------------
# decap.py  Decap window, commit decisions and drain
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import trace
from .frames import (header_well_formed, inner_frame, ip_header_size,
                     ip_length_from_header, outer_data, parse_outer_header)

SLOTS = 16
HEAD_LIMIT = 1 << 32

# Drain length bounds
IPV4_SHORTEST = 20
IPV6_HEADER = 40
LONGEST_PACKET = 1500

STATISTIC_OF_STATUS = {
    trace.STATUS_LATE: "late",
    trace.STATUS_DUPLICATE: "duplicate",
    trace.STATUS_REPLAY: "replay",
    trace.STATUS_OUTER_ERROR: "errored",
    trace.STATUS_OUTER_MALFORMED: "malformed",
}


@dataclass
class DecapSA:
    decap = True

    index: int
    spi: int
    head: int = 1
    window: int = 15
    tunnel: int = 0
    enabled: bool = True


@dataclass
class Statistics:
    kept: int = 0
    sent: int = 0
    payloads_lost: int = 0
    late: int = 0
    duplicate: int = 0
    replay: int = 0
    exhausted: int = 0
    packets_lost: int = 0
    malformed: int = 0
    errored: int = 0

    def as_dict(self):
        return dict(self.__dict__)


@dataclass
class HeldPayload:
    sequence: int
    block_offset: int
    data: bytes


@dataclass
class Outcome:
    status: int
    sa: int = None
    sequence: int = None
    moved: tuple = None
    alternatives: tuple = ()
    violation: str = None
    known: bool = True

    def allows(self, status):
        return status == self.status or status in self.alternatives


@dataclass
class PartialPacket:
    start: int
    buffer: bytearray = field(default_factory=bytearray)
    length: int = None
    start_bytes: int = None


@dataclass
class PacketDrop:
    """Inner packet dropped by the drain (event 0x15)."""
    status: int
    sequence: int
    length: int = 0


class SAState:
    def __init__(self, entry, inner_destination_mac, inner_source_mac):
        self.entry = entry
        self.destination_mac = inner_destination_mac
        self.source_mac = inner_source_mac
        self.held = {}
        self.received = {}
        self.lost = set()
        self.cuts = set()
        self.cursor = entry.head
        self.head_after_frame = entry.head
        self.partial = None
        self.resync = True
        self.frames = []
        self.packets = []
        self.lost_packets = []
        self.dropped_packets = []
        self.moves = []
        self.gaps = []
        self.flushes = []
        self.freed = []
        self.statistics = Statistics()
        self.retired = []

    @property
    def head(self):
        return self.entry.head

    # -----------------------------------------------------------------------
    # Head movement
    # -----------------------------------------------------------------------

    def declare_lost(self, first, stop):
        declared = [sequence for sequence in range(first, stop)
                    if sequence not in self.held]
        self.lost.update(declared)
        self.statistics.payloads_lost += len(declared)
        return declared

    def advance(self):
        while self.entry.head in self.held and self.entry.head < HEAD_LIMIT:
            self.entry.head += 1
        self.drain()

    # -----------------------------------------------------------------------
    # Drain
    # -----------------------------------------------------------------------

    def _drop_packet(self, status, sequence, length):
        self.dropped_packets.append(PacketDrop(status, sequence, length))
        self.statistics.malformed += 1
        self.partial = None
        self.resync = True

    def _successor_mismatch(self, payload):
        """True when the packet that runs past the end of its start payload
        has a length that disagrees with the block offset of payload, the
        start's successor."""
        partial = self.partial
        if partial is None or partial.length is None \
                or payload.sequence != partial.start + 1:
            return False
        return partial.length - partial.start_bytes != payload.block_offset

    def _lose_partial(self):
        self.lost_packets.append((self.partial.start,
                                  self.partial.length or 0))
        self.statistics.packets_lost += 1
        self.partial = None
        self.resync = True

    def drain(self):
        while self.cursor < self.entry.head:
            sequence = self.cursor
            if sequence in self.lost:
                if self.partial is not None:
                    self._lose_partial()
                self.resync = True
                self.cursor += 1
                continue

            payload = self.held[sequence]
            data = payload.data
            position = 0
            if self._successor_mismatch(payload):
                self._drop_packet(trace.STATUS_LENGTH_MISMATCH,
                                  self.partial.start, self.partial.length)
            if self.resync:
                position = min(payload.block_offset, len(data))
                self.resync = payload.block_offset >= len(data)

            while position < len(data) and not self.resync:
                if self.partial is None:
                    version = data[position] >> 4
                    if version == 0:
                        position = len(data)
                        break
                    if version not in (4, 6):
                        self._drop_packet(trace.STATUS_START_MALFORMED,
                                          sequence, 0)
                        break
                    self.partial = PartialPacket(start=sequence)

                partial = self.partial
                if partial.length is None:
                    wanted = ip_header_size(partial.buffer[0] >> 4
                                            if partial.buffer
                                            else data[position] >> 4)
                    wanted -= len(partial.buffer)
                else:
                    wanted = partial.length - len(partial.buffer)
                take = min(wanted, len(data) - position)
                partial.buffer += data[position:position + take]
                position += take
                if sequence == partial.start:
                    partial.start_bytes = len(partial.buffer)

                if partial.length is None:
                    version = partial.buffer[0] >> 4
                    if len(partial.buffer) < ip_header_size(version):
                        continue
                    partial.length = ip_length_from_header(partial.buffer)
                    shortest = IPV4_SHORTEST if version == 4 else IPV6_HEADER
                    if partial.length < shortest:
                        self._drop_packet(trace.STATUS_START_MALFORMED,
                                          partial.start, partial.length)
                        break
                    if partial.length > LONGEST_PACKET:
                        self._drop_packet(trace.STATUS_LENGTH_ABOVE_BOUND,
                                          partial.start, partial.length)
                        break
                    # A length completed in the successor is checked there
                    if self._successor_mismatch(payload):
                        self._drop_packet(trace.STATUS_LENGTH_MISMATCH,
                                          partial.start, partial.length)
                        position = min(payload.block_offset, len(data))
                        self.resync = payload.block_offset >= len(data)
                        continue
                if len(partial.buffer) == partial.length:
                    packet = bytes(partial.buffer)
                    self.packets.append(packet)
                    self.frames.append(inner_frame(
                        self.destination_mac, self.source_mac, packet))
                    self.statistics.sent += 1
                    self.partial = None

            del self.held[sequence]
            self.freed.append(len(self.frames))
            if sequence in self.cuts and self.partial is not None:
                self._lose_partial()
            self.cursor += 1

    def waiting(self):
        """Held payload above the head, or the drain waits past the head."""
        if any(sequence >= self.entry.head for sequence in self.held):
            return True
        return self.partial is not None

    def held_lower_bound(self):
        """Slots that the drain cannot have freed yet."""
        count = sum(1 for sequence in self.held if sequence >= self.entry.head)
        if self.partial is not None:
            count += sum(1 for sequence in range(self.partial.start,
                                                 self.entry.head)
                         if sequence in self.received)
        return count


class DecapLane:
    def __init__(self, tunnel, sas, inner_source_mac=0,
                 inner_destination_mac=0):
        self.tunnel = tunnel
        self.sas = sas
        self.inner_source_mac = inner_source_mac
        self.inner_destination_mac = inner_destination_mac
        self.state = {}
        self.statuses = []
        self.kept_total = 0
        self.upper_bound = None

    def sa_state(self, index):
        if index not in self.state:
            self.state[index] = SAState(self.sas[index],
                                        self.inner_destination_mac,
                                        self.inner_source_mac)
        return self.state[index]

    def held_lower_bound(self):
        return sum(state.held_lower_bound() for state in self.state.values())

    def rekey(self, index, entry):
        """New entry written by the host after the SA quiesced. The window
        starts afresh, the SA counters restart from the values written, and
        the rebuilt frames, losses and window events carry on."""
        old = self.sa_state(index)
        self.sas[index] = entry
        state = SAState(entry, self.inner_destination_mac,
                        self.inner_source_mac)
        for name in ("frames", "packets", "lost_packets", "moves", "gaps",
                     "flushes", "freed"):
            setattr(state, name, getattr(old, name))
        state.retired = old.retired + [old.statistics]
        self.state[index] = state
        return state

    # -----------------------------------------------------------------------
    # Header tests
    # -----------------------------------------------------------------------

    def header(self, frame):
        fields = parse_outer_header(frame)
        if fields is None or not header_well_formed(fields):
            return Outcome(trace.STATUS_OUTER_MALFORMED, known=False)
        index = fields.spi & 0xFF
        entry = self.sas.get(index)
        # The SA is known once the whole SPI, the tunnel and the direction
        # match, whether or not it is enabled
        known = (entry is not None and entry.tunnel == self.tunnel
                 and entry.spi == fields.spi)
        if not known or not entry.enabled:
            return Outcome(trace.STATUS_SA_MISMATCH, sa=index, known=known)
        if fields.subtype != 0:
            self.sa_state(index).statistics.malformed += 1
            return Outcome(trace.STATUS_OUTER_MALFORMED, sa=index)
        if fields.sequence == 0:
            return Outcome(trace.STATUS_SEQUENCE_ZERO, sa=index, sequence=0)
        # The header sees the head no later than the end of the previous
        # frame, because timed decisions may move it during the arrival.
        state = self.state.get(index)
        head = entry.head if state is None else state.head_after_frame
        if fields.sequence < head:
            return Outcome(trace.STATUS_REPLAY, sa=index,
                           sequence=fields.sequence)
        return None

    # -----------------------------------------------------------------------
    # Arrival and commit
    # -----------------------------------------------------------------------

    def receive(self, frame, errored=False, refused=False):
        """One outer frame, in arrival order. refused applies a slot
        exhaustion refusal taken from the trace."""
        outcome = self._receive(frame, errored, refused)
        self.statuses.append(outcome)
        for state in self.state.values():
            state.head_after_frame = state.entry.head
        return outcome

    def _receive(self, frame, errored, refused):
        dropped = self.header(frame)
        if dropped is not None:
            if dropped.status == trace.STATUS_REPLAY:
                self.sa_state(dropped.sa).statistics.replay += 1
            if errored:
                dropped.alternatives = (trace.STATUS_OUTER_ERROR,)
            return dropped

        fields = parse_outer_header(frame)
        index = fields.spi & 0xFF
        state = self.sa_state(index)
        sequence = fields.sequence
        if errored:
            state.statistics.errored += 1
            return Outcome(trace.STATUS_OUTER_ERROR, sa=index,
                           sequence=sequence)
        data = outer_data(frame)
        if data is None:
            state.statistics.malformed += 1
            return Outcome(trace.STATUS_OUTER_MALFORMED, sa=index,
                           sequence=sequence)
        outcome = self.commit(state, sequence, fields.block_offset, data,
                              refused)

        # The header was tested up to a frame time before the commit, so a
        # head moved by a timed decision in between can make it a replay.
        if (outcome.status == trace.STATUS_LATE
                and sequence >= state.head_after_frame):
            outcome.alternatives = (trace.STATUS_REPLAY,)
        return outcome

    def take_alternative(self, outcome, status):
        """Follow the trace where the model allows two statuses."""
        if status == outcome.status or status not in outcome.alternatives:
            return
        if outcome.known and outcome.sa in self.sas:
            statistics = self.sa_state(outcome.sa).statistics
            for code, change in ((outcome.status, -1), (status, 1)):
                name = STATISTIC_OF_STATUS.get(code)
                if name is not None:
                    setattr(statistics, name,
                            getattr(statistics, name) + change)
        outcome.alternatives = (outcome.status,)
        outcome.status = status

    def commit(self, state, sequence, block_offset, data, refused=False):
        index = state.entry.index
        head = state.entry.head
        window = state.entry.window
        if sequence < head:
            state.statistics.late += 1
            return Outcome(trace.STATUS_LATE, sa=index, sequence=sequence)
        if sequence in state.held:
            state.statistics.duplicate += 1
            return Outcome(trace.STATUS_DUPLICATE, sa=index, sequence=sequence)
        if refused:
            if not self.refusal_allowed(self.upper_bound):
                return Outcome(trace.STATUS_EXHAUSTED, sa=index,
                               sequence=sequence,
                               violation="refused with fewer than 15 slots "
                                         "held")
            state.statistics.exhausted += 1
            moved = self.refusal_moves(state, sequence)
            return Outcome(trace.STATUS_EXHAUSTED, sa=index, sequence=sequence,
                           moved=moved)
        violation = None
        if self.refusal_required():
            violation = "kept with 15 slots held"

        payload = HeldPayload(sequence, block_offset, data)
        state.held[sequence] = payload
        state.received[sequence] = payload
        state.statistics.kept += 1
        self.kept_total += 1

        if sequence < head + window:
            state.advance()
            return Outcome(trace.STATUS_KEPT, sa=index, sequence=sequence,
                           violation=violation)

        new_head = sequence - window + 1
        declared = state.declare_lost(head, new_head)
        state.entry.head = new_head
        moved = (head, len(declared))
        if declared:
            state.moves.append((declared[0], len(declared)))
        state.advance()
        return Outcome(trace.STATUS_KEPT_BEYOND, sa=index, sequence=sequence,
                       moved=moved, violation=violation)

    def refusal_moves(self, state, sequence):
        """Window change of a refused payload. Beyond the window it moves
        the window as a keep would, and once the head reaches it the refused
        payload is declared lost, so the SA never waits for a payload that
        the lane has discarded."""
        head = state.entry.head
        declared = []
        if sequence >= head + state.entry.window:
            declared += state.declare_lost(head, sequence - state.entry.window
                                           + 1)
            state.entry.head = sequence - state.entry.window + 1
        while state.entry.head in state.held:
            state.entry.head += 1
        if state.entry.head == sequence:
            declared += state.declare_lost(sequence, sequence + 1)
            state.entry.head = sequence + 1
        state.advance()
        if not declared:
            return None
        state.moves.append((declared[0], len(declared)))
        return (head, len(declared))

    # -----------------------------------------------------------------------
    # Timed decisions
    # -----------------------------------------------------------------------

    def refusal_allowed(self, upper_bound=None):
        """A refusal needs 15 held slots. Without drain timing only the
        lower bound is known, so upper_bound may widen it."""
        held = self.held_lower_bound() if upper_bound is None else upper_bound
        return held >= SLOTS - 1

    def refusal_required(self):
        return self.held_lower_bound() >= SLOTS - 1

    def gap(self, index, first, count):
        """Gap timer declaration. Returns None when allowed, else why not."""
        state = self.sa_state(index)
        head = state.entry.head
        if head >= HEAD_LIMIT and state.partial is None:
            return "head is past the last sequence number"
        if not state.waiting():
            return "SA %d has nothing waiting at head 0x%x" % (index, head)
        # A packet that runs on past payload 0xFFFFFFFF waits for head
        # 0x100000000, which the timer declares lost like any other head,
        # with the record's 32-bit sequence field reading 0.
        above = [sequence for sequence in state.held if sequence > head]
        stop = min(above) if above else head + 1
        if first != head % HEAD_LIMIT or count != stop - head:
            return ("SA %d gap expected seq 0x%x count %d" %
                    (index, head, stop - head))
        state.declare_lost(head, stop)
        state.entry.head = stop
        state.gaps.append((first, count))
        state.advance()
        return None

    def flush(self, index):
        """Window flush on link loss or disable. Returns (new head, count)
        or None when the SA holds nothing."""
        state = self.sa_state(index)
        if not state.held and state.partial is None:
            return None
        head = state.entry.head
        highest = max(state.held) if state.held else head - 1
        declared = state.declare_lost(head, highest + 1)
        state.entry.head = max(head, highest + 1)
        state.cuts.add(highest)
        state.advance()
        if state.partial is not None and state.cursor > highest:
            state._lose_partial()
        state.flushes.append((state.entry.head, len(declared)))
        return state.entry.head, len(declared)

    # -----------------------------------------------------------------------
    # Results
    # -----------------------------------------------------------------------

    def frames(self, index):
        return self.sa_state(index).frames

    def statistics(self, index):
        return self.sa_state(index).statistics
