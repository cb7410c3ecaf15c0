# ---------------------------------------------------------------------------
# encap.py  Encap lane packing, closes and sequence numbers
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import trace
from .frames import outer_frame

MAXIMUM_OPEN = 8
SEQUENCE_LAST = 0xFFFFFFFF
BUFFERS = 18

# Age limit against the far end's gap timer, in core cycles
IDLE_CYCLES_RESET = 50000
AGE_CYCLES_RESET = 60000
AGE_SCAN_CYCLES = 8
LONGEST_PACKET_CYCLES = 616
WIRE_CYCLES_LARGEST = 848
OWN_FRAME_CYCLES = 1000


@dataclass
class EncapSA:
    index: int
    spi: int
    source_ip: int
    destination_ip: int
    payload_size: int = 2048
    next_sequence: int = 1
    stopped: bool = False
    tunnel: int = 0
    enabled: bool = True


@dataclass
class Packet:
    """A packet passed to the lane. An aborted frame passes only the bytes
    that arrived, so length keeps the IP length of its header."""
    sa: int
    data: bytes
    errored: bool = False
    optional: bool = False
    length: int = None

    def ip_length(self):
        return len(self.data) if self.length is None else self.length


@dataclass
class Close:
    sa: int
    reason: int
    length: int
    block_offset: int
    data: bytes
    sequence: int = None
    frame: bytes = None
    dropped: bool = False
    timestamp: int = None

    def describe(self):
        if self.dropped:
            return "sa %d reason 0x%02x length %d freed (SA stopped)" % (
                self.sa, self.reason, self.length)
        return "sa %d reason 0x%02x length %d seq 0x%x" % (
            self.sa, self.reason, self.length, self.sequence)


@dataclass
class PacketDrop:
    sa: int
    reason: int
    length: int
    dropped: bool = False

    def describe(self):
        return "sa %d packet of %d bytes dropped, reason 0x%02x" % (
            self.sa, self.length, self.reason)


@dataclass
class PayloadDiscard:
    """Closed payload freed unsent while the outer link is down (event
    0x04, status 0x07)."""
    sa: int
    sequence: int
    length: int
    buffer: int = None

    def describe(self):
        return "sa %d payload seq 0x%x of %d bytes discarded" % (
            self.sa, self.sequence, self.length)


@dataclass
class Payload:
    sa: int
    data_size: int
    block_offset: int
    data: bytearray = field(default_factory=bytearray)
    stamp: int = 0
    opened: int = None
    written: int = None

    def room(self):
        return self.data_size - len(self.data)


