# ---------------------------------------------------------------------------
# placement_dump.py
# Placed macros, cells and pins of a database as JSON
# ---------------------------------------------------------------------------

# openroad -no_init -no_splash -exit -python scripts/placement_dump.py DATABASE OUTPUT

import json, sys, odb, openroad
tech = openroad.Tech(); design = openroad.Design(tech); design.readDb(sys.argv[1])
block = design.getBlock(); dbu = block.getDbUnitsPerMicron()
def b(box): return [box.xMin()/dbu, box.yMin()/dbu, box.xMax()/dbu, box.yMax()/dbu]
out = {"die": b(block.getDieArea()), "core": b(block.getCoreArea()), "macros": [], "cells": [], "gates": [], "blockages": [], "pins": []}
for inst in block.getInsts():
    m = inst.getMaster()
    if m.isBlock():
        out["macros"].append([m.getName(), inst.getName(), inst.getOrient()] + b(inst.getBBox()))
    elif inst.isPlaced():
        name = m.getName()
        kind = "icg" if name.startswith("ICG") else "tap" if name.startswith("TAP") else "flop" if name.startswith(("SDF", "DFF")) else "cell"
        out["cells"].append([kind] + b(inst.getBBox()))
for bl in block.getBlockages():
    out["blockages"].append(b(bl.getBBox()))
for t in block.getBTerms():
    for p in t.getBPins():
        for box in p.getBoxes():
            out["pins"].append([t.getName()] + b(box))
json.dump(out, open(sys.argv[2], "w"))
