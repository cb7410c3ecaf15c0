#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_smoke.py  Smoke case on the synthesized subsystem netlist
# ---------------------------------------------------------------------------

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
YOSYS_ECP5 = pathlib.Path("/usr/local/share/yosys/ecp5")
BENCH = ["tests/subsystem/tb_subsystem.v", "tests/subsystem/tb_subsystem.cpp"]
RUN_CASES = [sys.executable, "tests/subsystem/run_cases.py"]
RUN_TOP = [sys.executable, "tests/top/run_top.py"]
COUNTER_SHAPE_CASE = ROOT / "tests" / "cases" / "release" / "counter_memory_9bit.v"

# The reset assertions read design signals by hierarchy and stay out of the
# netlist build
TOP_BENCH = ["tests/top/tb_top.v", "tests/top/tb_rgmii_source.v", "tests/top/tb_rgmii_sink.v",
             "tests/top/tb_usb_host.v", "sim/sdram_model.v"]
PRIMITIVES = ["sim/ecp5/%s.v" % name for name in (
    "BB", "DCCA", "DELAYG", "DP16KD", "EHXPLLL", "IDDRX1F", "IFS1P3DX", "ODDRX1F", "OFS1P3BX",
    "OFS1P3DX")] + ["tests/release/models/TRELLIS_IO.v"]

# RTL bench of the top-level comparison, as tests/top/top.mk builds it
TOP_RTL_BENCH = TOP_BENCH + ["tests/top/tb_reset_watch.v"]
CORE_PERIOD_PS = 20000

# Top-level cases run on both builds: the smoke case, and the counter
# trigger stopping the trace on the first replay of SA 128 (reason 20)
TOP_CASES = ["smoke", "drop_trigger_one_sa"]
TRIGGER_CASE = "drop_trigger_one_sa"

# Design warnings belong to lint, so they do not stop the bench builds
VERILATOR = ["verilator", "--cc", "--exe", "--build", "-j", "2", "--top-module", "tb_subsystem",
             "-Wno-fatal", "-Wno-lint", "-Wno-style"]


class StepError(Exception):
    pass


def run(command, log, timeout, environment=None):
    """One tool command with its output in a log; returns the seconds taken."""
    start = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=environment).returncode
    except subprocess.TimeoutExpired:
        raise StepError("%s ran past %d s" % (command[0], timeout))
    except OSError as error:
        raise StepError("%s did not start: %s" % (command[0], error))
    if code != 0:
        tail = pathlib.Path(log).read_text().strip().splitlines()[-3:]
        raise StepError("%s exit %d: %s" % (command[0], code, " | ".join(tail)))
    return time.time() - start


