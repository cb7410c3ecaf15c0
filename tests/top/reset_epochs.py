# ---------------------------------------------------------------------------
# reset_epochs.py  Run checks across core resets, and reset outcomes
# ---------------------------------------------------------------------------

import contextlib
import io
import json
import pathlib
import shutil

import drop_checks

CORE_PERIOD_PS = 20000
SETUP_SETTLE = 300
FIRST_FRAME_WINDOW = 6000
WIRE_OVERHEAD = 8 + 4 + 12
BYTE_PS = 8000
OUTER_RECORD_CYCLES = 20

# A stall of one payload time (858 cycles) costs about 7 points of a
# 12,000-cycle window, and a rebuilt packet may wait up to one payload
# time (2,145 byte times) for the payload that completes it
RATE_FLOOR = 93.0
IDLE_LIMIT = 2200

EVENT_FRAME_RECEIVED = 0x01
EVENT_RECORDS_LOST = 0x3F

# Core resets that also reset the sdram domain, which empties the ring
RING_RESETS = ("board", "main_pll")
INNER_ERROR = 0x01
INNER_NO_RULE = 0x04
INNER_SA_REFUSED = 0x05
OUTER_ERROR = 0x15
OUTER_MALFORMED = 0x16
OUTER_SA_MISMATCH = 0x17

# Statuses of a frame that meets a core in reset or before its setup is
# written again, and the tunnel counter that each one counts in
TAIL_COUNTERS = {
    (True, INNER_ERROR): "INNER_ERRORED",
    (True, INNER_NO_RULE): "INNER_NO_RULE",
    (True, INNER_SA_REFUSED): "INNER_SA_REFUSED",
    (False, OUTER_ERROR): "DECAP_ERRORED",
    (False, OUTER_MALFORMED): "DECAP_MALFORMED",
    (False, OUTER_SA_MISMATCH): "DECAP_SA_MISMATCH",
}


class ResetLog:
    """resets.txt of the capture: domain transitions and first-cycle
    frames, each with its core cycle and time."""

    def __init__(self, module, capture):
        self.transitions = []
        self.firsts = []
        self.pauses = []
        for number, text in module.lines_of(capture / "resets.txt"):
            words = text.split()
            try:
                if words[0] == "pause" and len(words) == 4:
                    self.pauses.append(dict(port=int(words[1]), ps=int(words[2]),
                                            quanta=int(words[3])))
                elif words[0] == "first" and len(words) == 6:
                    self.firsts.append(dict(port=int(words[1]), domain=words[2],
                                            cycle=int(words[3]), ps=int(words[4]),
                                            length=int(words[5])))
                elif len(words) == 5 and words[1] in ("assert", "release"):
                    self.transitions.append(dict(domain=words[0], asserted=words[1] == "assert",
                                                 cycle=int(words[2]), ps=int(words[3]),
                                                 trace=int(words[4])))
                else:
                    raise ValueError
            except ValueError:
                raise module.FileError("resets.txt line %d: not understood" % number) from None

    def core_resets(self):
        """(assert, release) pairs after the first release, which is the
        origin of the run."""
        # Transitions at time 0 are the power-on values of the reset net
        core = [entry for entry in self.transitions
                if entry["domain"] == "core" and entry["ps"] > 0]
        origin = next((index for index, entry in enumerate(core) if not entry["asserted"]), None)
        if origin is None:
            return []
        pairs = []
        pending = None
        for entry in core[origin + 1:]:
            if entry["asserted"]:
                pending = entry
            elif pending is not None:
                pairs.append((pending, entry))
                pending = None
        return pairs


class Timeline:
    """Trace timestamps restart at every core release, so a record's cycle
    since the origin is its timestamp plus the release cycle of its epoch."""

    def __init__(self, resets, origin_ps, starts=None):
        self.bases = [(0, 0, origin_ps)]
        starts = starts if starts is not None else [0] * len(resets)
        for (_, release), first in zip(resets, starts):
            self.bases.append((first, release["cycle"], release["ps"]))

    def epoch_of(self, index):
        epoch = 0
        for number, (first, _, _) in enumerate(self.bases):
            if index >= first:
                epoch = number
        return epoch

    def cycle(self, index, timestamp):
        return timestamp + self.bases[self.epoch_of(index)][1]

    def cycle_of_ps(self, time):
        _, cycle, ps = self.bases[0]
        for _, base_cycle, base_ps in self.bases:
            if time >= base_ps:
                cycle, ps = base_cycle, base_ps
        return cycle + (time - ps) // CORE_PERIOD_PS

    def ps_of_cycle(self, cycle):
        _, base_cycle, base_ps = self.bases[0]
        for _, release_cycle, release_ps in self.bases:
            if cycle >= release_cycle:
                base_cycle, base_ps = release_cycle, release_ps
        return base_ps + (cycle - base_cycle) * CORE_PERIOD_PS


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def raw_lines(path):
    return [line for line in path.read_text().splitlines()
            if line.split("#", 1)[0].strip()]


def command_cycles(capture):
    cycles = []
    for line in raw_lines(capture / "host_log.txt"):
        cycles.append(int(line.split()[0][1:]))
    return cycles


def resetup_ends(stimulus):
    """Index of the last command of each setup written after a reset."""
    ends = {}
    for index, line in enumerate(raw_lines(stimulus / "host.txt")):
        if "# resetup " in line:
            ends[int(line.split("# resetup ")[1].split()[0])] = index
    return ends


