# ---------------------------------------------------------------------------
# test_check_run.py  Run checker on ideal and planted-fault captures
# ---------------------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys

import pytest

import ideal_run
from iptfs_model import trace

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "tests" / "top" / "gen_stimulus.py"
CHECKER = ROOT / "tests" / "top" / "check_run.py"


@pytest.fixture(scope="module")
def ideal(tmp_path_factory):
    base = tmp_path_factory.mktemp("run")
    stimulus = base / "stimulus"
    subprocess.run([sys.executable, str(GENERATOR), str(stimulus),
                    "--seed", "5", "--frames", "60", "--channel", "lossy",
                    "--errors", "5", "--not-ip", "3", "--sas", "3",
                    "--window", "6", "--payload-size", "1024"], check=True)
    ideal_run.write_capture(stimulus, base / "capture")
    return base


@pytest.fixture(scope="module")
def stopped(tmp_path_factory):
    base = tmp_path_factory.mktemp("stopped")
    stimulus = base / "stimulus"
    subprocess.run([sys.executable, str(GENERATOR), str(stimulus),
                    "--seed", "8", "--frames", "40",
                    "--first-sequence", "0xFFFFFFFC"], check=True)
    ideal_run.write_capture(stimulus, base / "capture")
    return base


def check(stimulus, capture):
    result = subprocess.run([sys.executable, str(CHECKER), str(stimulus),
                             str(capture)], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def planted(ideal, tmp_path):
    capture = tmp_path / "capture"
    shutil.copytree(ideal / "capture", capture)
    return capture


def failed_checks(lines):
    return [line.split(":")[0][5:] for line in lines if line.startswith("FAIL")]


def test_ideal_capture_passes(ideal):
    status, lines = check(ideal / "stimulus", ideal / "capture")
    assert status == 0, lines
    assert lines[-1].endswith(" passed, 0 failed")
    assert int(lines[-1].split()[0]) == 42


def records_of(capture):
    return [trace.Record.from_hex(line)
            for line in (capture / "trace.txt").read_text().split()]


def write_records(capture, records):
    (capture / "trace.txt").write_text("".join(record.to_hex() + "\n"
                                               for record in records))


def test_outer_byte_flip_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    path = capture / "tx4.txt"
    lines = path.read_text().splitlines()
    time, data = lines[0].split()
    data = data[:120] + ("0" if data[120] != "0" else "1") + data[121:]
    lines[0] = "%s %s" % (time, data)
    path.write_text("\n".join(lines) + "\n")
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and "outer 0" in failed_checks(result)


def test_missing_close_record_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    records = records_of(capture)
    position = next(number for number, record in enumerate(records)
                    if record.event == trace.EVENT_PAYLOAD_CLOSED)
    del records[position]
    write_records(capture, records)
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and "encap 0" in failed_checks(result)


def test_wrong_decap_status_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    records = records_of(capture)
    record = next(record for record in records
                  if record.event == trace.EVENT_FRAME_RECEIVED
                  and record.port == 5 and record.status == 0x10)
    record.status = 0x13
    write_records(capture, records)
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and "decap 1" in failed_checks(result)


def test_gap_without_cause_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    records = records_of(capture)
    position = next(number for number, record in enumerate(records)
                    if record.event == trace.EVENT_FRAME_RECEIVED
                    and record.port == 6)
    records.insert(position, trace.record(trace.EVENT_GAP_DECLARED,
                                          sa=128 + 64, sequence=1, length=1,
                                          timestamp=records[position]
                                          .timestamp))
    write_records(capture, records)
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and "decap 2" in failed_checks(result)


def test_swapped_inner_frames_fail(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    path = capture / "tx3.txt"
    lines = path.read_text().splitlines()
    first, second = lines[0].split(), lines[3].split()
    lines[0] = "%s %s" % (first[0], second[1])
    lines[3] = "%s %s" % (second[0], first[1])
    path.write_text("\n".join(lines) + "\n")
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and "inner 3" in failed_checks(result)


def test_wrong_counter_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    path = capture / "counters.txt"
    text = path.read_text().replace("t2.DECAP_PACKETS_SENT 0x",
                                    "t2.DECAP_PACKETS_SENT 0x1")
    path.write_text(text)
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and failed_checks(result) == ["counters"]


def test_missing_file_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    (capture / "run.txt").unlink()
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and failed_checks(result) == ["files"]
    assert result[-1] == "0 passed, 1 failed"


def test_bad_trace_line_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    with open(capture / "trace.txt", "a") as handle:
        handle.write("12345\n")
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and failed_checks(result) == ["files"]


def test_timeout_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    path = capture / "run.txt"
    path.write_text(path.read_text().replace("complete", "timeout"))
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and failed_checks(result) == ["run"]


def test_pause_sent_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    (capture / "pause.txt").write_text("".join(
        "%d %d\n" % (port, 2 if port == 1 else 0) for port in range(8)))
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and failed_checks(result) == ["pause"]


def test_rollback_record_missing_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    records = records_of(capture)
    position = next(number for number, record in enumerate(records)
                    if record.event == trace.EVENT_PACKET_DROPPED
                    and record.status == trace.STATUS_INNER_ERROR)
    tunnel = records[position].port - 4
    del records[position]
    write_records(capture, records)
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and "encap %d" % tunnel in failed_checks(result)


def test_known_answer_read_fails_on_zeros(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    path = capture / "host_log.txt"
    lines = path.read_text().splitlines()
    assert lines[0].endswith("A2 00 00 = 00 53 48 4F 4C")
    lines[0] = lines[0].replace("= 00 53 48 4F 4C", "= 00 00 00 00 00")
    path.write_text("\n".join(lines) + "\n")
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and failed_checks(result) == ["host"]


def test_unsent_outer_frame_fails_without_disturbance(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    path = capture / "tx5.txt"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:-1]) + "\n")
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and "outer 1" in failed_checks(result)


def test_gauge_left_in_use_fails(ideal, tmp_path):
    capture = planted(ideal, tmp_path)
    path = capture / "counters.txt"
    text = path.read_text().replace("t0.DECAP_SLOTS_IN_USE 0x00000000",
                                    "t0.DECAP_SLOTS_IN_USE 0x00000001")
    path.write_text(text)
    status, result = check(ideal / "stimulus", capture)
    assert status == 1 and failed_checks(result) == ["counters"]


def test_stopped_sa_passes(stopped):
    status, lines = check(stopped / "stimulus", stopped / "capture")
    assert status == 0, lines
    records = records_of(stopped / "capture")
    rekeys = [record.sa for record in records
              if record.event == trace.EVENT_REKEY_NEEDED]
    assert len(rekeys) > len(set(rekeys)) > 0


def test_rekey_record_fields_checked(stopped, tmp_path):
    capture = planted(stopped, tmp_path)
    records = records_of(capture)
    record = next(record for record in records
                  if record.event == trace.EVENT_REKEY_NEEDED)
    record.status = 0
    record.sequence = 0
    write_records(capture, records)
    status, result = check(stopped / "stimulus", capture)
    assert status == 1 and failed_checks(result) == [
        "rekey %d" % (record.port - 4)]


def test_missing_rekey_record_fails(stopped, tmp_path):
    capture = planted(stopped, tmp_path)
    records = records_of(capture)
    position = next(number for number, record in enumerate(records)
                    if record.event == trace.EVENT_REKEY_NEEDED)
    tunnel = records[position].port - 4
    del records[position]
    write_records(capture, records)
    status, result = check(stopped / "stimulus", capture)
    assert status == 1 and failed_checks(result) == ["rekey %d" % tunnel]


# ---------------------------------------------------------------------------
# Generator options of the test-plan cases
# ---------------------------------------------------------------------------

CASE_OPTIONS = {
    "classifier_rules": "--seed 20 --frames 60 --load 40 --rules 8 --sas 4 "
                        "--overlap-rules --no-default 2,3 --not-ip 5 "
                        "--malformed 5",
    "beyond_window_bad_fcs": "--seed 24 --frames 40 --load 60 --sas 1 "
                             "--window 4 --payload-size 512 "
                             "--channel-actions pass*2;hold:6;pass*3;corrupt "
                             "--no-exhaustion",
    "window_backlog": "--seed 28 --frames 14 --load 100 --sas 1 --rules 0 "
                      "--window 4 --payload-size 512 --minimum 526 "
                      "--maximum 526 --inner-pause 400 "
                      "--max-encap-buffers 16",
}


def generated(tmp_path, name):
    stimulus = tmp_path / name
    subprocess.run([sys.executable, str(GENERATOR), str(stimulus)]
                   + CASE_OPTIONS[name].split(), check=True)
    ideal_run.write_capture(stimulus, tmp_path / "capture")
    return stimulus, tmp_path / "capture"


@pytest.mark.parametrize("name", sorted(CASE_OPTIONS))
def test_case_options_pass_on_ideal_capture(tmp_path, name):
    stimulus, capture = generated(tmp_path, name)
    if name == "window_backlog":
        (capture / "occupancy.txt").write_text("".join(
            "tunnel %d encap_buffers 14 3.0 open_payloads 1 0.5 "
            "decap_slots 14 4.0\n" % tunnel for tunnel in range(4)))
    status, lines = check(stimulus, capture)
    assert status == 0, [line for line in lines if line.startswith("FAIL")]


def test_classifier_rules_reach_every_status(tmp_path):
    stimulus, capture = generated(tmp_path, "classifier_rules")
    statuses = {record.status for record in records_of(capture)
                if record.event == trace.EVENT_FRAME_RECEIVED
                and record.port < 4}
    assert statuses == {0x00, 0x02, 0x03, 0x04}


def test_occupancy_over_limit_fails(tmp_path):
    stimulus, capture = generated(tmp_path, "window_backlog")
    (capture / "occupancy.txt").write_text("".join(
        "tunnel %d encap_buffers %d 3.0 open_payloads 1 0.5 "
        "decap_slots 14 4.0\n" % (tunnel, 17 if tunnel == 2 else 14)
        for tunnel in range(4)))
    status, lines = check(stimulus, capture)
    assert status == 1 and failed_checks(lines) == ["occupancy"]
    (capture / "occupancy.txt").unlink()
    status, lines = check(stimulus, capture)
    assert status == 1 and failed_checks(lines) == ["occupancy"]


def test_refusal_fails_when_exhaustion_is_excluded(tmp_path):
    stimulus, capture = generated(tmp_path, "beyond_window_bad_fcs")
    records = records_of(capture)
    record = next(record for record in records
                  if record.event == trace.EVENT_FRAME_RECEIVED
                  and record.port == 4 and record.status == 0x10)
    record.status = trace.STATUS_EXHAUSTED
    write_records(capture, records)
    status, lines = check(stimulus, capture)
    assert status == 1 and "exhaustion" in failed_checks(lines)


def test_refusals_over_limit_fail(tmp_path):
    stimulus = tmp_path / "limited"
    subprocess.run([sys.executable, str(GENERATOR), str(stimulus)]
                   + CASE_OPTIONS["window_backlog"].split()
                   + ["--max-refusals", "1"], check=True)
    capture = tmp_path / "capture"
    ideal_run.write_capture(stimulus, capture)
    records = records_of(capture)
    kept = [record for record in records
            if record.event == trace.EVENT_FRAME_RECEIVED
            and record.port == 4 and record.status == 0x10]
    kept[-1].status = trace.STATUS_EXHAUSTED
    write_records(capture, records)
    status, lines = check(stimulus, capture)
    assert "refusals" not in failed_checks(lines)
    kept[-2].status = trace.STATUS_EXHAUSTED
    write_records(capture, records)
    status, lines = check(stimulus, capture)
    assert status == 1 and "refusals" in failed_checks(lines)


def test_gap_watch_needs_a_gap_after_the_timer():
    import check_run
    from iptfs_model import frames
    from iptfs_model.decap import DecapLane, DecapSA

    class Timer:
        config = {"gap_cycles": 1000}

    lane = DecapLane(0, {1: DecapSA(1, 0x00000101, window=8)})
    lane.receive(frames.outer_frame(2, 3, 4, 5, 0x00000101, 2, 0,
                                    bytes(508)))
    watch = check_run.GapWatch(Timer())
    watch.update(lane, 500)
    assert watch.late(1500 + check_run.GAP_SLACK_CYCLES) is None
    assert "without a gap declaration" in watch.late(
        1501 + check_run.GAP_SLACK_CYCLES)

    lane.gap(1, 1, 1)
    watch = check_run.GapWatch(Timer())
    watch.update(lane, 500)
    assert watch.late(100000) is None


def counter_read_results(tmp_path, lines, bounds):
    sys.path.insert(0, str(ROOT / "tests" / "top"))
    import check_run
    import reset_epochs
    (tmp_path / "assertions.txt").write_text("\n".join(lines) + "\n")
    results = check_run.Results()
    reset_epochs.check_counter_reads(dict(counter_reads=bounds), tmp_path, results)
    return results


def test_counter_read_after_each_release(tmp_path):
    lines = ["counter_release 1 1", "counter_read 1 1 12 c000",
             "counter_release 5 1", "counter_read 5 1 20 c000",
             "counter_release 0 1", "counter_read 0 1 3 ffc0"]
    assert counter_read_results(tmp_path, lines, {"tx": 20, "rx1": 20,
                                                  "core": 4}).failed == 0
    assert counter_read_results(tmp_path, lines, {"rx1": 19}).failed == 1
    assert counter_read_results(tmp_path, lines[:3], {"rx1": 20}).failed == 1
    assert counter_read_results(tmp_path, lines, {"usb": 20}).failed == 1


def test_tail_discount_counts_known_sa():
    sys.path.insert(0, str(ROOT / "tests" / "top"))
    import reset_epochs
    values = {"t0.DECAP_MALFORMED": 8, "t0.DECAP_SA_MISMATCH": 6,
              "t0.DECAP_ERRORED": 1, "t1.INNER_SA_REFUSED": 2,
              "sa128.w7.high": 8, "sa128.w7.low": 0, "sa128.drop6": 8,
              "sa128.drop5": 0, "sa128.drop7": 0, "sa3.drop1": 2}
    tail = [trace.record(0x01, 0x17, 128, 4, 8),
            trace.record(0x01, 0x15, 128, 4, 9),
            trace.record(0x01, 0x16, 128, 4, 0x11, known=True),
            trace.record(0x01, 0x05, 3, 1, known=True)]
    left = reset_epochs.discount_tail(values, tail)
    assert left == {"t0.DECAP_MALFORMED": 7, "t0.DECAP_SA_MISMATCH": 5,
                    "t0.DECAP_ERRORED": 0, "t1.INNER_SA_REFUSED": 1,
                    "sa128.w7.high": 7, "sa128.w7.low": 0, "sa128.drop6": 7,
                    "sa128.drop5": 0, "sa128.drop7": 0, "sa3.drop1": 1}
    assert values["sa128.drop6"] == 8
