#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_settings_check.py  Self-test check: in the netlist written by
#                          flow/route_settings.py, descending name order puts
#                          the clock buffer with a logic load first
# ---------------------------------------------------------------------------

import json
import sys

with open(sys.argv[1]) as handle:
    cells = json.load(handle)["modules"]["top"]["cells"]
buffers = sorted((name for name, cell in cells.items() if cell["type"] == "DCCA"), reverse=True)
print(f"route_settings_check: buffers in descending order {buffers}")
sys.exit(0 if len(buffers) == 2 and buffers[0].endswith("a_logic_load") else 1)
