# ---------------------------------------------------------------------------
# drop_checks.py  Drop-reason counters and counter trigger checks
# ---------------------------------------------------------------------------

import collections
import pathlib
import sys

SAS = 256
SLOTS = 16
DROP_BASE = 0xC000
PORT_NONE = 15
WRAP = 1 << 32

# Event and status codes of the counting table
FRAME_RECEIVED = 0x01
PACKET_DROPPED = 0x03
PAYLOAD_DISCARDED = 0x04
GAP_DECLARED = 0x10
WINDOW_MOVED = 0x11
WINDOW_FLUSHED = 0x13
PACKET_LOST = 0x14
DECAP_PACKET_DROPPED = 0x15
REKEY_NEEDED = 0x20

COUNT_EVENTS = (GAP_DECLARED, WINDOW_MOVED, WINDOW_FLUSHED)

CLASSIFIER_REASONS = {0x01: 0, 0x05: 1}
LANE_DROP_REASONS = {0x01: 0, 0x05: 1, 0x06: 2, 0x07: 3}
DECAP_FRAME_REASONS = {0x12: 18, 0x13: 19, 0x14: 20, 0x15: 21, 0x16: 22,
                       0x17: 23, 0x18: 24, 0x19: 25}
DECAP_DROP_REASONS = {0x1A: 26, 0x1B: 27, 0x1C: 28}

# Drop counters that equal SA context words, as (word, half): reasons
DECAP_WORD_REASONS = {
    (4, "high"): (16,), (6, "low"): (17,), (4, "low"): (18,),
    (5, "high"): (19,), (5, "low"): (20,), (6, "high"): (24,),
    (7, "low"): (21,), (7, "high"): (22, 26, 27, 28),
}

# Trigger registers, offsets from the trace base
TRACE_BASE = 0x8000
CONTROL = 0x00
START_TRIGGER = 0x18
STOP_TRIGGER = 0x20
POST_TRIGGER_COUNT = 0x2C
COUNTER_TRIGGER_SA = 0x68
COUNTER_TRIGGER_MASK = 0x6C
COUNTER_TRIGGER_THRESHOLD = 0x70
TRIGGER_ENABLE = 1 << 31
TRIGGER_COUNTER = 1 << 30
EVERY_SA = 1 << 8


def drop_name(sa, slot):
    return "sa%d.drop%d" % (sa, slot)


def drop_address(sa, slot):
    return DROP_BASE + 64 * sa + 4 * slot


# ---------------------------------------------------------------------------
# Channel rewrite of frame bytes
# ---------------------------------------------------------------------------

def parse_poke(line):
    """poke <offset> <hex>: the frame passes with its bytes from the offset
    replaced, and the PHY model sends it with a good FCS."""
    words = line.split()
    if len(words) != 3 or words[0] != "poke" or not words[1].isdigit():
        raise ValueError("poke needs an offset and hex bytes: %r" % line)
    try:
        data = bytes.fromhex(words[2])
    except ValueError:
        raise ValueError("poke needs hex bytes: %r" % line) from None
    if not data:
        raise ValueError("poke needs hex bytes: %r" % line)
    return ("poke", (int(words[1]), data))


def parse_channel_action(channel, line):
    if line.split()[0] == "poke":
        return parse_poke(line)
    return channel.parse_action(line)


def apply_channel(channel, frames, actions, ends=None):
    """channel.apply with every poke taken as a pass of the rewritten frame."""
    frames = list(frames)
    plain = []
    for index, action in enumerate(actions):
        if action[0] == "poke" and index < len(frames):
            offset, data = action[1]
            frame = frames[index]
            patched = bytearray(frame[0])
            patched[offset:offset + len(data)] = data
            frames[index] = (bytes(patched),) + tuple(frame[1:])
            plain.append(("pass", 0))
        else:
            plain.append(("pass", 0) if action[0] == "poke" else action)
    return channel.apply(frames, plain, ends)


# ---------------------------------------------------------------------------
# Counting table
# ---------------------------------------------------------------------------

