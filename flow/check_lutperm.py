#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_lutperm.py  LUT input permutations of a routed netlist against the
#                   slice modes
# ---------------------------------------------------------------------------
#
# router2 may reach a LUT input through a permutation pip of the slice
# (X/Y/0_0_A5->0_0_D5_SLICE routes the net to input A of LUT 5 and the LUT's
# truth table is rewritten to match). The hardware allows this only in
# logic slices: a slice with distributed RAM (DPRAM, RAMW_BLOCK) takes no
# permutation, and a slice with carry logic (CCU2) swaps only A with B and C
# with D. nextpnr sets these rules when it binds a LUT cell; the routing run
# of the two-process flow rebinds the cells (flow/lut_rules.py) because the
# rules set while a placed netlist is read are not the cells' own. This check
# reads every net's routing in the routed netlist and fails on a permutation
# that the slice's mode does not allow, on a netlist with no routing, and on
# a permutation pip in a slice that holds no LUT cell.

import argparse
import collections
import json
import re
import sys

PERMUTATION = re.compile(r"^X(\d+)/Y(\d+)/0_0_([ABCD])([0-7])->0_0_([ABCD])([0-7])_SLICE$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([ABCD])\.K([01])$")
RULE_OF_MODE = {"DPRAM": "none", "RAMW_BLOCK": "none", "CCU2": "pairs"}
STRICTNESS = {"any": 0, "pairs": 1, "none": 2}


def slice_rules(cells):
    """Permutation rule of each occupied slice, the strictest of its LUT cells."""
    rules = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_COMB":
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            raise ValueError(f"LUT cell {name} has no slice site ('{bel}')")
        key = (int(match.group(1)), int(match.group(2)), "ABCD".index(match.group(3)))
        rule = RULE_OF_MODE.get(cell.get("parameters", {}).get("MODE"), "any")
        if key not in rules or STRICTNESS[rule] > STRICTNESS[rules[key]]:
            rules[key] = rule
    return rules


def main():
    parser = argparse.ArgumentParser(description="Check the LUT input permutations of a routed netlist")
    parser.add_argument("routed", help="routed netlist written by nextpnr")
    parser.add_argument("--summary", help="file for the one-line result")
    args = parser.parse_args()

    def finish(line, status):
        print(line)
        if args.summary:
            with open(args.summary, "w") as handle:
                handle.write(line + "\n")
        return status

    try:
        with open(args.routed) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top modules")
        top = tops[0]
        rules = slice_rules(top["cells"])
    except (OSError, ValueError, KeyError) as error:
        return finish(f"lut permutations: FAIL, cannot read {args.routed}: {error}", 1)

    used = collections.Counter()
    violations = []
    routed_nets = 0
    for net_name, net in top.get("netnames", {}).items():
        routing = net.get("attributes", {}).get("ROUTING", "").strip()
        if not routing:
            continue
        fields = routing.split(";")
        if len(fields) % 3 != 0:
            return finish(f"lut permutations: FAIL, routing of {net_name} is not wire;pip;strength triples", 1)
        routed_nets += 1
        for pip in fields[1::3]:
            match = PERMUTATION.match(pip)
            if not match:
                continue
            x, y = int(match.group(1)), int(match.group(2))
            source, sink = "ABCD".index(match.group(3)), "ABCD".index(match.group(5))
            lut, sink_lut = int(match.group(4)), int(match.group(6))
            if source == sink:
                continue
            if lut != sink_lut:
                violations.append(f"{pip} ({net_name}) joins two LUTs")
                continue
            rule = rules.get((x, y, lut // 2))
            if rule is None:
                violations.append(f"{pip} ({net_name}) is in a slice with no LUT cell")
            elif rule == "none" or (rule == "pairs" and source // 2 != sink // 2):
                violations.append(f"{pip} ({net_name}) permutes a slice that allows {rule}")
            else:
                used[rule] += 1

    if routed_nets == 0:
        return finish(f"lut permutations: FAIL, {args.routed} has no routed net", 1)
    counts = f"{used['any']} in logic slices, {used['pairs']} pair swaps in carry slices"
    if violations:
        for line in violations[:20]:
            print("  " + line)
        return finish(f"lut permutations: FAIL, {len(violations)} not allowed by the slice mode ({counts})", 1)
    return finish(f"lut permutations: PASS, {counts}, none in distributed-RAM slices, "
                  f"{routed_nets} routed nets", 0)


if __name__ == "__main__":
    sys.exit(main())
