#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# room_sim.py
# Gearbox room check over the top testbench runs
# ---------------------------------------------------------------------------

# Usage: room_sim.py [--source-root DIR] [--work DIR]
#
# The RTL files are those of design.json, read under the source root (the
# checkout by default). Every run of design.json's bench is repeated with the
# room checker beside the testbench.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "tests/room/gahnite_rrc_room_tb.sv"
ICG_MODEL = ROOT / "tests/cases/asap7_icg_model.sv"
MACRO_MODELS = "tb/models/*.sv"

# The RTL instantiates a few kit cells. The sequential file is left out,
# because the project models the clock gates itself.
KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
KIT_LEFT_OUT = "_SEQ_"

# A head drop at a chosen cycle takes a reload of sf_time, which the bench
# lacks. These runs of the descriptors vectors reload it for one cycle, so
# that beam 8's dwell is dropped two cycles later, and end before the
# outputs part from the vectors, so only the room checker judges them. Each
# names the count that must show its drop.
#   1290  after the save, with 22 symbols and a beat of 3 waiting
#   1262  during intake, with 12 symbols behind the active dwell's and a
#         beat of 4 waiting
#   1263  during intake, with 12 symbols behind and a beat of 4 written
DIRECTED = [("+test=descriptors +head_drop=1290", "head_discards"),
            ("+test=descriptors +head_drop=1262", "next_discards"),
            ("+test=descriptors +head_drop=1263", "next_beats")]

BUILD_MINUTES = 20
RUN_MINUTES = 5

SUMMARY = re.compile(r"^ROOM \S+ ((?:\w+=\d+ ?)+)$", re.MULTILINE)


def fail(message):
    print(f"FAIL gearbox_room: {message}")
    sys.exit(1)


def run(command, log, minutes):
    try:
        result = subprocess.run(command, cwd=ROOT, text=True, capture_output=True, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {minutes} minutes")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source-root", default=str(ROOT))
    parser.add_argument("--work", default=str(ROOT / "build/checks/gahnite_rrc/room"))
    args = parser.parse_args()
    source_root = Path(args.source_root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [source_root / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models can't be found")
    kit = [path for path in sorted(Path(flow_home).glob(KIT_MODELS)) if KIT_LEFT_OUT not in path.name]
    macros = sorted(ROOT.glob(MACRO_MODELS))
    sources = [WRAPPER, *bench, ICG_MODEL, *macros, *kit, *rtl]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or not kit or not macros:
        fail(f"missing sources: {', '.join(missing) or 'kit or SRAM models'}")

    # Build
    result = run(["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
                  "--top-module", "gahnite_rrc_room_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", str(work / "obj")]
                 + [str(path) for path in sources],
                 work / "verilator.log", BUILD_MINUTES)
    if result.returncode:
        fail(f"verilator failed, see {work / 'verilator.log'}")
    binary = work / "obj/Vgahnite_rrc_room_tb"

    # The runs of sign-off's bench check and the directed ones, with the
    # first clock's period last
    period = design["clocks"][0]["period_ns"]
    runs = [(plusargs, None) for plusargs in design["bench"]["plusargs"]] + DIRECTED
    failures = []
    totals = {}
    for plusargs, needed in runs:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log = work / f"{name}.log"
        result = run([str(binary), *plusargs.split(), f"+period_ns={period}"], log, RUN_MINUTES)
        text = result.stdout + result.stderr
        summary = SUMMARY.search(text)
        failed = result.returncode or "BENCH FAIL" in text
        if needed is None:
            failed = failed or not re.search(r"^BENCH PASS$", text, re.MULTILINE)
        for line in [line for line in text.splitlines() if "BENCH FAIL" in line][:5]:
            print(f"    {line}")
        if not summary:
            print(f"{name}: no room summary, see {log}")
            failures.append(name)
            continue
        counts = {key: int(value) for key, value in
                  (pair.split("=") for pair in summary.group(1).split())}
        for key, value in counts.items():
            totals[key] = max(totals.get(key, 0), value) if key == "head_most" else totals.get(key, 0) + value
        if needed is not None and counts[needed] == 0:
            print(f"{name}: the head was not dropped as planned ({needed} is 0)")
            failed = True
        if failed:
            failures.append(name)
        print(f"{name}: {'fail' if failed else 'pass'}, {counts['checked']} cycles, "
              f"room compared in {counts['room_checked']} and room_next in {counts['next_checked']}, "
              f"{counts['mismatches']} mismatches, head symbols held in {counts['head_held']} "
              f"(at most {counts['head_most']}), A binding in {counts['narrow']}, "
              f"{counts['taken']} symbols taken, {counts['short_moves']} short moves with head symbols held, "
              f"{counts['same_pair']} beats of the active pair written as the head's, "
              f"{counts['leftover_discards']} leftover discards, {counts['kept_saves']} saves keeping head symbols, "
              f"{counts['head_discards']} head-drop discards ({counts['head_beats']} with a beat waiting), "
              f"{counts['next_discards']} head-drop discards during intake ({counts['next_beats']} with a head beat written)")

    # Verdict
    figures = (f"{len(runs) - len(DIRECTED)} runs and {len(DIRECTED)} directed, {totals.get('checked', 0)} cycles, "
               f"{totals.get('room_checked', 0)} room and {totals.get('next_checked', 0)} room_next comparisons, "
               f"{totals.get('taken', 0)} symbols taken, {totals.get('mismatches', 0)} mismatches, "
               f"{totals.get('same_pair', 0)} beats of the active pair written as the head's, "
               f"{totals.get('leftover_discards', 0)} leftover discards, "
               f"{totals.get('kept_saves', 0)} saves keeping head symbols, "
               f"{totals.get('head_discards', 0)} head-drop discards, "
               f"{totals.get('next_discards', 0)} head-drop discards during intake")
    if failures:
        fail(f"{figures}; runs failed: {', '.join(failures)}")
    print(f"PASS gearbox_room: {figures}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.SubprocessError, ValueError, KeyError) as error:
        fail(f"cannot run: {error}")
