#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2"
CELL_LIBERTY = PDK / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_MODELS = [PDK / f"libs.ref/sg13g2_sram/verilog/{SRAM}.v",
               PDK / "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH = ROOT / "tb/cwbf_scan_tb.sv"
NETLIST_TCL = ROOT / "scripts/scan_shift_sim.tcl"

# LEVELS
# Chain c of group g is top chain 4g + c. The top's own chains are 16 to 19.
GROUP_CHAINS = {0: "CLK", 1: "CLK", 2: "CLK", 3: "CLK_D2"}
TOP_CHAINS = {4 * g + c: f"group {g} {clock}" for g in range(4) for c, clock in GROUP_CHAINS.items()}
TOP_CHAINS.update({16: "CLK", 17: "CLK_D4", 18: "CLK_D4", 19: "HCLK"})
GROUP_INSTANCES = [f"u_group{g}" for g in range(4)]

# RESET SCENARIOS
# Port values in shift mode; every other input is unknown.
SHIFT = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "hresetn": 1}
SCENARIOS = {
    "shift": {},
    "rst_n": {"rst_n": 0},
    "hresetn": {"hresetn": 0},
}


class Failure(Exception):
    def __init__(self, message, members=()):
        super().__init__(message)
        self.members = list(members)


def latest_database(folder):
    """The stage database written last, so that a stale later stage is passed over."""
    databases = sorted(folder.glob("[2-9]_*.odb"), key=lambda path: (path.stat().st_mtime, path.name))
    if not databases:
        raise Failure(f"no database in {folder}")
    return databases[-1]


def run(command, log, env=None, timeout=600):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        raise Failure(f"{command[0]} stopped with status {result.returncode}, see {log}")


# LIBERTY
# Only what the checks need: pin directions and functions, and each flip-flop's
# clear and preset conditions.

