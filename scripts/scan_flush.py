#!/usr/bin/env python3
# ======================================================================
# scan_flush.py
# Scan chain trace and shift simulation of a netlist
# ======================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests" / "scan_flush_tb.sv"
VARIANTS = ["LVT", "RVT", "SLVT"]
LIBRARY_GROUPS = [
    "AO_{vt}_SS_nldm_211120.lib.gz",
    "INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "OA_{vt}_SS_nldm_211120.lib.gz",
    "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "SEQ_{vt}_SS_nldm_220123.lib",
]
SCAN_PORTS = {"clk", "scan_en", "test_mode", "scan_in", "scan_out"}


class BrokenChain(Exception):
    pass


# ----------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE)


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


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected}, found {value}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self):
        # A list of bits, most significant first; a bit is a net name or a constant
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if self.peek() == ")":
            return []
        value = self.take()
        if value[0].isdigit():
            size = int(value.split("'")[0]) if "'" in value and value[0] != "'" else 1
            return [f"const:{value}"] * size
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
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
                continue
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
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                width = 1
                if self.peek() in ("wire", "reg"):
                    self.take()
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    width = (high, low)
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if width != 1 or name not in module.width:
                        module.width[name] = width
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                target = expand(module, target)
                source = expand(module, source)
                for sink, driver in zip(target, source):
                    module.assigns[sink] = driver
            elif word in ("always", "initial", "specify", "function", "task", "primitive"):
                raise ValueError(f"{module.name}: not a structural netlist ({word})")
            elif self.peek() == "(" or self.peek() == "#":
                self.skip_statement()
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


def read_modules(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(open(path).read()).modules())
    return modules


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}

    def module_ports(self, name):
        return self.modules.get(name) or self.cells.get(name)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            master = self.module_ports(instance.cell)
            if master is None:
                raise BrokenChain(f"no model or module for cell {instance.cell}")
            for pin, bits in instance.pins.items():
                if master.direction.get(pin) != "output":
                    continue
                pin_bits = bits_of(master, pin)
                for pin_bit, net in zip(pin_bits, expand(module, bits)):
                    drivers[net] = (instance, pin_bit)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net, prefix=""):
        """Walks from a net back to an input port: (port bit, flops, inversions)"""
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise BrokenChain(f"{prefix}{net}: loop")
            seen.add(net)
            port = net.split("[")[0]
            if module.direction.get(port) == "input":
                return net, flops, inversions
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in drivers:
                raise BrokenChain(f"{prefix}{net}: no driver")
            instance, pin = drivers[net]
            cell = instance.cell
            path = prefix + instance.name
            if cell in self.modules:
                port_bit, inner, inner_inversions = self.trace(self.modules[cell], pin, path + "/")
                flops += inner
                inversions += inner_inversions
                net = self.pin_bit(module, instance, port_bit)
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


# ----------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------

