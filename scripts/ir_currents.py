#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

# Average current limits of the single-cut via4 (mA a cut) and of the met5 and met4 straps
# (mA per um of width), from the kit's technology LEF at Tj = 90 C.
VIA4_LIMIT_MA = 2.49
STRAP_LIMITS_MA_PER_UM = {"met4": 6.8, "met5": 10.17}
STRAP_WIDTH_UM = 1.6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", nargs="+", help="NET.current.csv files of sign-off's ir check")
    parser.add_argument("--list", type=int, default=0, help="print this many of the worst via4 cuts")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.csv:
        worst = defaultdict(float)
        vias = []
        rows = 0
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) != 7:
                sys.exit(f"ir_currents: {path} is not a current file of the ir check")
            for row in reader:
                rows += 1
                layers = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
                current = abs(float(row[6])) * 1e3
                worst[layers] = max(worst[layers], current)
                if {row[0], row[3]} == {"met4", "met5"}:
                    vias.append((current, float(row[1]), float(row[2])))
        if rows == 0 or not vias:
            sys.exit(f"ir_currents: {path} holds no met4 to met5 via")

        # VIA4
        vias.sort(reverse=True)
        over = [via for via in vias if via[0] > VIA4_LIMIT_MA]
        print(f"{path}: {rows} segments")
        for layers in sorted(worst):
            print(f"  {layers:10s} worst {worst[layers]:.3f} mA")
        print(f"  via4 cuts {len(vias)}, over {VIA4_LIMIT_MA} mA: {len(over)}, worst {vias[0][0]:.3f} mA "
              f"at ({vias[0][1]:.2f}, {vias[0][2]:.2f})")
        for current, x, y in vias[:arguments.list]:
            print(f"    {current:.3f} mA at ({x:.2f}, {y:.2f})")

        # STRAPS
        for layer, limit in STRAP_LIMITS_MA_PER_UM.items():
            bound = limit * STRAP_WIDTH_UM
            if worst.get(layer, 0.0) > bound:
                print(f"  {layer} worst {worst[layer]:.3f} mA over {bound:.2f} mA for a {STRAP_WIDTH_UM} um strap")
                failed = True
        if over:
            failed = True
    print("FAIL current" if failed else "PASS current")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
