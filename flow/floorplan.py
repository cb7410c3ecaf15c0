# ---------------------------------------------------------------------------
# floorplan.py  nextpnr pre-place block-RAM plan
# ---------------------------------------------------------------------------

import collections
import os

# FLOORPLAN=off leaves every cell free, and FLOORPLAN=lanes adds regions for
# the decap lanes' logic, for diagnostic runs only.
# FLOORPLAN=networks replays the global networks alone, for test designs.
mode = os.environ.get("FLOORPLAN", "on")
lane_regions = mode == "lanes"
enabled = mode in ("on", "lanes")

TUNNELS = range(4)
PORTS = range(8)

# Block groups by instance path, with their expected block counts
LANE_GROUPS = [
    ("classify_{t}", "subsystem.classify[{t}].", 5),
    ("encap_{t}",    "subsystem.encap[{t}].",    18),
    ("decap_{t}",    "subsystem.decap[{t}].",    16),
]
SHARED_GROUPS = [
    ("ring",     "ring.",                6),
    ("host",     "host.",                2),
    ("sa",       "subsystem.sa.",        8),
    ("counters", "subsystem.counters.",  1),
    ("drops",    "subsystem.drops.",     8),
]
# The drop counter memory is placed as two halves of one block column each
DROP_HALVES = ("drops_0", "drops_1")
# The USB FIFO bridge pins whose registers decide the next strobe in the
# cycle that RXF# or TXE# arrives (usb_siwu_n sits on the far edge and is
# fed from a fabric register, so it is left out)
BRIDGE_PINS = [f"{name}$tr_io" for name in ("usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n")]
# The host bridge logic and the fabric strobe register of usb_io, kept in a
# region beside those pins; the send-immediate register stays free
BRIDGE_CELLS = ("host.", "usb_pins.")
BRIDGE_FREE = ("host.wake_pending",)
BRIDGE_REGION = (24, 16)    # columns and rows of the region
RECEIVE_FIFO = ("receive_{n}", "rgmii[{n}].bridge.receive_fifo.")
TRANSMIT_FIFO = ("transmit_{n}", "rgmii[{n}].bridge.transmit_fifo.")

# ---------------------------------------------------------------------------
# Global networks
# ---------------------------------------------------------------------------

# nextpnr 0.11.1 gives each clock buffer (DCCA) a network when it routes the
# globals, in the order of its cell store, which is the order that this
# script iterates: the buffers it inserted itself first, then instantiated
# ones in descending order of name. A buffer with any load other than a
# clock pin (a block RAM, a PLL input, an LSR) can take only networks 0 to 7.
# One that finds them taken is skipped without a message and its net is left
# unrouted, so the assignment is replayed here and a starved buffer stops
# the run before placement.
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}

free_networks = list(range(16))
networks = []
for cell_name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    net = cell.ports["CLKO"].net
    if net is None:
        raise RuntimeError(f"floorplan: clock buffer {cell_name} drives nothing")
    fabric = False
    for user in net.users:
        fabric = fabric or (str(user.cell.type), str(user.port)) not in CLOCK_PINS
    usable = [network for network in free_networks if network < 8 or not fabric]
    if not usable:
        raise RuntimeError(f"floorplan: clock buffer {cell_name} ({net.name}) has logic or block-RAM loads "
                           f"and finds networks 0 to 7 taken by {[name for name, _, _ in networks[:8]]}")
    free_networks.remove(usable[0])
    networks.append((net.name, usable[0], fabric))

for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD":
        for port in ("CLKA", "CLKB"):
            net = cell.ports[port].net
            if net is not None and net.driver.cell is not None and net.driver.cell.type != "DCCA":
                raise RuntimeError(f"floorplan: block RAM {cell_name}.{port} is clocked by {net.name}, "
                                   f"which is not on a global network")

# ---------------------------------------------------------------------------
# Block-RAM sites and port pins
# ---------------------------------------------------------------------------

