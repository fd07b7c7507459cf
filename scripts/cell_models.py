#!/usr/bin/env python3
"""Simulation models of the kit's cells, written from their Liberty functions."""

import argparse
import gzip
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ModelError(Exception):
    pass


# Liberty text

def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")


# Newlines are kept, because a simple attribute may end at one without a semicolon.
TOKEN = re.compile(r'[ \t\r]*(?:("(?:[^"\\]|\\.)*")|(\n)|([{}();:,])|([^\s{}();:,"]+))')


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ModelError(f"unreadable Liberty text near: {text[position:position + 60]!r}")
            return
        position = match.end()
        yield next(group for group in match.groups() if group is not None)


def skip_lines(stream):
    word = next(stream)
    while word == "\n":
        word = next(stream)
    return word


def parse_group(stream):
    """Returns {"attrs": {name: value}, "groups": [(kind, args, group)]} up to the closing brace."""
    group = {"attrs": {}, "groups": []}
    for word in stream:
        if word == "\n":
            continue
        if word == "}":
            return group
        following = skip_lines(stream)
        if following == ":":
            value = skip_lines(stream)
            while True:
                end = next(stream)
                if end in (";", "}", "\n"):
                    break
                value += " " + end
            group["attrs"][word] = value.strip('"')
            if end == "}":
                return group
        elif following == "(":
            args = []
            for item in stream:
                if item == ")":
                    break
                if item not in (",", "\n"):
                    args.append(item.strip('"'))
            end = skip_lines(stream)
            if end == "{":
                group["groups"].append((word, args, parse_group(stream)))
            elif end != ";":
                group["attrs"][word] = args
                if end == "}":
                    return group
        else:
            raise ModelError(f"unexpected Liberty word {following!r} after {word!r}")
    return group


def cell_texts(path, wanted):
    """The text of each wanted cell in one library file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        text = file.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
    found = {}
    for index, (start, name) in enumerate(starts):
        if name in wanted:
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            found[name] = text[start:end]
    return found


def parse_cell(text):
    body = strip_comments(text)
    opening = body.index("{")
    stream = tokens(body[opening + 1:])
    return parse_group(stream)


# Liberty expressions to Verilog

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def expression(text, names):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ModelError(f"unparsed function {text!r}")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    items.append(None)
    index = 0

    def peek():
        return items[index]

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        word = take()
        if word == "(":
            inner = sum_of()
            if take() != ")":
                raise ModelError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif word == "!":
            result = f"(~{primary()})"
        elif word in ("0", "1"):
            result = f"1'b{word}"
        elif word and re.match(r"[A-Za-z_]", word):
            if word not in names:
                raise ModelError(f"function {text!r} names {word}, which is no pin or state of the cell")
            result = word
        else:
            raise ModelError(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def product():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def sum_of():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    result = sum_of()
    if peek() is not None:
        raise ModelError(f"unparsed function {text!r}")
    return result


def edge_of(text, names):
    """The sensitivity of a clocked_on or enable expression: (edge, signal)."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*", text)
    if match and match.group(2) in names:
        inverted = bool(match.group(1)) != bool(match.group(3))
        return ("negedge" if inverted else "posedge"), match.group(2)
    return None


# models

