#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY_DIR = PLATFORM / "lib" / "NLDM"
TOP = "lifou_sg"
FLAVOURS = ("RVT", "LVT", "SLVT")
COMBINATIONAL_LIBRARIES = ("asap7sc7p5t_AO_{}_SS_nldm_211120.lib.gz", "asap7sc7p5t_OA_{}_SS_nldm_211120.lib.gz",
                           "asap7sc7p5t_SIMPLE_{}_SS_nldm_211120.lib.gz",
                           "asap7sc7p5t_INVBUF_{}_SS_nldm_220122.lib.gz")
SEQUENTIAL_LIBRARY = "asap7sc7p5t_SEQ_{}_SS_nldm_220123.lib"
MACROS = ("fakeram_256x128", "fakeram_256x64")
RTL_CLOCK_GATE = "ICGx1_ASAP7_75t_R"
HELD_INPUTS = {"scan_en": 0}
PATTERN_WIDTH = 512
SEED = 0x5217
YOSYS_TIMEOUT = 900
PROOF_TIMEOUT = 1200
ROUNDS = 3

GATES = {
    "$_BUF_": ("buf", "A"), "$_NOT_": ("not", "A"), "$_AND_": ("and", "AB"), "$_OR_": ("or", "AB"),
    "$_XOR_": ("xor", "AB"), "$_NAND_": ("nand", "AB"), "$_NOR_": ("nor", "AB"), "$_XNOR_": ("xnor", "AB"),
    "$_ANDNOT_": ("andnot", "AB"), "$_ORNOT_": ("ornot", "AB"), "$_MUX_": ("mux", "ABS"),
    "$_NMUX_": ("nmux", "ABS"),
}
VERILOG = {
    "buf": "{0}", "not": "~{0}", "and": "{0} & {1}", "or": "{0} | {1}", "xor": "{0} ^ {1}",
    "nand": "~({0} & {1})", "nor": "~({0} | {1})", "xnor": "~({0} ^ {1})", "andnot": "{0} & ~{1}",
    "ornot": "{0} | ~{1}", "mux": "{2} ? {1} : {0}", "nmux": "~({2} ? {1} : {0})",
}


class CheckError(Exception):
    pass


def run(command, timeout, log):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, log {log}")
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, log {log}")
    return Path(log).read_text(errors="replace")


def need(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return str(path)


# liberty functions of the sequential cells

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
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
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"cannot read function {text}")
    return tree


def evaluate_tree(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate_tree(tree[1], values, mask) & mask
    left = evaluate_tree(tree[1], values, mask)
    right = evaluate_tree(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def sequential_cells(names):
    cells = {}
    for flavour in FLAVOURS:
        text = Path(need(LIBRARY_DIR / SEQUENTIAL_LIBRARY.format(flavour))).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            if name not in names:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start:end])
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CheckError(f"no liberty cell for {', '.join(missing)}")
    return cells


def read_cell(name, text):
    cell = {"pins": {}}
    pins = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*(?:pg_)?pin\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, pin) in enumerate(pins):
        body = text[start:pins[index + 1][0] if index + 1 < len(pins) else len(text)]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
        cell["pins"][pin] = {
            "direction": direction.group(1) if direction else None,
            "function": parse_function(function.group(1)) if function else None,
            "roles": set(re.findall(r"\b(clock_gate_\w+_pin)\s*:\s*true", body)),
        }
    gating = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S)
    if gating:
        if not gating.group(1).startswith("latch_posedge"):
            raise CheckError(f"{name}: clock gate style {gating.group(1)} is not handled")
        cell["kind"] = "clock gate"
        roles = {pin: data["roles"] for pin, data in cell["pins"].items()}
        cell["clock"] = [pin for pin, role in roles.items() if "clock_gate_clock_pin" in role]
        cell["enables"] = [pin for pin, role in roles.items()
                           if role & {"clock_gate_enable_pin", "clock_gate_test_pin"}]
        cell["output"] = [pin for pin, role in roles.items() if "clock_gate_out_pin" in role]
        if len(cell["clock"]) != 1 or len(cell["output"]) != 1 or not cell["enables"]:
            raise CheckError(f"{name}: clock gate pins not found")
    elif flop:
        body = flop.group(3)
        next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", body)
        clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", body)
        if not next_state or not clocked_on or re.search(r"\b(clear|preset)\s*:", body):
            raise CheckError(f"{name}: only a plain clocked flip-flop is handled")
        if not re.fullmatch(r"\w+", clocked_on.group(1).strip()):
            raise CheckError(f"{name}: clock {clocked_on.group(1)} is not a pin")
        cell["kind"] = "register"
        cell["state"] = (flop.group(1), flop.group(2))
        cell["next"] = parse_function(next_state.group(1))
        cell["clock"] = clocked_on.group(1).strip()
    else:
        raise CheckError(f"{name}: neither a flip-flop nor a clock gate")
    return cell


