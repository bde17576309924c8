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

# No run of the bench drops a queue head with symbols in the gearbox, which
# takes a reload of sf_time. This run of the descriptors vectors reloads it
# for one cycle while the head holds 16 symbols, and ends before the outputs
# part from the vectors, so only the room checker judges it.
DIRECTED = "+test=descriptors +head_drop=1290"

BUILD_MINUTES = 20
RUN_MINUTES = 5

SUMMARY = re.compile(r"^ROOM (\S+) checked=(\d+) mismatches=(\d+) leftover_discards=(\d+) leftover_beats=(\d+) "
                     r"head_discards=(\d+) head_beats=(\d+)$", re.MULTILINE)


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

    # The runs of sign-off's bench check, with the first clock's period last
    period = design["clocks"][0]["period_ns"]
    failures = []
    totals = [0] * 6
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log = work / f"{name}.log"
        result = run([str(binary), *plusargs.split(), f"+period_ns={period}"], log, RUN_MINUTES)
        text = result.stdout + result.stderr
        summary = SUMMARY.search(text)
        passed = re.search(r"^BENCH PASS$", text, re.MULTILINE) and "BENCH FAIL" not in text
        if result.returncode or not passed or not summary:
            for line in [line for line in text.splitlines() if "BENCH FAIL" in line][:5]:
                print(f"    {line}")
            failures.append(name)
        if not summary:
            print(f"{name}: no room summary, see {log}")
            continue
        counts = [int(value) for value in summary.groups()[1:]]
        totals = [total + count for total, count in zip(totals, counts)]
        checked, mismatches, leftover, leftover_beats, head, head_beats = counts
        print(f"{name}: {'BENCH PASS' if passed else 'BENCH FAIL'}, {checked} cycles, {mismatches} room mismatches, "
              f"{leftover} leftover discards ({leftover_beats} with a beat waiting), "
              f"{head} head-drop discards ({head_beats} with a beat waiting)")

    # Directed head drop
    name = ",".join(word.lstrip("+") for word in DIRECTED.split())
    log = work / f"{name}.log"
    result = run([str(binary), *DIRECTED.split(), f"+period_ns={period}"], log, RUN_MINUTES)
    text = result.stdout + result.stderr
    summary = SUMMARY.search(text)
    if not summary:
        print(f"{name}: no room summary, see {log}")
        failures.append(name)
    else:
        counts = [int(value) for value in summary.groups()[1:]]
        totals = [total + count for total, count in zip(totals, counts)]
        checked, mismatches, _, _, head, head_beats = counts
        for line in [line for line in text.splitlines() if "BENCH FAIL" in line][:5]:
            print(f"    {line}")
        if result.returncode or "BENCH FAIL" in text or head == 0:
            failures.append(name)
        print(f"{name}: {checked} cycles, {mismatches} room mismatches, "
              f"{head} head-drop discards ({head_beats} with a beat waiting)")

    # Verdict
    checked, mismatches, leftover, _, head, _ = totals
    figures = (f"{len(design['bench']['plusargs'])} runs and one directed, {checked} cycles, "
               f"{mismatches} room mismatches, {leftover} leftover discards, {head} head-drop discards")
    if failures:
        fail(f"{figures}; runs failed: {', '.join(failures)}")
    print(f"PASS gearbox_room: {figures}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.SubprocessError, ValueError, KeyError) as error:
        fail(f"cannot run: {error}")
