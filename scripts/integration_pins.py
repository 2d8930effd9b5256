#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "south", "north", "east")
SIGNAL_PINS = 277


def fail(message):
    sys.exit(f"integration_pins: {message}")


# DEF READER
# Only the outline, the pins and the supply stripes are read. The DEF is written by the
# flow with one statement part to a line, which the patterns below rely on.
def read_def(path):
    die = None
    dbu = None
    pins = []
    stripes = defaultdict(list)
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif re.match(r"^PINS \d+ ;", text):
                section = "pins"
            elif re.match(r"^SPECIALNETS \d+ ;", text):
                section = "special"
            elif text.startswith("END PINS") or text.startswith("END SPECIALNETS"):
                section = None
            elif section == "pins":
                match = re.match(r"^- (\S+) \+ NET (\S+)(.*)", text)
                if match:
                    direction = re.search(r"DIRECTION (\w+)", match.group(3))
                    use = re.search(r"USE (\w+)", match.group(3))
                    pin = {"name": match.group(1), "net": match.group(2),
                           "direction": direction.group(1) if direction else "",
                           "use": use.group(1) if use else "SIGNAL", "shapes": [], "origin": None}
                    pins.append(pin)
                    continue
                match = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match and pin is not None:
                    pin["shapes"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
                    continue
                match = re.match(r"^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match and pin is not None:
                    if match.group(4) != "N":
                        fail(f"pin {pin['name']} is turned ({match.group(4)}), which this reader does not handle")
                    pin["origin"] = (int(match.group(2)), int(match.group(3)))
            elif section == "special":
                match = re.match(r"^- (\S+) ", text)
                if match:
                    net = match.group(1)
                match = re.search(r"(met\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match and net is not None:
                    layer = match.group(1)
                    width, x0, y0, x1, y1 = [int(value) for value in match.groups()[1:]]
                    stripes[(net, layer)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
    if die is None or dbu is None:
        fail(f"{path} has no DIEAREA or UNITS line")
    if not pins:
        fail(f"{path} has no PINS section")
    for pin in pins:
        if pin["origin"] is None or not pin["shapes"]:
            fail(f"pin {pin['name']} has no placed shape")
        ox, oy = pin["origin"]
        pin["shapes"] = [(layer, ox + x0, oy + y0, ox + x1, oy + y1) for layer, x0, y0, x1, y1 in pin["shapes"]]
    return die, dbu, pins, stripes


# EDGES AND GROUPS
def edge_of(pin, die):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] != 0:
        fail(f"pin {pin['name']} does not touch the outline")
    return edge


def position(pin, edge, dbu):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    if edge in ("west", "east"):
        return (y0 + y1) / 2 / dbu
    return (x0 + x1) / 2 / dbu


def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def number(value):
    text = f"{value:,.2f}".rstrip("0").rstrip(".")
    return text


def signal_groups(pins, die, dbu):
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin, die)
        key = group_name(pin["name"])
        layer = pin["shapes"][0][0]
        group = groups.setdefault(key, {"name": key, "edge": edge, "layer": layer, "direction": pin["direction"],
                                        "positions": [], "size": None})
        if group["edge"] != edge or group["layer"] != layer:
            fail(f"bus {key} is split over edges or layers")
        bit = re.search(r"\[(\d+)\]$", pin["name"])
        group["positions"].append((int(bit.group(1)) if bit else 0, position(pin, edge, dbu)))
        shape = pin["shapes"][0]
        group["size"] = ((shape[3] - shape[1]) / dbu, (shape[4] - shape[2]) / dbu)
    return groups


# TABLES
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    lines.append("")
    return lines


def edge_summary(groups):
    rows = []
    for edge in EDGES:
        members = [group for group in groups.values() if group["edge"] == edge]
        if not members:
            continue
        for layer in sorted({group["layer"] for group in members}):
            chosen = [group for group in members if group["layer"] == layer]
            positions = sorted(value for group in chosen for bit, value in group["positions"])
            inputs = sum(len(group["positions"]) for group in chosen if group["direction"] == "INPUT")
            outputs = sum(len(group["positions"]) for group in chosen if group["direction"] == "OUTPUT")
            width, length = chosen[0]["size"]
            rows.append([edge, layer, inputs, outputs, f"{number(positions[0])} to {number(positions[-1])}",
                         f"{number(width)} x {number(length)}"])
    return list_table(["Edge", "Layer", "Inputs", "Outputs", "Centres along the edge (um)", "Pin, x by y (um)"], rows)


def group_table(groups, edge):
    members = sorted((group for group in groups.values() if group["edge"] == edge),
                     key=lambda group: min(value for bit, value in group["positions"]))
    rows = []
    for group in members:
        positions = [value for bit, value in sorted(group["positions"])]
        bits = len(positions)
        name = group["name"] if bits == 1 else f"{group['name']}[{bits - 1}:0]"
        first, last = positions[0], positions[-1]
        span = number(first) if bits == 1 else f"{number(first)} to {number(last)}"
        pitch = "" if bits == 1 else number((last - first) / (bits - 1))
        rows.append([name, group["direction"].lower(), span, pitch])
    axis = "y" if edge in ("west", "east") else "x"
    return list_table(["Pins", "Dir", f"Centre {axis} (um), bit 0 to top bit", "Mean pitch (um)"], rows)


def supply_table(pins, dbu, die):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            centres = sorted((shape[2] + shape[4]) / 2 / dbu for shape in shapes)
            widths = {(shape[4] - shape[2]) / dbu for shape in shapes}
            left = min(shape[1] for shape in shapes) / dbu
            right = max(shape[3] for shape in shapes) / dbu
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append([pin["net"], layer, len(shapes), "/".join(number(width) for width in sorted(widths)),
                         "/".join(number(step) for step in steps),
                         f"{number(centres[0])} to {number(centres[-1])}",
                         f"{number(left)} to {number(right)}"])
    if not rows:
        fail("no supply pins")
    return list_table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centre y (um)", "x (um)"], rows)


def tables(path, build):
    die, dbu, pins, stripes = read_def(path)
    groups = signal_groups(pins, die, dbu)
    count = sum(len(group["positions"]) for group in groups.values())
    if count != SIGNAL_PINS:
        fail(f"{count} signal pins, the interface has {SIGNAL_PINS}")
    lines = [f".. Generated by scripts/integration_pins.py from the final DEF of {build}. Do not edit.", ""]
    lines += [f"Outline {number((die[2] - die[0]) / dbu)} x {number((die[3] - die[1]) / dbu)} um, "
              f"origin at the south-west corner.", ""]
    lines += ["**Signal pins by edge and layer**", ""]
    lines += edge_summary(groups)
    for edge in EDGES:
        if any(group["edge"] == edge for group in groups.values()):
            lines += [f"**{edge.capitalize()} edge**", ""]
            lines += group_table(groups, edge)
    lines += ["**Supply pins**", ""]
    lines += supply_table(pins, dbu, die)
    return "\n".join(lines)


# FEED POINTS
# Two points on each met5 strap, 1 um in from either end, where a grid outside the block
# can meet it.
def feed_points(path):
    die, dbu, pins, stripes = read_def(path)
    lines = []
    for net in ("VDD", "VSS"):
        straps = sorted(stripes.get((net, "met5"), []), key=lambda stripe: stripe[1])
        if not straps:
            fail(f"{net} has no met5 straps")
        points = []
        for x0, y0, x1, y1, width in straps:
            y = y0 / dbu
            points.append(f'["met5", {x0 / dbu + 1.0:.2f}, {y:.2f}]')
            points.append(f'["met5", {x1 / dbu - 1.0:.2f}, {y:.2f}]')
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--build", default="the layout of record")
    parser.add_argument("--feed", action="store_true", help="print met5 strap-end feed points for [power]")
    arguments = parser.parse_args()
    if arguments.feed:
        print(feed_points(arguments.def_path))
    else:
        print(tables(arguments.def_path, arguments.build))


if __name__ == "__main__":
    main()