def fields(value):
    return dict(timestamp=(value >> 96) & 0xFFFFFFFF, event=(value >> 88) & 0xFF,
                status=(value >> 80) & 0xFF, sa=(value >> 72) & 0xFF,
                port=(value >> 68) & 0xF, known=(value >> 64) & 1,
                sequence=(value >> 32) & 0xFFFFFFFF, length=(value >> 16) & 0xFFFF,
                argument=value & 0xFFFF)


def reason_of(value):
    """(reason index, count) that a record adds, or None."""
    record = fields(value)
    if not record["known"] or record["port"] == PORT_NONE:
        return None
    event, status = record["event"], record["status"]
    reason = None
    count = 1
    if event == FRAME_RECEIVED and record["port"] < 4:
        # A frame already passed on is counted by the lane's drop record
        if status == 0x01 and record["argument"] & 1:
            return None
        reason = CLASSIFIER_REASONS.get(status)
    elif event == FRAME_RECEIVED:
        reason = DECAP_FRAME_REASONS.get(status)
    elif event == PACKET_DROPPED:
        reason = LANE_DROP_REASONS.get(status)
    elif event == PAYLOAD_DISCARDED and status == 0x07:
        reason = 4
    elif event == REKEY_NEEDED and status == 0x06:
        reason = 5
    elif event in COUNT_EVENTS:
        reason = 16
        count = record["length"] | record["argument"] << 16
    elif event == PACKET_LOST:
        reason = 17
    elif event == DECAP_PACKET_DROPPED:
        reason = DECAP_DROP_REASONS.get(status)
    if reason is None:
        return None
    return reason, count


def tally(values):
    """Counters that a record stream gives, keyed by (SA, reason), and the
    index of every record at which a counter moved."""
    counts = collections.Counter()
    for value in values:
        counted = reason_of(value)
        if counted is not None:
            reason, count = counted
            key = (fields(value)["sa"], reason)
            counts[key] = (counts[key] + count) % WRAP
    return counts


def trace_values(capture):
    values = []
    path = capture / "trace.txt"
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        if len(text) != 32:
            raise ValueError("trace.txt line %d: bad record" % number)
        values.append(int(text, 16))
    return values


# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

def read_counters(run):
    """Every drop counter read back, keyed by (SA, slot). Returns the values
    and the problems of names missing, unparsed or answered with an error."""
    values = {}
    problems = []
    for sa in range(SAS):
        for slot in range(SLOTS):
            name = drop_name(sa, slot)
            words = run.counters.get(name)
            if words is None:
                problems.append("%s was not read back" % name)
                continue
            if len(words) > 1:
                problems.append("%s read with status %s" % (name, words[1]))
                continue
            try:
                values[(sa, slot)] = int(words[0], 0)
            except ValueError:
                problems.append("%s: bad value %s" % (name, words[0]))
    return values, problems


def direction_of(run, sa):
    if sa in run.setup.encap_entries:
        return "encap"
    if sa in run.setup.decap_entries:
        return "decap"
    return None


def counter_key(sa, reason):
    return sa, reason % SLOTS


# ---------------------------------------------------------------------------
# Model figures
# ---------------------------------------------------------------------------

class ModelFigures:
    """Per-SA drop counts that the model gives where they do not depend on
    timing. Reasons that the model decides only from the trace (timed
    drops, discards, quiesce races) are compared with the trace tally."""

    def __init__(self):
        self.figures = {}

    def add(self, sa, reason, count):
        key = (sa, reason)
        self.figures[key] = self.figures.get(key, 0) + count

    def add_tunnel(self, run, tunnel, encap_lane, decap_result, decap_lane):
        lane_sas = set(run.setup.encap_of_tunnel(tunnel))
        for drop in encap_lane.drops:
            if drop.sa in lane_sas and drop.reason == 0x06:
                self.add(drop.sa, 2, 1)
        for sa in lane_sas:
            self.add(sa, 2, 0)

        for index in run.setup.decap_of_tunnel(tunnel):
            state = decap_lane.sa_state(index)
            for part in [state.statistics] + state.retired:
                self.add(index, 16, part.payloads_lost)
                self.add(index, 17, part.packets_lost)
                self.add(index, 18, part.late)
                self.add(index, 19, part.duplicate)
                self.add(index, 20, part.replay)
                self.add(index, 24, part.exhausted)
            self.add(index, 25, sum(1 for outcome in decap_result.outcomes
                                    if outcome.sa == index
                                    and outcome.status == 0x19))
            for drop in state.dropped_packets:
                self.add(index, DECAP_DROP_REASONS[drop.status], 1)
            for reason in DECAP_DROP_REASONS.values():
                self.add(index, reason, 0)

            # A frame cut inside its header on a disturbed port may or may
            # not have reached the SA test
            statuses = (0x17,) if run.disturbed(tunnel + 4) else (0x15, 0x16, 0x17)
            for status in statuses:
                self.add(index, DECAP_FRAME_REASONS[status], sum(
                    1 for outcome in decap_result.outcomes
                    if outcome.sa == index and outcome.known
                    and outcome.status == status))


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def trace_complete(run):
    return not run.config.get("counter_trigger") or run.config.get("trigger_silent")


