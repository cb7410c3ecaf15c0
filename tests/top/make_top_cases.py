#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_top_cases.py  Directed top-level case directories
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "subsystem"))

import make_cases  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "top"
GENERATOR = "tests/top/make_top_cases.py"


def drop_outer_payload_sizes():
    # Outer port 5 takes full-size payloads of SA 160 with five malformed
    # ones between them, among them the 10 data bytes of the old outer probe
    case = make_cases.Case("drop_outer_payload_sizes",
                           "--seed 45 --frames 20 --load 40 --sas 1 "
                           "--outer-sizes 1 --expect-drops 160:22:5")
    return case.write("payload sizes that no SA takes", OUTPUT, GENERATOR)


def drop_errored_subtype():
    # Port 5 takes full-size payloads of SA 160 with an errored frame of
    # sub-type 1, a good frame of sub-type 1 and an errored good frame
    case = make_cases.Case("drop_errored_subtype",
                           "--seed 46 --frames 20 --load 40 --sas 1 "
                           "--outer-errored 1 --expect-drops 160:21:2,160:22:1")
    return case.write("errored and malformed frames of one SA", OUTPUT,
                      GENERATOR)


CASES = [drop_outer_payload_sizes, drop_errored_subtype]


def main():
    parser = argparse.ArgumentParser(description="Write the directed "
                                     "top-level case directories.")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    for builder in CASES:
        if options.names and builder.__name__ not in options.names:
            continue
        print("wrote %s" % builder().relative_to(ROOT))


if __name__ == "__main__":
    main()
