#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_decap_uncorrectable.py  Run with one uncorrectable length field
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "top"))
import check_run  # noqa: E402

LINE = re.compile(r"decap_ecc double lane (\d): sa (\d+) sequence (\d+) start (\d+) "
                  r"length (\d+) flipped (\d+) stalls (\d+) uncorrectable (\d+)$")
FIELDS = ("lane", "sa", "sequence", "start", "length", "flipped", "stalls",
          "uncorrectable")
OUTER_DATA = 46
OUTER_OVERHEAD = 36
EVENT_START_DROPPED = 0x15
START_STATUSES = (0x1A, 0x1B, 0x1C)


def read_injection(capture):
    path = capture / "simulation.log"
    if not path.is_file():
        raise check_run.FileError("simulation.log is missing")
    found = [LINE.match(line.strip()) for line in path.read_text().splitlines()]
    found = [match for match in found if match]
    if len(found) != 1:
        raise check_run.FileError("%d injection lines in simulation.log, 1 needed"
                                  % len(found))
    return dict(zip(FIELDS, map(int, found[0].groups())))


def ip_length(data, position):
    version = data[position] >> 4
    if version == 4:
        return (data[position + 2] << 8) | data[position + 3]
    if version == 6:
        return ((data[position + 4] << 8) | data[position + 5]) + 40
    return None


def payload_data(run, tunnel, sa, sequence):
    """Data blocks of the outer frame of one SA and sequence number, as the
    encap lane sent it."""
    for frame in run.tx[tunnel + 4]:
        data = frame["data"]
        if len(data) < OUTER_DATA or frame["errored"]:
            continue
        if data[37] == sa and int.from_bytes(data[38:42], "big") == sequence:
            total = int.from_bytes(data[16:18], "big")
            return data[OUTER_DATA:OUTER_DATA + total - OUTER_OVERHEAD]
    raise check_run.FileError("no outer frame of SA %d sequence %d on port %d"
                              % (sa, sequence, tunnel + 4))


def packet_bytes(frame):
    """IP packet of a rebuilt frame, without the padding of a short frame."""
    packet = frame[check_run.ETHERNET_HEADER:]
    length = ip_length(packet, 0) if packet else None
    return packet if length is None else packet[:length]


class Plan:
    """Model frames of the SA around the word: the packet that ends in it,
    the packet that starts in it, and the first packet of a later payload,
    from which the model's frames must be sent again."""

    def __init__(self, run, injection, frames):
        self.injection = injection
        data = payload_data(run, injection["lane"], injection["sa"],
                            injection["sequence"])
        start = injection["start"]
        if ip_length(data, start) != injection["length"]:
            raise check_run.FileError(
                "payload byte %d does not start the packet of length %d that "
                "the bench reports" % (start, injection["length"]))
        head = data[start:start + injection["length"]]
        matches = [index for index, frame in enumerate(frames)
                   if packet_bytes(frame) == head]
        if len(matches) != 1 or matches[0] == 0:
            raise check_run.FileError("%d model frames hold the packet at "
                                      "payload byte %d" % (len(matches), start))
        self.first = matches[0]
        self.before = self.first - 1

        # Packets that start in the payload from the flipped one on
        position = start
        count = 0
        while position < len(data) and data[position] >> 4 != 0:
            length = ip_length(data, position)
            if length is None:
                raise check_run.FileError("payload byte %d has no IP version"
                                          % position)
            count += 1
            position += length
        self.resume = self.first + count
        self.flipped = injection["flipped"].to_bytes(2, "big")


