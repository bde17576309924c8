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
MEAN_GROUPS = ("ordinary", "window", "sample_out")
GROUP_ORDER = ("coef_banks", "beam_table", "accumulator", "window", "sample_out", "fifo_read", "lanes", "ordinary")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+", help="arrival tables, one per corner")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()

    corners = args.corners.split(",")
    rows = read_arrivals(args.arrivals)

    # Offsets from the mean of the ordinary registers, at each corner
    offsets = {}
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
            intended[group] = offset

    missing = [group for group in GROUP_ORDER if group not in offsets]
    if missing:
        sys.exit(f"no arrivals for {', '.join(missing)}")

    header = ("Group", "Pins", "Intended (ps)", "SS mean (ps)", "SS range (ps)", "FF mean (ps)", "Verdict")
    table = []
    failures = 0
    for group in GROUP_ORDER:
        measured = offsets[group]
        for corner in corners:
            if corner not in measured:
                sys.exit(f"no arrivals for {group} at {corner}")
        slow = measured[corners[0]]
        fast = measured[corners[1]] if len(corners) > 1 else []
        target = intended[group]

        # Register groups at offset 0 are held by their mean, since their
        # spread is the tree's skew, and the macros, lanes and the
        # accumulator by every pin.
        if group in MEAN_GROUPS:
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
            verdict,
        ))

    widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    if failures:
        print(f"FAIL: {failures} group(s) more than {TOLERANCE_PS:.0f} ps from their offset at {corners[0]}")
        return 1
    print(f"PASS: every group within {TOLERANCE_PS:.0f} ps of its offset at {corners[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
