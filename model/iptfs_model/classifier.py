# ---------------------------------------------------------------------------
# classifier.py  Inner classifier rules and frame statuses
# ---------------------------------------------------------------------------

from dataclasses import dataclass

from . import trace
from .frames import ETHERTYPE_IPV4, ETHERTYPE_IPV6

RULES = 16

# An aborted frame is taken as passed to the encap lane only when this many
# bytes arrived, because the rule search and the SA read take up to about
# 50 core cycles (125 byte times) after the header.
ABORT_PASSED_BYTES = 128


@dataclass
class Rule:
    sa: int
    prefix: int
    prefix_length: int
    ipv6: bool = False
    dscp_enable: bool = False
    dscp: int = 0
    valid: bool = True

    def to_bits(self):
        prefix = self.prefix << 96 if not self.ipv6 else self.prefix
        return (int(self.valid) << 159
                | int(self.ipv6) << 158
                | int(self.dscp_enable) << 157
                | (self.dscp & 0x3F) << 151
                | (self.prefix_length & 0xFF) << 143
                | (self.sa & 0xFF) << 135
                | (prefix & ((1 << 128) - 1)))

    def matches(self, ipv6, destination, dscp):
        if not self.valid or self.ipv6 != ipv6:
            return False
        width = 128 if ipv6 else 32
        shift = max(0, width - self.prefix_length)
        if (destination >> shift) != (self.prefix >> shift):
            return False
        return not self.dscp_enable or self.dscp == dscp


@dataclass
class Classified:
    status: int
    sa: int = None
    packet: bytes = None
    passed: bool = False
    length: int = None
    known: bool = False

    @property
    def argument(self):
        """Argument of the frame record. Bit 0 marks an errored frame
        already passed to the lane, whose own record counts the drop."""
        return int(self.status == trace.STATUS_INNER_ERROR and self.passed)


def parse_cut_short(frame):
    """(ipv6, destination, dscp, bytes present, IP length) of a frame whose
    IP header is good but whose IP length runs past the frame end, or None.
    Such a frame is found malformed only at its end, after the classifier
    has passed it on."""
    if len(frame) < 14:
        return None
    ethertype = int.from_bytes(frame[12:14], "big")
    ip = bytes(frame[14:])
    if ethertype == ETHERTYPE_IPV4 and len(ip) >= 20 and ip[0] >> 4 == 4 \
            and ip[0] & 0x0F >= 5:
        length = int.from_bytes(ip[2:4], "big")
        if length > len(ip):
            return (False, int.from_bytes(ip[16:20], "big"), ip[1] >> 2, ip,
                    length)
    if ethertype == ETHERTYPE_IPV6 and len(ip) >= 40 and ip[0] >> 4 == 6:
        length = int.from_bytes(ip[4:6], "big") + 40
        if length > len(ip):
            traffic_class = ((ip[0] & 0x0F) << 4) | (ip[1] >> 4)
            return (True, int.from_bytes(ip[24:40], "big"),
                    traffic_class >> 2, ip, length)
    return None


def parse_ip(frame):
    """Returns (status, ipv6, destination, dscp, packet) of an inner frame."""
    if len(frame) < 14:
        return trace.STATUS_MALFORMED, None, None, None, None
    ethertype = int.from_bytes(frame[12:14], "big")
    ip = frame[14:]

    if ethertype == ETHERTYPE_IPV4:
        if len(ip) < 20 or ip[0] >> 4 != 4 or ip[0] & 0x0F < 5:
            return trace.STATUS_MALFORMED, None, None, None, None
        length = int.from_bytes(ip[2:4], "big")
        if length < 20 or length > len(ip):
            return trace.STATUS_MALFORMED, None, None, None, None
        return (trace.STATUS_FORWARDED, False, int.from_bytes(ip[16:20], "big"),
                ip[1] >> 2, bytes(ip[:length]))

    if ethertype == ETHERTYPE_IPV6:
        if len(ip) < 40 or ip[0] >> 4 != 6:
            return trace.STATUS_MALFORMED, None, None, None, None
        length = int.from_bytes(ip[4:6], "big") + 40
        if length > len(ip):
            return trace.STATUS_MALFORMED, None, None, None, None
        traffic_class = ((ip[0] & 0x0F) << 4) | (ip[1] >> 4)
        return (trace.STATUS_FORWARDED, True, int.from_bytes(ip[24:40], "big"),
                traffic_class >> 2, bytes(ip[:length]))

    return trace.STATUS_NOT_IP, None, None, None, None


class Classifier:
    def __init__(self, tunnel, rules, default_sa, sas):
        """rules: list of up to 16 Rule or None; default_sa: SA index or None;
        sas: encap SA entries by index (enabled, tunnel)."""
        self.tunnel = tunnel
        self.rules = list(rules) + [None] * (RULES - len(rules))
        self.default_sa = default_sa
        self.sas = sas

    def lookup(self, ipv6, destination, dscp):
        for rule in self.rules:
            if rule is not None and rule.matches(ipv6, destination, dscp):
                return rule.sa
        return self.default_sa

    def accepts(self, sa):
        entry = self.sas.get(sa)
        return self.knows(sa) and entry.enabled

    def knows(self, sa):
        """Word 0 of sa matches the tunnel and the encap direction,
        enabled or not."""
        entry = self.sas.get(sa)
        return (sa is not None and entry is not None
                and entry.tunnel == self.tunnel
                and not getattr(entry, "decap", False))

    def cut_short(self, frame):
        """A frame whose IP length runs past its end reaches the lane with
        the bytes present and is rolled back there, status 0x03."""
        cut = parse_cut_short(frame)
        if cut is None:
            return None
        ipv6, destination, dscp, present, length = cut
        sa = self.lookup(ipv6, destination, dscp)
        if not self.accepts(sa):
            return None
        return Classified(trace.STATUS_MALFORMED, sa, present, True, length,
                          known=True)

    def classify(self, frame, errored=False, abort=None):
        """Status of one received frame, and the packet passed to the lane.
        An errored frame that would have been passed reaches the lane and
        is rolled back there (passed set, status 0x01)."""
        if not errored and abort is None:
            cut = self.cut_short(frame)
            if cut is not None:
                return cut
        status, ipv6, destination, dscp, packet = parse_ip(frame)
        if status == trace.STATUS_FORWARDED:
            sa = self.lookup(ipv6, destination, dscp)
            if sa is None:
                status = trace.STATUS_NO_RULE
            elif not self.accepts(sa):
                status = trace.STATUS_SA_DISABLED
        else:
            sa = None

        looked_up = abort is None or abort >= ABORT_PASSED_BYTES
        known = looked_up and self.knows(sa)
        if errored or abort is not None:
            passed = status == trace.STATUS_FORWARDED and looked_up
            return Classified(trace.STATUS_INNER_ERROR, sa,
                              packet if passed else None, passed, known=known)
        if status != trace.STATUS_FORWARDED:
            return Classified(status, sa, known=known)
        return Classified(status, sa, packet, True, known=True)