def read_report(path):
    """Chain number to (length, inversions) from a table or a stitch log"""
    chains = {}
    lines = open(path).read().splitlines()
    header = lines[0].split() if lines else []
    if "chain" in header and "length" in header:
        for line in lines[1:]:
            words = line.split()
            if not words:
                continue
            row = dict(zip(header, words))
            length = int(row["length"])
            chains[int(row["chain"])] = (length, int(row.get("inversions", length)))
        return chains

    # The stitch log names flip-flop counts only. Every ASAP7 scan
    # flip-flop drives the chain from QN, so each one inverts.
    for line in lines:
        match = re.search(r"Scan chain (\d+): (\d+) flip-flops", line)
        if match:
            length = int(match.group(2))
            chains[int(match.group(1))] = (length, length)
    return chains


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit's Verilog models hold their flip-flops in UDP tables, through
# which a chain races in Verilator. The models are made from the Liberty
# functions instead, and the clock gates, which have none, are written here.
CLOCK_GATE = """
module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def make_cells(folder, library_dir):
    cells = folder / "cells.v"
    if cells.exists():
        return cells
    folder.mkdir(parents=True, exist_ok=True)
    reads = []
    for variant in VARIANTS:
        for group in LIBRARY_GROUPS:
            path = Path(library_dir) / ("asap7sc7p5t_" + group.format(vt=variant))
            if not path.exists():
                raise SystemExit(f"scan_flush: missing library {path}")
            reads.append(f"read_liberty -ignore_miss_func {path}")
    script = folder / "cells.ys"
    script.write_text("\n".join(reads + [f"write_verilog -noattr {folder / 'liberty_cells.v'}"]) + "\n")
    log = folder / "cells.log"
    with open(log, "w") as output:
        subprocess.run(["yosys", "-q", "-s", str(script)], stdout=output, stderr=subprocess.STDOUT,
                       check=True, env=dict(os.environ, TMPDIR="/tmp"))
    text = (folder / "liberty_cells.v").read_text()
    gates = set()
    for match in re.finditer(r"^module (ICG\w+)\(", text, flags=re.M):
        gates.add(match.group(1))
    text = re.sub(r"^module (ICG\w+)\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    for variant in ("R", "L", "SL"):
        for drive in ("x1", "x2", "x2p67DC", "x3", "x4", "x4DC", "x5", "x5p33DC", "x6p67DC", "x8DC"):
            gates.add(f"ICG{drive}_ASAP7_75t_{variant}")
    text += "".join(CLOCK_GATE.format(name=name) for name in sorted(gates))
    cells.write_text(text)
    return cells


def cell_ports(path):
    ports = {}
    for match in re.finditer(r"^module (\w+)\((.*?)\);(.*?)^endmodule", path.read_text(), flags=re.M | re.S):
        module = Module(match.group(1))
        module.ports = [port.strip() for port in match.group(2).split(",")]
        for direction, name in re.findall(r"^\s*(input|output)\s+(\w+);", match.group(3), flags=re.M):
            module.direction[name] = direction
            module.width[name] = 1
        ports[module.name] = module
    return ports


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
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain report: a table with chain and length columns, or a stitch log")
    parser.add_argument("--work", required=True)
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7/lib/NLDM"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    cells = make_cells(PROJECT / "build" / "checks" / "scan" / "cells", arguments.library_dir)
    design = Design(read_modules(arguments.netlist), cell_ports(cells))
    if arguments.top not in design.modules:
        raise SystemExit(f"scan_flush: no module {arguments.top} in the netlists")
    top = design.modules[arguments.top]
    width = top.width.get("scan_out", 1)
    count = width[0] - width[1] + 1 if width != 1 else 1

    # Trace of each chain from its output back to its input
    traced = {}
    for chain in range(count):
        output = f"scan_out[{chain}]" if width != 1 else "scan_out"
        try:
            start, flops, inversions = design.trace(top, output)
            if start != f"scan_in[{chain}]" and width != 1:
                raise BrokenChain(f"ends at {start}")
            traced[chain] = (len(flops), inversions)
            with open(work / f"chain_{chain}.txt", "w") as order:
                order.write("\n".join(reversed(flops)) + "\n")
        except BrokenChain as error:
            failures.append(f"chain {chain}: trace broken: {error}")
            traced[chain] = None

    # Expected lengths from the stitch report, or the trace where none is given
    if arguments.chains:
        expected = read_report(arguments.chains)
        if sorted(expected) != list(range(count)):
            failures.append(f"report lists chains {sorted(expected)}, netlist has {count}")
            expected = {chain: expected.get(chain, (0, 0)) for chain in range(count)}
    else:
        if any(value is None for value in traced.values()):
            print("\n".join(failures))
            print("scan_flush: FAIL (no report, and the trace is broken)")
            return 1
        expected = traced

    print(f"{'chain':>5}  {'length':>7}  {'inversions':>10}  {'traced':>7}  {'inversions':>10}")
    for chain in range(count):
        length, inversions = expected[chain]
        trace = traced[chain] or ("-", "-")
        print(f"{chain:>5}  {length:>7}  {inversions:>10}  {trace[0]:>7}  {trace[1]:>10}")
        if traced[chain] is not None and traced[chain] != expected[chain]:
            failures.append(f"chain {chain}: traced {traced[chain]} against reported {expected[chain]}")

    # Simulation
    write_package(work / "scan_flush_chains.sv", expected)
    write_wrapper(work / "scan_flush_dut.sv", top, count)
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb",
               "--Mdir", str(build), "-j", str(arguments.jobs),
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "-CFLAGS", "-O1",
               str(cells), *[str(Path(path).resolve()) for path in arguments.netlist],
               str(work / "scan_flush_chains.sv"), str(work / "scan_flush_dut.sv"), str(BENCH)]
    with open(work / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        failures.append(f"Verilator build failed, see {work / 'build.log'}")
    else:
        with open(work / "run.log", "w") as log:
            run = subprocess.run([str(build / "Vscan_flush_tb"), "+verilator+rand+reset+2",
                                  f"+verilator+seed+{arguments.seed}"],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            log.write(run.stdout)
        print("\n".join(line for line in run.stdout.splitlines()
                        if line.startswith(("chain", "MISMATCH", "BENCH"))))
        if run.returncode != 0 or "BENCH PASS" not in run.stdout:
            failures.append(f"shift simulation failed (exit {run.returncode}), see {work / 'run.log'}")

    for failure in failures:
        print(failure)
    print("scan_flush: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
