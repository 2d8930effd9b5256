#!/usr/bin/env python3
# deliberate test bug: u_ring.read_data[0] takes its data straight from the settings' reset
# synchronizer, so rst_n reaches a clk_ring register that it does not reset
import re
import sys
from pathlib import Path

REGISTER = "u_ring/read_data[0]"
REGISTER_PIN = "D"
SOURCE = "u_rst_set/u_bypass"
SOURCE_PIN = "X"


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
    if len(sys.argv) != 3:
        sys.exit("usage: reset_path.py NETLIST FAULT_NETLIST")
    text = Path(sys.argv[1]).read_text()

    source = pin(text, SOURCE, SOURCE_PIN).group(1)
    target = pin(text, REGISTER, REGISTER_PIN)
    faulty = text[:target.start()] + f".{REGISTER_PIN}({source})" + text[target.end():]

    Path(sys.argv[2]).write_text(faulty)
    print(f"reset_path: {REGISTER} {REGISTER_PIN} now on {source.strip()}, the output of {SOURCE}")


if __name__ == "__main__":
    main()
