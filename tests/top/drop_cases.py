#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_cases.py  Drop-counter cases built around a core reset
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import drop_checks  # noqa: E402
import reset_cases  # noqa: E402

LAST_SA = 255


def counters_after_core_release(directory):
    """Every counter of SA 255 is read by commands sent once the core reset
    has asserted, so the first reaches the register file in the first
    cycles after the release and must read 0. SA 255 is the decap SA of tunnel 3 and counts
    duplicates before the reset and again from its setup on."""
    stimulus = reset_cases.Stimulus(
        directory, "--seed 44 --frames 70 --load 60 --sas 1 --rules 2 --last-decap-sa "
        "--channel-actions pass;pass;dup --channel-period 3")
    time = int(stimulus.duration() * 0.4)
    stimulus.soft_reset(time, "core")
    stimulus.counter_read(time, "core", 0, reset_cases.HELD_CYCLES, hold="assert",
                          sa=LAST_SA, slot=0)
    for slot in range(1, drop_checks.SLOTS):
        stimulus.read_expect(time, drop_checks.drop_address(LAST_SA, slot), 0)
    stimulus.core_epoch("core", time)
    stimulus.config["first_read_sa"] = LAST_SA
    stimulus.write()


CASES = {builder.__name__: builder for builder in (counters_after_core_release,)}


def build(name, directory):
    if name not in CASES:
        raise RuntimeError("unknown drop-counter case %s" % name)
    CASES[name](directory)


def main():
    parser = argparse.ArgumentParser(description="Write a drop-counter case.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("output", type=pathlib.Path)
    options = parser.parse_args()
    options.output.mkdir(parents=True, exist_ok=True)
    build(options.case, options.output)


if __name__ == "__main__":
    main()