def check_counters(run, capture, model, results):
    """Read-back drop counters against the trace tally, the model and the
    SA context words. Runs whose read-back list holds no drop counter are
    epochs that end in a reset, and are not compared."""
    names = [name for name in run.readback if ".drop" in name]
    if not names and run.config.get("epoch") is not None:
        return
    values, problems = read_counters(run)
    if problems:
        results.report("drop counters", problems)
        return
    counts = tally(trace_values(capture))
    rekeyed = {plan["encap"]["index"] for plan in run.rekeys} | \
        {plan["decap"]["index"] for plan in run.rekeys}

    # Trace tally: every counter of every SA
    problems = []
    complete = trace_complete(run)
    for (sa, slot), value in sorted(values.items()):
        direction = direction_of(run, sa)
        reason = slot + (16 if direction == "decap" else 0)
        expected = counts.get((sa, reason), 0)
        stray = counts.get((sa, reason ^ 16), 0)
        if stray:
            problems.append("SA %d counts %d records of reason %d, which is of the other "
                            "direction" % (sa, stray, reason ^ 16))
        if complete and value != expected:
            problems.append("SA %d reason %d = %d, trace gives %d" % (sa, reason, value,
                                                                     expected))
        elif not complete and value < expected:
            problems.append("SA %d reason %d = %d, below the %d of the stored trace" % (
                sa, reason, value, expected))
    results.report("drop counters trace", problems)

    # Model
    problems = []
    if complete:
        for (sa, reason), figure in sorted(model.figures.items()):
            value = values.get(counter_key(sa, reason))
            if value != figure % WRAP:
                problems.append("SA %d reason %d = %s, model %d" % (sa, reason, value,
                                                                   figure))
    results.report("drop counters model", problems)

    # SA context words, which a rekey writes again
    problems = []
    for sa in sorted(run.setup.decap_entries):
        if sa in rekeyed:
            continue
        for (word, half), reasons in DECAP_WORD_REASONS.items():
            name = "sa%d.w%d.%s" % (sa, word, half)
            words = run.counters.get(name)
            if words is None or len(words) > 1:
                problems.append("%s not read back" % name)
                continue
            total = sum(values[counter_key(sa, reason)] for reason in reasons) % WRAP
            if int(words[0], 0) != total:
                problems.append("%s = %d, drop counters %s give %d" % (
                    name, int(words[0], 0), "+".join(map(str, reasons)), total))
    for sa in sorted(run.setup.encap_entries):
        if sa in rekeyed:
            continue
        name = "sa%d.w3.low" % sa
        words = run.counters.get(name)
        if words is None or len(words) > 1:
            problems.append("%s not read back" % name)
            continue
        lane_drops = sum(1 for value in trace_values(capture)
                         if fields(value)["event"] == PACKET_DROPPED
                         and fields(value)["sa"] == sa and reason_of(value))
        if complete and int(words[0], 0) != lane_drops:
            problems.append("%s = %d, %d counted lane drop records" % (
                name, int(words[0], 0), lane_drops))
    results.report("drop counters words", problems)

    check_case(run, values, trace_values(capture), results)

    problems = []
    for name in ("g.DROP_ECC_CORRECTED", "g.DROP_ECC_UNCORRECTED"):
        words = run.counters.get(name)
        if words is None or len(words) > 1 or int(words[0], 0) != 0:
            problems.append("%s reads %s, 0 expected" % (name, words))
    results.report("drop counters ecc", problems)


