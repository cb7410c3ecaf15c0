# ---------------------------------------------------------------------------
# floorplan.py  nextpnr pre-place regions for the tunnel lanes
# ---------------------------------------------------------------------------

import collections
import os

# Logic rows per region at least. A tunnel whose lanes do not fit at the
# FILL share gets more rows.
REGION_ROWS = 16

# Share of a region's LUTs that its own unit may fill, for the lanes, the
# port bridges at the edges and the trace ring, whose flip-flops nearly
# match its LUTs
FILL = 0.75
BRIDGE_FILL = 0.90
RING_FILL = 0.50

# FLOORPLAN=off leaves every cell free, for diagnostic runs only
enabled = os.environ.get("FLOORPLAN", "on") != "off"
unplaced = []

# Lanes in their order along each row, with the instance path of tunnel t.
# The classifiers are left free: with their regions beside the lanes the
# four tunnels needed every logic row at a fill of 0.85.
LANES = [
    ("encap",    "subsystem.encap[{t}]."),
    ("decap",    "subsystem.decap[{t}]."),
]

# ---------------------------------------------------------------------------
# Logic and block-RAM sites from the chip database
# ---------------------------------------------------------------------------

luts_at = collections.Counter()
columns_of_row = collections.defaultdict(set)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    kind = ctx.getBelType(bel)
    if kind == "TRELLIS_COMB":
        luts_at[(location.x, location.y)] += 1
    elif kind == "DP16KD":
        columns_of_row[location.y].add(location.x)

ebr_rows = sorted(columns_of_row)
if len(ebr_rows) != 4:
    raise RuntimeError(f"floorplan: expected 4 block-RAM rows, found {ebr_rows}")
logic_rows = sorted({y for (x, y) in luts_at})
logic_columns = sorted({x for (x, y) in luts_at})
first_column, last_column = logic_columns[0], logic_columns[-1]


# Summed-area table of the LUT sites, for rectangle counts in constant time
width_of_grid = max(x for x, _ in luts_at) + 2
height_of_grid = max(y for _, y in luts_at) + 2
summed = [[0] * (width_of_grid + 1) for _ in range(height_of_grid + 1)]
for y in range(height_of_grid):
    for x in range(width_of_grid):
        summed[y + 1][x + 1] = (luts_at.get((x, y), 0) + summed[y][x + 1] +
                                summed[y + 1][x] - summed[y][x])


def luts_in(left, top, right, bottom):
    left, top = max(left, 0), max(top, 0)
    right, bottom = min(right, width_of_grid - 1), min(bottom, height_of_grid - 1)
    if left > right or top > bottom:
        return 0
    return (summed[bottom + 1][right + 1] - summed[top][right + 1] -
            summed[bottom + 1][left] + summed[top][left])


# ---------------------------------------------------------------------------
# Lane sizes from the packed netlist
# ---------------------------------------------------------------------------

# A distributed RAM write port takes the two LUTs of its slice as well
SIZE_OF_TYPE = {"TRELLIS_COMB": 1, "TRELLIS_RAMW": 2}

luts_of = collections.Counter()
blocks_of = collections.Counter()
cells_of = collections.defaultdict(list)
prefixes = {prefix.format(t=tunnel): (name, tunnel)
            for tunnel in range(4) for name, prefix in LANES}
for cell_name, cell in ctx.cells:
    for prefix, lane in prefixes.items():
        if cell_name.startswith(prefix):
            cells_of[lane].append(cell_name)
            luts_of[lane] += SIZE_OF_TYPE.get(cell.type, 0)
            blocks_of[lane] += cell.type == "DP16KD"
            break

# Every tunnel's lane of one kind gets the size of the largest of them
size = {}
for name, _ in LANES:
    luts = max(luts_of[(name, tunnel)] for tunnel in range(4))
    blocks = max(blocks_of[(name, tunnel)] for tunnel in range(4))
    size[name] = (luts, blocks)

# ---------------------------------------------------------------------------
# Port bridges beside their pins
# ---------------------------------------------------------------------------

# The bridges of one side whose pins share rows get one region at the edge,
# from half a block-RAM row pitch (12 rows) above their first pin to as far
# below their last, wide enough for all of them at the BRIDGE_FILL share. Their FIFO blocks are left free,
# because the lanes hold most block-RAM sites of each row and the legaliser
# cannot share a site between two regions. The blocks then follow the bridge
# logic to the free sites at the row ends, not the lane that writes them.
BRIDGE = "rgmii[{n}].bridge."
PINS = ["rgmii_rxc[{n}]", "rgmii_rx_ctl[{n}]", "rgmii_txc[{n}]", "rgmii_tx_ctl[{n}]"] + \
       [f"rgmii_rxd[{{b{k}}}]" for k in range(4)] + [f"rgmii_txd[{{b{k}}}]" for k in range(4)]

