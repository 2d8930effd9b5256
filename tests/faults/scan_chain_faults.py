#!/usr/bin/env python3
# deliberate test bug: two flip-flops of chain 2 trade places, and chain 5 is cut
import re
import sys
from pathlib import Path

SWAP_CHAIN = 2
SWAP_POSITIONS = (600, 1400)
CUT_CHAIN = 5
CUT_POSITION = 1000


def read_record(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        chain, position, flop = line.split("\t")
        chains.setdefault(int(chain), []).append(flop)
    return chains


def scan_input(text, flop):
    # The instance runs from its name to the first ');' after it, and its scan input is
    # the net in .SCD( ).
    start = re.search(rf"^ sky130_fd_sc_hd__sdf\w+ \\?{re.escape(flop)} ", text, re.M)
    if not start:
        sys.exit(f"scan_chain_faults: no scan flip-flop {flop} in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SCD\(((?:\\\S+ )|[^)]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"scan_chain_faults: {flop} has no scan input")
    return pin.start(1), pin.end(1), pin.group(1)


def reconnect(text, changes):
    # Later places first, so that earlier offsets stay valid.
    for start, end, net in sorted(changes, reverse=True):
        text = text[:start] + net + text[end:]
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chain_faults.py NETLIST RECORD FOLDER")
    netlist, record, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    text = Path(netlist).read_text()
    chains = read_record(record)

    # TWO FLIP-FLOPS TRADE PLACES
    # The scan inputs of both flip-flops are swapped, and so are those of the flip-flops
    # after them. The chain keeps its length, so only the order read can see it.
    first, second = SWAP_POSITIONS
    flops = chains[SWAP_CHAIN]
    pairs = [(flops[first], flops[second]), (flops[first + 1], flops[second + 1])]
    changes = []
    for one, other in pairs:
        one_start, one_end, one_net = scan_input(text, one)
        other_start, other_end, other_net = scan_input(text, other)
        changes += [(one_start, one_end, other_net), (other_start, other_end, one_net)]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "swapped.v").write_text(reconnect(text, changes))
    print(f"scan_chain_faults: chain {SWAP_CHAIN} positions {first} and {second} swapped "
          f"({flops[first]}, {flops[second]}) in {folder / 'swapped.v'}")

    # CHAIN CUT
    flop = chains[CUT_CHAIN][CUT_POSITION]
    start, end, _ = scan_input(text, flop)
    (folder / "cut.v").write_text(reconnect(text, [(start, end, "1'b0")]))
    print(f"scan_chain_faults: chain {CUT_CHAIN} cut before position {CUT_POSITION} ({flop}) in "
          f"{folder / 'cut.v'}")


if __name__ == "__main__":
    main()
