#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SUPPLY_NETS = ("VDD", "VSS")
LOWER_LAYERS = ("met1", "via", "met2", "via2", "met3", "via3", "met4")
BUCKET = 10000  # DEF units of the lookup grids, 10 um at 1000 a micron

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
WIRE = re.compile(r"^\s*(?:NEW|\+ ROUTED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+(.*?)\s*;?\s*$")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PORT_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def normal(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def microns(point, units):
    return "(" + ", ".join(f"{value / units:.3f}" for value in point) + ")"


# VIA DEFINITIONS
# A generated via is an array of cuts centred on its origin, and each metal encloses the
# array by its own margins. A fixed via lists its rectangles.
def via_shapes(text):
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
    if not layers:
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        return [(layer, normal(*map(int, box))) for layer, *box in rects]
    if re.search(r"\+\s*(?:ORIGIN|OFFSET|PATTERN)\s", text):
        raise ValueError(f"via {text.split()[1]} has an origin, offset or pattern, which is not read here")
    bottom, cut, top = layers.groups()
    cut_x, cut_y = map(int, re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", text).groups())
    space_x, space_y = map(int, re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", text).groups())
    bottom_x, bottom_y, top_x, top_y = map(int, re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text).groups())
    rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
    rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    x0, y0 = -width // 2, -height // 2
    shapes = [(bottom, (x0 - bottom_x, y0 - bottom_y, x0 + width + bottom_x, y0 + height + bottom_y)),
              (top, (x0 - top_x, y0 - top_y, x0 + width + top_x, y0 + height + top_y))]
    for row in range(rows):
        for column in range(columns):
            cx = x0 + column * (cut_x + space_x)
            cy = y0 + row * (cut_y + space_y)
            shapes.append((cut, (cx, cy, cx + cut_x, cy + cut_y)))
    return shapes


# DEF READER
# Supply wires as rectangles, via instances by origin, supply pin shapes, and the place of
# every component of the given masters.
def read_def(path, masters=()):
    layout = {"wires": defaultdict(set), "vias": defaultdict(list), "pins": defaultdict(set),
              "macros": set(), "definitions": {}}
    section = None
    statement = ""
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    if line.startswith(name + " "):
                        section = name
                        statement = ""
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "SPECIALNETS":
                fields = line.split()
                if fields and fields[0] == "-":
                    net = fields[1] if fields[1] in SUPPLY_NETS else None
                    continue
                match = WIRE.match(line)
                if net is None or not match:
                    continue
                layer, width, shape, rest = match.groups()
                points = POINT.findall(rest)
                via = rest.split(")")[-1].strip().rstrip(";").strip()
                if via:
                    layout["vias"][net].append((int(points[0][0]), int(points[0][1]), via))
                    continue
                resolved = []
                for px, py in points:
                    last = resolved[-1] if resolved else (0, 0)
                    resolved.append((last[0] if px == "*" else int(px), last[1] if py == "*" else int(py)))
                half = int(width) // 2
                for (x0, y0), (x1, y1) in zip(resolved, resolved[1:]):
                    if x0 == x1:
                        box = normal(x0 - half, y0, x1 + half, y1)
                    elif y0 == y1:
                        box = normal(x0, y0 - half, x1, y1 + half)
                    else:
                        raise ValueError(f"diagonal {layer} wire of {net} in {path}")
                    layout["wires"][net].add((layer, shape, box))
                continue
            if section == "COMPONENTS" and not masters:
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            fields = text.split()
            if section == "VIAS":
                layout["definitions"][fields[1]] = via_shapes(text)
            elif section == "COMPONENTS" and len(fields) > 2 and fields[2] in masters:
                x, y, orient = PLACED.search(text).groups()
                layout["macros"].add((fields[1], fields[2], int(x), int(y), orient))
            elif section == "PINS" and fields[1] in SUPPLY_NETS:
                x, y, orient = PLACED.search(text).groups()
                if orient != "N":
                    raise ValueError(f"supply pin {fields[1]} is turned {orient} in {path}")
                for layer, *box in PORT_LAYER.findall(text):
                    x0, y0, x1, y1 = map(int, box)
                    layout["pins"][fields[1]].add((layer, normal(x0 + int(x), y0 + int(y), x1 + int(x), y1 + int(y))))
    return layout


# Every shape of every via instance of a net, placed: (layer, rectangle, via name, origin).
def via_instances(layout, net):
    for x, y, name in layout["vias"][net]:
        for layer, (x0, y0, x1, y1) in layout["definitions"][name]:
            yield layer, (x0 + x, y0 + y, x1 + x, y1 + y), name, (x, y)


def is_via4(layout, name):
    return any(layer == "via4" for layer, _ in layout["definitions"][name])


# SRAM RING BARS
# The met4 rectangles of the supply pins of each macro, from its LEF, placed as in the DEF.
def ring_bars(lef_path, macros, units):
    text = open(lef_path).read()
    sizes = {}
    bars = defaultdict(list)
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = macro.groups()
        sizes[name] = tuple(float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            layer = None
            for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2)):
                if token.group(1):
                    layer = token.group(1)
                elif layer == "met4":
                    bars[(name, pin.group(1))].append(tuple(float(value) for value in token.groups()[1:]))
    placed = defaultdict(list)
    for _, master, x, y, orient in macros:
        if orient not in ("N", "FN", "S", "FS"):
            raise ValueError(f"a macro turned {orient} is not read here")
        width, height = sizes[master]
        for pin, net in (("vccd1", "VDD"), ("vssd1", "VSS")):
            for x0, y0, x1, y1 in bars[(master, pin)]:
                if orient in ("FN", "S"):
                    x0, x1 = width - x1, width - x0
                if orient in ("FS", "S"):
                    y0, y1 = height - y1, height - y0
                x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
                placed[net].append((x0 + x, y0 + y, x1 + x, y1 + y))
    return placed


# VIA4 RULES
# Cut size, spacing and the enclosures below and above, from the technology LEF.
def via4_rules(lef_path, units):
    layer = re.search(r"^LAYER via4\b(.*?)^END via4", open(lef_path).read(), re.M | re.S).group(1)
    below = re.search(r"ENCLOSURE\s+BELOW\s+(\S+)\s+(\S+)", layer).groups()
    above = re.search(r"ENCLOSURE\s+ABOVE\s+(\S+)\s+(\S+)", layer).groups()
    return {"width": round(float(re.search(r"WIDTH\s+(\S+)", layer).group(1)) * units),
            "spacing": round(float(re.search(r"SPACING\s+(\S+)", layer).group(1)) * units),
            "below": round(min(map(float, below)) * units),
            "above": round(min(map(float, above)) * units)}


def margin(inner, outer):
    return min(inner[0] - outer[0], inner[1] - outer[1], outer[2] - inner[2], outer[3] - inner[3])


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return (dx * dx + dy * dy) ** 0.5


# JUNCTIONS
# Every via4 cut of a net by its junction, the pair of the met4 shape and the met5 strap
# that hold it. A cut that no such pair holds is returned apart.
def junctions(layout, net, met4_shapes, straps):
    by_x = defaultdict(list)
    for shape in met4_shapes:
        for bucket in range(shape[0] // BUCKET, shape[2] // BUCKET + 1):
            by_x[bucket].append(shape)
    cuts = defaultdict(set)
    loose = set()
    for layer, box, _, origin in via_instances(layout, net):
        if layer != "via4":
            continue
        below = [shape for shape in by_x[box[0] // BUCKET] if inside(box, shape)]
        above = [strap for strap in straps if inside(box, strap)]
        if len(below) == 1 and len(above) == 1:
            cuts[(below[0], above[0])].add(box)
        else:
            loose.add((origin, box))
    return cuts, loose


def main():
    parser = argparse.ArgumentParser(description="Compare the supply grid of a DEF with a reference grid.")
    parser.add_argument("--def", dest="new", required=True, help="DEF with the grid under test")
    parser.add_argument("--reference", required=True, help="DEF with the reference met5 straps, pins and via4 cuts")
    parser.add_argument("--lower", required=True, help="DEF whose supply shapes on met4 and below must stay as they are")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the via4 rules")
    parser.add_argument("--macro-lef", required=True, help="SRAM LEF, for the met4 bars of its ring")
    parser.add_argument("--list", type=int, default=10, help="items listed in each group")
    args = parser.parse_args()

    masters = set(re.findall(r"^MACRO (\S+)", open(args.macro_lef).read(), re.M))
    new = read_def(args.new, masters)
    reference = read_def(args.reference, masters)
    lower = read_def(args.lower, masters)
    units = new["units"]
    rules = via4_rules(args.tech_lef, units)
    failures = 0

    def report(title, only_new, only_reference):
        nonlocal failures
        if not only_new and not only_reference:
            print(f"SAME  {title}")
            return
        failures += 1
        print(f"DIFF  {title}: {len(only_new)} only in the new grid, {len(only_reference)} only in the reference")
        for side, items in (("new", only_new), ("reference", only_reference)):
            for item in sorted(items)[:args.list]:
                print(f"        {side:9s} {item}")

    def check(title, faults):
        nonlocal failures
        print(f"{'FAIL' if faults else 'OK  '}  {title}")
        failures += bool(faults)
        for fault in sorted(faults)[:args.list]:
            print(f"        {fault}")

    # MACROS
    report("SRAM places", new["macros"] - lower["macros"], lower["macros"] - new["macros"])
    bars = ring_bars(args.macro_lef, new["macros"], units)

    all_cuts = []
    for net in SUPPLY_NETS:
        all_cuts += [box for layer, box, _, _ in via_instances(new, net) if layer == "via4"]
    cut_buckets = defaultdict(list)
    for box in all_cuts:
        cut_buckets[(box[0] // BUCKET, box[1] // BUCKET)].append(box)

    for net in SUPPLY_NETS:
        # MET5 STRAPS AND PINS
        straps = {box for layer, _, box in new["wires"][net] if layer == "met5"}
        reference_straps = {box for layer, _, box in reference["wires"][net] if layer == "met5"}
        print(f"{net}   {len(straps)} met5 straps, {len(new['pins'][net])} pin shapes")
        report(f"{net} met5 straps", straps - reference_straps, reference_straps - straps)
        report(f"{net} pin shapes", new["pins"][net] - reference["pins"][net], reference["pins"][net] - new["pins"][net])

        # MET4 AND BELOW
        wires = {item for item in new["wires"][net] if item[0] in LOWER_LAYERS}
        lower_wires = {item for item in lower["wires"][net] if item[0] in LOWER_LAYERS}
        report(f"{net} wires on met1 to met4", wires - lower_wires, lower_wires - wires)
        vias = {(layer, box) for layer, box, name, _ in via_instances(new, net) if not is_via4(new, name)}
        lower_vias = {(layer, box) for layer, box, name, _ in via_instances(lower, net) if not is_via4(lower, name)}
        report(f"{net} vias from met1 to met4", vias - lower_vias, lower_vias - vias)

        # VIA4 METAL
        # The met4 and met5 of every via4 lie inside a strap or ring bar of the net, so the
        # vias add no metal of their own.
        met4_shapes = [box for layer, _, box in new["wires"][net] if layer == "met4"] + bars[net]
        outside = set()
        for layer, box, name, origin in via_instances(new, net):
            if is_via4(new, name) and layer in ("met4", "met5"):
                holders = met4_shapes if layer == "met4" else straps
                if not any(inside(box, shape) for shape in holders):
                    outside.add(f"{layer} of {name} at {microns(origin, units)}")
        check(f"{net} via4 metal inside the straps and ring bars", outside)

        # VIA4 CUTS BY JUNCTION
        cuts, loose = junctions(new, net, met4_shapes, straps)
        reference_cuts, reference_loose = junctions(reference, net, met4_shapes, reference_straps)
        check(f"{net} via4 cuts each under one strap and over one met4 shape",
              {f"cut {microns(box, units)}" for _, box in loose | reference_loose})
        count = defaultdict(int)
        for boxes in cuts.values():
            count[len(boxes)] += 1
        reference_count = defaultdict(int)
        for boxes in reference_cuts.values():
            reference_count[len(boxes)] += 1
        print(f"{net}   junctions by cuts: " + ", ".join(f"{key}: {count[key]}" for key in sorted(count))
              + " (reference " + ", ".join(f"{key}: {reference_count[key]}" for key in sorted(reference_count)) + ")")
        report(f"{net} junctions",
               {f"met4 {microns(key[0], units)} met5 {microns(key[1], units)}" for key in cuts.keys() - reference_cuts.keys()},
               {f"met4 {microns(key[0], units)} met5 {microns(key[1], units)}" for key in reference_cuts.keys() - cuts.keys()})

        # A junction whose cuts differ passes only with at least as many cuts as the
        # reference, each within the technology LEF's via4 rules.
        changed = [key for key in cuts.keys() & reference_cuts.keys() if cuts[key] != reference_cuts[key]]
        faults = set()
        for met4, met5 in changed:
            if len(cuts[(met4, met5)]) < len(reference_cuts[(met4, met5)]):
                faults.add(f"{microns(met4, units)}: {len(cuts[(met4, met5)])} cuts, "
                           f"reference {len(reference_cuts[(met4, met5)])}")
            for box in cuts[(met4, met5)]:
                size = (box[2] - box[0], box[3] - box[1])
                neighbours = [other for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                              for other in cut_buckets[(box[0] // BUCKET + dx, box[1] // BUCKET + dy)] if other != box]
                spacing = min((gap(box, other) for other in neighbours), default=float("inf"))
                if size != (rules["width"], rules["width"]) or spacing < rules["spacing"] \
                        or margin(box, met4) < rules["below"] or margin(box, met5) < rules["above"]:
                    faults.add(f"cut {microns(box, units)}: size {size}, spacing {spacing:.0f}, "
                               f"met4 enclosure {margin(box, met4)}, met5 enclosure {margin(box, met5)}")
        for met4, met5 in sorted(changed)[:args.list]:
            below = min(margin(box, met4) for box in cuts[(met4, met5)])
            above = min(margin(box, met5) for box in cuts[(met4, met5)])
            print(f"NOTE  {net} junction at met4 {microns(met4, units)} under met5 y = {(met5[1] + met5[3]) / 2 / units:.3f}: "
                  f"{len(cuts[(met4, met5)])} cuts, reference {len(reference_cuts[(met4, met5)])}, "
                  f"least enclosure {below / units:.3f} um below and {above / units:.3f} um above")
        check(f"{net} {len(changed)} junctions with other cuts than the reference, against the via4 rules "
              f"(cut {rules['width'] / units} um, spacing {rules['spacing'] / units} um, "
              f"enclosure {rules['below'] / units} um below and {rules['above'] / units} um above)", faults)

    print("FAIL grid" if failures else "PASS grid")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
