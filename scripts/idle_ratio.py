#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# idle_ratio.py
# Idle over full-load standard-cell power, measured flat
# ---------------------------------------------------------------------------

# Usage:
#   idle_ratio.py simulate --work DIR TOP_NETLIST LANE_NETLIST
#   idle_ratio.py power --work DIR --workload-vcd VCD --idle-vcd VCD
#                 TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF

import argparse
import contextlib
import os
import re
import signal
import subprocess
import sys
from pathlib import Path
from time import monotonic

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "tests/power/gahnite_rrc_power_tb.sv"
BENCH = ROOT / "tb/gahnite_rrc_tb.sv"
ICG_MODEL = ROOT / "tests/cases/asap7_icg_model.sv"
MACRO_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
POWER_SESSION = ROOT / "scripts/idle_ratio.tcl"

TESTS = ("workload", "idle")
SCOPE = ("gahnite_rrc_power_tb", "bench", "dut")
CLOCK = "clk_core"
PERIOD_NS = 1.0
LIMIT_PCT = 15.0

# On the final netlists of commit e90500a the build took 6.8 minutes on four
# cores beside the top's sign-off and 15.7 minutes on one core, so 30 minutes
# is over four times the first and nearly twice the second.
BUILD_MINUTES = 30

# Each run took at most 18 s there, cutting its dump included.
RUN_MINUTES = 5

# The two power sessions took 3.4 minutes side by side, under a quarter of
# this limit.
POWER_MINUTES = 15


def fail(message):
    print(f"FAIL idle_ratio: {message}")
    sys.exit(1)


# Each command runs in a process group of its own, so that a time-out
# stops the make and the compilers that Verilator starts, and not only
# Verilator itself
def run(command, log, minutes, cwd=ROOT):
    process = subprocess.Popen(command, cwd=cwd, text=True, stdout=subprocess.PIPE,
                               stderr=subprocess.PIPE, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=minutes * 60)
    except BaseException as error:
        with contextlib.suppress(ProcessLookupError):
            os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        if isinstance(error, subprocess.TimeoutExpired):
            fail(f"{Path(command[0]).name} ran past {minutes} minutes")
        raise
    Path(log).write_text(stdout + stderr)
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


# ---------------------------------------------------------------------------
# Gate-level simulation
# ---------------------------------------------------------------------------

# Kit cells are modelled from their typical Liberty functions. Yosys leaves
# the clock gates out, which have a model of their own.
def cell_models(work):
    target = work / "asap7_cell_models.v"
    listing = subprocess.run(
        ["tclsh"], input="source flow/common.tcl\nputs [kit_libs TT $flow_vts]\n",
        text=True, capture_output=True, cwd=ROOT,
        env={**os.environ, "LEVEL": "top", "BUILD_DIR": str(work)})
    libraries = listing.stdout.split()
    if listing.returncode or not libraries:
        fail(f"cannot list the kit's Liberty files: {listing.stderr.strip()}")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}; " for library in libraries)
    partial = target.with_suffix(".partial")
    result = run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {partial}"],
                 work / "cell_models.log", 10)
    if result.returncode:
        fail(f"yosys could not model the kit's cells, see {work / 'cell_models.log'}")
    target.write_text(pins_traced_only(partial.read_text()))
    partial.unlink()
    return target


# Only the ports of a cell model are traced. The power session reads the
# dump by pin, so the models' internal nets were never read, and tracing
# them made the trace code three times as large.
def pins_traced_only(text):
    lines = []
    ports = set()
    tracing = True
    for line in text.splitlines(keepends=True):
        header = re.match(r"module\s+\S+\((.*)\);", line)
        if header:
            ports = {name.strip() for name in header.group(1).split(",")}
        declaration = re.match(r"\s*(?:input|output|inout|wire|reg)\b.*?(\S+);\s*$", line)
        if declaration and (declaration.group(1) in ports) != tracing:
            tracing = not tracing
            lines.append(f"  // verilator tracing_{'on' if tracing else 'off'}\n")
        lines.append(line)
        if line.startswith("endmodule") and not tracing:
            tracing = True
            lines.append("// verilator tracing_on\n")
    return "".join(lines)


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.MULTILINE)}


# Copies the dump up to the end of the window and closes it there, so that
# the activity is averaged over the window alone
def cut_window(source, target, from_ps, to_ps):
    first_time = time = None
    in_header = True
    with open(source) as dump, open(target, "w") as out:
        for line in dump:
            if in_header:
                in_header = not line.startswith("$enddefinitions")
            elif line.startswith("#"):
                if int(line[1:]) > to_ps:
                    break
                time = int(line[1:])
                if first_time is None:
                    first_time = time
            out.write(line)
        if time != to_ps:
            out.write(f"#{to_ps}\n")
    if first_time != from_ps:
        fail(f"{source} starts at {first_time} ps, the window at {from_ps} ps")


