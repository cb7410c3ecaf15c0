#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_stimulus.py  Seeded stimulus for top-level runs
# ---------------------------------------------------------------------------

import argparse
import json
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from iptfs_model import channel, frames  # noqa: E402
from iptfs_model.classifier import Rule  # noqa: E402
from iptfs_model.setup import inner_port_mac  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import drop_checks  # noqa: E402

TUNNELS = 4
PORTS = 8
BYTE_TIME_CYCLES = 0.4

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID = 0x0000
ID_VALUE = 0x53484F4C
SOFT_RESET = 0x0008
ENCAP_IDLE_CYCLES = 0x0014
GAP_TIMER_CYCLES = 0x0018
FLUSH = 0x001C


def tunnel_register(tunnel, offset):
    return 0x0400 + 0x100 * tunnel + offset


def rule_register(tunnel, rule, word):
    return 0x0800 + 0x200 * tunnel + 0x20 * rule + 4 * word


def sa_register(sa, word):
    return 0x4000 + 64 * sa + 8 * word


TUNNEL_COUNTERS = {
    "INNER_FORWARDED": 0x40, "INNER_ERRORED": 0x44, "INNER_NOT_IP": 0x48,
    "INNER_MALFORMED": 0x4C, "INNER_NO_RULE": 0x50, "INNER_SA_REFUSED": 0x54,
    "ENCAP_PACKETS": 0x60, "ENCAP_ROLLBACKS": 0x64,
    "ENCAP_STOPPED_DROPS": 0x68,
    "ENCAP_LINK_DOWN_DROPS": 0x6C, "ENCAP_PAYLOADS_SENT": 0x70,
    "ENCAP_PAYLOADS_DISCARDED": 0x74,
    "ENCAP_CLOSED_FULL": 0x78, "ENCAP_CLOSED_IDLE": 0x7C,
    "ENCAP_CLOSED_EVICTED": 0x80, "ENCAP_CLOSED_FLUSH": 0x84,
    "ENCAP_CLOSED_LINK_DOWN": 0x88, "ENCAP_CLOSED_DISABLE": 0x8C,
    "ENCAP_CLOSED_ROLLBACK": 0x90,
    "DECAP_KEPT": 0xC0, "DECAP_KEPT_BEYOND": 0xC4, "DECAP_LATE": 0xC8,
    "DECAP_DUPLICATE": 0xCC, "DECAP_REPLAY": 0xD0, "DECAP_ERRORED": 0xD4,
    "DECAP_MALFORMED": 0xD8, "DECAP_SA_MISMATCH": 0xDC,
    "DECAP_EXHAUSTED": 0xE0, "DECAP_SEQUENCE_ZERO": 0xE4,
    "DECAP_PACKETS_SENT": 0xEC, "DECAP_PACKETS_LOST": 0xF0,
    "DECAP_PAYLOADS_LOST": 0xF4,
    "ENCAP_BUFFERS_IN_USE": 0x94, "ENCAP_OPEN_PAYLOADS": 0x98,
    "DECAP_SLOTS_IN_USE": 0xE8,
}


