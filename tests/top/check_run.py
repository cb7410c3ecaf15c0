#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_run.py  Top-level run checked against the reference model
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from iptfs_model import channel, decap, encap, trace  # noqa: E402
from iptfs_model import classifier as classify_module  # noqa: E402
from iptfs_model.setup import RunSetup, decap_sa, encap_sa  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import drop_checks  # noqa: E402
import reset_epochs  # noqa: E402

TUNNELS = 4
PORTS = 8
CORE_PERIOD_PS = 20000
DISTURBANCE_CYCLES = 4000
ETHERTYPE_PAUSE = 0x8808
OUTER_HEADER_BYTES = 46
HEADERLESS_BYTES = 48
ETHERNET_HEADER = 14
GAP_SLACK_CYCLES = 100
WIRE_BYTE_PS = 8000
PREAMBLE_FCS_BYTES = 12
SLOT_LIMIT = decap.SLOTS - 1
SA_WINDOW = (0x4000, 0x8000)

# Set by --top: the run comes from the top-level bench, whose trace is read
# back over the host bridge and whose PHY models count their frames
TOP_BENCH = False


class FileError(Exception):
    pass


# ---------------------------------------------------------------------------
# File parsing
# ---------------------------------------------------------------------------

def lines_of(path):
    if not path.is_file():
        raise FileError("%s is missing" % path.name)
    result = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.split("#", 1)[0].strip()
        if text:
            result.append((number, text))
    return result


def hex_bytes(text, where):
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise FileError("%s: bad hex bytes" % where) from None


def byte_list(words, where):
    try:
        return [int(word, 16) for word in words]
    except ValueError:
        raise FileError("%s: bad byte" % where) from None


def parse_host(path):
    commands = []
    for number, text in lines_of(path):
        where = "%s line %d" % (path.name, number)
        words = text.split()
        time = None
        if words[0].startswith("@"):
            time = int(words.pop(0)[1:])
        expected = None
        if "=" in words:
            split = words.index("=")
            expected = byte_list(words[split + 1:], where)
            words = words[:split]
        commands.append((time, byte_list(words, where), expected))
    return commands


def parse_inner(path):
    entries = []
    for number, text in lines_of(path):
        where = "%s line %d" % (path.name, number)
        words = text.split()
        if len(words) < 2 or not words[0].isdigit():
            raise FileError("%s: needs a gap and frame bytes" % where)
        errored = False
        abort = None
        for flag in words[2:]:
            if flag == "E":
                errored = True
            elif flag.startswith("X") and flag[1:].isdigit():
                abort = int(flag[1:])
            else:
                raise FileError("%s: unknown flag %s" % (where, flag))
        entries.append((hex_bytes(words[1], where), errored, abort))
    return entries


def parse_channel(path):
    actions = []
    for number, text in lines_of(path):
        try:
            actions.append(drop_checks.parse_channel_action(channel, text))
        except ValueError as error:
            raise FileError("%s line %d: %s" % (path.name, number, error)) \
                from None
    return actions


def parse_tx(path):
    frames = []
    for number, text in lines_of(path):
        where = "%s line %d" % (path.name, number)
        words = text.split()
        if len(words) not in (2, 3) or not words[0].isdigit():
            raise FileError("%s: needs a time and frame bytes" % where)
        if len(words) == 3 and words[2] != "E":
            raise FileError("%s: unknown flag %s" % (where, words[2]))
        # A frame cut between the two nibbles of a byte is a bad frame
        nibbles = words[1]
        odd = len(nibbles) % 2 == 1
        frames.append(dict(time=int(words[0]),
                           data=hex_bytes(nibbles[:len(nibbles) - odd],
                                          where),
                           errored=len(words) == 3 or odd))
    return frames


def parse_trace(path):
    records = []
    for number, text in lines_of(path):
        try:
            records.append(trace.Record.from_hex(text))
        except ValueError:
            raise FileError("%s line %d: bad record" % (path.name, number)) \
                from None
    return records


def parse_pairs(path, count=None):
    pairs = {}
    for number, text in lines_of(path):
        words = text.split()
        if len(words) < 2:
            raise FileError("%s line %d: needs two fields" % (path.name,
                                                              number))
        pairs[words[0]] = words[1:]
    if count is not None and len(pairs) != count:
        raise FileError("%s holds %d lines, %d needed" % (path.name,
                                                          len(pairs), count))
    return pairs


def parse_host_log(path):
    entries = []
    for number, text in lines_of(path):
        where = "%s line %d" % (path.name, number)
        words = text.split()
        if not words[0].startswith("@") or "=" not in words:
            raise FileError("%s: needs @cycle, bytes, = and answer" % where)
        split = words.index("=")
        entries.append((byte_list(words[1:split], where),
                        byte_list(words[split + 1:], where)))
    return entries


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, problems):
        if problems:
            self.failed += 1
            extra = "" if len(problems) == 1 else \
                " (and %d more)" % (len(problems) - 1)
            print("FAIL %s: %s%s" % (name, problems[0], extra))
        else:
            self.passed += 1
            print("PASS %s" % name)