def model(name, cell):
    pins = {args[0]: group for kind, args, group in cell["groups"] if kind == "pin"}
    for kind, args, group in cell["groups"]:
        if kind == "bus":
            raise ModelError(f"{name} has a bus, which these models do not cover")
    directions = {pin: group["attrs"].get("direction") for pin, group in pins.items()}
    ports = [pin for pin, way in directions.items() if way in ("input", "output", "inout")]
    states = {kind: (args, group) for kind, args, group in cell["groups"] if kind in ("ff", "latch")}
    names = set(ports)
    for args, _ in states.values():
        names.update(args)
    for pin, group in pins.items():
        if directions[pin] == "internal":
            names.add(pin)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {directions[pin]} {pin};")

    gating = cell["attrs"].get("clock_gating_integrated_cell")
    if gating:
        roles = {}
        for pin, group in pins.items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if group["attrs"].get(role) == "true":
                    roles[role] = pin
        if gating not in ("latch_posedge", "latch_posedge_precontrol") or "clock_gate_out_pin" not in roles \
                or "clock_gate_clock_pin" not in roles or "clock_gate_enable_pin" not in roles:
            raise ModelError(f"{name} is a {gating} clock gate, which these models do not cover")
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable = f"({enable} | {roles['clock_gate_test_pin']})"
        # The latch is open while the clock is low, so the enable is held through the high phase.
        lines.append("  reg enable_latched;")
        lines.append(f"  always_latch if (!{clock}) enable_latched <= {enable};")
        lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;")
        lines.append("endmodule")
        return "\n".join(lines)

    if any(kind == "statetable" for kind, _, _ in cell["groups"]):
        raise ModelError(f"{name} has a state table, which these models do not cover")

    for kind, (args, group) in states.items():
        state = args[0]
        complement = args[1] if len(args) > 1 else None
        attrs = group["attrs"]
        lines.append(f"  reg {state};")
        if complement:
            lines.append(f"  wire {complement} = ~{state};")
        clear = expression(attrs["clear"], names) if "clear" in attrs else None
        preset = expression(attrs["preset"], names) if "preset" in attrs else None
        if clear:
            lines.append(f"  wire clear_active = {clear};")
        if preset:
            lines.append(f"  wire preset_active = {preset};")
        both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}.get(attrs.get("clear_preset_var1", "X"), "1'bx")
        if kind == "ff":
            sensitivity = edge_of(attrs["clocked_on"], names)
            if not sensitivity:
                lines.append(f"  wire clock_active = {expression(attrs['clocked_on'], names)};")
                sensitivity = ("posedge", "clock_active")
            events = [" ".join(sensitivity)]
            events += ["posedge clear_active"] if clear else []
            events += ["posedge preset_active"] if preset else []
            update = f"{state} <= {expression(attrs['next_state'], names)};"
            if clear and preset:
                update = f"if (clear_active && preset_active) {state} <= {both}; " \
                         f"else if (clear_active) {state} <= 1'b0; else if (preset_active) {state} <= 1'b1; else {update}"
            elif clear:
                update = f"if (clear_active) {state} <= 1'b0; else {update}"
            elif preset:
                update = f"if (preset_active) {state} <= 1'b1; else {update}"
            lines.append(f"  always @({' or '.join(events)}) {update}")
        else:
            update = f"if ({expression(attrs['enable'], names)}) {state} <= {expression(attrs['data_in'], names)};"
            if clear and preset:
                update = f"if (clear_active && preset_active) {state} <= {both}; " \
                         f"else if (clear_active) {state} <= 1'b0; else if (preset_active) {state} <= 1'b1; else {update}"
            elif clear:
                update = f"if (clear_active) {state} <= 1'b0; else {update}"
            elif preset:
                update = f"if (preset_active) {state} <= 1'b1; else {update}"
            lines.append(f"  always_latch {update}")

    driven = 0
    for pin in ports:
        attrs = pins[pin]["attrs"]
        if directions[pin] == "input":
            continue
        function = attrs.get("function") or attrs.get("state_function")
        if not function:
            raise ModelError(f"{name} output {pin} has no function")
        value = expression(function, names)
        if "three_state" in attrs:
            value = f"({expression(attrs['three_state'], names)}) ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
        driven += 1
    if driven == 0:
        raise ModelError(f"{name} drives no output")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlist, skip):
    """Cell names instantiated in a netlist written by OpenROAD, without the modules that it defines."""
    text = Path(netlist).read_text()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    instantiated = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, flags=re.M))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    return sorted(instantiated - defined - keywords - set(skip))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist whose cells are modelled")
    parser.add_argument("output", help="Verilog file of the models")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have models of their own (macros)")
    parser.add_argument("--corner", default="SS")
    options = parser.parse_args()

    try:
        wanted = set(used_cells(options.netlist, options.skip))
        print(f"cell models: {len(wanted)} cells used in {options.netlist}")
        texts = {}
        for suffix, flavour in FLAVOURS.items():
            if not any(name.endswith(f"_{suffix}") for name in wanted):
                continue
            for family in FAMILIES:
                for path in sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{flavour}_{options.corner}_nldm_*")):
                    texts.update(cell_texts(path, wanted - set(texts)))
        missing = sorted(wanted - set(texts))
        if missing:
            raise ModelError(f"no Liberty cell for {', '.join(missing)}")
        modules = [model(name, parse_cell(texts[name])) for name in sorted(texts)]
    except (ModelError, OSError, KeyError, StopIteration) as error:
        print(f"cell models: FAIL: {error}")
        return 1

    header = [f"// Cell models written by scripts/cell_models.py from the kit's {options.corner} Liberty functions",
              "`timescale 1ns/1ps", ""]
    Path(options.output).write_text("\n".join(header + modules) + "\n")
    print(f"cell models: {len(modules)} modules written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
