#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# four_state_sim.py
# Icarus four-state run, control outputs known after reset
# ---------------------------------------------------------------------------

# Usage: four_state_sim.py LEVEL [--source-root DIR] [--work DIR]
#
# LEVEL is top or lane. The RTL files are those of the level's design
# description, read under the source root (the checkout by default).

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "top":  {"design": "design.json", "bench": "tests/four_state/gahnite_rrc_x_tb.sv"},
    "lane": {"design": "designs/rrc_lane.json", "bench": "tests/four_state/rrc_lane_x_tb.sv"},
}

# The wrappers instantiate kit cells, which the kit models at RVT only
KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
MACRO_MODELS = "tb/models/*.sv"

CHECKED = re.compile(r"^CHECKED core_edges=(\d+) sym_edges=(\d+) unknown=(\d+) valid_cycles=(\d+)")


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--source-root", default=str(ROOT))
    parser.add_argument("--work", default=None)
    args = parser.parse_args()
    level = LEVELS[args.level]
    source_root = Path(args.source_root).resolve()
    work = Path(args.work or ROOT / "build/checks" / f"four_state_{args.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    design = json.loads((ROOT / level["design"]).read_text())
    rtl = [source_root / name for name in design["files"]]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models can't be found")
    kit = sorted(Path(flow_home).glob(KIT_MODELS))
    macros = sorted(ROOT.glob(MACRO_MODELS))
    bench = ROOT / level["bench"]
    sources = rtl + macros + kit + [bench]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or not kit or not macros:
        fail(f"missing sources: {', '.join(missing) or 'kit or SRAM models'}")
    top = re.search(r"^module (\w+)", bench.read_text(), re.MULTILINE).group(1)

    # Compile and run. Icarus can't run the RTL's concurrent assertions, so it
    # is told to leave them out; the testbench runs check them.
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(work / "sim.vvp"), "-s", top] + [str(path) for path in sources],
        text=True, capture_output=True)
    (work / "iverilog.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode:
        fail(f"iverilog failed, see {work / 'iverilog.log'}")
    simulation = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], text=True, capture_output=True,
                                cwd=work, timeout=600)
    output = simulation.stdout + simulation.stderr
    (work / "simulation.log").write_text(output)
    if simulation.returncode:
        fail(f"vvp failed, see {work / 'simulation.log'}")

    # Verdict
    for line in output.splitlines():
        if line.startswith("UNKNOWN"):
            print(f"    {line}")
    errors = [line for line in output.splitlines() if re.search(r"\b(ERROR|Error|FATAL|Assertion)\b", line)]
    for line in errors[:10]:
        print(f"    {line}")
    summary = [CHECKED.match(line) for line in output.splitlines() if CHECKED.match(line)]
    if len(summary) != 1:
        fail(f"the bench gave no summary, see {work / 'simulation.log'}")
    core_edges, sym_edges, unknowns, valid_cycles = (int(value) for value in summary[0].groups())
    figures = (f"{core_edges} core edges, {sym_edges} symbol edges, {unknowns} unknown values, "
               f"smp_valid high {valid_cycles} cycles")
    if unknowns or errors or valid_cycles == 0 or core_edges == 0:
        fail(f"{design['top']}: {figures}{', ' + str(len(errors)) + ' errors' if errors else ''}")
    print(f"PASS four_state: {design['top']}: {figures}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.SubprocessError) as error:
        fail(f"cannot run: {error}")