def check_case(run, values, records, results):
    """Figures that a directed case states: its nonzero counters, SAs that
    must count nothing, and an outer port whose frames name no SA."""
    expected = run.config.get("expect_drops")
    if expected is not None:
        wanted = {counter_key(sa, reason): value for sa, reason, value in expected}
        problems = ["SA %d slot %d = %d, case expects %d" % (sa, slot, value,
                                                            wanted.get((sa, slot), 0))
                    for (sa, slot), value in sorted(values.items())
                    if value != wanted.get((sa, slot), 0)]
        results.report("drop counters case", problems)
    nonzero = run.config.get("expect_nonzero")
    if nonzero:
        results.report("drop counters counted", [
            "SA %d reason %d = 0" % (sa, reason) for sa, reason in nonzero
            if not values[counter_key(sa, reason)]])
    zero = run.config.get("expect_zero_sas")
    if zero:
        results.report("drop counters unchanged", [
            "SA %d slot %d = %d" % (sa, slot, values[(sa, slot)])
            for sa in zero for slot in range(SLOTS) if values[(sa, slot)]])
    port = run.config.get("unknown_port")
    if port is not None:
        problems = []
        seen = collections.Counter()
        for value in records:
            record = fields(value)
            # The non-ESP and the cut frame name no SA, and the stale SPI
            # gives status 0x17
            probe = record["status"] == 0x17 or (
                record["status"] in (0x15, 0x16) and (record["sa"], record["sequence"]) == (0, 0))
            if record["event"] == FRAME_RECEIVED and record["port"] == port and probe:
                seen[record["status"]] += 1
                if record["known"]:
                    problems.append("%s carries SA known" % describe(value))
        for status in (0x15, 0x16, 0x17):
            if not seen[status]:
                problems.append("port %d has no record of status 0x%02x" % (port, status))
        results.report("sa unknown", problems)


# ---------------------------------------------------------------------------
# Counter trigger
# ---------------------------------------------------------------------------

def trigger_commands(setting, write):
    """Host commands of the setup that arm the counter trigger as the
    start or stop trigger. ARM is written last, so that the ring starts
    empty with the new trigger."""
    sa = EVERY_SA if setting["sa"] is None else setting["sa"]
    which = START_TRIGGER if setting["use"] == "start" else STOP_TRIGGER
    return [write(TRACE_BASE + COUNTER_TRIGGER_SA, sa),
            write(TRACE_BASE + COUNTER_TRIGGER_MASK, setting["mask"]),
            write(TRACE_BASE + COUNTER_TRIGGER_THRESHOLD, setting["threshold"]),
            write(TRACE_BASE + POST_TRIGGER_COUNT, 0),
            write(TRACE_BASE + which, TRIGGER_ENABLE | TRIGGER_COUNTER),
            write(TRACE_BASE + CONTROL, 0x3)]


def parse_trigger(text):
    """start|stop:SA|all:MASK:THRESHOLD, as stop:128:0x80000:1"""
    words = text.split(":")
    if len(words) != 4 or words[0] not in ("start", "stop"):
        raise ValueError("counter trigger needs start|stop:SA|all:MASK:THRESHOLD")
    sa = None if words[1] == "all" else int(words[1], 0)
    if sa is not None and not 0 <= sa < SAS:
        raise ValueError("counter trigger SA must be 0 to 255 or all")
    return dict(use=words[0], sa=sa, mask=int(words[2], 0) & 0xFFFFFFFF,
                threshold=int(words[3], 0) & 0xFFFFFFFF)


def selected(setting, sa, reason):
    return (setting["sa"] is None or setting["sa"] == sa) and \
        setting["mask"] >> reason & 1


def crossing(setting, old, count):
    """The update takes the counter from below the threshold to it or above,
    on 33 bits, so a wrap past 2^32 does not match."""
    threshold = setting["threshold"]
    new = old + count
    return threshold != 0 and old < threshold <= new < WRAP


def first_crossing(setting, values, start=None):
    """Index of the first record of a stream that matches the counter
    trigger, with the counters at start (SA, reason) -> value before it."""
    counts = collections.Counter(start or {})
    for index, value in enumerate(values):
        counted = reason_of(value)
        if counted is None:
            continue
        reason, count = counted
        key = (fields(value)["sa"], reason)
        if selected(setting, *key) and crossing(setting, counts[key], count):
            return index
        counts[key] = (counts[key] + count) % WRAP
    return None


def describe(value):
    record = fields(value)
    return ("t=%d event=0x%02x status=0x%02x sa=%d port=%d seq=0x%x length=%d "
            "argument=%d known=%d" % tuple(record[key] for key in (
                "timestamp", "event", "status", "sa", "port", "sequence", "length",
                "argument", "known")))


def predicted_start(module, run, setting):
    """The record that the model makes cross the threshold, for a start
    trigger on decap frame reasons of one tunnel. The channel and the decap
    model give every outcome in arrival order without the trace, which
    holds in a run without refusals."""
    reasons = {status: reason for status, reason in DECAP_FRAME_REASONS.items()
               if setting["mask"] >> reason & 1}
    counts = collections.Counter()
    first = None
    for tunnel in range(4):
        captured = module.without_pause(run.tx[tunnel + 4])
        ends = [run.cycle_of_ps(frame["time"] + module.WIRE_BYTE_PS * (
            len(frame["data"]) + module.PREAMBLE_FCS_BYTES)) for frame in captured]
        arrivals = apply_channel(module.channel, [(frame["data"], frame["errored"],
                                                   run.cycle_of_ps(frame["time"]))
                                                  for frame in captured],
                                 run.channel[tunnel], ends)
        settings = run.setup.tunnels[tunnel]
        lane = module.decap.DecapLane(tunnel, run.setup.decap_sas(),
                                      settings["inner_source_mac"], settings["inner_peer"])
        for _, (data, bad, sent), corrupt in arrivals:
            outcome = lane.receive(data, bad or corrupt)
            reason = reasons.get(outcome.status)
            if reason is None or outcome.sa is None:
                continue
            key = (outcome.sa, reason)
            if selected(setting, *key) and crossing(setting, counts[key], 1):
                if first is not None:
                    raise ValueError("the model gives a crossing on tunnels %d and %d, "
                                     "whose order it cannot tell" % (first[0], tunnel))
                first = (tunnel, outcome)
                break
            counts[key] += 1
    return first


def check_trigger(module, run, stimulus, capture, results):
    """A run with the counter trigger armed. A stop trigger keeps every
    record up to the stop record, so the run is checked against the model
    up to it. A stop trigger that never matches leaves the whole trace,
    and returns True so that every check of a plain run follows, except on
    the subsystem bench, where it fails. A start
    trigger keeps the records from the start record on, which the model
    checks of the units cannot replay."""
    setting = run.config["counter_trigger"]
    values = trace_values(capture)
    problems = []
    if setting["use"] == "stop":
        index = first_crossing(setting, values)
        if index is None and not module.TOP_BENCH:
            # The subsystem bench reads no counter back, so only a stop
            # seen in the trace can be checked
            results.report("counter trigger", [
                "no stored record matched in %d records" % len(values)])
            return False
        if index is None:
            counters, missing = read_counters(run)
            problems += missing
            for (sa, slot), value in sorted(counters.items()):
                direction = direction_of(run, sa)
                reason = slot + (16 if direction == "decap" else 0)
                if selected(setting, sa, reason) and direction is not None and \
                        value >= setting["threshold"] > 0:
                    problems.append("SA %d reason %d reached %d, and no stored record "
                                    "matched" % (sa, reason, value))
            print("info trigger: no match in %d records" % len(values))
            results.report("counter trigger", problems)
            run.config["trigger_silent"] = True
            return True
        if index != len(values) - 1:
            problems.append("trace stops %d records after the matching record %s" % (
                len(values) - 1 - index, describe(values[index])))
        else:
            print("info trigger: stop record %s" % describe(values[index]))
            check_before_stop(module, run, stimulus, capture, values, results)
    else:
        counters, missing = read_counters(run)
        if missing or not values:
            problems += missing or ["no record read back"]
        else:
            # Counter values before the first record, from the read-back
            # totals less what the stored records add
            suffix = tally(values)
            before = {}
            for (sa, slot), value in counters.items():
                for reason in (slot, slot + 16):
                    if (sa, reason) in suffix or selected(setting, sa, reason):
                        before[(sa, reason)] = (value - suffix.get((sa, reason), 0)) % WRAP
            for key, value in sorted(before.items()):
                if selected(setting, *key) and value >= setting["threshold"] and \
                        direction_of(run, key[0]) == ("decap" if key[1] >= 16 else "encap"):
                    problems.append("SA %d reason %d stood at %d before the start record"
                                    % (key[0], key[1], value))
            if first_crossing(setting, values[:1], before) != 0:
                problems.append("start record %s does not take a selected counter to %d" % (
                    describe(values[0]), setting["threshold"]))
            predicted = predicted_start(module, run, setting)
            if predicted is None:
                problems.append("the model gives no crossing")
            else:
                tunnel, outcome = predicted
                record = fields(values[0])
                got = (record["event"], record["port"], record["status"], record["sa"],
                       record["sequence"])
                wanted = (FRAME_RECEIVED, tunnel + 4, outcome.status, outcome.sa,
                          outcome.sequence)
                if got != wanted:
                    problems.append("start record %s, model event 0x01 port %d status "
                                    "0x%02x sa %d seq 0x%x" % ((describe(values[0]),)
                                                                + wanted[1:]))
                else:
                    print("info trigger: start record %s" % describe(values[0]))
    results.report("counter trigger", problems)
    if module.TOP_BENCH:
        check_counters(run, capture, ModelFigures(), results)
    return False