def check_inner(run, tunnel, lane, plan):
    """Frames of every SA of the tunnel in order as the model gives them,
    except the run of the SA with the flipped word, as stated in the plan."""
    problems = []
    target = plan.injection["sa"]
    expected = {index: lane.frames(index)
                for index in run.setup.decap_of_tunnel(tunnel)}
    position = {index: 0 for index in expected}
    starts = {index: [] for index in expected}
    phase = "before"
    garbled = errored = 0
    for number, frame in enumerate(check_run.without_pause(run.tx[tunnel])):
        cycle = run.cycle_of_ps(frame["time"])
        data = frame["data"]
        owner = None
        if not frame["errored"]:
            for index, frames in expected.items():
                if index != target and position[index] < len(frames) and \
                        frames[position[index]] == data:
                    owner = index
                    break
        if owner is not None:
            starts[owner].append(cycle)
            position[owner] += 1
            continue

        frames = expected[target]
        at = position[target]
        if phase == "before" and at == plan.before:
            if data != frames[at] or not frame["errored"]:
                problems.append("frame %d: packet ending in the word is %s" % (
                    number, "sent without error" if data == frames[at]
                    else "not the next frame"))
                break
            phase = "first"
        elif phase == "before" or phase == "after":
            if data != frames[at] or frame["errored"]:
                problems.append("frame %d is not the next frame of any SA" % number)
                break
        elif phase == "first":
            header = check_run.ETHERNET_HEADER
            length_at = header + 2 if frames[at][header] >> 4 == 4 else header + 4
            if not frame["errored"]:
                problems.append("frame %d: packet starting in the word is sent "
                                "without error" % number)
                break
            if data[:length_at] != frames[at][:length_at] or \
                    data[length_at:length_at + 2] != plan.flipped:
                problems.append("frame %d does not start as the packet in the "
                                "word with its flipped length" % number)
                break
            phase = "garbled"
        elif plan.resume < len(frames) and data == frames[plan.resume] \
                and not frame["errored"]:
            position[target] = plan.resume
            at = plan.resume
            phase = "after"
        else:
            garbled += 1
            errored += frame["errored"]
            continue
        starts[target].append(cycle)
        position[target] = at + 1

    # A word in the SA's last payload leaves no frame to resume at
    if phase == "garbled" and plan.resume >= len(expected[target]):
        phase = "after"
        position[target] = len(expected[target])
    if not problems:
        if phase != "after":
            problems.append("SA %d: the run stopped in phase %s" % (target, phase))
        for index, frames in expected.items():
            if position[index] < len(frames):
                problems.append("SA %d: %d model frames never sent" % (
                    index, len(frames) - position[index]))
    print("uncorrectable: SA %d model frames %d and %d with bytes in the word, "
          "frames %d to %d not predicted, %d frames sent between them (%d "
          "with error)" % (target, plan.before, plan.first, plan.first + 1,
                           plan.resume - 1, garbled, errored))
    return problems, starts


def main():
    parser = argparse.ArgumentParser(
        description="Check a subsystem run with one uncorrectable slot word.")
    parser.add_argument("stimulus", type=pathlib.Path)
    parser.add_argument("capture", type=pathlib.Path)
    options = parser.parse_args()

    results = check_run.Results()
    try:
        injection = read_injection(options.capture)
        run = check_run.Run(options.stimulus, options.capture)
    except (check_run.FileError, ValueError) as error:
        results.report("injection", [str(error)])
        print("%d passed, %d failed" % (results.passed, results.failed))
        return 1

    problems = []
    if injection["stalls"] < 1:
        problems.append("the word never stalled the drain")
    if injection["uncorrectable"] != injection["stalls"]:
        problems.append("%d of %d stalls on the word flagged uncorrectable" % (
            injection["uncorrectable"], injection["stalls"]))
    results.report("injection", problems)

    tunnel = injection["lane"]
    plans = []
    inner = check_run.check_inner
    counters = check_run.expected_counters
    owner = check_run.lane_of_record

    # The start parsed from the flipped length may be dropped, once, in the
    # payload that holds the word. Any other dropped start fails the run.
    dropped = [record for record in run.trace if record.event == EVENT_START_DROPPED]
    problems = []
    for record in dropped:
        if (record.sa, record.sequence, record.port, record.argument) != \
                (injection["sa"], injection["sequence"], tunnel + 4, 0) or \
                record.status not in START_STATUSES:
            problems.append("unexpected %s" % record.describe())
    if len(dropped) > 1:
        problems.append("%d dropped starts, at most 1 expected" % len(dropped))
    for record in dropped:
        print("uncorrectable: %s" % record.describe())
    results.report("dropped starts", problems)

    def lane_with_drops(run, record):
        if record.event == EVENT_START_DROPPED:
            return ("dropped", record.port)
        return owner(run, record)

    def disturbed_inner(run, number, lane):
        if number != tunnel:
            return inner(run, number, lane)
        try:
            plans.append(Plan(run, injection, lane.frames(injection["sa"])))
        except check_run.FileError as error:
            return [str(error)], {}
        return check_inner(run, number, lane, plans[-1])

    # The SA's sent and malformed counts depend on the unpredicted parse,
    # and the ECC counters of the lane count the word's stalls
    def disturbed_counters(run, number, *arguments):
        figures = counters(run, number, *arguments)
        if number == tunnel:
            figures.pop("t%d.DECAP_PACKETS_SENT" % number)
            figures.pop("sa%d.w3.low" % injection["sa"], None)
            figures.pop("sa%d.w7.high" % injection["sa"], None)
            figures["t%d.DECAP_ECC_UNCORRECTED" % number] = injection["stalls"]
        return figures

    check_run.check_inner = disturbed_inner
    check_run.expected_counters = disturbed_counters
    check_run.lane_of_record = lane_with_drops
    try:
        plain = check_run.check(options.stimulus, options.capture)
    except Exception as error:  # a crash is a failed check, never a pass
        print("FAIL checker: %s: %s" % (type(error).__name__, error))
        plain = check_run.Results()
        plain.failed = 1
    results.passed += plain.passed
    results.failed += plain.failed

    read = ["t%d.DECAP_ECC_%s" % (number, kind) for number in range(4)
            for kind in ("CORRECTED", "UNCORRECTED")]
    missing = [name for name in read if name not in run.readback]
    results.report("ECC counters read", ["%s not in readback.txt" % name
                                         for name in missing])
    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
