#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# skew_schedule.py
# Intended against measured clock offsets, SS and FF
# ---------------------------------------------------------------------------

import argparse
import statistics
import sys

TOLERANCE_PS = 15.0
REFERENCE_GROUPS = ("ordinary", "window")
SHIFT_REGISTER = "u_phase_acc.shift_q"
GROUP_ORDER = ("coef_banks", "beam_table", "accumulator", "window", "sample_out", "fifo_read", "lanes", "ordinary")

# Criterion of each group and its reason. clock_report.py leaves the early
# groups out of its skew, so this table alone bounds each of their pins.
# The spread of a group at offset 0 on many leaves is skew outside the
# schedule, which clock_report.py holds to 100 ps, so only its mean is held
# here.
EVERY_PIN = "every pin"
MEAN = "mean"
CRITERIA = {
    "coef_banks":  (EVERY_PIN, "each bank's own branch pays for its coefficient path, and clock_report.py leaves it out of the skew"),
    "beam_table":  (EVERY_PIN, "one macro on its own branch, clocked early like the banks and left out of the skew"),
    "accumulator": (EVERY_PIN, "every register launches the adds into the shift register early and is left out of the skew"),
    "window":      (MEAN,      "stays on the tree without a branch, so its spread is skew, which clock_report.py holds to 100 ps"),
    "sample_out":  (MEAN,      "one branch over many leaves, so its spread is skew, which clock_report.py holds to 100 ps"),
    "fifo_read":   (EVERY_PIN, "two macro pins on their own branch, judged like the other macros"),
    "lanes":       (EVERY_PIN, "each lane is a trunk tap behind its own root gate, counted with the lane's own delay"),
    "ordinary":    (MEAN,      "the reference group on the tree, so its spread is skew, which clock_report.py holds to 100 ps"),
}


def read_arrivals(paths):
    rows = []
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    sys.exit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
                group, pin, corner, offset, arrival, internal = fields
                try:
                    rows.append((group, pin, corner, float(offset), float(arrival) + float(internal)))
                except ValueError:
                    sys.exit(f"{path}:{number}: unreadable number")
    return rows


def print_table(header, table):
    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


# Indented lines of aligned words, the last one free
def print_columns(lines):
    widths = [max(len(line[i]) for line in lines) for i in range(len(lines[0]) - 1)]
    for line in lines:
        print(("  " + " ".join(text.ljust(width) for text, width in zip(line, widths)) + " " + line[-1]).rstrip())


