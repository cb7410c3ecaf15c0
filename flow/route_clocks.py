# ---------------------------------------------------------------------------
# route_clocks.py  nextpnr pre-route script: the LPF's clock constraints
#                  applied again to the nets of a placed netlist
# ---------------------------------------------------------------------------

# nextpnr applies FREQUENCY constraints to the nets that the LPF names and
# carries them onto the global networks while it packs. A routing run that
# reads a placed netlist does not pack, so without this script nextpnr times
# every clock of it at its default of 12 MHz, in its report, its exit status
# and its timing-driven ripup. The script reads the LPF named by ROUTE_LPF, constrains
# each named net (or the net driven by each named port's I/O buffer), and
# follows every clock buffer (DCCA) from it to the net that it drives. A
# constraint that finds no net stops the run.

import os
import re

lpf = os.environ.get("ROUTE_LPF")
if not lpf:
    raise RuntimeError("route_clocks: ROUTE_LPF does not name the constraint file")
FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)

constraints = []
with open(lpf) as handle:
    for line in handle:
        match = FREQUENCY.match(line)
        if match:
            constraints.append((match.group(1).upper(), match.group(2), float(match.group(3))))
if not constraints:
    raise RuntimeError(f"route_clocks: no FREQUENCY constraint in {lpf}")

# The maps' iterators are not iterable themselves, so they are read in
# plain loops
net_names = set()
for name, _ in ctx.nets:
    net_names.add(name)
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
applied = []


def constrain(name, mhz, source):
    ctx.addClock(name, mhz)
    applied.append((name, mhz, source))
    for user in ctx.nets[name].users:
        if user.cell is not None and user.cell.type == "DCCA" and user.port == "CLKI":
            driven = user.cell.ports["CLKO"].net
            if driven is not None:
                constrain(driven.name, mhz, source)


for kind, name, mhz in constraints:
    if kind == "NET":
        if name not in net_names:
            raise RuntimeError(f"route_clocks: net {name} of the LPF is not in the placed netlist")
        constrain(name, mhz, name)
    else:
        buffer = cells.get(f"{name}$tr_io")
        if buffer is None or "O" not in buffer.ports or buffer.ports["O"].net is None:
            raise RuntimeError(f"route_clocks: port {name} of the LPF drives no net in the placed netlist")
        constrain(buffer.ports["O"].net.name, mhz, name)

for name, mhz, source in applied:
    print(f"route_clocks: {name} at {mhz:.2f} MHz ({source})")
print(f"route_clocks: {len(applied)} clock nets constrained from {len(constraints)} constraints of {lpf}")
