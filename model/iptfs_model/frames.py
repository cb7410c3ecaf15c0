# ---------------------------------------------------------------------------
# frames.py  Outer and inner frame layouts
# ---------------------------------------------------------------------------

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ESP_HEADER_OFFSET = 34
DATA_OFFSET = 46
TRAILER = bytes([0x01, 0x02, 0x02, 0x90])
SMALLEST_PAYLOAD = 512
LARGEST_PAYLOAD = 2048
MINIMUM_FRAME = 60


def mac_bytes(address):
    return address.to_bytes(6, "big")


def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


# ---------------------------------------------------------------------------
# Outer frame
# ---------------------------------------------------------------------------

def outer_frame(destination_mac, source_mac, source_ip, destination_ip,
                spi, sequence, block_offset, data):
    payload_size = len(data) + 4
    ip_header = bytearray([
        0x45, 0x00,
        (payload_size + 32) >> 8, (payload_size + 32) & 0xFF,
        0x00, 0x00,
        0x40, 0x00,
        64, 50,
        0x00, 0x00])
    ip_header += source_ip.to_bytes(4, "big")
    ip_header += destination_ip.to_bytes(4, "big")
    checksum = ipv4_checksum(ip_header)
    ip_header[10] = checksum >> 8
    ip_header[11] = checksum & 0xFF

    frame = bytearray()
    frame += mac_bytes(destination_mac)
    frame += mac_bytes(source_mac)
    frame += ETHERTYPE_IPV4.to_bytes(2, "big")
    frame += ip_header
    frame += spi.to_bytes(4, "big")
    frame += sequence.to_bytes(4, "big")
    frame += bytes([0x00, 0x00])
    frame += block_offset.to_bytes(2, "big")
    frame += data
    frame += TRAILER
    return bytes(frame)


class OuterFields:
    def __init__(self, frame):
        self.frame = frame
        self.ethertype = int.from_bytes(frame[12:14], "big")
        self.version_ihl = frame[14]
        self.total_length = int.from_bytes(frame[16:18], "big")
        self.fragment = int.from_bytes(frame[20:22], "big")
        self.protocol = frame[23]
        self.spi = int.from_bytes(frame[34:38], "big")
        self.sequence = int.from_bytes(frame[38:42], "big")
        self.subtype = frame[42]
        self.block_offset = int.from_bytes(frame[44:46], "big")


def parse_outer_header(frame):
    """Header fields, or None when the frame is too short to hold them."""
    if len(frame) < DATA_OFFSET:
        return None
    return OuterFields(frame)


def header_well_formed(fields):
    if fields.ethertype != ETHERTYPE_IPV4:
        return False
    if fields.version_ihl != 0x45 or fields.protocol != 50:
        return False
    if fields.fragment & 0x3FFF:
        return False
    return True


def payload_size_valid(size):
    return SMALLEST_PAYLOAD <= size <= LARGEST_PAYLOAD and size % 8 == 0


def outer_data(frame):
    """Data blocks of a good outer frame, or None when the length or the
    trailer is inconsistent."""
    fields = parse_outer_header(frame)
    if fields is None or len(frame) < DATA_OFFSET + len(TRAILER):
        return None
    if fields.total_length != len(frame) - 14:
        return None

    # The lane takes P from the IPv4 total length and has no other size, so
    # a P outside the SA sizes is malformed even with a good trailer
    if not payload_size_valid(fields.total_length - 32):
        return None
    if frame[-len(TRAILER):] != TRAILER:
        return None
    return bytes(frame[DATA_OFFSET:len(frame) - len(TRAILER)])


# ---------------------------------------------------------------------------
# Inner packets and frames
# ---------------------------------------------------------------------------

def ip_header_size(version):
    return 4 if version == 4 else 6


def ip_length_from_header(header):
    """IP length from the first four (IPv4) or six (IPv6) bytes."""
    version = header[0] >> 4
    if version == 4:
        return int.from_bytes(header[2:4], "big")
    return int.from_bytes(header[4:6], "big") + 40


def inner_frame(destination_mac, source_mac, packet):
    version = packet[0] >> 4
    ethertype = ETHERTYPE_IPV4 if version == 4 else ETHERTYPE_IPV6
    frame = mac_bytes(destination_mac) + mac_bytes(source_mac)
    frame += ethertype.to_bytes(2, "big") + bytes(packet)
    if len(frame) < MINIMUM_FRAME:
        frame += bytes(MINIMUM_FRAME - len(frame))
    return bytes(frame)


def ipv4_packet(source, destination, body, dscp=0, identification=0,
                protocol=17):
    length = 20 + len(body)
    header = bytearray([
        0x45, dscp << 2, length >> 8, length & 0xFF,
        identification >> 8, identification & 0xFF, 0x00, 0x00,
        64, protocol, 0x00, 0x00])
    header += source.to_bytes(4, "big") + destination.to_bytes(4, "big")
    checksum = ipv4_checksum(header)
    header[10] = checksum >> 8
    header[11] = checksum & 0xFF
    return bytes(header) + bytes(body)


def ipv6_packet(source, destination, body, dscp=0, next_header=17):
    traffic_class = dscp << 2
    header = bytearray([
        0x60 | (traffic_class >> 4), (traffic_class & 0x0F) << 4, 0x00, 0x00,
        len(body) >> 8, len(body) & 0xFF, next_header, 64])
    header += source.to_bytes(16, "big") + destination.to_bytes(16, "big")
    return bytes(header) + bytes(body)
