# ---------------------------------------------------------------------------
# integration_figures.py
# Pins, supply, keep-outs and macros of a layout
# ---------------------------------------------------------------------------

# Run inside OpenROAD's Python:
#   openroad -no_init -no_splash -exit -python scripts/integration_figures.py DATABASE \
#     [--run NAME] [--arrivals TSV ...] [--detail PORTS ...] [--output FILE]
#
# Positions are in um from the lower left corner of the die. A pin's
# position is the centre of its shape along its edge, which is its track.

import argparse
import fnmatch
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import openroad

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE_CELL = re.compile(r"^TIE")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
SIDES = ("west", "east", "south", "north")
CLOCK_CELL = re.compile(r"^(u_clk_mux_\w+\.u_mux|u_root_gate_\d+\.u_icg)$")

# Arrival groups of the schedule table that the notes give in absolute time
REFERENCE_GROUPS = ("ordinary", "window")
ARRIVAL_ROWS = (
    ("ordinary registers, mean (the reference of the schedule)", REFERENCE_GROUPS),
    ("output registers of smp_data and smp_valid, mean", ("sample_out",)),
    ("lane registers, mean", ("lanes",)),
    ("accumulator registers, mean", ("accumulator",)),
    ("coefficient banks and beam table, mean", ("coef_banks", "beam_table")),
)

lines = []
failures = []


def emit(text=""):
    lines.append(text)


