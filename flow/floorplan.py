# ---------------------------------------------------------------------------
# floorplan.py  nextpnr pre-place anchors for chosen block RAMs
# ---------------------------------------------------------------------------

import collections
import os

# First column of the anchors, right of the inner port bridges at the left
# edge, and the spacing in block-RAM sites between two anchored blocks
FIRST_COLUMN = 12
SITE_STEP = 2
BLOCKS_PER_CLASSIFIER = 5

# FLOORPLAN=off leaves every cell free, for diagnostic runs only
enabled = os.environ.get("FLOORPLAN", "on") != "off"

INNER_PORTS = range(4)
PORTS = range(8)
CLASSIFIER = "subsystem.classify[{t}]."
TRANSMIT_FIFO = "rgmii[{n}].bridge.transmit_fifo."

# ---------------------------------------------------------------------------
# Block-RAM sites and inner receive pins
# ---------------------------------------------------------------------------

sites_of_row = collections.defaultdict(list)
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites_of_row[location.y].append((location.x, bel))
ebr_rows = sorted(sites_of_row)
if len(ebr_rows) != len(INNER_PORTS):
    raise RuntimeError(f"floorplan: expected {len(INNER_PORTS)} block-RAM rows, found {ebr_rows}")

pin_rows = collections.defaultdict(list)
transmit_pins = collections.defaultdict(list)
blocks_of = collections.defaultdict(list)
transmit_blocks = collections.defaultdict(list)
for cell_name, cell in ctx.cells:
    if cell_name.startswith("rgmii_rxd[") and cell_name.endswith("$tr_io"):
        port = int(cell_name[len("rgmii_rxd["):].split("]")[0]) // 4
        pin_rows[port].append(int(cell.attrs["BEL"].split("/")[1][1:]))
    elif cell_name.startswith("rgmii_txd[") and cell_name.endswith("$tr_io"):
        port = int(cell_name[len("rgmii_txd["):].split("]")[0]) // 4
        x, y = (int(part[1:]) for part in cell.attrs["BEL"].split("/")[:2])
        transmit_pins[port].append((x, y))
    elif cell.type == "DP16KD":
        for tunnel in INNER_PORTS:
            if cell_name.startswith(CLASSIFIER.format(t=tunnel)):
                blocks_of[tunnel].append((cell_name, cell))
        for port in PORTS:
            if cell_name.startswith(TRANSMIT_FIFO.format(n=port)):
                transmit_blocks[port].append((cell_name, cell))
for tunnel in INNER_PORTS:
    if not pin_rows[tunnel]:
        raise RuntimeError(f"floorplan: no placed receive pins for inner port {tunnel}")
    if len(blocks_of[tunnel]) != BLOCKS_PER_CLASSIFIER:
        raise RuntimeError(f"floorplan: classifier {tunnel} has {len(blocks_of[tunnel])} block RAMs, "
                           f"expected {BLOCKS_PER_CLASSIFIER}")
for port in PORTS:
    if not transmit_pins[port]:
        raise RuntimeError(f"floorplan: no placed transmit pins for port {port}")
    if len(transmit_blocks[port]) != 1:
        raise RuntimeError(f"floorplan: transmit FIFO of port {port} has {len(transmit_blocks[port])} "
                           f"block RAMs, expected 1")

# ---------------------------------------------------------------------------
# Anchors
# ---------------------------------------------------------------------------

# The receive pins of the four inner ports lie within 16 rows of each other
# on the left edge, so the classifiers, left free, gather in the same few
# tiles beside them and router2 does not resolve the congestion there. Each
# classifier's rule blocks are bound instead to every other site of its own
# block-RAM row, in the order of its port's pins from the top edge, and its
# logic follows them. Region constraints do not do this: the static placer
# leaves them out of global placement, and its legaliser then did not finish
# carrying the constrained cells into their regions.
order = sorted(INNER_PORTS, key=lambda port: sum(pin_rows[port]) / len(pin_rows[port]))
anchors = {}
for rank, tunnel in enumerate(order):
    row = ebr_rows[rank]
    sites = sorted(site for site in sites_of_row[row] if site[0] >= FIRST_COLUMN)[::SITE_STEP]
    blocks = sorted(blocks_of[tunnel], key=lambda item: item[0])
    if len(sites) < len(blocks):
        raise RuntimeError(f"floorplan: row {row} has {len(sites)} anchor sites for classifier {tunnel}")
    anchors[tunnel] = (row, [x for x, _ in sites[:len(blocks)]])
    if enabled:
        for (cell_name, cell), (x, bel) in zip(blocks, sites):
            ctx.bindBel(bel, cell, STRENGTH_USER)

# The transmit FIFO of a port is read at 125 MHz by the MAC beside the
# transmit pins, but its block was placed near the lane that writes it, up
# to 60 columns away (9.2 ns of routing on the worst tx_clk path). Each
# block is bound instead to the block-RAM row nearest the port's transmit
# pins, at the end of the row on the pins' side, every other site.
edge_column = min(x for row in ebr_rows for x, _ in sites_of_row[row])
taken = collections.Counter()
transmit_anchors = {}
for port in PORTS:
    pin_x = sum(x for x, _ in transmit_pins[port]) / len(transmit_pins[port])
    pin_y = sum(y for _, y in transmit_pins[port]) / len(transmit_pins[port])
    row = min(ebr_rows, key=lambda candidate: abs(candidate - pin_y))
    left = abs(pin_x - edge_column) < abs(pin_x - max(x for x, _ in sites_of_row[row]))
    sites = sorted(sites_of_row[row], reverse=not left)[::SITE_STEP]
    x, bel = sites[taken[(row, left)]]
    taken[(row, left)] += 1
    transmit_anchors[port] = (row, x)
    if enabled:
        cell_name, cell = transmit_blocks[port][0]
        ctx.bindBel(bel, cell, STRENGTH_USER)

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

lines = ["inner receive pin rows " +
         ", ".join(f"{port}: {min(pin_rows[port])}-{max(pin_rows[port])}" for port in INNER_PORTS)]
if not enabled:
    lines.append("DIAGNOSTIC RUN, anchors not applied (FLOORPLAN=off)")
lines.append(f"{'anchor':<11} {'x':>9} {'y':>9} {'blocks':>6} {'columns'}")
for tunnel in INNER_PORTS:
    row, columns = anchors[tunnel]
    lines.append(f"classify_{tunnel} {min(columns):>4}-{max(columns):<4} {row:>4}-{row:<4} "
                 f"{len(columns) if enabled else 0:>6} {' '.join(str(x) for x in columns)}")
for port in PORTS:
    row, x = transmit_anchors[port]
    lines.append(f"transmit_{port} {x:>4}-{x:<4} {row:>4}-{row:<4} {1 if enabled else 0:>6} {x}")
for line in lines:
    print(f"floorplan: {line}")
record = os.environ.get("FLOORPLAN_RECORD")
if record:
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
