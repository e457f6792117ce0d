import os
import re
import subprocess
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_MODELS = PLATFORM / "verilog" / "stdcell"
KIT_FILES = (
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)
MACRO_MODELS = (
    REPOSITORY / "tb" / "models" / "fakeram_256x128.sv",
    REPOSITORY / "tb" / "models" / "fakeram_256x64.sv",
)
FLAVOURS = ("R", "L", "SL")
FLOP_DELAY_NS = 0.02

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
REFERENCE = re.compile(rf"^({IDENTIFIER})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def base_master(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def model_outputs():
    outputs = {}
    for name in KIT_FILES:
        text = (KIT_MODELS / name).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            pins = set()
            for line in re.findall(r"^\s*output\s+([^;]*);", match.group(3), re.M):
                pins.update(part.strip() for part in line.split(","))
            outputs[base_master(match.group(1))] = pins
    for path in MACRO_MODELS:
        text = path.read_text()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        outputs[name] = set(re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))
    return outputs


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.parse()

    def parse(self):
        try:
            text = self.path.read_text()
        except OSError as error:
            raise NetlistError(f"cannot read {self.path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        try:
            outputs = model_outputs()
        except OSError as error:
            raise NetlistError(f"cannot read the cell models: {error}")
        assign_count = 0
        for statement in self.statements(text):
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                if self.top is not None:
                    raise NetlistError("more than one module in a flat netlist")
                self.top = re.match(rf"module\s+({IDENTIFIER})", statement).group(1)
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif keyword == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if not match:
                    raise NetlistError(f"cannot read: {statement[:80]}")
                left = self.bits(match.group(1))
                right = self.bits(match.group(2))
                if len(left) != len(right):
                    raise NetlistError(f"width mismatch: {statement[:80]}")
                for target, source in zip(left, right):
                    assign_count += 1
                    instance = Instance(f"assign {target}", "assign")
                    instance.pins = {"A": source, "Y": target}
                    self.add(instance, {"Y"})
            else:
                self.instance(statement, outputs)
        if self.top is None:
            raise NetlistError("no module")
        for name, direction in self.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", name))
                else:
                    self.loads.setdefault(bit, []).append(("port", name))

    @staticmethod
    def statements(text):
        start = 0
        for match in re.finditer(r"\\\S+|;|\bendmodule\b", text):
            token = match.group(0)
            if token.startswith("\\"):
                continue
            end = match.end() if token == "endmodule" else match.start()
            statement = text[start:end].strip()
            start = match.end()
            if statement:
                if token == "endmodule" and statement != "endmodule":
                    yield statement[: -len("endmodule")].strip()
                    yield "endmodule"
                else:
                    yield statement

    def declare(self, statement):
        match = DECLARATION.match(statement)
        kind, msb, lsb, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                self.ports[name] = kind

    def port_bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"cannot read: {expression[:80]}")
            result = []
            for part in re.findall(r"\\\S+(?:\s*\[[^\]]*\])?|[^,{}\s][^,{}]*", expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = CONSTANT.match(expression.replace(" ", ""))
        if constant:
            width, radix, digits = constant.groups()
            digits = digits.replace("_", "")
            if radix == "b":
                value = digits
            elif radix == "h":
                value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                                for digit in digits)
            else:
                value = format(int(digits), "b")
            value = value.rjust(int(width), "0")[-int(width):]
            return [f"1'b{bit.lower()}" for bit in value]
        match = REFERENCE.match(expression)
        if not match:
            raise NetlistError(f"cannot read net: {expression[:80]}")
        name, msb, lsb = match.groups()
        if msb is None:
            return self.port_bits(name)
        if lsb is None:
            return [f"{name}[{msb}]"]
        step = -1 if int(msb) >= int(lsb) else 1
        return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]

    def instance(self, statement, outputs):
        match = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"cannot read: {statement[:80]}")
        master, name, body = match.groups()
        master_outputs = outputs.get(base_master(master))
        if master_outputs is None:
            raise NetlistError(f"no model for {master} ({name})")
        instance = Instance(name, master)
        for pin, expression in CONNECTION.findall(body.strip()):
            if not expression:
                continue
            nets = self.bits(expression)
            if len(nets) == 1:
                instance.pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    instance.pins[f"{pin}[{index}]"] = net
        driving = {pin for pin in instance.pins if pin.split("[")[0] in master_outputs}
        self.add(instance, driving)

    def add(self, instance, driving):
        if instance.name in self.instances:
            raise NetlistError(f"instance {instance.name} appears twice")
        self.instances[instance.name] = instance
        for pin, net in instance.pins.items():
            table = self.drivers if pin in driving else self.loads
            table.setdefault(net, []).append((instance.name, pin))

    def driver_cells(self, net):
        return [self.instances[name] if name in self.instances else None
                for name, _ in self.drivers.get(net, []) if name != "port"]


def is_buffer(master):
    return master == "assign" or re.match(r"^(BUF|HB\d)", base_master(master)) is not None


def is_inverter(master):
    return master != "assign" and base_master(master).startswith("INV")


def through_buffers(netlist, net, limit=64):
    """Walk back from net through buffers and inverters; return the net reached, the driver and
    the inversion parity."""
    parity = 0
    for _ in range(limit):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return net, drivers, parity
        name, pin = drivers[0]
        if name == "port":
            return net, drivers, parity
        instance = netlist.instances[name]
        if is_buffer(instance.master) or is_inverter(instance.master):
            parity ^= is_inverter(instance.master)
            net = instance.pins.get("A")
            if net is None:
                return net, drivers, parity
            continue
        return net, drivers, parity
    raise NetlistError(f"buffer walk from {net} does not end")


def model_library(folder, flavours=FLAVOURS):
    """Write the kit's RVT models renamed for each flavour the netlist uses, with a small
    clock-to-output delay on every flop."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours:
        target = folder / f"asap7_models_{flavour}.v"
        with target.open("w") as out:
            for name in KIT_FILES:
                text = (KIT_MODELS / name).read_text()
                if flavour != "R":
                    text = re.sub(r"(\w)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
                # Flop outputs change 20 ps after the edge. With no delay at all, a flop whose
                # clock passes more zero-delay buffers or a clock gate could capture the data that
                # its neighbour launched on the same edge.
                text = re.sub(r"^(\s*buf\s*)\((QN?, int_fwire_IQN?)\);", rf"\1#({FLOP_DELAY_NS}) (\2);",
                              text, flags=re.M)
                out.write(f"`timescale 1ns/10ps\n{text}\n")
        files.append(target)
    return files + list(MACRO_MODELS)


def flavours_used(netlist):
    used = set()
    for instance in netlist.instances.values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", instance.master)
        if match:
            used.add(match.group(1))
    return sorted(used | {"R"})


def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        Path(log).write_text(f"timed out after {timeout} s: {' '.join(map(str, command))}\n")
        return None, f"timed out after {timeout} s"
    except OSError as error:
        return None, str(error)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout
