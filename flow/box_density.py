#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# box_density.py  LUT fill of a device area and block-RAM rows
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
GROUP = re.compile(r"^(subsystem\.(?:encap|decap|classify)\[\d\]|subsystem\.[a-z_]+|rgmii\[\d\]|[a-z_]+)")

# Logic tiles of the LFE5U-85F (Floorplan, section 2)
LOGIC_COLUMNS = range(2, 125)
LOGIC_ROWS = [row for row in range(2, 94) if row not in (10, 22, 34, 46, 58, 70, 82)]
LUTS_PER_TILE = 8


def box(text):
    match = re.match(r"^(\d+)-(\d+),(\d+)-(\d+)$", text)
    if not match:
        raise argparse.ArgumentTypeError(f"expected columns,rows as 45-58,72-92, got {text}")
    return tuple(int(value) for value in match.groups())


def main():
    parser = argparse.ArgumentParser(description="LUTs per logic tile in device areas of a placed netlist")
    parser.add_argument("placed", help="nextpnr --write netlist, placed or routed")
    parser.add_argument("--box", type=box, action="append", default=[],
                        help="first-last column, first-last row; may be repeated")
    parser.add_argument("--groups", type=int, default=6, help="largest cell groups listed per box")
    args = parser.parse_args()

    try:
        with open(args.placed) as handle:
            cells = next(iter(json.load(handle)["modules"].values()))["cells"]
    except (OSError, ValueError, StopIteration, KeyError) as error:
        print(f"box_density: FAIL, cannot read {args.placed}: {error}")
        return 1

    luts = {}
    blocks = collections.Counter()
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if cell["type"] == "TRELLIS_COMB":
            luts[name] = (x, y)
        elif cell["type"] == "DP16KD":
            blocks[y] += 1
    if not luts:
        print(f"box_density: FAIL, no placed LUT in {args.placed}")
        return 1

    total_tiles = len(LOGIC_COLUMNS) * len(LOGIC_ROWS)
    print(f"device: {len(luts)} LUTs placed, {len(luts) / total_tiles:.2f} per logic tile")
    print("block RAMs by row: " + ", ".join(f"{row}: {count}" for row, count in sorted(blocks.items()))
          + f", {sum(blocks.values())} in all")
    for left, right, top, bottom in args.box:
        tiles = sum(1 for x in LOGIC_COLUMNS for y in LOGIC_ROWS if left <= x <= right and top <= y <= bottom)
        inside = [name for name, (x, y) in luts.items() if left <= x <= right and top <= y <= bottom]
        groups = collections.Counter(GROUP.match(name).group(1) if GROUP.match(name) else "other"
                                     for name in inside)
        print(f"box columns {left}-{right} rows {top}-{bottom}: {len(inside)} LUTs in {tiles} logic tiles, "
              f"{len(inside) / tiles:.2f} per tile of {LUTS_PER_TILE}")
        for group, count in groups.most_common(args.groups):
            print(f"    {group:<28} {count:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
