#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# root_gate_sim.py
# Lane root gate activity on RTL or final netlists
# ---------------------------------------------------------------------------

# Usage:
#   root_gate_sim.py rtl --work DIR
#   root_gate_sim.py netlist --work DIR TOP_NETLIST LANE_NETLIST

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "tests/root_gates/gahnite_rrc_gate_tb.sv"
BENCH = ROOT / "tb/gahnite_rrc_tb.sv"
ICG_MODEL = ROOT / "tests/cases/asap7_icg_model.sv"
MACRO_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
DESIGN = ROOT / "design.json"

# Top testbench runs with one long dwell, a long idle span, dwells back to
# back and with short gaps, and rst_core_n in a dwell
RUNS = ("workload", "idle", "hops", "descriptors", "reset_core +seed=1")
SHIFT_CYCLES = 2200
LANES = 8
BUILD_MINUTES = 60
RUN_MINUTES = 60

FUNCTION_LINE = re.compile(r"^GATE function (u_lane_\d) run=(\d+) stop=(\d+) missed=(\d+) extra=(\d+) "
                           r"first_missed=(-?\d+) first_extra=(-?\d+)$", re.MULTILINE)
SHIFT_LINE = re.compile(r"^GATE shift (u_lane_\d) cycles=(\d+) good=(\d+) bad=(\d+) first_bad=(-?\d+)$",
                        re.MULTILINE)


def fail(message):
    print(f"FAIL root_gates: {message}")
    sys.exit(1)


def run(command, log, minutes, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, text=True, capture_output=True, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {minutes} minutes")
    Path(log).write_text(result.stdout + result.stderr)
    return result


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Kit cells are modelled from their typical Liberty functions, read in place.
# Yosys leaves the clock gates out, which have a model of their own.
def cell_models(work):
    target = work / "asap7_cell_models.v"
    if target.exists():
        return target
    listing = subprocess.run(
        ["tclsh"], input="source flow/common.tcl\nputs [kit_libs TT {RVT LVT SLVT}]\n",
        text=True, capture_output=True, cwd=ROOT,
        env={**os.environ, "LEVEL": "top", "BUILD_DIR": str(work)})
    libraries = listing.stdout.split()
    if listing.returncode or not libraries:
        fail(f"cannot list the kit's Liberty files: {listing.stderr.strip()}")
    missing = [library for library in libraries if not Path(library).is_file()]
    if missing:
        fail(f"missing Liberty file {missing[0]}")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}; " for library in libraries)
    partial = target.with_suffix(".partial")
    result = run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {partial}"],
                 work / "cell_models.log", 10)
    if result.returncode:
        fail(f"yosys could not model the kit's cells, see {work / 'cell_models.log'}")
    partial.rename(target)
    return target


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def build(work, design_files):
    for path in [WRAPPER, BENCH, ICG_MODEL, *MACRO_MODELS, *design_files]:
        if not path.is_file():
            fail(f"{path} is missing")
    models = cell_models(work)
    sources = [WRAPPER, BENCH, models, ICG_MODEL, *MACRO_MODELS, *design_files]
    result = run(["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
                  "--top-module", "gahnite_rrc_gate_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", str(work / "obj")]
                 + [str(path) for path in sources],
                 work / "verilator.log", BUILD_MINUTES)
    if result.returncode:
        fail(f"verilator failed, see {work / 'verilator.log'}")
    return work / "obj/Vgahnite_rrc_gate_tb"


def simulate(binary, work, plusargs, name):
    log = work / f"{name}.log"
    result = run([str(binary)] + [f"+{word}" for word in plusargs.split()], log, RUN_MINUTES)
    if result.returncode:
        fail(f"the {name} run ended with status {result.returncode}, see {log}")
    return log.read_text()


