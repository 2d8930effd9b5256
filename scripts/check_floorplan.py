#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

# TARGETS
UTILIZATION_DESIGN = 56.0
UTILIZATION_LOW = 50.0
UTILIZATION_HIGH = 62.0
DIE_AREA_MAX_MM2 = 7.0
ASPECT = 4.0
ASPECT_TOLERANCE = 0.02
ROW_MIN_UM = 14.0
GRID_UM = 0.005
SRAM_COUNT = 12
CHAINS = 8
DSP_CHAINS = 7
CHAIN_BALANCE = 0.05
PICKUP_ORDER = ["p0", "p1", "p2", "p3", "m"]
WEST_PINS = re.compile(r"^(clk_a|clk_b|clk_ring|clk_scan|rst_n|rst_ring_n|ring_.*|scan_.*)$")
ROUTING_LAYERS = ("met1", "met4")
GRID_LAYERS = {"met4", "met5"}
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# The grid's via stacks from the rails to met4 carry short fill patches on met2 and met3,
# which are not straps. Anything longer counts as a strap.
VIA_FILL_MAX_UM = 5.0

# CELLS
# The flow swaps every flip-flop for the sky130 scan flip-flop of the same kind: SCD is the
# scan data input, SCE the scan enable, and each chain continues from Q.
SCAN_DATA = "SCD"
SCAN_ENABLE = "SCE"
SCAN_OUTPUT = "Q"
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.violations = 0

    def fail(self, target, text):
        self.violations += 1
        print(f"FAIL {target}: {text}")


def plain(name):
    return name.replace("\\", "")


def listing(names, count=4):
    names = list(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# FLOW SETTINGS
def read_settings(path):
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    settings = {}
    pending = ""
    for line in path.read_text().splitlines():
        line = pending + line.split("#", 1)[0]
        if line.endswith("\\"):
            pending = line[:-1] + " "
            continue
        pending = ""
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_orientations(path):
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    pattern = r"(u_[\w/]+/u_macro),\s*(R0|R90|R180|R270|MXR90|MYR90|MX|MY)\b"
    return dict(re.findall(pattern, path.read_text()))


# LEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"cannot read LEF {path}")
        macro = None
        macro_name = None
        pin = None
        site = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and macro is None and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO" and len(words) > 1:
                macro_name = words[1]
                macro = {"size": None, "class": "", "pins": {}}
                masters[macro_name] = macro
                pin = None
            elif macro is None:
                continue
            elif words == ["END", macro_name]:
                macro = None
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters or not sites:
        raise InputError("no MACRO or SITE in the LEF files")
    return masters, sites


# DEF
def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end or end.start() < start.end():
        raise InputError(f"the DEF has no {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


def placement(words):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            index = words.index(status)
            return status, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path, sites):
    if not path.is_file():
        raise InputError(f"cannot read the DEF {path}")
    text = path.read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise InputError("the DEF has no END DESIGN, so it is cut short")
    design = {}

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise InputError("the DEF has no UNITS")
    dbu = design["dbu"] = int(match.group(1))

    match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not match:
        raise InputError("the DEF has no DIEAREA")
    points = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    # ROWS
    rows = []
    for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        name, site = row.group(1), row.group(2)
        x, y, across, up, step_x, step_y = (int(row.group(index)) for index in (3, 4, 6, 7, 8, 9))
        if site not in sites:
            raise InputError(f"no SITE {site} in the LEF files")
        width, height = (round(value * dbu) for value in sites[site])
        right = x + (across * step_x if across > 1 else width)
        top = y + (up * step_y if up > 1 else height)
        rows.append({"name": name, "box": (x, y, right, top)})
    if not rows:
        raise InputError("the DEF has no ROW")
    design["rows"] = rows

    # COMPONENTS
    count, body = section(text, "COMPONENTS")
    components = {words[1]: {"master": words[2], "place": placement(words)} for words in statements(body)}
    if len(components) != count:
        raise InputError(f"COMPONENTS declares {count} but holds {len(components)}")
    design["components"] = components

    # PINS
    count, body = section(text, "PINS")
    pins = {}
    for words in statements(body):
        pin = {"net": None, "use": "SIGNAL", "direction": "INPUT", "shape": None, "place": placement(words)}
        for index, word in enumerate(words):
            if word == "NET" and pin["net"] is None:
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["shape"] is None:
                first = words.index("(", index)
                pin["shape"] = [int(words[first + offset]) for offset in (1, 2, 5, 6)]
        pins[words[1]] = pin
    if len(pins) != count:
        raise InputError(f"PINS declares {count} but holds {len(pins)}")
    design["pins"] = pins

    # NETS
    count, body = section(text, "NETS")
    nets = {}
    net_of = {}
    port_net = {}
    layers = set()
    for words in statements(body):
        name = words[1]
        members = []
        ports = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            inst, pin = words[index + 1], words[index + 2]
            if inst == "PIN":
                ports.append(pin)
                port_net[pin] = name
            else:
                members.append((inst, pin))
                net_of[(inst, pin)] = name
            index += 4
        for position in range(index, len(words) - 1):
            if words[position] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layers.add(words[position + 1])
        nets[name] = {"members": members, "ports": ports}
    if len(nets) != count:
        raise InputError(f"NETS declares {count} but holds {len(nets)}")
    design.update(nets=nets, net_of=net_of, port_net=port_net, signal_layers=layers)

    # SPECIAL NETS
    count, body = section(text, "SPECIALNETS")
    wires = []
    for wire in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)((?:\s+\+\s+SHAPE\s+\w+)?)"
                            r"((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)", body):
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", wire.group(4))
        if int(wire.group(2)) == 0 or len(points) < 2:
            continue
        shape = wire.group(3).split()[-1] if wire.group(3) else "WIRE"
        (x1, y1), (x2, y2) = points[0], points[-1]
        length = max(abs(int(x2) - int(x1)) if x2 != "*" else 0, abs(int(y2) - int(y1)) if y2 != "*" else 0)
        wires.append((wire.group(1), shape, length / dbu))
    if count and not wires:
        raise InputError("SPECIALNETS holds no wires")
    design["special_wires"] = wires
    return design


