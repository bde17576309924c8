# ---------------------------------------------------------------------------
# check_floorplan.py
# Placed database against floorplan and scan settings
# ---------------------------------------------------------------------------

# Run inside OpenROAD's Python:
#   openroad -no_init -no_splash -exit -python scripts/check_floorplan.py LEVEL DATABASE

import fnmatch
import re
import sys

import odb
import openroad

if len(sys.argv) != 3:
    sys.exit("usage: check_floorplan.py LEVEL DATABASE")
level, database = sys.argv[1], sys.argv[2]

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString(f"source flow/{level}/settings.tcl")


def setting(name):
    return design.evalTclString(f"set {name}")


def tcl_list(text):
    return design.evalTclString(f"join [list {text}] \\n").split("\n") if text.strip() else []


def tcl_dict(text, key):
    return design.evalTclString(f"dict get {{{text}}} {key}")


def tcl_has(text, key):
    return design.evalTclString(f"dict exists {{{text}}} {key}") == "1"


results = []


def report(check, failures, summary):
    results.append((check, failures))
    state = "FAIL" if failures else "PASS"
    print(f"{state} {check}: {summary}")
    for failure in failures[:20]:
        print(f"    {failure}")
    if len(failures) > 20:
        print(f"    ... {len(failures) - 20} more")


def microns(value):
    return value / dbu


def box_text(box):
    return (f"({microns(box.xMin()):.3f} {microns(box.yMin()):.3f}) "
            f"({microns(box.xMax()):.3f} {microns(box.yMax()):.3f})")


die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

# Cells and macros over the core, as OpenROAD reports it
target = float(setting("floorplan_utilization"))
used_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances)
utilization = used_area / (core.dx() * core.dy())
report("utilization",
       [] if utilization <= target else [f"{utilization:.3f} is over the target {target:.3f}"],
       f"{utilization * 100:.1f}% of the core, target {target * 100:.0f}%")

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Cells stay inside the core and out of every macro halo and blockage
failures = []
halo = [round(float(value) * dbu) for value in tcl_list(design.evalTclString(
    "expr {[info exists macro_halo] ? $macro_halo : {0 0}}"))]
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((f"halo of {inst.getName()}", box.xMin() - halo[0], box.yMin() - halo[1],
                     box.xMax() + halo[0], box.yMax() + halo[1]))
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = blockage.getBBox()
    keepouts.append(("placement blockage", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for inst in cells:
    if not inst.isPlaced():
        failures.append(f"{inst.getName()} is not placed")
        continue
    box = inst.getBBox()
    if (box.xMin() < core.xMin() or box.yMin() < core.yMin() or
            box.xMax() > core.xMax() or box.yMax() > core.yMax()):
        failures.append(f"{inst.getName()} lies outside the core at {box_text(box)}")
        continue
    for name, x0, y0, x1, y1 in keepouts:
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            failures.append(f"{inst.getName()} lies in the {name}")
            break
report("keepouts", failures, f"{len(cells)} cells, {len(keepouts)} keep-out regions")

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

failures = []
pin_plan = setting("pin_plan")
sides = tcl_list(design.evalTclString(f"dict keys {{{pin_plan}}}"))
signal_terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
planned = {}
for side in sides:
    plan = tcl_dict(pin_plan, side)
    patterns = tcl_list(tcl_dict(plan, "ports"))
    if tcl_has(plan, "center"):
        patterns += tcl_list(tcl_dict(plan, "center"))
    layer = tcl_dict(plan, "layer")
    for pattern in patterns:
        matched = [term for term in signal_terms if fnmatch.fnmatchcase(term.getName(), pattern)]
        if not matched:
            failures.append(f"pattern {pattern} on the {side} edge matches no port")
        for term in matched:
            planned.setdefault(term.getName(), (side, layer))


def edge_of(box):
    edges = []
    if box.yMax() >= die.yMax():
        edges.append("north")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    return edges


for term in signal_terms:
    name = term.getName()
    if name not in planned:
        failures.append(f"{name} is in no pin group")
        continue
    side, layer = planned[name]
    pins = list(term.getBPins())
    if not pins:
        failures.append(f"{name} has no pin")
        continue
    for pin in pins:
        if pin.getPlacementStatus() == "NONE":
            failures.append(f"{name} is not placed")
        for box in pin.getBoxes():
            found = box.getTechLayer().getName()
            edges = edge_of(box)
            if side not in edges:
                failures.append(f"{name} is on the {'/'.join(edges) or 'inside'} edge, planned {side}")
            if found != layer:
                failures.append(f"{name} is on {found}, planned {layer}")
report("pins", failures, f"{len(signal_terms)} signal ports on {len(sides)} edges")

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

failures = []
orientations = setting("macro_orientations")
rules = []
for pattern in tcl_list(design.evalTclString(f"dict keys {{{orientations}}}")):
    rules.append((pattern, tcl_list(tcl_dict(orientations, pattern))))
for inst in macros:
    allowed = next((allowed for pattern, allowed in rules
                    if fnmatch.fnmatchcase(inst.getName(), pattern)), None)
    if allowed is None:
        failures.append(f"{inst.getName()} has no planned orientation")
    elif inst.getOrient() not in allowed:
        failures.append(f"{inst.getName()} is {inst.getOrient()}, planned {' or '.join(allowed)}")
    if not inst.isFixed():
        failures.append(f"{inst.getName()} is not fixed")
report("macros", failures, f"{len(macros)} macros")

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

failures = []
chains = int(setting("scan_chains"))
scan_enable = block.findBTerm(setting("scan_enable"))
scan_in = setting("scan_in_port")
scan_out = setting("scan_out_port")
scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDFH")}
exclude = tcl_list(setting("scan_exclude"))
plain_flops = [inst.getName() for inst in cells
               if re.match(r"^(DFFHQ|DFFLQ|DFFASR)", inst.getMaster().getName())
               and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in exclude)]
for name in plain_flops:
    failures.append(f"{name} is not a scan flop")
enable_net = scan_enable.getNet() if scan_enable else None
if enable_net is None:
    failures.append("the scan enable port drives nothing")


def scan_pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


for inst in scan_flops.values():
    net = scan_pin_net(inst, "SE")
    if enable_net is not None and (net is None or net.getName() != enable_net.getName()):
        failures.append(f"{inst.getName()}/SE is not on the scan enable")

# Repair may put buffers or inverters between a scan output and the next scan
# input, so each link is followed through them.
def scan_targets(net, tail_name):
    flops, tail_seen, seen, nets = [], False, set(), [(net, 0)]
    while nets:
        current, depth = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(term.getName() == tail_name for term in current.getBTerms()):
            tail_seen = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                flops.append(inst)
            elif re.match(r"^(BUF|HB|INV)", master) and depth < 8:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append((output.getNet(), depth + 1))
    return flops, tail_seen


# At the top, chains below the first own chain run through the partitions,
# so each of their ports must reach a partition's scan pin.
def has_setting(name):
    return design.evalTclString(f"info exists {name}") == "1"


first_chain = int(setting("scan_first_chain")) if has_setting("scan_first_chain") else 0


def reaches_block(net, pin_prefix, inputs):
    seen, nets = set(), [(net, 0)]
    while nets:
        current, depth = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock() and iterm.getMTerm().getName().startswith(pin_prefix):
                return True
            wanted = iterm.isInputSignal() if inputs else iterm.isOutputSignal()
            if wanted and re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()) and depth < 8:
                for other in inst.getITerms():
                    side = other.isOutputSignal() if inputs else other.isInputSignal()
                    if side and other.getNet() is not None:
                        nets.append((other.getNet(), depth + 1))
    return False