class Run:
    def __init__(self, stimulus, capture):
        self.config = json.loads(self._read(stimulus / "config.json"))
        self.setup = RunSetup(self.config)
        self.host = parse_host(stimulus / "host.txt")
        self.inner = [parse_inner(stimulus / ("inner%d.txt" % port))
                      for port in range(TUNNELS)]
        self.channel = [parse_channel(stimulus / ("channel%d.txt" % tunnel))
                        for tunnel in range(TUNNELS)]
        # Frames sent into an outer port in place of its channel
        self.outer = [parse_inner(stimulus / ("outer%d.txt" % tunnel))
                      if (stimulus / ("outer%d.txt" % tunnel)).is_file()
                      else None for tunnel in range(TUNNELS)]
        lines_of(stimulus / "clocks.txt")
        self.readback = parse_pairs(stimulus / "readback.txt")

        self.tx = [parse_tx(capture / ("tx%d.txt" % port))
                   for port in range(PORTS)]
        self.trace = parse_trace(capture / "trace.txt")
        self.counters = parse_pairs(capture / "counters.txt")
        self.pause = parse_pairs(capture / "pause.txt", PORTS)
        self.host_log = parse_host_log(capture / "host_log.txt")
        self.run = parse_pairs(capture / "run.txt")
        for key in ("origin_ps", "start", "end", "status"):
            if key not in self.run:
                raise FileError("run.txt has no %s line" % key)
        try:
            self.origin_ps = int(self.run["origin_ps"][0])
            self.start = int(self.run["start"][0])
        except ValueError:
            raise FileError("run.txt: origin_ps and start must be numbers") \
                from None
        self.windows = self._disturbances()
        self.rekeys = self.config.get("rekeys", [])

    # -----------------------------------------------------------------------
    # Rekeys
    # -----------------------------------------------------------------------

    def disabled(self, sa, cycle):
        """The host had the SA disabled for its rekey near this cycle."""
        for plan in self.rekeys:
            if sa == plan["encap"]["index"]:
                begin = plan["disable"]
            elif sa == plan["decap"]["index"]:
                begin = plan["decap_disable"]
            else:
                continue
            if (self.start + begin - DISTURBANCE_CYCLES <= cycle
                    <= self.start + plan["enable"] + DISTURBANCE_CYCLES):
                return True
        return False

    def rekeyed_encap(self):
        return {plan["encap"]["index"]: [encap_sa(plan["encap"])]
                for plan in self.rekeys}

    def rekeyed_decap(self):
        return {plan["decap"]["index"]: decap_sa(plan["decap"])
                for plan in self.rekeys}

    @staticmethod
    def _read(path):
        if not path.is_file():
            raise FileError("%s is missing" % path.name)
        try:
            return path.read_text()
        except OSError as error:
            raise FileError(str(error)) from None

    # -----------------------------------------------------------------------
    # Disturbances
    # -----------------------------------------------------------------------

    def _disturbances(self):
        """Time windows, in trace cycles, in which a port may lose or cut
        frames."""
        windows = {port: [] for port in range(PORTS)}
        opened = {}
        for event in self.config["events"]:
            time = self.start + event["time"]
            kind = event["kind"]
            if kind in ("link", "rxclock"):
                key = (kind, event["port"])
                if event["state"] in ("down", "stop"):
                    opened[key] = time
                else:
                    begin = opened.pop(key, time)
                    windows[event["port"]].append((begin, time))
            elif kind == "soft_reset":
                if event["domain"] == "tx":
                    for port in range(PORTS):
                        windows[port].append((time, time))
                elif event["domain"] == "core":
                    for port in range(PORTS):
                        windows[port].append((time, 1 << 40))
                elif event["domain"].startswith("rx"):
                    windows[int(event["domain"][2:])].append((time, time))
            elif kind in ("core_reset", "board_reset") or (
                    kind == "pll" and event["pll"] == "main"):
                # Checked up to the reset here, and past it by reset_epochs
                for port in range(PORTS):
                    windows[port].append((time, 1 << 40))
            elif kind in ("pll", "first", "host_hold"):
                pass
            else:
                raise FileError("event %s is not supported by the checker"
                                % kind)
        for (kind, port), begin in opened.items():
            windows[port].append((begin, 1 << 40))
        return windows

    def near(self, port, cycle):
        return any(begin - DISTURBANCE_CYCLES <= cycle
                   <= end + DISTURBANCE_CYCLES
                   for begin, end in self.windows[port])

    def disturbed(self, port):
        return bool(self.windows[port])

    def touched(self, port, first, last):
        """A disturbance of the port lies between two cycles."""
        return any(begin - DISTURBANCE_CYCLES <= last
                   and first <= end + DISTURBANCE_CYCLES
                   for begin, end in self.windows[port])

    def cycle_of_ps(self, time):
        return (time - self.origin_ps) // CORE_PERIOD_PS


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_host(run):
    problems = []
    if len(run.host_log) != len(run.host):
        problems.append("%d commands logged, %d in host.txt" % (
            len(run.host_log), len(run.host)))
    for number, ((_, command, expected), (sent, answer)) in enumerate(
            zip(run.host, run.host_log), 1):
        if sent != command:
            problems.append("command %d logged as %s" % (number, sent))
        elif expected is not None and answer != expected:
            problems.append("command %d answered %s, expected %s" % (
                number, " ".join("%02X" % byte for byte in answer),
                " ".join("%02X" % byte for byte in expected)))
    return problems


def control_frame(frame):
    return len(frame) >= 14 and int.from_bytes(frame[12:14], "big") == \
        ETHERTYPE_PAUSE