def liberty_groups(text, start, end):
    """Yield (kind, name, body start, body end) for the groups directly inside text[start:end]."""
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = header.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index, end)
            if not brace:
                raise Failure("unbalanced braces in the Liberty file")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def liberty_attribute(text, start, end, name):
    match = re.compile(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;').search(text, start, end)
    return match.group(1).strip() if match else None


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    library = next(liberty_groups(text, 0, len(text)))
    cells = {}
    for kind, name, start, end in liberty_groups(text, library[2], library[3]):
        if kind != "cell":
            continue
        cell = {"pins": {}, "ff": None, "sequential": False}
        for group, pin, pin_start, pin_end in liberty_groups(text, start, end):
            if group == "pin":
                direction = liberty_attribute(text, pin_start, pin_end, "direction")
                function = liberty_attribute(text, pin_start, pin_end, "function")
                cell["pins"][pin] = (direction, function)
            elif group in ("ff", "latch", "statetable"):
                cell["sequential"] = True
                if group == "ff":
                    cell["ff"] = {
                        "clear": liberty_attribute(text, pin_start, pin_end, "clear"),
                        "preset": liberty_attribute(text, pin_start, pin_end, "preset"),
                        "state": [part.strip() for part in pin.split(",")],
                    }
        cells[name] = cell
    return cells


def parse_function(text):
    """Liberty expression to a tree for evaluate(), whose values are 0, 1 and None (unknown)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise Failure(f"bad Liberty function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise Failure(f"bad Liberty function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# NETLIST
# The structural Verilog that OpenROAD writes: port and wire declarations,
# assigns and named port connections.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}', found '{token}'")
        return token

    def width_range():
        if tokens[position] != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression(module):
        bits = []
        token = take()
        if token == "{":
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        if tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        vector = module["vectors"].get(token)
        if vector:
            high, low = vector
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        take("module")
        module = {"name": take(), "ports": {}, "vectors": {}, "assigns": [], "instances": []}
        modules[module["name"]] = module
        if tokens[position] == "(":
            while take() != ";":
                pass
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                vector = width_range()
                names = []
                while True:
                    names.append(take())
                    if take() == ";":
                        break
                for name in names:
                    if vector:
                        module["vectors"][name] = vector
                    if keyword != "wire":
                        module["ports"][name] = keyword
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module["assigns"].extend(zip(left, right))
            else:
                instance = {"cell": keyword, "name": take(), "pins": {}}
                take("(")
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance["pins"][pin] = [] if tokens[position] == ")" else expression(module)
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module["instances"].append(instance)
        take("endmodule")
    return modules


def port_bits(module, port):
    vector = module["vectors"].get(port)
    if not vector:
        return [port]
    high, low = vector
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def verilog_ports(path):
    """Port directions and widths of a model, read from its ANSI or non-ANSI declarations."""
    module = {"ports": {}, "vectors": {}}
    for direction, high, low, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?)\s*[;)]",
            Path(path).read_text()):
        for name in re.split(r"[\s,]+", names.strip()):
            if name:
                module["ports"][name] = direction
                if high:
                    module["vectors"][name] = (int(high), int(low))
    return module


class Design:
    """The flattened netlist: cells with their pins' nets, net drivers, ports."""

    def __init__(self, modules, top, cells, macros):
        self.parent = {}
        self.instances = []
        self.cells = cells
        self.macros = macros
        self.ports = modules[top]["ports"]
        self.port_nets = {}
        self.modules = modules
        self.flatten(modules[top], "", {})
        for name, direction in self.ports.items():
            for bit in port_bits(modules[top], name):
                self.port_nets[self.find(bit)] = (bit, direction)
        self.driver = {}
        for index, instance in enumerate(self.instances):
            instance["pins"] = {pin: self.find(net) for pin, net in instance["pins"].items()}
            for pin, net in instance["pins"].items():
                if self.direction(instance["cell"], pin) == "output":
                    self.driver[net] = (index, pin)
        self.by_name = {instance["name"]: index for index, instance in enumerate(self.instances)}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, binding):
        def flat(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module["assigns"]:
            self.union(flat(left), flat(right))
        for instance in module["instances"]:
            child = self.modules.get(instance["cell"])
            if child is not None:
                inner = {}
                for pin, nets in instance["pins"].items():
                    for bit, net in zip(port_bits(child, pin), nets):
                        inner[bit] = flat(net)
                self.flatten(child, prefix + instance["name"] + "/", inner)
                continue
            pins = {}
            for pin, nets in instance["pins"].items():
                if len(nets) == 1:
                    pins[pin] = flat(nets[0])
                else:
                    macro = self.macros.get(instance["cell"])
                    names = port_bits(macro, pin) if macro else [f"{pin}[{bit}]" for bit in reversed(range(len(nets)))]
                    for name, net in zip(names, nets):
                        pins[name] = flat(net)
            self.instances.append({"cell": instance["cell"], "name": prefix + instance["name"], "pins": pins})

    def direction(self, cell, pin):
        if cell in self.cells:
            entry = self.cells[cell]["pins"].get(pin)
            if entry is None:
                raise Failure(f"cell {cell} has no pin {pin}")
            return entry[0]
        macro = self.macros.get(cell)
        if macro is None:
            raise Failure(f"no model for cell {cell}")
        return macro["ports"].get(pin.split("[")[0])

    def is_flop(self, index):
        cell = self.cells.get(self.instances[index]["cell"])
        return bool(cell and cell["ff"])


# CHAIN TRACE
# From scan_out back to scan_in through buffers and inverters, flip-flop by
# flip-flop through Q and SCD.

def trace_chain(design, chain):
    out_net = design.find(f"scan_out[{chain}]")
    net = out_net
    members = []
    parities = []
    parity = 0
    seen = set()
    while True:
        port = design.port_nets.get(net)
        if port and port[1] == "input":
            if port[0] != f"scan_in[{chain}]":
                raise Failure(f"chain {chain} starts at {port[0]}", members)
            break
        if net.startswith("1'b"):
            raise Failure(f"chain {chain}: scan_out[{chain}] traces to a constant {net[-1]}", members)
        if net not in design.driver:
            where = f"{design.instances[members[-1]]['name']}/SCD" if members else f"scan_out[{chain}]"
            raise Failure(f"chain {chain} is cut: nothing drives {where}", members)
        index, pin = design.driver[net]
        instance = design.instances[index]
        cell = design.cells.get(instance["cell"])
        function = cell["pins"][pin][1] if cell else None
        if cell and cell["ff"] and "SCD" in cell["pins"]:
            if index in seen:
                raise Failure(f"chain {chain} loops at {instance['name']}", members)
            seen.add(index)
            state = cell["ff"]["state"]
            parities.append(parity ^ (function == state[1]))
            members.append(index)
            parity = 0
            if "SCD" not in instance["pins"]:
                raise Failure(f"chain {chain} is cut: {instance['name']}/SCD is unconnected", members)
            net = instance["pins"]["SCD"]
        elif cell and function in ("0", "1"):
            raise Failure(f"chain {chain} ends on a tie cell at {function}", members)
        elif cell and function in ("A", "!(A)", "!A") and "A" in instance["pins"]:
            parity ^= function != "A"
            net = instance["pins"]["A"]
        else:
            raise Failure(f"chain {chain} passes through {instance['cell']} {instance['name']}", members)
    members.reverse()
    # parities[k] is the inversion from flop k's Q to the next element; after
    # the reversal the first entry is the link from scan_in.
    links = [parity] + list(reversed(parities))
    return members, links


# RESET CONES
# Each reset pin's value is computed from the ports with flip-flops, latches
# and macros as unknown. In shift mode every pin must follow a reset port.

class Evaluator:
    def __init__(self, design, ports):
        self.design = design
        self.ports = ports
        self.values = {}
        self.functions = {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net.startswith("1'b"):
            return int(net[-1])
        port = self.design.port_nets.get(net)
        if port and port[1] == "input":
            value = self.ports.get(port[0])
        elif net not in self.design.driver:
            value = None
        else:
            index, pin = self.design.driver[net]
            instance = self.design.instances[index]
            cell = self.design.cells.get(instance["cell"])
            if cell is None or cell["sequential"]:
                value = None
            else:
                function = cell["pins"][pin][1]
                if function is None:
                    value = None
                else:
                    self.values[net] = None
                    tree = self.tree(function)
                    value = evaluate(tree, lambda name: self.net(instance["pins"][name])
                                     if name in instance["pins"] else None)
        self.values[net] = value
        return value

    def tree(self, function):
        if function not in self.functions:
            self.functions[function] = parse_function(function)
        return self.functions[function]

    def flop_state(self, index):
        """0 or 1 when the flop is held in reset, 'hold' when not, None when unknown."""
        instance = self.design.instances[index]
        ff = self.design.cells[instance["cell"]]["ff"]
        pins = instance["pins"]

        def pin_value(name):
            return self.net(pins[name]) if name in pins else None

        clear = evaluate(self.tree(ff["clear"]), pin_value) if ff["clear"] else 0
        preset = evaluate(self.tree(ff["preset"]), pin_value) if ff["preset"] else 0
        if clear is None or preset is None:
            return None
        if clear and preset:
            return None
        if clear:
            return 0
        if preset:
            return 1
        return "hold"


# REPORTS

def read_report(folder):
    """Chain members in order from the flow's report: lines of chain, optional clock, flip-flop."""
    for path in (folder / "reports/scan_chains.txt", folder / "scan_chains.txt"):
        if path.exists():
            break
    else:
        raise Failure(f"no chain report in {folder}")
    chains = {}
    clocks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) not in (2, 3) or not words[0].isdigit():
            continue
        chain = int(words[0])
        chains.setdefault(chain, []).append(words[-1].replace("\\", ""))
        if len(words) == 3:
            clocks.setdefault(chain, set()).add(words[1])
    return chains, clocks


def reference_chains(level, group_report, top_report):
    if level == "group":
        return {chain: group_report.get(chain, []) for chain in GROUP_CHAINS}
    reference = {}
    for chain in TOP_CHAINS:
        if chain < 16:
            group, local = divmod(chain, 4)
            names = [f"{GROUP_INSTANCES[group]}/{name}" for name in group_report.get(local, [])]
            names = top_report.get(chain, []) + names if chain in top_report else names
        else:
            names = top_report.get(chain, [])
        reference[chain] = names
    return reference


# PATTERNS

def prbs(length, seed):
    """PRBS-15 (x^15 + x^14 + 1)."""
    state = (seed & 0x7FFF) or 1
    bits = []
    for _ in range(length):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


class Schedule:
    """Stimulus rows and the chains' expected response, shifted in step."""

    def __init__(self, chains, resets, links):
        self.chains = chains
        self.resets = resets
        self.links = links
        self.state = {chain: [None] * len(members) for chain, members in chains.items()}
        self.rows = []
        self.expected = []
        self.phase = []

    def row(self, phase, inputs, pulse=1, rst_n=1, hresetn=1):
        scenario = "rst_n" if not rst_n else "hresetn" if not hresetn else "shift"
        expected = {}
        for chain, state in self.state.items():
            reset = self.resets[chain][scenario]
            for position, value in enumerate(reset):
                if value != "hold":
                    state[position] = value
            links = self.links[chain]
            last = state[-1] if state else None
            expected[chain] = None if last is None else last ^ links[-1]
            if pulse and state:
                incoming = [inputs[chain] ^ links[0]] + [None if bit is None else bit ^ link
                                                         for bit, link in zip(state[:-1], links[1:-1])]
                for position, value in enumerate(reset):
                    if value == "hold":
                        state[position] = incoming[position]
        self.rows.append((hresetn, rst_n, pulse, inputs))
        self.expected.append(expected)
        self.phase.append(phase)

    def stream(self, phase, bits_by_chain):
        for cycle in range(len(next(iter(bits_by_chain.values())))):
            self.row(phase, {chain: bits[cycle] for chain, bits in bits_by_chain.items()})

    def idle(self, phase, cycles, rst_n=1, hresetn=1):
        for _ in range(cycles):
            self.row(phase, {chain: 0 for chain in self.chains}, pulse=0, rst_n=rst_n, hresetn=hresetn)


def build_schedule(chains, resets, links, reset_ports, zero_positions):
    longest = max(len(members) for members in chains.values())
    schedule = Schedule(chains, resets, links)

    # Flush: all ones, all zeros, 0011 and a PRBS, followed by the chain's length.
    count = longest + 8
    flush = {}
    for chain in chains:
        flush[chain] = ([1] * count + [0] * count + [0, 0, 1, 1] * math.ceil(count / 4)
                        + prbs(2 * count + longest, 0x1234 + 97 * chain))
    schedule.stream("flush", flush)

    # Load with the reset registers at 0, hold with the resets high, unload.
    def load(seed):
        bits = {}
        for chain, members in chains.items():
            pattern = prbs(longest, seed + 131 * chain)
            for position in zero_positions.get(chain, []):
                pattern[longest - 1 - position] = 0
            bits[chain] = pattern
        return bits

    schedule.stream("load", load(0x0F0F))
    schedule.idle("hold", 8)
    schedule.stream("unload", {chain: [1] * longest for chain in chains})

    # A reset pulse between load and unload, once for each reset port.
    for number, port in enumerate(reset_ports):
        schedule.stream(f"load {port}", load(0x2A2A + number))
        schedule.idle(f"{port} low", 2, **{port: 0})
        schedule.idle(f"{port} high", 2)
        schedule.stream(f"unload {port}", {chain: [0, 1] * (longest // 2) + [0] * (longest % 2) for chain in chains})
    return schedule


# FAULTS
# The self-test breaks a copy of the netlist: "swap" exchanges the SCD
# connections of two flip-flops on one chain, "cut" leaves one SCD unconnected,
# and "enable" ties one SCE low, which only the simulation can see. At the
# top, "bypass" drives group 0's rst_n from its last reset register, as if the
# test_mode bypass were missing.

def inject_bypass_fault(path):
    text = path.read_text()
    register = re.search(r"\\?u_clkgen\.rst_stage3_group0\S*\s*\(", text)
    group = re.search(r"\bu_group0\s*\(", text)
    if not register or not group:
        raise Failure("self-test: u_clkgen.rst_stage3_group0 or u_group0 not found")
    output = re.compile(r"\.Q\(([^()]*)\)").search(text, register.end(), text.index(";", register.end()))
    reset = re.compile(r"\.rst_n\(([^()]*)\)").search(text, group.end(), text.index(";", group.end()))
    if not output or not reset:
        raise Failure("self-test: no Q of the reset register or no rst_n of u_group0")
    text = text[:reset.start(1)] + output.group(1) + text[reset.end(1):]
    print(f"self-test: u_group0/rst_n driven by {output.group(1).strip()}, the bypass left out")
    path.write_text(text)


def inject_fault(path, fault, members):
    text = path.read_text()
    positions = [len(members) // 3, 2 * len(members) // 3] if fault == "swap" else [len(members) // 2]
    pin = "SCE" if fault == "enable" else "SCD"
    spans = []
    for position in positions:
        local = members[position].split("/")[-1]
        match = re.search(r"(?:\\" + re.escape(local) + r" |\b" + re.escape(local) + r")\s*\(", text)
        if not match:
            raise Failure(f"self-test: {local} not found in {path}")
        end = text.index(";", match.end())
        connection = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, match.end(), end)
        if not connection:
            raise Failure(f"self-test: {local} has no {pin} connection")
        spans.append((connection.start(1), connection.end(1), local))
    if fault == "swap":
        (first_start, first_end, first), (second_start, second_end, second) = sorted(spans)
        first_net = text[first_start:first_end]
        second_net = text[second_start:second_end]
        text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
        print(f"self-test: SCD of {first} and {second} swapped")
    elif fault == "cut":
        start, end, name = spans[0]
        text = text[:start] + text[end:]
        print(f"self-test: SCD of {name} left unconnected")
    else:
        start, end, name = spans[0]
        text = text[:start] + "1'b0" + text[end:]
        print(f"self-test: SCE of {name} tied low")
    path.write_text(text)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a scan-inserted netlist.")
    parser.add_argument("level", choices=["group", "top"])
    parser.add_argument("--build", default="build/dft-sim", help="scratch folder")
    parser.add_argument("--fault", choices=["swap", "cut", "enable", "bypass"], help="self-test on a broken copy")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--database", help="the level's database, in place of its latest stage")
    arguments = parser.parse_args()
    started = time.time()

    for tool in ("openroad", "yosys", "verilator"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not installed")
    for path in [CELL_LIBERTY, BENCH, NETLIST_TCL] + SRAM_MODELS:
        if not path.exists():
            raise Failure(f"missing {path}")

    work = (ROOT / arguments.build / (arguments.level + (f"-{arguments.fault}" if arguments.fault else ""))).resolve()
    work.mkdir(parents=True, exist_ok=True)
    group_build = ROOT / "build/cwbf_group"
    top_build = ROOT / "build/cwbf_top"

    # NETLISTS
    levels = ["group"] if arguments.level == "group" else ["top", "group"]
    netlists = {}
    for level in levels:
        database = latest_database(group_build if level == "group" else top_build)
        if arguments.database and level == arguments.level:
            database = Path(os.path.abspath(arguments.database))
            if not database.exists():
                raise Failure(f"missing {database}")
        netlist = work / f"cwbf_{level}.v"
        environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(NETLIST_TCL)],
            work / f"write_{level}.log", env=environment)
        if not netlist.exists():
            raise Failure(f"openroad wrote no netlist from {database}")
        print(f"netlist {level}: {os.path.relpath(database, ROOT)}, written {time.ctime(database.stat().st_mtime)}")
        netlists[level] = netlist

    group_report, _ = read_report(group_build)
    top_report, top_clocks = read_report(top_build) if arguments.level == "top" else ({}, {})
    expected_chains = GROUP_CHAINS if arguments.level == "group" else TOP_CHAINS
    reference_names = reference_chains(arguments.level, group_report, top_report)

    if arguments.fault == "bypass":
        if arguments.level != "top":
            raise Failure("self-test: the bypass fault is for the top")
        inject_bypass_fault(netlists["top"])
    elif arguments.fault:
        own = group_report if arguments.level == "group" else top_report
        target = 1 if arguments.level == "group" else 17
        names = own.get(target, [])
        if len(names) < 4:
            raise Failure(f"self-test: chain {target} is not in the report")
        inject_fault(netlists[arguments.level], arguments.fault, names)

    # DESIGN
    cells = read_liberty(CELL_LIBERTY)
    macros = {SRAM: verilog_ports(SRAM_MODELS[0])}
    modules = {}
    for netlist in netlists.values():
        modules.update(read_netlist(netlist))
    design = Design(modules, "cwbf_" + arguments.level, cells, macros)
    flops = [index for index in range(len(design.instances)) if design.is_flop(index)]
    print(f"design: {len(design.instances)} cells, {len(flops)} flip-flops")

    problems = []
    for chain, clocks in top_clocks.items():
        if clocks != {expected_chains.get(chain)}:
            problems.append(f"chain {chain}: the report gives clock {' '.join(sorted(clocks))}, "
                            f"the specification {expected_chains.get(chain)}")
    chains = {}
    links = {}
    traced = {}
    broken = set()
    for chain in expected_chains:
        names = reference_names[chain]
        if not names:
            problems.append(f"chain {chain} is missing from the flow's report")
        missing = [name for name in names if name not in design.by_name]
        if missing:
            problems.append(f"chain {chain}: {len(missing)} flip-flops of the report are not in the netlist, first {missing[0]}")
        try:
            members, chain_links = trace_chain(design, chain)
            traced[chain] = members
            traced_names = [design.instances[index]["name"] for index in members]
            if traced_names != names:
                first = next((k for k, (a, b) in enumerate(zip(traced_names, names)) if a != b),
                             min(len(traced_names), len(names)))
                problems.append(f"chain {chain}: the netlist has {len(traced_names)} flip-flops, the report "
                                f"{len(names)}, first difference at position {first}")
        except Failure as failure:
            problems.append(str(failure))
            traced[chain] = failure.members
            broken.add(chain)
            traced_names, chain_links = None, None
        chains[chain] = [design.by_name[name] for name in names if name in design.by_name]
        links[chain] = chain_links if traced_names == names else [0] * (len(chains[chain]) + 1)

    on_chains = set(index for members in traced.values() for index in members)
    off_chain = [design.instances[index]["name"] for index in flops if index not in on_chains]
    if off_chain:
        problems.append(f"{len(off_chain)} flip-flops are on no chain, first {off_chain[0]}")

    # RESETS
    # The expected response follows the specification: nothing resets while
    # shifting, a low rst_n clears the CLK, CLK_D2 and CLK_D4 chains and a low
    # hresetn the HCLK chain. Only a reset pin tied inactive keeps its flop.
    # The reset cones are traced as well, to name the flip-flops that differ.
    reset_ports = ["rst_n"] if arguments.level == "group" else ["rst_n", "hresetn"]
    evaluators = {name: Evaluator(design, dict(SHIFT, **ports)) for name, ports in SCENARIOS.items()}
    constant = Evaluator(design, {})
    resets = {}
    for chain, members in chains.items():
        port = "hresetn" if expected_chains[chain] == "HCLK" else "rst_n"
        resets[chain] = {name: [] for name in SCENARIOS}
        differ = []
        for index in members:
            ff = design.cells[design.instances[index]["cell"]]["ff"]
            value = "hold" if constant.flop_state(index) == "hold" else 0 if ff["clear"] else 1
            for name, evaluator in evaluators.items():
                expected = value if name == port else "hold"
                resets[chain][name].append(expected)
                if evaluator.flop_state(index) != expected and index not in differ:
                    differ.append(index)
        if differ:
            problems.append(f"chain {chain}: {len(differ)} reset pins do not follow {port} in shift mode, "
                            f"first {design.instances[differ[0]]['name']}")
    zero_positions = {chain: [k for k, index in enumerate(members)
                              if re.search(r"rst_stage|rst_sync", design.instances[index]["name"])]
                      for chain, members in chains.items()}

    # SIMULATION
    schedule = build_schedule(chains, resets, links, reset_ports, zero_positions)
    width = len(expected_chains)
    stimulus = work / "stimulus.hex"
    with open(stimulus, "w") as output:
        for hresetn, rst_n, pulse, inputs in schedule.rows:
            word = (hresetn << (width + 2)) | (rst_n << (width + 1)) | (pulse << width)
            for chain, bit in inputs.items():
                word |= bit << chain
            output.write(f"{word:x}\n")

    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models}"],
        work / "cells.log")
    binary = work / "obj" / "Vcwbf_scan_tb"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "cwbf_scan_tb", "+define+FUNCTIONAL", "--Mdir", str(work / "obj"),
               "-o", binary.name]
    if arguments.level == "top":
        command.append("+define+SCAN_TOP")
    command += [str(BENCH), str(models)] + [str(path) for path in SRAM_MODELS] + [str(path) for path in netlists.values()]
    compile_started = time.time()
    run(command, work / "verilator.log", timeout=1800)
    print(f"verilator: {time.time() - compile_started:.0f} s to build")
    run([str(binary), f"+stimulus={stimulus}", f"+cycles={len(schedule.rows)}"], work / "sim.log")

    responses = {}
    finished = False
    for line in (work / "sim.log").read_text().splitlines():
        words = line.split()
        if words[:2] == ["SCAN", "END"]:
            finished = True
        elif len(words) == 3 and words[0] == "SCAN":
            responses[int(words[1])] = int(words[2], 16)
    if not finished or len(responses) != len(schedule.rows):
        raise Failure(f"the simulation gave {len(responses)} of {len(schedule.rows)} cycles, see {work / 'sim.log'}")

    # RESULTS
    checked = {chain: 0 for chain in expected_chains}
    mismatches = {chain: [] for chain in expected_chains}
    for row, expected in enumerate(schedule.expected):
        for chain, value in expected.items():
            if value is None:
                continue
            checked[chain] += 1
            seen = (responses[row] >> chain) & 1
            if seen != value:
                mismatches[chain].append((row, schedule.phase[row], value, seen))

    print(f"{'chain':>5} {'clock':<14} {'length':>6} {'report':>6} {'checked':>8} {'mismatches':>10}  reset by rst_n / hresetn")
    for chain in expected_chains:
        length = "broken" if chain in broken else len(traced[chain])
        cleared = [sum(1 for value in resets[chain][name] if value != "hold") for name in reset_ports]
        print(f"{chain:>5} {expected_chains[chain]:<14} {length:>6} {len(reference_names[chain]):>6} "
              f"{checked[chain]:>8} {len(mismatches[chain]):>10}  {' / '.join(map(str, cleared))}")
        if not checked[chain]:
            problems.append(f"chain {chain}: no bit checked")
    for chain in expected_chains:
        for row, phase, value, seen in mismatches[chain][:3]:
            print(f"  chain {chain} cycle {row} ({phase}): expected {value}, scan_out {seen}")
        if mismatches[chain]:
            problems.append(f"chain {chain}: {len(mismatches[chain])} mismatches")

    for problem in problems:
        print(f"ERROR: {problem}")
    print(f"{len(schedule.rows)} shift cycles, {time.time() - started:.0f} s")
    if problems:
        raise Failure(f"{len(problems)} problems")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"ERROR: {failure}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"ERROR: {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")
