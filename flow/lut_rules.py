# ---------------------------------------------------------------------------
# lut_rules.py  Pre-route script of the routing run: rebinds every LUT cell
# ---------------------------------------------------------------------------
#
# The ECP5 architecture of nextpnr sets a slice's LUT input permutation rule
# (any permutation, pairs only for carry logic, none for distributed RAM) when
# a LUT cell is bound to its site, from the cell's class flags. When a placed
# netlist is read back for a run that only routes, the cells are bound before
# their flags are set, so the rules come from flags that are not the cells'.
# Routing 92532dc's placed seeds that way stopped in router2's first
# iteration on arcs it could not route (record 2026-12-24-two-process-route);
# binding each LUT cell again here, once the flags are set, let seed 2's
# placement route past that point. The script counts what it rebinds and
# fails when it finds no LUT cell, so a netlist it cannot read is not passed.

rebound = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    if cell.bel is None:
        raise RuntimeError(f"lut_rules: LUT cell {name} is not placed")
    bel = cell.bel
    strength = cell.belStrength
    ctx.unbindBel(bel)
    ctx.bindBel(bel, cell, strength)
    rebound += 1
if rebound == 0:
    raise RuntimeError("lut_rules: no LUT cell in the placed design")
print(f"lut_rules: {rebound} LUT cells bound again")
