#!/usr/bin/env python3
# ======================================================================
# scan_flush.py
# Scan chain trace and shift simulation of netlists
# ======================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests" / "scan_flush_tb.sv"
RUNNER = PROJECT / "tools" / "fourstate_netlist.sh"
CELLS_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SCAN_PORTS = {"clk", "scan_en", "test_mode", "scan_in", "scan_out"}
RESET_SYNC = "u_reset_sync"


class BrokenChain(Exception):
    pass


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.S)

COMMENT = re.compile(r"/\*.*?\*/|(?<!\\)//[^\n]*", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = {}


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, path):
        self.path = path
        # Comments become blanks of the same shape, so offsets keep their lines
        self.text = COMMENT.sub(lambda match: re.sub(r"\S", " ", match.group(0)), Path(path).read_text())
        self.items = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            self.items.append((value, match.start(), kind))
        self.position = 0

    def fail(self, message, position=None):
        index = min(self.position if position is None else position, len(self.items) - 1)
        offset = self.items[index][1] if self.items else 0
        line = self.text.count("\n", 0, offset) + 1
        text = self.text.splitlines()[line - 1].strip() if self.items else ""
        raise NetlistError(f"{self.path}:{line}: {message}: {text[:100]}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][0] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail("unexpected end of file")
        value, _, kind = self.items[self.position]
        if kind == "other":
            self.fail(f"unknown character {value!r}")
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def integer(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a bit index, found {value!r}", self.position - 1)
        return int(value)

    def expression(self):
        # A list of bits, most significant first; a bit is a net name or a constant
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"expected ',' or '}}', found {separator!r}", self.position - 1)
        if self.peek() == ")":
            return []
        kind = self.items[self.position][2] if self.position < len(self.items) else None
        value = self.take()
        if kind == "number":
            size = int(value.split("'")[0]) if "'" in value and value[0] != "'" else 1
            return [f"const:{value}"] * size
        if kind not in ("name", "escaped"):
            self.fail(f"expected a net, found {value!r}", self.position - 1)
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return [("whole", value)]

    def modules(self):
        modules = {}
        while self.position < len(self.items):
            if self.take() != "module":
                self.fail("text outside a module", self.position - 1)
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            start = self.position
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = 1
                if self.peek() == "wire":
                    self.take()
                if self.peek() == "[":
                    self.take("[")
                    high = self.integer()
                    self.take(":")
                    low = self.integer()
                    self.take("]")
                    width = (high, low)
                while True:
                    name = self.take()
                    if word != "wire":
                        module.direction[name] = word
                    if width != 1 or name not in module.width:
                        module.width[name] = width
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail(f"expected ',' or ';', found {separator!r}", self.position - 1)
            elif word == "assign":
                target = expand(module, self.expression())
                self.take("=")
                source = expand(module, self.expression())
                self.take(";")
                if len(target) != len(source):
                    self.fail(f"assign of {len(source)} bits to {len(target)}", start)
                for sink, driver in zip(target, source):
                    module.assigns[sink] = driver
            elif self.items[start][2] not in ("name", "escaped") or self.peek() in ("(", "#"):
                self.fail("not a structural netlist line", start)
            else:
                instance = Instance(word, self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression()
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def bits_of(module, name):
    width = module.width.get(name, 1)
    if width == 1:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expand(module, bits):
    result = []
    for bit in bits:
        if isinstance(bit, tuple):
            result += bits_of(module, bit[1])
        else:
            result.append(bit)
    return result


# ----------------------------------------------------------------------
# Ports of cells and macro models
# ----------------------------------------------------------------------

DECLARATION = re.compile(r"""
    \b(input|output|inout)\b\s*
    (?:(?:logic|wire|reg)\b)?\s*
    (?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*
    ((?:\w+)(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)
""", re.VERBOSE)


def model_ports(paths):
    """Port directions of every module in behavioural model files"""
    ports = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.M | re.S):
            module = Module(match.group(1))
            for direction, high, low, names in DECLARATION.findall(match.group(2)):
                for name in re.split(r"\s*,\s*", names.strip()):
                    module.direction[name] = direction
                    module.width[name] = (int(high), int(low)) if high else 1
            ports[module.name] = module
    return ports


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}

    def module_ports(self, name):
        # The kit models the RVT cells only; the others share their pins
        return (self.modules.get(name) or self.cells.get(name)
                or self.cells.get(re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", name)))

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            master = self.module_ports(instance.cell)
            if master is None:
                raise BrokenChain(f"no model or module for cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if master.direction.get(pin) != "output":
                    continue
                pin_bits = bits_of(master, pin)
                for pin_bit, net in zip(pin_bits, expand(module, bits)):
                    drivers[net] = (instance, pin_bit)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net, prefix=""):
        """Walks from a net back to an input port: (port bit, flops, inversions, blocks)"""
        drivers = self.driver_map(module)
        flops = []
        blocks = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise BrokenChain(f"{prefix}{net}: loop")
            seen.add(net)
            port = net.split("[")[0]
            if module.direction.get(port) == "input":
                return net, flops, inversions, blocks
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in drivers:
                raise BrokenChain(f"{prefix}{net}: no driver")
            instance, pin = drivers[net]
            cell = instance.cell
            path = prefix + instance.name
            if cell in self.modules:
                port_bit, inner, inner_inversions, inner_blocks = self.trace(self.modules[cell], pin, path + "/")
                flops += inner
                inversions += inner_inversions
                blocks += [(path, port_bit, pin)] + inner_blocks
                net = self.pin_bit(module, instance, port_bit)
            elif RESET_SYNC in path:
                raise BrokenChain(f"{prefix}{net}: ends on the reset synchronizer, {cell} {path}.{pin}")
            elif "SI" in instance.pins and pin in ("QN", "Q"):
                flops.append(path)
                inversions += pin == "QN"
                net = self.pin_bit(module, instance, "SI")
            elif re.match(r"(BUF|HB|CKBUF)", cell):
                net = self.pin_bit(module, instance, "A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = self.pin_bit(module, instance, "A")
            else:
                raise BrokenChain(f"{prefix}{net}: driven by {cell} {path}.{pin}, not a chain stage")
            if net is None or net.startswith("const:"):
                raise BrokenChain(f"{path}: scan input open or tied ({net})")

    def pin_bit(self, module, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        if pin not in instance.pins:
            return None
        master = self.module_ports(instance.cell)
        bits = expand(module, instance.pins[pin])
        if not bits:
            return None
        names = bits_of(master, pin)
        if len(bits) != len(names):
            raise BrokenChain(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
        return bits[names.index(pin_bit)]


def chain_count(module):
    width = module.width.get("scan_out", 1)
    return width[0] - width[1] + 1 if width != 1 else 1


def port_bit(name, chain, count):
    return f"{name}[{chain}]" if count > 1 else name


def trace_chain(design, module, chain):
    """Flip-flops from scan_out back to scan_in, inversions and blocks passed"""
    count = chain_count(module)
    start, flops, inversions, blocks = design.trace(module, port_bit("scan_out", chain, count))
    if start != port_bit("scan_in", chain, count):
        raise BrokenChain(f"starts at {start}")
    return flops, inversions, blocks


# ----------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------

def read_report(path):
    """Chain number to (own flip-flops, block chains) from a stitch log

    A block chain is (block index, block chain). The top's lines name the
    tile chains that each chain passes; the tile's name none.
    """
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.search(r"Scan chain (\d+): tile (\d+) chains (\d+) and (\d+), then (\d+) top flip-flops", line)
        if match:
            chain, tile, first, second, count = (int(value) for value in match.groups())
            chains[chain] = (count, [(tile, first), (tile, second)])
            continue
        match = re.search(r"Scan chain (\d+): (\d+) flip-flops", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), [])
    return chains


def bit_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------
# Bench files
# ----------------------------------------------------------------------

def write_package(path, expected):
    count = len(expected)
    lengths = ", ".join(str(expected[chain][0]) for chain in range(count))
    inverts = ", ".join(str(expected[chain][1] % 2) for chain in range(count))
    path.write_text(
        "package scan_flush_chains;\n"
        f"  localparam int CHAINS = {count};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
        "endpackage\n")


def write_wrapper(path, top, chains):
    lines = [
        "module scan_flush_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        f"  {top.name} u_level (",
    ]
    connections = []
    for port in top.ports:
        if port in SCAN_PORTS:
            connections.append(f"    .{port} ({port})")
        elif top.direction.get(port) == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Traces and shifts every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural netlist; the top's and each hardened block's")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro, which no chain may pass")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="stitch log of the level, with its 'Scan chain' lines")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells-dir", default=str(CELLS_DIR), help="the kit's cell models")
    arguments = parser.parse_args()

    inputs = arguments.netlist + arguments.model + ([arguments.chains] if arguments.chains else [])
    missing = [path for path in inputs + [arguments.cells_dir] if not Path(path).exists()]
    if missing:
        print(f"scan_flush: FAIL, missing {' '.join(missing)}")
        return 1
    cell_files = sorted(Path(arguments.cells_dir).glob("asap7sc7p5t_*.v"))
    if not cell_files:
        print(f"scan_flush: FAIL, no cell models in {arguments.cells_dir}")
        return 1

    work = Path(arguments.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    modules = {}
    try:
        for path in arguments.netlist:
            modules.update(Parser(path).modules())
    except NetlistError as error:
        print(f"scan_flush: FAIL, netlist not parsed at {error}")
        return 1
    design = Design(modules, model_ports(cell_files + [Path(path) for path in arguments.model]))
    if arguments.top not in design.modules:
        print(f"scan_flush: FAIL, no module {arguments.top} in the netlists")
        return 1
    top = design.modules[arguments.top]
    count = chain_count(top)

    # Trace of each chain from its output back to its input
    traced = {}
    for chain in range(count):
        try:
            traced[chain] = trace_chain(design, top, chain)
            (work / f"chain_{chain}.txt").write_text("\n".join(reversed(traced[chain][0])) + "\n")
        except BrokenChain as error:
            failures.append(f"chain {chain}: trace broken: {error}")
            traced[chain] = None

    # Expected lengths from the stitch log, with the chains of a block
    # traced inside its own module; the trace itself where no log is given
    expected = {}
    through = {}
    if arguments.chains:
        report = read_report(arguments.chains)
        if sorted(report) != list(range(count)):
            failures.append(f"stitch log lists chains {sorted(report)}, netlist has {count}")
        blocks = [module for name, module in design.modules.items()
                  if name != arguments.top and "scan_out" in module.direction]
        block_chains = {}
        for chain in range(count):
            # Every ASAP7 scan flip-flop drives the chain from QN, so each
            # one inverts.
            own, passes = report.get(chain, (0, []))
            through[chain] = passes
            expected[chain] = (own, own)
            if passes and len(blocks) != 1:
                failures.append(f"chain {chain}: {len(blocks)} block modules in the netlists, one expected")
                continue
            for _, block_chain in passes:
                if block_chain not in block_chains:
                    try:
                        flops, inversions, _ = trace_chain(design, blocks[0], block_chain)
                        block_chains[block_chain] = (len(flops), inversions)
                    except BrokenChain as error:
                        failures.append(f"{blocks[0].name} chain {block_chain}: trace broken: {error}")
                        block_chains[block_chain] = (0, 0)
                length, inversions = expected[chain]
                expected[chain] = (length + block_chains[block_chain][0], inversions + block_chains[block_chain][1])
    else:
        if any(value is None for value in traced.values()):
            print("\n".join(failures))
            print("scan_flush: FAIL (no stitch log, and the trace is broken)")
            return 1
        for chain in range(count):
            flops, inversions, _ = traced[chain]
            expected[chain] = (len(flops), inversions)

    # Chain table: flip-flops of the blocks and of the level itself
    print(f"{'chain':>5}  {'expected':>8}  {'length':>6}  {'blocks':>6}  {'own':>5}  {'inversions':>10}  through")
    for chain in range(count):
        if traced[chain] is None:
            print(f"{chain:>5}  {expected[chain][0]:>8}  {'-':>6}  {'-':>6}  {'-':>5}  {'-':>10}  -")
            continue
        flops, inversions, blocks = traced[chain]
        inner = sum("/" in flop for flop in flops)
        passes = [(bit_index(path), bit_index(bit)) for path, bit, _ in reversed(blocks)]
        names = []
        for path, bit, _ in reversed(blocks):
            if names and names[-1][0] == path:
                names[-1][1].append(str(bit_index(bit)))
            else:
                names.append((path, [str(bit_index(bit))]))
        names = ", ".join(f"{path} {' '.join(bits)}" for path, bits in names) or "-"
        print(f"{chain:>5}  {expected[chain][0]:>8}  {len(flops):>6}  {inner:>6}  {len(flops) - inner:>5}"
              f"  {inversions:>10}  {names}")
        if (len(flops), inversions % 2) != (expected[chain][0], expected[chain][1] % 2):
            failures.append(f"chain {chain}: traced {len(flops)} flip-flops, {inversions} inversions,"
                            f" against {expected[chain][0]} and {expected[chain][1]} from the stitch log")
        if chain in through and passes != through[chain]:
            failures.append(f"chain {chain}: passes {passes}, stitch log names {through[chain]}")

    # Shift simulation
    write_package(work / "scan_flush_chains.sv", expected)
    write_wrapper(work / "scan_flush_dut.sv", top, count)
    command = [str(RUNNER), str(work / "sim"), "scan_flush_tb", *arguments.netlist, *arguments.model,
               str(work / "scan_flush_chains.sv"), str(work / "scan_flush_dut.sv"), str(BENCH)]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "sim.log").write_text(run.stdout)
    print("\n".join(line for line in run.stdout.splitlines() if line.startswith(("chain", "BENCH"))))
    if run.returncode != 0:
        failures.append(f"shift simulation failed (exit {run.returncode}), see {work / 'sim'}")

    for failure in failures:
        print(failure)
    print("scan_flush: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
