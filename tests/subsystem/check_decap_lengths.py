#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_decap_lengths.py  Runs with rewritten inner packet lengths
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_decap_uncorrectable as uncorrectable  # noqa: E402

check_run = uncorrectable.check_run

LINE = re.compile(r"outer_length tunnel (\d): sa (\d+) sequence (\d+) start (\d+) "
                  r"length (\d+) to (\d+)$")
EVENT_START_DROPPED = 0x15
STATUS_OFFSET = 0x1B
STATUS_LARGE = 0x1C
LARGEST_PACKET = 1500
TUNNELS = 4


def read_rewrites(stimulus, capture):
    """Rewrites that the bench reports, one for every line of lengths.txt."""
    wanted = [line.split("#")[0].split() for line in
              (stimulus / "lengths.txt").read_text().splitlines()]
    wanted = [words for words in wanted if words]
    log = (capture / "simulation.log").read_text().splitlines()
    found = [LINE.match(line.strip()) for line in log]
    found = {int(match.group(1)): dict(zip(("tunnel", "sa", "sequence", "start", "old", "new"),
                                           map(int, match.groups())))
             for match in found if match}
    rewrites = {}
    for words in wanted:
        tunnel = int(words[0])
        if tunnel not in found:
            raise check_run.FileError("no rewrite of tunnel %d in simulation.log" % tunnel)
        rewrite = found[tunnel]
        if (rewrite["sequence"], rewrite["new"]) != (int(words[1]), int(words[3])):
            raise check_run.FileError("tunnel %d rewritten as %s, not as %s" % (
                tunnel, rewrite, " ".join(words)))
        rewrites[tunnel] = rewrite
    return rewrites


class Drop:
    """The record and the model frames that a rewritten length must drop.
    The rewritten packet and every later start of its payload are dropped,
    and the drain resumes at the next payload's block offset."""

    def __init__(self, run, rewrite, frames):
        tunnel, sa, sequence = rewrite["tunnel"], rewrite["sa"], rewrite["sequence"]
        data = uncorrectable.payload_data(run, tunnel, sa, sequence)
        after = uncorrectable.payload_data(run, tunnel, sa, sequence + 1)
        start, length = rewrite["start"], rewrite["new"]
        if uncorrectable.ip_length(data, start) != rewrite["old"]:
            raise check_run.FileError("payload byte %d does not start the packet of "
                                      "length %d" % (start, rewrite["old"]))
        following = self.block_offset(run, tunnel, sa, sequence + 1)
        left = start + length - len(data)
        if length > LARGEST_PACKET:
            self.status = STATUS_LARGE
        elif left > 0 and left != following and len(after) > 0:
            self.status = STATUS_OFFSET
        else:
            raise check_run.FileError("length %d at byte %d is not dropped by the rule"
                                      % (length, start))
        self.record = (EVENT_START_DROPPED, self.status, sa, tunnel + 4, sequence, length, 0)

        # A packet that runs on into the next payload is matched on its
        # bytes in this one
        head = data[start:start + rewrite["old"]]
        matches = [index for index, frame in enumerate(frames)
                   if uncorrectable.packet_bytes(frame)[:len(head)] == head]
        if len(matches) != 1:
            raise check_run.FileError("%d model frames hold the packet at byte %d"
                                      % (len(matches), start))
        count = 0
        position = start
        while position < len(data) and data[position] >> 4 != 0:
            count += 1
            position += uncorrectable.ip_length(data, position)
        self.dropped = range(matches[0], matches[0] + count)

    @staticmethod
    def block_offset(run, tunnel, sa, sequence):
        for frame in run.tx[tunnel + 4]:
            data = frame["data"]
            if len(data) >= 46 and not frame["errored"] and data[37] == sa and \
                    int.from_bytes(data[38:42], "big") == sequence:
                return int.from_bytes(data[44:46], "big")
        raise check_run.FileError("no outer frame of SA %d sequence %d" % (sa, sequence))


def main():
    parser = argparse.ArgumentParser(
        description="Check a subsystem run with rewritten inner lengths.")
    parser.add_argument("stimulus", type=pathlib.Path)
    parser.add_argument("capture", type=pathlib.Path)
    options = parser.parse_args()

    results = check_run.Results()
    try:
        rewrites = read_rewrites(options.stimulus, options.capture)
        run = check_run.Run(options.stimulus, options.capture)
    except (check_run.FileError, ValueError, OSError) as error:
        results.report("rewrites", [str(error)])
        print("%d passed, %d failed" % (results.passed, results.failed))
        return 1

    drops = {}
    inner = check_run.check_inner
    counters = check_run.expected_counters
    owner = check_run.lane_of_record

    # The model sends every packet, so the dropped ones are taken out of its
    # frames and its counts
    def dropped_inner(run, tunnel, lane):
        if tunnel not in rewrites:
            return inner(run, tunnel, lane)
        sa = rewrites[tunnel]["sa"]
        try:
            drops[tunnel] = Drop(run, rewrites[tunnel], lane.frames(sa))
        except check_run.FileError as error:
            return [str(error)], {}
        frames = lane.frames

        def kept(index):
            every = frames(index)
            if index != sa:
                return every
            return [frame for number, frame in enumerate(every)
                    if number not in drops[tunnel].dropped]
        lane.frames = kept
        try:
            return inner(run, tunnel, lane)
        finally:
            lane.frames = frames

    def dropped_counters(run, tunnel, *arguments):
        figures = counters(run, tunnel, *arguments)
        if tunnel in drops:
            sa = rewrites[tunnel]["sa"]
            count = len(drops[tunnel].dropped)
            for name, change in (("t%d.DECAP_PACKETS_SENT" % tunnel, -count),
                                 ("sa%d.w3.low" % sa, -count), ("sa%d.w7.high" % sa, 1)):
                if name in figures:
                    figures[name] += change
        return figures

    def lane_with_drops(run, record):
        if record.event == EVENT_START_DROPPED:
            return ("dropped", record.port)
        return owner(run, record)

    check_run.check_inner = dropped_inner
    check_run.expected_counters = dropped_counters
    check_run.lane_of_record = lane_with_drops
    try:
        plain = check_run.check(options.stimulus, options.capture)
    except Exception as error:  # a crash is a failed check, never a pass
        print("FAIL checker: %s: %s" % (type(error).__name__, error))
        plain = check_run.Results()
        plain.failed = 1
    results.passed += plain.passed
    results.failed += plain.failed

    # Exactly one packet-dropped record per rewrite, and none elsewhere
    seen = [(record.event, record.status, record.sa, record.port, record.sequence,
             record.length, record.argument)
            for record in run.trace if record.event == EVENT_START_DROPPED]
    expected = [drop.record for drop in drops.values()]
    problems = []
    if len(drops) != len(rewrites):
        problems.append("%d of %d rewrites checked" % (len(drops), len(rewrites)))
    for record in sorted(set(seen) | set(expected)):
        if seen.count(record) != expected.count(record):
            problems.append("record %s seen %d times, expected %d" % (
                " ".join("0x%x" % value for value in record), seen.count(record),
                expected.count(record)))
    for tunnel, drop in sorted(drops.items()):
        print("lengths: tunnel %d status 0x%02x sequence %d, model frames %d to %d dropped"
              % (tunnel, drop.status, rewrites[tunnel]["sequence"], drop.dropped.start,
                 drop.dropped.stop - 1))
    results.report("dropped starts", problems)
    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
