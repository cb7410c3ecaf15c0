#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_cases.py  Case results of both drop counter runs
# ---------------------------------------------------------------------------
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
import known_misses  # noqa: E402

CASES = ["reset_clear", "reason_table", "sa_clear", "back_to_back", "count_wrap",
         "same_cycle_read", "same_cycle_clear", "window_access", "read_wait", "ecc",
         "ecc_read", "trigger", "random", "gated_cycles", "clear_above_pointer"]

if len(sys.argv) < 2:
    sys.exit("usage: check_cases.py LOG...")

misses = known_misses.load()
failed = False
for name in sys.argv[1:]:
    build = pathlib.Path(name).stem
    try:
        text = pathlib.Path(name).read_text()
    except OSError as error:
        print("drop_counters: %s: %s" % (build, error))
        failed = True
        continue
    results = {}
    for line in text.splitlines():
        match = re.match(r"CASE (\w+): (pass|FAIL)", line)
        if match:
            results[match.group(1)] = match.group(2) == "pass"
    unknown = sorted(set(results) - set(CASES))
    if unknown:
        print("drop_counters: %s: unknown cases %s" % (build, ", ".join(unknown)))
        failed = True
    for case in CASES:
        good = results.get(case, False)
        bad, word = known_misses.judge("drop_counters", case, good, misses)
        if case not in results:
            word += " (no result)"
        print("drop_counters: %s %-20s %s" % (build, case, word))
        failed = failed or bad

sys.exit(1 if failed else 0)
