#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_clocks_check.py  Self-test check: the routed test design's clock
#                        is constrained at the frequency of its LPF
# ---------------------------------------------------------------------------

import json
import sys

report, wanted = sys.argv[1], float(sys.argv[2])
with open(report) as handle:
    fmax = json.load(handle)["fmax"]
constraints = [entry["constraint"] for entry in fmax.values()]
print(f"route_clocks_check: clocks {sorted(fmax)} constrained at {constraints} MHz")
sys.exit(0 if constraints and all(abs(value - wanted) < 0.01 for value in constraints) else 1)
