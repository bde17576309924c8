#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift simulation through every chain of a netlist
# ---------------------------------------------------------------------------

# Usage: scan_shift_sim.py [--work DIR] [--seed N] NETLIST [SUBMODULE_NETLIST ...]
#
# The first netlist holds the design under test. Further netlists supply the
# hardened blocks that it instantiates (the lane netlist for the top).

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tests/cases/asap7_icg_model.sv"
MACRO_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))

# Chains that the specification gives each level. At the top, chain k below
# 16 runs through lane k / 2 and the others through the top's own flops.
EXPECTED_CHAINS = {"rrc_lane": 2, "gahnite_rrc": 20}
LANE_OF_CHAIN = {"gahnite_rrc": lambda k: f"u_lane_{k // 2}" if k < 16 else None}

# Shift mode: every input not listed here is held at 0
SHIFT_CLOCKS = ("scan_clk", "clk_lane")
SHIFT_HOLD = {"scan_en": 1, "test_mode": 1, "rst_core_n": 1, "rst_sym_n": 1, "lane_rst_n": 1}

SCAN_FLOP = re.compile(r"^SDFH")
CHAIN_BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
CHAIN_INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<const>[0-9]+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>[0-9]+)
  | (?P<punct>[()\[\]{}.,;:=])
  )""", re.VERBOSE)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # names in header order
        self.direction = {}        # port name -> input, output, inout
        self.ranges = {}           # bus name -> (msb, lsb)
        self.instances = {}        # instance name -> (cell, {pin bit: net bit})
        self.aliases = []          # (net bit, net bit) from assign

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise NetlistError(f"{self.path}: expected {value or kind} near token {self.index}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value:
            self.index += 1
            return True
        return False

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = Module(self.take(kind="name"))
            if self.accept("("):
                while not self.accept(")"):
                    module.ports.append(self.take(kind="name"))
                    self.accept(",")
            self.take(";")
            while not self.accept("endmodule"):
                self.statement(module)
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def statement(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.index += 1
            bus = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.take(kind="name")
                if bus:
                    module.ranges[name] = bus
                if keyword != "wire":
                    module.direction[name] = keyword
                if not self.accept(","):
                    break
            self.take(";")
        elif keyword == "assign":
            self.index += 1
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases.extend(zip(left, right))
        elif self.peek()[0] == "name":
            cell = self.take(kind="name")
            instance = self.take(kind="name")
            self.take("(")
            pins = {}
            while not self.accept(")"):
                self.take(".")
                pin = self.take(kind="name")
                self.take("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                self.accept(",")
            self.take(";")
            module.instances[instance] = (cell, pins)
        else:
            raise NetlistError(f"{self.path}: unexpected '{keyword}' in module {module.name}")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.index += 1
            bits = []
            while not self.accept("}"):
                bits.extend(self.expression(module))
                self.accept(",")
            return bits
        if kind == "const":
            self.index += 1
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits.lstrip("sS")[0].lower()]
            number = int(digits.lstrip("sS")[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size)))]
        if kind == "number":
            self.index += 1
            return [f"1'b{int(value) & 1}"]
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.index += 1
            msb = int(self.take(kind="number"))
            lsb = msb
            if self.accept(":"):
                lsb = int(self.take(kind="number"))
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


# Only the ports of an SRAM's simulation model are needed, from its header
def read_model_ports(path):
    text = Path(path).read_text()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        raise NetlistError(f"{path}: no module header")
    module = Module(header.group(1))
    for direction, msb, lsb, name in re.findall(
            r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(2)):
        module.ports.append(name)
        module.direction[name] = direction
        if msb:
            module.ranges[name] = (int(msb), int(lsb))
    if not module.ports:
        raise NetlistError(f"{path}: no ports read")
    return {module.name: module}


# Only the pin directions of the kit's cells are needed, from Yosys's models
def read_cell_ports(path):
    modules = {}
    for name, body in re.findall(r"^module (\S+)\(.*?\);(.*?)^endmodule", Path(path).read_text(),
                                 re.MULTILINE | re.DOTALL):
        module = Module(name)
        for direction, pin in re.findall(r"^\s*(input|output|inout) (\w+);", body, re.MULTILINE):
            module.ports.append(pin)
            module.direction[pin] = direction
        modules[name] = module
    if not modules:
        raise NetlistError(f"{path}: no cell read")
    return modules


# The clock gate model defines every gate through one macro
def read_icg_ports(path):
    modules = {}
    for name in re.findall(r"^`ASAP7_ICG\((\w+)\)", Path(path).read_text(), re.MULTILINE):
        module = Module(name)
        module.ports = ["CLK", "ENA", "SE", "GCLK"]
        module.direction = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        modules[name] = module
    if not modules:
        raise NetlistError(f"{path}: no clock gate read")
    return modules


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Connectivity:
    """Loads of every net bit of one module, with assigns merged"""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.pins = {}
        self.scan_outputs = {}
        for port in module.ports:
            if module.direction[port] == "output" and port == "scan_out":
                for bit in module.bits(port):
                    self.scan_outputs.setdefault(self.find(bit), []).append(bit)
        for instance, (cell, pins) in module.instances.items():
            definition = modules.get(cell)
            if definition is None:
                raise NetlistError(f"no model of cell {cell} ({module.name}/{instance})")
            port_bits = self.port_bits(definition, pins, instance)
            for pin_bit, net in port_bits.items():
                net = self.find(net)
                self.pins[(instance, pin_bit)] = net
                port = pin_bit.split("[")[0]
                if definition.direction.get(port) != "output":
                    self.loads.setdefault(net, []).append((instance, pin_bit))

    def port_bits(self, definition, pins, instance):
        result = {}
        for pin, nets in pins.items():
            if pin not in definition.direction:
                raise NetlistError(f"{instance}: {definition.name} has no pin {pin}")
            names = definition.bits(pin)
            if nets and len(nets) != len(names):
                raise NetlistError(f"{instance}.{pin}: {len(nets)} bits on a {len(names)}-bit pin")
            result.update(zip(names, nets))
        return result

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def port_net(self, port_bit):
        return self.find(port_bit)


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, cell_names):
        self.modules = modules
        self.cell_names = cell_names
        self.connectivity = {}
        self.block_chains = {}
        self.claimed = {}

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    # Scan inputs, hardened block inputs and output ports reached from a net
    # through buffers and inverters that repair may have put in the path
    def targets(self, module, net):
        connection = self.connect(module.name)
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in connection.scan_outputs.get(net, []):
                found.append(("port", bit, inversions))
            for instance, pin in connection.loads.get(net, []):
                cell = module.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif cell in self.modules and cell not in self.cell_names and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inversions))
                elif pin == "A" and (CHAIN_BUFFER.match(cell) or CHAIN_INVERTER.match(cell)):
                    output = connection.pins.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inversions + bool(CHAIN_INVERTER.match(cell))))
        return found

    # Follows one chain from a scan input port to the scan output that it
    # reaches. Returns flops, inversions, the output bit and the blocks passed.
    def chain(self, module_name, start_bit):
        module = self.modules[module_name]
        connection = self.connect(module_name)
        net = connection.port_net(start_bit)
        flops, inversions, blocks = 0, 0, []
        while True:
            targets = self.targets(module, net)
            if len(targets) != 1:
                listed = ", ".join(f"{kind} {item}" for kind, item, _ in targets) or "nothing"
                raise NetlistError(f"{module_name}: after {flops} flops from {start_bit}, "
                                   f"net {net} reaches {listed}")
            kind, item, extra = targets[0]
            inversions += extra
            if kind == "port":
                return flops, inversions, item, blocks
            if kind == "flop":
                key = (module_name, item)
                if key in self.claimed:
                    raise NetlistError(f"{module_name}: {item} is reached from {start_bit} "
                                       f"and from {self.claimed[key]}")
                self.claimed[key] = start_bit
                flops += 1
                inversions += 1
                net = connection.pins.get((item, "QN"))
                if net is None:
                    raise NetlistError(f"{module_name}: {item} drives nothing from QN")
                continue
            instance, pin = item
            block = module.instances[instance][0]
            if (block, pin) not in self.block_chains:
                self.block_chains[(block, pin)] = self.chain(block, pin)
            inner_flops, inner_inversions, inner_end, _ = self.block_chains[(block, pin)]
            flops += inner_flops
            inversions += inner_inversions
            blocks.append(instance)
            net = connection.pins.get((instance, inner_end))
            if net is None:
                raise NetlistError(f"{module_name}: {instance}.{inner_end} is not connected")


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Kit cells are modelled from their Liberty functions. The file list is the
# flow's own, at the typical corner.
def cell_models(work):
    target = work.parent / "asap7_cell_models.v"
    if target.exists():
        return target
    listing = subprocess.run(
        ["tclsh"], input="source flow/common.tcl\nputs [kit_libs TT {RVT LVT SLVT}]\n",
        text=True, capture_output=True, cwd=ROOT,
        env={**os.environ, "LEVEL": "lane", "BUILD_DIR": str(work)})
    libraries = listing.stdout.split()
    if listing.returncode or not libraries:
        fail(f"cannot list the kit's Liberty files: {listing.stderr.strip()}")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}; " for library in libraries)
    partial = target.with_suffix(".partial")
    run = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {partial}"],
                         text=True, capture_output=True)
    if run.returncode:
        fail(f"yosys could not model the kit's cells: {run.stderr.strip()[-500:]}")
    partial.rename(target)
    return target


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

def write_testbench(path, top, chains, cycles):
    clock = next((port for port in SHIFT_CLOCKS if port in top.direction), None)
    if clock is None:
        fail(f"{top.name} has none of the shift clocks {', '.join(SHIFT_CLOCKS)}")
    connections = []
    for port in top.ports:
        width = len(top.bits(port))
        if port == clock:
            connections.append(f".{port}(clock)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif top.direction[port] == "input":
            connections.append(f".{port}({width}'d{SHIFT_HOLD.get(port, 0)})")
        else:
            connections.append(f".{port}()")
    port_list = ",\n    ".join(connections)
    path.write_text(f"""\