class EncapLane:
    def __init__(self, sas, outer_source_mac=0, outer_destination_mac=0):
        self.sas = sas
        self.outer_source_mac = outer_source_mac
        self.outer_destination_mac = outer_destination_mac
        self.open = {}
        self.clock = 0
        self.closes = []
        self.rekeys = []
        self.drops = []
        self.discards = []
        self.packets_packed = {}
        self.link_up = True

    # -----------------------------------------------------------------------
    # Queries
    # -----------------------------------------------------------------------

    def open_length(self, sa):
        payload = self.open.get(sa)
        return None if payload is None else len(payload.data)

    def frames(self):
        return [close.frame for close in self.closes if not close.dropped]

    # -----------------------------------------------------------------------
    # Close and sequence fetch
    # -----------------------------------------------------------------------

    def _close(self, payload, reason, length=None):
        entry = self.sas[payload.sa]
        if length is None:
            length = len(payload.data)
        data = bytes(payload.data[:length])
        data += bytes(payload.data_size - len(data))
        close = Close(sa=payload.sa, reason=reason, length=length,
                      block_offset=payload.block_offset, data=data)

        # Event 0x20 comes once from the SA context when the SA stops, and
        # once from the lane for every payload later freed unsent.
        if entry.stopped:
            close.dropped = True
            self.rekeys.append(payload.sa)
        else:
            close.sequence = entry.next_sequence
            if entry.next_sequence == SEQUENCE_LAST:
                entry.stopped = True
                self.rekeys.append(payload.sa)
            else:
                entry.next_sequence += 1
            close.frame = outer_frame(
                self.outer_destination_mac, self.outer_source_mac,
                entry.source_ip, entry.destination_ip, entry.spi,
                close.sequence, payload.block_offset, data)

        self.closes.append(close)
        return close

    def close(self, sa, reason):
        """Timed close (idle, age, flush, link down, disable) of the open
        payload."""
        payload = self.open.pop(sa)
        return self._close(payload, reason)

    def discard(self, close, buffer=None):
        """A closed payload freed unsent because the outer link is down.
        Which closed payloads are still queued at that moment is a matter
        of timing, so the caller names them."""
        if close.dropped or close.sequence is None:
            raise ValueError("only a payload that took a sequence number "
                             "can be discarded: %s" % close.describe())
        close.dropped = True
        discard = PayloadDiscard(close.sa, close.sequence, close.length,
                                 buffer)
        self.discards.append(discard)
        return discard

    def link_down(self):
        """Outer link lost: every open payload closes (reason 0x24) and is
        discarded, and later packets drop with status 0x07."""
        self.link_up = False
        results = []
        for sa in sorted(self.open):
            close = self.close(sa, trace.CLOSE_LINK_DOWN)
            results.append(close)
            if not close.dropped:
                results.append(self.discard(close))
        return results

    def due(self, sa, now, idle_cycles, age_cycles):
        """Reason for which the open payload of sa is due to close at core
        cycle now, or None. Idle wins when both limits have passed, and a
        limit of 0 is off."""
        payload = self.open[sa]
        if idle_cycles and now - payload.written >= idle_cycles:
            return trace.CLOSE_IDLE
        if age_cycles and now - payload.opened >= age_cycles:
            return trace.CLOSE_AGE
        return None

    def expire(self, now, idle_cycles=IDLE_CYCLES_RESET,
               age_cycles=AGE_CYCLES_RESET):
        """Close every open payload that is due at core cycle now, idle
        closes ahead of age closes. Packets must have been given their
        times."""
        reasons = {sa: self.due(sa, now, idle_cycles, age_cycles)
                   for sa in self.open}
        closes = []
        for reason in (trace.CLOSE_IDLE, trace.CLOSE_AGE):
            for sa in sorted(sa for sa in reasons if reasons[sa] == reason):
                closes.append(self.close(sa, reason))
        return closes

    # -----------------------------------------------------------------------
    # Packing
    # -----------------------------------------------------------------------

    def _open(self, sa, block_offset, now=None):
        size = self.sas[sa].payload_size
        payload = Payload(sa=sa, data_size=size - 4, block_offset=block_offset,
                          opened=now, written=now)
        self.open[sa] = payload
        return payload

    def packet(self, sa, data, errored=False, length=None, now=None):
        """Pack one packet and return the closes or the drop it causes, in
        order. length is the IP length of an aborted packet whose data is
        cut short. now, in core cycles, times the payloads for expire(). A
        payload opened for the continuation of a split is as old as the
        packet that split."""
        if length is None:
            length = len(data)
        closes = []
        self.clock += 1

        if not self.link_up:
            drop = PacketDrop(sa, trace.STATUS_LINK_DOWN, length)
            self.drops.append(drop)
            return [drop]

        # A stopped SA is seen in word 2 when a payload would be opened, and
        # the packet is then dropped before any eviction.
        payload = self.open.get(sa)
        if payload is None and self.sas[sa].stopped:
            drop = PacketDrop(sa, trace.STATUS_SA_STOPPED, length)
            self.drops.append(drop)
            return [drop]
        if payload is None:
            if len(self.open) >= MAXIMUM_OPEN:
                victim = min(self.open.values(), key=lambda entry: entry.stamp)
                del self.open[victim.sa]
                closes.append(self._close(victim, trace.CLOSE_EVICTED))
            payload = self._open(sa, 0, now)

        start = len(payload.data)
        chain = [payload]
        remaining = bytes(data)
        while True:
            take = min(payload.room(), len(remaining))
            payload.data += remaining[:take]
            remaining = remaining[take:]
            if not remaining:
                break
            del self.open[sa]
            payload = self._open(sa, len(remaining), now)
            chain.append(payload)
        payload.stamp = self.clock
        payload.written = now

        # Rollback
        if errored:
            drop = PacketDrop(sa, trace.STATUS_INNER_ERROR, length)
            self.drops.append(drop)
            closes.append(drop)
            first = chain[0]
            if len(chain) == 1:
                del first.data[start:]
            else:
                self.open.pop(sa, None)
                closes.append(self._close(first, trace.CLOSE_ROLLBACK, start))
            return closes

        # Full payloads close once the packet has ended
        self.packets_packed[sa] = self.packets_packed.get(sa, 0) + 1
        for full in chain[:-1]:
            closes.append(self._close(full, trace.CLOSE_FULL))
        if payload.room() == 0:
            del self.open[sa]
            closes.append(self._close(payload, trace.CLOSE_FULL))
        return closes


def far_end_wait(age_cycles, reorder_cycles=0):
    """Longest time, in core cycles, from the start of the far end's gap
    timer to the arrival of a payload that a split packet runs into, with
    the payload closed on its age. The timer starts no earlier than the
    opening of that payload. The payload then waits for its close, for
    every other buffer of the lane sent ahead of it at the largest payload
    size, for its own frame and for the channel's reorder."""
    close = age_cycles + AGE_SCAN_CYCLES + LONGEST_PACKET_CYCLES
    queue = (BUFFERS - 1) * WIRE_CYCLES_LARGEST
    return close + queue + OWN_FRAME_CYCLES + reorder_cycles