def check_classify(run, port, records):
    """Returns problems and the packets passed to encap lane port. An
    errored frame whose header classifies to an SA may or may not have
    reached the lane before its end, so its packet is optional and the
    lane's rollback record decides."""
    problems = []
    classifier = run.setup.classifier(port)
    frames = [entry for entry in run.inner[port]
              if not control_frame(entry[0])]
    packets = []
    index = 0
    for record in records:
        while index < len(frames):
            frame, errored, abort = frames[index]
            received = frame if abort is None else frame[:abort]
            result = classifier.classify(frame, errored, abort)
            if (record.status == trace.STATUS_SA_DISABLED
                    and result.status == trace.STATUS_FORWARDED
                    and run.disabled(result.sa, record.timestamp)):
                result = classify_module.Classified(
                    trace.STATUS_SA_DISABLED, result.sa, known=result.known)
            if errored or abort is not None:
                clean = classifier.classify(received)
                if (record.status == clean.status
                        and clean.status != trace.STATUS_FORWARDED):
                    result = clean
            if (record.status == result.status
                    and (record.status == trace.STATUS_INNER_ERROR
                         or record.length == len(received))):
                break
            if not run.near(port, record.timestamp):
                problems.append("frame %d: status 0x%02x length %d, model "
                                "0x%02x length %d" % (
                                    index, record.status, record.length,
                                    result.status, len(received)))
                return problems, packets
            if record.status == trace.STATUS_INNER_ERROR:
                result = classifier.classify(frame, True, record.length)
                break
            index += 1
        else:
            problems.append("record %s has no frame" % record.describe())
            return problems, packets

        if record.status == trace.STATUS_INNER_ERROR:
            header = classifier.classify(frame)
            if header.passed:
                # An aborted or cut frame passes only the bytes that arrived
                data = header.packet[:max(0, record.length - ETHERNET_HEADER)]
                packets.append(encap.Packet(header.sa, data, True,
                                            optional=True,
                                            length=len(header.packet)))
        elif result.passed and result.status != trace.STATUS_FORWARDED:
            packets.append(encap.Packet(result.sa, result.packet, True,
                                        optional=True,
                                        length=result.length))
        elif result.passed:
            packets.append(encap.Packet(result.sa, result.packet))
        if (not errored and abort is None and record.known != result.known
                and not run.near(port, record.timestamp)):
            problems.append("%s: SA known %d, model %d" % (
                record.describe(), record.known, result.known))
            return problems, packets
        index += 1
    # Frames after the last record may meet a reset that never ends here
    last = records[-1].timestamp if records else 0
    if index < len(frames) and not run.touched(port, last, 1 << 40):
        problems.append("%d frames have no record" % (len(frames) - index))
    return problems, packets


def check_encap(run, tunnel, packets, records):
    lane = encap.EncapLane(run.setup.encap_sas(),
                           run.setup.tunnels[tunnel]["outer_source_mac"],
                           run.setup.tunnels[tunnel]["outer_next_hop"])
    # An epoch that ends in a core reset loses the records not yet stored
    open_end = TOP_BENCH and any(event["kind"] == "core_reset"
                                 for event in run.config["events"])
    try:
        dropped = encap.replay(lane, packets, records, run.rekeyed_encap(),
                               open_end)
    except encap.ReplayError as error:
        return [str(error)], lane, []
    return [], lane, dropped


def check_rekeys(tunnel, lane, records):
    """Event 0x20 per SA: one from the SA context when the SA stops and one
    from the lane for every payload freed unsent afterwards. The two
    sources reach the trace through separate ports, so only the count per
    SA and the fields are compared."""
    problems = []
    for record in records:
        if (record.port, record.status, record.sequence, record.length,
                record.argument) != (tunnel + 4, 0x06, 0xFFFFFFFF, 0, 0):
            problems.append("%s: a rekey record carries port %d, status 0x06 "
                            "and sequence 0xFFFFFFFF, and zero elsewhere"
                            % (record.describe(), tunnel + 4))
            break
    seen = collections.Counter(record.sa for record in records)
    wanted = collections.Counter(lane.rekeys)
    if seen != wanted:
        problems.append("rekey events per SA %s, model %s" % (
            dict(sorted(seen.items())), dict(sorted(wanted.items()))))
    return problems


# Payload discarded: a closed payload freed unsent while the outer link is down
EVENT_PAYLOAD_DISCARDED = 0x04


def check_discards(tunnel, records):
    """Every discard record repeats the SA, sequence number, data length
    and buffer of a payload-closed record of the lane that came before it
    and was not discarded already."""
    problems = []
    closed = collections.Counter()
    for record in records:
        key = (record.sa, record.sequence, record.length, record.argument)
        if record.event == trace.EVENT_PAYLOAD_CLOSED:
            closed[key] += 1
            continue
        if (record.port, record.status) != (tunnel + 4, trace.STATUS_LINK_DOWN):
            problems.append("%s: a discard record carries port %d and "
                            "status 0x07" % (record.describe(), tunnel + 4))
        elif closed[key] == 0:
            problems.append("%s: no payload closed with these fields" %
                            record.describe())
        else:
            closed[key] -= 1
    return problems


def without_pause(frames):
    return [frame for frame in frames if len(frame["data"]) < 14
            or int.from_bytes(frame["data"][12:14], "big") != ETHERTYPE_PAUSE]


def check_outer(run, tunnel, lane):
    """Returns problems and the frames that entered the channel. A model
    frame may be missing only where a disturbance of the port falls between
    the captured frames around it, because payloads closed while the outer
    link is down are freed unsent and a transmit reset loses the frame on
    the wire."""
    port = tunnel + 4
    problems = []
    expected = lane.frames()
    captured = without_pause(run.tx[port])
    index = 0
    previous = 0
    for position, frame in enumerate(captured):
        cycle = run.cycle_of_ps(frame["time"])
        data = frame["data"]
        if not frame["errored"]:
            if index < len(expected) and data == expected[index]:
                index += 1
                previous = cycle
                continue
            skip = None
            if run.touched(port, previous, cycle):
                for ahead in range(index, min(len(expected), index + 64)):
                    if expected[ahead] == data:
                        skip = ahead
                        break
            if skip is not None:
                index = skip + 1
                previous = cycle
                continue
        elif run.near(port, cycle):
            # Frame cut on the wire: its bytes are a prefix of a model frame
            limit = index + 1
            if run.touched(port, previous, cycle):
                limit = index + 64
            cut = None
            for ahead in range(index, min(len(expected), limit)):
                if expected[ahead][:len(data)] == data:
                    cut = ahead
                    break
            if cut is not None:
                index = cut + 1
                previous = cycle
                continue
            if len(data) < OUTER_HEADER_BYTES:
                previous = cycle
                continue
        problems.append("frame %d differs from model frame %d" % (
            position, index))
        return problems, captured
    if index < len(expected) and not run.touched(port, previous, 1 << 40):
        problems.append("%d model frames never sent" % (len(expected) - index))
    return problems, captured


