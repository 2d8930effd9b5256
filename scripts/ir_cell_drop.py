#!/usr/bin/env python3
import argparse
import csv
import sys


# The lowest supply and the highest ground that each instance sees, over its terminals.
def read_voltages(path, pick):
    voltages = {}
    places = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or len(header) != 6:
            sys.exit(f"ir_cell_drop: {path} is not a voltage file of the ir check")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"ir_cell_drop: {path}: a line has {len(row)} fields")
            name, voltage = row[0], float(row[5])
            if name not in voltages or pick(voltage, voltages[name]):
                voltages[name] = voltage
                places[name] = (float(row[3]), float(row[4]))
    if not voltages:
        sys.exit(f"ir_cell_drop: {path} holds no instance")
    return voltages, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vdd", help="VDD.voltage.csv of the ir check")
    parser.add_argument("vss", help="VSS.voltage.csv of the ir check")
    parser.add_argument("--volts", type=float, default=1.8)
    arguments = parser.parse_args()

    supply, places = read_voltages(arguments.vdd, lambda new, old: new < old)
    ground, _ = read_voltages(arguments.vss, lambda new, old: new > old)
    common = supply.keys() & ground.keys()
    if len(common) != len(supply) or len(common) != len(ground):
        sys.exit("ir_cell_drop: the two files do not hold the same instances")

    # SUM FOR EACH INSTANCE
    drops = sorted(((arguments.volts - supply[name] + ground[name], name) for name in common), reverse=True)
    worst_vdd = max(common, key=lambda name: arguments.volts - supply[name])
    worst_vss = max(common, key=lambda name: ground[name])
    print(f"VDD drop {1e3 * (arguments.volts - supply[worst_vdd]):.2f} mV at {worst_vdd}")
    print(f"VSS rise {1e3 * ground[worst_vss]:.2f} mV at {worst_vss}")
    total, name = drops[0]
    x, y = places[name]
    print(f"sum {1e3 * total:.2f} mV ({100 * total / arguments.volts:.2f}%) at {name} ({x:.1f}, {y:.1f}), "
          f"{len(common)} instances")


if __name__ == "__main__":
    main()
