#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# path_excerpts.py
# Worst setup and hold path of each mode
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

CHECKS = (("setup", "SS"), ("hold", "SS"), ("hold", "FF"))


def worst_path(report):
    paths = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            paths.append([])
        if paths:
            paths[-1].append(line)
    worst = None
    for path in paths:
        slacks = [line.split()[0] for line in path if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))]
        if len(slacks) != 1:
            sys.exit(f"{report}: a path without one slack line")
        slack = float(slacks[0])
        if worst is None or slack < worst[0]:
            worst = (slack, path)
    if worst is None:
        sys.exit(f"{report}: no path with a slack")
    return worst[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="a sign-off run's timing folder")
    parser.add_argument("--run", required=True, help="run name for the header")
    args = parser.parse_args()

    timing = pathlib.Path(args.timing)
    modes = sorted(folder.name for folder in timing.iterdir() if folder.is_dir())
    if not modes:
        sys.exit(f"{timing}: no mode folder")
    print(f"Worst paths of run {args.run}, from the sign-off reports of each mode and corner.")
    print(f"Written by scripts/path_excerpts.py from {timing.name}/MODE/CORNER/*.rpt.")
    for mode in modes:
        for check, corner in CHECKS:
            report = timing / mode / corner / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"{report}: missing")
            print()
            print(f"=== {mode}, {check} at {corner}")
            print("\n".join(worst_path(report)).rstrip())


if __name__ == "__main__":
    main()