# GEOMETRY
def box_of(component, masters, dbu):
    status, x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def distance(first, second):
    return max(first[0] - second[2], second[0] - first[2], first[1] - second[3], second[1] - first[3], 0)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def transform(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def is_macro(component, masters):
    master = masters.get(component["master"])
    return master is not None and master["class"].startswith("BLOCK")


# UTILIZATION AND OUTLINE
def check_outline(design, masters, report):
    dbu = design["dbu"]
    boxes = [row["box"] for row in design["rows"]]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        kind = master["class"]
        if "SPACER" in kind:
            continue
        area = master["size"][0] * master["size"][1]
        if kind.startswith("BLOCK"):
            areas["macros"] += area
        elif "WELLTAP" in kind:
            areas["taps"] += area
        else:
            areas["cells"] += area
    if unknown:
        report.fail("utilization", f"no LEF size for {len(unknown)} masters ({listing(sorted(unknown))})")
    else:
        utilization = 100.0 * sum(areas.values()) / core_area
        print(f"utilization {utilization:.1f}% at placement, against a design target of {UTILIZATION_DESIGN:.0f}% "
              f"(allowed {UTILIZATION_LOW:.0f} to {UTILIZATION_HIGH:.0f}%): cells {areas['cells']:,.0f} um2, "
              f"taps {areas['taps']:,.0f} um2, SRAMs {areas['macros']:,.0f} um2, core {core_area / 1e6:.3f} mm2 "
              f"({core[0] / dbu:.1f}, {core[1] / dbu:.1f}) to ({core[2] / dbu:.1f}, {core[3] / dbu:.1f}) um")
        if not UTILIZATION_LOW <= utilization <= UTILIZATION_HIGH:
            report.fail("utilization", f"{utilization:.1f}% is outside {UTILIZATION_LOW:.0f} to "
                                       f"{UTILIZATION_HIGH:.0f}%")

    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    area = width * height / 1e6
    aspect = width / height
    print(f"die {width:,.1f} x {height:,.1f} um, {area:.3f} mm2 (at most {DIE_AREA_MAX_MM2:.0f}), "
          f"aspect {aspect:.3f}:1 (4:1 within {100 * ASPECT_TOLERANCE:.0f}%)")
    if area > DIE_AREA_MAX_MM2:
        report.fail("outline", f"the die of {area:.3f} mm2 exceeds {DIE_AREA_MAX_MM2:.0f} mm2")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        report.fail("outline", f"aspect {aspect:.3f}:1 is more than {100 * ASPECT_TOLERANCE:.0f}% off 4:1")
    return core


# KEEP-OUTS
def check_keepouts(design, masters, settings, report):
    dbu = design["dbu"]
    try:
        halo = float(settings.get("FLOOR_SRAM_HALO", ""))
    except ValueError:
        report.fail("keep-outs", "FLOOR_SRAM_HALO is not set to a number in the flow settings")
        return
    halos = [(plain(name), grow(box_of(component, masters, dbu), round(halo * dbu)))
             for name, component in design["components"].items()
             if component["place"] and is_macro(component, masters)]
    bottom = min((area[1] for _, area in halos), default=0)
    top = max((area[3] for _, area in halos), default=0)

    intruders = {}
    for name, component in design["components"].items():
        if component["master"] not in masters or is_macro(component, masters):
            continue
        if component["place"] is None:
            report.fail("keep-outs", f"{plain(name)} is not placed")
            continue
        box = box_of(component, masters, dbu)
        if box[3] <= bottom or box[1] >= top:
            continue
        for macro, area in halos:
            if overlap(box, area):
                intruders.setdefault(macro, []).append(plain(name))
    for macro, cells in sorted(intruders.items()):
        report.fail("keep-outs", f"{len(cells)} cells inside the {halo:g} um halo of {macro} ({listing(cells)})")

    # A row this short beside a macro gets no tap, so its cells would float.
    short = []
    crossing = []
    beside = round(ROW_MIN_UM * dbu)
    for row in design["rows"]:
        box = row["box"]
        length = (box[2] - box[0]) / dbu
        for macro, area in halos:
            if overlap(box, area):
                crossing.append(row["name"])
            elif length < ROW_MIN_UM and distance(box, area) <= beside:
                short.append(f"{row['name']} ({length:.2f} um, by {macro})")
    print(f"keep-outs: {halo:g} um halo (FLOOR_SRAM_HALO) around {len(halos)} macros, cells in halos "
          f"{sum(len(cells) for cells in intruders.values())}, rows into halos {len(crossing)}, "
          f"rows under {ROW_MIN_UM:g} um beside a macro {len(short)}")
    if crossing:
        report.fail("keep-outs", f"{len(crossing)} rows run into a macro halo ({listing(crossing)})")
    for row in short:
        report.fail("keep-outs", f"row {row} is shorter than {ROW_MIN_UM:g} um")


# PIN SIDES
def edge_of(pin, die):
    status, x, y, orientation = pin["place"]
    box = (x, y, x, y)
    if pin["shape"]:
        first = transform(pin["shape"][0], pin["shape"][1], orientation)
        second = transform(pin["shape"][2], pin["shape"][3], orientation)
        box = (x + min(first[0], second[0]), y + min(first[1], second[1]),
               x + max(first[0], second[0]), y + max(first[1], second[1]))
    centre = (box[0] + box[2]) / 2
    if box[1] <= die[1]:
        return "south", centre
    if box[3] >= die[3]:
        return "north", centre
    if box[0] <= die[0]:
        return "west", centre
    if box[2] >= die[2]:
        return "east", centre
    return None, centre


def check_pins(design, report):
    die = design["die"]
    dbu = design["dbu"]
    middle = ((2 * die[0] + die[2]) / 3, (die[0] + 2 * die[2]) / 3)
    counts = {"south": 0, "north": 0, "west": 0}
    pickups = {pickup: [] for pickup in PICKUP_ORDER}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name.startswith("dig_"):
            wanted = "south"
        elif name.startswith("kick_"):
            wanted = "north"
        elif WEST_PINS.match(name):
            wanted = "west"
        else:
            report.fail("pin sides", f"{name} belongs to no pin group")
            continue
        counts[wanted] += 1
        if pin["place"] is None:
            report.fail("pin sides", f"{name} is not placed")
            continue
        side, x = edge_of(pin, die)
        if side is None:
            report.fail("pin sides", f"{name} is not on the die edge, it belongs on the {wanted}")
            continue
        if side != wanted:
            report.fail("pin sides", f"{name} is on the {side} edge, not the {wanted}")
            continue
        if wanted == "south":
            pickup = name.split("_")[1]
            if pickup not in pickups:
                report.fail("pin sides", f"{name} names no pickup of {', '.join(PICKUP_ORDER)}")
            else:
                pickups[pickup].append(x / dbu)
        elif wanted == "north" and not middle[0] <= x <= middle[1]:
            report.fail("pin sides", f"{name} at x = {x / dbu:,.2f} um is outside the middle third "
                                     f"({middle[0] / dbu:,.1f} to {middle[1] / dbu:,.1f} um)")

    for side, count in counts.items():
        if count == 0:
            report.fail("pin sides", f"no pins belong on the {side} edge")
    spans = []
    for pickup in PICKUP_ORDER:
        if not pickups[pickup]:
            report.fail("pin sides", f"no dig_{pickup}_* pins on the south edge")
            continue
        spans.append((pickup, min(pickups[pickup]), max(pickups[pickup])))
    for (west, _, west_end), (east, east_start, _) in zip(spans, spans[1:]):
        if west_end >= east_start:
            report.fail("pin sides", f"dig_{west}_* reach x = {west_end:,.1f} um, east of the first "
                                     f"dig_{east}_* pin at {east_start:,.1f} um")
    print("pin sides: " + ", ".join(f"{count} {side}" for side, count in counts.items())
          + "; south west to east " + ", ".join(f"{pickup} {start:,.0f} to {end:,.0f} um"
                                                for pickup, start, end in spans)
          + f"; kicker middle third {middle[0] / dbu:,.0f} to {middle[1] / dbu:,.0f} um")


# MACROS
def check_macros(design, masters, core, orientations, report):
    dbu = design["dbu"]
    grid = round(GRID_UM * dbu)
    macros = {}
    for name, component in design["components"].items():
        if not is_macro(component, masters):
            continue
        if component["master"] != SRAM:
            report.fail("macro placement", f"{plain(name)} is a {component['master']}, not a {SRAM}")
        if component["place"] is None:
            report.fail("macro placement", f"{plain(name)} is not placed")
            continue
        macros[plain(name)] = component
    if len(macros) != SRAM_COUNT:
        report.fail("macro placement", f"{len(macros)} SRAMs are placed, not {SRAM_COUNT}")
    if len(orientations) != SRAM_COUNT:
        report.fail("macro orientation", f"the floorplan document gives {len(orientations)} SRAM "
                                         f"orientations, not {SRAM_COUNT}")

    boxes = {}
    for name, component in sorted(macros.items()):
        status, x, y, orientation = component["place"]
        box = boxes[name] = box_of(component, masters, dbu)
        if any(value % grid for value in box):
            report.fail("macro placement", f"{name} at ({x / dbu:.4f}, {y / dbu:.4f}) um is off the "
                                           f"{GRID_UM} um grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            report.fail("macro placement", f"{name} reaches outside the core")
        if status != "FIXED":
            report.fail("macro placement", f"{name} is {status}, not FIXED")
        actual = ORIENTATIONS.get(orientation, orientation)
        wanted = orientations.get(name)
        if wanted is None:
            report.fail("macro orientation", f"{name} has no orientation in the floorplan document")
        elif actual != wanted:
            report.fail("macro orientation", f"{name} is {actual}, the floorplan document gives {wanted}")
    for name in sorted(set(orientations) - set(macros)):
        report.fail("macro orientation", f"{name} of the floorplan document is not placed")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                report.fail("macro placement", f"{first} overlaps {second}")
    print(f"macros: {len(macros)} SRAMs, " + ", ".join(
        f"{name.replace('/u_macro', '').replace('/u_sram', '')} {ORIENTATIONS.get(macros[name]['place'][3])}"
        for name in names))


# NETLIST
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.components = design["components"]
        self.nets = design["nets"]
        self.net_of = design["net_of"]
        self.drivers = {}
        for name, net in self.nets.items():
            for inst, pin in net["members"]:
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers.setdefault(name, []).append((inst, pin))
            for port in net["ports"]:
                if design["pins"].get(port, {}).get("direction") == "INPUT":
                    self.drivers.setdefault(name, []).append(("PIN", port))

    def master(self, inst):
        return self.components[inst]["master"] if inst in self.components else ""

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst))
        return master["pins"].get(pin, "") if master else ""

    def pins(self, inst, direction):
        return [self.net_of[(inst, pin)] for pin, way in self.masters[self.master(inst)]["pins"].items()
                if way == direction and (inst, pin) in self.net_of]

    # Back through buffers and inverters, and through clock gates when asked
    def source(self, net, through_gates=False):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, None, inverted
            inst, pin = drivers[0]
            master = self.master(inst)
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                inputs = self.pins(inst, "INPUT")
                net = inputs[0] if len(inputs) == 1 else None
            elif through_gates and CLOCK_GATE.match(master):
                net = self.net_of.get((inst, "CLK"))
            else:
                return inst, pin, inverted
        return None, None, inverted

    # Forward through buffers to the input pins and ports that read a net
    def readers(self, net):
        found = []
        ports = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in self.nets:
                continue
            seen.add(current)
            ports.extend(self.nets[current]["ports"])
            for inst, pin in self.nets[current]["members"]:
                if self.direction(inst, pin) != "INPUT":
                    continue
                if BUFFER.match(self.master(inst)):
                    stack.extend(self.pins(inst, "OUTPUT"))
                else:
                    found.append((inst, pin))
        return found, ports

    def clock_domain(self, inst, cache):
        net = self.net_of.get((inst, "CLK"), self.net_of.get((inst, "CLK_N")))
        if net is None:
            return "no clock"
        if net not in cache:
            source, pin, _ = self.source(net, through_gates=True)
            if source == "PIN":
                cache[net] = pin
            elif source and plain(source).startswith("u_clkmux_scan/") and "a22o" in self.master(source):
                cache[net] = "clk_dsp"
            elif source:
                cache[net] = f"{plain(source)} {pin}"
            else:
                cache[net] = "a net without one driver"
        return cache[net]