def pin_name(pin):
    return pin.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="arrival tables, one per corner")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()

    corners = args.corners.split(",")
    rows = read_arrivals(args.arrivals)

    # Offsets from the mean of the ordinary registers, at each corner
    offsets = {}
    pins = {}
    intended = {}
    for corner in corners:
        reference = [arrival for group, _, row_corner, _, arrival in rows
                     if row_corner == corner and group in REFERENCE_GROUPS]
        if not reference:
            sys.exit(f"no ordinary registers at {corner}")
        mean = statistics.fmean(reference)
        print(f"{corner}: mean arrival at {len(reference)} ordinary registers {mean:.1f} ps")
        for group, pin, row_corner, offset, arrival in rows:
            if row_corner != corner:
                continue
            offsets.setdefault(group, {}).setdefault(corner, []).append(arrival - mean)
            pins.setdefault(group, {}).setdefault(corner, []).append(pin_name(pin))
            intended[group] = offset

    missing = [group for group in GROUP_ORDER if group not in offsets]
    if missing:
        sys.exit(f"no arrivals for {', '.join(missing)}")

    # Schedule table
    header = ("Group", "Pins", "Intended (ps)", "SS mean (ps)", "SS range (ps)", "FF mean (ps)", "Judged by", "Verdict")
    table = []
    notes = []
    failures = 0
    for group in GROUP_ORDER:
        measured = offsets[group]
        for corner in corners:
            if corner not in measured:
                sys.exit(f"no arrivals for {group} at {corner}")
        slow = measured[corners[0]]
        slow_pins = pins[group][corners[0]]
        fast = measured[corners[1]] if len(corners) > 1 else []
        target = intended[group]
        criterion, reason = CRITERIA[group]

        if criterion == MEAN:
            deviation = abs(statistics.fmean(slow) - target)
        else:
            deviation = max(abs(value - target) for value in slow)
        verdict = "pass" if deviation <= TOLERANCE_PS else f"FAIL by {deviation - TOLERANCE_PS:.1f} ps"
        if deviation > TOLERANCE_PS:
            failures += 1
        table.append((
            group,
            str(len(slow)),
            f"{target:+.0f}",
            f"{statistics.fmean(slow):+.1f}",
            f"{min(slow):+.1f} to {max(slow):+.1f}",
            f"{statistics.fmean(fast):+.1f}" if fast else "-",
            criterion,
            verdict,
        ))

        # A mean hides its spread, so its extremes are named
        notes.append((group, criterion, "", reason))
        if criterion == MEAN:
            earliest = min(range(len(slow)), key=lambda index: slow[index])
            latest = max(range(len(slow)), key=lambda index: slow[index])
            notes.append(("", "earliest", f"{slow[earliest]:+.1f}", slow_pins[earliest]))
            notes.append(("", "latest", f"{slow[latest]:+.1f}", slow_pins[latest]))
        else:
            farthest = max(range(len(slow)), key=lambda index: abs(slow[index] - target))
            notes.append(("", "farthest", f"{slow[farthest]:+.1f}", slow_pins[farthest]))

    print_table(header, table)

    # Criteria and spread
    print()
    print(f"Criterion of each group at {corners[0]}, with its extreme pins (ps from the reference mean)")
    print_columns(notes)

    # Select path, from the accumulator to the shift register that selects
    # the window and gearbox shift one cycle later
    launch = offsets["accumulator"][corners[0]]
    launch_pins = pins["accumulator"][corners[0]]
    capture = []
    capture_pins = []
    for offset, pin in zip(offsets["ordinary"][corners[0]], pins["ordinary"][corners[0]]):
        if pin.startswith(SHIFT_REGISTER):
            capture.append(offset)
            capture_pins.append(pin)
    if not capture:
        print(f"FAIL: no pin of {SHIFT_REGISTER} among the ordinary registers at {corners[0]}")
        return 1
    planned = intended["ordinary"] - intended["accumulator"]
    launch_mean = statistics.fmean(launch)
    latest = max(range(len(launch)), key=lambda index: launch[index])
    earliest = min(range(len(capture)), key=lambda index: capture[index])

    def against_plan(separation):
        difference = separation - planned
        side = "short of" if difference < 0 else "over"
        return f"{separation:.1f} ps, {abs(difference):.1f} ps {side} the scheduled {planned:.0f} ps"

    print()
    print(f"Select path at {corners[0]}, accumulator to shift register (ps from the reference mean)")
    print_columns((
        ("accumulator", "mean", f"{launch_mean:+.1f}", ""),
        ("", "latest", f"{launch[latest]:+.1f}", launch_pins[latest]),
        ("shift", "mean", f"{statistics.fmean(capture):+.1f}", ""),
        ("", "earliest", f"{capture[earliest]:+.1f}", capture_pins[earliest]),
    ))
    print(f"  earliest shift register after the accumulator mean:   {against_plan(capture[earliest] - launch_mean)}")
    print(f"  earliest shift register after the latest accumulator: {against_plan(capture[earliest] - launch[latest])}")

    # The schedule holds each group to its offset and sets no limit on this
    # separation. The select path's own slack is sign-off's setup check.
    print("  The separation is a figure only, since sign-off times the select path's setup.")

    print()
    if failures:
        print(f"FAIL: {failures} group(s) more than {TOLERANCE_PS:.0f} ps from their offset at {corners[0]}")
        return 1
    print(f"PASS: every group within {TOLERANCE_PS:.0f} ps of its offset at {corners[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