module scan_shift_tb;

  logic              clock = 1'b0;
  logic [{chains - 1}:0]       scan_in;
  wire  [{chains - 1}:0]       scan_out;
  logic [{chains - 1}:0]       pattern [{cycles}];
  integer            file;

  {top.name} dut (
    {port_list}
  );

  initial begin
    $readmemh("pattern.hex", pattern);
    file = $fopen("scan_out.hex", "w");
    for (int t = 0; t < {cycles}; t++) begin
      scan_in = pattern[t];
      #5 clock = 1'b1;
      #4 $fwrite(file, "%h\\n", scan_out);
      #1 clock = 1'b0;
    end
    $fclose(file);
    $finish;
  end

endmodule
""")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--work", default=None)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlists:
        if not Path(path).is_file():
            fail(f"netlist {path} is missing")
    first = read_modules(args.netlists[:1])
    design = {**read_modules(args.netlists[1:]), **first}
    instantiated = {cell for module in design.values() for cell, _ in module.instances.values()}
    tops = [name for name in first if name not in instantiated]
    if len(tops) != 1:
        fail(f"{args.netlists[0]} has {len(tops)} top modules ({', '.join(tops)})")
    top_name = tops[0]
    if top_name not in EXPECTED_CHAINS:
        fail(f"no chain count is known for {top_name}")

    work = Path(args.work or ROOT / "build/checks" / f"scan_{top_name}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = cell_models(work)
    library = read_cell_ports(models)
    library.update(read_icg_ports(ICG_MODEL))
    for path in MACRO_MODELS:
        library.update(read_model_ports(path))
    tracer = Tracer({**library, **design}, set(library))
    top = design[top_name]

    # Chains from the netlist
    expected = EXPECTED_CHAINS[top_name]
    widths = {port: len(top.bits(port)) for port in ("scan_in", "scan_out") if port in top.direction}
    if widths.get("scan_in") != expected or widths.get("scan_out") != expected:
        fail(f"{top_name} has scan_in and scan_out of {widths}, expected {expected} chains")
    chains, failures = [], []
    for k in range(expected):
        try:
            flops, inversions, end, blocks = tracer.chain(top_name, f"scan_in[{k}]")
        except NetlistError as error:
            failures.append(f"chain {k}: {error}")
            chains.append(None)
            continue
        if end != f"scan_out[{k}]":
            failures.append(f"chain {k}: ends at {end}")
        lane = LANE_OF_CHAIN.get(top_name, lambda _: None)(k)
        if blocks != ([lane] if lane else []):
            failures.append(f"chain {k}: passes {blocks or 'no block'}, expected {lane or 'no block'}")
        if flops == 0:
            failures.append(f"chain {k}: holds no flop")
        chains.append((flops, inversions % 2))
        print(f"chain {k:2d}: {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}"
              f"{', through ' + ' '.join(blocks) if blocks else ''}")

    # Every scan flop of the design must lie on a chain
    blocks = {cell for cell, _ in top.instances.values() if cell in design}
    unchained = [(name, instance) for name in [top_name, *blocks]
                 for instance, (cell, _) in design[name].instances.items()
                 if SCAN_FLOP.match(cell) and (name, instance) not in tracer.claimed]
    if unchained:
        failures.append(f"{len(unchained)} scan flops lie on no chain, first {unchained[0][0]}/{unchained[0][1]}")

    # Shift simulation
    traced = [chain for chain in chains if chain]
    if not traced:
        fail("no chain could be traced; " + "; ".join(failures))
    longest = max(flops for flops, _ in traced)
    cycles = 2 * longest + 32
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(expected) for _ in range(cycles)]
    digits = (expected + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in pattern))
    write_testbench(work / "scan_shift_tb.sv", top, expected, cycles)

    sources = [str(work / "scan_shift_tb.sv"), str(models), str(ICG_MODEL)] + \
              [str(path) for path in MACRO_MODELS] + [str(Path(path).resolve()) for path in args.netlists]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--Mdir", str(work / "obj")] + sources,
        text=True, capture_output=True, cwd=work)
    (work / "verilator.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        fail(f"verilator failed, see {work / 'verilator.log'}")
    simulation = subprocess.run([str(work / "obj/Vscan_shift_tb")], text=True, capture_output=True,
                                cwd=work, timeout=1800)
    (work / "simulation.log").write_text(simulation.stdout + simulation.stderr)
    if simulation.returncode:
        fail(f"simulation failed, see {work / 'simulation.log'}")
    lines = (work / "scan_out.hex").read_text().split()
    if len(lines) != cycles:
        fail(f"simulation gave {len(lines)} of {cycles} cycles")
    try:
        observed = [int(line, 16) for line in lines]
    except ValueError:
        fail(f"unknown bits on scan_out: {next(line for line in lines if re.search('[^0-9a-fA-F]', line))}")

    # The sample after edge t + 1 holds the bit shifted in flops cycles earlier
    for k, chain in enumerate(chains):
        if chain is None:
            continue
        flops, invert = chain
        mismatches = [t for t in range(flops - 1, cycles)
                      if ((observed[t] >> k) & 1) != (((pattern[t + 1 - flops] >> k) & 1) ^ invert)]
        if mismatches:
            failures.append(f"chain {k}: {len(mismatches)} of {cycles - flops + 1} bits differ, "
                            f"first after edge {mismatches[0] + 1}")

    checked = sum(1 for chain in chains if chain)
    if failures:
        for failure in failures:
            print(f"    {failure}")
        print(f"FAIL scan: {len(failures)} faults in {expected} chains of {top_name}")
        sys.exit(1)
    print(f"PASS scan: {checked} chains of {top_name} shift {cycles} cycles, "
          f"{sum(flops for flops, _ in traced)} flops")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        fail(str(error))
    except (OSError, subprocess.SubprocessError) as error:
        fail(f"cannot run: {error}")
