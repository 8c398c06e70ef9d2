import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/pme/base")
CLOCK_PORTS = ("clk_core", "clk_fab")
CLOCK_HALF_NS = {"clk_core": 5, "clk_fab": 4}


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what}: {path}")
    return path


# TOOLS
def run_tool(command, log_path, timeout, cwd=None):
    """Runs a tool with its output in a log; a non-zero exit or a time-out is a failure."""
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log_path})")
        except OSError as error:
            raise Failure(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        tail = open(log_path, errors="replace").read().splitlines()[-15:]
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log_path}):\n  " + "\n  ".join(tail))
    return time.time() - start


# LIBERTY
def liberty_files(directory):
    """The SS views of the LVT, RVT and SLVT standard cells; other files of the folder are named as not read."""
    if not os.path.isdir(directory):
        raise Failure(f"missing Liberty folder: {directory}")
    chosen, skipped = [], []
    for name in sorted(os.listdir(directory)):
        if not re.search(r"\.lib(\.gz)?$", name):
            continue
        if "_SS_" in name and re.search(r"_(LVT|RVT|SLVT)_", name):
            chosen.append(os.path.join(directory, name))
        else:
            skipped.append(name)
    if not chosen:
        raise Failure(f"no *_SS_* LVT, RVT or SLVT Liberty file in {directory}")
    return chosen, skipped


def read_liberty(paths):
    """Pins of every cell: direction and function, and the state variables and next state of its flop."""
    cells = {}
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        # Only lines with a brace or one of the attributes read here are scanned; the tables are skipped.
        text = "\n".join(re.findall(r"^[^\n]*(?:[{}]|direction|function|next_state|clock_gating)[^\n]*$", text, flags=re.M))
        stack = []
        cell = None
        for match in pattern.finditer(text):
            if match.group(1):
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell":
                    cell = cells.setdefault(argument, {"pins": {}, "ff": None, "icg": False})
                elif kind == "pin" and cell is not None:
                    cell["pins"].setdefault(argument, {"direction": None, "function": None})
                elif kind == "ff" and cell is not None:
                    cell["ff"] = {"vars": [name.strip() for name in argument.split(",")], "next_state": None}
            elif match.group(0) == "}":
                if not stack:
                    raise Failure(f"unbalanced braces in {path}")
                kind, argument = stack.pop()
                if kind == "cell":
                    cell = None
            else:
                attribute, value = match.group(3), match.group(4).strip().strip('"')
                if not stack or cell is None:
                    continue
                kind, argument = stack[-1]
                if kind == "pin" and attribute in ("direction", "function"):
                    cell["pins"][argument][attribute] = value
                elif kind == "ff" and attribute == "next_state":
                    cell["ff"]["next_state"] = value
                elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                    cell["icg"] = True
    return cells


def liberty_value(expression, values):
    """Value of a Liberty function under 0/1 inputs; operators !, *, &, +, | and parentheses."""
    if re.search(r"[\^']", expression):
        raise ValueError(f"operator not evaluated in '{expression}'")
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"v[{m.group(1)!r}]", python)
    return bool(eval(python, {}, {"v": values}))


def single_input_kind(cell):
    """'buffer' or 'inverter' for a cell with one input and one output pin, else None."""
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not cell["pins"][outputs[0]]["function"]:
        return None
    try:
        low = liberty_value(cell["pins"][outputs[0]]["function"], {inputs[0]: False})
        high = liberty_value(cell["pins"][outputs[0]]["function"], {inputs[0]: True})
    except (ValueError, KeyError, SyntaxError):
        return None
    if (low, high) == (False, True):
        return "buffer"
    if (low, high) == (True, False):
        return "inverter"
    return None