# SCAN CHAINS
def check_chains(design, masters, report):
    netlist = Netlist(design, masters)
    components = netlist.components
    flops = {name for name, component in components.items() if FLOP.match(component["master"])}
    scan_flops = {name for name in flops if SCAN_FLOP.match(components[name]["master"])}

    # Clock multiplexer enables, by hierarchy and by the join cells that they drive
    mux_flops = {name for name in flops if plain(name).startswith("u_clkmux_")}
    for name, component in components.items():
        if plain(name).startswith("u_clkmux_") and "a22o" in component["master"]:
            for pin in ("A1", "B1"):
                source, _, _ = netlist.source(netlist.net_of.get((name, pin)))
                if source in flops:
                    mux_flops.add(source)

    # Scan enable tree
    # Repairs may put inverter pairs in the tree: only nets of even polarity count.
    enable_nets = set()
    seen = set()
    stack = [(design["port_net"].get("scan_en"), False)]
    while stack:
        net, inverted = stack.pop()
        if net is None or (net, inverted) in seen or net not in netlist.nets:
            continue
        seen.add((net, inverted))
        if not inverted:
            enable_nets.add(net)
        for inst, pin in netlist.nets[net]["members"]:
            if netlist.direction(inst, pin) != "INPUT":
                continue
            if BUFFER.match(netlist.master(inst)):
                stack.extend((output, inverted) for output in netlist.pins(inst, "OUTPUT"))
            elif INVERTER.match(netlist.master(inst)):
                stack.extend((output, not inverted) for output in netlist.pins(inst, "OUTPUT"))
    if not enable_nets:
        report.fail("chains", "scan_en has no net")

    # Links from each scan input back to the Q or port that drives it
    following = {}
    problems = []
    for flop in sorted(scan_flops):
        source, pin, inverted = netlist.source(netlist.net_of.get((flop, SCAN_DATA)))
        if source is None:
            problems.append(f"{plain(flop)} {SCAN_DATA} has no single driver")
        elif source == flop:
            problems.append(f"{plain(flop)} {SCAN_DATA} is still tied to its own {SCAN_OUTPUT}")
        elif source == "PIN":
            following.setdefault(("PIN", pin), []).append(flop)
        elif inverted:
            problems.append(f"{plain(flop)} {SCAN_DATA} is the inverse of {plain(source)} {pin}")
        elif source in scan_flops and pin == SCAN_OUTPUT:
            following.setdefault(source, []).append(flop)
        else:
            problems.append(f"{plain(flop)} {SCAN_DATA} is driven by {plain(source)} {pin}")
    for link, nexts in sorted(following.items(), key=lambda item: str(item[0])):
        if len(nexts) > 1:
            origin = link[1] if isinstance(link, tuple) else plain(link)
            problems.append(f"{origin} feeds {len(nexts)} scan inputs ({listing(plain(name) for name in nexts)})")
    for problem in problems[:20]:
        report.fail("chains", problem)
    if len(problems) > 20:
        report.fail("chains", f"{len(problems) - 20} more broken scan links")

    # Walk each chain from its input port
    chains = []
    domains = {}
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        members = []
        current = ("PIN", scan_in)
        visited = set()
        while len(following.get(current, [])) == 1:
            current = following[current][0]
            if current in visited:
                report.fail("chains", f"chain {chain} loops at {plain(current)}")
                break
            visited.add(current)
            members.append(current)
        chains.append(members)
        end, end_pin, end_inverted = netlist.source(design["port_net"].get(scan_out))
        if not members:
            report.fail("chains", f"chain {chain}: no scan flip-flop follows {scan_in}")
            continue
        if end != members[-1] or end_pin != SCAN_OUTPUT or end_inverted:
            driver = f"{plain(end)} {end_pin}" if end else "no single driver"
            driver += ", inverted" if end and end_inverted else ""
            report.fail("chains", f"chain {chain} runs from {scan_in} to {plain(members[-1])}, but {scan_out} "
                                  f"is driven by {driver}")

        wanted = "clk_dsp" if chain < DSP_CHAINS else "clk_ring"
        strangers = {}
        for flop in members:
            domain = netlist.clock_domain(flop, domains)
            if domain != wanted:
                strangers.setdefault(domain, []).append(plain(flop))
        for domain, names in sorted(strangers.items()):
            report.fail("chains", f"chain {chain} holds {len(names)} flip-flops clocked from {domain}, not "
                                  f"{wanted} ({listing(names)})")
        disabled = [plain(flop) for flop in members if netlist.net_of.get((flop, SCAN_ENABLE)) not in enable_nets]
        if disabled:
            report.fail("chains", f"chain {chain}: {len(disabled)} flip-flops have {SCAN_ENABLE} off the scan_en "
                                  f"tree ({listing(disabled)})")
        muxed = [plain(flop) for flop in members if flop in mux_flops]
        if muxed:
            report.fail("chains", f"chain {chain} holds clock multiplexer enables ({listing(muxed)})")

        # A first stage reads only the next stage's D, whatever its name says.
        last = members[-1]
        readers, ports = netlist.readers(netlist.net_of.get((last, SCAN_OUTPUT)))
        readers = [(inst, pin) for inst, pin in readers if pin != SCAN_DATA]
        ports = [port for port in ports if port != scan_out]
        first_stage = len(readers) == 1 and not ports and readers[0][1] == "D" and readers[0][0] in flops
        if first_stage or re.search(r"/(first|stages\[0\])\$", plain(last)):
            report.fail("chains", f"chain {chain} ends on a synchronizer's first stage, {plain(last)}")
        if ports:
            report.fail("chains", f"chain {chain} ends on {plain(last)}, which drives {listing(ports)}")

    chained = {flop for members in chains for flop in members}
    left_out = sorted(plain(name) for name in flops - chained - mux_flops)
    if left_out:
        report.fail("chains", f"{len(left_out)} flip-flops are in no chain ({listing(left_out)})")
    lengths = [len(members) for members in chains[:DSP_CHAINS]]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    print(f"chains ({SCAN_DATA} from the previous {SCAN_OUTPUT}, {SCAN_ENABLE} from scan_en): lengths "
          f"{', '.join(str(len(members)) for members in chains)}; chains 0 to {DSP_CHAINS - 1} differ by "
          f"{100 * spread:.2f}% (at most {100 * CHAIN_BALANCE:.0f}%); {len(flops)} flip-flops, {len(chained)} "
          f"in chains, {len(mux_flops)} clock multiplexer enables left out")
    if spread > CHAIN_BALANCE:
        report.fail("chains", f"chains 0 to {DSP_CHAINS - 1} differ by {100 * spread:.2f}% in length, more than "
                              f"{100 * CHAIN_BALANCE:.0f}%")