def check_channel(run, tunnel, captured, records):
    """Returns problems and the arrivals paired with their records. A frame
    may have no record when it left while the port was disturbed, because
    a frame that reaches a receiver whose link is down is discarded."""
    port = tunnel + 4
    problems = []
    if run.outer[tunnel] is not None:
        # An epoch after a core reset gives the cycle at which each ends
        ends = run.config.get("outer_ends", {}).get(str(tunnel))
        # A frame ended with RX_ER reaches the lane only up to the abort
        arrivals = [(None, (data if abort is None else data[:abort],
                            errored or abort is not None,
                            ends[index] if ends else 0), False)
                    for index, (data, errored, abort) in enumerate(run.outer[tunnel])]
    else:
        ends = [run.cycle_of_ps(frame["time"] + WIRE_BYTE_PS * (
            len(frame["data"]) + PREAMBLE_FCS_BYTES)) for frame in captured]
        try:
            arrivals = drop_checks.apply_channel(
                channel, [(frame["data"], frame["errored"],
                           run.cycle_of_ps(frame["time"]))
                          for frame in captured], run.channel[tunnel], ends)
        except channel.Undecided as error:
            return [str(error)], []
    paired = []
    index = 0
    for record in records:
        while index < len(arrivals):
            _, (data, bad, sent), corrupt = arrivals[index]
            errored = bad or corrupt
            sequence = int.from_bytes(data[38:42], "big") \
                if len(data) >= 42 else None
            if record.sequence == sequence and (
                    record.sa == data[37]
                    or record.status == trace.STATUS_OUTER_MALFORMED):
                break
            if errored and record.status in (trace.STATUS_OUTER_ERROR,
                                             trace.STATUS_OUTER_MALFORMED):
                break
            # A frame cut inside its header names no SA, and is the first
            # arrival left when the disturbance met it. With the closing
            # word its length is at most six words.
            if (record.status == trace.STATUS_OUTER_ERROR
                    and (record.sa, record.sequence) == (0, 0)
                    and record.length <= HEADERLESS_BYTES
                    and run.near(port, record.timestamp)
                    and run.near(port, sent)):
                break
            if not run.near(port, record.timestamp) and \
                    not run.near(port, sent):
                problems.append("record %s, channel gives seq %s" % (
                    record.describe(),
                    "?" if sequence is None else "0x%x" % sequence))
                return problems, paired
            index += 1
        else:
            problems.append("record %s has no frame" % record.describe())
            return problems, paired
        if record.status == trace.STATUS_OUTER_ERROR and run.near(
                port, record.timestamp):
            errored = True
        paired.append((data, errored, record))
        index += 1
    unrecorded = [sent for _, (_, _, sent), _ in arrivals[index:]
                  if not run.near(port, sent)]
    if unrecorded:
        problems.append("%d channel frames have no record" % len(unrecorded))
    return problems, paired


class DecapResult:
    def __init__(self):
        self.problems = []
        self.moves = {}
        self.lost = {}
        self.drain_drops = {}
        self.exhausted = []
        self.refusals = []
        self.outcomes = []


class GapWatch:
    """The gap timer must expire once an SA has held a payload above its
    head for GAP_TIMER_CYCLES. The condition starts at the commit record
    that leaves the payload held and ends at the record that moves the head
    past it, so both ends are exact cycles of the trace."""

    def __init__(self, run):
        self.limit = run.config["gap_cycles"] + GAP_SLACK_CYCLES
        self.since = {}
        self.heads = {}
        self.reported = False

    def update(self, lane, cycle):
        for index, state in lane.state.items():
            waiting = state.head < decap.HEAD_LIMIT and any(
                sequence >= state.head for sequence in state.held)
            if not waiting or self.heads.get(index) != state.head:
                self.since.pop(index, None)
            if waiting and index not in self.since:
                self.since[index] = cycle
                self.heads[index] = state.head

    def late(self, cycle):
        if self.reported:
            return None
        for index, begin in sorted(self.since.items()):
            if cycle - begin > self.limit:
                self.reported = True
                return ("SA %d held a payload above head 0x%x from cycle %d "
                        "to %d without a gap declaration" % (
                            index, self.heads[index], begin, cycle))
        return None


def count_of(record):
    """Payload count of a gap, window-moved or flush record, whose bits
    31:16 are in the argument field."""
    return record.length | record.argument << 16


