#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_smoke.py  Smoke case on the synthesized subsystem netlist
# ---------------------------------------------------------------------------

import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
YOSYS_ECP5 = pathlib.Path("/usr/local/share/yosys/ecp5")
BENCH = ["tests/subsystem/tb_subsystem.v", "tests/subsystem/tb_subsystem.cpp"]
RUN_CASES = [sys.executable, "tests/subsystem/run_cases.py"]
RUN_TOP = [sys.executable, "tests/top/run_top.py"]

# The reset assertions read design signals by hierarchy and stay out of the
# netlist build
TOP_BENCH = ["tests/top/tb_top.v", "tests/top/tb_rgmii_source.v", "tests/top/tb_rgmii_sink.v",
             "tests/top/tb_usb_host.v", "sim/sdram_model.v"]
PRIMITIVES = ["sim/ecp5/%s.v" % name for name in (
    "BB", "DCCA", "DELAYG", "DP16KD", "EHXPLLL", "IDDRX1F", "IFS1P3DX", "ODDRX1F", "OFS1P3BX",
    "OFS1P3DX")] + ["tests/release/models/TRELLIS_IO.v"]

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


def top_smoke(build, timeout, times):
    """Synthesizes shoal_top with the short PHY reset of the bench, builds
    the top-level bench on its netlist and runs the smoke case, which reads
    the trace and the counters back over the bridge pins."""
    build.mkdir(parents=True, exist_ok=True)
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
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "tb_top",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MODDUP",
                   "-DNETLIST", "-Itests/top", "-CFLAGS", "-O1", "-Mdir", str(build / "obj"),
                   "-o", "tb_top", "-I%s" % YOSYS_ECP5] + TOP_BENCH + [str(netlist)] + \
            PRIMITIVES + ["-v", str(YOSYS_ECP5 / "cells_sim.v")]
        times.append(("top netlist bench build", run(command, build / "build.log", timeout)))
    except StepError as error:
        print("FAIL top-level smoke on the netlist: %s" % error)
        return False

    command = RUN_TOP + ["short", "--only", "smoke", "--netlist", "--simulator",
                         str(build / "obj" / "tb_top"), "--build", str(build / "run"),
                         "--jobs", "1", "--timeout", str(timeout)]
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    times.append(("top smoke on the netlist", time.time() - start))
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    if result.returncode == 0 and len(lines) == 1 and lines[0].startswith("PASS tb_top:smoke"):
        print("PASS top-level smoke on the netlist: %s" % lines[0][len("PASS tb_top:smoke: "):])
        return True
    print("FAIL top-level smoke on the netlist: %s" % ("; ".join(lines)
                                                       or result.stderr.strip()[-300:]))
    return False


def main():
    parser = argparse.ArgumentParser(description="Smoke case on the subsystem netlist.")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--top-only", action="store_true",
                        help="run the top-level smoke case on the shoal_top netlist alone")
    options = parser.parse_args()
    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlist = build / "iptfs_subsystem_netlist.v"
    times = []
    failed = 0
    if options.top_only:
        passed = top_smoke(build / "top", options.timeout, times)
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
        command = RUN_CASES + ["short", str(build / folder / "tb_subsystem"), "--only", "smoke",
                               "--build", str(build / folder / "run"),
                               "--timeout", str(options.timeout)]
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
    if not top_smoke(build / "top", options.timeout, times):
        failed += 1

    for step, seconds in times:
        print("time %-22s %7.1f s" % (step, seconds))
    print("netlist-smoke: %s" % ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