def largest_age_cycles(gap_cycles, reorder_cycles=0):
    """Largest age limit whose payloads always reach the far end within its
    gap timer."""
    return gap_cycles - far_end_wait(0, reorder_cycles) - 1


# ---------------------------------------------------------------------------
# Replay against the lane's trace records
# ---------------------------------------------------------------------------

def _matches(close, record):
    if isinstance(close, PacketDrop):
        return (record.event == trace.EVENT_PACKET_DROPPED
                and record.sa == close.sa and record.status == close.reason
                and record.length == close.length)
    if record.event != trace.EVENT_PAYLOAD_CLOSED:
        return False
    if close.sa != record.sa or close.reason != record.status:
        return False
    if close.length != record.length:
        return False
    if close.dropped:
        return True
    return close.sequence == record.sequence


class ReplayError(Exception):
    pass


TIMED_DROPS = (trace.STATUS_LINK_DOWN, trace.STATUS_SA_DISABLED)


def replay(lane, packets, records, rekeys=None, open_end=False):
    """Run the packets through the lane, placing the timed closes and drops
    where the lane's records put them.

    records are the lane's payload-closed, packet-dropped and SA-quiesced
    records in trace order. Close records follow the close order and drop
    records the packet order, but a drop record may overtake the records of
    closes queued before it, so the two are matched as separate streams.
    A packet marked optional (an aborted frame that may or may not have
    reached the lane) is packed only when the next drop record is its
    rollback. rekeys maps an SA to the list of entries that replace it at
    each quiesce. With open_end the records end at a core reset, which
    discards the lane's payloads and the records not yet stored, so model
    events left over at the end are not an error. Returns the list of
    packets dropped by timed drops. Raises ReplayError at the first record
    that the model cannot place."""
    rekeys = {sa: list(entries) for sa, entries in (rekeys or {}).items()}
    drop_records = [record for record in records
                    if record.event == trace.EVENT_PACKET_DROPPED]
    closes = []
    drops = []
    dropped = []
    state = dict(index=0, drops_matched=0)

    def passed(packet):
        if not packet.optional:
            return True
        ahead = state["drops_matched"] + len(drops)
        if ahead >= len(drop_records):
            return False
        record = drop_records[ahead]
        return (record.sa == packet.sa and record.length == packet.ip_length()
                and record.status in (trace.STATUS_INNER_ERROR,
                                      trace.STATUS_SA_STOPPED))

    def step():
        packet = packets[state["index"]]
        state["index"] += 1
        if not passed(packet):
            return
        for event in lane.packet(packet.sa, packet.data, packet.errored,
                                 packet.ip_length()):
            if isinstance(event, PacketDrop):
                drops.append(event)
            else:
                closes.append(event)

    def more(where):
        if state["index"] >= len(packets):
            raise ReplayError("%s: not allowed after the last packet" % where)
        step()

    for position, record in enumerate(records):
        where = "record %d (%s)" % (position, record.describe())

        if record.event == trace.EVENT_SA_QUIESCED:
            if rekeys.get(record.sa):
                lane.sas[record.sa] = rekeys[record.sa].pop(0)
            continue

        if record.event == trace.EVENT_PAYLOAD_CLOSED:
            while True:
                if closes:
                    expected = closes.pop(0)
                    if not _matches(expected, record):
                        raise ReplayError("%s: model expects %s" % (
                            where, expected.describe()))
                    expected.timestamp = record.timestamp
                    break
                if (record.status in trace.TIMED_CLOSES
                        and lane.open_length(record.sa) == record.length):
                    close = lane.close(record.sa, record.status)
                    close.timestamp = record.timestamp
                    if not close.dropped and close.sequence != record.sequence:
                        raise ReplayError("%s: model assigns seq 0x%x" % (
                            where, close.sequence))
                    break
                more(where)
            continue

        if record.event == trace.EVENT_PACKET_DROPPED:
            while True:
                if drops:
                    expected = drops.pop(0)
                    if not _matches(expected, record):
                        raise ReplayError("%s: model expects %s" % (
                            where, expected.describe()))
                    break
                index = state["index"]
                if (record.status in TIMED_DROPS and index < len(packets)
                        and packets[index].sa == record.sa
                        and packets[index].ip_length() == record.length):
                    dropped.append(packets[index])
                    state["index"] += 1
                    break
                more(where)
            state["drops_matched"] += 1
            continue

        raise ReplayError("%s: not an encap record" % where)

    while state["index"] < len(packets):
        step()
    leftover = closes + drops
    if leftover and not open_end:
        raise ReplayError("model event never traced: %s" %
                          leftover[0].describe())
    return dropped
