#!/usr/bin/env python3
"""Reads the chip's BSDL and writes the TAP testbench's include file."""

import argparse
import re
import sys

KNOWN_CELLS = {"BC_1", "BC_2", "BC_4", "BC_7"}
CELL_FUNCTIONS = {"input", "output2", "output3", "control", "controlr", "internal", "clock", "bidir",
                  "observe_only"}
REQUIRED_INSTRUCTIONS = ("EXTEST", "IDCODE", "SAMPLE", "PRELOAD", "BYPASS")


class BsdlError(Exception):
    pass


def strip_comments(text):
    lines = []
    for line in text.splitlines():
        inside = False
        cut = len(line)
        for index, char in enumerate(line):
            if char == '"':
                inside = not inside
            elif not inside and line.startswith("--", index):
                cut = index
                break
        lines.append(line[:cut])
    return "\n".join(lines)


def split_statements(text):
    statements = []
    depth = 0
    inside = False
    current = []
    for char in text:
        if char == '"':
            inside = not inside
        elif not inside and char == "(":
            depth += 1
        elif not inside and char == ")":
            depth -= 1
        if char == ";" and not inside and depth == 0:
            statements.append(" ".join("".join(current).split()))
            current = []
        else:
            current.append(char)
    if inside or depth != 0:
        raise BsdlError("unbalanced quotes or parentheses")
    rest = " ".join("".join(current).split())
    if rest:
        raise BsdlError(f"text after the last statement: {rest[:60]}")
    return statements


# "a" & "b" & ... as one string
def join_string(value):
    value = value.strip()
    if not re.fullmatch(r'"[^"]*"(\s*&\s*"[^"]*")*', value):
        raise BsdlError(f"not a string: {value[:60]}")
    return "".join(re.findall(r'"([^"]*)"', value))


# items of a comma-separated list, each matching pattern, with nothing left over
def read_list(pattern, text, what):
    items = []
    position = 0
    item = re.compile(r"\s*" + pattern + r"\s*(,|$)")
    while position < len(text):
        match = item.match(text, position)
        if not match:
            raise BsdlError(f"{what} not read from: {text[position:position + 60].strip()}")
        items.append(match.groups()[:-1])
        position = match.end()
    if not items:
        raise BsdlError(f"no {what}")
    return items


def parse_ports(body):
    ports = {}
    for entry in body.split(";"):
        match = re.fullmatch(r"\s*([\w\s,]+?)\s*:\s*(in|out|inout|buffer|linkage)\s+"
                             r"(bit|bit_vector\s*\(\s*(\d+)\s+(to|downto)\s+(\d+)\s*\))\s*", entry)
        if not match:
            raise BsdlError(f"port declaration not read: {entry.strip()}")
        names, mode, kind, first, direction, last = match.groups()
        if kind == "bit":
            indices = [None]
        else:
            first, last = int(first), int(last)
            step = 1 if direction == "to" else -1
            if (last - first) * step < 0:
                raise BsdlError(f"empty range in {entry.strip()}")
            indices = list(range(first, last + step, step))
        for name in (name.strip() for name in names.split(",")):
            if name in ports:
                raise BsdlError(f"port {name} declared twice")
            ports[name] = (mode, indices)
    return ports


def parse_pin_map(text, ports):
    mapped = {}
    for name, pads in read_list(r"(\w+)\s*:\s*(\([\w\s,]*\)|\w+)", text, "pin map entry"):
        if name in mapped:
            raise BsdlError(f"port {name} mapped twice")
        mapped[name] = [pad.strip() for pad in pads.strip("()").split(",")]
    for name, (mode, indices) in ports.items():
        if name not in mapped:
            raise BsdlError(f"port {name} has no pad in the pin map")
        if len(mapped[name]) != len(indices):
            raise BsdlError(f"port {name} has {len(indices)} bits and {len(mapped[name])} pads")
    for name in mapped:
        if name not in ports:
            raise BsdlError(f"pin map names {name}, which is no port")
    pads = [pad for names in mapped.values() for pad in names]
    if len(set(pads)) != len(pads):
        raise BsdlError("a pad is given to two pins")
    return mapped