pin_of = {}
for port in range(8):
    for pattern in PINS:
        name = pattern.format(n=port, b0=4 * port, b1=4 * port + 1, b2=4 * port + 2, b3=4 * port + 3)
        pin_of[name + "$tr_io"] = port

pin_rows = collections.defaultdict(list)
pin_side = {}
bridge_luts = collections.Counter()
bridge_cells = collections.defaultdict(list)
ring_cells = []
ring_luts = 0
for cell_name, cell in ctx.cells:
    if cell_name in pin_of:
        port = pin_of[cell_name]
        x, y = (int(part[1:]) for part in cell.attrs["BEL"].split("/")[:2])
        pin_rows[port].append(y)
        pin_side[port] = "left" if x <= first_column else "right"
    elif cell_name.startswith("rgmii["):
        port = int(cell_name[6])
        if cell_name.startswith(BRIDGE.format(n=port)) and cell.type != "DP16KD":
            bridge_cells[port].append(cell_name)
            bridge_luts[port] += SIZE_OF_TYPE.get(cell.type, 0)
    elif cell_name.startswith("ring.") and cell.type != "DP16KD":
        ring_cells.append(cell_name)
        ring_luts += SIZE_OF_TYPE.get(cell.type, 0)
for port in range(8):
    if not pin_rows[port]:
        raise RuntimeError(f"floorplan: no placed pins for port {port}")

groups = []
for port in sorted(pin_rows, key=lambda item: (pin_side[item], min(pin_rows[item]))):
    top, bottom = min(pin_rows[port]) - 1, max(pin_rows[port]) + 1
    if groups and groups[-1]["side"] == pin_side[port] and top <= groups[-1]["bottom"]:
        groups[-1]["ports"].append(port)
        groups[-1]["bottom"] = max(groups[-1]["bottom"], bottom)
    else:
        groups.append({"side": pin_side[port], "ports": [port], "top": top, "bottom": bottom})

# The groups of one side share their columns where their rows overlap, so
# the width of a side is set by all its bridges over all its rows as well.
side_width = {}
for side in ("left", "right"):
    members = [group for group in groups if group["side"] == side]
    top = max(min(group["top"] for group in members) - 11, logic_rows[0])
    bottom = min(max(group["bottom"] for group in members) + 11, logic_rows[-1])
    luts = sum(bridge_luts[port] for group in members for port in group["ports"])
    width = 1
    while True:
        left, right = ((first_column, first_column + width - 1) if side == "left"
                       else (last_column - width + 1, last_column))
        if luts_in(left, top, right, bottom) * BRIDGE_FILL >= luts:
            break
        width += 1
    side_width[side] = width

regions = {}
for group in groups:
    top = max(group["top"] - 11, logic_rows[0])
    bottom = min(group["bottom"] + 11, logic_rows[-1])
    luts = sum(bridge_luts[port] for port in group["ports"])
    width = side_width[group["side"]]
    while True:
        if group["side"] == "left":
            left, right = first_column, first_column + width - 1
        else:
            left, right = last_column - width + 1, last_column
        if luts_in(left, top, right, bottom) * BRIDGE_FILL >= luts:
            break
        width += 1
    name = "bridges_" + "_".join(str(port) for port in group["ports"])
    regions[(name, None)] = (left, top, right, bottom)
    size[name] = (luts, 0)
    for port in group["ports"]:
        cells_of[(name, None)].extend(bridge_cells[port])
        luts_of[(name, None)] += bridge_luts[port]

# ---------------------------------------------------------------------------
# Regions along each row
# ---------------------------------------------------------------------------

# The lanes sit side by side between the bridge regions. A region is widened
# column by column until it holds its lane's block RAMs and its LUTs at the
# FILL share, and the last lane takes the columns left up to the right-hand
# bridges, which must hold it at the FILL share as well.
left_limit = max(right for (name, _), (left, top, right, bottom) in regions.items()
                 if name.startswith("bridges_") and left == first_column) + 1
right_limit = min(left for (name, _), (left, top, right, bottom) in regions.items()
                  if name.startswith("bridges_") and right == last_column) - 1


def sites_in(row, left, right):
    return sum(1 for x in columns_of_row[row] if left <= x <= right)


def lane_regions(tunnel, top, bottom):
    ebr_row = ebr_rows[tunnel]
    placed = {}
    left = left_limit
    for number, (name, _) in enumerate(LANES):
        luts, blocks = size[name]
        if number == len(LANES) - 1:
            right = right_limit
        else:
            right = left
            while right <= right_limit and (sites_in(ebr_row, left, right) < blocks or
                                            luts_in(left, top, right, bottom) * FILL < luts):
                right += 1
        if (right > right_limit or sites_in(ebr_row, left, right) < blocks_of[(name, tunnel)] or
                luts_in(left, top, right, bottom) * FILL < luts):
            return None
        placed[(name, tunnel)] = (left, top, right, bottom)
        left = right + 1
    return placed


