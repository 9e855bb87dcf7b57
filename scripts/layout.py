"""Readers for LEF, DEF and gate netlists"""

import gzip
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = None


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro and words[0] == "CLASS" and macro.kind is None:
                    macro.kind = words[1].rstrip(";")
                elif macro and words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
    return macros


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = None
        self.y = None
        self.orient = None
        self.status = "UNPLACED"


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = None
        self.layers = []
        self.x = None
        self.y = None
        self.status = None


class Design:
    def __init__(self):
        self.name = None
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.blockages = []

    def core(self):
        """Bounding box of the rows in microns"""
        if not self.rows:
            raise ValueError("the DEF has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def unescape(name):
    return name.replace("\\", "")


def def_statements(path):
    """Yield the statements of a DEF, each as a list of words up to its semicolon"""
    words = []
    with open_text(path) as text:
        for line in text:
            if line.lstrip().startswith("#"):
                continue
            if line.split()[:1] == ["END"] and not words:
                yield line.split()
                continue
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if words:
        yield words


def read_def(path, macros=None):
    design = Design()
    section = None
    sites = {}
    for words in def_statements(path):
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "DESIGN":
                design.name = words[1]
            elif head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                points = [float(w) / design.units for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                xs = points[0::2]
                ys = points[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(row_box(words, design.units, macros))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and head == "-":
            design.components[words[1]] = read_component(words, design.units)
        elif section == "PINS" and head == "-":
            pin = read_pin(words, design.units)
            design.pins[pin.name] = pin
        elif section == "NETS" and head == "-":
            design.nets[unescape(words[1])] = read_net(words)
        elif section == "SPECIALNETS" and head == "-":
            design.special_nets[words[1]] = words
        elif section == "BLOCKAGES" and head == "-":
            design.blockages.append(words)
    return design


def row_box(words, units, macros):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    x = float(words[3]) / units
    y = float(words[4]) / units
    count_x = int(words[7])
    count_y = int(words[9])
    step_x = float(words[11]) / units if len(words) > 11 else 0.0
    step_y = float(words[12]) / units if len(words) > 12 else 0.0
    site_height = 0.27
    if macros and words[2] in macros:
        site_height = macros[words[2]].height
    width = step_x * count_x
    height = step_y * count_y if count_y > 1 else site_height
    return (x, y, x + width, y + height)


def read_component(words, units):
    component = Component(unescape(words[1]), words[2])
    for i, word in enumerate(words):
        if word == "+" and i + 1 < len(words) and words[i + 1] in ("PLACED", "FIXED", "COVER"):
            component.status = words[i + 1]
            component.x = float(words[i + 3]) / units
            component.y = float(words[i + 4]) / units
            component.orient = words[i + 6]
    return component


def read_pin(words, units):
    pin = Pin(unescape(words[1]))
    for i, word in enumerate(words):
        if word != "+" or i + 1 >= len(words):
            continue
        key = words[i + 1]
        if key == "NET":
            pin.net = unescape(words[i + 2])
        elif key == "DIRECTION":
            pin.direction = words[i + 2]
        elif key == "USE":
            pin.use = words[i + 2]
        elif key == "LAYER":
            pin.layers.append(words[i + 2])
        elif key in ("PLACED", "FIXED", "COVER"):
            pin.status = key
            pin.x = float(words[i + 3]) / units
            pin.y = float(words[i + 4]) / units
    return pin


def read_net(words):
    """The net's connections as (instance or PIN, pin) pairs"""
    connections = []
    i = 2
    while i < len(words) and words[i] != "+":
        if words[i] == "(":
            connections.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        else:
            i += 1
    return connections


def read_netlist(path):
    """The cell of each instance of a flat gate netlist"""
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    with open_text(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                instances[match.group(2)] = match.group(1)
    return instances


# Kinds of ASAP7 cells by name
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUFx|HBx)")
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def cell_kind(master):
    if PHYSICAL.match(master):
        return "physical"
    if BUFFER.match(master):
        return "buffer"
    if TIE.match(master):
        return "tie"
    if REGISTER.match(master):
        return "register"
    if CLOCK_GATE.match(master):
        return "clock gate"
    return "logic"


def threshold(master):
    match = THRESHOLD.search(master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)] if match else None


def utilization(design, macros):
    """Cell area without taps and fill, the core area, and their ratio"""
    cell_area = 0.0
    for component in design.components.values():
        if component.master not in macros:
            raise ValueError(f"no LEF for cell {component.master}")
        if cell_kind(component.master) == "physical":
            continue
        macro = macros[component.master]
        cell_area += macro.width * macro.height
    left, bottom, right, top = design.core()
    core_area = (right - left) * (top - bottom)
    return cell_area, core_area, cell_area / core_area


def pin_side(design, pin):
    """The die edge nearest to a placed pin"""
    left, bottom, right, top = design.die
    distances = {"west": pin.x - left, "east": right - pin.x, "south": pin.y - bottom, "north": top - pin.y}
    return min(distances, key=distances.get)


def read_settings(path):
    """Scalar Tcl variables set at the top level of a settings script"""
    settings = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"^set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def run(main):
    """Exit 1 when the check fails and 2 when it cannot run, so that the two are never confused"""
    try:
        passed = main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR: {error}")
        raise SystemExit(2)
    print("PASS" if passed else "FAIL")
    raise SystemExit(0 if passed else 1)
