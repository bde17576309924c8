# ---------------------------------------------------------------------------
# floorplan_figures.py
# Utilization and channels between partitions
# ---------------------------------------------------------------------------

# Run inside OpenROAD's Python:
#   openroad -no_init -no_splash -exit -python scripts/floorplan_figures.py DATABASE
#
# Utilization is counted as report_design_area counts it: every instance but
# fillers, hardened partitions and SRAMs included, over the core. The CI
# floorplan check counts fillers too, so it can't judge a final layout.

import sys
from pathlib import Path

import openroad

# The specification gives each utilization as a target, not a ceiling, so a
# final layout must land within three points of it on either side.
UTILIZATION_LIMIT = {"rrc_lane": 0.58, "gahnite_rrc": 0.52}
UTILIZATION_BAND = 0.03
CHANNEL_LIMIT_UM = 12.0
PARTITIONS = {"rrc_lane"}


def fail(message):
    print(f"FAIL floorplan: {message}")
    sys.exit(1)


# Distance from a box to another on one side, if the two face each other
def gap(box, other, side):
    if side in ("west", "east"):
        faces = min(box.yMax(), other.yMax()) > max(box.yMin(), other.yMin())
        distance = other.xMin() - box.xMax() if side == "east" else box.xMin() - other.xMax()
    else:
        faces = min(box.xMax(), other.xMax()) > max(box.xMin(), other.xMin())
        distance = other.yMin() - box.yMax() if side == "north" else box.yMin() - other.yMax()
    return distance if faces and distance >= 0 else None


def check_utilization(block, limit):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if not inst.getMaster().isFiller())
    utilization = used / (core.dx() * core.dy())
    state = "PASS" if abs(utilization - limit) <= UTILIZATION_BAND else "FAIL"
    print(f"{state} utilization: {100 * utilization:.1f}% of the core, "
          f"target {100 * limit:.0f}% +/- {100 * UTILIZATION_BAND:.0f} points")
    return state == "PASS"


# Each partition's nearest macro on each side, among those that face it,
# sets the channel on that side. A side that faces no macro has no channel.
def check_channels(block):
    dbu = block.getDbUnitsPerMicron()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not partitions:
        return True
    channels = []
    for inst in partitions:
        box = inst.getBBox()
        for side in ("west", "east", "south", "north"):
            found = [(gap(box, other.getBBox(), side), other) for other in macros if other is not inst]
            found = [(distance, other) for distance, other in found if distance is not None]
            if found:
                distance, other = min(found, key=lambda item: item[0])
                channels.append((distance / dbu, inst.getName(), side, other.getName()))
    if not channels:
        print("FAIL channels: no partition faces another macro")
        return False

    widest = max(channels)
    over = [channel for channel in channels if channel[0] > CHANNEL_LIMIT_UM]
    state = "FAIL" if over else "PASS"
    print(f"{state} channels: widest {widest[0]:.3f} um, {widest[1]} {widest[2]} to {widest[3]} "
          f"({len(channels)} channels of {len(partitions)} partitions), limit {CHANNEL_LIMIT_UM:.0f} um")
    for width, name, side, other_name in over[:20]:
        print(f"    {width:.3f} um from {name} {side} to {other_name}")
    return not over


def main():
    if len(sys.argv) != 2:
        fail("usage: floorplan_figures.py DATABASE")
    database = sys.argv[1]
    if not Path(database).is_file():
        fail(f"database {database} is missing")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        fail(f"{database} holds no block")
    name = block.getName()
    if name not in UTILIZATION_LIMIT:
        fail(f"no utilization target is known for {name}")

    passed = [check_utilization(block, UTILIZATION_LIMIT[name]), check_channels(block)]
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"cannot run: {error}")