def check_decap(run, tunnel, paired, records):
    result = DecapResult()
    settings = run.setup.tunnels[tunnel]
    lane = decap.DecapLane(tunnel, run.setup.decap_sas(),
                           settings["inner_source_mac"],
                           settings["inner_peer"])
    lane.upper_bound = decap.SLOTS
    rekeyed = run.rekeyed_decap()
    arrivals = iter(paired)
    watch = GapWatch(run)
    previous = 0
    for record in records:
        where = record.describe()
        watch.update(lane, previous)
        late = watch.late(record.timestamp)
        if late:
            result.problems.append(late)
        previous = record.timestamp
        if record.event == trace.EVENT_FRAME_RECEIVED:
            data, errored, paired_record = next(arrivals)
            assert paired_record is record
            if (record.status == trace.STATUS_SA_MISMATCH
                    and record.sa in rekeyed
                    and run.disabled(record.sa, record.timestamp)):
                result.outcomes.append(decap.Outcome(
                    record.status, sa=record.sa, sequence=record.sequence))
                continue
            refused = record.status == trace.STATUS_EXHAUSTED
            if refused:
                result.refusals.append((
                    record.timestamp, lane.held_lower_bound(),
                    [(index, list(state.freed))
                     for index, state in lane.state.items()]))
            outcome = lane.receive(data, errored, refused)
            if not outcome.allows(record.status):
                result.problems.append("%s: model status 0x%02x" % (
                    where, outcome.status))
                return result, lane
            lane.take_alternative(outcome, record.status)
            if record.known != outcome.known and not errored:
                result.problems.append("%s: SA known %d, model %d" % (
                    where, record.known, outcome.known))
                return result, lane
            if outcome.violation:
                result.problems.append("%s: %s" % (where, outcome.violation))
            result.outcomes.append(outcome)
        elif record.event == trace.EVENT_GAP_DECLARED:
            answer = lane.gap(record.sa, record.sequence, count_of(record))
            if answer is not None:
                result.problems.append("%s: %s" % (where, answer))
                return result, lane
        elif record.event == trace.EVENT_WINDOW_FLUSHED:
            answer = lane.flush(record.sa)
            if answer != (record.sequence, count_of(record)):
                result.problems.append("%s: model flush gives %s" % (
                    where, answer))
                return result, lane
        elif (record.event == trace.EVENT_SA_QUIESCED
              and record.sa in rekeyed):
            lane.rekey(record.sa, rekeyed.pop(record.sa))
        elif record.event == trace.EVENT_WINDOW_MOVED:
            result.moves.setdefault(record.sa, []).append(
                (record.sequence, count_of(record)))
        elif record.event == trace.EVENT_PACKET_LOST:
            result.lost.setdefault(record.sa, []).append(
                (record.sequence, record.length))
        elif record.event == trace.EVENT_DECAP_PACKET_DROPPED:
            result.drain_drops.setdefault(record.sa, []).append(
                (record.status, record.sequence, record.length))
        elif record.event == trace.EVENT_SLOTS_EXHAUSTED:
            result.exhausted.append((record.sa, record.sequence))

    watch.update(lane, previous)
    late = watch.late(run.start + int(run.run["end"][0]))
    if late:
        result.problems.append(late)

    refused = [(outcome.sa, outcome.sequence) for outcome in result.outcomes
               if outcome.status == trace.STATUS_EXHAUSTED]
    if sorted(result.exhausted) != sorted(refused):
        result.problems.append("slots-exhausted events %s, refusals %s" % (
            result.exhausted[:4], refused[:4]))
    return result, lane


def check_inner(run, tunnel, lane):
    """Returns problems and the start cycle of each SA's frames. A frame cut
    on the wire near a disturbance is taken as the SA's next frame when it
    is a prefix of it, and model frames may be missing only where a
    disturbance falls between the captured frames around them, because a
    transmit reset loses the frame that it cuts."""
    problems = []
    expected = {index: lane.frames(index)
                for index in run.setup.decap_of_tunnel(tunnel)}
    position = {index: 0 for index in expected}
    starts = {index: [] for index in expected}
    captured = without_pause(run.tx[tunnel])
    previous = 0
    for number, frame in enumerate(captured):
        cycle = run.cycle_of_ps(frame["time"])
        data = frame["data"]
        owner = None
        if not frame["errored"]:
            for index, frames in expected.items():
                if position[index] < len(frames) and \
                        frames[position[index]] == data:
                    owner = index
                    break
            if owner is None and run.touched(tunnel, previous, cycle):
                for index, frames in expected.items():
                    ahead = frames[position[index]:position[index] + 64]
                    if data in ahead:
                        skipped = ahead.index(data)
                        starts[index] += [cycle] * skipped
                        position[index] += skipped
                        owner = index
                        break
        elif run.near(tunnel, cycle):
            matching = [index for index, frames in expected.items()
                        if position[index] < len(frames)
                        and len(data) > ETHERNET_HEADER
                        and frames[position[index]][:len(data)] == data]
            if len(matching) == 1:
                owner = matching[0]
            else:
                previous = cycle
                continue
        if owner is None:
            problems.append("frame %d is not the next frame of any SA" %
                            number)
            return problems, starts
        starts[owner].append(cycle)
        position[owner] += 1
        previous = cycle
    if not run.touched(tunnel, previous, 1 << 40):
        for index, frames in expected.items():
            if position[index] < len(frames):
                problems.append("SA %d: %d model frames never sent" % (
                    index, len(frames) - position[index]))
    return problems, starts


def check_refusals(run, result, starts):
    problems = []
    for cycle, lower, freed in result.refusals:
        unproven = 0
        for index, counts in freed:
            times = starts.get(index, [])
            for count in counts:
                if count + 1 >= len(times) or times[count + 1] > cycle:
                    unproven += 1
        if lower + unproven < SLOT_LIMIT:
            problems.append("refusal at cycle %d with at most %d slots held"
                            % (cycle, lower + unproven))
    return problems


def check_losses(run, tunnel, result, lane):
    problems = []
    for index in run.setup.decap_of_tunnel(tunnel):
        state = lane.sa_state(index)
        if result.lost.get(index, []) != state.lost_packets:
            problems.append("SA %d packets lost %s, model %s" % (
                index, result.lost.get(index, [])[:4],
                state.lost_packets[:4]))
        dropped = [(drop.status, drop.sequence, drop.length)
                   for drop in state.dropped_packets]
        if result.drain_drops.get(index, []) != dropped:
            problems.append("SA %d packets dropped in the drain %s, model %s" % (
                index, result.drain_drops.get(index, [])[:4], dropped[:4]))
        if result.moves.get(index, []) != state.moves:
            problems.append("SA %d window moves %s, model %s" % (
                index, result.moves.get(index, [])[:4], state.moves[:4]))
    return problems


