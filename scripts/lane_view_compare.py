#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lane_view_compare.py
# Lane timing views against flat timing, by pin class
# ---------------------------------------------------------------------------

import argparse
import sys

CLASSES = ("coef_data", "window", "in_valid", "lane_rst_n", "samples", "scan_in", "scan_out", "scan_en")
CHECKS = ("setup", "hold")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
MODELS = ("view", "flat")

# scan_en is held constant in both modes, so it may go untimed
OPTIONAL_CLASSES = ("scan_en",)


def fail(message):
    print(f"FAIL lane_view_compare: {message}")
    sys.exit(1)


def read_session(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    session = None
    notes = []
    references = {}
    pins = {}
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "# session" and len(fields) == 4:
            session = tuple(fields[1:])
        elif fields[0] == "# note":
            notes.append(fields[1])
        elif fields[0] == "# reference" and len(fields) == 5:
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "# pins":
            count = int(fields[1])
        elif line.startswith("#"):
            continue
        elif len(fields) == 8:
            lane_class, pin, _, _, setup, hold, setup_port, hold_port = fields
            slacks = []
            for text in (setup, hold):
                try:
                    slacks.append(None if text == "-" else float(text))
                except ValueError:
                    fail(f"{path}:{number}: unreadable slack {text}")
            pins[pin] = (lane_class, {"setup": (slacks[0], setup_port), "hold": (slacks[1], hold_port)})
        else:
            fail(f"{path}:{number}: expected 8 fields, found {len(fields)}")
    if session is None or count is None:
        fail(f"{path} is not a complete session result")
    if count != len(pins):
        fail(f"{path} lists {len(pins)} pins, its last line {count}")
    return session, notes, references, pins


# The part of a port path's slack that the register of the port budget
# gives: an input arrives at its late (setup) or early (hold) clock
# arrival plus the budget, and an output is required from it.
def reference_term(port, check, references):
    if port == "-":
        return 0.0
    side, clock = port.split(":", 1)
    if clock not in references:
        fail(f"no register of the port budgets of {clock}")
    _, late, early = references[clock]
    arrival = late if check == "setup" else early
    sign = -1.0 if (side == "in") == (check == "setup") else 1.0
    return sign * arrival


def signed(value):
    return f"{value:+.1f}"


def table(header, body):
    widths = [max(len(header[column]), *(len(row[column]) for row in body)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(fields):
        return " ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def by_size(pairs):
    return max(pairs, key=lambda pair: (abs(pair[1]), pair[0])), min(pairs, key=lambda pair: (abs(pair[1]), pair[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+", help="session results of lane_view_compare.tcl")
    parser.add_argument("--layout", required=True, help="layout named on the first line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    args = parser.parse_args()

    sessions = {}
    for path in args.sessions:
        key, notes, references, pins = read_session(path)
        if key in sessions:
            fail(f"two results for {' '.join(key)}")
        sessions[key] = (notes, references, pins)

    # Differences by class, mode, corner and check: as timed, and with the
    # port budgets of both models counted from the same register
    rows = []
    port_classes = set()
    one_sided = []
    mixed = 0
    runs = []
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            for model in MODELS:
                if (model, mode, corner) not in sessions:
                    fail(f"no {model} result for {mode} {corner}")
            view_notes, view_references, view = sessions[("view", mode, corner)]
            flat_notes, flat_references, flat = sessions[("flat", mode, corner)]
            runs.append((mode, corner, view_notes, view_references, flat_notes, flat_references))
            if set(view) != set(flat):
                missing = sorted(set(view) ^ set(flat))
                fail(f"{mode} {corner}: {len(missing)} pins in one model only, {missing[0]} first")
            for lane_class in CLASSES:
                names = sorted(pin for pin in view if view[pin][0] == lane_class)
                if not names:
                    fail(f"{mode} {corner}: no pins of class {lane_class}")
                for check in CHECKS:
                    timed = []
                    for pin in names:
                        view_slack, view_port = view[pin][1][check]
                        flat_slack, flat_port = flat[pin][1][check]
                        if view_slack is None or flat_slack is None:
                            if view_slack is not None or flat_slack is not None:
                                model = "view" if view_slack is not None else "flat"
                                one_sided.append(f"{mode} {corner} {check}: {pin} timed in the {model} model only")
                            continue
                        if view_port != "-" or flat_port != "-":
                            port_classes.add(lane_class)
                        difference = flat_slack - view_slack
                        same = difference
                        if view_port == flat_port:
                            same -= (reference_term(flat_port, check, flat_references)
                                     - reference_term(view_port, check, view_references))
                        elif "-" in (view_port, flat_port):
                            mixed += 1
                        timed.append((pin, view_slack, flat_slack, difference, same))
                    if not timed and lane_class not in OPTIONAL_CLASSES:
                        fail(f"{mode} {corner} {check}: no pin of class {lane_class} is timed in both models")
                    rows.append((lane_class, mode, corner, check, len(names), timed))

    if one_sided:
        print("\n".join(one_sided[:10]))
        fail(f"{len(one_sided)} pin checks timed in one model only")

    rows.sort(key=lambda row: CLASSES.index(row[0]))
    detail = []
    largest = {}
    for lane_class, mode, corner, check, count, timed in rows:
        if not timed:
            detail.append((lane_class, mode, corner, check, str(count), "untimed", "untimed", "", "", "", "", "", ""))
            continue
        high, low = by_size([(pin, difference) for pin, _, _, difference, _ in timed])
        high_same, _ = by_size([(pin, same) for pin, _, _, _, same in timed])
        differences = [item[3] for item in timed]
        detail.append((lane_class, mode, corner, check, str(count),
                       f"{min(item[1] for item in timed):.1f}", f"{min(item[2] for item in timed):.1f}",
                       signed(high[1]), high[0], signed(low[1]), low[0],
                       f"{signed(min(differences))} to {signed(max(differences))}", signed(high_same[1])))
        for kind, (pin, value) in (("as timed", high), ("same register", high_same)):
            key = (lane_class, check, kind)
            if key not in largest or abs(value) > abs(largest[key][0]):
                largest[key] = (value, f"{mode} {corner} {pin}")

    summary = []
    for lane_class in CLASSES:
        for check in CHECKS:
            if (lane_class, check, "as timed") not in largest:
                summary.append((lane_class, check, "untimed", "", "untimed", ""))
                continue
            value, where = largest[(lane_class, check, "as timed")]
            same, same_where = largest[(lane_class, check, "same register")]
            summary.append((lane_class, check, signed(value), where, signed(same), same_where))

    text = [f"# Generated by scripts/lane_view_compare.tcl and scripts/lane_view_compare.py from {args.layout}",
            "",
            "Slack in ps at each lane pin, the worst of the paths through it, with the lanes read from their",
            "timing views and flat. The difference is flat minus view, positive where the view is pessimistic.",
            "Largest and smallest differences are by size, with their sign.",
            "",
            "The SDC counts every port budget from the register nearest the mean clock arrival, and flat timing",
            "counts the lanes' registers in that mean. Where the two models pick different registers, a path",
            "from or to a port moves by the difference of their clock arrivals. The columns headed Same register",
            "take that difference out. The worst paths of these classes run from or to a port: "
            + (", ".join(lane_class for lane_class in CLASSES if lane_class in port_classes) or "none") + ".",
            ""]
    for mode, corner, view_notes, view_references, flat_notes, flat_references in runs:
        text.append(f"{mode} {corner} view: " + "; ".join(view_notes))
        text.append(f"{mode} {corner} flat: " + "; ".join(flat_notes))
        for clock in sorted(set(view_references) | set(flat_references)):
            if clock not in view_references or clock not in flat_references:
                fail(f"{mode} {corner}: port budgets of {clock} in one model only")
            view_pin, view_late, view_early = view_references[clock]
            flat_pin, flat_late, flat_early = flat_references[clock]
            if view_pin == flat_pin:
                text.append(f"{mode} {corner} port budgets of {clock}: {view_pin} in both models")
            else:
                text.append(f"{mode} {corner} port budgets of {clock}: {view_pin} (late {view_late:.1f}, early "
                            f"{view_early:.1f}) with views, {flat_pin} (late {flat_late:.1f}, early {flat_early:.1f}) "
                            "flat")
    if mixed:
        text.append(f"{mixed} pin checks have a port path in one model only, and are left as timed")
    text.append("")
    text.append("Largest difference of each class and check:")
    text.append("")
    text += table(("Class", "Check", "Largest", "Where", "Same register", "Where"), summary)
    text.append("")
    text.append("Each class by mode, corner and check:")
    text.append("")
    text += table(("Class", "Mode", "Corner", "Check", "Pins", "View worst", "Flat worst",
                   "Largest", "At pin", "Smallest", "At pin", "Range", "Same register"), detail)

    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text[text.index("Largest difference of each class and check:"):]))
    print(f"PASS lane_view_compare: {len(detail)} rows written to {args.output}")


if __name__ == "__main__":
    main()
