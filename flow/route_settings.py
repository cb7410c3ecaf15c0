#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# route_settings.py  Router settings written into the netlist
# ---------------------------------------------------------------------------

import argparse
import json
import sys

# nextpnr takes router2's weights only from the settings of the top module,
# so they are added to a copy of the placed netlist, together with the
# timing_driven setting of the routing run alone.
#
# router2 adds currCongWeightMult to its present-congestion weight after
# every iteration, which starts at 5.0 with the alternate weights (router2.cc
# of the nextpnr source, read at commit 071bfd7). Earlier records took the
# setting for a factor. The figures stand as measured: 0.05 routed the
# anchored placement of seed 1 in 346 iterations before the drop counters,
# 1.05 routed two seeds in about 250 iterations (record
# 2026-12-24-route-weight), and with the drop counters 0.05 routed none of
# six seeds of 415c41d while 1.0 routed two of twelve of 415c41d and 1c67584
# (record 2026-12-24-bottom-rows), so 1.0 is taken. On 92532dc it routed
# none of seven (record 2026-12-24-transmit-enable).
#
# router2 routes an arc inside its net's box plus a margin of 3 tiles, and
# the lane band of the design is full from the top row to the bottom. With
# a margin of 8 the least overuse fell on all six placements of 92532dc
# routed both ways (1,626 to 3,631 wires against 2,428 to 4,019), though
# none converged (record 2026-12-24-two-process-route). nextpnr reads a
# setting of 0s and 1s alone as a bit vector, so no value may be one.
SETTINGS = {
    "router2/currCongWeightMult": "1.000000",
    "router2/bbMargin/x": "8",
    "router2/bbMargin/y": "8",
}


def main():
    parser = argparse.ArgumentParser(description="Add router settings to a nextpnr input netlist")
    parser.add_argument("--timing", choices=("on", "off"), required=True,
                        help="whether the router weighs arcs by their criticality")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"route_settings: FAIL, cannot read {args.netlist}: {error}")
        return 1

    tops = [module for module in design.get("modules", {}).values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        print(f"route_settings: FAIL, {len(tops)} top modules in {args.netlist}")
        return 1
    settings = tops[0].get("settings")
    if not settings or "place" not in settings:
        print(f"route_settings: FAIL, {args.netlist} is not a placed design")
        return 1
    settings.update(SETTINGS)
    settings["timing_driven"] = format(1 if args.timing == "on" else 0, "032b")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print("route_settings: " + ", ".join(f"{name} = {value}" for name, value in SETTINGS.items())
          + f", timing-driven routing {args.timing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