def expected_counters(run, tunnel, classify_records, encap_lane, dropped,
                      decap_result, decap_lane):
    figures = {}
    statuses = [record.status for record in classify_records]
    for name, code in (("INNER_FORWARDED", 0x00), ("INNER_ERRORED", 0x01),
                       ("INNER_NOT_IP", 0x02), ("INNER_MALFORMED", 0x03),
                       ("INNER_NO_RULE", 0x04), ("INNER_SA_REFUSED", 0x05)):
        figures["t%d.%s" % (tunnel, name)] = statuses.count(code)

    lane_sas = set(run.setup.encap_of_tunnel(tunnel))
    closes = [close for close in encap_lane.closes if close.sa in lane_sas]
    for name, code in (("FULL", 0x20), ("IDLE", 0x21), ("EVICTED", 0x22),
                       ("FLUSH", 0x23), ("LINK_DOWN", 0x24),
                       ("DISABLE", 0x25), ("ROLLBACK", 0x26), ("AGE", 0x27)):
        figures["t%d.ENCAP_CLOSED_%s" % (tunnel, name)] = sum(
            1 for close in closes if close.reason == code)
    figures["t%d.ENCAP_PACKETS" % tunnel] = sum(
        encap_lane.packets_packed.values())
    figures["t%d.ENCAP_LINK_DOWN_DROPS" % tunnel] = len(dropped)
    for name, code in (("STOPPED_DROPS", trace.STATUS_SA_STOPPED),
                       ("ROLLBACKS", trace.STATUS_INNER_ERROR)):
        figures["t%d.ENCAP_%s" % (tunnel, name)] = sum(
            1 for drop in encap_lane.drops
            if drop.sa in lane_sas and drop.reason == code)

    # Gauges after the settling time
    figures["t%d.ENCAP_OPEN_PAYLOADS" % tunnel] = sum(
        1 for sa in encap_lane.open if sa in lane_sas)
    figures["t%d.ENCAP_BUFFERS_IN_USE" % tunnel] = figures[
        "t%d.ENCAP_OPEN_PAYLOADS" % tunnel]
    figures["t%d.DECAP_SLOTS_IN_USE" % tunnel] = \
        decap_lane.held_lower_bound()

    outcomes = [outcome.status for outcome in decap_result.outcomes]
    for name, code in (("KEPT", 0x10), ("KEPT_BEYOND", 0x11),
                       ("LATE", 0x12), ("DUPLICATE", 0x13),
                       ("REPLAY", 0x14), ("ERRORED", 0x15),
                       ("MALFORMED", 0x16), ("SA_MISMATCH", 0x17),
                       ("EXHAUSTED", 0x18), ("SEQUENCE_ZERO", 0x19)):
        figures["t%d.DECAP_%s" % (tunnel, name)] = outcomes.count(code)

    sent = lost = declared = 0
    for index in run.setup.decap_of_tunnel(tunnel):
        statistics = decap_lane.statistics(index)
        for part in [statistics] + decap_lane.sa_state(index).retired:
            sent += part.sent
            lost += part.packets_lost
            declared += part.payloads_lost
        for word, high, low in ((3, "kept", "sent"),
                                (4, "payloads_lost", "late"),
                                (5, "duplicate", "replay"),
                                (6, "exhausted", "packets_lost"),
                                (7, "malformed", "errored")):
            figures["sa%d.w%d.high" % (index, word)] = getattr(statistics,
                                                               high)
            figures["sa%d.w%d.low" % (index, word)] = getattr(statistics, low)
        # A frame cut inside its header is counted for no SA, and the model
        # cannot tell where the cut fell, so a disturbed port's SA error
        # counts are read but not compared
        if run.disturbed(tunnel + 4):
            figures.pop("sa%d.w7.high" % index)
            figures.pop("sa%d.w7.low" % index)
    figures["t%d.DECAP_PACKETS_SENT" % tunnel] = sent
    figures["t%d.DECAP_PACKETS_LOST" % tunnel] = lost
    figures["t%d.DECAP_PAYLOADS_LOST" % tunnel] = declared

    # Encap SA counters, added by the closer for every payload it closes. A
    # rekey writes them again, so a rekeyed SA is not compared.
    rekeyed = {plan["encap"]["index"] for plan in run.rekeys}
    for sa in sorted(lane_sas - rekeyed):
        entry = run.setup.encap_entries[sa]
        size = entry["payload_size"]
        sent = [close for close in closes if close.sa == sa and not close.dropped]
        figures["sa%d.w3.high" % sa] = encap_lane.packets_packed.get(sa, 0)
        figures["sa%d.w4.high" % sa] = len(sent)
        figures["sa%d.w4.low" % sa] = sum(1 for close in sent
                                          if close.reason != trace.CLOSE_FULL)
        figures["sa%d.w5.high" % sa] = sum(close.length for close in sent)
        figures["sa%d.w5.low" % sa] = sum(size - 4 - close.length for close in sent)
        figures["sa%d.w3.low" % sa] = sum(
            1 for drop in list(encap_lane.drops) + list(dropped)
            if drop.sa == sa)

    # Lane ECC counters stay at zero, because no bench run injects an error
    for name in ("ENCAP_ECC_CORRECTED", "ENCAP_ECC_UNCORRECTED",
                 "DECAP_ECC_CORRECTED", "DECAP_ECC_UNCORRECTED"):
        figures["t%d.%s" % (tunnel, name)] = 0
    return figures


def check_counters(run, figures):
    problems = []
    for name in run.readback:
        if name not in run.counters:
            problems.append("%s was not read back" % name)
            continue
        words = run.counters[name]
        if len(words) > 1:
            problems.append("%s read with status %s" % (name, words[1]))
            continue
        try:
            value = int(words[0], 0)
        except ValueError:
            problems.append("%s: bad value %s" % (name, words[0]))
            continue
        if name in figures and value != figures[name] & 0xFFFFFFFF:
            problems.append("%s = %d, model %d" % (name, value,
                                                   figures[name]))
    return problems


def parse_phy(path):
    counts = {}
    for number, text in lines_of(path):
        words = text.split()
        if len(words) != 7 or not all(word.isdigit() for word in words):
            raise FileError("%s line %d: needs a port and six counts" % (
                path.name, number))
        counts[int(words[0])] = dict(zip(("good", "octets", "pause", "bad",
                                          "short", "cut"),
                                         map(int, words[1:])))
    if sorted(counts) != list(range(PORTS)):
        raise FileError("%s needs one line per port" % path.name)
    return counts