def check(level, binary, work):
    totals = {f"u_lane_{k}": {"run": 0, "stop": 0, "missed": 0, "extra": 0, "first_missed": None,
                              "first_extra": None, "shift_cycles": 0, "shift_bad": 0, "first_shift": None}
              for k in range(LANES)}

    # Functional runs of the top testbench
    for plusargs in RUNS:
        name = plusargs.split()[0]
        text = simulate(binary, work, f"test={plusargs.replace(' +', ' ')}", name)
        if not re.search(r"^BENCH PASS$", text, re.MULTILINE) or "BENCH FAIL" in text:
            fail(f"the top testbench did not pass its {name} run, see {work / (name + '.log')}")
        lines = FUNCTION_LINE.findall(text)
        if len(lines) != LANES:
            fail(f"the {name} run reported {len(lines)} of {LANES} lanes, see {work / (name + '.log')}")
        for lane, run_edges, stop_edges, missed, extra, first_missed, first_extra in lines:
            total = totals[lane]
            total["run"] += int(run_edges)
            total["stop"] += int(stop_edges)
            total["missed"] += int(missed)
            total["extra"] += int(extra)
            if int(missed) and total["first_missed"] is None:
                total["first_missed"] = f"cycle {first_missed} of run {name}"
            if int(extra) and total["first_extra"] is None:
                total["first_extra"] = f"cycle {first_extra} of run {name}"
        print(f"{name}: BENCH PASS, {sum(int(line[1]) for line in lines)} running and "
              f"{sum(int(line[2]) for line in lines)} stopped lane edges judged")

    # Scan shift
    text = simulate(binary, work, "test=idle shift", "shift")
    lines = SHIFT_LINE.findall(text)
    if len(lines) != LANES:
        fail(f"the shift run reported {len(lines)} of {LANES} lanes, see {work / 'shift.log'}")
    for lane, cycles, _, bad, first_bad in lines:
        total = totals[lane]
        total["shift_cycles"] = int(cycles)
        total["shift_bad"] = int(bad)
        if int(bad):
            total["first_shift"] = f"shift cycle {first_bad}"
    print(f"shift: {SHIFT_CYCLES} scan_clk cycles with scan_en and test_mode at 1, after both resets")

    # Verdict
    failures = []
    for lane, total in totals.items():
        if total["extra"]:
            failures.append(f"{lane} clock ran at {total['extra']} of {total['stop']} idle edges, "
                            f"first at {total['first_extra']}")
        if total["missed"]:
            failures.append(f"{lane} clock stopped at {total['missed']} of {total['run']} edges of a dwell "
                            f"or of rst_core_n, first at {total['first_missed']}")
        if total["shift_bad"]:
            failures.append(f"{lane} clock missed {total['shift_bad']} of {total['shift_cycles']} scan shift "
                            f"edges, first at {total['first_shift']}")
        if total["run"] == 0 or total["stop"] == 0:
            failures.append(f"{lane}: no edge was judged running or stopped")
        if total["shift_cycles"] != SHIFT_CYCLES:
            failures.append(f"{lane}: {total['shift_cycles']} of {SHIFT_CYCLES} shift cycles ran")
    if failures:
        for failure in failures:
            print(f"    {failure}")
        print(f"FAIL root_gates: {len(failures)} faults in {LANES} lanes of gahnite_rrc ({level})")
        sys.exit(1)
    lane = totals["u_lane_0"]
    print(f"PASS root_gates: {LANES} lanes of gahnite_rrc ({level}), each running at {lane['run']} edges, "
          f"stopped at {lane['stop']} idle edges and clocked at {SHIFT_CYCLES} shift edges")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    levels = parser.add_subparsers(dest="level", required=True)
    level = levels.add_parser("rtl")
    level.add_argument("--work", required=True)
    level = levels.add_parser("netlist")
    level.add_argument("--work", required=True)
    level.add_argument("top_netlist")
    level.add_argument("lane_netlist")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.level == "rtl":
        design_files = [ROOT / name for name in json.loads(DESIGN.read_text())["files"]]
    else:
        design_files = [Path(args.top_netlist).resolve(), Path(args.lane_netlist).resolve()]
    binary = build(work, design_files)
    check(args.level, binary, work)


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.SubprocessError, ValueError) as error:
        fail(f"cannot run: {error}")