if mode != "networks":
    sites_of_row = collections.defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            sites_of_row[location.y].append((location.x, bel))
    ebr_rows = sorted(sites_of_row)
    if len(ebr_rows) != len(TUNNELS):
        raise RuntimeError(f"floorplan: expected {len(TUNNELS)} block-RAM rows, found {ebr_rows}")
    first_site = min(x for row in ebr_rows for x, _ in sites_of_row[row])
    last_site = max(x for row in ebr_rows for x, _ in sites_of_row[row])

    receive_pins = collections.defaultdict(list)
    transmit_pins = collections.defaultdict(list)
    bridge_pins = []
    blocks = []
    for cell_name, cell in ctx.cells:
        if cell_name in BRIDGE_PINS:
            bridge_pins.append(tuple(int(part[1:]) for part in cell.attrs["BEL"].split("/")[:2]))
        for pins, prefix in ((receive_pins, "rgmii_rxd["), (transmit_pins, "rgmii_txd[")):
            if cell_name.startswith(prefix) and cell_name.endswith("$tr_io"):
                port = int(cell_name[len(prefix):].split("]")[0]) // 4
                x, y = (int(part[1:]) for part in cell.attrs["BEL"].split("/")[:2])
                pins[port].append((x, y))
        if cell.type == "DP16KD":
            blocks.append((cell_name, cell))
    for port in PORTS:
        if not receive_pins[port] or not transmit_pins[port]:
            raise RuntimeError(f"floorplan: no placed RGMII pins for port {port}")
    if len(bridge_pins) != len(BRIDGE_PINS):
        raise RuntimeError(f"floorplan: found {len(bridge_pins)} of the {len(BRIDGE_PINS)} placed USB bridge "
                           f"strobe and flag pins")

    groups = collections.defaultdict(list)
    patterns = [(name.format(t=t), prefix.format(t=t), count) for t in TUNNELS
                for name, prefix, count in LANE_GROUPS] + SHARED_GROUPS
    patterns += [(name.format(n=n), prefix.format(n=n), None) for n in PORTS
                 for name, prefix in (RECEIVE_FIFO, TRANSMIT_FIFO)]
    for cell_name, cell in blocks:
        for name, prefix, count in patterns:
            if cell_name.startswith(prefix):
                groups[name].append((cell_name, cell))
                break
        else:
            raise RuntimeError(f"floorplan: block {cell_name} belongs to no group of the plan")
    for name, prefix, count in patterns:
        if count is not None and len(groups[name]) != count:
            raise RuntimeError(f"floorplan: {name} ({prefix}) has {len(groups[name])} blocks, expected {count}")

    # Two block rows by four 18-bit block columns, split into bits 35:0 and 71:36
    for cell_name, cell in groups.pop("drops"):
        start = cell_name.find("block_column[")
        column = int(cell_name[start + len("block_column["):].split("]")[0]) if start >= 0 else None
        if column not in (0, 1, 2, 3):
            raise RuntimeError(f"floorplan: drop counter block {cell_name} is in none of the four block columns")
        groups[DROP_HALVES[column // 2]].append((cell_name, cell))
    for name in DROP_HALVES:
        if len(groups[name]) != 4:
            raise RuntimeError(f"floorplan: {name} has {len(groups[name])} blocks, expected 4")

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

    # Every block RAM is bound before placement, and the logic of each unit
    # gathers around its blocks. Tunnels take one block-RAM row each, in the
    # order of their inner receive pins from the top edge, because the four
    # inner ports have their receive pins within 16 rows of each other and the
    # classifiers, left free, gathered in one area beside them. Along a row the
    # classifier and encap lane lie to the left, nearer the inner ports, and the
    # decap lane to the right, nearer the outer ports. Each port's FIFO blocks go
    # to the end of the row nearest its pins on its own side: the transmit FIFO,
    # read at 125 MHz by the MAC beside the transmit pins, was otherwise placed
    # near the lane that writes it. Binding every block also keeps the static
    # placer from stalling on block-RAM overlap, which it did on some seeds with
    # only part of the blocks bound.


    def pin_centre(pins):
        return (sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins))


    def nearest_row(y):
        return min(ebr_rows, key=lambda row: abs(row - y))


    order = sorted(TUNNELS, key=lambda t: pin_centre(receive_pins[t])[1])
    tunnel_of_row = {ebr_rows[rank]: tunnel for rank, tunnel in enumerate(order)}

    ends = {(row, side): [] for row in ebr_rows for side in ("left", "right")}
    for port in PORTS:
        for name, pins in ((RECEIVE_FIFO[0], receive_pins[port]), (TRANSMIT_FIFO[0], transmit_pins[port])):
            x, y = pin_centre(pins)
            side = "left" if x - first_site < last_site - x else "right"
            ends[(nearest_row(y), side)].append(name.format(n=port))

    middle = {row: [f"classify_{tunnel_of_row[row]}", f"encap_{tunnel_of_row[row]}"] for row in ebr_rows}
    tail = {row: [f"decap_{tunnel_of_row[row]}"] for row in ebr_rows}


    def used(row):
        names = ends[(row, "left")] + middle[row] + tail[row] + ends[(row, "right")]
        return sum(len(groups[name]) for name in names)


    # The trace ring goes to the top row, below the SDRAM pins. The host
    # bridge goes to the end of the row nearest the USB bridge pins: in the
    # top row its logic sat 70 rows from them, and RXF# and TXE# missed the
    # bridge chip's setup through 12 ns routes (record
    # 2026-12-22-release-pnr-fa1f060).
    bridge_x, bridge_y = pin_centre(bridge_pins)
    bridge_side = "left" if bridge_x - first_site < last_site - bridge_x else "right"
    ends[(nearest_row(bridge_y), bridge_side)].insert(0, "host")
    middle[ebr_rows[0]].append("ring")


    def sites_left(row):
        return len(sites_of_row[row]) - used(row)


    # The SA context takes the row with the most sites left. The event
    # counters go to the top row, between the trace ring and the decap lane:
    # in the bottom row, as in release 1.0, their logic sat in the area
    # between block-RAM rows 70 and 82 that held most of router2's overuse.
    # With the counters in the top row more seeds of the mapped netlist
    # routed than with them in the bottom row, and seed 3 met every clock
    # (record 2026-12-24-lut-mapping, routing with the clocks on their
    # global networks). No row then has eight sites for the drop counters, so their
    # two block columns go to the two rows with the most sites left, at the
    # end away from the inner ports and inside the port FIFOs, where they
    # stay out of the encap lanes and the SA context.
    middle[max(ebr_rows, key=lambda row: (sites_left(row), -row))].append("sa")
    middle[ebr_rows[0]].append("counters")
    drop_rows = sorted(sorted(ebr_rows, key=lambda row: (sites_left(row), -row), reverse=True)[:2])
    # The upper half goes ahead of its row's decap lane, which moves that
    # lane to the row end and staggers the two decap lanes of the bottom rows
    for row, half in zip(drop_rows, DROP_HALVES):
        if row == drop_rows[0]:
            middle[row].append(half)
        else:
            ends[(row, "right")].insert(0, half)

    placed = {}
    for row in ebr_rows:
        sites = sorted(sites_of_row[row])
        if used(row) > len(sites):
            raise RuntimeError(f"floorplan: row {row} needs {used(row)} block-RAM sites of {len(sites)}")
        # The two bottom rows are 12 rows apart, where the others are 24, and
        # both decap lanes lie in one column span there, at 7.96 LUTs per
        # logic tile of 8 against 7.14 over the device on seed 2 of commit
        # 415c41d. Laying the bottom row mirrored, decap lane first, raised
        # the least overuse that router2 reached on seeds 1 to 4 from 0 to
        # 1,070 wires to 3,274 to 4,324, so the rows keep one order (record
        # 2026-12-24-bottom-rows). On 92532dc the four decap lanes fill
        # columns 72 to 111 at 8.00 LUTs per tile from the top row to the
        # bottom. Laying the encap and decap blocks of each row alternately
        # raised HeAP's legalised wirelength by about 15 % and router2's least
        # overuse to about 15,000 wires on three seeds, and laying the decap
        # lane first in rows 46 and 82 left it at 2,757 and 3,842 wires on
        # two, against 1,180 to 3,627 on five placements of this
        # order (record 2026-12-24-two-process-route).
        left = ends[(row, "left")] + middle[row] + tail[row]
        right = list(reversed(ends[(row, "right")]))
        position = 0
        for name in left:
            placed[name] = (row, sites[position:position + len(groups[name])])
            position += len(groups[name])
        position = len(sites)
        for name in right:
            placed[name] = (row, sites[position - len(groups[name]):position])
            position -= len(groups[name])

    # A memory's blocks are laid column by column with the rows of one column
    # side by side, so that the row select of each data bit sees neighbours


    def block_order(item):
        name = item[0]
        fields = []
        for key in ("block_column[", "block_row["):
            start = name.find(key)
            fields.append(int(name[start + len(key):].split("]")[0]) if start >= 0 else 0)
        return fields + [name]


    if enabled:
        for name, (row, sites) in placed.items():
            for (cell_name, cell), (x, bel) in zip(sorted(groups[name], key=block_order), sites):
                ctx.bindBel(bel, cell, STRENGTH_USER)

    # The bridge region starts two columns outside the strobe and flag pins
    # and reaches up past the block-RAM row. Started at the data pins, two
    # columns from the device edge, HeAP's legaliser did not finish in 25
    # minutes.
    columns, rows = BRIDGE_REGION
    pin_xs = [x for x, _ in bridge_pins]
    pin_ys = [y for _, y in bridge_pins]
    left_edge = max(1, min(pin_xs) - 2) if bridge_side == "left" else max(pin_xs) - columns
    top_edge = max(pin_ys) - rows if bridge_y > (ebr_rows[0] + ebr_rows[-1]) / 2 else min(pin_ys) + 1
    bridge_box = (left_edge, top_edge, left_edge + columns - 1, top_edge + rows - 1)
    bridge_cells = 0
    if enabled:
        ctx.createRectangularRegion("usb_bridge", *bridge_box)
        for cell_name, cell in ctx.cells:
            if cell_name.startswith(BRIDGE_CELLS) and not cell_name.startswith(BRIDGE_FREE) \
                    and cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
                ctx.constrainCellToRegion(cell_name, "usb_bridge")
                bridge_cells += 1
        if bridge_cells == 0:
            raise RuntimeError("floorplan: no host bridge cell found for the USB bridge region")

    # FLOORPLAN=lanes also keeps the logic of each decap lane in a band of
    # rows around its block-RAM row, from eight columns left of its blocks
    # to the right edge. The bands overlap their neighbours by six rows.
    # Carry chains go whole to the region of their named cells, because the
    # feed cells that the packer adds match no instance path.
    lane_boxes = {}
    if lane_regions:
        bounds = [2] + [(upper + lower) // 2 for upper, lower in zip(ebr_rows, ebr_rows[1:])] + [93]
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                name = parent[name]
            return name

        for cell_name, cell in ctx.cells:
            if cell.type != "TRELLIS_COMB":
                continue
            for port in ("FCI", "FCO"):
                if port not in cell.ports or cell.ports[port].net is None:
                    continue
                net = cell.ports[port].net
                if net.driver.cell is None:
                    continue
                root_a, root_b = find(cell_name), find(net.driver.cell.name)
                if root_a != root_b:
                    parent[root_a] = root_b
        lane_of_chain = {}
        for cell_name, cell in ctx.cells:
            for tunnel in TUNNELS:
                if cell.type == "TRELLIS_COMB" and cell_name.startswith(f"subsystem.decap[{tunnel}]."):
                    lane_of_chain[find(cell_name)] = tunnel
        for tunnel in TUNNELS:
            row, sites = placed[f"decap_{tunnel}"]
            index = ebr_rows.index(row)
            left = min(x for x, _ in sites) - 8
            top = max(2, bounds[index] - 6)
            bottom = min(93, bounds[index + 1] + 6)
            lane_boxes[tunnel] = (left, top, 124, bottom)
            ctx.createRectangularRegion(f"decap_lane_{tunnel}", *lane_boxes[tunnel])
        lane_cells = collections.Counter()
        for cell_name, cell in ctx.cells:
            if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
                continue
            tunnel = None
            for candidate in TUNNELS:
                if cell_name.startswith(f"subsystem.decap[{candidate}]."):
                    tunnel = candidate
            if tunnel is None and find(cell_name) in lane_of_chain:
                tunnel = lane_of_chain[find(cell_name)]
            if tunnel is not None:
                ctx.constrainCellToRegion(cell_name, f"decap_lane_{tunnel}")
                lane_cells[tunnel] += 1
        for tunnel in TUNNELS:
            if lane_cells[tunnel] == 0:
                raise RuntimeError(f"floorplan: no cell found for decap lane {tunnel}")

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

lines = [f"global network {network:>2}  {name}{'  (logic loads)' if fabric else ''}"
         for name, network, fabric in sorted(networks, key=lambda item: item[1])]
if mode != "networks":
    lines.append("tunnel of block-RAM row " + ", ".join(f"{row}: {tunnel_of_row[row]}" for row in ebr_rows))
    if not enabled:
        lines.append("DIAGNOSTIC RUN, blocks not bound (FLOORPLAN=off)")
    lines.append(f"{'group':<11} {'x':>9} {'y':>9} {'blocks':>6}")
    for name, (row, sites) in sorted(placed.items(), key=lambda item: (item[1][0], item[1][1][0][0])):
        columns = [x for x, _ in sites]
        lines.append(f"{name:<11} {min(columns):>4}-{max(columns):<4} {row:>4}-{row:<4} "
                     f"{len(columns) if enabled else 0:>6}")
    lines.append(f"{'usb_bridge':<11} {bridge_box[0]:>4}-{bridge_box[2]:<4} {bridge_box[1]:>4}-{bridge_box[3]:<4} "
                 f"{bridge_cells:>6}  (logic cells in a region)")
    for tunnel, box in sorted(lane_boxes.items()):
        lines.append(f"{'decap_' + str(tunnel):<11} {box[0]:>4}-{box[2]:<4} {box[1]:>4}-{box[3]:<4} "
                     f"{lane_cells[tunnel]:>6}  (logic cells in a region)")
for line in lines:
    print(f"floorplan: {line}")
record = os.environ.get("FLOORPLAN_RECORD")
if record:
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