def write(address, value, time=None):
    line = "A1 %02X %02X %02X %02X %02X %02X = 00" % (
        address >> 8, address & 0xFF, (value >> 24) & 0xFF,
        (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF)
    return line if time is None else "@%d %s" % (time, line)


def read(address, value):
    return "A2 %02X %02X = 00 %02X %02X %02X %02X" % (
        address >> 8, address & 0xFF, (value >> 24) & 0xFF,
        (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF)


def write_sa_word(sa, word, value):
    address = sa_register(sa, word)
    return [write(address, value & 0xFFFFFFFF),
            write(address + 4, value >> 32)]


# ---------------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------------

def overlapping_prefix(tunnel, number, prefix, length):
    """Rules 2 and 3 match one host with a prefix length past the address
    width, rules 4 and 5 (10.t/16, 2001:db8:t::/48) cover every rule of
    their version, so that rules 6 and up are shadowed."""
    if number in (2, 3):
        return prefix | 0x2A, 40 if number == 2 else 200
    if number == 4:
        return 0x0A000000 | (tunnel << 16), 16
    if number == 5:
        return (0x20010DB8 << 96) | (tunnel << 80), 48
    return prefix, length


def build_setup(options, generator):
    tunnels = []
    encap_entries = []
    decap_entries = []
    for tunnel in range(TUNNELS):
        encap_indices = [32 * tunnel + index for index in range(options.sas)]
        decap_indices = [128 + 32 * tunnel + index
                         for index in range(options.sas)]
        if options.last_decap_sa and tunnel == TUNNELS - 1:
            decap_indices[0] = 255
        for encap_index, decap_index in zip(encap_indices, decap_indices):
            spi = ((0x100 * (tunnel + 1) + encap_index) << 8) | decap_index
            source_ip = 0xC0A80000 | (tunnel << 8) | 1
            destination_ip = 0xC0A80000 | (tunnel << 8) | 2
            encap_entries.append(dict(
                index=encap_index, spi=spi, tunnel=tunnel,
                source_ip=source_ip, destination_ip=destination_ip,
                payload_size=options.payload_size,
                next_sequence=options.first_sequence))
            decap_entries.append(dict(
                index=decap_index, spi=spi, tunnel=tunnel,
                head=options.first_sequence if options.decap_head is None
                else options.decap_head, window=options.window))

        rules = []
        for number in range(options.rules):
            ipv6 = number % 2 == 1
            if ipv6:
                prefix = (0x20010DB8 << 96) | (tunnel << 80) | (number << 64)
                length = 64
            else:
                prefix = 0x0A000000 | (tunnel << 16) | (number << 8)
                length = 24
            if options.overlap_rules:
                prefix, length = overlapping_prefix(tunnel, number, prefix,
                                                    length)
            rules.append(dict(sa=encap_indices[number % options.sas],
                              prefix=prefix, prefix_length=length, ipv6=ipv6,
                              dscp_enable=number == 0, dscp=46))
        default_sa = encap_indices[0]
        if tunnel in options.no_default:
            default_sa = None
        tunnels.append(dict(
            inner_port=tunnel, outer_port=tunnel + 4,
            inner_source_mac=inner_port_mac(tunnel),
            outer_source_mac=inner_port_mac(tunnel + 4),
            outer_next_hop=0x020000001000 | tunnel,
            inner_peer=0x020000002000 | tunnel,
            default_sa=default_sa, rules=rules))
    return tunnels, encap_entries, decap_entries


def setup_commands(options, tunnels, encap_entries, decap_entries):
    # A known answer first, so that a host path returning zeros fails
    commands = [read(ID, ID_VALUE),
                write(ENCAP_IDLE_CYCLES, options.idle_cycles),
                write(GAP_TIMER_CYCLES, options.gap_cycles)]

    for tunnel, settings in enumerate(tunnels):
        for offset, value in ((0x00, settings["outer_next_hop"] & 0xFFFFFFFF),
                              (0x04, settings["outer_next_hop"] >> 32),
                              (0x08, settings["inner_peer"] & 0xFFFFFFFF),
                              (0x0C, settings["inner_peer"] >> 32),
                              (0x10, 0 if settings["default_sa"] is None
                   else 0x100 | settings["default_sa"])):
            commands.append(write(tunnel_register(tunnel, offset), value))
        for number, entry in enumerate(settings["rules"]):
            bits = Rule(**{key: entry[key] for key in (
                "sa", "prefix", "prefix_length", "ipv6", "dscp_enable",
                "dscp")}).to_bits()
            for word in (4, 3, 2, 1, 0):
                commands.append(write(rule_register(tunnel, number, word),
                                      (bits >> (32 * (4 - word)))
                                      & 0xFFFFFFFF))

    for entry in encap_entries:
        commands += write_sa_word(entry["index"], 1,
                                  entry["source_ip"] << 32
                                  | entry["destination_ip"])
        commands += write_sa_word(entry["index"], 2,
                                  entry["next_sequence"] << 32
                                  | entry["payload_size"] // 8)
        for word in range(3, 8):
            commands += write_sa_word(entry["index"], word, 0)
        commands += write_sa_word(entry["index"], 0,
                                  1 << 63 | entry["tunnel"] << 60
                                  | entry["spi"])

    for entry in decap_entries:
        commands += write_sa_word(entry["index"], 1,
                                  0xC0A80000 | (entry["tunnel"] << 8) | 1)
        commands += write_sa_word(entry["index"], 2,
                                  entry["window"] << 36 | entry["head"])
        for word in range(3, 8):
            commands += write_sa_word(entry["index"], word, 0)
        commands += write_sa_word(entry["index"], 0,
                                  1 << 63 | 1 << 62 | entry["tunnel"] << 60
                                  | entry["spi"])
    return commands


# ---------------------------------------------------------------------------
# Inner frames
# ---------------------------------------------------------------------------

def destination_for(rule_entry, generator):
    ipv6 = rule_entry["ipv6"]
    host_bits = (128 if ipv6 else 32) - min(128 if ipv6 else 32,
                                             rule_entry["prefix_length"])
    if host_bits == 0:
        return rule_entry["prefix"], ipv6
    if ipv6:
        return rule_entry["prefix"] | generator.getrandbits(host_bits), True
    if host_bits == 8:
        return rule_entry["prefix"] | generator.randrange(1, 255), False
    return rule_entry["prefix"] | generator.getrandbits(host_bits), False


def malform(packet, generator):
    """IP header that the classifier must drop with status 0x03."""
    packet = bytearray(packet)
    if packet[0] >> 4 == 6:
        length = len(packet) - 40 + 1 + generator.randrange(0, 200)
        packet[4:6] = length.to_bytes(2, "big")
        return bytes(packet)
    kind = generator.randrange(3)
    if kind == 0:
        packet[0] = 0x44
    elif kind == 1:
        packet[2:4] = (len(packet) + 1
                       + generator.randrange(0, 200)).to_bytes(2, "big")
    else:
        packet[2:4] = generator.randrange(0, 20).to_bytes(2, "big")
    return bytes(packet)


def pause_frame(tunnel, quanta):
    return (bytes.fromhex("0180c2000001")
            + (0x020000003000 | tunnel).to_bytes(6, "big")
            + bytes.fromhex("88080001") + quanta.to_bytes(2, "big")
            + bytes(42))


def inner_frames(options, tunnel, settings, generator):
    lines = []
    byte_times = 0
    ip_bytes = 0
    if options.inner_pause:
        lines.append("12 %s" % pause_frame(tunnel, options.inner_pause).hex())
        byte_times += 12 + 8 + 64
    breaks = dict(options.break_before)
    for serial in range(options.frames):
        length = generator.randrange(options.minimum, options.maximum + 1)
        without_fcs = length - 4
        ip_length = without_fcs - 14
        tag = bytes([tunnel, (serial >> 16) & 0xFF, (serial >> 8) & 0xFF,
                     serial & 0xFF])

        choice = generator.random()
        if choice < options.not_ip / 100:
            frame = (inner_port_mac(tunnel).to_bytes(6, "big")
                     + (0x020000003000 | tunnel).to_bytes(6, "big")
                     + b"\x08\x06" + tag
                     + bytes(generator.getrandbits(8)
                             for _ in range(without_fcs - 18)))
        else:
            if options.round_robin or options.only_rule is not None:
                number = serial % len(settings["rules"]) \
                    if options.round_robin else options.only_rule
                rule_entry = settings["rules"][number]
                destination, ipv6 = destination_for(rule_entry, generator)
                dscp = 46 if rule_entry["dscp_enable"] else 0
            elif settings["rules"] and generator.random() >= 0.1:
                rule_entry = generator.choice(settings["rules"])
                destination, ipv6 = destination_for(rule_entry, generator)
                dscp = 46 if generator.random() < 0.5 else 0
            else:
                destination, ipv6, dscp = 0xAC100000 | serial & 0xFFFF, \
                    False, 0
            header_size = 40 if ipv6 else 20
            body = tag + bytes(generator.getrandbits(8)
                               for _ in range(ip_length - header_size - 4))
            if ipv6:
                packet = frames.ipv6_packet(
                    (0x20010DB8 << 96) | 0xFFFF, destination, body, dscp)
            else:
                packet = frames.ipv4_packet(0x0B000001, destination, body,
                                            dscp, identification=serial
                                            & 0xFFFF)
            if options.malformed and \
                    generator.random() < options.malformed / 100:
                packet = malform(packet, generator)
            else:
                ip_bytes += len(packet)
            frame = (inner_port_mac(tunnel).to_bytes(6, "big")
                     + (0x020000003000 | tunnel).to_bytes(6, "big")
                     + (b"\x86\xdd" if ipv6 else b"\x08\x00") + packet)

        wire = 8 + length + 12
        gap = 12 + round(wire * (100 - options.load) / options.load)
        gap += breaks.get(serial, 0)
        flags = []
        if serial in options.bad_frames:
            flags.append("E")
        elif generator.random() < options.errors / 100:
            if generator.random() < 0.5 or without_fcs <= 129:
                flags.append("E")
            else:
                flags.append("X%d" % generator.randrange(
                    128, without_fcs))
        lines.append(" ".join(["%d" % gap, frame.hex()] + flags))
        byte_times += gap + 8 + length
    return lines, byte_times, ip_bytes


# ---------------------------------------------------------------------------
# Channel, clocks and resets
# ---------------------------------------------------------------------------

def channel_lines(options, count, generator, tunnel):
    lines = []
    script = options.channel_actions
    if options.channel_tunnels is not None and tunnel not in options.channel_tunnels:
        script = []
    for number in range(count):
        if script and (options.channel_period or number < len(script)):
            step = number % (options.channel_period or len(script))
            if step < len(script):
                lines.append(script[step])
                continue
        draw = generator.random() * 100
        if options.channel == "none":
            lines.append("pass")
        elif draw < 3:
            lines.append("drop")
        elif draw < 5:
            lines.append("dup")
        elif draw < 7:
            lines.append("corrupt")
        elif draw < 10:
            lines.append("hold %d" % generator.randrange(
                1, max(2, options.window)))
        elif draw < 11:
            lines.append("hold %d" % generator.randrange(
                options.window + 1, options.window + 5))
        else:
            lines.append("pass")
    return lines


def timed_events(options, duration, generator):
    events = []
    for port, time in options.link_down_at:
        events.append(dict(time=time, kind="link", port=port, state="down"))
        events.append(dict(time=time + 4000, kind="link", port=port,
                           state="up"))
    for _ in range(options.link_down):
        port = generator.randrange(4, 8)
        time = generator.randrange(duration // 5, duration * 4 // 5)
        events.append(dict(time=time, kind="link", port=port, state="down"))
        events.append(dict(time=time + 4000, kind="link", port=port,
                           state="up"))
    for number in range(options.resets):
        time = generator.randrange(duration // 5, duration * 4 // 5)
        if number % 3 == 0:
            port = generator.randrange(0, 8)
            events.append(dict(time=time, kind="rxclock", port=port,
                               state="stop"))
            events.append(dict(time=time + 500, kind="rxclock", port=port,
                               state="start"))
        elif number % 3 == 1:
            events.append(dict(time=time, kind="soft_reset",
                               domain="rx%d" % generator.randrange(0, 8)))
        else:
            events.append(dict(time=time, kind="soft_reset", domain="tx"))
    for _ in range(options.tx_resets):
        time = generator.randrange(duration // 5, duration * 4 // 5)
        events.append(dict(time=time, kind="soft_reset", domain="tx"))
    return sorted(events, key=lambda event: event["time"])


# ---------------------------------------------------------------------------
# Rekey under traffic
# ---------------------------------------------------------------------------

REKEY_SPI_BIT = 1 << 30
QUIESCE_WAIT = 20000
REKEY_COMMAND_CYCLES = 100


def timed_read(address, value, time):
    return "@%d %s" % (time, read(address, value))


def rekey_commands(options, encap_entries, decap_entries):
    """Disable, quiesce, rewrite and enable of the first SA pair of every
    tunnel. The decap SA is disabled only once the encap SA has quiesced,
    so every payload with the old SPI has left, and it is enabled before
    the encap SA, so the first payload with the new SPI finds it."""
    first = options.rekey_at
    plan = []
    lines = []
    for tunnel in range(TUNNELS):
        encap_entry = [entry for entry in encap_entries
                       if entry["tunnel"] == tunnel][0]
        decap_entry = [entry for entry in decap_entries
                       if entry["tunnel"] == tunnel][0]
        spi = encap_entry["spi"]
        new_spi = spi | REKEY_SPI_BIT
        high = {0: tunnel << 28, 1: 1 << 30 | tunnel << 28}
        quiesced = 1 << 26

        time = first
        for entry, direction in ((encap_entry, 0), (decap_entry, 1)):
            base = sa_register(entry["index"], 0)
            lines.append((time, write(base, spi, time)))
            lines.append((time, write(base + 4, high[direction], time)))
            time += QUIESCE_WAIT
            lines.append((time, timed_read(base, spi, time)))
            lines.append((time, timed_read(base + 4,
                                           high[direction] | quiesced,
                                           time)))

        new_decap = dict(decap_entry, spi=new_spi, head=1)
        new_encap = dict(encap_entry, spi=new_spi, next_sequence=1)
        commands = []
        commands += write_sa_word(new_decap["index"], 1,
                                  0xC0A80000 | (tunnel << 8) | 1)
        commands += write_sa_word(new_decap["index"], 2,
                                  new_decap["window"] << 36 | 1)
        for word in range(3, 8):
            commands += write_sa_word(new_decap["index"], word, 0)
        commands += write_sa_word(new_decap["index"], 0,
                                  1 << 63 | 1 << 62 | tunnel << 60 | new_spi)
        commands += write_sa_word(new_encap["index"], 1,
                                  new_encap["source_ip"] << 32
                                  | new_encap["destination_ip"])
        commands += write_sa_word(new_encap["index"], 2,
                                  1 << 32 | new_encap["payload_size"] // 8)
        for word in range(3, 8):
            commands += write_sa_word(new_encap["index"], word, 0)
        commands += write_sa_word(new_encap["index"], 0,
                                  1 << 63 | tunnel << 60 | new_spi)
        lines += [(time, "@%d %s" % (time, command)) for command in commands]
        plan.append(dict(tunnel=tunnel, disable=first,
                         decap_disable=first + QUIESCE_WAIT, enable=time,
                         encap=new_encap, decap=new_decap))

    # The rewrites of all tunnels queue behind one another on the bridge
    for entry in plan:
        entry["enable"] += REKEY_COMMAND_CYCLES * len(lines)
    return plan, lines


def tunnel_list(text):
    tunnels = [int(word) for word in text.split(",") if word]
    if any(not 0 <= tunnel < TUNNELS for tunnel in tunnels):
        raise argparse.ArgumentTypeError("tunnels are 0 to 3")
    return tunnels


def action_list(text):
    """Channel actions separated by ';', where 'pass*9' repeats one and
    'hold:6' stands for 'hold 6', so that the list holds no space."""
    actions = []
    for word in text.split(";"):
        action, _, count = word.strip().replace(":", " ").partition("*")
        if not action:
            continue
        try:
            drop_checks.parse_poke(action) if action.startswith("poke") \
                else channel.parse_action(action)
        except ValueError as error:
            raise argparse.ArgumentTypeError(str(error))
        if count and not count.isdigit():
            raise argparse.ArgumentTypeError("bad repeat in %r" % word)
        actions += [action] * (int(count) if count else 1)
    return actions


def break_list(text):
    pairs = []
    for word in text.split(","):
        frame, _, byte_times = word.partition(":")
        if not frame.isdigit() or not byte_times.isdigit():
            raise argparse.ArgumentTypeError("breaks are FRAME:BYTES")
        pairs.append((int(frame), int(byte_times)))
    return pairs


def frame_list(text):
    if not all(word.isdigit() for word in text.split(",")):
        raise argparse.ArgumentTypeError("numbers joined by commas")
    return [int(word) for word in text.split(",")]


def drop_trigger(text):
    try:
        return drop_checks.parse_trigger(text)
    except ValueError as error:
        raise argparse.ArgumentTypeError(str(error))


def expected_drops(text):
    if text == "none":
        return []
    result = []
    for word in text.split(","):
        parts = word.split(":")
        if len(parts) != 3 or not all(part.isdigit() for part in parts):
            raise argparse.ArgumentTypeError("drops are SA:REASON:VALUE")
        result.append([int(part) for part in parts])
    return result


def soft_reset_bit(domain):
    if domain == "tx":
        return 1 << 1
    return 1 << (4 + int(domain[2:]))


# ---------------------------------------------------------------------------
# Outer frames that name no SA
# ---------------------------------------------------------------------------

PROBE_GAP_BYTES = 2000
STALE_MARGIN_CYCLES = 10000


def outer_probe(options, output, tunnels, decap_entries, rekeys):
    """Frames for port t+4 in place of its channel: three good payloads,
    a non-ESP frame, a frame cut inside its header, and after the rekey a
    payload with the old SPI and one with the new. Returns the cycle at
    which the last one ends."""
    tunnel = options.outer_probe
    entry = next(entry for entry in decap_entries if entry["tunnel"] == tunnel)
    settings = tunnels[tunnel]

    def payload(spi, sequence):
        return frames.outer_frame(settings["outer_source_mac"],
                                  settings["outer_next_hop"], 0, 0, spi,
                                  sequence, 0, bytes(2044))

    arp = (settings["outer_source_mac"].to_bytes(6, "big")
           + settings["outer_next_hop"].to_bytes(6, "big") + b"\x08\x06"
           + bytes(46))
    lines = ["12 %s" % payload(entry["spi"], sequence).hex()
             for sequence in (entry["head"], entry["head"] + 1,
                              entry["head"] + 2)]
    lines.append("%d %s" % (PROBE_GAP_BYTES, arp.hex()))
    lines.append("%d %s X30" % (PROBE_GAP_BYTES,
                                payload(entry["spi"], entry["head"] + 3).hex()))
    cycles = sum(int(line.split()[0]) + 8 + len(line.split()[1]) // 2 + 4
                 for line in lines) * BYTE_TIME_CYCLES
    plan = next((plan for plan in rekeys if plan["tunnel"] == tunnel), None)
    if plan is not None:
        wait = plan["enable"] + STALE_MARGIN_CYCLES - cycles
        lines.append("%d %s" % (max(12, int(wait / BYTE_TIME_CYCLES)),
                                payload(entry["spi"], entry["head"] + 3).hex()))
        lines.append("%d %s" % (PROBE_GAP_BYTES,
                                payload(plan["decap"]["spi"], 1).hex()))
        lines.append("%d %s" % (PROBE_GAP_BYTES,
                                payload(plan["decap"]["spi"], 2).hex()))
        cycles = sum(int(line.split()[0]) + 8 + len(line.split()[1]) // 2 + 4
                     for line in lines) * BYTE_TIME_CYCLES
    (output / ("outer%d.txt" % tunnel)).write_text("\n".join(lines) + "\n")
    return int(cycles)


# ---------------------------------------------------------------------------
# Outer payload sizes
# ---------------------------------------------------------------------------

# Data bytes of each payload, with None for a P = 512 frame whose trailer
# carries six padding bytes. A malformed payload takes the sequence number of
# the good one after it, because it never moves the window.
OUTER_SIZES = (2044, 10, 2044, 500, 1022, 2044, None, 2043, 2044)
SIX_PAD_TRAILER = bytes([1, 2, 3, 4, 5, 6, 6, 0x90])


def outer_sizes(options, output, tunnels, decap_entries):
    """Frames for port t+4 in place of its channel: full-size payloads with
    malformed ones between them whose IPv4 total length gives a P outside
    the SA sizes or whose trailer is not the fixed one. Returns the cycle at
    which the last one ends."""
    tunnel = options.outer_sizes
    entry = next(entry for entry in decap_entries if entry["tunnel"] == tunnel)
    settings = tunnels[tunnel]
    sequence = entry["head"]
    lines = []
    for size in OUTER_SIZES:
        frame = bytearray(frames.outer_frame(
            settings["outer_source_mac"], settings["outer_next_hop"], 0, 0,
            entry["spi"], sequence, 0, bytes(508 if size is None else size)))
        if size is None:
            frame[-len(SIX_PAD_TRAILER):] = SIX_PAD_TRAILER
        elif frames.payload_size_valid(size + 4):
            sequence += 1
        lines.append("%d %s" % (PROBE_GAP_BYTES, frame.hex()))
    (output / ("outer%d.txt" % tunnel)).write_text("\n".join(lines) + "\n")
    return int(sum(int(line.split()[0]) + 8 + len(line.split()[1]) // 2 + 4
                   for line in lines) * BYTE_TIME_CYCLES)


# Errored and malformed payloads of one SA as (sequence offset, AGGFRAG
# sub-type, flags). The errored frame with a bad sub-type has passed the SPI
# test, so its record is SA known and counts in the errored half of word 7.
OUTER_ERRORED = ((0, 0, ""), (1, 1, "E"), (1, 0, ""), (2, 1, ""),
                 (2, 0, "E"), (2, 0, ""), (3, 0, ""))


def outer_errored(options, output, tunnels, decap_entries):
    """Frames for port t+4 in place of its channel: full-size payloads, one
    errored frame and one malformed frame with AGGFRAG sub-type 1, and one
    errored frame whose header passed. Returns the cycle at which the last
    one ends."""
    tunnel = options.outer_errored
    entry = next(entry for entry in decap_entries if entry["tunnel"] == tunnel)
    settings = tunnels[tunnel]
    lines = []
    for offset, subtype, flags in OUTER_ERRORED:
        frame = bytearray(frames.outer_frame(
            settings["outer_source_mac"], settings["outer_next_hop"], 0, 0,
            entry["spi"], entry["head"] + offset, 0, bytes(2044)))
        frame[frames.DATA_OFFSET - 4] = subtype
        lines.append(" ".join(["%d" % PROBE_GAP_BYTES, frame.hex()]
                              + flags.split()))
    (output / ("outer%d.txt" % tunnel)).write_text("\n".join(lines) + "\n")
    return int(sum(int(line.split()[0]) + 8 + len(line.split()[1]) // 2 + 4
                   for line in lines) * BYTE_TIME_CYCLES)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=50,
                        help="frames per inner port")
    parser.add_argument("--load", type=float, default=50,
                        help="inner load in percent of line rate")
    parser.add_argument("--minimum", type=int, default=64)
    parser.add_argument("--maximum", type=int, default=1518)
    parser.add_argument("--sas", type=int, default=2,
                        help="SAs per tunnel")
    parser.add_argument("--rules", type=int, default=4)
    parser.add_argument("--payload-size", type=int, default=2048)
    parser.add_argument("--window", type=int, default=8)
    parser.add_argument("--first-sequence", type=lambda text: int(text, 0),
                        default=1)
    parser.add_argument("--channel", choices=("none", "lossy"),
                        default="none")
    parser.add_argument("--link-down", type=int, default=0)
    parser.add_argument("--resets", type=int, default=0)
    parser.add_argument("--errors", type=float, default=0,
                        help="percent of inner frames with a bad FCS or abort")
    parser.add_argument("--not-ip", type=float, default=0,
                        help="percent of inner frames that are not IP")
    parser.add_argument("--ppm", type=int, default=100)
    parser.add_argument("--idle-cycles", type=int, default=5000)
    parser.add_argument("--gap-cycles", type=int, default=10000)
    parser.add_argument("--allow-pause", action="store_true")
    parser.add_argument("--tx-resets", type=int, default=0,
                        help="tx soft resets in traffic")
    parser.add_argument("--overlap-rules", action="store_true",
                        help="broad rules covering earlier narrow ones")
    parser.add_argument("--no-default", type=tunnel_list, default=[],
                        help="tunnels without a default SA, as 2,3")
    parser.add_argument("--malformed", type=float, default=0,
                        help="percent of IP frames with a bad IP header")
    parser.add_argument("--round-robin", action="store_true",
                        help="frame n matches rule n modulo the rules")
    parser.add_argument("--only-rule", type=int, default=None,
                        help="every IP frame matches this rule")
    parser.add_argument("--channel-actions", type=action_list, default=[],
                        help="first channel actions of every tunnel, as "
                        "'pass;hold 6;corrupt'")
    parser.add_argument("--channel-period", type=int, default=0,
                        help="repeat the channel actions every N frames")
    parser.add_argument("--inner-pause", type=int, default=0,
                        help="PAUSE quanta sent into every inner port "
                        "before its first frame")
    parser.add_argument("--break-before", type=break_list, default=[],
                        help="extra idle byte times before frame N, as "
                        "N:BYTES,N:BYTES")
    parser.add_argument("--max-encap-buffers", type=int, default=None,
                        help="highest buffers-in-use gauge allowed")
    parser.add_argument("--max-decap-slots", type=int, default=None,
                        help="highest slots-in-use gauge allowed")
    parser.add_argument("--rekey-at", type=int, default=None,
                        help="traffic cycle at which the first SA pair of "
                        "every tunnel is disabled, rewritten with a new SPI "
                        "and enabled")
    parser.add_argument("--no-exhaustion", action="store_true",
                        help="fail the run on any slot exhaustion refusal")
    parser.add_argument("--max-refusals", type=int, default=None,
                        help="most slot exhaustion refusals allowed on any "
                        "one tunnel")
    parser.add_argument("--outer-minimum", type=int, default=0,
                        help="64-byte outer frames sent into every outer "
                        "port at line rate, in place of the channel")
    parser.add_argument("--counter-trigger", type=drop_trigger, default=None,
                        help="counter trigger armed as the start or stop "
                        "trigger, as stop:128:0x80000:1 or start:all:0x80000:3")
    parser.add_argument("--channel-tunnels", type=tunnel_list, default=None,
                        help="tunnels whose channel takes --channel-actions, "
                        "as 0,2 (every tunnel when not given)")
    parser.add_argument("--bad-frames", type=frame_list, default=[],
                        help="frames of every inner port sent with a bad FCS, "
                        "as 3,9")
    parser.add_argument("--decap-head", type=lambda text: int(text, 0),
                        default=None, help="first head of every decap SA, "
                        "in place of --first-sequence")
    parser.add_argument("--last-decap-sa", action="store_true",
                        help="the first decap SA of tunnel 3 is SA 255")
    parser.add_argument("--outer-probe", type=int, default=None,
                        help="port t+4 receives outer%%d.txt of good, "
                        "non-ESP, cut and stale-SPI frames in place of its "
                        "channel")
    parser.add_argument("--outer-sizes", type=int, default=None,
                        help="port t+4 receives outer%%d.txt of full-size "
                        "payloads and payloads of sizes that no SA takes, in "
                        "place of its channel")
    parser.add_argument("--outer-errored", type=int, default=None,
                        help="port t+4 receives outer%%d.txt of full-size "
                        "payloads with errored and bad sub-type frames "
                        "among them, in place of its channel")
    parser.add_argument("--expect-drops", type=expected_drops, default=None,
                        help="every nonzero drop counter, as SA:REASON:VALUE "
                        "joined by commas, or none")
    parser.add_argument("--link-down-at", type=break_list, default=[],
                        help="outer link down for 4,000 cycles, as PORT:CYCLE "
                        "joined by commas")
    parser.add_argument("--expect-nonzero", type=break_list, default=[],
                        help="drop counters that must count, as SA:REASON "
                        "joined by commas")
    parser.add_argument("--expect-zero-sas", type=frame_list, default=[],
                        help="SAs whose drop counters must all read 0")
    options = parser.parse_args()

    if not 64 <= options.minimum <= options.maximum <= 1518:
        parser.error("frame sizes must lie within 64 to 1518")
    if not 512 <= options.payload_size <= 2048 or options.payload_size % 8:
        parser.error("payload size must be 512 to 2048 in steps of 8")
    if not 1 <= options.window <= 15:
        parser.error("window must be 1 to 15")
    if not 1 <= options.sas <= 16 or not 0 <= options.rules <= 16:
        parser.error("SAs per tunnel 1 to 16, rules 0 to 16")
    if not 0 < options.load <= 100:
        parser.error("load must be above 0 and at most 100 percent")
    if options.only_rule is not None and not 0 <= options.only_rule \
            < options.rules:
        parser.error("--only-rule needs a rule below --rules")
    if (options.round_robin or options.only_rule is not None) \
            and not options.rules:
        parser.error("--round-robin and --only-rule need rules")
    if options.channel_period and \
            options.channel_period < len(options.channel_actions):
        parser.error("--channel-period is shorter than the actions")

    generator = random.Random(options.seed)
    output = pathlib.Path(options.output)
    output.mkdir(parents=True, exist_ok=True)

    tunnels, encap_entries, decap_entries = build_setup(options, generator)
    host = setup_commands(options, tunnels, encap_entries, decap_entries)
    if options.counter_trigger:
        host += drop_checks.trigger_commands(options.counter_trigger, write)

    # Inner traffic
    duration = 0
    for tunnel in range(TUNNELS):
        lines, byte_times, ip_bytes = inner_frames(
            options, tunnel, tunnels[tunnel], generator)
        (output / ("inner%d.txt" % tunnel)).write_text("\n".join(lines)
                                                       + "\n")
        duration = max(duration, int(byte_times * BYTE_TIME_CYCLES))
        data_size = options.payload_size - 4
        estimate = ip_bytes // data_size + options.frames // 4 + 16
        (output / ("channel%d.txt" % tunnel)).write_text(
            "\n".join(channel_lines(options, estimate, generator, tunnel)) + "\n")

    # Minimum-size outer frames, each with a trailer that is not 0x90, so
    # that every one is traced as malformed and the window stays put
    for tunnel in range(TUNNELS if options.outer_minimum else 0):
        entry = next(entry for entry in decap_entries
                     if entry["tunnel"] == tunnel)
        lines = []
        for number in range(options.outer_minimum):
            frame = bytearray(frames.outer_frame(
                tunnels[tunnel]["outer_source_mac"],
                tunnels[tunnel]["outer_next_hop"], 0, 0, entry["spi"],
                entry["head"] + number, 0, bytes(10)))
            frame[-1] = 0x00
            lines.append("12 %s" % frame.hex())
        (output / ("outer%d.txt" % tunnel)).write_text("\n".join(lines)
                                                       + "\n")
        duration = max(duration, int(options.outer_minimum * 84
                                     * BYTE_TIME_CYCLES))

    # Clocks and timed events
    events = timed_events(options, max(duration, 10000), generator)
    rekeys = []
    rekey_lines = []
    if options.rekey_at is not None:
        rekeys, rekey_lines = rekey_commands(options, encap_entries,
                                             decap_entries)
    if options.outer_probe is not None:
        duration = max(duration, outer_probe(
            options, output, tunnels, decap_entries, rekeys))
    if options.outer_sizes is not None:
        if options.outer_probe == options.outer_sizes:
            parser.error("--outer-sizes and --outer-probe feed the same file")
        duration = max(duration, outer_sizes(options, output, tunnels,
                                             decap_entries))
    if options.outer_errored is not None:
        if options.outer_errored in (options.outer_probe, options.outer_sizes):
            parser.error("--outer-errored shares its file with another option")
        duration = max(duration, outer_errored(options, output, tunnels,
                                               decap_entries))
    clocks = []
    for port in range(PORTS):
        line_rate = port < 4 and options.load >= 100 or \
            port >= 4 and options.outer_minimum
        if line_rate:
            offset = -generator.randrange(0, options.ppm + 1)
        else:
            offset = generator.randrange(-options.ppm, options.ppm + 1)
        clocks.append("ppm %d %d" % (port, offset))
    timed = []
    for event in events:
        if event["kind"] == "link":
            clocks.append("@%d link %d %s" % (event["time"], event["port"],
                                              event["state"]))
        elif event["kind"] == "rxclock":
            clocks.append("@%d rxclock %d %s" % (
                event["time"], event["port"], event["state"]))
        else:
            timed.append((event["time"], write(
                SOFT_RESET, soft_reset_bit(event["domain"]), event["time"])
                + "  # reset %s" % event["domain"]))
    timed += rekey_lines
    host += [line for _, line in sorted(timed, key=lambda item: item[0])]
    (output / "clocks.txt").write_text("\n".join(clocks) + "\n")
    (output / "host.txt").write_text("\n".join(host) + "\n")

    # Read-back list
    readback = []
    for tunnel in range(TUNNELS):
        for name, offset in TUNNEL_COUNTERS.items():
            readback.append("t%d.%s %04x" % (tunnel, name,
                                             tunnel_register(tunnel, offset)))
    for entry in decap_entries:
        for word in (3, 4, 5, 6):
            address = sa_register(entry["index"], word)
            readback.append("sa%d.w%d.low %04x" % (entry["index"], word,
                                                   address))
            readback.append("sa%d.w%d.high %04x" % (entry["index"], word,
                                                    address + 4))
    (output / "readback.txt").write_text("\n".join(readback) + "\n")

    config = dict(options=vars(options), tunnels=tunnels,
                  encap_sas=encap_entries, decap_sas=decap_entries,
                  idle_cycles=options.idle_cycles,
                  gap_cycles=options.gap_cycles, events=events,
                  rekeys=rekeys, duration_estimate=duration)
    if options.counter_trigger:
        config["counter_trigger"] = options.counter_trigger
    if options.expect_drops is not None:
        config["expect_drops"] = options.expect_drops
    if options.expect_nonzero:
        config["expect_nonzero"] = options.expect_nonzero
    if options.expect_zero_sas:
        config["expect_zero_sas"] = options.expect_zero_sas
    if options.outer_probe is not None:
        config["unknown_port"] = options.outer_probe + 4
    (output / "config.json").write_text(json.dumps(config, indent=1) + "\n")


if __name__ == "__main__":
    main()
