# ----------------------------------------------------------------------------
# netlist.py : gate-level netlist reader and Icarus runner
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

CELL_SUFFIX = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")


def model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def model_files():
    files = sorted(glob.glob(os.path.join(model_dir(), "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no ASAP7 cell models in {model_dir()}")
    return files


class Library:
    """Pin lists and directions of the kit's cells, keyed by base name (NAND2x1)."""

    def __init__(self):
        self.cells = {}
        header = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
        for path in model_files():
            text = open(path).read()
            for match in header.finditer(text):
                base = match.group(1)
                order = [pin.strip() for pin in match.group(2).split(",")]
                body = text[match.end():text.index("endmodule", match.end())]
                directions = {}
                for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                    for name in names.split(","):
                        directions[name.strip()] = kind
                self.cells[base] = {"order": order, "dir": directions}

    def base(self, cell):
        match = CELL_SUFFIX.match(cell)
        if not match or match.group(1) not in self.cells:
            return None
        return match.group(1)

    def direction(self, cell, pin):
        base = self.base(cell)
        if base is None:
            raise NetlistError(f"cell {cell} is not in the ASAP7 models")
        if pin not in self.cells[base]["dir"]:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return self.cells[base]["dir"][pin]


def cell_kind(base):
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith(SEQUENTIAL):
        return "flop"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


# ----------------------------------------------------------------------------
# Structural Verilog reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<bad>.)
""", re.X | re.S)

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:] if PLAIN_NAME.match(value[1:]) else value
                kind = "ident"
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def constant_bits(text):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        return [(f"1'b{bit}", None) for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), f"0{width}b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [(f"1'b{bit}", None) for bit in bits]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def verilog_name(bit):
    name, index = bit
    text = name + " " if name.startswith("\\") else name
    return text if index is None else f"{text}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, msb=None, lsb=None):
        if name in self.vectors:
            high, low = self.vectors[name]
            if msb is None:
                msb, lsb = high, low
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        if msb is not None:
            raise NetlistError(f"{self.name}: {name} is indexed but is not a vector")
        return [(name, None)]

    def port_bits(self, name):
        return self.bits(name)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", 0)
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def error(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def names(self):
        names = [self.take()[1]]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take()[1])
        self.take(";")
        return names

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "ident":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                self.take("]")
                return module.bits(value, msb, lsb)
            return module.bits(value)
        self.error(f"unexpected {value!r} in an expression")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.take()[1] in ("input", "output", "inout"):
                self.error("ANSI port declarations are not read")
        self.take(")")
        self.take(";")

        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                if self.peek()[1] == "wire":
                    self.take()
                span = self.range()
                for name in self.names():
                    module.ports[name] = value
                    if span:
                        module.vectors[name] = span
            elif value == "wire":
                self.take()
                span = self.range()
                for name in self.names():
                    if span:
                        module.vectors[name] = span
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.error(f"assign of {len(right)} bits to {len(left)}")
                    module.assigns.append((left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "ident":
                self.instance(module)
            else:
                self.error(f"statement {value!r} is not read")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.error(f"parameters on {cell} are not read")
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] != ".":
                self.error(f"positional connection on {instance.name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error(f"expected a module, found {self.peek()[1]!r}")
            module = self.module()
            modules[module.name] = module
        return modules


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    return Parser(tokenize(text, path), path).modules()


def read_ports(path, name):
    """Port directions and widths of one module, from its non-ANSI header."""
    text = open(path).read()
    match = re.search(rf"^module\s+{name}\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise NetlistError(f"{path}: no module {name}")
    module = Module(name)
    declaration = re.compile(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for kind, msb, lsb, names in declaration.findall(match.group(2)):
        for port in names.split(","):
            port = port.strip()
            module.ports[port] = kind
            if msb:
                module.vectors[port] = (int(msb), int(lsb))
    return module


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Graph:
    """Nets of one module after assigns are merged, with drivers and loads."""

    def __init__(self, module, library, macros):
        self.module = module
        self.library = library
        self.macros = macros
        self.parent = {}
        self.instances = {inst.name: inst for inst in module.instances}

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)

        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for port, kind in module.ports.items():
            for bit in module.port_bits(port):
                net = self.find(bit)
                if kind == "input":
                    self.drivers.setdefault(net, []).append(("port", bit_name(bit)))
                else:
                    self.loads.setdefault(net, []).append(("port", bit_name(bit)))

        for inst in module.instances:
            for pin, bits in inst.pins.items():
                for pin_bit, bit in zip(self.pin_bits(inst, pin, len(bits)), bits):
                    net = self.find(bit)
                    self.pin_net[(inst.name, pin_bit)] = net
                    kind = self.pin_direction(inst, pin)
                    table = self.drivers if kind == "output" else self.loads
                    table.setdefault(net, []).append((inst.name, pin_bit))

        for constant in ("1'b0", "1'b1"):
            root = self.find((constant, None))
            self.drivers.setdefault(root, []).append(("const", constant))

    def find(self, bit):
        root = self.parent.setdefault(bit, bit)
        while self.parent[root] != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Constants and ports stay the representative
        if b[0].startswith("1'b") or b[0] in self.module.ports:
            a, b = b, a
        self.parent[b] = a

    def pin_direction(self, inst, pin):
        if inst.cell in self.macros:
            macro = self.macros[inst.cell]
            if pin not in macro.ports:
                raise NetlistError(f"{inst.name}: {inst.cell} has no pin {pin}")
            return macro.ports[pin]
        return self.library.direction(inst.cell, pin)

    def pin_bits(self, inst, pin, width):
        if inst.cell in self.macros:
            names = [bit_name(bit) for bit in self.macros[inst.cell].port_bits(pin)]
        else:
            names = [pin]
        if len(names) != width:
            raise NetlistError(f"{inst.name}.{pin} has {width} bits connected, the cell has {len(names)}")
        return names

    def inputs(self, inst_name):
        inst = self.instances[inst_name]
        return [pin for pin in inst.pins if self.pin_direction(inst, pin) == "input"]

    def outputs(self, inst_name):
        inst = self.instances[inst_name]
        return [pin for pin in inst.pins if self.pin_direction(inst, pin) == "output"]

    def net(self, inst_name, pin):
        return self.pin_net.get((inst_name, pin))

    def port_net(self, name):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        bit = (match.group(1), int(match.group(2))) if match else (name, None)
        return self.find(bit)

    def kind(self, inst_name):
        cell = self.instances[inst_name].cell
        if cell in self.macros:
            return "macro"
        base = self.library.base(cell)
        if base is None and not self.instances[inst_name].pins:
            return "physical"
        if base is None:
            raise NetlistError(f"{inst_name}: cell {cell} is not in the ASAP7 models")
        return cell_kind(base)


# ----------------------------------------------------------------------------
# Simulation copies
# ----------------------------------------------------------------------------

CELL_AT_LINE_START = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)(?=\s)", re.M)
PHYSICAL_ONLY = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)


def simulation_copy(source, target, library, sequential):
    """Writes a copy of a netlist that names only the models' cells.

    The models exist in one threshold flavour, which has the same function as
    the others. Flops are renamed to the delayed wrappers of cells_file().
    """
    text = open(source).read()

    def rename(match):
        indent, base = match.group(1), match.group(2)
        if base not in library.cells:
            raise NetlistError(f"{source}: cell {match.group(0).strip()} is not in the ASAP7 models")
        if base.startswith(SEQUENTIAL):
            sequential.add(base)
            return f"{indent}xsim_{base}"
        return f"{indent}{base}_ASAP7_75t_R"

    text = PHYSICAL_ONLY.sub("", text)
    text = CELL_AT_LINE_START.sub(rename, text)
    with open(target, "w") as handle:
        handle.write(text)


def cells_file(path, library, sequential):
    """Flop wrappers that delay every flop output by 50 ps.

    With zero-delay cells a gated or buffered clock arrives a few delta cycles
    after its root, and a flop on the root clock could then race the data
    into its neighbour. The delay puts every capture ahead of every change.
    """
    lines = ["`timescale 1ns/1ps", ""]
    for base in sorted(sequential):
        cell = library.cells[base]
        outputs = [pin for pin in cell["order"] if cell["dir"].get(pin) == "output"]
        inputs = [pin for pin in cell["order"] if cell["dir"].get(pin) == "input"]
        lines.append(f"module xsim_{base} ({', '.join(cell['order'])});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input  {', '.join(inputs)};")
        lines.append(f"  wire   {', '.join(pin + '_model' for pin in outputs)};")
        pins = ", ".join(f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin in cell["order"])
        lines.append(f"  {base}_ASAP7_75t_R model ({pins});")
        for pin in outputs:
            lines.append(f"  assign #0.05 {pin} = {pin}_model;")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------

# The sequential models carry a specify path that Icarus cannot time. No
# timing is simulated here, so that message alone is expected.
KNOWN_COMPILER_LINE = re.compile(r"asap7sc7p5t_SEQ_\w+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")


def compile_icarus(top, sources, output, log):
    command = ["iverilog", "-g2012", "-I", HERE, "-s", top, "-o", output] + sources
    result = run(command, log, timeout=1800)
    unexpected = [line for line in result.splitlines() if line.strip() and not KNOWN_COMPILER_LINE.search(line)]
    if unexpected:
        fail(f"iverilog printed {len(unexpected)} unexpected lines (log {log}), first: {unexpected[0]}")


def run(command, log, timeout):
    try:
        process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired as expired:
        with open(log, "w") as handle:
            handle.write(expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or ""))
        fail(f"{command[0]} did not finish in {timeout} s (log {log})")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + process.stdout)
    if process.returncode != 0:
        fail(f"{command[0]} exited with {process.returncode} (log {log})")
    return process.stdout


# ----------------------------------------------------------------------------
# Levels and edits
# ----------------------------------------------------------------------------

def read_level(top_path, module_name, tile_path=None):
    """The module of one level and its macros, with the kit's cell library."""
    library = Library()
    macros = {}
    if tile_path:
        macros["scu_tile"] = read_netlist(tile_path).get("scu_tile")
        if macros["scu_tile"] is None:
            raise NetlistError(f"{tile_path} has no module scu_tile")
        macros["fakeram_256x128"] = read_ports(
            os.path.join(os.path.dirname(os.path.abspath(__file__)), "fakeram_256x128.v"), "fakeram_256x128")
    module = read_netlist(top_path).get(module_name)
    if module is None:
        raise NetlistError(f"{top_path} has no module {module_name}")
    return Graph(module, library, macros)


def find_instance(graph, name):
    for candidate in (name, "\\" + name):
        if candidate in graph.instances:
            return candidate
    raise NetlistError(f"{graph.module.name} has no instance {name}")


def edit_netlist(source, target, edits):
    """Copies a netlist with pins reconnected, edits[instance][pin] = new net text."""
    text = open(source).read()
    for name, pins in edits.items():
        header = re.compile(rf"^[ \t]*\S+[ \t]+{re.escape(name)}\s*\(", re.M)
        match = header.search(text)
        if not match:
            raise NetlistError(f"{source}: instance {name} not found")
        end = text.index(";", match.end())
        block = text[match.start():end]
        for pin, net in pins.items():
            block, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda found: f".{pin}({net})", block)
            if count != 1:
                raise NetlistError(f"{source}: pin {pin} of {name} not found")
        text = text[:match.start()] + block + text[end:]
    with open(target, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Shared steps of the simulations
# ----------------------------------------------------------------------------

HERE = os.path.dirname(os.path.abspath(__file__))

# The line that Icarus prints when a harness calls $finish
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)$")


def level_arguments(description, levels):
    """The command line of a simulation, and the netlists it names."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("level", choices=sorted(levels))
    parser.add_argument("--tile", required=True, help="scu_tile netlist")
    parser.add_argument("--top", help="scu netlist, for the top level")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out, seconds")
    args = parser.parse_args()

    if args.level == "top" and not args.top:
        fail("the top level needs --top")
    sources = [("scu_tile", args.tile)] + ([("scu", args.top)] if args.level == "top" else [])
    for label, path in sources:
        if not os.path.isfile(path):
            fail(f"netlist {path} does not exist")
    os.makedirs(args.out, exist_ok=True)
    return args, sources


def build_simulation(level, sources, harness, out, image_name):
    """Simulation copies of the netlists, their cells and the harness, compiled."""
    library = Library()
    sequential = set()
    copies = []
    for label, path in sources:
        copy = os.path.join(out, f"{label}_netlist.v")
        simulation_copy(path, copy, library, sequential)
        copies.append(copy)
    cells = os.path.join(out, "cells.v")
    cells_file(cells, library, sequential)

    files = [os.path.join(HERE, f"{harness}.v")]
    if level == "top":
        files.append(os.path.join(HERE, "fakeram_256x128.v"))
    image = os.path.join(out, image_name)
    compile_icarus(harness, files + copies + [cells] + model_files(), image, os.path.join(out, "compile.log"))
    return image