def parse_opcodes(text, length):
    opcodes = {}
    for name, codes in read_list(r"(\w+)\s*\(([01\s,]+)\)", text, "instruction opcode"):
        codes = [code.strip() for code in codes.split(",")]
        for code in codes:
            if len(code) != length:
                raise BsdlError(f"{name} opcode {code} is not {length} bits")
        if name in opcodes:
            raise BsdlError(f"instruction {name} listed twice")
        opcodes[name] = codes
    used = {}
    for name, codes in opcodes.items():
        for code in codes:
            if code in used and {used[code], name} != {"SAMPLE", "PRELOAD"}:
                raise BsdlError(f"opcode {code} is both {used[code]} and {name}")
            used[code] = name
    for name in REQUIRED_INSTRUCTIONS:
        if name not in opcodes:
            raise BsdlError(f"no {name} instruction")
    if "1" * length not in opcodes["BYPASS"]:
        raise BsdlError("the all-ones opcode is not BYPASS")
    return opcodes


def parse_boundary(text, length, ports):
    cells = {}
    entries = read_list(r"(\d+)\s*\(((?:[^()]|\(\d+\))*)\)", text, "boundary cell")
    for number, body in entries:
        fields = [field.strip() for field in body.split(",")]
        if len(fields) not in (4, 7):
            raise BsdlError(f"boundary cell {number}: {body}")
        cell, port, function, safe = fields[:4]
        number = int(number)
        if number in cells:
            raise BsdlError(f"boundary cell {number} listed twice")
        if cell not in KNOWN_CELLS:
            raise BsdlError(f"boundary cell {number}: unknown cell {cell}")
        if function.lower() not in CELL_FUNCTIONS:
            raise BsdlError(f"boundary cell {number}: unknown function {function}")
        if safe not in ("0", "1", "X"):
            raise BsdlError(f"boundary cell {number}: safe value {safe}")
        match = re.fullmatch(r"(\w+)(?:\((\d+)\))?", port)
        if not match:
            raise BsdlError(f"boundary cell {number}: port {port}")
        name, index = match.group(1), match.group(2)
        if function.lower() == "internal":
            cells[number] = (cell, None, None, "internal", safe)
            continue
        if name not in ports:
            raise BsdlError(f"boundary cell {number}: no port {name}")
        mode, indices = ports[name]
        index = None if index is None else int(index)
        if index not in indices:
            raise BsdlError(f"boundary cell {number}: {port} is outside the port")
        if function.lower() in ("input", "clock", "observe_only") and mode not in ("in", "inout"):
            raise BsdlError(f"boundary cell {number}: {port} is not an input")
        cells[number] = (cell, name, index, function.lower(), safe)
    if sorted(cells) != list(range(length)):
        raise BsdlError(f"boundary register lists cells {len(cells)} of {length}, not 0 to {length - 1} once each")
    return [cells[number] for number in range(length)]


