# ---------------------------------------------------------------------------
# clock_report.py
# Clock insertion delay and skew per domain at SS
# ---------------------------------------------------------------------------

# Run inside OpenROAD's Python, from the checkout:
#   openroad -no_init -no_splash -exit -python scripts/clock_report.py LEVEL DATABASE
#     [--spef FILE] [--offset PATTERN ...] [--block FIGURES ...] [--figures FILE]

# A sink's arrival is taken midway between its early and its late arrival,
# as sign-off reads clock arrivals, so that the SDC's OCV derates, which
# timing already applies, are not counted as skew. Taking the latest late
# arrival less the earliest early one (run T9) added about 10% of the
# insertion delay to every domain's skew. Registers that the skew schedule
# clocks early on purpose (--offset) are left out of the skew but not out of
# the insertion delay. A hardened block's registers are counted behind its
# clock pin, from the arrivals that the block's own run wrote.

import argparse
import fnmatch
import sys
from pathlib import Path

import openroad

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
CORNER = "SS"
DESIGNS = {"lane": "rrc_lane", "top": "gahnite_rrc"}

# Once the tree is built no net drives more register clock pins than this
BUILT_TREE_FANOUT = 64

# One line per clock pin of a register, macro or block: clock, its source,
# pin, cell, net, and early and late rising arrival
SINKS_TCL = r"""
  set lines {}
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      lappend lines [join [list [get_name $clock] $source [get_full_name $pin] \
        [get_property $cell ref_name] [get_full_name [get_nets -of_objects $pin]] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
  }
  join $lines \n
"""


def fail(message):
    print(f"FAIL clock: {message}")
    sys.exit(1)


class Session:
    """OpenROAD at one corner, with the flow's platform and constraints"""

    def __init__(self, level, database, spef):
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.run(f"set ::env(LEVEL) {level}; set ::env(BUILD_DIR) {{{Path(database).parent}}}")
        self.run("source flow/common.tcl")
        self.run(f"read_platform {CORNER}")
        if level == "top":
            self.run(f"source flow/top/macros.tcl; read_macro_views {CORNER} 0")
        self.design.readDb(database)
        self.name = self.design.getBlock().getName()
        if self.name != DESIGNS[level]:
            fail(f"{database} holds {self.name}, not the {level} level's {DESIGNS[level]}")
        self.run("set_layer_parasitics")
        if spef:
            self.run(f"read_spef {{{spef}}}")
        else:
            self.run("estimate_parasitics -placement")
        self.run("set ::clock_tree_built 1")
        self.run("read_constraints [design_entry {flow sdc}]")

    # OpenROAD reports a Tcl error and carries on, so each command is caught
    def run(self, command):
        tcl = self.design.evalTclString
        if tcl(f"catch {{{command}}} ::check_result") != "0":
            fail(f"'{' '.join(command.split())[:60]}' failed: {tcl('set ::check_result')}")
        return tcl("set ::check_result")


def read_block_figures(paths):
    blocks = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path}: cannot read '{line}'")
            blocks[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    return blocks


# Sinks of each clock as (name, early, late, instance)
def clock_sinks(session, blocks):
    domains, fanout = {}, {}
    for line in session.run(SINKS_TCL).splitlines():
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"cannot read the sink '{line}'")
        clock, source, pin, cell, net, early, late = fields
        try:
            early, late = float(early), float(late)
        except ValueError:
            fail(f"{pin} has no arrival ({early}, {late})")

        # Clock gates are part of the tree, not its sinks
        if cell.startswith("ICG"):
            continue
        instance, port = pin.rsplit("/", 1)
        fanout[net] = fanout.get(net, 0) + 1
        sinks = domains.setdefault((clock, source), [])
        arrival = (early + late) / 2
        if cell in DESIGNS.values():
            if (cell, port) not in blocks:
                fail(f"{pin} is the clock of block {cell}, and no figures were given for it (--block)")
            low, high = blocks[(cell, port)]
            sinks.append((f"{instance} registers", arrival + low, arrival + high, instance))
        else:
            sinks.append((pin, arrival, arrival, instance))

    if not domains:
        fail(f"{session.name} has no clocked register")
    crowded = max(fanout, key=fanout.get)
    if fanout[crowded] > BUILT_TREE_FANOUT:
        fail(f"no clock tree: net {crowded} drives {fanout[crowded]} register clock pins")
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("database")
    parser.add_argument("--spef")
    parser.add_argument("--offset", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--figures")
    args = parser.parse_args()
    for path in [args.database, args.spef, *args.block]:
        if path and not Path(path).is_file():
            fail(f"{path} is missing")

    session = Session(args.level, args.database, args.spef)
    domains = clock_sinks(session, read_block_figures(args.block))

    # Insertion delay over every sink
    failed = 0
    latest = max((sink for sinks in domains.values() for sink in sinks), key=lambda sink: sink[2])
    state = "PASS" if latest[2] <= INSERTION_LIMIT_PS else "FAIL"
    failed += state == "FAIL"
    print(f"{state} insertion_delay: {latest[2]:.1f} ps at {latest[0]}, limit {INSERTION_LIMIT_PS:.0f} ps")

    # Skew per clock
    figures = []
    for (clock, source), sinks in sorted(domains.items()):
        figures.append(f"{session.name} {source} {min(sink[1] for sink in sinks):.1f} "
                       f"{max(sink[2] for sink in sinks):.1f}")
        counted = [sink for sink in sinks
                   if not any(fnmatch.fnmatchcase(sink[3], pattern) for pattern in args.offset)]
        if not counted:
            print(f"NOTE skew {clock}: every one of its {len(sinks)} sinks is offset on purpose")
            continue
        first = min(counted, key=lambda sink: sink[1])
        last = max(counted, key=lambda sink: sink[2])
        skew = last[2] - first[1]
        state = "PASS" if skew <= SKEW_LIMIT_PS else "FAIL"
        failed += state == "FAIL"
        print(f"{state} skew {clock}: {skew:.1f} ps, {first[1]:.1f} ps at {first[0]} to {last[2]:.1f} ps "
              f"at {last[0]} ({len(counted)} sinks, {len(sinks) - len(counted)} offset), "
              f"limit {SKEW_LIMIT_PS:.0f} ps")

    if args.figures:
        Path(args.figures).write_text("\n".join(figures) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"cannot run: {error}")
