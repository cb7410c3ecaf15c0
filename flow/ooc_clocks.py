# ---------------------------------------------------------------------------
# ooc_clocks.py  Out-of-context clock targets per unit
# ---------------------------------------------------------------------------

import os
import sys

# A third faster than the clock each port runs on in the device
CORE = 66.7
MAC = 166.7

TARGETS = {
    "rgmii_port":       {"rgmii_rxc": MAC, "tx_clk": MAC, "core_clk": CORE},
    "host_bridge":      {"usb_clk": 80.0, "core_clk": CORE},
    "sdram_controller": {"clk": 133.3},
    "trace_buffer":     {"core_clk": CORE, "sdram_clk": 133.3, "usb_clk": 80.0},
    "trace_fifo":       {"write_clk": 133.3, "read_clk": 133.3},
    "register_file":    {"divided_clk": CORE, "clk": CORE},
}


def targets(unit):
    return TARGETS.get(unit, {"clk": CORE})


if __name__ == "__main__" and "ctx" not in globals():
    # Command line: print the expectations for check_timing.py
    for name, frequency in targets(sys.argv[1]).items():
        print(f"--expect {name}={frequency}")
else:
    for name, frequency in targets(os.environ["OOC_UNIT"]).items():
        ctx.addClock(name, frequency)
