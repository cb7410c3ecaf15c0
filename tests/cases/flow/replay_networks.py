# ---------------------------------------------------------------------------
# replay_networks.py  Pack, then replay the floorplan's global networks
# ---------------------------------------------------------------------------

ctx.pack()
with open("flow/floorplan.py") as handle:
    exec(handle.read())
