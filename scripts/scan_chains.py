#!/usr/bin/env python3
import argparse
import sys

CHAINS = 8
HEADER = ["chain", "position", "flop"]


class RecordError(Exception):
    pass


def read_record(path):
    chains = {chain: [] for chain in range(CHAINS)}
    with open(path) as record:
        header = record.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise RecordError(f"{path}: the first line is not the header {' '.join(HEADER)}")
        for number, line in enumerate(record, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
                raise RecordError(f"{path}:{number}: not a line of chain, position and flop")
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
            if chain not in chains:
                raise RecordError(f"{path}:{number}: no chain {chain}")
            if position != len(chains[chain]):
                raise RecordError(f"{path}:{number}: chain {chain} position {position} follows "
                                  f"position {len(chains[chain]) - 1}")
            chains[chain].append(flop)
    empty = [str(chain) for chain, flops in chains.items() if not flops]
    if empty:
        raise RecordError(f"{path}: no flip-flops for chain {', '.join(empty)}")
    names = [flop for flops in chains.values() for flop in flops]
    if len(set(names)) != len(names):
        raise RecordError(f"{path}: a flip-flop stands in two places")
    return chains


def escaped(name):
    return "\\" + name + " "


def write_include(chains, path):
    longest = max(len(flops) for flops in chains.values())
    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chains[chain])) for chain in range(CHAINS)) + "};",
        "",
        "// Flip-flop names by chain and position, for the reports.",
        "function automatic string flop_name(int chain, int position);",
        "  case (chain)",
    ]
    for chain in range(CHAINS):
        lines.append(f"    {chain}: case (position)")
        for position, flop in enumerate(chains[chain]):
            lines.append(f'      {position}: return "{flop}";')
        lines.append("    endcase")
    lines += [
        "  endcase",
        '  return "";',
        "endfunction",
        "",
        "// Every chain flip-flop, read by the name that the stitch step recorded.",
        "task automatic read_chains(ref logic state [CHAINS][LONGEST]);",
    ]
    for chain in range(CHAINS):
        for position, flop in enumerate(chains[chain]):
            lines.append(f"  state[{chain}][{position}] = dut.{escaped(flop)}.Q;")
    lines.append("endtask")
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Testbench include from the scan chain record")
    parser.add_argument("record")
    parser.add_argument("include")
    arguments = parser.parse_args()
    try:
        chains = read_record(arguments.record)
    except (OSError, RecordError) as error:
        print(f"FAIL scan shift: {error}")
        return 1
    write_include(chains, arguments.include)
    for chain in range(CHAINS):
        print(f"record chain {chain}: {len(chains[chain])} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
