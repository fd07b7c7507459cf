#!/usr/bin/env python3
"""Register changes between two netlists"""

import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import cell_models  # noqa: E402
from cell_models import ModelError  # noqa: E402

CHECK = "register_changes"
MACROS = ["fakeram7_2048x39", "fakeregfile_128x64", "fakeram7_64x256"]
LEF = cell_models.PLATFORM / "lef"
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class CannotRun(Exception):
    pass


def say(message):
    print(f"{CHECK}: {message}", flush=True)


# Verilog netlist text

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\];:,.=#])")


def verilog_tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    items = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CannotRun(f"{path}: unreadable text near {text[position:position + 60]!r}")
            return items
        word = match.group(1)
        items.append(word[1:] if word.startswith("\\") else word)
        position = match.end()


def constant_bits(word, path):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)", word)
    if not match:
        raise CannotRun(f"{path}: constant {word} has unknown bits, which this check does not model")
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [("const", (value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    """One flat module: its ports, net bits, assigns and instances."""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.instances = {}
        self.read(verilog_tokens(path))

    def read(self, items):
        self.items = items
        self.index = 0
        modules = 0
        while self.index < len(items):
            if self.take() != "module":
                raise CannotRun(f"{self.path}: text outside a module")
            modules += 1
            if modules > 1:
                raise CannotRun(f"{self.path}: more than one module; the check reads flat netlists only")
            self.name = self.take()
            self.expect("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout", "wire"):
                    raise CannotRun(f"{self.path}: ports declared in the module header are not read")
            self.expect(")")
            self.expect(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take()
        del self.items

    def peek(self):
        if self.index >= len(self.items):
            raise CannotRun(f"{self.path}: text ends inside a module")
        return self.items[self.index]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            raise CannotRun(f"{self.path}: expected {word!r}, found {found!r}")

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise CannotRun(f"{self.path}: expected a number, found {word!r}")
        return int(word)

    def statement(self):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            if self.peek() == "signed":
                self.take()
            declared = None
            if self.peek() == "[":
                self.take()
                high = self.number()
                self.expect(":")
                low = self.number()
                self.expect("]")
                declared = (high, low)
            while True:
                name = self.take()
                if word != "wire" or name not in self.ranges:
                    self.ranges[name] = declared
                if word == "input":
                    self.inputs.append(name)
                elif word == "output":
                    self.outputs.append(name)
                elif word == "inout":
                    raise CannotRun(f"{self.path}: inout port {name} is not modelled")
                if self.take() == ";":
                    return
        if word == "assign":
            while True:
                left = self.expression()
                self.expect("=")
                right = self.expression()
                if len(left) != len(right):
                    raise CannotRun(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
                if self.take() == ";":
                    return
        master = word
        if self.peek() == "#":
            raise CannotRun(f"{self.path}: parameters on instance of {master} are not read")
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise CannotRun(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)

    def expression(self):
        """Bits of an expression, most significant first."""
        word = self.take()
        if word == "{":
            if self.peek().isdigit() and self.items[self.index + 1] == "{":
                count = self.number()
                self.take()
                inner = self.expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.expect("}")
            return bits
        if "'" in word:
            return constant_bits(word, self.path)
        if word[0].isdigit():
            return constant_bits(f"32'd{word}", self.path)
        declared = self.ranges.get(word)
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.expect("]")
            step = -1 if high >= low else 1
            return [(word, bit) for bit in range(high, low + step, step)]
        if declared is None:
            return [(word, None)]
        high, low = declared
        step = -1 if high >= low else 1
        return [(word, bit) for bit in range(high, low + step, step)]

    def port_bits(self, names):
        bits = []
        for name in names:
            declared = self.ranges.get(name)
            if declared is None:
                bits.append((name, None))
            else:
                high, low = declared
                step = -1 if high >= low else 1
                bits.extend((name, bit) for bit in range(high, low + step, step))
        return bits


def bit_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# cell library

class Library:
    """Kit cells from Liberty, macros from LEF."""

    def __init__(self, masters, macros):
        self.cells = {}
        self.macros = {}
        macro_masters = sorted(set(masters) & set(macros))
        for master in macro_masters:
            self.macros[master] = self.read_lef(LEF / f"{master}.lef", master)
        wanted = set(masters) - set(macro_masters)
        texts = {}
        for suffix, flavour in cell_models.FLAVOURS.items():
            if not any(name.endswith(f"_{suffix}") for name in wanted):
                continue
            for family in cell_models.FAMILIES:
                pattern = f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*"
                for path in sorted((cell_models.PLATFORM / "lib" / "NLDM").glob(pattern)):
                    texts.update(cell_models.cell_texts(path, wanted - set(texts)))
        missing = sorted(wanted - set(texts))
        if missing:
            raise CannotRun(f"no Liberty cell or macro LEF for {', '.join(missing)}")
        for name, text in texts.items():
            self.cells[name] = self.classify(name, cell_models.parse_cell(text))

    @staticmethod
    def read_lef(path, master):
        if not path.exists():
            raise CannotRun(f"no LEF {path} for macro {master}")
        directions = {}
        inside = False
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == master
            elif inside and words[0] == "PIN":
                pin = words[1]
            elif inside and pin and words[0] == "DIRECTION":
                directions[pin] = words[1].rstrip(";").lower()
            elif inside and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions.pop(pin, None)
                pin = None
        if not directions:
            raise CannotRun(f"{path} gives no pin of {master}")
        return directions

    @staticmethod
    def classify(name, cell):
        pins = {args[0]: group for kind, args, group in cell["groups"] if kind == "pin"}
        directions = {pin: group["attrs"].get("direction") for pin, group in pins.items()}
        inputs = [pin for pin, way in directions.items() if way == "input"]
        outputs = [pin for pin, way in directions.items() if way == "output"]
        if any(way == "inout" for way in directions.values()):
            raise CannotRun(f"{name} has an inout pin, which this check does not model")
        entry = {"inputs": inputs, "outputs": outputs}

        gating = cell["attrs"].get("clock_gating_integrated_cell")
        if gating:
            roles = {}
            for pin, group in pins.items():
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if group["attrs"].get(role) == "true":
                        roles[role] = pin
            if gating not in ("latch_posedge", "latch_posedge_precontrol") or len(outputs) != 1 \
                    or roles.get("clock_gate_out_pin") != outputs[0] or "clock_gate_clock_pin" not in roles \
                    or "clock_gate_enable_pin" not in roles:
                raise CannotRun(f"{name} is a {gating} clock gate, which this check does not model")
            enables = [roles["clock_gate_enable_pin"]] + \
                ([roles["clock_gate_test_pin"]] if "clock_gate_test_pin" in roles else [])
            entry.update(kind="gate", clock=roles["clock_gate_clock_pin"], enables=enables)
            ports = ["enable"] + enables
            entry["model"] = "\n".join([f"module {name}__enable ({', '.join(ports)});", "  output enable;"]
                                       + [f"  input {pin};" for pin in enables]
                                       + [f"  assign enable = {' | '.join(enables)};", "endmodule"])
            return entry

        states = [(kind, args, group) for kind, args, group in cell["groups"] if kind in ("ff", "latch", "statetable")]
        if not states:
            entry.update(kind="logic", model=cell_models.model(name, cell))
            functions = {}
            for pin in outputs:
                text = pins[pin]["attrs"].get("function", "")
                functions[pin] = cell_models.expression(text, set(inputs)) if text else None
            if len(inputs) == 1 and len(outputs) == 1:
                if functions[outputs[0]] == inputs[0]:
                    entry["follows"] = (inputs[0], False)
                elif functions[outputs[0]] == f"(~{inputs[0]})":
                    entry["follows"] = (inputs[0], True)
            return entry

        if len(states) != 1 or states[0][0] != "ff":
            raise CannotRun(f"{name} is a latch or has a state table, which this check does not model")
        _, args, group = states[0]
        attrs = group["attrs"]
        if "clear" in attrs or "preset" in attrs:
            raise CannotRun(f"{name} has an asynchronous clear or preset, which this check does not model")
        names = set(inputs) | set(args)
        sensitivity = cell_models.edge_of(attrs.get("clocked_on", ""), set(inputs))
        if not sensitivity:
            raise CannotRun(f"{name} is clocked on {attrs.get('clocked_on')}, which this check does not model")
        edge, clock = sensitivity
        next_state = cell_models.expression(attrs["next_state"], names)
        data = [pin for pin in inputs if pin != clock and re.search(rf"\b{pin}\b", next_state)]
        if len(data) != 1 or next_state not in (data[0], f"(~{data[0]})") or \
                any(re.search(rf"\b{pin}\b", next_state) for pin in args):
            raise CannotRun(f"{name} has next state {attrs['next_state']}, which this check does not model")
        state = args[0]
        lines = [f"module {name}__state ({', '.join(outputs + ['captured'])});"]
        lines += [f"  output {pin};" for pin in outputs] + ["  input captured;", f"  wire {data[0]} = captured;",
                                                             f"  wire {state} = {next_state};"]
        if len(args) > 1:
            lines.append(f"  wire {args[1]} = ~{state};")
        for pin in outputs:
            text = pins[pin]["attrs"].get("function")
            if not text:
                raise CannotRun(f"{name} output {pin} has no function")
            function = cell_models.expression(text, names)
            if any(re.search(rf"\b{other}\b", function) for other in inputs):
                raise CannotRun(f"{name} output {pin} depends on an input pin, which this check does not model")
            lines.append(f"  assign {pin} = {function};")
        lines.append("endmodule")
        entry.update(kind="register", clock=clock, edge=edge, data=data[0], model="\n".join(lines))
        return entry


# one netlist, cut at registers and macros

def base_name(instance):
    return SUFFIX.sub("", instance)


def family_of(name):
    return re.sub(r"\[\d+\]", "", name)


class Side:
    """Nets, drivers and compared points of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.driver = {}
        for bit in netlist.port_bits(netlist.inputs):
            self.drive(bit, ("input", bit))
        for name, (master, pins) in netlist.instances.items():
            if master in library.macros:
                directions = library.macros[master]
                for pin, bits in pins.items():
                    for offset, bit in enumerate(bits):
                        pin_bit = pin if len(bits) == 1 and pin in directions else f"{pin}[{len(bits) - 1 - offset}]"
                        direction = directions.get(pin_bit)
                        if direction is None:
                            raise CannotRun(f"{netlist.path}: macro {master} has no pin {pin_bit} ({name})")
                        if direction == "output":
                            self.drive(bit, ("macro", name, pin_bit))
                continue
            cell = library.cells[master]
            for pin, bits in pins.items():
                if len(bits) > 1:
                    raise CannotRun(f"{netlist.path}: {name} pin {pin} has {len(bits)} bits")
                if pin not in cell["inputs"] and pin not in cell["outputs"]:
                    raise CannotRun(f"{netlist.path}: {master} has no pin {pin} ({name})")
            for pin in cell["inputs"]:
                if not pins.get(pin):
                    raise CannotRun(f"{netlist.path}: input {pin} of {name} is not connected")
            for pin in cell["outputs"]:
                if pins.get(pin):
                    self.drive(pins[pin][0], ("cell", name, pin))

        self.registers = {}
        self.output_bits = {}
        self.gates = set()
        self.clock_roots = set()
        for name, (master, pins) in netlist.instances.items():
            cell = library.cells.get(master)
            if not cell or cell["kind"] != "register":
                continue
            register = base_name(name)
            for pin in (cell["clock"], cell["data"]):
                if len(pins.get(pin, [])) != 1:
                    raise CannotRun(f"{netlist.path}: pin {pin} of register {name} is not connected")
            if register in self.registers:
                raise CannotRun(f"{netlist.path}: two registers named {register}")
            clock = self.trace_clock(pins[cell["clock"]][0], f"register {name}", cell["edge"] == "negedge")
            self.clock_roots.add(clock[0])
            self.registers[register] = (name, clock)
        self.macro_clocks = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in library.macros:
                continue
            for pin, direction in library.macros[master].items():
                bit = self.pin_bit(pins, pin)
                if direction != "input" or bit is None:
                    continue
                clock = self.trace_clock(bit, f"macro {name} pin {pin}", False, quiet=True)
                if clock and (clock[2] or clock[0] in self.clock_roots):
                    self.macro_clocks[(name, pin)] = clock
                    self.gates.update(clock[2])

    def find(self, bit):
        path = []
        while bit in self.parent and self.parent[bit] != bit:
            path.append(bit)
            bit = self.parent[bit]
        for item in path:
            self.parent[item] = bit
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if left[0] == "const" and right[0] == "const":
            raise CannotRun(f"{self.netlist.path}: assign ties constant {left[1]} to {right[1]}")
        if left[0] == "const":
            left, right = right, left
        self.parent.setdefault(right, right)
        self.parent[left] = right

    def drive(self, bit, source):
        net = self.find(bit)
        if net in self.driver or net[0] == "const":
            raise CannotRun(f"{self.netlist.path}: net {bit_text(bit)} has two drivers")
        self.driver[net] = source

    @staticmethod
    def pin_bit(pins, pin):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            bits = pins.get(match.group(1), [])
            index = int(match.group(2))
            return bits[len(bits) - 1 - index] if index < len(bits) else None
        bits = pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def trace_clock(self, bit, owner, inverted, quiet=False):
        """(root port, inverted, clock gates on the way) of a clock pin."""
        gates = []
        seen = set()
        net = self.find(bit)
        while True:
            if net in seen:
                raise CannotRun(f"{self.netlist.path}: clock of {owner} runs in a loop")
            seen.add(net)
            source = self.driver.get(net)
            if source and source[0] == "input":
                return bit_text(source[1]), inverted, gates
            if source and source[0] == "cell":
                name = source[1]
                master, pins = self.netlist.instances[name]
                cell = self.library.cells[master]
                if cell["kind"] == "gate":
                    if inverted:
                        raise CannotRun(f"{self.netlist.path}: clock of {owner} is an inverted gated clock")
                    gates.append(name)
                    if not quiet:
                        self.gates.add(name)
                    net = self.find(pins[cell["clock"]][0])
                    continue
                if "follows" in cell:
                    pin, inverting = cell["follows"]
                    inverted ^= inverting
                    net = self.find(pins[pin][0])
                    continue
            if quiet:
                return None
            raise CannotRun(f"{self.netlist.path}: clock of {owner} does not come from a port through "
                            f"buffers and clock gates")

    def points(self):
        """{key: kind} of every compared point of this netlist."""
        found = {}
        for register in self.registers:
            found[("register", register)] = "register"
        for name, (master, pins) in self.netlist.instances.items():
            if master in self.library.macros:
                for pin, direction in self.library.macros[master].items():
                    if direction == "input":
                        found[("macro", name, pin)] = "macro"
        for bit in self.netlist.port_bits(self.netlist.outputs):
            found[("output", bit_text(bit))] = "output"
            self.output_bits[bit_text(bit)] = bit
        return found

    def free_keys(self):
        keys = [("state", register) for register in self.registers]
        keys += [("input", bit_text(source[1])) for source in self.driver.values() if source[0] == "input"]
        keys += [("macro", source[1], source[2]) for source in self.driver.values() if source[0] == "macro"]
        return keys

    def write(self, module, free, compared):
        """Verilog of the cut netlist: free variables in, compared points out."""
        clock_nets = set()
        for name in self.gates:
            master, pins = self.netlist.instances[name]
            clock_nets.add(self.find(pins[self.library.cells[master]["outputs"][0]][0]))
        wires = {}

        def wire(bit):
            net = self.find(bit)
            if net in clock_nets:
                raise CannotRun(f"{self.netlist.path}: gated clock net {bit_text(bit)} feeds logic")
            if net not in wires:
                wires[net] = len(wires)
            return f"w[{wires[net]}]"

        body = []
        undriven = []
        gate_enables = {}

        # cells and clock gate enables
        for name, (master, pins) in self.netlist.instances.items():
            if master in self.library.macros:
                continue
            cell = self.library.cells[master]
            if cell["kind"] == "logic":
                connections = [f".{pin}({wire(pins[pin][0])})" for pin in cell["inputs"]]
                connections += [f".{pin}({wire(pins[pin][0])})" for pin in cell["outputs"] if pins.get(pin)]
                body.append(f"  {master} c{len(body)} ({', '.join(connections)});")
            elif cell["kind"] == "gate" and name in self.gates:
                gate_enables[name] = f"e[{len(gate_enables)}]"
                connections = [f".{pin}({wire(pins[pin][0])})" for pin in cell["enables"]]
                body.append(f"  {master}__enable c{len(body)} (.enable({gate_enables[name]}), "
                            f"{', '.join(connections)});")

        # register outputs from their captured values
        for register, (name, _) in self.registers.items():
            master, pins = self.netlist.instances[name]
            cell = self.library.cells[master]
            connections = [f".{pin}({wire(pins[pin][0])})" for pin in cell["outputs"] if pins.get(pin)]
            connections.append(f".captured(f[{free[('state', register)]}])")
            body.append(f"  {master}__state c{len(body)} ({', '.join(connections)});")

        def enable_of(clock):
            return " & ".join(gate_enables[gate] for gate in clock[2]) or "1'b1"

        # compared points
        for key, index in compared.items():
            if key[0] == "register":
                name, clock = self.registers[key[1]]
                master, pins = self.netlist.instances[name]
                data = wire(pins[self.library.cells[master]["data"]][0])
                enable = enable_of(clock)
                value = data if enable == "1'b1" else f"({enable}) ? {data} : f[{free[('state', key[1])]}]"
            elif key[0] == "macro":
                master, pins = self.netlist.instances[key[1]]
                if (key[1], key[2]) in self.macro_clocks:
                    value = enable_of(self.macro_clocks[(key[1], key[2])])
                else:
                    bit = self.pin_bit(pins, key[2])
                    if bit is None:
                        raise CannotRun(f"{self.netlist.path}: macro pin {key[1]}/{key[2]} is not connected")
                    value = wire(bit)
            else:
                value = wire(self.output_bits[key[1]])
            body.append(f"  assign p[{index}] = {value};")

        # drivers of every net in use
        for net, number in list(wires.items()):
            source = self.driver.get(net)
            if net[0] == "const":
                body.append(f"  assign w[{number}] = 1'b{net[1]};")
            elif source is None:
                undriven.append(net)
                body.append(f"  assign w[{number}] = u[{len(undriven) - 1}];")
            elif source[0] == "input":
                body.append(f"  assign w[{number}] = f[{free[('input', bit_text(source[1]))]}];")
            elif source[0] == "macro":
                body.append(f"  assign w[{number}] = f[{free[('macro', source[1], source[2])]}];")
            elif source[0] == "cell":
                master = self.netlist.instances[source[1]][0]
                if self.library.cells[master]["kind"] not in ("logic", "register"):
                    raise CannotRun(f"{self.netlist.path}: net {bit_text(net)} is driven by {master}")

        header = [f"module {module} (f, u, p);",
                  f"  input [{max(len(free), 1) - 1}:0] f;",
                  f"  input [{max(len(undriven), 1) - 1}:0] u;",
                  f"  output [{max(len(compared), 1) - 1}:0] p;",
                  f"  wire [{max(len(wires), 1) - 1}:0] w;",
                  f"  wire [{max(len(gate_enables), 1) - 1}:0] e;"]
        return "\n".join(header + body + ["endmodule", ""]), [bit_text(net) for net in undriven]


# Yosys runs

def run_yosys(script, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(["yosys", "-s", str(script)], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timeout"
        except OSError as error:
            raise CannotRun(f"cannot start Yosys: {error}")
    return "done" if result.returncode == 0 else f"exit {result.returncode}"


def prove(folder, design, chunk, label, timeout, selection):
    """{point: verdict} from equiv_simple on a chunk of $equiv cells."""
    script = folder / f"{label}.ys"
    log = folder / f"{label}.log"
    script.write_text(f"read_rtlil {design}\nselect -set chunk {selection}\n"
                      f"equiv_simple -v @chunk\nequiv_status @chunk\n")
    started = time.time()
    status = run_yosys(script, log, timeout)
    text = log.read_text(errors="replace")
    verdicts = {}
    for match in re.finditer(r"Trying to prove \$equiv cell \\?eq_(\d+):(.*?)(?=Trying to prove|\Z)", text, re.S):
        point, report = int(match.group(1)), match.group(2)
        if "Proved equivalence!" in report:
            verdicts[point] = "unchanged"
        elif "Failed to prove equivalence with sequence length 0" in report and \
                "No nets to continue in previous time step" in report:
            verdicts[point] = "changed"
    if status != "done":
        return status, verdicts, time.time() - started

    # A status that does not agree with the proof log leaves the whole chunk to be retried.
    everything = re.search(r"Found (\d+) \$equiv cells", text)
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    unproven = {int(number) for number in re.findall(r"Unproven \$equiv \\?eq_(\d+):", text)}
    if not everything or not summary or int(everything.group(1)) != len(chunk) \
            or int(summary.group(1)) != len(chunk) - len(unproven) or not unproven <= set(chunk):
        return "status incomplete", {}, time.time() - started
    for point in chunk:
        if verdicts.get(point) == ("unchanged" if point in unproven else "changed"):
            return "status disagrees with the proof log", {}, time.time() - started
        if point not in unproven:
            verdicts[point] = "unchanged"
    return status, verdicts, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="netlist of the earlier release")
    parser.add_argument("after", help="netlist of the later release")
    parser.add_argument("--output", required=True, help="text file of the changed registers")
    parser.add_argument("--folder", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--chunk", type=int, default=250, help="points per Yosys run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per Yosys run")
    parser.add_argument("--point-timeout", type=int, default=900, help="seconds per point when retried alone")
    parser.add_argument("--macros", nargs="*", default=MACROS)
    parser.add_argument("--expect", help="file of the registers expected to change, one a line")
    options = parser.parse_args()
    started = time.time()
    folder = Path(options.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    try:
        # read both netlists
        netlists = []
        for path in (options.before, options.after):
            if not Path(path).exists():
                raise CannotRun(f"{path} does not exist")
            netlists.append(Netlist(path))
            say(f"{path}: {len(netlists[-1].instances)} instances, {len(netlists[-1].assigns)} assigned bits")
        masters = {master for netlist in netlists for master, _ in netlist.instances.values()}
        library = Library(masters, options.macros)
        say(f"{len(library.cells)} kit cells from Liberty, {len(library.macros)} macros from LEF")
        sides = [Side(netlist, library) for netlist in netlists]
        for side in sides:
            say(f"{side.netlist.path}: {len(side.registers)} registers behind {len(side.gates)} clock gates "
                f"and roots {', '.join(sorted(side.clock_roots))}, {len(side.macro_clocks)} macro clock pins")

        # pair points and free variables by name
        free = {}
        for side in sides:
            for key in side.free_keys():
                free.setdefault(key, len(free))
        points = [side.points() for side in sides]
        keys = sorted(set(points[0]) | set(points[1]), key=natural)
        compared = {key: index for index, key in enumerate(keys)}
        only = {key: "only in the earlier netlist" if key in points[0] else "only in the later netlist"
                for key in keys if (key in points[0]) != (key in points[1])}
        clock_changes = {}
        for key in keys:
            if key in only:
                continue
            if key[0] == "register":
                clocks = [side.registers[key[1]][1][:2] for side in sides]
            elif key[0] == "macro":
                clocks = [side.macro_clocks.get((key[1], key[2]), (None, None))[:2] for side in sides]
            else:
                continue
            if clocks[0] != clocks[1]:
                clock_changes[key] = f"clock {clocks[0]} becomes {clocks[1]}"
        say(f"{len(keys)} points ({sum(1 for key in keys if key[0] == 'register')} registers), "
            f"{len(free)} free variables, {len(only)} points in one netlist only")

        # write the cut netlists and the comparison
        texts = []
        widths = []
        undriven_nets = 0
        for side, module, side_points in zip(sides, ("side_before", "side_after"), points):
            text, undriven = side.write(module, free, {key: index for key, index in compared.items()
                                                       if key in side_points})
            texts.append(text)
            widths.append(max(len(undriven), 1))
            undriven_nets += len(undriven)
            if undriven:
                say(f"{side.netlist.path}: {len(undriven)} undriven nets read by logic, taken as free "
                    f"variables of that netlist alone (first {', '.join(undriven[:5])})")
        models = sorted({library.cells[master]["model"] for master in masters if master in library.cells})
        checked = [index for key, index in compared.items() if key not in only]
        chunks = [checked[start:start + options.chunk] for start in range(0, len(checked), options.chunk)]
        chunk_of = {point: number for number, chunk in enumerate(chunks) for point in chunk}
        top = ["module compare (f, u0, u1, y);",
               f"  input [{max(len(free), 1) - 1}:0] f;",
               f"  input [{widths[0] - 1}:0] u0;", f"  input [{widths[1] - 1}:0] u1;",
               f"  output [{max(len(keys), 1) - 1}:0] y;",
               f"  wire [{max(len(keys), 1) - 1}:0] gold, gate;",
               "  side_before before (.f(f), .u(u0), .p(gold));",
               "  side_after after (.f(f), .u(u1), .p(gate));"]
        top += [f"  (* chunk = {chunk_of[index]} *) $equiv eq_{index} (.A(gold[{index}]), .B(gate[{index}]), "
                f".Y(y[{index}]));" for index in checked]
        source = folder / "compare.v"
        source.write_text("\n\n".join(models + texts + ["\n".join(top + ["endmodule", ""])]))
        design = folder / "compare.il"
        prepare = folder / "prepare.ys"
        prepare.write_text(f"read_verilog -sv -icells {source}\nhierarchy -check -top compare\nflatten\n"
                           f"opt_clean\nstat\nwrite_rtlil {design}\n")
        say(f"building the comparison in Yosys ({source})")
        status = run_yosys(prepare, folder / "prepare.log", max(options.timeout, 3600))
        if status != "done":
            raise CannotRun(f"Yosys could not build the comparison ({status}); see {folder / 'prepare.log'}")
        equivs = re.findall(r"^\s*(\d+)\s+\$equiv\s*$", (folder / "prepare.log").read_text(), flags=re.M)
        if not equivs or int(equivs[-1]) != len(checked):
            raise CannotRun(f"the comparison holds {equivs[-1] if equivs else 'no'} $equiv cells, "
                            f"{len(checked)} were written")
        say(f"{len(checked)} points to prove, {time.time() - started:.0f} s so far")

        # prove the points in chunks, then alone where a chunk did not finish
        verdicts = {}

        def first_pass(item):
            number, chunk = item
            status, found, seconds = prove(folder, design, chunk, f"chunk{number:03d}", options.timeout,
                                           f"c:eq_* a:chunk={number} %i")
            changed = sum(1 for verdict in found.values() if verdict == "changed")
            say(f"chunk {number + 1}/{len(chunks)}: {status}, {len(found)} of {len(chunk)} decided, "
                f"{changed} changed, {seconds:.0f} s")
            return found

        with ThreadPoolExecutor(max_workers=options.threads) as pool:
            for found in pool.map(first_pass, enumerate(chunks)):
                verdicts.update(found)
        retry = [point for point in checked if point not in verdicts]
        if retry:
            say(f"retrying {len(retry)} points alone, {options.point_timeout} s each")

            def second_pass(point):
                status, found, seconds = prove(folder, design, [point], f"point{point:05d}", options.point_timeout,
                                               f"c:eq_{point}")
                say(f"point {bit_name(keys[point])}: {status}, "
                    f"{found.get(point, 'undecided')}, {seconds:.0f} s")
                return found

            with ThreadPoolExecutor(max_workers=options.threads) as pool:
                for found in pool.map(second_pass, retry):
                    verdicts.update(found)
    except (CannotRun, ModelError, OSError) as error:
        say(f"FAIL: {error}")
        return 1

    # verdicts by point
    results = {}
    for key, index in compared.items():
        if key in only:
            results[key] = ("changed", only[key])
        elif key in clock_changes:
            results[key] = ("changed", clock_changes[key])
        else:
            results[key] = (verdicts.get(index, "undecided"), "")

    lines = [f"Register changes from {options.before}",
             f"to {options.after}", "",
             "A register is compared on its next state, which is its D input or, behind clock gates,",
             "D when the gates' enables are all true and its own output otherwise. Register outputs, primary",
             "inputs and macro outputs are free variables paired by name. Macro inputs and primary outputs",
             "are compared as functions, a macro clock pin as the enable of its clock.", ""]
    kinds = [("register", "registers"), ("macro", "macro inputs"), ("output", "primary outputs")]
    for kind, title in kinds:
        for verdict in ("changed", "undecided"):
            for key in keys:
                if key[0] == kind and results[key][0] == verdict:
                    note = f"  ({results[key][1]})" if results[key][1] else ""
                    lines.append(f"{verdict} {bit_name(key)}{note}")
    lines += ["", f"{'family':<52} {'changed':>8} {'unchanged':>10} {'undecided':>10}"]
    order = [kind for kind, _ in kinds]
    families = defaultdict(lambda: defaultdict(int))
    for key in keys:
        families[(order.index(key[0]), family_name(key))][results[key][0]] += 1
    for (_, family), counts in sorted(families.items()):
        lines.append(f"{family:<52} {counts['changed']:>8} {counts['unchanged']:>10} {counts['undecided']:>10}")
    lines.append("")
    totals = {}
    for kind, title in kinds:
        counts = defaultdict(int)
        for key in keys:
            if key[0] == kind:
                counts[results[key][0]] += 1
        totals[kind] = counts
        if kind != "register":
            lines.append(f"{title}: {counts['changed']} changed, {counts['unchanged']} unchanged, "
                         f"{counts['undecided']} undecided")
    register = totals["register"]
    summary = f"{CHECK}: {register['changed']} changed, {register['unchanged']} unchanged, " \
              f"{register['undecided']} undecided"
    if undriven_nets:
        lines.append(f"undriven nets read by logic: {undriven_nets}, each a free variable of its own netlist")
    lines.append(summary)
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text("\n".join(lines) + "\n")

    for kind, title in kinds[1:]:
        counts = totals[kind]
        say(f"{title}: {counts['changed']} changed, {counts['unchanged']} unchanged, {counts['undecided']} undecided")
    print(summary)
    say(f"list in {options.output}, {time.time() - started:.0f} s")

    failed = sum(counts["undecided"] for counts in totals.values()) > 0
    if failed:
        say("some points are undecided")
    if undriven_nets:
        failed = True
        say(f"{undriven_nets} undriven nets are read by logic")
    if options.expect:
        expected = {line.strip() for line in Path(options.expect).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        found = {bit_name(key) for key in keys if key[0] == "register" and results[key][0] == "changed"}
        for name in sorted(found - expected):
            say(f"changed but not expected: {name}")
        for name in sorted(expected - found):
            say(f"expected but not changed: {name}")
        failed |= found != expected
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


def natural(key):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part)
            for text in key for part in re.split(r"(\d+)", text)]


def bit_name(key):
    if key[0] == "register":
        return key[1]
    if key[0] == "macro":
        return f"{key[1]}/{key[2]}"
    return f"output {key[1]}"


def family_name(key):
    if key[0] == "macro":
        return f"{family_of(key[1])}/{family_of(key[2])}"
    if key[0] == "output":
        return f"output {family_of(key[1])}"
    return family_of(key[1])


if __name__ == "__main__":
    sys.exit(main())