def counter_values(module, capture):
    values = {}
    for name, words in module.parse_pairs(capture / "counters.txt").items():
        try:
            values[name] = int(words[0], 0)
        except ValueError:
            pass
    return values


def epoch_starts(records):
    """Index of the first record of every epoch after the first. The trace
    is read back over the bridge and carries no reset marks, but its
    timestamps restart at every core release. The merge queues of the
    units can store a record a few cycles behind a later one, so only a
    fall of more than MERGE_SKEW cycles starts an epoch."""
    starts = []
    highest = None
    for index, text in enumerate(records):
        stamp = int(text.strip()[:8], 16)
        if highest is not None and stamp + MERGE_SKEW < highest:
            starts.append(index)
            highest = stamp
        highest = stamp if highest is None else max(highest, stamp)
    return starts


def sdram_losses(config):
    """Events that reset the sdram domain and so empty the trace ring."""
    return [event for event in config["events"]
            if (event["kind"] == "soft_reset" and event["domain"] == "sdram")
            or event["kind"] == "board_reset"
            or (event["kind"] == "pll" and event.get("pll") == "main")]


READOUT_MARGIN = 50
MERGE_SKEW = 64

# SDRAM power-up after an sdram release, 200 us and the command sequence,
# in core cycles and in sdram_clk cycles
POWER_UP_CYCLES = 10010
SDRAM_READY_CYCLES = 20020
SDRAM_PROMPT = 4


def readout_cut(capture, start, time):
    """Run cycle up to which every record was read back before the ring
    was emptied at the given traffic time. A poll whose answer holds fewer
    records than it asked for emptied the ring as it was when the poll
    started, less the records still on their way to it."""
    polls = []
    for line in raw_lines(capture / "readout.txt"):
        words = line.split()
        if words[0].startswith("@") and len(words) == 4:
            polls.append((int(words[0][1:]), int(words[1]), int(words[2]), int(words[3])))
    emptied = [cycle for cycle, wanted, status, count in polls
               if cycle < time and status == 0 and count < wanted]
    return start + max(emptied, default=0) - READOUT_MARGIN


def retimed(record_text, cycle):
    return "%08x%s" % (cycle & 0xFFFFFFFF, record_text.strip()[8:])


# ---------------------------------------------------------------------------
# Epochs
# ---------------------------------------------------------------------------