def scan_flop_inverts(cell):
    """Whether a scan flop's output gives back SI inverted with SE high; None when the Liberty says otherwise."""
    ff = cell["ff"]
    if not ff or not ff["next_state"] or len(ff["vars"]) != 2:
        return None
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if len(outputs) != 1:
        return None
    function = (cell["pins"][outputs[0]]["function"] or "").strip()
    if function == ff["vars"][0]:
        output_inverts = False
    elif function == ff["vars"][1]:
        output_inverts = True
    else:
        return None
    states = []
    for scan_in in (False, True):
        for data in (False, True):
            try:
                states.append((scan_in, liberty_value(ff["next_state"], {"SE": True, "SI": scan_in, "D": data})))
            except (ValueError, KeyError, SyntaxError):
                return None
    by_scan_in = {scan_in: {state for value, state in states if value == scan_in} for scan_in in (False, True)}
    if any(len(values) != 1 for values in by_scan_in.values()):
        return None
    state_low, state_high = by_scan_in[False].pop(), by_scan_in[True].pop()
    if state_low == state_high:
        return None
    state_inverts = state_low
    return state_inverts != output_inverts


# CELL MODELS
ICG_MODEL = """// Clock gate: the enable (ENA or SE) is latched while CLK is low, and GCLK is CLK and the latch.
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def build_cell_models(liberty_paths, work, used_cells, timeout):
    """Writes work/cells.v from the Liberty by yosys, with the clock-gate model; returns the model ports."""
    script = os.path.join(work, "cells.ys")
    models = os.path.join(work, "cells.v")
    with open(script, "w") as handle:
        for path in liberty_paths:
            handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"write_verilog -noattr {models}\n")
    seconds = run_tool(["yosys", "-q", "-l", os.path.join(work, "cells.log"), script], os.path.join(work, "cells.out"), timeout)
    ignored = sorted(set(re.findall(r"Ignoring cell (\S+)", open(os.path.join(work, "cells.log")).read())))
    text = open(models).read()
    made = set(re.findall(r"^module (\S+)\(", text, flags=re.M))
    icgs = sorted(name for name in used_cells if name.startswith("ICG") and name not in made)
    with open(models, "a") as handle:
        for name in icgs:
            handle.write(ICG_MODEL.format(name=name))
    return models, len(made), ignored, icgs, seconds


def prepare_models(netlist, used, liberty_dir, models_dir, work, timeout):
    """Cell models for every cell of the netlist, or a failure naming the cells and pins without one."""
    chosen, skipped = liberty_files(liberty_dir)
    say(f"read: Liberty {len(chosen)} files (*_SS_*, LVT, RVT, SLVT) from {liberty_dir}; not read: {len(skipped)} other views")
    models, made, ignored, icgs, seconds = build_cell_models(chosen, work, used, timeout)
    macro_files = sorted(os.path.join(models_dir, name) for name in os.listdir(models_dir) if name.endswith(".v"))
    model_ports = module_ports([models] + macro_files)
    ignored_used = [name for name in ignored if name in used and name not in icgs]
    say(f"models: {made} cells from the Liberty by yosys in {seconds:.0f} s, clock-gate model for {', '.join(icgs) or 'none'}, "
        f"macros {', '.join(os.path.basename(path)[:-2] for path in macro_files)}; "
        f"left out by yosys and unused: {len([name for name in ignored if name not in used])}")
    physical = sorted(cell for cell in used if cell not in model_ports
                      and all(not pins for c, n, pins, l in netlist.instances if c == cell))
    unmodelled = sorted(cell for cell in used if cell not in model_ports and cell not in physical)
    if physical:
        with open(models, "a") as handle:
            for cell in physical:
                handle.write(f"module {cell} ();\nendmodule\n")
        say(f"models: physical-only cells without pins, given empty modules: {', '.join(physical)}")
    if ignored_used or unmodelled:
        raise Failure(f"no model for cells in the netlist: {', '.join(ignored_used + unmodelled)}")
    for cell, name, pins, line in netlist.instances:
        ports = model_ports[cell] if cell in model_ports else {}
        unknown_pins = [pin for pin in pins if pin not in ports]
        if unknown_pins:
            raise Failure(f"{netlist.path} line {netlist.line_of(line)}: {cell} {name} has no pin {', '.join(unknown_pins)} in its model")
    return chosen, models, macro_files, model_ports


def module_ports(paths):
    """Port directions and widths of every module in the given Verilog files (ANSI and non-ANSI)."""
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
            name, header, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)", header + ";" + body):
                direction, _, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin and pin not in ("wire", "reg", "logic"):
                        pins[pin] = (direction, width)
            ports[name] = pins
    return ports


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.X | re.S)


def tokens_of(text, path):
    """Tokens as (kind, text, offset); any character that starts no token is an unparsed line."""
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}: unparsed line {line}: {text[match.start():match.start() + 40]!r}")
        if kind != "space" and kind != "comment":
            tokens.append((kind, match.group(), match.start()))
    return tokens


class Netlist:
    """One flat module as OpenROAD writes it: ports, wires, assigns and cell instances."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.assigns = []
        self.instances = []
        self.module = None
        self.text = open(path).read()
        self.tokens = tokens_of(self.text, path)
        self.index = 0
        self.parse()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index + offset]

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise Failure(f"{self.path}: unparsed line {self.line_of(token[2])}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            name = value[1:]
            return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
        if kind != "name":
            raise Failure(f"{self.path}: unparsed line {self.line_of(line)}: expected a name, found {value!r}")
        return value

    def range_(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def reference(self):
        """A list of single-bit nets for an expression: name, name[bit], constant or {concatenation}."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.reference())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", value)
            if not match:
                raise Failure(f"{self.path}: unparsed line {self.line_of(line)}: constant {value!r}")
            digits = match.group(2).replace("_", "")
            return [f"1'b{digit.lower()}" for digit in digits.zfill(int(match.group(1)))]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            bit = int(self.take()[1])
            if self.peek()[1] == ":":
                raise Failure(f"{self.path}: unparsed line {self.line_of(line)}: part select of {name}")
            self.take("]")
            return [f"{name}[{bit}]"]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if kind == "end":
                raise Failure(f"{self.path}: no endmodule")
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range_()
                while True:
                    name = self.identifier()
                    if span:
                        self.vectors[name] = span
                    if value != "wire":
                        self.ports[name] = (value, span)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif value == "assign":
                self.take()
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: unparsed line {self.line_of(line)}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                name = self.identifier()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.reference() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append((cell, name, pins, line))
            else:
                raise Failure(f"{self.path}: unparsed line {self.line_of(line)}: {value!r}")
        if self.peek()[0] != "end":
            raise Failure(f"{self.path}: unparsed line {self.line_of(self.peek()[2])}: text after endmodule")

    def port_bits(self, direction):
        bits = []
        for name, (kind, span) in self.ports.items():
            if kind != direction:
                continue
            if span:
                high, low = span
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


def read_netlist(path):
    """The parsed netlist and the count of each cell in it."""
    need_file(path, "netlist")
    netlist = Netlist(path)
    used = {}
    for cell, name, pins, line in netlist.instances:
        used[cell] = used.get(cell, 0) + 1
    say(f"read: netlist {path}: module {netlist.module}, {len(netlist.instances)} instances of {len(used)} cells, "
        f"{len(netlist.assigns)} assigns")
    return netlist, used


def drivers_of(netlist, model_ports):
    """Net to driver: ('port', name), ('assign', net) or ('cell', instance index, pin). Several drivers fail."""
    drivers = {}
    problems = []

    def add(net, driver):
        if net.startswith("1'b"):
            return
        if net in drivers:
            problems.append(f"net {net} has two drivers")
        drivers[net] = driver

    for bit in netlist.port_bits("input"):
        add(bit, ("port", bit))
    for left, right in netlist.assigns:
        add(left, ("assign", right))
    for index, (cell, name, pins, line) in enumerate(netlist.instances):
        ports = model_ports.get(cell, {})
        for pin, bits in pins.items():
            if ports.get(pin, ("input",))[0] == "output":
                for bit in bits:
                    add(bit, ("cell", index, pin))
    return drivers, problems


# STATIC TRACE
def trace_chains(netlist, listing, liberty, model_ports):
    drivers, problems = drivers_of(netlist, model_ports)
    kinds = {name: single_input_kind(cell) for name, cell in liberty.items()}
    flop_inverts = {}
    traces = {}

    def follow(net, seen):
        """The driver of a net through assigns: (kind, value)."""
        while True:
            if net in seen:
                return ("loop", net)
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    return ("constant", net)
                continue
            return driver

    clock_roots = {}

    def clock_root(net):
        seen = set()
        path = []
        while True:
            if net in clock_roots:
                root = clock_roots[net]
                break
            driver = follow(net, seen)
            if driver[0] == "port":
                root = driver[1]
                break
            if driver[0] != "cell":
                root = f"{driver[0]} {driver[1]}"
                break
            path.append(net)
            cell, name, pins, line = netlist.instances[driver[1]]
            if cell in liberty and liberty[cell]["icg"] or cell.startswith("ICG"):
                net = pins.get("CLK", ["?"])[0]
            elif kinds.get(cell):
                net = next(iter(pin for pin in pins if pin != driver[2]), None)
                net = pins[net][0] if net else "?"
            else:
                root = f"{cell} {name}"
                break
        for step in path:
            clock_roots[step] = root
        return root

    ports_out = set(netlist.port_bits("output"))
    ports_in = set(netlist.port_bits("input"))
    for chain in sorted(listing):
        result = {"flops": [], "inversions": 0, "clocks": {}, "error": None}
        traces[chain] = result
        net = f"scan_out[{chain}]"
        if net not in ports_out:
            result["error"] = f"the netlist has no output {net}"
            continue
        seen = set()
        while True:
            driver = follow(net, seen)
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    result["error"] = f"path starts at input {driver[1]}, not scan_in[{chain}]"
                break
            if driver[0] != "cell":
                result["error"] = f"{driver[0]} net {driver[1]} after {len(result['flops'])} flops from scan_out"
                break
            cell, name, pins, line = netlist.instances[driver[1]]
            kind = kinds.get(cell)
            if kind in ("buffer", "inverter"):
                if kind == "inverter":
                    result["inversions"] += 1
                inputs = [pin for pin in pins if pin != driver[2]]
                net = pins[inputs[0]][0]
                continue
            if cell in liberty and {"SI", "SE", "CLK"} <= set(liberty[cell]["pins"]):
                if cell not in flop_inverts:
                    flop_inverts[cell] = scan_flop_inverts(liberty[cell])
                inverts = flop_inverts[cell]
                if inverts is None:
                    result["error"] = f"scan flop {cell} {name}: the Liberty gives no SI to output relation"
                    break
                result["inversions"] += int(inverts)
                result["flops"].append(name)
                root = clock_root(pins["CLK"][0])
                result["clocks"][root] = result["clocks"].get(root, 0) + 1
                net = pins["SI"][0]
                continue
            result["error"] = f"path passes through {cell} {name} (pin {driver[2]}) after {len(result['flops'])} flops"
            break
    return traces, problems


# LISTING
def read_listing(path):
    need_file(path, "chain listing")
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            raise Failure(f"{path}: header {header} is not chain, clock, position, instance")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise Failure(f"{path}: unparsed line {number}: {line.rstrip()!r}")
            chain, clock, position = int(fields[0]), fields[1], int(fields[2])
            entry = chains.setdefault(chain, {"clock": clock, "length": 0})
            if entry["clock"] != clock:
                raise Failure(f"{path}: line {number}: chain {chain} listed on {clock} and on {entry['clock']}")
            if position != entry["length"]:
                raise Failure(f"{path}: line {number}: chain {chain} position {position}, expected {entry['length']}")
            entry["length"] += 1
    if not chains:
        raise Failure(f"{path}: no chain listed")
    return chains


# BENCH
BENCH = """`timescale 1ns/1ps
// Scan shift bench written by scripts/scan_shift.py.
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int RESET_CYCLES = 4;
  localparam logic [CHAINS-1:0] CORE_CHAINS = {chains}'b{core_mask};

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [CHAINS-1:0] core_in = '0;
  logic [CHAINS-1:0] fab_in = '0;
  wire [CHAINS-1:0] scan_in = (core_in & CORE_CHAINS) | (fab_in & ~CORE_CHAINS);
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  integer samples;
  string samples_name;

  pme dut (
{connections}
  );

  initial begin
    if (!$value$plusargs("samples=%s", samples_name)) samples_name = "samples.txt";
    $readmemb("{pattern}", pattern);
    samples = $fopen(samples_name, "w");
    fork
      begin
        for (int k = -RESET_CYCLES; k <= CYCLES; k++) begin
          core_in = (k >= 0 && k < CYCLES) ? pattern[k] : '0;
          rst_core_n = (k >= 0);
          #{core_half};
          if (k >= 0) $fwrite(samples, "clk_core %0d %b\\n", k, scan_out);
          if (k == CYCLES) break;
          clk_core = 1'b1;
          #{core_half};
          clk_core = 1'b0;
        end
      end
      begin
        for (int k = -RESET_CYCLES; k <= CYCLES; k++) begin
          fab_in = (k >= 0 && k < CYCLES) ? pattern[k] : '0;
          rst_fab_n = (k >= 0);
          #{fab_half};
          if (k >= 0) $fwrite(samples, "clk_fab %0d %b\\n", k, scan_out);
          if (k == CYCLES) break;
          clk_fab = 1'b1;
          #{fab_half};
          clk_fab = 1'b0;
        end
      end
    join
    $fwrite(samples, "done\\n");
    $fclose(samples);
    $finish;
  end
endmodule
"""


def write_bench(work, netlist, chains, cycles, seed):
    count = len(chains)
    generator = random.Random(seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(count)]
    pattern_path = os.path.join(work, "pattern.txt")
    with open(pattern_path, "w") as handle:
        for k in range(cycles):
            handle.write("".join(str(patterns[chain][k]) for chain in reversed(range(count))) + "\n")
    core_mask = "".join("1" if chains[chain]["clock"] == "clk_core" else "0" for chain in reversed(range(count)))
    fixed = {"clk_core": "clk_core", "clk_fab": "clk_fab", "rst_core_n": "rst_core_n", "rst_fab_n": "rst_fab_n",
             "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for name, (direction, span) in netlist.ports.items():
        if name in fixed:
            lines.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            lines.append(f"    .{name}('0)")
    missing = [name for name in fixed if name not in netlist.ports]
    if missing:
        raise Failure(f"the netlist has no port {', '.join(missing)}")
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(chains=count, cycles=cycles, core_mask=core_mask, connections=",\n".join(lines),
                                  pattern=pattern_path, core_half=CLOCK_HALF_NS["clk_core"], fab_half=CLOCK_HALF_NS["clk_fab"]))
    return bench, patterns


def read_samples(path, count, cycles):
    if not os.path.isfile(path):
        raise Failure(f"the simulation wrote no samples: {path}")
    samples = {clock: {} for clock in CLOCK_PORTS}
    done = False
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if words == ["done"]:
            done = True
            continue
        if len(words) != 3 or words[0] not in samples or not words[1].isdigit() or len(words[2]) != count:
            raise Failure(f"{path}: unparsed line {number}: {line.rstrip()!r}")
        samples[words[0]][int(words[1])] = words[2][::-1]
    if not done:
        raise Failure(f"{path}: the simulation did not finish")
    for clock in CLOCK_PORTS:
        if sorted(samples[clock]) != list(range(cycles + 1)):
            raise Failure(f"{path}: {clock} samples are not cycles 0 to {cycles}")
    return samples


class Build(threading.Thread):
    """Builds the simulation in the background while the netlist is traced; build jobs leave one thread free."""

    def __init__(self, args, sources):
        super().__init__()
        self.args = args
        self.sources = sources
        self.failure = None
        self.seconds = 0.0

    def run(self):
        args = self.args
        try:
            if args.simulator == "verilator":
                build = os.path.join(args.work, "verilator")
                shutil.rmtree(build, ignore_errors=True)
                jobs = str(max(1, args.threads - 1))
                command = ["verilator", "--binary", "-j", jobs, "--top-module", "scan_shift_tb", "--x-initial", "unique",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-fno-dfg",
                           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Mdir", build, "-o", "scan_shift_tb"]
                self.seconds = run_tool(command + self.sources, os.path.join(args.work, "verilator.log"), args.timeout)
            else:
                image = os.path.join(args.work, "scan_shift_tb.vvp")
                if os.path.exists(image):
                    os.remove(image)
                command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image]
                self.seconds = run_tool(command + self.sources, os.path.join(args.work, "iverilog.log"), args.timeout)
        except Failure as failure:
            self.failure = failure

    def result(self):
        self.join()
        if self.failure:
            raise self.failure
        say(f"built: {self.args.simulator} in {self.seconds:.0f} s")


def simulate(args):
    """Runs the built bench; returns the sample files, two under Verilator (flops from 0 and from 1), one under Icarus."""
    runs = []
    if args.simulator == "verilator":
        starts = [("0", [os.path.join(args.work, "verilator", "scan_shift_tb"), "+verilator+rand+reset+0"]),
                  ("1", [os.path.join(args.work, "verilator", "scan_shift_tb"), "+verilator+rand+reset+1"])]
    else:
        starts = [("x", ["vvp", "-n", os.path.join(args.work, "scan_shift_tb.vvp")])]
    for start, command in starts:
        samples = os.path.join(args.work, f"samples_{start}.txt")
        if os.path.exists(samples):
            os.remove(samples)
        seconds = run_tool(command + [f"+samples={samples}"], os.path.join(args.work, f"run_{start}.log"), args.timeout, cwd=args.work)
        say(f"simulated: flops starting at {start} in {seconds:.0f} s")
        runs.append(samples)
    return runs


# JUDGEMENT
def judge(chain, length, inverted, pattern, sample_runs, cycles):
    """Mismatches and unknown bits of one chain over cycles length to cycles."""
    unknown = []
    mismatches = []
    for k in range(length, cycles + 1):
        expected = str(pattern[k - length] ^ int(inverted))
        seen = {run[k][chain] for run in sample_runs}
        if len(seen) != 1 or not seen <= {"0", "1"}:
            unknown.append(k)
        elif seen.pop() != expected:
            mismatches.append(k)
    return mismatches, unknown


def found_length(chain, pattern, sample_runs, cycles, minimum_bits=32):
    """The length and polarity at which the output does give the pattern back, for a failing chain."""
    run = sample_runs[0]
    for length in range(1, cycles - minimum_bits + 2):
        for inverted in (0, 1):
            if all(run[k][chain] == str(pattern[k - length] ^ inverted) for k in range(length, cycles + 1)):
                return length, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the gate netlist.")
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--chains", default=os.path.join(RESULTS, "scan_chains.tsv"), help="chain listing")
    parser.add_argument("--liberty", default=os.path.join(PROJECT, "build/platform/asap7/lib/NLDM"), help="Liberty folder")
    parser.add_argument("--models", default=os.path.join(PROJECT, "models"), help="SRAM macro models")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build/scan_shift"), help="folder for models, bench and runs")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--extra", type=int, default=200, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="Verilator's build jobs, at most 4")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()
    args.threads = max(1, min(args.threads, 4))
    for name in ("netlist", "chains", "liberty", "models", "work"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    start = time.time()
    try:
        failures = run(args)
    except Failure as error:
        say(f"FAIL: {error}")
        failures = 1
    say(f"scan shift: {'FAIL' if failures else 'pass'} in {time.time() - start:.0f} s")
    return 1 if failures else 0


def run(args):
    os.makedirs(args.work, exist_ok=True)
    need_file(args.netlist, "netlist")
    need_file(args.chains, "chain listing")
    if not os.path.isdir(args.models):
        raise Failure(f"missing macro model folder: {args.models}")

    # INPUTS
    listing = read_listing(args.chains)
    say(f"read: listing {args.chains}: {len(listing)} chains, {sum(c['length'] for c in listing.values())} flops")
    netlist, used = read_netlist(args.netlist)
    if sorted(listing) != list(range(len(listing))):
        raise Failure(f"listed chains {sorted(listing)} are not 0 to {len(listing) - 1}")
    scan_ports = netlist.ports.get("scan_in", (None, None))[1]
    if not scan_ports or abs(scan_ports[0] - scan_ports[1]) + 1 != len(listing):
        raise Failure(f"the netlist's scan_in is {scan_ports}, the listing has {len(listing)} chains")
    for chain, entry in listing.items():
        if entry["clock"] not in CLOCK_PORTS:
            raise Failure(f"chain {chain} listed on {entry['clock']}, which is no clock port")

    # MODELS
    chosen, models, macro_files, model_ports = prepare_models(netlist, used, args.liberty, args.models, args.work, args.timeout)

    # BUILD, WHILE THE NETLIST IS TRACED
    longest = max(entry["length"] for entry in listing.values())
    cycles = longest + args.extra
    bench, patterns = write_bench(args.work, netlist, listing, cycles, args.seed)
    say(f"bench: {cycles} pattern bits a chain (longest chain {longest} + {args.extra}), seed {args.seed}, "
        f"clk_core {2 * CLOCK_HALF_NS['clk_core']} ns, clk_fab {2 * CLOCK_HALF_NS['clk_fab']} ns, "
        f"resets low for the first 4 cycles of each clock, simulator {args.simulator}")
    build = Build(args, [bench, args.netlist, models] + macro_files)
    build.start()

    # STATIC TRACE
    try:
        liberty = read_liberty(chosen)
        traces, problems = trace_chains(netlist, listing, liberty, model_ports)
    except BaseException:
        build.join()
        raise
    say(f"traced: {len(traces)} chains from scan_out to scan_in through buffers, inverters and scan flops")
    for problem in problems[:5]:
        say(f"FAIL: {problem}")
    failures = len(problems)

    # SIMULATION
    build.result()
    sample_files = simulate(args)
    runs = [read_samples(path, len(listing), cycles) for path in sample_files]

    # CHAINS
    for chain in sorted(listing):
        entry = listing[chain]
        trace = traces[chain]
        clock = entry["clock"]
        length = entry["length"]
        reasons = []
        traced = len(trace["flops"])
        if trace["error"]:
            reasons.append(f"trace: {trace['error']}")
        elif traced != length:
            reasons.append(f"netlist path has {traced} flops, listing {length}")
        other = {root: count for root, count in trace["clocks"].items() if root != clock}
        if other:
            reasons.append("flops clocked from " + ", ".join(f"{root} ({count})" for root, count in sorted(other.items())))
        if trace["error"]:
            inverted = None
            polarity = "unknown"
        else:
            inverted = trace["inversions"] % 2 == 1
            polarity = f"polarity {'inverted' if inverted else 'true'} ({trace['inversions']} inverting stages)"
        sample_runs = [run[clock] for run in runs]
        if inverted is None:
            first = sample_runs[0][length][chain] if length <= cycles else "0"
            inverted = first in "01" and int(first) != patterns[chain][0]
            polarity = f"polarity {'inverted' if inverted else 'true'} as the first bit gives it (path not traced)"
        mismatches, unknown = judge(chain, length, inverted, patterns[chain], sample_runs, cycles)
        checked = cycles + 1 - length
        if unknown:
            reasons.append(f"{len(unknown)} unknown bits, first at cycle {unknown[0]}")
        if mismatches:
            found = found_length(chain, patterns[chain], sample_runs, cycles)
            where = (f"the output gives the pattern back after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
                     if found else "the output gives the pattern back at no length")
            reasons.append(f"{len(mismatches)} of {checked} bits differ, first at cycle {mismatches[0]}; {where}")
        result = "pass" if not reasons else "FAIL: " + "; ".join(reasons)
        say(f"chain {chain:2d}  {clock:8s}  length {length:5d}  {polarity}  checked {checked} bits  {result}")
        failures += bool(reasons)
    return failures


if __name__ == "__main__":
    sys.exit(main())