# ROUTING LAYERS
def check_layers(design, settings, flow, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != ROUTING_LAYERS:
        report.fail("routing layers", f"the flow routes {low} to {high}, not {ROUTING_LAYERS[0]} to "
                                      f"{ROUTING_LAYERS[1]}")
    allowed = METALS[METALS.index(ROUTING_LAYERS[0]):METALS.index(ROUTING_LAYERS[1]) + 1]
    for hook in sorted(flow.glob("*.tcl")):
        for command in re.findall(r"^\s*set_routing_layers\b(.*)$", hook.read_text(), re.M):
            for kind, span in re.findall(r"-(signal|clock)\s+(\S+)", command):
                for layer in span.split("-"):
                    if layer not in allowed:
                        report.fail("routing layers", f"{hook.name} routes {kind} nets on {layer}")
    outside = sorted(design["signal_layers"] - set(allowed))
    if outside:
        report.fail("routing layers", f"signal wires on {', '.join(outside)}")
    print(f"routing layers: MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}; signal wires on "
          f"{', '.join(sorted(design['signal_layers'])) or 'no layer yet'}")

    grid = flow / "pdn.tcl"
    if not grid.is_file():
        report.fail("routing layers", f"cannot read {grid}")
    else:
        for line in re.findall(r"^\s*add_pdn_stripe\b.*$", grid.read_text(), re.M):
            layer = re.search(r"-layer\s+(\S+)", line)
            if layer and "-followpins" not in line and layer.group(1) not in GRID_LAYERS:
                report.fail("routing layers", f"pdn.tcl adds straps on {layer.group(1)}")

    straps = {}
    rails = set()
    for layer, shape, length in design["special_wires"]:
        if shape == "FOLLOWPIN":
            rails.add(layer)
        elif shape != "DRCFILL" or length > VIA_FILL_MAX_UM:
            straps[layer] = straps.get(layer, 0) + 1
    print("grid: straps " + ", ".join(f"{count} on {layer}" for layer, count in sorted(straps.items()))
          + f"; cell rails on {', '.join(sorted(rails)) or 'no layer'}")
    for layer in sorted(set(straps) - GRID_LAYERS):
        report.fail("routing layers", f"the grid has {straps[layer]} straps on {layer}")
    for layer in sorted(GRID_LAYERS - set(straps)):
        report.fail("routing layers", f"the grid has no straps on {layer}")


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", type=Path,
                        default=ROOT / "build/flow/orfs/results/sky130hd/gesso_tcc/base/3_place.def")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow")
    parser.add_argument("--floorplan", type=Path, default=ROOT / "doc/floorplan.rst")
    parser.add_argument("--lef", type=Path, action="append")
    arguments = parser.parse_args()
    lefs = arguments.lef or [flow_home / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
                             flow_home / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
                             pdk_root / f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef"]

    report = Report()
    print(f"placed design {arguments.placed}")
    try:
        settings = read_settings(arguments.flow / "config.mk")
        orientations = read_orientations(arguments.floorplan)
        masters, sites = read_lef(lefs)
        design = read_def(arguments.placed, sites)
    except (InputError, OSError, ValueError, IndexError) as error:
        report.fail("input", str(error))
        print("floorplan check: FAIL, the inputs could not be read")
        return 1

    core = check_outline(design, masters, report)
    check_keepouts(design, masters, settings, report)
    check_pins(design, report)
    check_macros(design, masters, core, orientations, report)
    check_chains(design, masters, report)
    check_layers(design, settings, arguments.flow, report)

    if report.violations:
        print(f"floorplan check: FAIL, {report.violations} violations")
        return 1
    print("floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
