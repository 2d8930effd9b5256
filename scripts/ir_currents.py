#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

# Average current limits of a via4 cut (mA) and of the met4 and met5 straps (mA per um of
# width), from the kit's technology LEF at Tj = 90 C.
VIA4_LIMIT_MA = 2.49
STRAP_LIMITS_MA_PER_UM = {"met4": 6.8, "met5": 10.17}
SUPPLY_NETS = ("VDD", "VSS")

VIA_RULE = re.compile(r"^\s*-\s+(\S+)\s.*\+\s*LAYERS\s+met4\s+via4\s+met5\b")
ROWCOL = re.compile(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)")
VIA_RECT = re.compile(r"\+\s*RECT\s+via4\s")
VIA_NAME = re.compile(r"^\s*-\s+(\S+)\s")
VIA_USE = re.compile(r"(?:NEW|\+ ROUTED)\s+met[45]\s+\d+\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([^\s;]+)\s*;?\s*$")
STRIPE = re.compile(r"(?:NEW|\+ ROUTED)\s+(met[45])\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"ir_currents: {message}")
    sys.exit(2)


# GRID FROM THE DEF
# The cut count of every met4 to met5 via of the supply nets, in DEF units, and the narrowest
# strap of each layer. The ir check puts a junction's met5 node on the centre line of its
# strap, while a via at the end of an SRAM ring bar sits off that line, on the overlap of bar
# and strap. Each via is therefore keyed by its x and the centre line of the strap above it.
def read_grid(path):
    units = None
    via_cuts = {}
    vias = {}
    centre_lines = defaultdict(list)
    widths = defaultdict(lambda: None)
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("VIAS "):
                    section = "vias"
                    text = ""
                elif line.startswith("SPECIALNETS "):
                    section = "nets"
                    net = None
                continue
            if section == "vias":
                if line.startswith("END VIAS"):
                    section = None
                    continue
                text += line
                if not text.rstrip().endswith(";"):
                    continue
                match = VIA_RULE.match(text)
                if match:
                    rowcol = ROWCOL.search(text)
                    via_cuts[match.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                elif VIA_NAME.match(text) and len(VIA_RECT.findall(text)) > 0:
                    via_cuts[VIA_NAME.match(text).group(1)] = len(VIA_RECT.findall(text))
                text = ""
            elif section == "nets":
                if line.startswith("END SPECIALNETS"):
                    break
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                if net not in SUPPLY_NETS:
                    continue
                use = VIA_USE.search(line)
                if use and use.group(3) in via_cuts:
                    vias[(net, int(use.group(1)), int(use.group(2)))] = via_cuts[use.group(3)]
                stripe = STRIPE.search(line)
                if stripe:
                    layer, width = stripe.group(1), int(stripe.group(2))
                    if width > 0 and (widths[layer] is None or width < widths[layer]):
                        widths[layer] = width
                    if width > 0 and layer == "met5":
                        centre_lines[net].append((int(stripe.group(4)), width // 2))
    junctions = {}
    for (net, x, y), cuts in vias.items():
        centres = [centre for centre, half in centre_lines[net] if abs(y - centre) <= half]
        junctions[(net, x, centres[0] if len(centres) == 1 else y)] = cuts
    if units is None or not junctions:
        fail(f"{path} holds no met4 to met5 via of {' or '.join(SUPPLY_NETS)}")
    for layer in STRAP_LIMITS_MA_PER_UM:
        if widths[layer] is None:
            fail(f"{path} holds no {layer} strap")
    return units, junctions, {layer: widths[layer] / units for layer in STRAP_LIMITS_MA_PER_UM}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF that the ir check read")
    parser.add_argument("csv", nargs="+", help="NET.current.csv files of sign-off's ir check")
    parser.add_argument("--list", type=int, default=0, help="print this many of the worst via4 cuts")
    arguments = parser.parse_args()

    units, junctions, widths = read_grid(arguments.def_path)
    print(f"{arguments.def_path}: {len(junctions)} junctions, narrowest strap "
          + ", ".join(f"{layer} {width:.2f} um" for layer, width in sorted(widths.items())))

    failed = False
    for path in arguments.csv:
        net = path.rsplit("/", 1)[-1].split(".")[0]
        if net not in SUPPLY_NETS:
            fail(f"{path} is not named for a supply net")
        worst = defaultdict(float)
        cuts = []
        rows = 0
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) != 7:
                fail(f"{path} is not a current file of the ir check")
            for row in reader:
                if len(row) != 7:
                    fail(f"{path}: line {rows + 2} has {len(row)} fields")
                rows += 1
                layers = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
                current = abs(float(row[6])) * 1e3
                worst[layers] = max(worst[layers], current)
                if layers == "met4-met5":
                    # A junction's met4 node lies on the upright strap and its met5 node
                    # on the level one, so the via sits at the first's x and the second's y.
                    x = round(float(row[1]) * units)
                    y = round(float(row[5]) * units)
                    count = junctions.get((net, x, y))
                    if count is None:
                        fail(f"{path}: no via of {net} in the DEF at ({row[1]}, {row[5]})")
                    cuts.append((current / count, count, float(row[1]), float(row[5])))
        if rows == 0 or not cuts:
            fail(f"{path} holds no met4 to met5 via")

        # VIA4
        cuts.sort(reverse=True)
        over = [cut for cut in cuts if cut[0] > VIA4_LIMIT_MA]
        print(f"{path}: {rows} segments")
        for layers in sorted(worst):
            print(f"  {layers:10s} worst {worst[layers]:.3f} mA")
        print(f"  via4 junctions {len(cuts)}, cuts over {VIA4_LIMIT_MA} mA: {len(over)}, worst {cuts[0][0]:.3f} mA a cut "
              f"({cuts[0][1]} cuts) at ({cuts[0][2]:.2f}, {cuts[0][3]:.2f})")
        for current, count, x, y in cuts[:arguments.list]:
            print(f"    {current:.3f} mA a cut, {count} cuts, at ({x:.2f}, {y:.2f})")

        # STRAPS
        for layer, limit in STRAP_LIMITS_MA_PER_UM.items():
            bound = limit * widths[layer]
            if worst.get(layer, 0.0) > bound:
                print(f"  {layer} worst {worst[layer]:.3f} mA over {bound:.2f} mA for a {widths[layer]:.2f} um strap")
                failed = True
        if over:
            failed = True
    print("FAIL current" if failed else "PASS current")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