# one design, cut at its registers

class Side:
    def __init__(self, label, path):
        self.label = label
        self.definition = {}
        self.inputs = {}
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        self.macro_roots = {}
        self.points = {}
        self.next_signal = 0
        module = json.loads(Path(path).read_text())["modules"].get(TOP)
        if module is None:
            raise CheckError(f"{path}: no module {TOP}")
        self.module = module
        used = [bit for item in module["netnames"].values() for bit in item["bits"] if isinstance(bit, int)]
        used += [bit for cell in module["cells"].values() for bits in cell["connections"].values()
                 for bit in bits if isinstance(bit, int)]
        self.next_signal = 1 + max(used, default=1)
        self.ports = {name: (port["direction"], port["bits"]) for name, port in module["ports"].items()}

    def copy(self):
        side = Side.__new__(Side)
        side.__dict__.update(self.__dict__)
        side.definition = dict(self.definition)
        side.inputs = dict(self.inputs)
        side.points = {}
        side.registers = {name: dict(register) for name, register in self.registers.items()}
        side.macro_roots = {}
        return side

    def fresh(self, definition):
        signal = self.next_signal
        self.next_signal += 1
        self.definition[signal] = definition
        return signal

    def constant(self, value):
        return self.fresh(("const", value))

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.fresh(("input", key))
        return self.inputs[key]

    def bit(self, bit):
        if isinstance(bit, str):
            return self.constant(1 if bit == "1" else 0)
        return bit

    def gate(self, operator, *arguments):
        return self.fresh((operator,) + tuple(arguments))

    def lower(self, tree, variables):
        kind = tree[0]
        if kind == "var":
            if tree[1] not in variables:
                raise CheckError(f"function reads {tree[1]}, which is not a pin")
            return variables[tree[1]]
        if kind == "const":
            return self.constant(tree[1])
        if kind == "not":
            return self.gate("not", self.lower(tree[1], variables))
        return self.gate(kind, self.lower(tree[1], variables), self.lower(tree[2], variables))

    def port_names(self):
        names = {}
        for name, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index}]"
                names.setdefault(bit, (direction, label))
        return names

    def read(self, cells):
        port_names = self.port_names()
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            name = name.lstrip("\\")
            if kind == "$scopeinfo":
                continue
            if kind in GATES:
                operator, pins = GATES[kind]
                self.definition[connections["Y"][0]] = (operator,) + tuple(
                    self.bit(connections[pin][0]) for pin in pins)
            elif kind == "$_DFF_P_":
                self.registers[name] = {
                    "pins": {"D": self.bit(connections["D"][0])}, "clock": self.bit(connections["C"][0]),
                    "outputs": [(connections["Q"][0], ("var", "IQ"))], "state": ("IQ", "IQN"),
                    "next": ("var", "D"), "type": kind,
                }
            elif kind in MACROS:
                self.macros[name] = {pin: (cell["port_directions"][pin], bits) for pin, bits in connections.items()}
                for pin, bits in connections.items():
                    if cell["port_directions"][pin] == "output":
                        for index, bit in enumerate(bits):
                            self.definition[bit] = ("input", f"macro:{name}.{pin}[{index}]")
            elif kind in cells and cells[kind]["kind"] == "register":
                library = cells[kind]
                pins = {pin: self.bit(bits[0]) for pin, bits in connections.items()
                        if library["pins"].get(pin, {}).get("direction") == "input"}
                outputs = [(bits[0], library["pins"][pin]["function"]) for pin, bits in connections.items()
                           if library["pins"].get(pin, {}).get("direction") == "output"]
                if any(function is None for _, function in outputs):
                    raise CheckError(f"{kind}: output without a function")
                self.registers[name] = {
                    "pins": pins, "clock": pins[library["clock"]], "outputs": outputs,
                    "state": library["state"], "next": library["next"], "type": kind,
                }
            elif kind in cells and cells[kind]["kind"] == "clock gate":
                library = cells[kind]
                output = connections[library["output"][0]][0]
                self.clock_gates[output] = {
                    "name": name, "clock": self.bit(connections[library["clock"][0]][0]),
                    "enables": [self.bit(connections[pin][0]) for pin in library["enables"] if pin in connections],
                }
                self.definition[output] = ("input", f"gated clock:{self.label}:{name}")
            else:
                raise CheckError(f"{self.label}: cell {name} of type {kind} is not handled")
        for bit, (direction, label) in port_names.items():
            if direction == "input" and bit not in self.definition:
                if label in HELD_INPUTS:
                    self.definition[bit] = ("const", HELD_INPUTS[label])
                else:
                    self.definition[bit] = ("input", f"port:{label}")
                    self.inputs[f"port:{label}"] = bit

    def polarity(self, register):
        """True when the cell stores the complement of D."""
        if "D" not in register["pins"]:
            raise CheckError(f"register of type {register['type']} has no D pin")
        values = {pin: 0 for pin in register["pins"]}
        results = []
        for data in (0, 1):
            values["D"] = data
            results.append(evaluate_tree(register["next"], values, 1))
        if results == [0, 1]:
            return False
        if results == [1, 0]:
            return True
        raise CheckError(f"register of type {register['type']} does not store D with its other inputs at 0")

    def clock_path(self, signal):
        """The root port, its inversion and the enables of the clock gates on the way."""
        enables = []
        parity = 0
        for _ in range(256):
            if signal in self.clock_gates:
                gate = self.clock_gates[signal]
                enables.append(gate["enables"])
                signal = gate["clock"]
                continue
            definition = self.definition.get(signal)
            if definition is None:
                return None, parity, enables
            if definition[0] == "buf":
                signal = definition[1]
            elif definition[0] == "not":
                parity ^= 1
                signal = definition[1]
            elif definition[0] == "input" and definition[1].startswith("port:"):
                return definition[1][5:], parity, enables
            else:
                return None, parity, enables
        return None, parity, enables

    def enable_signal(self, enables):
        signal = None
        for group in enables:
            either = group[0]
            for other in group[1:]:
                either = self.gate("or", either, other)
            signal = either if signal is None else self.gate("and", signal, either)
        return signal

    def cut(self, register_keys, held):
        """Replace every register by an input named after its RTL register, and add its next state
        as a point. held maps RTL names of removed registers to their constant."""
        for name, register in self.registers.items():
            key = register_keys.get(name)
            if key is None:
                continue
            inverted = self.polarity(register)
            if key in held:
                current = self.constant(held[key])
            else:
                current = self.input(f"reg:{key}")
            state = self.gate("not", current) if inverted else current
            variables = {register["state"][0]: state, register["state"][1]: self.gate("not", state)}
            for bit, function in register["outputs"]:
                self.definition[bit] = ("buf", self.lower(function, variables))
            following = self.lower(register["next"], register["pins"])
            if inverted:
                following = self.gate("not", following)
            root, parity, enables = self.clock_path(register["clock"])
            register["root"] = (root, parity)
            if enables:
                following = self.gate("mux", current, following, self.enable_signal(enables))
            self.points[f"next:{key}"] = following

    def add_outputs(self):
        for name, (direction, bits) in self.ports.items():
            if direction != "output":
                continue
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index}]"
                self.points[f"port:{label}"] = self.bit(bit)
        for name, pins in self.macros.items():
            for pin, (direction, bits) in pins.items():
                if direction != "input":
                    continue
                if pin == "clk":
                    self.macro_roots[name] = self.clock_path(self.bit(bits[0]))[:2]
                    continue
                for index, bit in enumerate(bits):
                    self.points[f"macro:{name}.{pin}[{index}]"] = self.bit(bit)

    def order(self, points):
        """Signals in the cones of points, each after its arguments."""
        done = set()
        order = []
        for point in points:
            stack = [(point, False)]
            while stack:
                signal, expanded = stack.pop()
                if expanded:
                    if signal not in done:
                        done.add(signal)
                        order.append(signal)
                    continue
                if signal in done:
                    continue
                definition = self.definition.get(signal)
                if definition is None:
                    self.definition[signal] = ("input", f"undriven:{self.label}:{signal}")
                    done.add(signal)
                    order.append(signal)
                    continue
                stack.append((signal, True))
                if definition[0] not in ("input", "const"):
                    for argument in definition[1:]:
                        if argument not in done:
                            stack.append((argument, False))
        position = {signal: index for index, signal in enumerate(order)}
        for signal in order:
            definition = self.definition[signal]
            if definition[0] not in ("input", "const"):
                if any(position[argument] > position[signal] for argument in definition[1:]):
                    raise CheckError(f"{self.label}: combinational loop at signal {signal}")
        return order

    def simulate(self, order, values, mask):
        result = {}
        for signal in order:
            definition = self.definition[signal]
            kind = definition[0]
            if kind == "input":
                result[signal] = values(definition[1])
            elif kind == "const":
                result[signal] = mask if definition[1] else 0
            else:
                arguments = [result[argument] for argument in definition[1:]]
                result[signal] = operate(kind, arguments, mask)
        return result