def check_epochs(module, config, stimulus, capture, results):
    plan = config["reset_plan"]
    log = ResetLog(module, capture)
    resets = log.core_resets()
    run = module.parse_pairs(capture / "run.txt")
    start = int(run["start"][0])
    origin_ps = int(run["origin_ps"][0])
    if len(resets) != len(plan):
        results.report("reset outcome", ["%d core resets seen, %d planned" % (len(resets),
                                                                             len(plan))])
        return
    records = raw_lines(capture / "trace.txt")
    starts = epoch_starts(records)
    if len(starts) != len(resets):
        results.report("reset outcome", ["timestamps of the read-back trace restart %d times, "
                                         "%d core resets seen" % (len(starts), len(resets))])
        return
    timeline = Timeline(resets, origin_ps, starts)
    cycles = command_cycles(capture)
    ends = resetup_ends(stimulus)
    inner = [raw_lines(stimulus / ("inner%d.txt" % port)) for port in range(4)]
    channels = [raw_lines(stimulus / ("channel%d.txt" % tunnel)) for tunnel in range(4)]
    transmitted = [raw_lines(capture / ("tx%d.txt" % port)) for port in range(8)]

    # Frames sent into an outer port in place of its channel, with the trace
    # cycle at which each ends. The first leaves at the start of the traffic.
    outer = []
    for tunnel in range(4):
        path = stimulus / ("outer%d.txt" % tunnel)
        if not path.is_file():
            outer.append(None)
            continue
        lines = raw_lines(path)
        frame_ends = []
        position = 0
        for index, line in enumerate(lines):
            words = line.split()
            position += (int(words[0]) if index else 0) + 8 + len(words[1]) // 2 + 4
            frame_ends.append(start + position * BYTE_PS // CORE_PERIOD_PS)
        outer.append((lines, frame_ends))

    # Setup written again: traffic of the next epoch is checked from there
    settled = []
    for entry in plan:
        index = ends.get(entry["number"])
        if index is None or index >= len(cycles):
            results.report("reset outcome", ["setup after reset %d was not sent"
                                             % entry["number"]])
            return
        settled.append(start + cycles[index] + SETUP_SETTLE)

    bounds = [0] + starts + [len(records)]
    frame_bounds = [[0] * 4] + [entry["next_frames"] for entry in plan] + \
        [[len(lines) for lines in inner]]
    ps_bounds = [-1] + [timeline.ps_of_cycle(cycle) for cycle in settled] + [1 << 62]
    tails = []

    # A reset of the sdram domain empties the ring, so an epoch that ends in
    # one is checked up to the last readout that emptied the ring
    cuts = [readout_cut(capture, start, entry["time"]) if entry["kind"] in RING_RESETS
            else None for entry in plan] + [None]

    for epoch in range(len(plan) + 1):
        folder = capture / ("epoch%d" % epoch)
        if folder.exists():
            shutil.rmtree(folder)
        derived_stimulus = folder / "stimulus"
        derived_capture = folder / "capture"
        derived_stimulus.mkdir(parents=True)
        derived_capture.mkdir()
        last = epoch == len(plan)

        # Trace records of the epoch, on the cycle count of the run
        kept = []
        tail = []
        for index in range(bounds[epoch], bounds[epoch + 1]):
            record = module.trace.Record.from_hex(records[index])
            cycle = timeline.cycle(index, record.timestamp)
            if epoch and cycle < settled[epoch - 1]:
                tail.append(record)
            elif cuts[epoch] is None or cycle < cuts[epoch]:
                kept.append(retimed(records[index], cycle))
        if epoch:
            tails.append(tail)
        (derived_capture / "trace.txt").write_text("".join(line + "\n" for line in kept))

        # Frames and channel actions
        for port in range(4):
            lines = inner[port][frame_bounds[epoch][port]:frame_bounds[epoch + 1][port]]
            (derived_stimulus / ("inner%d.txt" % port)).write_text(
                "".join(line + "\n" for line in lines))
        upper = ps_bounds[epoch + 1] if cuts[epoch] is None else \
            timeline.ps_of_cycle(cuts[epoch])
        for port in range(8):
            lines = [line for line in transmitted[port]
                     if ps_bounds[epoch] <= int(line.split()[0]) < upper]
            (derived_capture / ("tx%d.txt" % port)).write_text(
                "".join(line + "\n" for line in lines))
        for tunnel in range(4):
            before = sum(1 for line in transmitted[tunnel + 4]
                         if int(line.split()[0]) < ps_bounds[epoch]
                         and not pause_line(line))
            (derived_stimulus / ("channel%d.txt" % tunnel)).write_text(
                "".join(line + "\n" for line in channels[tunnel][before:]))

        # Outer frames whose record can fall in the epoch. A frame that the
        # port held back for PAUSE ends later than its nominal cycle, so an
        # epoch after a reset starts at the frame of its first outer record.
        outer_ends = {}
        low = settled[epoch - 1] if epoch else 0
        high = resets[epoch][0]["cycle"] if not last else 1 << 62
        for tunnel in range(4):
            if outer[tunnel] is None:
                continue
            lines, frame_ends = outer[tunnel]
            chosen = [index for index, end in enumerate(frame_ends)
                      if low <= end + OUTER_RECORD_CYCLES and end < high]
            first = next((record for record in map(module.trace.Record.from_hex, kept)
                          if record.port == tunnel + 4
                          and record.event == EVENT_FRAME_RECEIVED), None)
            if epoch and first is not None:
                matching = [index for index, line in enumerate(lines)
                            if bytes.fromhex(line.split()[1])[38:42]
                            == first.sequence.to_bytes(4, "big")]
                if matching:
                    chosen = [index for index in range(matching[0], len(lines))
                              if frame_ends[index] < high]
            (derived_stimulus / ("outer%d.txt" % tunnel)).write_text(
                "".join(lines[index] + "\n" for index in chosen))
            outer_ends[str(tunnel)] = [frame_ends[index] for index in chosen]

        # Events of the epoch, and the next reset as an open disturbance
        derived = dict(config)
        derived["outer_ends"] = outer_ends
        derived.pop("reset_plan")
        begin = settled[epoch - 1] if epoch else 0
        finish = resets[epoch][0]["cycle"] if not last else 1 << 62
        if cuts[epoch] is not None:
            finish = min(finish, cuts[epoch])
        derived["events"] = [event for event in config["events"]
                             if begin <= start + event["time"] < finish
                             and event["kind"] != "board_reset"
                             and not (event["kind"] == "soft_reset"
                                      and event["domain"] == "core")]
        if not last:
            derived["events"].append(dict(kind="core_reset", time=finish - start))
        derived["trace_restart"] = bool(epoch) and plan[epoch - 1]["kind"] in RING_RESETS
        derived["epoch"] = epoch
        (derived_stimulus / "config.json").write_text(json.dumps(derived))

        for name in ("host.txt", "clocks.txt"):
            shutil.copy(stimulus / name, derived_stimulus / name)
        for name in ("host_log.txt", "pause.txt", "occupancy.txt"):
            if (capture / name).exists():
                shutil.copy(capture / name, derived_capture / name)

        # The counters restart at a core reset, so only the last epoch has
        # them, less what the frames before its setup counted
        if last:
            shutil.copy(stimulus / "readback.txt", derived_stimulus / "readback.txt")
            values = discount_tail(counter_values(module, capture), tail)
            # A read answered with an error keeps its status, so that the
            # epoch check fails it as the plain check would
            statuses = {name: " " + words[1] for name, words in
                        module.parse_pairs(capture / "counters.txt").items() if len(words) > 1}
            (derived_capture / "counters.txt").write_text("".join(
                "%s 0x%08x%s\n" % (name, value & 0xFFFFFFFF, statuses.get(name, ""))
                for name, value in values.items()))
        else:
            (derived_stimulus / "readback.txt").write_text("")
            (derived_capture / "counters.txt").write_text("")

        origin = origin_ps if not epoch else \
            resets[epoch - 1][1]["ps"] - resets[epoch - 1][1]["cycle"] * CORE_PERIOD_PS
        end = int(run["end"][0]) if last else finish - start
        (derived_capture / "run.txt").write_text(
            "origin_ps %d\nstart %d\nend %d\nstatus %s\n" % (origin, start, end,
                                                            " ".join(run["status"])))

        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            derived_results = module.check_plain(derived_stimulus, derived_capture)
        for line in output.getvalue().splitlines():
            word, _, rest = line.partition(" ")
            print("%s epoch %d %s" % (word, epoch, rest))
        results.passed += derived_results.passed
        results.failed += derived_results.failed

    for number, ((asserted, released), tail) in enumerate(zip(resets, tails), 1):
        # A record of the cycle in which the reset asserts may still be
        # timestamped before it
        problems = []
        for index in range(bounds[number - 1], bounds[number]):
            record = module.trace.Record.from_hex(records[index])
            if timeline.cycle(index, record.timestamp) > asserted["cycle"] + 1:
                problems.append("%s written while the core was in reset" % record.describe())
        ring_reset = plan[number - 1]["kind"] in RING_RESETS
        for record in tail:
            allowed = (INNER_ERROR, INNER_NO_RULE, INNER_SA_REFUSED) if record.port < 4 \
                else (OUTER_ERROR, OUTER_MALFORMED, OUTER_SA_MISMATCH)
            if ring_reset and record.event == EVENT_RECORDS_LOST:
                continue
            if record.event != EVENT_FRAME_RECEIVED or record.status not in allowed:
                problems.append("%s before the setup was written again" % record.describe())
        results.report("reset %d outcome" % number, problems)
        print("info reset %d: core in reset at cycle %d, released at %d, %d records before "
              "the setup at cycle %d" % (number, asserted["cycle"], released["cycle"],
                                         len(tail), settled[number - 1]))


def discount_tail(values, tail):
    """Counters read back at the end, less what the frame records before
    the last setup added to them."""
    values = dict(values)
    for record in tail:
        if record.event != EVENT_FRAME_RECEIVED:
            continue
        name = TAIL_COUNTERS.get((record.port < 4, record.status))
        key = "t%d.%s" % (record.port % 4, name)
        if name and key in values:
            values[key] -= 1

        # A frame of an SA already written again by the setup carries SA
        # known, so its drop counter and SA context word count it as well
        counted = drop_checks.reason_of(record.to_int())
        if counted is None:
            continue
        reason, count = counted
        names = [drop_checks.drop_name(record.sa, reason % drop_checks.SLOTS)]
        names += ["sa%d.w%d.%s" % (record.sa, word, half)
                  for (word, half), reasons in drop_checks.DECAP_WORD_REASONS.items()
                  if reason in reasons]
        for name in names:
            if name in values:
                values[name] -= count
    return values


def pause_line(line):
    words = line.split()
    return len(words) >= 2 and len(words[1]) >= 28 and words[1][24:28].lower() == "8808"


# ---------------------------------------------------------------------------
# Outcomes of single resets
# ---------------------------------------------------------------------------

def check_first_frames(module, log, timeline, records, results):
    problems = []
    for first in log.firsts:
        where = "port %d after the %s release at cycle %d" % (first["port"], first["domain"],
                                                              first["cycle"])
        if first["length"] == 0:
            problems.append("%s: no frame was waiting" % where)
            continue
        found = None
        for index, record in enumerate(records):
            cycle = timeline.cycle(index, record.timestamp)
            if record.event == EVENT_FRAME_RECEIVED and record.port == first["port"] \
                    and first["cycle"] <= cycle <= first["cycle"] + FIRST_FRAME_WINDOW:
                found = record
                break
        if found is None:
            problems.append("%s: the frame has no record" % where)
        elif first["domain"] == "core":
            if found.status not in (INNER_NO_RULE, INNER_SA_REFUSED) \
                    or found.length != first["length"]:
                problems.append("%s: %s, expected status 0x04 or 0x05 and length %d"
                                % (where, found.describe(), first["length"]))
        elif first["port"] < 4:
            if found.status == INNER_ERROR or found.length != first["length"]:
                problems.append("%s: %s, expected a good frame of length %d"
                                % (where, found.describe(), first["length"]))
        elif found.status in (OUTER_ERROR, OUTER_MALFORMED):
            problems.append("%s: %s, expected a good frame" % (where, found.describe()))
    results.report("first cycle", problems)


def check_receive_reset(config, log, results):
    """A main PLL loss must also reset the tx_clk side of every receive
    path."""
    problems = []
    resets = log.core_resets()
    if not resets:
        problems.append("no core reset after the start")
    for asserted, released in resets:
        for port in range(8):
            if not any(entry["domain"] == "rx_copy%d" % port and entry["asserted"]
                       and asserted["ps"] <= entry["ps"] <= released["ps"]
                       for entry in log.transitions):
                problems.append("receive path of port %d on tx_clk not reset by the main "
                                "PLL loss at %d ps" % (port, asserted["ps"]))
    results.report("receive reset", problems)


def check_trace_readout(module, config, capture, records, starts, results):
    """Every record written to the ring is read back, unless an sdram reset
    emptied the ring. The counters restart at a core reset, so they are
    compared with the records of the last epoch."""
    values = counter_values(module, capture)
    names = ("trace.RECORDS_WRITTEN", "trace.RECORDS_LOST", "trace.MERGE_LOST")
    missing = [name for name in names if name not in values]
    if missing:
        results.report("trace readout", ["%s not read back" % " and ".join(missing)])
        return
    written, lost, merge_lost = (values[name] for name in names)
    last = records[starts[-1]:] if starts else records
    reported = sum(record.length for record in last if record.event == EVENT_RECORDS_LOST)
    losses = sdram_losses(config)
    print("info trace: %d records read back, %d in the last epoch, RECORDS_WRITTEN %d, "
          "RECORDS_LOST %d, MERGE_LOST %d" % (len(records), len(last), written, lost,
                                             merge_lost))
    problems = []
    if merge_lost:
        problems.append("MERGE_LOST %d" % merge_lost)
    if lost != reported:
        problems.append("RECORDS_LOST %d, records-lost records report %d" % (lost, reported))
    trigger = config.get("counter_trigger")
    if trigger and trigger["use"] == "start":
        # Pre-trigger records are taken by the FIFO and then discarded
        if len(last) > written:
            problems.append("%d records read back, %d written" % (len(last), written))
    elif losses:
        # Records in the ring at an sdram reset are discarded uncounted
        if len(last) > written:
            problems.append("%d records read back, %d written" % (len(last), written))
    elif len(last) != written:
        problems.append("%d records read back, %d written" % (len(last), written))
    results.report("trace readout", problems)


def prefixed(module, label, function, *arguments):
    """Runs a check with its result lines prefixed by a label."""
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        derived_results = function(*arguments)
    for line in output.getvalue().splitlines():
        word, _, rest = line.partition(" ")
        print("%s %s %s" % (word, label, rest))
    return derived_results


def check_sdram_cut(module, config, stimulus, capture, results):
    """An sdram reset alone leaves the lanes alone. The twin run, with a
    SCRATCH write in place of the reset, is checked against the model in
    full. This run's packet streams and counters are then checked against
    the model with the twin's trace, which holds the timed decisions that
    the ring lost, and its trace must be the twin's less the records that
    the ring lost, with the records-lost record first after the restart."""
    twin_stimulus = stimulus / "twin"
    twin_capture = capture / "twin"
    if not (twin_stimulus / "config.json").is_file() or not (twin_capture / "run.txt").is_file():
        results.report("twin", ["the twin run of the sdram reset case is missing"])
        return
    twin_results = prefixed(module, "twin", check, module, twin_stimulus, twin_capture)
    results.passed += twin_results.passed
    results.failed += twin_results.failed

    # This run's streams and counters, with the twin's trace
    folder = capture / "lanes"
    if folder.exists():
        shutil.rmtree(folder)
    derived_stimulus = folder / "stimulus"
    derived_capture = folder / "capture"
    shutil.copytree(stimulus, derived_stimulus, ignore=shutil.ignore_patterns("twin"))
    shutil.copytree(capture, derived_capture,
                    ignore=shutil.ignore_patterns("twin", "lanes", "epoch*"))
    shutil.copy(twin_capture / "trace.txt", derived_capture / "trace.txt")
    lane_results = prefixed(module, "lanes", module.check_plain, derived_stimulus,
                            derived_capture)
    results.passed += lane_results.passed
    results.failed += lane_results.failed

    # Trace against the twin's. Records read back before the reset must be
    # the twin's, and the ring may lose only what it held at the reset and
    # what it counts while the SDRAM restarts, which the records-lost record
    # reports first after the restart when any were counted.
    run = module.parse_pairs(capture / "run.txt")
    start = int(run["start"][0])
    reset = min(event["time"] for event in sdram_losses(config))
    cut = readout_cut(capture, start, reset)
    log = ResetLog(module, capture)
    sdram = [entry for entry in log.transitions
             if entry["domain"] == "sdram" and entry["cycle"] >= start + reset]
    asserted = sdram[0]["cycle"] if sdram else start + reset
    released = sdram[1]["cycle"] if len(sdram) > 1 else asserted
    ready = released + POWER_UP_CYCLES + MERGE_SKEW
    records = raw_lines(capture / "trace.txt")
    twin = raw_lines(twin_capture / "trace.txt")
    counted = counter_values(module, capture).get("trace.RECORDS_LOST")
    problems = []
    kept = 0
    while kept < min(len(records), len(twin)) and records[kept] == twin[kept]:
        kept += 1
    after = kept
    first = module.trace.Record.from_hex(records[kept]) if kept < len(records) else None
    if first is not None and first.event == EVENT_RECORDS_LOST:
        after += 1
        if first.length != counted:
            problems.append("records-lost record counts %d, RECORDS_LOST %s"
                            % (first.length, counted))
    elif counted:
        problems.append("RECORDS_LOST %d, and the first record after the restart is %s"
                        % (counted, "missing" if first is None else first.describe()))
    tail = records[after:]
    resumed = len(twin) - len(tail)
    if resumed < kept or twin[resumed:] != tail:
        problems.append("records after the restart differ from the twin's")
    missing = [module.trace.Record.from_hex(text) for text in twin[kept:max(kept, resumed)]]
    late = [record for record in missing if record.timestamp > asserted + MERGE_SKEW]
    if missing and missing[0].timestamp < cut:
        problems.append("%s missing, read back before the reset" % missing[0].describe())
    if missing and missing[-1].timestamp > ready:
        problems.append("%s missing, written after the ring was ready at cycle %d"
                        % (missing[-1].describe(), ready))
    if len(late) > (counted or 0) or (counted or 0) > len(missing):
        problems.append("%d records missing, %d of them written after the reset, %s counted "
                        "lost" % (len(missing), len(late), counted))
    print("info trace: %d records equal the twin's up to the last readout at cycle %d, "
          "%d lost with the ring (%s counted), %d equal after the restart"
          % (kept, cut, len(missing), counted, len(tail)))
    results.report("ring loss", problems)


def check_sdram_model(module, capture, results):
    """The SDRAM model's protocol checks, with one power-up sequence
    accepted after every reset of the controller."""
    try:
        values = module.parse_pairs(capture / "sdram.txt")
        errors = int(values["errors"][0])
        restarts = int(values["restarts"][0])
    except (module.FileError, KeyError, ValueError) as error:
        results.report("sdram protocol", ["sdram.txt: %s" % (error or "incomplete")])
        return
    print("info sdram: %d power-up sequences after resets, %d protocol errors"
          % (restarts, errors))
    problems = []
    if errors:
        first = " ".join(values.get("first_error", ["(not given)"]))
        problems.append("%d protocol errors, first: %s" % (errors, first))
    results.report("sdram protocol", problems)


def check_pause_obeyed(config, log, capture, results):
    """No frame starts on a port while a PAUSE that it received runs,
    except in the first 100 ns, and the port sends again after it."""
    problems = []
    for port in config["pause_obeyed"]:
        pauses = [entry for entry in log.pauses if entry["port"] == port and entry["quanta"]]
        if not pauses:
            problems.append("port %d received no PAUSE" % port)
        starts = [int(line.split()[0]) for line in raw_lines(capture / ("tx%d.txt" % port))]
        for entry in pauses:
            end = entry["ps"] + entry["quanta"] * 512000
            inside = [start for start in starts if entry["ps"] + 100000 <= start < end]
            after = [start for start in starts if start >= end]
            print("info pause port %d: %d quanta at %d ps, %d frames started inside, "
                  "next frame %d ns after its end" % (
                      port, entry["quanta"], entry["ps"], len(inside),
                      (after[0] - end) // 1000 if after else -1))
            if inside:
                problems.append("port %d started a frame at %d ps inside the PAUSE of %d ps"
                                % (port, inside[0], entry["ps"]))
            if not after:
                problems.append("port %d sent nothing after the PAUSE" % port)
    results.report("pause obeyed", problems)


def check_pause_sent(module, config, capture, results):
    problems = []
    counts = module.parse_pairs(capture / "pause.txt", 8)
    for port in config["pause_sent"]:
        print("info pause port %d sent %s PAUSE frames" % (port, counts[str(port)][0]))
        if counts[str(port)][0] == "0":
            problems.append("port %d sent no PAUSE" % port)
    results.report("pause sent", problems)


# Receive FIFO levels of an inner port in words (specification section 8.4).
# The XOFF request is decided at a fill of 125 words. The read side sees the
# first words of a frame together once its type field has shown that it is
# not a PAUSE frame, so the fill can pass the level by FIRST_WORDS. The read
# side takes one word a cycle, so the XON level of 62 is left at 61 exactly.
XOFF_FILL = 125
FIRST_WORDS = 2
XON_FILL = 62
HEADROOM_WORDS = 896
SAMPLE_BUFFER_PEAK = 10
QUANTA_XOFF = "ffff"
QUANTA_XON = "0000"


def check_pause_levels(config, capture, results):
    """PAUSE requests of the inner ports at the levels that the
    specification derives, seen at the receive FIFO and at the pins."""
    levels = {}
    problems = []
    for line in raw_lines(capture / "assertions.txt"):
        words = line.split()
        if words[0] != "pause_level":
            continue
        try:
            levels[int(words[1])] = dict(
                xoff=int(words[3]), xoff_low=int(words[4]), xoff_high=int(words[5]),
                xon=int(words[7]), xon_low=int(words[8]), xon_high=int(words[9]),
                peak=int(words[11]), sample_peak=int(words[13]))
        except (IndexError, ValueError):
            problems.append("assertions.txt: %s not understood" % line)
    for port in config["pause_levels"]:
        level = levels.get(port)
        if level is None:
            problems.append("no PAUSE levels of port %d in assertions.txt" % port)
            continue
        frames = [line.split()[1].lower() for line in raw_lines(capture / ("tx%d.txt" % port))
                  if pause_line(line)]
        quanta = [frame[32:36] for frame in frames]
        wanted = [QUANTA_XOFF if index % 2 == 0 else QUANTA_XON for index in range(len(quanta))]
        print("info pause port %d: %d XOFF at fill %d to %d, %d XON at fill %d to %d, FIFO "
              "peak %d words, sample buffer peak %d" % (
                  port, level["xoff"], level["xoff_low"], level["xoff_high"], level["xon"],
                  level["xon_low"], level["xon_high"], level["peak"], level["sample_peak"]))
        if level["xoff"] == 0:
            problems.append("port %d never requested XOFF" % port)
        elif not XOFF_FILL <= level["xoff_low"] <= level["xoff_high"] <= XOFF_FILL + FIRST_WORDS:
            problems.append("port %d requested XOFF at fills %d to %d, level %d"
                            % (port, level["xoff_low"], level["xoff_high"], XOFF_FILL))
        if level["xon"] != level["xoff"]:
            problems.append("port %d requested XOFF %d times and XON %d times"
                            % (port, level["xoff"], level["xon"]))
        elif level["xon"] and not level["xon_low"] == level["xon_high"] == XON_FILL - 1:
            problems.append("port %d requested XON at fills %d to %d, level %d"
                            % (port, level["xon_low"], level["xon_high"], XON_FILL))
        if level["peak"] > XOFF_FILL + HEADROOM_WORDS:
            problems.append("port %d receive FIFO reached %d words, headroom ends at %d"
                            % (port, level["peak"], XOFF_FILL + HEADROOM_WORDS))
        if level["sample_peak"] > SAMPLE_BUFFER_PEAK:
            problems.append("port %d sample buffer reached %d entries"
                            % (port, level["sample_peak"]))
        if quanta != wanted or len(quanta) != level["xoff"] + level["xon"]:
            problems.append("port %d sent PAUSE quanta %s, expected %d frames alternating "
                            "0x%s and 0x%s" % (port, " ".join(quanta[:6]),
                                               level["xoff"] + level["xon"], QUANTA_XOFF,
                                               QUANTA_XON))
    results.report("pause levels", problems)


# Waits after a release, in cycles of the port's own clock: the SA context
# clear (specification section 7.4), the event counter clear and the SDRAM
# power-up of 20,000 cycles with its PRECHARGE ALL, two AUTO REFRESH and LOAD
# MODE REGISTER (Trace Capture and Readout, section 6.1). A transfer that
# was waiting when its wait ended must be taken within PROMPT cycles.
FIRST_WAITS = {"sa_request": (2048, 0), "trace_store": (192, None),
               "sdram_request": (SDRAM_READY_CYCLES, SDRAM_PROMPT)}


def check_first_transfers(capture, results):
    """The first SA context grant, trace record stored and SDRAM request
    after every release come at the end of their wait, never before it."""
    problems = []
    seen = {name: 0 for name in FIRST_WAITS}
    for line in raw_lines(capture / "assertions.txt"):
        words = line.split()
        if words[0] != "release":
            continue
        try:
            name, number = words[1], int(words[2])
            ready, waiting, first = int(words[4]), int(words[6]), int(words[8])
            wait, prompt = FIRST_WAITS[name]
        except (IndexError, ValueError, KeyError):
            problems.append("assertions.txt: %s not understood" % line)
            continue
        seen[name] += 1
        where = "%s after release %d" % (name, number)
        if first >= 0 and (ready < 0 or first < ready):
            problems.append("%s at cycle %d, before its wait ended (%d)" % (where, first, ready))
        elif ready >= 0 and ready != wait:
            problems.append("%s: wait ended at cycle %d, expected %d" % (where, ready, wait))
        elif waiting and prompt is not None and first >= 0 and first > ready + prompt:
            problems.append("%s at cycle %d, waiting since %d" % (where, first, ready))
        elif waiting and prompt is not None and first < 0:
            problems.append("%s: a transfer waited at cycle %d and was never taken"
                            % (where, ready))
    for name, count in seen.items():
        if not count:
            problems.append("no release of %s in assertions.txt" % name)
    results.report("first transfers", problems)


COUNTER_DOMAINS = ["core", "tx", "sdram", "usb"] + ["rx%d" % port for port in range(8)]


def check_counter_reads(config, capture, results):
    """Every release in traffic of a domain that the case names is followed
    by a drop counter read within the case's bound, in core cycles. The
    answer itself is checked against host.txt."""
    releases = {}
    reads = {}
    problems = []
    for line in raw_lines(capture / "assertions.txt"):
        words = line.split()
        try:
            if words[0] == "counter_release":
                releases.setdefault(COUNTER_DOMAINS[int(words[1])], []).append(int(words[2]))
            elif words[0] == "counter_read":
                reads[(COUNTER_DOMAINS[int(words[1])], int(words[2]))] = int(words[3])
        except (IndexError, ValueError):
            problems.append("assertions.txt: %s not understood" % line)
    for domain, bound in sorted(config["counter_reads"].items()):
        if not releases.get(domain):
            problems.append("no release of %s in traffic" % domain)
        for number in releases.get(domain, []):
            cycles = reads.get((domain, number))
            if cycles is None:
                problems.append("no counter read after release %d of %s" % (number, domain))
            elif cycles > bound:
                problems.append("counter read %d cycles after release %d of %s, at most %d"
                                % (cycles, number, domain, bound))
            else:
                print("info counter read: %d cycles after release %d of %s"
                      % (cycles, number, domain))
    results.report("counter reads", problems)


def check_counter_forwarding(capture, results):
    """The case must reach the event counters' forwarding of an update to
    the word being written."""
    counts = [line.split() for line in raw_lines(capture / "assertions.txt")
              if line.startswith("counter_forwarding ")]
    if len(counts) != 1 or not counts[0][1].isdigit():
        results.report("counter forwarding", ["assertions.txt has no counter_forwarding line"])
        return
    print("info counter forwarding: %s updates took the value in flight" % counts[0][1])
    results.report("counter forwarding", [] if int(counts[0][1]) else
                   ["no counter update took the value in flight"])


def check_registers(module, config, capture, results):
    values = counter_values(module, capture)
    problems = []
    for name, expected in sorted(config["expect_registers"].items()):
        if name not in values:
            problems.append("%s was not read back" % name)
        elif values[name] != expected:
            problems.append("%s = %d, expected %d" % (name, values[name], expected))
    results.report("registers", problems)


def port_share(frames, begin_ps, end_ps):
    """Frames, share of line rate and longest idle time in byte times."""
    inside = sorted((int(line.split()[0]), len(line.split()[1]) // 2) for line in frames
                    if begin_ps <= int(line.split()[0]) <= end_ps)
    if len(inside) < 2:
        return len(inside), 0.0, 1 << 30
    wire = sum(max(length, 60) + WIRE_OVERHEAD for _, length in inside[:-1])
    idle = max((after - before) // BYTE_PS - max(length, 60) - WIRE_OVERHEAD
               for (before, length), (after, _) in zip(inside, inside[1:]))
    return len(inside), 100.0 * wire * BYTE_PS / (inside[-1][0] - inside[0][0]), idle


def check_rates(config, capture, timeline, start, results):
    problems = []
    floor = config.get("rate_floor", RATE_FLOOR)
    for window in config["rate_windows"]:
        lost = window["port"] % 4
        begin_ps = timeline.ps_of_cycle(start + window["begin"])
        end_ps = timeline.ps_of_cycle(start + window["end"])
        for port in range(8):
            frames = raw_lines(capture / ("tx%d.txt" % port))
            if port % 4 == lost:
                resumed = sum(1 for line in frames if int(line.split()[0]) > end_ps)
                print("info rate port %d: %d frames after the loss" % (port, resumed))
                if not resumed:
                    problems.append("port %d sent nothing after the loss" % port)
                continue
            count, share, idle = port_share(frames, begin_ps, end_ps)
            print("info rate port %d: %d frames, %.1f %% of line rate over the loss, "
                  "longest idle %d byte times" % (port, count, share, idle))
            if share < floor:
                problems.append("port %d carried %.1f %% over the loss, floor %.1f %%"
                                % (port, share, floor))
            if idle > IDLE_LIMIT:
                problems.append("port %d idle for %d byte times over the loss, limit %d"
                                % (port, idle, IDLE_LIMIT))
    results.report("rates", problems)


# ---------------------------------------------------------------------------
# Entry
# ---------------------------------------------------------------------------

def check(module, stimulus, capture):
    try:
        config = json.loads((stimulus / "config.json").read_text())
    except (OSError, ValueError):
        return module.check_plain(stimulus, capture)
    needs_log = bool(config.get("reset_plan")) or config.get("require_receive_reset") \
        or config.get("pause_obeyed") or sdram_losses(config) or config.get("counter_reads") \
        or any(event["kind"] in ("first", "pll", "board_reset") for event in config["events"])
    if not needs_log:
        results = module.Results()
        plain = module.check_plain(stimulus, capture)
        results.passed, results.failed = plain.passed, plain.failed
    else:
        results = module.Results()
        try:
            log = ResetLog(module, capture)
        except module.FileError as error:
            results.report("files", [str(error)])
            return results
        if config.get("reset_plan"):
            try:
                check_epochs(module, config, stimulus, capture, results)
            except (module.FileError, KeyError, ValueError, IndexError) as error:
                results.report("reset outcome", ["%s: %s" % (type(error).__name__, error)])
                return results
        elif sdram_losses(config):
            check_sdram_cut(module, config, stimulus, capture, results)
        else:
            plain = module.check_plain(stimulus, capture)
            results.passed += plain.passed
            results.failed += plain.failed

    try:
        run = module.parse_pairs(capture / "run.txt")
        start = int(run["start"][0])
        log = ResetLog(module, capture) if (capture / "resets.txt").exists() else None
        lines = raw_lines(capture / "trace.txt")
        starts = epoch_starts(lines)
        timeline = Timeline(log.core_resets() if log else [], int(run["origin_ps"][0]),
                            starts)
        records = [module.trace.Record.from_hex(line) for line in lines]
    except (module.FileError, KeyError, ValueError) as error:
        # The plain check has already failed on the same missing or bad file
        if not results.failed:
            results.report("files", [str(error)])
        return results

    if any(event["kind"] == "first" for event in config["events"]):
        if log is None:
            results.report("first cycle", ["resets.txt is missing"])
        else:
            check_first_frames(module, log, timeline, records, results)
    if config.get("require_receive_reset"):
        check_receive_reset(config, log, results)
    if module.TOP_BENCH:
        check_trace_readout(module, config, capture, records, starts, results)
        check_sdram_model(module, capture, results)
    if config.get("expect_registers"):
        check_registers(module, config, capture, results)
    if config.get("pause_obeyed"):
        check_pause_obeyed(config, log, capture, results)
    if config.get("pause_sent"):
        check_pause_sent(module, config, capture, results)
    if config.get("pause_levels"):
        check_pause_levels(config, capture, results)
    if module.TOP_BENCH and (config.get("reset_plan") or sdram_losses(config)
                             or any(event["kind"] == "soft_reset"
                                    for event in config["events"])):
        check_first_transfers(capture, results)
    if config.get("counter_forwarding"):
        check_counter_forwarding(capture, results)
    if module.TOP_BENCH and config.get("counter_reads"):
        check_counter_reads(config, capture, results)
    if config.get("rate_windows"):
        check_rates(config, capture, timeline, start, results)
    return results