for chain in range(first_chain):
    head = block.findBTerm(f"{scan_in}[{chain}]")
    tail = block.findBTerm(f"{scan_out}[{chain}]")
    if head is None or head.getNet() is None or not reaches_block(head.getNet(), scan_in, True):
        failures.append(f"chain {chain} does not enter a partition")
    if tail is None or tail.getNet() is None or not reaches_block(tail.getNet(), scan_out, False):
        failures.append(f"chain {chain} does not leave a partition")

in_chain = {}
lengths = []
for chain in range(first_chain, first_chain + chains):
    head = block.findBTerm(f"{scan_in}[{chain}]")
    tail = block.findBTerm(f"{scan_out}[{chain}]")
    if head is None or tail is None or head.getNet() is None:
        failures.append(f"chain {chain} has no scan ports")
        lengths.append(0)
        continue
    net = head.getNet()
    length = 0
    while True:
        loads, tail_seen = scan_targets(net, tail.getName())
        if tail_seen and not loads and length > 0:
            break
        if len(loads) != 1 or tail_seen:
            failures.append(f"chain {chain} breaks after {length} flops at net {net.getName()} "
                            f"({len(loads)} scan inputs{', and the scan output' if tail_seen else ''})")
            break
        flop = loads[0]
        if flop.getName() in in_chain:
            failures.append(f"chain {chain} reaches {flop.getName()} again")
            break
        in_chain[flop.getName()] = chain
        length += 1
        net = scan_pin_net(flop, "QN")
        if net is None:
            failures.append(f"chain {chain} ends at {flop.getName()}, which drives nothing")
            break
    lengths.append(length)
for name in scan_flops:
    if name not in in_chain:
        failures.append(f"{name} is in no chain")
report("scan", failures,
       f"{len(scan_flops)} scan flops in {chains} chains of {', '.join(str(n) for n in lengths)}"
       + (f", and {first_chain} chains through the partitions" if first_chain else ""))

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

failures = []
signal_top = block.getTech().findLayer(setting("top_signal_layer")).getRoutingLevel()
supply_top = block.getTech().findLayer(setting("top_supply_layer")).getRoutingLevel()
for term in block.getBTerms():
    supply = term.getSigType() in ("POWER", "GROUND")
    limit = supply_top if supply else signal_top
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > limit:
                failures.append(f"pin {term.getName()} on {box.getTechLayer().getName()}")
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    limit = supply_top if supply else signal_top
    layers = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers.add(via.getTopLayer())
            else:
                layers.add(box.getTechLayer())
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                layers.add(via.getTopLayer())
            elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.RECT):
                layers.add(decoder.getLayer())
    for layer in layers:
        if layer is not None and layer.getRoutingLevel() > limit:
            failures.append(f"{'supply' if supply else 'signal'} net {net.getName()} on {layer.getName()}")
report("layers", failures,
       f"signals up to {setting('top_signal_layer')}, supplies up to {setting('top_supply_layer')}")

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

failed = sum(1 for _, failures in results if failures)
print(f"{level}: {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