def fail(message):
    failures.append(message)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    emit(rule)
    emit(" ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    emit(rule)
    for row in rows:
        emit(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    emit(rule)
    emit()


def section(title):
    emit(title)
    emit("-" * len(title))
    emit()


class Layout:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()
        self.macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                             key=lambda inst: inst.getName())

    def um(self, value):
        return value / self.dbu

    def text(self, value):
        return f"{self.um(value):.3f}"

    def box_text(self, box):
        return (f"({self.text(box.xMin())} {self.text(box.yMin())}) "
                f"({self.text(box.xMax())} {self.text(box.yMax())})")


# ---------------------------------------------------------------------------
# Outline and cells
# ---------------------------------------------------------------------------

def report_size(layout):
    die, core = layout.die, layout.core
    section("Outline and cells")
    cells = ties = physical = 0
    unplaced = []
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if PHYSICAL_ONLY.match(master.getName()) or master.isFiller():
            physical += 1
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        cells += 1
        ties += bool(TIE_CELL.match(master.getName()))
    rows = [
        ("die (um)", f"{layout.text(die.dx())} x {layout.text(die.dy())}"),
        ("core (um)", f"{layout.text(core.dx())} x {layout.text(core.dy())}"),
        ("core inset west, east (um)",
         f"{layout.text(core.xMin() - die.xMin())}, {layout.text(die.xMax() - core.xMax())}"),
        ("core inset south, north (um)",
         f"{layout.text(core.yMin() - die.yMin())}, {layout.text(die.yMax() - core.yMax())}"),
        ("standard cells, tie cells included", f"{cells:,} ({ties} tie cells)"),
        ("fillers, tap and decap cells", f"{physical:,}"),
        ("macros", f"{len(layout.macros)}"),
    ]
    table(("Item", "Value"), rows)
    if unplaced:
        fail(f"{len(unplaced)} standard cells are not placed, {unplaced[0]} among them")


# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

def report_macros(layout):
    if not layout.macros:
        return
    section("Macros")
    rows = []
    for inst in layout.macros:
        if not inst.isPlaced():
            fail(f"macro {inst.getName()} is not placed")
        halo = inst.getHalo()
        halo_text = "none" if halo is None else layout.box_text(halo.getBox())
        rows.append((inst.getName(), inst.getMaster().getName(), inst.getOrient(),
                     inst.getPlacementStatus(), layout.box_text(inst.getBBox()), halo_text))
    table(("Instance", "Master", "Orient", "Status", "Box (um)", "Halo"), rows)


# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------

def pin_side(layout, box):
    die = layout.die
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def bus_label(base, indices):
    if indices == [None]:
        return base
    return f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{base}[{indices[0]}]"


def report_pins(layout, detail):
    section("Signal pins")
    groups = defaultdict(list)
    signal_terms = [term for term in layout.block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    if not signal_terms:
        fail("the block has no signal port")
        return
    unplaced = []
    off_edge = []
    singles = []
    for term in signal_terms:
        name = term.getName()
        pins = list(term.getBPins())
        boxes = list(pins[0].getBoxes()) if pins else []
        if not boxes or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        box = boxes[0]
        sides = pin_side(layout, box)
        if len(sides) != 1:
            off_edge.append(f"{name} at {layout.box_text(box)}")
            continue
        side = sides[0]
        along = (box.yMin() + box.yMax()) / 2 if side in ("west", "east") else (box.xMin() + box.xMax()) / 2
        match = BUS_BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups[base].append((side, box.getTechLayer().getName(), along, index))
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in detail):
            singles.append((SIDES.index(side), along, name, side, box.getTechLayer().getName()))

    if unplaced:
        fail(f"{len(unplaced)} of {len(signal_terms)} signal ports have no placed pin, {unplaced[0]} among them")
    if off_edge:
        fail(f"{len(off_edge)} signal pins are not on exactly one edge, {off_edge[0]} among them")

    rows = []
    per_side = Counter()
    for base, pins in groups.items():
        sides = sorted({pin[0] for pin in pins})
        layers = sorted({pin[1] for pin in pins})
        per_side.update(pin[0] for pin in pins)
        positions = sorted(pin[2] for pin in pins)
        axis = "y" if sides[0] in ("west", "east") else "x"
        if len(positions) == 1:
            where = f"{axis} {layout.text(positions[0])}"
        else:
            where = f"{axis} {layout.text(positions[0])} to {layout.text(positions[-1])}"
        rows.append((" ".join(sides), " ".join(layers), bus_label(base, [pin[3] for pin in pins]),
                     len(pins), where, SIDES.index(sides[0]), positions[0]))
    rows.sort(key=lambda row: (row[5], row[6]))
    table(("Side", "Layer", "Ports", "Pins", "Position (um)"), [row[:5] for row in rows])

    counts = ", ".join(f"{per_side[side]} {side}" for side in SIDES)
    emit(f"{sum(per_side.values())} signal pins: {counts}")
    emit()

    if singles:
        section("Signal pins, one by one")
        axis = {"west": "y", "east": "y", "south": "x", "north": "x"}
        table(("Port", "Side", "Layer", "Position (um)"),
              [(name, side, layer, f"{axis[side]} {layout.text(along)}")
               for _, along, name, side, layer in sorted(singles)])


# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------

def most_common(values):
    return Counter(values).most_common(1)[0][0] if values else None


def report_supply(layout):
    section("Supply straps and rails")
    shapes = defaultdict(list)
    for net in layout.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                shapes[(net.getName(), wire.getTechLayer().getName(), wire.getWireShapeType())].append(wire)
    if not shapes:
        fail("the block has no supply strap or rail")
        return

    rows = []
    for (net, layer, kind), wires in sorted(shapes.items(), key=lambda item: (item[0][1], item[0][2], item[0][0])):
        vertical = sum(wire.getDY() > wire.getDX() for wire in wires) > len(wires) / 2
        widths = [wire.getDX() if vertical else wire.getDY() for wire in wires]
        centres = sorted({(wire.xMin() + wire.xMax()) // 2 if vertical else (wire.yMin() + wire.yMax()) // 2
                          for wire in wires})
        steps = [later - earlier for earlier, later in zip(centres, centres[1:])]
        low = min(wire.yMin() if vertical else wire.xMin() for wire in wires)
        high = max(wire.yMax() if vertical else wire.xMax() for wire in wires)
        axis, span_axis = ("x", "y") if vertical else ("y", "x")
        rows.append((layer, kind.lower(), net, "vertical" if vertical else "horizontal",
                     layout.text(most_common(widths)), len(centres), len(wires),
                     layout.text(most_common(steps)) if steps else "-",
                     f"{axis} {layout.text(centres[0])} to {layout.text(centres[-1])}",
                     f"{span_axis} {layout.text(low)} to {layout.text(high)}"))
    table(("Layer", "Kind", "Net", "Direction", "Width", "Lines", "Shapes", "Pitch", "Centres (um)", "Extent (um)"),
          rows)

    report_strap_ends(layout, shapes)

    section("Supply pins")
    rows = []
    for term in layout.block.getBTerms():
        if term.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"supply port {term.getName()} has no pin shape")
            continue
        by_layer = defaultdict(list)
        for box in boxes:
            by_layer[box.getTechLayer().getName()].append(box)
        for layer, layer_boxes in sorted(by_layer.items()):
            vertical = sum(box.getDY() > box.getDX() for box in layer_boxes) > len(layer_boxes) / 2
            centres = sorted({(box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
                              for box in layer_boxes})
            steps = [later - earlier for earlier, later in zip(centres, centres[1:])]
            widths = [box.getDX() if vertical else box.getDY() for box in layer_boxes]
            low = min(box.yMin() if vertical else box.xMin() for box in layer_boxes)
            high = max(box.yMax() if vertical else box.xMax() for box in layer_boxes)
            axis, span_axis = ("x", "y") if vertical else ("y", "x")
            rows.append((term.getName(), layer, layout.text(most_common(widths)), len(centres), len(layer_boxes),
                         layout.text(most_common(steps)) if steps else "-",
                         f"{axis} {layout.text(centres[0])} to {layout.text(centres[-1])}",
                         f"{span_axis} {layout.text(low)} to {layout.text(high)}"))
    if not rows:
        fail("the block has no supply pin")
        return
    table(("Net", "Layer", "Width", "Lines", "Shapes", "Pitch", "Centres (um)", "Extent (um)"), rows)


# Straps that run over each macro, and the gap where a strap stops short of
# one. An end more than 5 um away belongs to something else.
def report_strap_ends(layout, shapes):
    if not layout.macros:
        return
    reach = 5.0 * layout.dbu
    found = defaultdict(lambda: {"macros": set(), "over": set(), "gaps": []})
    for (_, layer, kind), wires in shapes.items():
        if kind != "STRIPE":
            continue
        for wire in wires:
            vertical = wire.getDY() > wire.getDX()
            for inst in layout.macros:
                box = inst.getBBox()
                if vertical:
                    centre = (wire.xMin() + wire.xMax()) // 2
                    if not box.xMin() < centre < box.xMax():
                        continue
                    low, high, edge_low, edge_high = wire.yMin(), wire.yMax(), box.yMin(), box.yMax()
                else:
                    centre = (wire.yMin() + wire.yMax()) // 2
                    if not box.yMin() < centre < box.yMax():
                        continue
                    low, high, edge_low, edge_high = wire.xMin(), wire.xMax(), box.xMin(), box.xMax()
                entry = found[(layer, inst.getMaster().getName())]
                entry["macros"].add(inst.getName())
                if low < edge_high and edge_low < high:
                    entry["over"].add(inst.getName())
                elif 0 <= edge_low - high <= reach:
                    entry["gaps"].append(edge_low - high)
                elif 0 <= low - edge_high <= reach:
                    entry["gaps"].append(low - edge_high)
    section("Straps at macros")
    rows = []
    for (layer, master), entry in sorted(found.items()):
        gaps = entry["gaps"]
        rows.append((layer, master, len(entry["macros"]), len(entry["over"]),
                     f"{layout.text(min(gaps))} to {layout.text(max(gaps))}" if gaps else "-"))
    table(("Layer", "Master", "Macros", "Macros crossed", "Gap at a strap's end (um)"), rows)


# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Distance from box to other on one side, if the two face each other
def gap(box, other, side):
    if side in ("west", "east"):
        faces = min(box.yMax(), other.yMax()) > max(box.yMin(), other.yMin())
        distance = other.xMin() - box.xMax() if side == "east" else box.xMin() - other.xMax()
    else:
        faces = min(box.xMax(), other.xMax()) > max(box.xMin(), other.xMin())
        distance = other.yMin() - box.yMax() if side == "north" else box.yMin() - other.yMax()
    return distance if faces and distance >= 0 else None


def inside(box, outer):
    return (box.xMin() >= outer.xMin() and box.xMax() <= outer.xMax() and
            box.yMin() >= outer.yMin() and box.yMax() <= outer.yMax())


def report_channels(layout):
    if len(layout.macros) < 2:
        return
    section("Channels between facing macros")
    blockages = [blockage.getBBox() for blockage in layout.block.getBlockages() if not blockage.isSoft()]
    rows = []
    for inst in layout.macros:
        box = inst.getBBox()
        for side in ("east", "north"):
            found = [(gap(box, other.getBBox(), side), other) for other in layout.macros if other is not inst]
            found = [(distance, other) for distance, other in found if distance is not None]
            if not found:
                continue
            distance, other = min(found, key=lambda item: item[0])
            if layout.um(distance) > 20.0:
                continue
            other_box = other.getBBox()
            if side == "east":
                low, high = max(box.yMin(), other_box.yMin()), min(box.yMax(), other_box.yMax())
                channel = (box.xMax(), low, other_box.xMin(), high)
            else:
                low, high = max(box.xMin(), other_box.xMin()), min(box.xMax(), other_box.xMax())
                channel = (low, box.yMax(), high, other_box.yMin())
            covered = any(blocked.xMin() <= channel[0] and blocked.yMin() <= channel[1] and
                          blocked.xMax() >= channel[2] and blocked.yMax() >= channel[3] for blocked in blockages)
            rows.append((inst.getName(), side, other.getName(), layout.text(distance),
                         "yes" if covered else "no"))
    table(("Macro", "Side", "Facing", "Width (um)", "Hard blockage"), rows)


def report_keepouts(layout):
    block = layout.block
    section("Placement blockages")
    rows = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        covered = [inst.getName() for inst in layout.macros if inside(inst.getBBox(), box)]
        kind = "soft" if blockage.isSoft() else "hard"
        if blockage.getMaxDensity() not in (0, 0.0):
            kind += f", density {blockage.getMaxDensity():.0f}%"
        rows.append((kind, layout.box_text(box), f"{layout.text(box.getDX())} x {layout.text(box.getDY())}",
                     ", ".join(covered) if covered else "-"))
    if rows:
        table(("Kind", "Box (um)", "Size (um)", "Macros inside"), rows)
    else:
        emit("none")
        emit()

    section("Routing obstructions")
    shapes = defaultdict(list)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        shapes[(box.getTechLayer().getName() if box.getTechLayer() else "-",
                layout.text(box.getDX()), layout.text(box.getDY()))].append(box)
    if shapes:
        rows = []
        for (layer, width, height), boxes in sorted(shapes.items()):
            edges = sorted({layout.text(box.yMin()) for box in boxes})
            rows.append((layer, len(boxes), f"{width} x {height}", "y " + ", ".join(edges)))
        table(("Layer", "Shapes", "Size (um)", "Lower edges (um)"), rows)
    else:
        emit("none")
        emit()

    if not layout.macros:
        return
    # Rows facing each side of a macro, where no other macro stands nearer
    section("Rows beside macros")
    rows_boxes = [row.getBBox() for row in block.getRows()]
    nearest = defaultdict(list)
    for inst in layout.macros:
        box = inst.getBBox()
        for side in SIDES:
            rows_found = [distance for distance in (gap(box, row, side) for row in rows_boxes) if distance is not None]
            macros_found = [distance for distance in (gap(box, other.getBBox(), side) for other in layout.macros
                                                      if other is not inst) if distance is not None]
            if rows_found and (not macros_found or min(rows_found) < min(macros_found)):
                nearest[(inst.getMaster().getName(), side)].append(min(rows_found))
    rows = []
    for (master, side), distances in sorted(nearest.items(), key=lambda item: (item[0][0], SIDES.index(item[0][1]))):
        rows.append((master, side, len(distances), layout.text(min(distances)), layout.text(max(distances))))
    table(("Master", "Side", "Macros", "Nearest row, least (um)", "Nearest row, most (um)"), rows)


# ---------------------------------------------------------------------------
# Clock cells
# ---------------------------------------------------------------------------

# Test clock muxes and lane root gates, each with the macro clock pins that
# its output drives directly
def report_clock_cells(layout):
    cells = [inst for inst in layout.block.getInsts() if CLOCK_CELL.match(inst.getName())]
    if not cells:
        return
    section("Clock cells")
    rows = []
    for inst in sorted(cells, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        driven = []
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for sink in iterm.getNet().getITerms():
                if sink.getInst().getMaster().isBlock() and sink.isInputSignal():
                    pin = sink.getBBox()
                    distance = abs((pin.xMin() + pin.xMax()) // 2 - x) + abs((pin.yMin() + pin.yMax()) // 2 - y)
                    driven.append(f"{sink.getInst().getName()}/{sink.getMTerm().getName()} "
                                  f"at {layout.text(distance)} um")
        if len(driven) > 2:
            driven = [f"{len(driven)} macro clock pins"]
        rows.append((inst.getName(), inst.getMaster().getName(), f"({layout.text(x)} {layout.text(y)})",
                     ", ".join(driven) if driven else "-"))
    table(("Instance", "Master", "Centre (um)", "Macro clock pins driven, at Manhattan distance"), rows)


# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Rows of the views stage's arrival tables: group, pin, corner, offset,
# arrival, internal. A lane's arrival is its clk_lane pin plus the lane's
# own mean delay.
def report_arrivals(paths):
    arrivals = defaultdict(list)
    for path in paths:
        if not Path(path).is_file():
            fail(f"arrival table {path} is missing")
            continue
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
                    return
                group, pin, corner, _, arrival, internal = fields
                arrivals[corner].append((group, pin.replace("\\", ""), float(arrival) + float(internal)))
    if not arrivals:
        fail("no clock arrivals were read")
        return

    corners = sorted(arrivals, key=lambda corner: ("SS", "TT", "FF").index(corner) if corner in ("SS", "TT", "FF") else 9)
    section("Clock arrivals of clk_core")
    rows = []
    for label, groups in ARRIVAL_ROWS:
        values = []
        for corner in corners:
            selected = [arrival for group, _, arrival in arrivals[corner] if group in groups]
            values.append(f"{statistics.fmean(selected):.1f}" if selected else "-")
        rows.append((label, *values))
    latest = []
    for corner in corners:
        group, pin, arrival = max(arrivals[corner], key=lambda row: row[2])
        latest.append((corner, pin, arrival))
    rows.append((f"latest clock pin ({latest[0][1]})",
                 *[f"{arrival:.1f}" for _, _, arrival in latest]))
    table(("Clock pins", *[f"{corner} (ps)" for corner in corners]), rows)
    for corner, pin, arrival in latest[1:]:
        if pin != latest[0][1]:
            emit(f"At {corner} the latest clock pin is {pin} ({arrival:.1f} ps).")
            emit()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--run", help="run name for the header")
    parser.add_argument("--arrivals", action="append", default=[], help="arrival table of one corner")
    parser.add_argument("--detail", action="append", default=[], help="ports to list one by one")
    parser.add_argument("--output")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        print(f"FAIL integration_figures: database {args.database} is missing")
        return 1
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        print(f"FAIL integration_figures: {args.database} holds no block")
        return 1
    layout = Layout(block)

    source = f"run {args.run}'s {Path(args.database).name}" if args.run else Path(args.database).name
    emit(f"# Generated by scripts/integration_figures.py from {source} ({block.getName()})")
    emit()
    report_size(layout)
    report_macros(layout)
    report_pins(layout, args.detail)
    report_supply(layout)
    report_channels(layout)
    report_keepouts(layout)
    report_clock_cells(layout)
    if args.arrivals:
        report_arrivals(args.arrivals)

    for message in failures:
        emit(f"FAIL integration_figures: {message}")
    if not failures:
        emit(f"PASS integration_figures: {block.getName()}, every signal port on one edge, supply straps and pins read")
    text = "\n".join(lines).rstrip() + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL integration_figures: cannot run: {error}")
        sys.exit(1)
