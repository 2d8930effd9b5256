#!/usr/bin/env python3
# deliberate test bug: a register takes its data straight from a net that a reset changes at
# once. By default u_ring.read_data[0] takes the settings' reset synchronizer output, so rst_n
# reaches a clk_ring register that it does not reset; --ring has u_ring_regs.clock_select take
# a frame bit of the ring node, so rst_ring_n reaches it, as in release 1.4.
import argparse
import re
import sys
from pathlib import Path

FAULTS = {
    "block": ("u_ring/read_data[0]", "D", "u_rst_set/u_bypass", "X"),
    "ring": ("u_ring_regs/clock_select", "D", "u_ring/frame[7][0]", "Q"),
}


def instance(text, name):
    # Hierarchy is written with '/' or '.', and a register may carry a suffix after '$'.
    escaped = re.escape(name).replace("/", "[/.]")
    start = re.search(rf"^\s*\w+\s+\\{escaped}(\$\S*)?\s+\(", text, re.M)
    if not start:
        sys.exit(f"reset_path: no instance {name} in the netlist")
    return start.end(), text.index(");", start.end())


def pin(text, owner, name):
    match = re.compile(rf"\.{name}\(\s*(\\\S+ |[^()\s]+)\s*\)").search(text, *instance(text, owner))
    if not match:
        sys.exit(f"reset_path: {owner} has no pin {name}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("fault_netlist")
    parser.add_argument("--ring", action="store_true")
    arguments = parser.parse_args()
    register, register_pin, source_cell, source_pin = FAULTS["ring" if arguments.ring else "block"]
    text = Path(arguments.netlist).read_text()

    source = pin(text, source_cell, source_pin).group(1)
    target = pin(text, register, register_pin)
    faulty = text[:target.start()] + f".{register_pin}({source})" + text[target.end():]

    Path(arguments.fault_netlist).write_text(faulty)
    print(f"reset_path: {register} {register_pin} now on {source.strip()}, the output of {source_cell}")


if __name__ == "__main__":
    main()
