#!/usr/bin/env python3
"""Fan-in cones of changed registers, from a synthesized netlist"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0",
       "TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0",
       "TIEHIx1_ASAP7_75t_SL": "1", "TIELOx1_ASAP7_75t_SL": "0"}


def fail(message):
    print(f"cones: {message}")
    print("cones: FAIL")
    sys.exit(1)


def read_directions(lefs):
    """Pin directions of every LEF macro, {master: {pin: direction}}"""
    directions = defaultdict(dict)
    for lef in lefs:
        master = None
        pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    """Instances, assigns and ports of a flat Yosys netlist"""
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    statements = [s.strip() for s in body.split(";") if s.strip()]
    inputs = set()
    instances = {}
    assigns = []
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in statements:
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            declared = re.sub(r"\[\d+:\d+\]", "", words[1]).strip()
            width = re.match(r"\s*\[(\d+):(\d+)\]", words[1])
            for name in declared.split(","):
                name = net_name(name)
                if words[0] == "input":
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{name}[{bit}]")
                    else:
                        inputs.add(name)
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+" + identifier + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net.startswith("{"):
                # a bus, most significant bit first
                bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return inputs, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", help="Tcl file of the cones")
    parser.add_argument("--registers", nargs="+", required=True, help="register names, * allowed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    inputs, instances, assigns = read_netlist(arguments.netlist)
    print(f"cones: {len(instances)} instances, {len(assigns)} assigns in {arguments.netlist}")

    # merge assigned nets, the right-hand side naming the group
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in assigns:
        if find(left) != find(right):
            alias[find(left)] = find(right)

    # drivers of each net
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                net = find(net)
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # changed registers
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*") + r"$") for p in arguments.registers]
    registers = sorted(name for name, (master, _) in instances.items()
                       if SEQUENTIAL.match(master) and any(p.match(base_name(name)) for p in patterns))
    for pattern, text in zip(patterns, arguments.registers):
        if not any(pattern.match(base_name(r)) for r in registers):
            fail(f"no register matches {text}")
    print(f"cones: {len(registers)} changed registers")

    # walk back from each D pin to registers, macros, ports and constants
    cone = set()
    leaves = {}
    roots = []
    for register in registers:
        master, pins = instances[register]
        if "D" not in pins:
            fail(f"register {register} has no D connection")
        roots.append((register, find(pins["D"])))
        stack = [find(pins["D"])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"1'h[01]|1'b[01]", net):
                leaves[net] = ("constant", net[-1], "")
                continue
            if net not in driver:
                if net in inputs:
                    leaves[net] = ("port", net, "")
                    continue
                fail(f"net {net} in the cone of {register} has no driver")
            name, pin = driver[net]
            master, cell_pins = instances[name]
            if master in TIE:
                leaves[net] = ("constant", TIE[master], "")
            elif SEQUENTIAL.match(master) or not master.endswith(("_R", "_L", "_SL")):
                leaves[net] = ("register" if SEQUENTIAL.match(master) else "macro", name, pin)
            else:
                cone.add(name)
                for input_pin, input_net in cell_pins.items():
                    if directions[master][input_pin] == "INPUT":
                        stack.append(find(input_net))
    print(f"cones: {len(cone)} gates, {len(leaves)} boundary nets")
    kinds = defaultdict(int)
    for kind, _, _ in leaves.values():
        kinds[kind] += 1
    print("cones: boundary " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Tcl lists for the ECO stage
    def tcl(text):
        return "{" + text + "}"

    prefix = arguments.prefix
    internal = {}

    def new_net(net):
        if net in leaves:
            return tcl(net)
        if net not in internal:
            internal[net] = f"{prefix}_n{len(internal)}"
        return internal[net]

    lines = [f"# Written by eco/eco1/cones.py from {Path(arguments.netlist).name}; do not edit.",
             "set cone_gates {"]
    for index, name in enumerate(sorted(cone, key=natural)):
        master, pins = instances[name]
        connections = " ".join(f"{pin} {new_net(find(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{prefix}_g{index} {master} {tcl(name)} {{{connections}}}}}")
    lines.append("}")
    lines.append("set cone_leaves {")
    for net, (kind, ref, pin) in sorted(leaves.items()):
        lines.append(f"    {{{tcl(net)} {kind} {tcl(base_name(ref) if kind == 'register' else ref)} {tcl(pin)}}}")
    lines.append("}")
    lines.append("set cone_roots {")
    for register, net in roots:
        lines.append(f"    {{{tcl(base_name(register))} D {new_net(net)}}}")
    lines.append("}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"cones: wrote {arguments.output}")


def base_name(name):
    """A register's name without the cell suffix that synthesis appends"""
    return re.sub(r"\$_\w+_$", "", name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    main()
