# ---------------------------------------------------------------------------
# cell_use.py
# Hold buffer area and SLVT share of a database
# ---------------------------------------------------------------------------

# Run inside OpenROAD's Python:
#   openroad -no_init -no_splash -exit -python scripts/cell_use.py DATABASE

import re
import sys
from pathlib import Path

import openroad

# Hold buffer area as a share of standard-cell area, by design, and the
# SLVT share of standard cells at every level
HOLD_LIMIT_PCT = {"rrc_lane": 8.0, "gahnite_rrc": 10.0}
SLVT_LIMIT_PCT = 35.0

# repair_timing -hold names its buffers hold<n>, and ECO repairs by hand take
# a name with hold in it, so any such name counts.
HOLD_NAME = re.compile(r"hold", re.IGNORECASE)
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL cell_use: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: cell_use.py DATABASE")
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
    if name not in HOLD_LIMIT_PCT:
        fail(f"no hold buffer limit is known for {name}")
    dbu = block.getDbUnitsPerMicron()

    # Standard cells, macros and physical cells left out
    cell_area = hold_area = 0.0
    cells = hold_cells = slvt_cells = 0
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        match = VT_SUFFIX.search(master.getName())
        if not match:
            unknown.add(master.getName())
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cells += 1
        cell_area += area
        slvt_cells += match.group(1) == "SL"
        if HOLD_NAME.search(inst.getName()):
            hold_cells += 1
            hold_area += area
    if unknown:
        fail(f"{len(unknown)} masters of no known threshold voltage, such as {sorted(unknown)[0]}")
    if cells == 0:
        fail(f"{name} holds no standard cell")

    # Shares against their limits
    hold_pct = 100.0 * hold_area / cell_area
    hold_limit = HOLD_LIMIT_PCT[name]
    hold_state = "PASS" if hold_pct < hold_limit else "FAIL"
    print(f"{hold_state} hold_buffers: {hold_pct:.2f}% of standard-cell area ({hold_cells} cells, "
          f"{hold_area:.1f} of {cell_area:.1f} um2), limit {hold_limit:.0f}%")

    slvt_pct = 100.0 * slvt_cells / cells
    slvt_state = "PASS" if slvt_pct <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{slvt_state} slvt_cells: {slvt_pct:.2f}% of standard cells ({slvt_cells} of {cells}), "
          f"limit {SLVT_LIMIT_PCT:.0f}%")

    sys.exit(0 if hold_state == slvt_state == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"cannot run: {error}")