def sources():
    result = subprocess.run([sys.executable, "flow/sources.py"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise StepError("flow/sources.py failed: %s" % result.stderr.strip())
    paths = result.stdout.split()
    stubs = [path for path in paths if path.startswith("build/")]
    if stubs:
        raise StepError("bring-up stubs in the source list: %s" % " ".join(stubs))
    return paths


def top_smoke(build, timeout, times, cycle_bound, jobs):
    """Synthesizes shoal_top with the short PHY reset of the bench, builds
    the top-level bench on its netlist and runs the top-level cases on it,
    which read the trace and the counters back over the bridge pins. The
    cases also run on the RTL bench, built beside the synthesis, and the
    netlist's core release and trace records must lie within cycle_bound
    core cycles of the RTL's."""
    build.mkdir(parents=True, exist_ok=True)
    rtl_result = {}
    rtl_thread = threading.Thread(target=top_rtl_runs,
                                  args=(build, timeout, jobs, rtl_result))
    rtl_thread.start()
    netlist = build / "shoal_top_netlist.v"
    try:
        environment = dict(os.environ, SYNTH_TOP="shoal_top", SYNTH_OUT=str(build),
                           SYNTH_SOURCES=" ".join(sources()),
                           SYNTH_PARAMETERS="PHY_RESET_CYCLES 64")
        seconds = run(["yosys", "-q", "-l", str(build / "synth.log"), "-c", "flow/synth.tcl"],
                      build / "synth.out", timeout, environment)
        seconds += run(["yosys", "-q", "-p", "read_json %s; write_verilog -noattr %s"
                        % (build / "shoal_top.json", netlist)],
                       build / "write_verilog.log", timeout)
        times.append(("top synthesis", seconds))
        problems = counter_memory_shape(netlist, "subsystem.counters")
        if problems:
            raise StepError("event counter memory shape: %s" % "; ".join(problems))
        command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "tb_top",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MODDUP",
                   "-DNETLIST", "-Itests/top", "-CFLAGS", "-O1", "-Mdir", str(build / "obj"),
                   "-o", "tb_top", "-I%s" % YOSYS_ECP5] + TOP_BENCH + [str(netlist)] + \
            PRIMITIVES + ["-v", str(YOSYS_ECP5 / "cells_sim.v")]
        times.append(("top netlist bench build", run(command, build / "build.log", timeout)))
    except StepError as error:
        print("FAIL top-level cases on the netlist: %s" % error)
        rtl_thread.join()
        return False

    # Both cases side by side on the netlist
    start = time.time()
    netlist_results = top_cases(build / "obj" / "tb_top", build / "run", timeout, True)
    times.append(("top cases on the netlist", time.time() - start))
    rtl_thread.join()
    times += rtl_result.get("times", [])
    if "error" in rtl_result:
        print("FAIL top-level cases on the RTL: %s" % rtl_result["error"])
        return False

    passed = True
    for case in TOP_CASES:
        for label, results in (("netlist", netlist_results), ("RTL", rtl_result["results"])):
            line = results.get(case)
            if line and line.startswith("PASS tb_top:%s: " % case):
                print("PASS top-level %s on the %s: %s"
                      % (case, label, line[len("PASS tb_top:%s: " % case):]))
            else:
                print("FAIL top-level %s on the %s: %s"
                      % (case, label, line or results.get("", "no result")))
                passed = False

        problems, summary = compare_timing(build / "rtl_run" / case / "capture",
                                           build / "run" / case / "capture", cycle_bound)
        if problems:
            print("FAIL netlist %s against the RTL: %s" % (case, "; ".join(problems)))
            passed = False
        else:
            print("PASS netlist %s against the RTL: %s" % (case, summary))

    # The trigger case against an RTL trace that stops one record early,
    # as a trigger that matched on the record before, must fail
    try:
        wrong = early_stop_copy(build / "rtl_run" / TRIGGER_CASE / "capture",
                                build / "early_stop")
    except (StepError, OSError) as error:
        print("FAIL early stop expectation: %s" % error)
        return False
    problems, _ = compare_timing(wrong, build / "run" / TRIGGER_CASE / "capture", cycle_bound)
    if problems:
        print("PASS early stop expectation caught: %s" % problems[0])
    else:
        print("FAIL early stop expectation: the comparison passed")
        passed = False
    return passed


def top_rtl_runs(build, timeout, jobs, result):
    """RTL bench build and its runs of the top-level cases, in a thread."""
    try:
        command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "tb_top",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Itests/top", "-O2",
                   "-CFLAGS", "-O1", "-Mdir", str(build / "rtl_obj"), "-o", "tb_top"] + \
            TOP_RTL_BENCH + rtl_sources()
        result["times"] = [("top RTL bench build", run(command, build / "rtl_build.log", timeout))]
        start = time.time()
        result["results"] = top_cases(build / "rtl_obj" / "tb_top", build / "rtl_run", timeout,
                                      False)
        result["times"].append(("top cases on the RTL", time.time() - start))
    except StepError as error:
        result["error"] = str(error)


def top_cases(simulator, folder, timeout, netlist):
    """Result line of each top-level case, by case name."""
    command = RUN_TOP + ["short", "--only"] + TOP_CASES + ["--simulator", str(simulator),
                                                           "--build", str(folder), "--jobs",
                                                           str(len(TOP_CASES)), "--timeout",
                                                           str(timeout)]
    if netlist:
        command.append("--netlist")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    results = {"": result.stderr.strip()[-300:]}
    for line in result.stdout.splitlines():
        for case in TOP_CASES:
            if line.startswith(("PASS tb_top:%s: " % case, "FAIL tb_top:%s: " % case)):
                results[case] = line
    return results


def early_stop_copy(capture, folder):
    """Copy of a stop-trigger capture without its last record, the stop
    record."""
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(capture, folder)
    trace = folder / "trace.txt"
    records = trace.read_text().splitlines()
    if len(records) < 2:
        raise StepError("%s holds %d records" % (capture / "trace.txt", len(records)))
    trace.write_text("\n".join(records[:-1]) + "\n")
    return folder