def check_before_stop(module, run, stimulus, capture, values, results):
    """Run checks on the records up to the stop record, with the stop as a
    disturbance of every port that never ends, as after an sdram reset."""
    import contextlib
    import io
    import json
    import shutil
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import reset_epochs

    cut = fields(values[-1])["timestamp"] - reset_epochs.MERGE_SKEW
    cut_ps = run.origin_ps + cut * reset_epochs.CORE_PERIOD_PS
    folder = capture / "before_stop"
    if folder.exists():
        shutil.rmtree(folder)
    derived_stimulus = folder / "stimulus"
    derived_capture = folder / "capture"
    derived_stimulus.mkdir(parents=True)
    derived_capture.mkdir()
    (derived_capture / "trace.txt").write_text("".join(
        "%032x\n" % value for value in values if fields(value)["timestamp"] < cut))
    for port in range(8):
        lines = [line for line in reset_epochs.raw_lines(capture / ("tx%d.txt" % port))
                 if int(line.split()[0]) < cut_ps]
        (derived_capture / ("tx%d.txt" % port)).write_text("".join(line + "\n"
                                                                  for line in lines))
    for name in ["inner%d.txt" % port for port in range(4)] + \
            ["channel%d.txt" % tunnel for tunnel in range(4)] + ["host.txt", "clocks.txt"]:
        shutil.copy(stimulus / name, derived_stimulus / name)
    for name in ("host_log.txt", "pause.txt", "occupancy.txt"):
        if (capture / name).exists():
            shutil.copy(capture / name, derived_capture / name)
    derived = dict(run.config)
    derived.pop("counter_trigger")
    derived["events"] = [event for event in run.config["events"]
                         if run.start + event["time"] < cut]
    derived["events"].append(dict(kind="core_reset", time=cut - run.start))
    derived["epoch"] = 0
    (derived_stimulus / "config.json").write_text(json.dumps(derived))
    (derived_stimulus / "readback.txt").write_text("")
    (derived_capture / "counters.txt").write_text("")
    (derived_capture / "run.txt").write_text(
        "origin_ps %d\nstart %d\nend %d\nstatus %s\n" % (
            run.origin_ps, run.start, cut - run.start, " ".join(run.run["status"])))

    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        derived_results = module.check_plain(derived_stimulus, derived_capture)
    for line in output.getvalue().splitlines():
        word, _, rest = line.partition(" ")
        print("%s before stop %s" % (word, rest))
    results.passed += derived_results.passed
    results.failed += derived_results.failed