def port_figures(run, capture):
    """MAC counters of every port that no event touched, from the frames
    that the PHY models sent and the capture models saw. A core reset
    clears them, so runs split at a core reset are not compared."""
    figures = {}
    if run.config.get("epoch") is not None or not TOP_BENCH:
        return figures
    counts = parse_phy(capture / "phy.txt")
    allow_pause = run.config["options"].get("allow_pause")
    for port in range(PORTS):
        if run.disturbed(port):
            continue
        sent = counts[port]
        prefix = "p%d." % port
        figures[prefix + "RX_FRAMES"] = sent["good"]
        figures[prefix + "RX_OCTETS"] = sent["octets"]
        figures[prefix + "RX_FCS_ERRORS"] = sent["bad"]
        figures[prefix + "RX_LENGTH_ERRORS"] = sent["short"]
        figures[prefix + "RX_ABORTED"] = sent["cut"]
        figures[prefix + "PAUSE_RECEIVED"] = sent["pause"]
        if not allow_pause:
            figures[prefix + "RX_OVERFLOW_DROPS"] = 0
        frames = without_pause(run.tx[port])
        good = [frame for frame in frames if not frame["errored"]]
        figures[prefix + "TX_FRAMES"] = len(good)
        figures[prefix + "TX_OCTETS"] = sum(len(frame["data"]) + 4
                                            for frame in good)
        figures[prefix + "TX_UNDERRUNS"] = len(frames) - len(good)
        figures[prefix + "TX_DROPPED"] = 0
        figures[prefix + "PAUSE_SENT"] = int(run.pause[str(port)][0])

    # Refused SA context writes, counted from the host's own log
    figures["g.REFUSED_SA_WRITES"] = sum(
        1 for command, answer in run.host_log
        if len(command) == 7 and command[0] == 0xA1
        and SA_WINDOW[0] <= (command[1] << 8 | command[2]) < SA_WINDOW[1]
        and answer == [0x01])
    figures["g.SA_ECC_CORRECTED"] = 0
    figures["g.SA_ECC_UNCORRECTED"] = 0
    return figures


def check_frame_records(run, capture):
    """One frame-received record for every frame that the PHY model of an
    undisturbed port sent, PAUSE frames excepted."""
    counts = parse_phy(capture / "phy.txt")
    problems = []
    for port in range(PORTS):
        if run.disturbed(port):
            continue
        sent = counts[port]
        expected = sent["good"] + sent["bad"] + sent["short"]
        seen = sum(1 for record in run.trace
                   if record.event == trace.EVENT_FRAME_RECEIVED
                   and record.port == port)
        if seen != expected:
            problems.append("port %d: %d frame records, %d frames sent" % (
                port, seen, expected))
    return problems


def check_occupancy(run, capture):
    """Highest gauges of the run against the limits the options set."""
    options = run.config["options"]
    limits = (("encap_buffers", options.get("max_encap_buffers")),
              ("decap_slots", options.get("max_decap_slots")))
    if all(limit is None for _, limit in limits):
        return None
    problems = []
    try:
        lines = lines_of(capture / "occupancy.txt")
    except FileError as error:
        return [str(error)]
    seen = {}
    for number, text in lines:
        words = text.split()
        if len(words) < 2 or words[0] != "tunnel":
            return ["occupancy.txt line %d: needs tunnel and gauges" % number]
        for position in range(2, len(words) - 1, 3):
            seen[(int(words[1]), words[position])] = int(words[position + 1])
    for name, limit in limits:
        if limit is None:
            continue
        for tunnel in range(TUNNELS):
            highest = seen.get((tunnel, name))
            if highest is None:
                problems.append("occupancy.txt has no %s of tunnel %d" % (
                    name, tunnel))
            elif highest > limit:
                problems.append("tunnel %d %s reached %d, limit %d" % (
                    tunnel, name, highest, limit))
    return problems


def check_pause(run):
    if run.config["options"].get("allow_pause"):
        return []
    problems = []
    for port in range(PORTS):
        words = run.pause.get(str(port))
        if words is None:
            problems.append("pause.txt has no line for port %d" % port)
        elif words[0] != "0":
            problems.append("port %d sent %s PAUSE frames" % (port, words[0]))
    return problems


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def lane_of_record(run, record):
    """(unit, tunnel) that wrote a record, or None."""
    event = record.event
    if event == trace.EVENT_FRAME_RECEIVED:
        if record.port < TUNNELS:
            return ("classify", record.port)
        if record.port < PORTS:
            return ("decap", record.port - TUNNELS)
        return None
    if event in (trace.EVENT_PAYLOAD_CLOSED, trace.EVENT_PACKET_DROPPED,
                 trace.EVENT_REKEY_NEEDED, EVENT_PAYLOAD_DISCARDED):
        entry = run.setup.encap_entries.get(record.sa)
        return None if entry is None else ("encap", entry["tunnel"])
    if event in (trace.EVENT_GAP_DECLARED, trace.EVENT_WINDOW_MOVED,
                 trace.EVENT_SLOTS_EXHAUSTED, trace.EVENT_WINDOW_FLUSHED,
                 trace.EVENT_PACKET_LOST, drop_checks.DECAP_PACKET_DROPPED):
        entry = run.setup.decap_entries.get(record.sa)
        return None if entry is None else ("decap", entry["tunnel"])
    if event == trace.EVENT_SA_QUIESCED:
        if record.sa in run.setup.encap_entries:
            return ("encap", run.setup.encap_entries[record.sa]["tunnel"])
        if record.sa in run.setup.decap_entries:
            return ("decap", run.setup.decap_entries[record.sa]["tunnel"])
    return None


def check(stimulus, capture):
    return reset_epochs.check(sys.modules[__name__], stimulus, capture)