def read_bsdl(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise BsdlError(f"can't read {path}: {error.strerror}")
    statements = split_statements(strip_comments(text))
    entity = None
    ports = None
    constants = {}
    attributes = {}
    ended = False
    for statement in statements:
        if ended:
            raise BsdlError(f"statement after the end: {statement[:60]}")
        match = re.fullmatch(r"entity (\w+) is generic \(PHYSICAL_PIN_MAP : string := \"(\w+)\"\)", statement)
        if match and entity is None:
            entity, pin_map_name = match.groups()
            continue
        match = re.fullmatch(r"port \((.*)\)", statement)
        if match and entity and ports is None:
            ports = parse_ports(match.group(1))
            continue
        if re.fullmatch(r"use STD_1149_1_(1990|1994|2001)\.all", statement):
            continue
        match = re.fullmatch(r"attribute (\w+) of (\w+) : (entity|signal) is (.*)", statement)
        if match:
            name, target, kind, value = match.groups()
            if kind == "entity" and target != entity:
                raise BsdlError(f"attribute {name} of {target}, not of {entity}")
            attributes[(name, target)] = value
            continue
        match = re.fullmatch(r"constant (\w+) : PIN_MAP_STRING := (.*)", statement)
        if match:
            constants[match.group(1)] = join_string(match.group(2))
            continue
        if entity and re.fullmatch(rf"end {entity}", statement):
            ended = True
            continue
        raise BsdlError(f"statement not read: {statement[:80]}")
    if not ended or ports is None:
        raise BsdlError("no complete entity")

    def attribute(name, target=entity):
        if (name, target) not in attributes:
            raise BsdlError(f"no attribute {name} of {target}")
        return attributes.pop((name, target))

    if pin_map_name not in constants:
        raise BsdlError(f"no pin map {pin_map_name}")
    pads = parse_pin_map(constants[pin_map_name], ports)
    attribute("COMPONENT_CONFORMANCE")
    attribute("PIN_MAP")
    for optional in ("DESIGN_WARNING", "COMPLIANCE_PATTERNS"):
        if (optional, entity) in attributes:
            join_string(attribute(optional))

    tap = {}
    for role in ("TAP_SCAN_IN", "TAP_SCAN_MODE", "TAP_SCAN_OUT", "TAP_SCAN_CLOCK", "TAP_SCAN_RESET"):
        found = [target for (name, target) in attributes if name == role]
        if len(found) != 1:
            raise BsdlError(f"{role} is given {len(found)} times")
        tap[role] = (found[0], attribute(role, found[0]))
    for role, mode in (("TAP_SCAN_IN", "in"), ("TAP_SCAN_MODE", "in"), ("TAP_SCAN_OUT", "out"),
                       ("TAP_SCAN_CLOCK", "in"), ("TAP_SCAN_RESET", "in")):
        if ports.get(tap[role][0], (None,))[0] != mode:
            raise BsdlError(f"{role} names {tap[role][0]}, which is no {mode} port")
    clock = re.fullmatch(r"\(\s*([\d.]+(?:e\d+)?)\s*,\s*(BOTH|LOW)\s*\)", tap["TAP_SCAN_CLOCK"][1])
    if not clock:
        raise BsdlError(f"TAP_SCAN_CLOCK {tap['TAP_SCAN_CLOCK'][1]}")

    length = int(attribute("INSTRUCTION_LENGTH"))
    opcodes = parse_opcodes(join_string(attribute("INSTRUCTION_OPCODE")), length)
    capture = join_string(attribute("INSTRUCTION_CAPTURE"))
    if not re.fullmatch(rf"[01]{{{length - 2}}}01", capture):
        raise BsdlError(f"instruction capture {capture}")
    idcode = join_string(attribute("IDCODE_REGISTER"))
    if not re.fullmatch(r"[01]{31}1", idcode):
        raise BsdlError(f"IDCODE {idcode} is not 32 bits ending in 1")

    registers = {}
    if ("REGISTER_ACCESS", entity) in attributes:
        access = join_string(attribute("REGISTER_ACCESS"))
        for register, bits, names in read_list(r"(\w+)\[(\d+)\]\s*\(([\w\s,]+)\)", access, "register access"):
            for name in names.split(","):
                if name.strip() not in opcodes:
                    raise BsdlError(f"register {register} is reached by {name.strip()}, which has no opcode")
                registers[name.strip()] = (register, int(bits))

    boundary_length = int(attribute("BOUNDARY_LENGTH"))
    cells = parse_boundary(join_string(attribute("BOUNDARY_REGISTER")), boundary_length, ports)
    if attributes:
        raise BsdlError("attributes not read: " + ", ".join(name for name, target in attributes))
    return {
        "entity": entity, "ports": ports, "pads": pads, "tap": tap, "tck_hz": float(clock.group(1)),
        "length": length, "opcodes": opcodes, "capture": capture, "idcode": idcode,
        "registers": registers, "cells": cells,
    }


def pin_name(name, index):
    return name if index is None else f"{name}[{index}]"


# evL_FIELD[i] is captured by u_core.u_rxL.ev_FIELD[i], one flat escaped net in the netlist
def core_net(name, index):
    match = re.fullmatch(r"ev(\d)_(\w+)", name)
    if not match:
        raise BsdlError(f"no capture flop known for {name}")
    return f"dut.\\u_core.u_rx{match.group(1)}.ev_{match.group(2)}" + ("" if index is None else f"[{index}]") + " "


def write_include(bsdl, source, output):
    length = bsdl["length"]
    bits = len(bsdl["cells"])
    top = bits - 1
    opcodes = bsdl["opcodes"]
    lines = [f"// Generated by scripts/bsdl_svh.py from {source} (make {output})", ""]

    lines.append(f"localparam real TCK_HALF_NS = {0.5e9 / bsdl['tck_hz']:.3f};")
    lines.append(f"localparam int INSTRUCTION_BITS = {length};")
    lines.append(f"localparam logic [{length - 1}:0] IR_CAPTURE = {length}'b{bsdl['capture']};")
    lines.append(f"localparam logic [31:0] IDCODE = 32'h{int(bsdl['idcode'], 2):08x};")
    for name in ("EXTEST", "IDCODE", "SAMPLE", "PRELOAD", "MBIST"):
        if name in opcodes:
            lines.append(f"localparam logic [{length - 1}:0] OP_{name} = {length}'b{opcodes[name][0]};")
    bypass = ", ".join(f"{length}'b{code}" for code in opcodes["BYPASS"])
    lines.append(f"localparam int BYPASS_CODES = {len(opcodes['BYPASS'])};")
    lines.append(f"localparam logic [{length - 1}:0] OP_BYPASS [BYPASS_CODES] = '{{{bypass}}};")
    if "MBIST" in bsdl["registers"]:
        lines.append(f"localparam int MBIST_BITS = {bsdl['registers']['MBIST'][1]};")
    lines.append(f"localparam int BOUNDARY_BITS = {bits};")

    driven = sum(1 << number for number, cell in enumerate(bsdl["cells"]) if cell[3] == "input")
    safe = sum(1 << number for number, cell in enumerate(bsdl["cells"]) if cell[4] != "X")
    ones = sum(1 << number for number, cell in enumerate(bsdl["cells"]) if cell[4] == "1")
    lines.append(f"localparam logic [{top}:0] INPUT_CELLS = {bits}'h{driven:x};")
    lines.append(f"localparam logic [{top}:0] SAFE_CELLS = {bits}'h{safe:x};")
    lines.append(f"localparam logic [{top}:0] SAFE_VALUES = {bits}'h{ones:x};")
    lines.append("")

    lines.append("// pins as the boundary register sees them")
    lines.append(f"function automatic logic [{top}:0] pin_vector();")
    lines.append(f"  logic [{top}:0] vector = '0;")
    for number, (cell, name, index, function, _) in enumerate(bsdl["cells"]):
        if name is not None:
            lines.append(f"  vector[{number}] = {pin_name(name, index)};")
    lines.append("  return vector;")
    lines.append("endfunction")
    lines.append("")

    lines.append(f"task automatic drive_pins(input logic [{top}:0] vector);")
    for number, (cell, name, index, function, _) in enumerate(bsdl["cells"]):
        if function == "input":
            lines.append(f"  {pin_name(name, index)} = vector[{number}];")
    lines.append("endtask")
    lines.append("")

    lines.append("// capture flops behind the input cells")
    lines.append(f"function automatic logic [{top}:0] core_vector();")
    lines.append(f"  logic [{top}:0] vector = '0;")
    for number, (cell, name, index, function, _) in enumerate(bsdl["cells"]):
        if function == "input":
            lines.append(f"  vector[{number}] = {core_net(name, index)};")
    lines.append("  return vector;")
    lines.append("endfunction")
    lines.append("")

    lines.append("// cell names for messages")
    lines.append(f"localparam string CELL_PINS [{bits}] = '{{")
    names = [f'"{pin_name(name, index) if name else "internal"}"' for cell, name, index, _, _ in bsdl["cells"]]
    lines.append("  " + ",\n  ".join(", ".join(names[start:start + 8]) for start in range(0, bits, 8)))
    lines.append("};")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bsdl")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        bsdl = read_bsdl(arguments.bsdl)
        text = write_include(bsdl, arguments.bsdl, arguments.output)
    except BsdlError as error:
        print(f"FAIL BSDL {arguments.bsdl}: {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    cells = bsdl["cells"]
    inputs = sum(1 for cell in cells if cell[3] == "input")
    print(f"PASS BSDL {bsdl['entity']}: IDCODE {int(bsdl['idcode'], 2):08x}, {bsdl['length']}-bit instructions "
          f"{', '.join(sorted(bsdl['opcodes']))}, {len(cells)} boundary cells ({inputs} input)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