def rtl_sources():
    result = subprocess.run([sys.executable, "flow/sources.py", "--sim", "--stubs",
                             "build/tb/no_stubs"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise StepError("flow/sources.py --sim failed: %s" % result.stderr.strip())
    paths = result.stdout.split()
    stubs = [path for path in paths if path.startswith("build/")]
    if stubs:
        raise StepError("bring-up stubs in the source list: %s" % " ".join(stubs))
    return paths


def counter_memory_shape(netlist, name):
    """Problems with the block shape of the event counter memory. The
    subsystem bench's row check takes each block row to hold one entry,
    which holds for the 36-bit width and not for the 9-bit one."""
    widths = {}
    block = None
    try:
        with open(netlist) as handle:
            for line in handle:
                if line.startswith("  DP16KD #("):
                    block = {}
                elif block is not None and line.startswith("    .DATA_WIDTH_"):
                    port = line[len("    .DATA_WIDTH_")]
                    block[port] = line.split("(")[1].split(")")[0]
                elif block is not None and line.startswith("  ) "):
                    instance = line.split()[1].lstrip("\\")
                    if instance.startswith(name + ".memory"):
                        widths[instance] = block
                    block = None
    except OSError as error:
        return ["%s: %s" % (netlist, error)]
    if not widths:
        return ["%s has no DP16KD of %s.memory" % (netlist, name)]
    problems = []
    for instance, ports in sorted(widths.items()):
        values = sorted(set(value.split("'d")[-1] for value in ports.values()))
        if sorted(ports) != ["A", "B"] or values != ["36"]:
            problems.append("%s is %s bits wide, not 36" % (instance, "/".join(values) or "?"))
    return problems


def read_capture(capture):
    """run.txt fields and trace records of one top-level run."""
    run_path = capture / "run.txt"
    trace_path = capture / "trace.txt"
    for path in (run_path, trace_path):
        if not path.is_file():
            raise StepError("%s is missing" % path)
    fields = {}
    for line in run_path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise StepError("%s: cannot parse %r" % (run_path, line))
        fields[words[0]] = words[1]
    for name in ("origin_ps", "start", "status"):
        if name not in fields:
            raise StepError("%s has no %s" % (run_path, name))
    if fields["status"] != "complete":
        raise StepError("%s: status %s" % (run_path, fields["status"]))
    records = []
    for line in trace_path.read_text().splitlines():
        word = line.strip()
        if len(word) != 32 or any(character not in "0123456789abcdef" for character in word):
            raise StepError("%s: cannot parse %r" % (trace_path, line))
        records.append(word)
    if not records:
        raise StepError("%s holds no record" % trace_path)
    return int(fields["origin_ps"]), int(fields["start"]), records


def compare_timing(rtl_capture, netlist_capture, cycle_bound):
    """Core release time and trace records of the netlist run against the
    RTL run. Timestamps count core cycles from the core release, so both
    may differ by at most cycle_bound cycles."""
    try:
        rtl_origin, rtl_start, rtl_records = read_capture(rtl_capture)
        netlist_origin, netlist_start, netlist_records = read_capture(netlist_capture)
    except (StepError, ValueError) as error:
        return [str(error)], ""
    problems = []
    release_cycles = (netlist_origin - rtl_origin) / CORE_PERIOD_PS
    if abs(release_cycles) > cycle_bound:
        problems.append("core release at %d ps against %d ps on the RTL (%+g cycles)"
                        % (netlist_origin, rtl_origin, release_cycles))
    if abs(netlist_start - rtl_start) > cycle_bound:
        problems.append("traffic starts in cycle %d against %d on the RTL"
                        % (netlist_start, rtl_start))
    if len(netlist_records) != len(rtl_records):
        problems.append("%d trace records against %d on the RTL"
                        % (len(netlist_records), len(rtl_records)))
    worst = 0
    for index, (rtl_record, netlist_record) in enumerate(zip(rtl_records, netlist_records)):
        if rtl_record[8:] != netlist_record[8:]:
            problems.append("trace record %d is %s against %s on the RTL"
                            % (index, netlist_record, rtl_record))
            break
        difference = int(netlist_record[:8], 16) - int(rtl_record[:8], 16)
        if abs(difference) > abs(worst):
            worst = difference
        if abs(difference) > cycle_bound and len(problems) < 4:
            problems.append("trace record %d at timestamp 0x%s against 0x%s on the RTL (%+d cycles)"
                            % (index, netlist_record[:8], rtl_record[:8], difference))
    summary = ("core release at %d ps, first record at 0x%s, %d records, largest timestamp "
               "difference %d cycles (bound %d)"
               % (netlist_origin, netlist_records[0][:8], len(netlist_records), worst, cycle_bound))
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Smoke case on the subsystem netlist.")
    parser.add_argument("--build", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--top-only", action="store_true",
                        help="run the top-level cases on the shoal_top netlist alone")
    parser.add_argument("--subsystem-only", action="store_true",
                        help="run the subsystem netlist checks alone, without the top-level smoke case")
    parser.add_argument("--jobs", type=int, default=4,
                        help="compiler jobs of each top-level bench build")
    parser.add_argument("--cycle-bound", type=int, default=0,
                        help="core cycles by which the netlist's timing may differ from the RTL's")
    parser.add_argument("--compare", type=pathlib.Path, nargs=2, metavar=("RTL", "NETLIST"),
                        help="compare the timing of two existing top-level smoke captures alone")
    options = parser.parse_args()
    if options.compare:
        problems, summary = compare_timing(options.compare[0], options.compare[1],
                                           options.cycle_bound)
        if problems:
            print("FAIL netlist timing against the RTL: %s" % "; ".join(problems))
            return 1
        print("PASS netlist timing against the RTL: %s" % summary)
        return 0
    if options.build is None:
        parser.error("--build is required")
    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / "iptfs_subsystem_netlist.v"
    times = []
    failed = 0
    if options.top_only:
        passed = top_smoke(build / "top", options.timeout, times, options.cycle_bound,
                           options.jobs)
        for step, seconds in times:
            print("time %-24s %7.1f s" % (step, seconds))
        return 0 if passed else 1

    try:
        # Synthesis with the project flow, netlist written from its JSON
        environment = dict(os.environ, SYNTH_TOP="iptfs_subsystem", SYNTH_OUT=str(build),
                           SYNTH_SOURCES=" ".join(sources()))
        seconds = run(["yosys", "-q", "-l", str(build / "synth.log"), "-c", "flow/synth.tcl"],
                      build / "synth.out", options.timeout, environment)
        seconds += run(["yosys", "-q", "-p", "read_json %s; write_verilog -noattr %s"
                        % (build / "iptfs_subsystem.json", netlist)],
                       build / "write_verilog.log", options.timeout)
        times.append(("synthesis", seconds))

        # The bench's counter row check holds for this block shape only
        problems = counter_memory_shape(netlist, "counters")
        planted = counter_memory_shape(COUNTER_SHAPE_CASE, "counters")
        if problems:
            failed += 1
            print("FAIL event counter memory shape: %s" % "; ".join(problems))
        elif len(planted) != 1:
            failed += 1
            print("FAIL event counter memory shape: %s gives %s"
                  % (COUNTER_SHAPE_CASE.name, "; ".join(planted) or "no problem"))
        else:
            print("PASS event counter memory is 36 bits wide (9-bit case caught)")

        # The netlist bench with the cell library, then the RTL bench with
        # the same FPGA wrappers and primitive models
        netlist_build = VERILATOR + [
            "-Wno-MODDUP", "-DNO_GATE_PROBES", "-CFLAGS", "-O1",
            "-Mdir", str(build / "netlist" / "obj"),
            "-o", "../tb_subsystem", "-I%s" % YOSYS_ECP5] + BENCH + [
            str(netlist), "sim/ecp5/DP16KD.v", "tests/release/models/MULT18X18D.v",
            "-v", str(YOSYS_ECP5 / "cells_sim.v")]
        rtl_build = VERILATOR + [
            "-O3", "-CFLAGS", "-O2", "-Mdir", str(build / "rtl" / "obj"), "-o", "../tb_subsystem",
            "-y", "rtl/core", "-y", "rtl/common", "-y", "rtl/fpga", "-y", "sim/ecp5"] + BENCH
        for folder, command in (("netlist", netlist_build), ("rtl", rtl_build)):
            (build / folder).mkdir(exist_ok=True)
            seconds = run(command, build / folder / "build.log", options.timeout)
            times.append(("%s bench build" % ("RTL" if folder == "rtl" else folder), seconds))
    except StepError as error:
        print("FAIL netlist-smoke: %s" % error)
        return 1

    # The smoke case and its own checker, on each build
    for folder in ("rtl", "netlist"):
        # The netlist bench has no internal probes, so the SA known bits
        # are checked on the RTL run and by the cycle comparison below
        command = RUN_CASES + ["short", str(build / folder / "tb_subsystem"), "--only", "smoke",
                               "--build", str(build / folder / "run"),
                               "--timeout", str(options.timeout)] + \
            (["--no-probes"] if folder == "netlist" else [])
        start = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        times.append(("smoke on the %s" % ("RTL" if folder == "rtl" else "netlist"),
                      time.time() - start))
        lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        if result.returncode == 0 and lines == ["PASS smoke"]:
            print("PASS smoke on the %s" % folder)
        else:
            failed += 1
            print("FAIL smoke on the %s: %s" % (folder, "; ".join(lines) or result.stderr.strip()[-300:]))

    # Every core-domain output of the subsystem, cycle for cycle
    command = RUN_CASES + ["wrappers", str(build / "rtl" / "tb_subsystem"),
                           str(build / "netlist" / "tb_subsystem"), "--only", "smoke",
                           "--build", str(build / "compare"), "--timeout", str(options.timeout)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    if result.returncode == 0 and lines == ["PASS smoke"]:
        print("PASS netlist and RTL outputs equal in every cycle after the first core reset")
    else:
        failed += 1
        print("FAIL netlist and RTL outputs: %s" % ("; ".join(lines) or result.stderr.strip()[-300:]))

    # Top-level smoke case through the pins of the shoal_top netlist
    if not options.subsystem_only and \
            not top_smoke(build / "top", options.timeout, times, options.cycle_bound, options.jobs):
        failed += 1

    for step, seconds in times:
        print("time %-22s %7.1f s" % (step, seconds))
    print("netlist-smoke: %s" % ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