# Tunnels are given rows from the bottom edge up, because the two lower
# block-RAM rows lie closest together. Each takes the fewest rows nearest its
# own block-RAM row that hold its lanes, between the block-RAM row above and
# the rows of the tunnel below.
row_span = {}
for tunnel in reversed(range(4)):
    ebr_row = ebr_rows[tunnel]
    upper = logic_rows[0] if tunnel == 0 else ebr_rows[tunnel - 1] + 1
    lower = logic_rows[-1] if tunnel == 3 else row_span[tunnel + 1][0] - 1
    band = sorted((y for y in logic_rows if upper <= y <= lower),
                  key=lambda y: (abs(y - ebr_row), y))
    for count in range(REGION_ROWS, len(band) + 1):
        nearest = band[:count]
        top, bottom = min(nearest), max(nearest)
        placed = lane_regions(tunnel, top, bottom)
        if placed:
            row_span[tunnel] = (top, bottom)
            regions.update(placed)
            break
    else:
        top, bottom = min(band), max(band)
        needed = sum(size[name][0] for name, _ in LANES)
        message = (f"the lanes of tunnel {tunnel} ({needed} LUTs) do not fit in its "
                   f"{len(band)} rows at fill {FILL:.2f}, which hold "
                   f"{luts_in(left_limit, top, right_limit, bottom)} LUTs between the "
                   f"bridge regions")
        if enabled:
            raise RuntimeError(f"floorplan: {message}")
        unplaced.append(message)
        row_span[tunnel] = (top, bottom)

# ---------------------------------------------------------------------------
# Trace ring and SDRAM controller at the top edge
# ---------------------------------------------------------------------------

# The ring's SDRAM side runs at 100 MHz through the controller to pins along
# the whole top edge. Its logic is held in a block at the top centre, above
# the lane regions of tunnel 0, and its FIFO blocks take free sites nearby.
centre = (first_column + last_column) // 2
top, bottom = logic_rows[0], row_span[0][0] - 1
half = 1
while (centre - half >= left_limit and
       luts_in(centre - half, top, centre + half, bottom) * RING_FILL < ring_luts):
    half += 1
if centre - half >= left_limit:
    regions[("ring", None)] = (centre - half, top, centre + half, bottom)
    size["ring"] = (ring_luts, 0)
    cells_of[("ring", None)] = ring_cells
    luts_of[("ring", None)] = ring_luts
elif enabled:
    raise RuntimeError(f"floorplan: the trace ring ({ring_luts} LUTs) does not fit in rows "
                       f"{top} to {bottom} above tunnel 0")
else:
    unplaced.append(f"the trace ring ({ring_luts} LUTs) does not fit above tunnel 0")

# ---------------------------------------------------------------------------
# Cell constraints
# ---------------------------------------------------------------------------

if enabled:
    for (name, tunnel), (left, top, right, bottom) in regions.items():
        region = name if tunnel is None else f"{name}_{tunnel}"
        ctx.createRectangularRegion(region, left, top, right, bottom)
        for cell_name in cells_of[(name, tunnel)]:
            ctx.constrainCellToRegion(cell_name, region)

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

lines = [f"block-RAM rows {ebr_rows}, logic columns {first_column} to {last_column}, "
         f"logic rows per tunnel {[row_span[t][1] - row_span[t][0] + 1 for t in range(4)]}, "
         f"fill {FILL:.2f}"]
if not enabled:
    lines.append("DIAGNOSTIC RUN, regions not applied (FLOORPLAN=off)")
lines.extend(unplaced)
lines.append(f"{'region':<11} {'x':>9} {'y':>9} {'LUTs':>6} {'EBRs':>5} "
             f"{'lane LUTs':>9} {'lane EBRs':>9} {'held':>6} {'fill':>5} {'cells':>6}")
for (name, tunnel), (left, top, right, bottom) in regions.items():
    capacity = luts_in(left, top, right, bottom)
    sites = sum(1 for row in ebr_rows for x in columns_of_row[row] if left <= x <= right and top <= row <= bottom)
    lane = (name, tunnel)
    cells = len(cells_of[lane]) if enabled else 0
    label = name if tunnel is None else f"{name}_{tunnel}"
    lines.append(f"{label:<11} {left:>4}-{right:<4} {top:>4}-{bottom:<4} "
                 f"{capacity:>6} {sites:>5} {luts_of[lane]:>9} {blocks_of[lane]:>9} "
                 f"{size[name][0]:>6} {100.0 * size[name][0] / capacity:>4.0f}% {cells:>6}")
for line in lines:
    print(f"floorplan: {line}")
record = os.environ.get("FLOORPLAN_RECORD")
if record:
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