def simulate(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.top_netlist).resolve(), Path(args.lane_netlist).resolve()]
    for path in netlists + [WRAPPER, BENCH, ICG_MODEL]:
        if not path.is_file():
            fail(f"{path} is missing")

    models = cell_models(work)
    sources = [str(WRAPPER), str(BENCH), str(models), str(ICG_MODEL)] + \
              [str(path) for path in MACRO_MODELS] + [str(path) for path in netlists]
    # The model's C++ is compiled at -O0. Both runs are a few thousand cycles
    # long, so compiling at -Os cost far more time than it saved in the runs.
    started = monotonic()
    build = run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "gahnite_rrc_power_tb",
                 "--trace", "--trace-underscore", "-MAKEFLAGS", "OPT_FAST=-O0",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", str(work / "obj")] + sources,
                work / "verilator.log", BUILD_MINUTES)
    if build.returncode:
        fail(f"verilator failed, see {work / 'verilator.log'}")
    print(f"verilator: model built in {(monotonic() - started) / 60:.1f} minutes")

    for test in TESTS:
        raw = work / f"{test}.raw.vcd"
        log = work / f"{test}.log"
        started = monotonic()
        result = run([str(work / "obj/Vgahnite_rrc_power_tb"), f"+test={test}", f"+vcd={raw}"],
                     log, RUN_MINUTES)
        text = log.read_text()
        if result.returncode or "BENCH PASS" not in text:
            fail(f"the {test} run on the netlist did not pass, see {log}")
        window = figures(text)
        if "window_from_ns" not in window or "window_to_ns" not in window:
            fail(f"the {test} run printed no window, see {log}")
        from_ps = round(window["window_from_ns"] * 1000)
        to_ps = round(window["window_to_ns"] * 1000)
        cut_window(raw, work / f"{test}.vcd", from_ps, to_ps)
        raw.unlink()
        print(f"{test}: BENCH PASS on the netlist, window {from_ps / 1000:.1f} to {to_ps / 1000:.1f} ns, "
              f"{monotonic() - started:.0f} s")


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The dump must cover a span in which the clock runs at its period and
# something besides the clock changes
def check_activity(path):
    clock_code = None
    scopes = []
    first_time = last_time = None
    changes = clock_edges = 0
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and tuple(scopes) == SCOPE and words[4] == CLOCK:
                clock_code = words[3]
            elif line.startswith("#"):
                last_time = int(line[1:])
                if first_time is None:
                    first_time = last_time
            elif first_time is not None and last_time > first_time and line[0] in "01xzbr":
                code = words[-1] if line[0] in "br" else line[1:].strip()
                if code == clock_code:
                    clock_edges += 1
                else:
                    changes += 1
    if clock_code is None:
        fail(f"{path} holds no {'.'.join(SCOPE)}.{CLOCK}")
    if first_time is None or last_time <= first_time:
        fail(f"{path} covers no time")
    span_ns = (last_time - first_time) / 1000
    expected = 2 * span_ns / PERIOD_NS
    if abs(clock_edges - expected) > 0.01 * expected:
        fail(f"{path}: {CLOCK} changes {clock_edges} times in {span_ns:.1f} ns, "
             f"expected {expected:.0f} at a period of {PERIOD_NS} ns")
    if changes == 0:
        fail(f"{path}: no signal but {CLOCK} changes")
    return span_ns, changes


def power(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    vcds = {"workload": args.workload_vcd, "idle": args.idle_vcd}
    for test in TESTS:
        span_ns, changes = check_activity(vcds[test])
        print(f"{test}: {vcds[test]}, {span_ns:.1f} ns, {changes} value changes")

    # Both sessions run side by side, each on one core. The Liberty copies
    # that they share are renamed into place whole.
    sessions = {}
    for test in TESTS:
        environment = {**os.environ, "POWER_TEST": test, "POWER_VCD": str(Path(vcds[test]).resolve()),
                       "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_TOP_SPEF": args.top_spef,
                       "FLAT_LANE_NETLIST": args.lane_netlist, "FLAT_LANE_SPEF": args.lane_spef,
                       "FLAT_WORK": str(work)}
        sessions[test] = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(POWER_SESSION)],
                                          cwd=ROOT, env=environment, text=True,
                                          stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    deadline = monotonic() + POWER_MINUTES * 60
    outputs = {}
    for test, session in sessions.items():
        try:
            outputs[test] = session.communicate(timeout=max(0.0, deadline - monotonic()))
        except subprocess.TimeoutExpired:
            for other in sessions.values():
                other.kill()
            fail(f"the {test} power session ran past {POWER_MINUTES} minutes")

    results = {}
    estimate = False
    for test, (stdout, stderr) in outputs.items():
        log = work / f"power_{test}.log"
        log.write_text(stdout + stderr)
        lines = [line for line in stdout.splitlines() if line.startswith(("FIGURE", "note:", "FAIL"))]
        print("\n".join(lines))
        estimate |= any(line.startswith("note:") and ("estimated" in line or "understated" in line)
                        for line in lines)
        if sessions[test].returncode or any(line.startswith("FAIL") for line in lines):
            fail(f"the {test} power session failed, see {log}")
        found = figures(stdout)
        if f"{test}_standard_cell_mw" not in found:
            fail(f"the {test} power session gave no standard-cell power, see {log}")
        results[test] = found[f"{test}_standard_cell_mw"]

    if results["workload"] <= 0:
        fail("the workload run has no standard-cell power")
    ratio_pct = 100 * results["idle"] / results["workload"]
    print(f"FIGURE idle_ratio_pct {ratio_pct:.2f}")
    state = "PASS" if ratio_pct <= LIMIT_PCT else "FAIL"
    label = "idle_ratio (estimate)" if estimate else "idle_ratio"
    print(f"{state} {label}: idle {results['idle']:.3f} mW over workload {results['workload']:.3f} mW "
          f"of standard-cell power is {ratio_pct:.2f}%, limit {LIMIT_PCT:.0f}%")
    sys.exit(0 if state == "PASS" else 1)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("simulate")
    step.add_argument("--work", required=True)
    step.add_argument("top_netlist")
    step.add_argument("lane_netlist")
    step.set_defaults(action=simulate)

    step = steps.add_parser("power")
    step.add_argument("--work", required=True)
    step.add_argument("--workload-vcd", required=True)
    step.add_argument("--idle-vcd", required=True)
    step.add_argument("top_netlist")
    step.add_argument("top_spef")
    step.add_argument("lane_netlist")
    step.add_argument("lane_spef")
    step.set_defaults(action=power)

    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.SubprocessError) as error:
        fail(f"cannot run: {error}")