def operate(kind, arguments, mask):
    if kind == "buf":
        return arguments[0]
    if kind == "not":
        return ~arguments[0] & mask
    if kind == "and":
        return arguments[0] & arguments[1]
    if kind == "or":
        return arguments[0] | arguments[1]
    if kind == "xor":
        return arguments[0] ^ arguments[1]
    if kind == "nand":
        return ~(arguments[0] & arguments[1]) & mask
    if kind == "nor":
        return ~(arguments[0] | arguments[1]) & mask
    if kind == "xnor":
        return ~(arguments[0] ^ arguments[1]) & mask
    if kind == "andnot":
        return arguments[0] & ~arguments[1] & mask
    if kind == "ornot":
        return (arguments[0] | ~arguments[1]) & mask
    if kind == "mux":
        return (arguments[2] & arguments[1]) | (~arguments[2] & mask & arguments[0])
    if kind == "nmux":
        return ~((arguments[2] & arguments[1]) | (~arguments[2] & arguments[0])) & mask
    raise CheckError(f"operator {kind} is not handled")


# register names

def bit_names(module):
    names = {}
    for name, item in module["netnames"].items():
        if "$" in name:
            continue
        bits = item["bits"]
        offset = item.get("offset", 0)
        upto = item.get("upto", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1 and offset == 0 and not name.endswith("]"):
                label = name
            else:
                label = f"{name}[{offset + len(bits) - 1 - index if upto else offset + index}]"
            names.setdefault(bit, []).append(label)
    return names


def rtl_register_names(rtl):
    """RTL registers keyed by the name of their declaring module (the shortest), with every other
    name of the same bit, such as an output wire of the instance, as an alias."""
    names = bit_names(rtl.module)
    canonical = {}
    aliases = {}
    for cell, register in rtl.registers.items():
        output = register["outputs"][0][0]
        labels = sorted(names.get(output, []), key=lambda label: (label.count("."), len(label), label))
        key = labels[0] if labels else cell
        canonical[cell] = key
        for label in labels + [key]:
            aliases.setdefault(label, set()).add(key)
    return canonical, {label: keys.pop() for label, keys in aliases.items() if len(keys) == 1}


def netlist_register_name(cell):
    # synthesis appends the yosys cell type to the register name (write_data[5]$_SDFF_PN0_)
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


# yosys runs

def read_rtl(rtl_files, work):
    script = [f"read_liberty -lib {need(LIBRARY_DIR / SEQUENTIAL_LIBRARY.format('RVT'))}"]
    script += [f"read_liberty -lib {need(LIBRARY_DIR / (macro + '.lib'))}" for macro in MACROS]
    blackboxes = " ".join(f"--blackboxed-module {module}" for module in MACROS + (RTL_CLOCK_GATE,))
    script.append(f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {TOP} "
                  f"{blackboxes} {' '.join(rtl_files)}")
    script += ["script " + str(REPOSITORY / "scripts" / "check_rtl_registers.ys"),
               f"write_json {work / 'rtl.json'}"]
    return yosys(script, work / "rtl.ys", work / "rtl.log")


def read_netlist(netlist, work, stem):
    script = []
    for flavour in FLAVOURS:
        script += [f"read_liberty {need(LIBRARY_DIR / name.format(flavour))}" for name in COMBINATIONAL_LIBRARIES]
        script.append(f"read_liberty -lib {need(LIBRARY_DIR / SEQUENTIAL_LIBRARY.format(flavour))}")
    script += [f"read_liberty -lib {need(LIBRARY_DIR / (macro + '.lib'))}" for macro in MACROS]
    script += [f"read_verilog {need(netlist)}", f"hierarchy -top {TOP}", "flatten", "opt_clean -purge",
               "delete t:$scopeinfo", f"write_json {work / (stem + '.json')}"]
    return yosys(script, work / (stem + ".ys"), work / (stem + ".log"))


def yosys(script, path, log):
    path.write_text("\n".join(script) + "\n")
    return subprocess.Popen(["yosys", "-q", "-l", str(log), "-s", str(path)], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT), log


def finish(job, json_path):
    process, log = job
    try:
        status = process.wait(timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"yosys timed out after {YOSYS_TIMEOUT} s, log {log}")
    if status != 0 or not json_path.is_file():
        raise CheckError(f"yosys exited with {status}, log {log}")


# pairing and proof

class Check:
    def __init__(self, rtl, work):
        self.rtl = rtl
        self.work = work
        self.canonical, self.aliases = rtl_register_names(rtl)

    def pair(self, netlist):
        pairs = {}
        unpaired = []
        taken = {}
        for cell in netlist.registers:
            key = self.aliases.get(netlist_register_name(cell))
            if key is None or key in taken:
                unpaired.append(cell)
                continue
            taken[key] = cell
            pairs[cell] = key
        removed = sorted(set(self.canonical.values()) - set(taken))
        return pairs, unpaired, removed

    def held_constants(self, removed):
        """Removed registers whose next state equals a constant while they hold it, found by simulation
        here and proved with the rest."""
        held = {}
        for value in (0, 1):
            trial = dict(held)
            trial.update({key: value for key in removed if key not in held})
            side = self.cut_rtl(trial)
            points = [side.points[f"next:{key}"] for key in removed if key not in held]
            order = side.order(points)
            mask = (1 << PATTERN_WIDTH) - 1
            generator = random.Random(SEED + value)
            values = {}
            result = side.simulate(order, lambda key: values.setdefault(key, generator.getrandbits(PATTERN_WIDTH)),
                                   mask)
            for key in removed:
                if key not in held and result[side.points[f"next:{key}"]] == (mask if value else 0):
                    held[key] = value
        return held

    def cut_rtl(self, held):
        side = self.rtl.copy()
        side.cut(self.canonical, held)
        side.add_outputs()
        return side

    def prove(self, gold, gate, points, stem, rounds):
        """Points proved equal, points found to differ, points left open."""
        proved, differ = set(), {}
        open_points = list(points)
        for attempt in range(rounds):
            if not open_points:
                break
            status, counterexample, seconds = self.solve(gold, gate, open_points, f"{stem}_{attempt}")
            self.log.append(f"proof round {attempt + 1}: {len(open_points)} points, {status}, {seconds:.0f} s")
            if status == "UNSATISFIABLE":
                proved.update(open_points)
                open_points = []
                break
            if status != "SATISFIABLE":
                break
            found = self.compare(gold, gate, open_points, counterexample, 1)
            if not found:
                raise CheckError("the counterexample shows no difference in the check's own model")
            for point in found:
                differ[point] = "SAT counterexample"
            open_points = [point for point in open_points if point not in differ]
        return proved, differ, open_points

    def compare(self, gold, gate, points, values, mask):
        gold_order = gold.order([gold.points[point] for point in points])
        gate_order = gate.order([gate.points[point] for point in points])
        gold_values = gold.simulate(gold_order, values, mask)
        gate_values = gate.simulate(gate_order, values, mask)
        return [point for point in points if gold_values[gold.points[point]] != gate_values[gate.points[point]]]

    def solve(self, gold, gate, points, stem):
        started = time.time()
        names = {}
        lines = []
        for prefix, side in (("g", gold), ("n", gate)):
            order = side.order([side.points[point] for point in points])
            for signal in order:
                definition = side.definition[signal]
                kind = definition[0]
                target = f"{prefix}{signal}"
                if kind == "input":
                    if definition[1] not in names:
                        names[definition[1]] = f"i{len(names)}"
                    text = names[definition[1]]
                elif kind == "const":
                    text = "1'b1" if definition[1] else "1'b0"
                else:
                    text = VERILOG[kind].format(*(f"{prefix}{argument}" for argument in definition[1:]))
                lines.append(f"  wire {target} = {text};")
        for index, point in enumerate(points):
            lines.append(f"  wire d{index} = g{gold.points[point]} ^ n{gate.points[point]};")
        body = [f"module miter({', '.join(list(names.values()) + ['difference'])});"]
        body += [f"  input {name};" for name in names.values()]
        body.append("  output difference;")
        body += lines
        # one reduction cell; a chain of ORs this long overflows the parser's recursion
        body.append("  assign difference = |{" + ", ".join(f"d{index}" for index in range(len(points))) + "};")
        body.append("endmodule")
        verilog = self.work / f"{stem}.v"
        verilog.write_text("\n".join(body) + "\n")
        aiger = self.work / f"{stem}.aig"
        mapping = self.work / f"{stem}.map"
        run(["yosys", "-q", "-p", f"read_verilog {verilog}; hierarchy -top miter; techmap; aigmap; "
             f"write_aiger -zinit -map {mapping} {aiger}"], YOSYS_TIMEOUT, self.work / f"{stem}_aiger.log")
        witness = self.work / f"{stem}.cex"
        witness.unlink(missing_ok=True)
        output = run(["yosys-abc", "-c", f"read {aiger}; strash; iprove; write_cex -n {witness}"],
                     PROOF_TIMEOUT, self.work / f"{stem}_abc.log")
        seconds = time.time() - started
        status = next((word for word in ("UNSATISFIABLE", "SATISFIABLE", "UNDECIDED") if word in output),
                      "no answer")
        counterexample = None
        if status == "SATISFIABLE":
            inputs = {}
            for line in mapping.read_text().splitlines():
                fields = line.split()
                if fields and fields[0] == "input":
                    inputs[int(fields[1])] = fields[3]
            keys = {name: key for key, name in names.items()}
            assignment = {}
            for index, value in re.findall(r"pi(\d+)@0=([01])", witness.read_text() if witness.exists() else ""):
                assignment[keys[inputs[int(index)]]] = int(value)
            counterexample = lambda key: assignment.get(key, 0)
        return status, counterexample, seconds

    def run(self, netlist_path, stem, simulate=True, rounds=ROUNDS):
        started = time.time()
        json_path = self.work / f"{stem}.json"
        finish(read_netlist(netlist_path, self.work, stem), json_path)
        return self.check_json(json_path, stem, simulate, rounds, started)

    def check_json(self, json_path, stem, simulate, rounds, started):
        self.log = []
        gate = Side("netlist", json_path)
        gate.read(sequential_cells({cell["type"] for cell in gate.module["cells"].values()
                                    if re.match(r"(DFF|SDF|ICG|DHL|DLL)", cell["type"])}))
        del gate.module
        pairs, unpaired, removed = self.pair(gate)
        self.pairs = pairs
        held = self.held_constants(removed)
        gold = self.cut_rtl(held)
        gate.cut(pairs, {})
        gate.add_outputs()
        for key, value in held.items():
            gate.points[f"next:{key}"] = gate.constant(value)

        result = {"pairs": len(pairs), "netlist registers": len(gate.registers),
                  "rtl registers": len(self.canonical), "held": held, "unpaired netlist": unpaired,
                  "unpaired rtl": [key for key in removed if key not in held], "problems": []}
        gold_clock = {self.canonical[cell]: register["root"] for cell, register in gold.registers.items()}
        for cell, key in pairs.items():
            root = gate.registers[cell]["root"]
            if root[0] is None or root != gold_clock[key]:
                result["problems"].append(f"{key}: clock {root} in the netlist, {gold_clock[key]} in the RTL")
        for name, root in gold.macro_roots.items():
            if name not in gate.macros:
                result["problems"].append(f"macro {name} missing from the netlist")
            elif root[0] is None or gate.macro_roots.get(name) != root:
                result["problems"].append(f"macro {name}: clock {gate.macro_roots.get(name)} in the netlist, "
                                          f"{root} in the RTL")
        for name in set(gate.macros) - set(gold.macros):
            result["problems"].append(f"macro {name} missing from the RTL")

        points = sorted(set(gold.points) & set(gate.points))
        one_side = sorted(set(gold.points) ^ set(gate.points))
        one_side = [point for point in one_side if not point.startswith("next:")]
        result["problems"] += [f"{point} exists on one side only" for point in one_side]
        result["points"] = points
        differ = {}
        if simulate:
            mask = (1 << PATTERN_WIDTH) - 1
            generator = random.Random(SEED)
            values = {}
            found = self.compare(gold, gate, points,
                                 lambda key: values.setdefault(key, generator.getrandbits(PATTERN_WIDTH)), mask)
            differ = {point: "simulation" for point in found}
            self.log.append(f"simulation: {PATTERN_WIDTH} patterns, {len(found)} points differ")
        proved, found, open_points = self.prove(gold, gate, [point for point in points if point not in differ],
                                                stem, rounds)
        differ.update(found)
        result.update(proved=proved, differ=differ, open=open_points, seconds=time.time() - started)
        return result


def summary(result):
    points = result["points"]
    kinds = {"next": 0, "port": 0, "macro": 0}
    for point in points:
        kinds[point.split(":", 1)[0]] += 1
    lines = [
        f"registers: {result['rtl registers']} in the RTL, {result['netlist registers']} in the netlist, "
        f"{result['pairs']} paired by name, {len(result['held'])} removed by synthesis and held constant, "
        f"{len(result['unpaired netlist'])} netlist and {len(result['unpaired rtl'])} RTL registers unpaired",
        f"points: {kinds['next']} next states, {kinds['port']} output bits, {kinds['macro']} macro input bits; "
        f"{len(result['proved'])} proved, {len(result['differ'])} differ, {len(result['open'])} undecided "
        f"({result['seconds']:.0f} s)",
    ]
    return lines


def failures(result):
    reasons = []
    if result["unpaired netlist"]:
        reasons.append(f"{len(result['unpaired netlist'])} netlist registers unpaired "
                       f"(first {result['unpaired netlist'][0]})")
    if result["unpaired rtl"]:
        reasons.append(f"{len(result['unpaired rtl'])} RTL registers unpaired (first {result['unpaired rtl'][0]})")
    if result["problems"]:
        reasons.append(f"{len(result['problems'])} structure problems (first {result['problems'][0]})")
    if result["differ"]:
        first = sorted(result["differ"])[0]
        reasons.append(f"{len(result['differ'])} points differ (first {first}, {result['differ'][first]})")
    if result["open"]:
        reasons.append(f"{len(result['open'])} points undecided")
    if not result["points"] or len(result["proved"]) != len(result["points"]):
        reasons.append(f"{len(result['proved'])} of {len(result['points'])} points proved")
    return reasons


def flip_register(netlist, copy, name):
    """Copy netlist with an inverter in front of the D pin of register name."""
    text = Path(netlist).read_text()
    pattern = re.compile(r"(\\" + re.escape(name) + r"\$_[A-Z0-9_]+_\s*\()([^;]*?)(\.D\()\s*([^()\s]+(?:\s*\[\d+\])?)\s*\)")
    match = pattern.search(text)
    if match is None:
        raise CheckError(f"selftest: register {name} not found in {netlist}")
    source = match.group(4)
    text = text[:match.start()] + match.group(1) + match.group(2) + ".D(selftest_flipped)" + text[match.end():]
    # an escaped name ends at white space, so the source is followed by a blank
    insertion = (f"  wire selftest_flipped;\n  INVx1_ASAP7_75t_R selftest_inverter (.A({source} ), "
                 f".Y(selftest_flipped));\n")
    end = text.rfind("endmodule")
    Path(copy).write_text(text[:end] + insertion + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Pair every register of a final netlist with the RTL "
                                     "register of the same name and prove next states and outputs equal.")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"), help="folder of the RTL (*.sv)")
    parser.add_argument("--work", default=str(REPOSITORY / "build" / "check_rtl_registers"))
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    started = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    status = 0

    try:
        rtl_files = sorted(str(path) for path in Path(arguments.rtl).glob("*.sv"))
        if not rtl_files:
            raise CheckError("no RTL files")
        for path in rtl_files:
            need(path)
        need(arguments.netlist)

        # rtl and netlist read side by side
        rtl_job = read_rtl(rtl_files, work)
        netlist_job = read_netlist(arguments.netlist, work, "netlist")
        finish(rtl_job, work / "rtl.json")
        finish(netlist_job, work / "netlist.json")
        rtl = Side("rtl", work / "rtl.json")
        rtl.read(sequential_cells({RTL_CLOCK_GATE}))
        check = Check(rtl, work)
        del rtl.module

        result = check.check_json(work / "netlist.json", "netlist", True, ROUNDS, started)
        for line in check.log + summary(result):
            print(line)
        for key, value in sorted(result["held"].items()):
            print(f"held constant: {key} = {value} (next state proved {value} while it holds {value})")
        for problem in result["problems"][:20]:
            print(f"problem: {problem}")
        for point in sorted(result["differ"])[:20]:
            print(f"differs: {point} ({result['differ'][point]})")
        for point in result["open"][:20]:
            print(f"undecided: {point}")
        reasons = failures(result)

        if arguments.selftest:
            candidates = sorted(key for key in result["proved"] if key.startswith("next:u_core.u_stash."))
            candidates = candidates or sorted(key for key in result["proved"] if key.startswith("next:"))
            if not candidates:
                raise CheckError("selftest: no proved register to flip")
            target = candidates[len(candidates) // 2][5:]
            cell = next(cell for cell, key in check.pairs.items() if key == target)
            copy = work / "selftest_netlist.v"
            flip_register(arguments.netlist, copy, netlist_register_name(cell))
            flipped = check.run(copy, "selftest", simulate=False, rounds=1)
            for line in check.log:
                print(f"selftest: {line}")
            if f"next:{target}" in flipped["differ"] and "SAT" in flipped["differ"][f"next:{target}"]:
                print(f"selftest: caught {target} with its next state inverted "
                      f"({len(flipped['differ'])} point differs, {flipped['seconds']:.0f} s)")
            else:
                reasons.append(f"selftest: {target} with its next state inverted was not caught")
                print(f"selftest: missed {target} (differ {sorted(flipped['differ'])[:3]})")
    except CheckError as error:
        reasons = [str(error)]
    except Exception as error:
        traceback.print_exc()
        reasons = [f"internal error {type(error).__name__}: {error}"]

    seconds = time.time() - started
    if reasons:
        for reason in reasons:
            print(f"rtl registers check FAIL: {reason}")
        status = 1
    else:
        print(f"rtl registers check PASS ({seconds:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