def check_plain(stimulus, capture):
    results = Results()
    try:
        run = Run(stimulus, capture)
    except (FileError, json.JSONDecodeError, KeyError, ValueError) as error:
        results.report("files", [str(error)])
        return results
    results.report("files", [])
    if run.config.get("counter_trigger") and not drop_checks.check_trigger(
            sys.modules[__name__], run, stimulus, capture, results):
        results.report("run", [] if run.run["status"] == ["complete"]
                       else ["status %s" % " ".join(run.run["status"])])
        results.report("host", check_host(run))
        return results
    results.report("run", [] if run.run["status"] == ["complete"]
                   else ["status %s" % " ".join(run.run["status"])])
    results.report("host", check_host(run))

    # Trace records by unit
    streams = {}
    unknown = []
    for record in run.trace:
        if record.event == trace.EVENT_RECORDS_LOST:
            # The ring restarts after an sdram reset, and the records
            # offered meanwhile are counted in one records-lost record
            if not run.config.get("trace_restart"):
                unknown.append("trace capture lost %d records" % record.length)
            continue
        lane = lane_of_record(run, record)
        if lane is None:
            unknown.append("record not from a known unit: %s" %
                           record.describe())
            continue
        streams.setdefault(lane, []).append(record)
    results.report("trace", unknown)

    figures = {}
    drop_figures = drop_checks.ModelFigures()
    for tunnel in range(TUNNELS):
        classify_records = streams.get(("classify", tunnel), [])
        problems, packets = check_classify(run, tunnel, classify_records)
        results.report("classify %d" % tunnel, problems)

        encap_stream = streams.get(("encap", tunnel), [])
        encap_records = [record for record in encap_stream
                         if record.event not in (trace.EVENT_REKEY_NEEDED,
                                                 EVENT_PAYLOAD_DISCARDED)]
        problems, encap_lane, dropped = check_encap(run, tunnel, packets,
                                                    encap_records)
        results.report("encap %d" % tunnel, problems)
        results.report("discard %d" % tunnel, check_discards(
            tunnel, [record for record in encap_stream
                     if record.event in (trace.EVENT_PAYLOAD_CLOSED,
                                         EVENT_PAYLOAD_DISCARDED)]))
        results.report("rekey %d" % tunnel, check_rekeys(
            tunnel, encap_lane, [record for record in encap_stream
                                 if record.event ==
                                 trace.EVENT_REKEY_NEEDED]))

        problems, captured = check_outer(run, tunnel, encap_lane)
        results.report("outer %d" % tunnel, problems)

        decap_records = streams.get(("decap", tunnel), [])
        received = [record for record in decap_records
                    if record.event == trace.EVENT_FRAME_RECEIVED]
        problems, paired = check_channel(run, tunnel, captured, received)
        results.report("channel %d" % tunnel, problems)
        if problems:
            decap_records = [record for record in decap_records
                             if record.event != trace.EVENT_FRAME_RECEIVED
                             or any(record is pair[2] for pair in paired)]
        decap_result, decap_lane = check_decap(run, tunnel, paired,
                                               decap_records)

        problems, starts = check_inner(run, tunnel, decap_lane)
        decap_result.problems += check_refusals(run, decap_result, starts)
        results.report("decap %d" % tunnel, decap_result.problems)
        results.report("inner %d" % tunnel, problems)
        results.report("losses %d" % tunnel,
                       check_losses(run, tunnel, decap_result, decap_lane))

        figures.update(expected_counters(run, tunnel, classify_records,
                                         encap_lane, dropped, decap_result,
                                         decap_lane))
        drop_figures.add_tunnel(run, tunnel, encap_lane, decap_result,
                                decap_lane)

    try:
        figures.update(port_figures(run, capture))
    except FileError as error:
        results.report("port counters", [str(error)])
    results.report("counters", check_counters(run, figures))
    # Only the top-level bench reads the drop counters back
    if TOP_BENCH:
        try:
            drop_checks.check_counters(run, capture, drop_figures, results)
        except (OSError, ValueError) as error:
            results.report("drop counters", [str(error)])
    if TOP_BENCH and run.config.get("epoch") is None:
        try:
            results.report("frame records", check_frame_records(run, capture))
        except FileError as error:
            results.report("frame records", [str(error)])
    results.report("pause", check_pause(run))
    occupancy = check_occupancy(run, capture)
    if occupancy is not None:
        results.report("occupancy", occupancy)
    for port in run.config.get("cut_in_header", []):
        cut = [record for record in run.trace
               if record.event == trace.EVENT_FRAME_RECEIVED
               and record.port == port
               and record.status == trace.STATUS_OUTER_ERROR
               and (record.sa, record.sequence) == (0, 0)]
        results.report("header cut %d" % port, [] if cut else [
            "no record of status 0x15 without an SA on port %d" % port])
    refusals = [record for record in run.trace
                if record.event == trace.EVENT_FRAME_RECEIVED
                and record.status == trace.STATUS_EXHAUSTED]
    if run.config["options"].get("no_exhaustion"):
        results.report("exhaustion", ["%s refused" % record.describe()
                                      for record in refusals])
    limit = run.config["options"].get("max_refusals")
    if limit is not None:
        problems = []
        for port in range(4, 8):
            count = sum(1 for record in refusals if record.port == port)
            if count > limit:
                problems.append("%d refusals on port %d, at most %d" % (
                    count, port, limit))
        results.report("refusals", problems)
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Check a top-level run against the reference model.")
    parser.add_argument("stimulus", type=pathlib.Path)
    parser.add_argument("capture", type=pathlib.Path)
    parser.add_argument("--top", action="store_true",
                        help="top-level run: trace read back over the bridge")
    options = parser.parse_args()
    global TOP_BENCH
    TOP_BENCH = options.top
    try:
        results = check(options.stimulus, options.capture)
    except Exception as error:  # a crash is a failed check, never a pass
        print("FAIL checker: %s: %s" % (type(error).__name__, error))
        results = Results()
        results.failed = 1
    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
