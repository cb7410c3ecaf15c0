#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_mapping.py  Every abc9 LUT mapping of a Yosys log proved equivalent
# ---------------------------------------------------------------------------
#
# abc9 ends each module's mapping with ABC's &verify, which compares the
# mapped network with its input and prints "Networks are equivalent." when
# they match. This check passes only when the log holds at least one call,
# every call has that answer and no other answer is printed.

import argparse
import re
import sys

CALL = re.compile(r"^ABC: \+ &verify\s*$")
EQUAL = re.compile(r"^ABC: Networks are equivalent\.")
OTHER = re.compile(r"^ABC: .*(not equivalent|NOT EQUIVALENT|[Vv]erification failed|are different|Output .* differ)")
END = "End of script."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="Yosys log of a synthesis run")
    parser.add_argument("--summary", help="write the result line here as well")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"check_mapping: FAIL, cannot read {args.log}: {error}")
        return 1

    calls = sum(1 for line in lines if CALL.match(line))
    equal = sum(1 for line in lines if EQUAL.match(line))
    other = [line for line in lines if OTHER.match(line)]
    finished = any(line.startswith(END) for line in lines)

    if not finished:
        result = f"check_mapping: FAIL, {args.log} does not end its script"
    elif calls == 0:
        result = f"check_mapping: FAIL, no abc9 equivalence check in {args.log}"
    elif other:
        result = f"check_mapping: FAIL, {len(other)} failed equivalence check(s), first: {other[0]}"
    elif equal != calls:
        result = f"check_mapping: FAIL, {equal} of {calls} abc9 mappings proved equivalent"
    else:
        result = f"check_mapping: PASS, {equal} of {calls} abc9 mappings proved equivalent"
    print(result)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(result + "\n")
    return 0 if "PASS" in result else 1


if __name__ == "__main__":
    sys.exit(main())
