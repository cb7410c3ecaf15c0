# ---------------------------------------------------------------------------
# route_delays.py  Routed delay of every net sink, from nextpnr
# ---------------------------------------------------------------------------

# Run inside nextpnr-ecp5 with --run on a routed netlist. nextpnr restores
# the placement and routing from the netlist's attributes, so the delays are
# those of the routed design. The output file comes from ROUTE_DELAYS because
# a --run script takes no arguments.

import json
import os

# The binding's iterators work in plain for loops only, not in comprehensions
delays = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    sinks = []
    for user in net.users:
        sinks.append([user.cell.name, user.port, ctx.getNetinfoRouteDelay(net, user)])
    delays[name] = [net.driver.cell.name, net.driver.port, sinks]

with open(os.environ["ROUTE_DELAYS"], "w") as handle:
    json.dump({"unit": "ps", "nets": delays}, handle)
