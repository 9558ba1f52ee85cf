"""Flat gate-level netlist of sundial_chip with the kit's Liberty views, for the project's netlist checks."""

import os
import re
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MASTERS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist",
                "RM_IHPSG13_1P_256x48_c2_bm_bist")


def liberty_files():
    """The typical corner's views, which give every cell's pins and kind."""
    files = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    files += [os.path.join(KIT, "sg13g2_sram", "lib", f"{master}_typ_1p20V_25C.lib") for master in SRAM_MASTERS]
    return files


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.kind = "logic"
        self.functions = {}


def read_liberty(files):
    """Pin directions and the kind of each cell: flop, latch, clock gate, macro, pad or logic."""
    cells = {}
    for path in files:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        current = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                current = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                if "RM_IHPSG13" in current.name:
                    current.kind = "macro"
                elif "IOPad" in current.name or "bondpad" in current.name:
                    current.kind = "pad"
                continue
            if current is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                if match.group(1) == "output":
                    current.outputs.add(pin)
                elif match.group(1) in ("input", "inout"):
                    current.inputs.add(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin:
                current.functions[pin] = match.group(1).strip()
                continue
            if current.kind == "logic":
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    current.kind = "clock_gate"
                elif re.match(r"\s*ff\s*\(", line):
                    current.kind = "flop"
                elif re.match(r"\s*latch\s*\(", line):
                    current.kind = "latch"
    return cells


def split_connections(text):
    """(pin, expression) pairs of an instance's port list."""
    pairs = []
    position = 0
    while True:
        match = re.compile(r"\.\s*([\w$]+)\s*\(").search(text, position)
        if not match:
            return pairs
        depth = 1
        index = match.end()
        start = index
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pairs.append((match.group(1), text[start:index - 1].strip()))
        position = index


def net_names(expression):
    """Nets of a connection, most significant first; constants come back as '1'b0' and the like."""
    expression = expression.strip()
    if expression.startswith("{"):
        names = []
        for part in re.findall(r"\\\S+|[^,{}\s]+", expression[1:-1]):
            names.extend(net_names(part))
        return names
    if not expression:
        return []
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [expression]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.unknown = set()
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
        if not body:
            raise ValueError(f"{path}: no module")
        for statement in body.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                if declaration.group(1) == "wire":
                    continue
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    name = name.lstrip("\\").strip()
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        self.ports[name] = declaration.group(1)
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not read: {statement[:60]}")
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: statement not read: {statement[:80]}")
            master, name, connections = instance.groups()
            name = name.lstrip("\\")
            pins = {pin: net_names(expression) for pin, expression in split_connections(connections)}
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            if cell is None:
                self.unknown.add(master)
                continue
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in cell.outputs:
                        self.drivers[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))

    def master(self, name):
        return self.instances[name][0]

    def kind(self, name):
        cell = self.cells.get(self.master(name))
        return cell.kind if cell else "unknown"

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def free_spare(self, name):
        """A spare cell that no fix has used yet: none of its outputs has a load."""
        if not name.lstrip("\\").startswith("spare_g"):
            return False
        cell = self.cells.get(self.master(name))
        outputs = cell.outputs if cell else set()
        return all(not self.loads.get(self.net(name, pin)) for pin in outputs)

    def is_buffer(self, name):
        """A one-input cell whose output is its input or its complement."""
        cell = self.cells.get(self.master(name))
        if not cell or cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return False
        function = cell.functions.get(next(iter(cell.outputs)), "").replace(" ", "")
        source = next(iter(cell.inputs))
        return function in (source, f"!{source}", f"!({source})", f"({source})'", f"{source}'")

    def constant(self, net):
        """0 or 1 for a net tied off, else None."""
        if re.fullmatch(r"\d*'[bh]0+", net or ""):
            return 0
        if re.fullmatch(r"\d*'[bh]1", net or ""):
            return 1
        driver = self.drivers.get(net)
        if driver and re.match(r"sg13g2_tie(hi|lo)", self.master(driver[0])):
            return 1 if "hi" in self.master(driver[0]) else 0
        return None
