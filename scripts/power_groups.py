#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__(sdf|df|edf|sedf)\w+$")
MACRO_CELL = re.compile(r"^sky130_sram_\w+$")
CLOCK_CELL = re.compile(
    r"^(clk_dsp_\w+|u_cg_(est|upd)/u_cell(_\d+)?|u_clkmux_(func|scan)/u_join"
    r"|clk_(a|b|scan)_leg_buffer|clkbuf_\w+_clk_ring)$")
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
GATE_COPY = re.compile(r"^(u_cg_est|u_cg_upd)/u_cell(_\d+)?$")
# Release 1.1 names the held registers pending, staged, active, current, current_digits and
# shadow; the gated RTL keeps a field of the pending and staged copies, and a shadow band, in a
# generate block of its own.
HELD = re.compile(r"^(u_set)/(pending|staged|active)\[\d+\]|^(u_fir_[ds]\d?)/(current|current_digits|shadow)\[\d+\]"
                  r"|^(u_set)/g_field\[\d+\]\.(pending|staged)_field|^(u_fir_[ds]\d?)/g_shadow\[\d+\]\.(bank)")

# Top-level cells have no unit of their own; they are grouped by the step that made them.
TOP_KINDS = [
    ("clock tree", re.compile(r"^(clk_dsp_|clkbuf_|clk_\w+_leg_buffer)")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_cap|max_length|split|wire)\d+")),
    ("remapped logic", re.compile(r"^remap\d+")),
    ("hold buffers", re.compile(r"^hold\d+")),
    ("antenna buffers", re.compile(r"^(antbuf|antload)\d+")),
    ("SRAM input buffers", re.compile(r"^sram_input\d+")),
    ("port buffers", re.compile(r"^(input|output)\d+|^scan_(in_buffer|en_group|en_column)_\d+")),
    ("taps, fill, diodes", re.compile(r"^(TAP_|FILLER_|ANTENNA_|PHY_|DECAP_)")),
    ("top-level logic", re.compile(r"^_\d+_$")),
]
BUFFER_KINDS = {"(top) repair buffers", "(top) hold buffers", "(top) antenna buffers", "(top) SRAM input buffers",
                "(top) port buffers"}

CLOCK_ROLES = [
    ("root", re.compile(r"^clk_dsp_root_")),
    ("branches", re.compile(r"^clk_dsp_branch_")),
    ("columns", re.compile(r"^clk_dsp_column_")),
    ("leaves", re.compile(r"^clk_dsp_leaf_")),
    ("balance padding", re.compile(r"^clk_dsp_pad_")),
    ("estimator gate copies", re.compile(r"^u_cg_est/")),
    ("updater gate copies", re.compile(r"^u_cg_upd/")),
    ("held-register gate copies", re.compile(r"^u_(set|fir_\w+)/.*u_cg_\w+/u_cell")),
    ("multiplexers and leg buffers", re.compile(r"^(u_clkmux_|clk_\w+_leg_buffer)")),
    ("ring clock tree", re.compile(r"^clkbuf_\w+_clk_ring$")),
]


class InputError(Exception):
    pass


# INSTANCE POWER
def read_power(path):
    power = {}
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    with open(path) as lines:
        if lines.readline().rstrip("\n") != header:
            raise InputError(f"{path}:1: not the header of an instance power table")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(text) for text in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            power[fields[0]] = (fields[1], *values[:3])
    if not power:
        raise InputError(f"{path}: no instance")
    return power


# PIN ACTIVITY
# Each pin's line gives toggles per second and the share of time high. The file ends with the
# loop that applies them, which must be there whole.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
    " [get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    activity = {}
    tail = []
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line) if not tail else None
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
                continue
            tail.append(line)
            if tail != ACTIVITY_TAIL[:len(tail)]:
                raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if tail != ACTIVITY_TAIL or not activity:
        raise InputError(f"{path}: ends before the loop that applies the activity")
    return activity


def pin_activity(activity, instance, pin):
    return activity.get(f"{instance.replace('/', '.')}.{pin}", (0.0, 0.0))


# NETLIST
# A flat structural netlist: declarations and one statement per cell instance.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxzXZ_]+|\d+|[(){},;.\[\]:]|\S")


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield (token[1:] if token.startswith("\\") else token), match.start(), token.startswith("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens_of(text))
    position = 0

    def fail_at(index):
        offset = stream[min(index, len(stream) - 1)][1] if stream else 0
        raise InputError(f"{path}:{text.count(chr(10), 0, offset) + 1}: unparsed statement")

    def take(index, expected=None):
        if index >= len(stream) or (expected is not None and stream[index][0] != expected):
            fail_at(index)
        return stream[index][0]

    def skip_to_semicolon(index):
        while index < len(stream) and stream[index][0] != ";":
            index += 1
        take(index, ";")
        return index + 1

    instances = {}
    nets = defaultdict(list)
    if take(position) != "module":
        fail_at(position)
    position = skip_to_semicolon(position)
    while True:
        word = take(position)
        if word == "endmodule":
            position += 1
            break
        if word in ("input", "output", "inout", "wire"):
            position = skip_to_semicolon(position)
            continue
        cell = word
        instance = take(position + 1)
        position += 2
        take(position, "(")
        position += 1
        pins = {}
        while stream[position][0] != ")":
            take(position, ".")
            pin = take(position + 1)
            take(position + 2, "(")
            position += 3
            depth = 1
            expression = []
            while depth:
                token, _, escaped = stream[position] if position < len(stream) else fail_at(position)
                if not escaped and token in "({":
                    depth += token == "("
                elif not escaped and token == ")":
                    depth -= 1
                if depth:
                    expression.append(token)
                position += 1
            net = "".join(expression)
            pins[pin] = net
            if net and not net.startswith("{") and "'" not in net:
                nets[net].append((instance, pin))
            if stream[position][0] == ",":
                position += 1
            elif stream[position][0] != ")":
                fail_at(position)
        take(position + 1, ";")
        position += 2
        instances[instance] = (cell, pins)
    if position != len(stream):
        fail_at(position)
    return instances, nets


def net_driver(nets, net):
    for instance, pin in nets.get(net, ()):
        if pin in OUTPUT_PINS:
            return instance
    return None


# LIBERTY
# Pin capacitance and the internal energy of one rise and one fall of an input pin, at the
# middle of the slew table, with several conditions averaged.
def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[text.index("{", start) + 1:index]
    raise InputError("unbalanced braces in the Liberty file")


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    voltage = re.search(r"(?m)^\s*nom_voltage : ([0-9.]+);", text)
    if not voltage:
        raise InputError(f"{path}: no nom_voltage")
    return text, float(voltage.group(1))


def liberty_pins(liberty, cells):
    text = liberty[0]
    figures = {}
    for cell in cells:
        start = text.find(f'cell ("{cell}")')
        if start < 0:
            raise InputError(f"no cell {cell} in the Liberty file")
        body = liberty_group(text, start)
        for pin_match in re.finditer(r'(?<![\w])pin \("(\w+)"\)', body):
            pin_body = liberty_group(body, pin_match.start())
            capacitance = re.search(r"(?m)^\s*capacitance : ([0-9.eE+-]+);", pin_body)
            energies = defaultdict(list)
            tables = r'(rise|fall)_power \("power_inputs_1"\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)'
            for table in re.finditer(tables, pin_body):
                values = [float(value) for value in table.group(2).split(",")]
                energies[table.group(1)].append(values[len(values) // 2])
            energy = None
            if energies["rise"] and energies["fall"]:
                energy = sum(energies["rise"]) / len(energies["rise"]) + sum(energies["fall"]) / len(energies["fall"])
            capacitance = float(capacitance.group(1)) if capacitance else None
            # A scan cell's test_cell group repeats its pins without figures.
            figures.setdefault((cell, pin_match.group(1)), (capacitance, energy))
    return figures


# LOAD COUNTS
# Lines of the bound counters from the workload run of the RTL bench.
LOAD_LINE = re.compile(r"^LOADS (\S+) (.*)$")


def read_loads(path):
    loads = {}
    run_ns = None
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            match = LOAD_LINE.match(line.strip())
            try:
                fields = dict(item.split("=", 1) for item in match.group(2).split())
                unit = match.group(1).split(".")[-2]
                if "group" in fields:
                    loads[(unit, fields["group"])] = int(fields["loads"])
                else:
                    run_ns = float(fields["end_ns"])
            except (AttributeError, ValueError, KeyError, IndexError):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if run_ns is None or not loads:
        raise InputError(f"{path}: no run length or no load count")
    return loads, run_ns


# GROUPING
def part_of(name, cell):
    if MACRO_CELL.match(cell):
        return "SRAM"
    if CLOCK_CELL.match(name) or GATE_CELL.match(cell):
        return "clock network"
    if FLOP_CELL.match(cell):
        return "registers"
    return "logic"


def unit_of(name):
    if "/" in name:
        return name.split("/", 1)[0]
    for kind, pattern in TOP_KINDS:
        if pattern.match(name):
            return "(top) " + kind
    return "(top) other"


def register_group(name, clock_driver):
    held = HELD.match(name)
    if held:
        unit, group = next((held.group(index), held.group(index + 1)) for index in (1, 3, 5, 7) if held.group(index))
        return f"{unit} {'shadow' if group == 'bank' else group}"
    if clock_driver and GATE_COPY.match(clock_driver):
        return f"behind {GATE_COPY.match(clock_driver).group(1)}"
    return "all other flip-flops"


def mw(watts):
    return watts * 1e3


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="the netlist that the power check read")
    parser.add_argument("--macro-mw", type=float, default=5.0, help="fixed power added to each SRAM")
    parser.add_argument("--liberty", help="typical Liberty of the cells, for the bound")
    parser.add_argument("--loads", help="load counts of the held groups, for the bound")
    parser.add_argument("--copy-flops", type=int, default=8, help="flip-flops on a gate copy")
    parser.add_argument("--buffer-flops", type=int, default=20, help="flip-flops on a buffer under a gate")
    parser.add_argument("--gate-buffers", type=int, default=4, help="buffers under one gate copy")
    args = parser.parse_args()

    try:
        power = read_power(args.power)
        activity = read_activity(args.activity)
        instances, nets = read_netlist(args.netlist)
        loads = read_loads(args.loads) if args.loads else None
        liberty = read_liberty(args.liberty) if args.liberty else None
    except (OSError, InputError) as error:
        print(f"power_groups: {error}")
        return 1

    missing = [name for name, (cell, _) in instances.items() if name not in power]
    if missing:
        print(f"power_groups: {len(missing)} cells of the netlist have no power, {missing[0]} first")
        return 1

    # PARTS
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        part = parts[part_of(name, cell)]
        part[0] += 1
        part[1] += internal
        part[2] += switching
        part[3] += leakage
        part[4] += internal + switching + leakage
        if MACRO_CELL.match(cell):
            part[4] += args.macro_mw * 1e-3
    rows = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for name in ("clock network", "registers", "logic", "SRAM"):
        values = parts[name]
        rows.append([name, values[0], f"{mw(values[1]):.2f}", f"{mw(values[2]):.2f}", f"{mw(values[3]):.3f}",
                     f"{mw(values[4]):.2f}"])
        total = [a + b for a, b in zip(total, values)]
    rows.append(["total", total[0], f"{mw(total[1]):.2f}", f"{mw(total[2]):.2f}", f"{mw(total[3]):.3f}",
                 f"{mw(total[4]):.2f}"])
    table(f"POWER BY PART (mW; SRAM total includes {args.macro_mw:g} mW per macro)",
          ["part", "cells", "internal", "switching", "leakage", "total"], rows)

    # UNITS
    units = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage) in power.items():
        unit = units[unit_of(name)]
        unit["cells"] += 1
        unit["flops"] += bool(FLOP_CELL.match(cell))
        value = internal + switching + leakage + (args.macro_mw * 1e-3 if MACRO_CELL.match(cell) else 0.0)
        unit[part_of(name, cell)] += value
        unit["total"] += value
    rows = []
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["total"]):
        rows.append([name, int(unit["cells"]), int(unit["flops"])]
                    + [f"{mw(unit[part]):.2f}" for part in ("clock network", "registers", "logic", "SRAM", "total")])
    table("POWER BY UNIT (mW)", ["unit", "cells", "flops", "clock", "registers", "logic", "SRAM", "total"], rows)

    # TOP-LEVEL BUFFERS BY DRIVER
    # A buffer chain belongs to the unit of the cell that drives its first buffer, or to the
    # ports where a port drives it.
    def buffer_owner(name):
        while True:
            net = instances[name][1].get("A")
            driver = net_driver(nets, net) if net else None
            if driver is None:
                return "(ports)"
            if unit_of(driver) not in BUFFER_KINDS:
                return unit_of(driver)
            name = driver

    owners = defaultdict(lambda: [0, 0.0])
    for name in instances:
        if unit_of(name) in BUFFER_KINDS:
            owner = owners[buffer_owner(name)]
            owner[0] += 1
            owner[1] += sum(power[name][1:])
    rows = [[owner, count, f"{mw(value):.2f}"]
            for owner, (count, value) in sorted(owners.items(), key=lambda item: -item[1][1])]
    table("TOP-LEVEL BUFFERS BY THE UNIT THAT DRIVES THEM (mW)", ["driver", "cells", "power"], rows)

    # CLOCK NETWORK
    leaf_sinks = {}
    roles = defaultdict(lambda: [0, 0.0, 0])
    for name, (cell, internal, switching, leakage) in power.items():
        if part_of(name, cell) != "clock network":
            continue
        role = next((role for role, pattern in CLOCK_ROLES if pattern.match(name)), "other")
        sinks = []
        if name in instances:
            out_pin = next((pin for pin in instances[name][1] if pin in OUTPUT_PINS), None)
            sinks = [sink for sink in nets.get(instances[name][1].get(out_pin), []) if sink[0] != name]
        roles[role][0] += 1
        roles[role][1] += internal + switching + leakage
        roles[role][2] += len(sinks)
        if role == "leaves":
            leaf_sinks[name] = sinks
    rows = [[role, count, f"{mw(value):.2f}", f"{1e6 * value / count:.1f}", f"{sinks / count:.1f}"]
            for role, (count, value, sinks) in sorted(roles.items(), key=lambda item: -item[1][1])]
    table("CLOCK NETWORK BY ROLE (mW, uW a cell, pins driven a cell)",
          ["role", "cells", "power", "per cell", "fanout"], rows)

    # REGISTER GROUPS
    groups = defaultdict(list)
    for name, (cell, *_rest) in power.items():
        if FLOP_CELL.match(cell):
            net = instances[name][1].get("CLK") if name in instances else None
            groups[register_group(name, net_driver(nets, net) if net else None)].append(name)
    rows = []
    for group in sorted(groups, key=lambda key: (key.startswith(("behind", "all")), key)):
        members = groups[group]
        internal = sum(power[name][1] for name in members)
        value = sum(sum(power[name][1:]) for name in members)
        q_rate = sum(pin_activity(activity, name, "Q")[0] for name in members) / len(members)
        q_moving = sum(pin_activity(activity, name, "Q")[0] > 0 for name in members)
        clock_rate = sum(pin_activity(activity, name, "CLK")[0] for name in members) / len(members)
        rows.append([group, len(members), f"{mw(value):.3f}", f"{mw(internal):.3f}",
                     f"{1e6 * value / len(members):.2f}", f"{q_rate:.4g}", q_moving, f"{clock_rate:.4g}"])
    table("REGISTER GROUPS (mW; uW a flop; Q and CLK toggles a second, mean over the group's flops;"
          " flops whose Q toggled)",
          ["group", "flops", "power", "internal", "per flop", "Q rate", "Q moved", "CLK rate"], rows)

    # LEAVES OF THE HELD GROUPS
    held_units = defaultdict(list)
    for group in groups:
        if HELD.match(groups[group][0]):
            unit, bank = group.split()
            held_units[(unit, "current" if bank == "current_digits" else bank)].append(group)

    rows = []
    for key in sorted(held_units):
        member_set = {name for group in held_units[key] for name in groups[group]}
        own, shared, on_shared = 0, 0, 0
        for sinks in leaf_sinks.values():
            inside = sum(sink[0] in member_set for sink in sinks)
            own += 0 < inside == len(sinks)
            shared += 0 < inside < len(sinks)
            on_shared += inside if inside < len(sinks) else 0
        rows.append([" ".join(key), len(member_set), own, shared, on_shared])
    table("LEAVES OF THE HELD GROUPS (a bank is current with current_digits)",
          ["gated unit", "flops", "own leaves", "shared leaves", "flops on shared leaves"], rows)

    if not (loads and liberty):
        return 0

    # BOUND
    # A held group saves its flops' internal power, which is their clock pins', and the clock
    # load that it takes off the tree: leaves that drive it alone, with their input pins on the
    # driving net, and its own clock pins on leaves that it shares. The share of a shared leaf
    # by pin count, cell and wire included, is what a tree that clusters by gate can also take.
    # It pays for each gate copy whose clock toggles (its clock pin's energy and its pin on the
    # driving net) and, in each load cycle, one ungated cycle of what it saves.
    load_counts, run_ns = loads
    volts = liberty[1]
    cells = {"sky130_fd_sc_hd__sdlclkp_4"} | {instances[leaf][0] for leaf in leaf_sinks}
    cells |= {power[name][0] for key in held_units for group in held_units[key] for name in groups[group]}
    try:
        pins = liberty_pins(liberty, sorted(cells))
    except InputError as error:
        print(f"power_groups: {error}")
        return 1
    copy_capacitance, copy_energy = pins[("sky130_fd_sc_hd__sdlclkp_4", "CLK")]

    def pin_power(capacitance, rate):
        return 0.5 * capacitance * 1e-12 * volts ** 2 * rate

    copies = [name for name in power if GATE_COPY.match(name) and name.startswith("u_cg_upd")]
    copy_internal = sum(power[name][1] for name in copies) / len(copies)
    copy_switching = sum(power[name][2] for name in copies) / len(copies)
    copy_clock = sum(pin_activity(activity, name, "CLK")[0] for name in copies) / len(copies)
    copy_gclk = sum(pin_activity(activity, name, "GCLK")[0] for name in copies) / len(copies)
    copy_clock_pin = copy_energy * 1e-12 * copy_clock / 2
    held_copy = copy_clock_pin + pin_power(copy_capacitance, copy_clock)
    print("GATE COPY (sky130_fd_sc_hd__sdlclkp_4)")
    print(f"  updater copies: {len(copies)}, CLK {copy_clock:.4g}/s, GCLK {copy_gclk:.4g}/s,"
          f" mean internal {1e6 * copy_internal:.2f} uW, output net {1e6 * copy_switching:.2f} uW")
    print(f"  clock pin: {copy_energy:.4f} pJ a cycle, {1e6 * copy_clock_pin:.2f} uW of the internal power,"
          f" {1e6 * (copy_internal - copy_clock_pin):.2f} uW with GCLK")
    print(f"  held copy: {1e6 * copy_clock_pin:.2f} uW and {1e3 * copy_capacitance:.2f} fF on the driving net"
          f" ({1e6 * pin_power(copy_capacitance, copy_clock):.2f} uW), {1e6 * held_copy:.2f} uW in all")
    print()

    parts_rows = []
    bound_rows = []
    totals = defaultdict(float)
    for key in sorted(held_units):
        members = [name for group in held_units[key] for name in groups[group]]
        member_set = set(members)
        if key not in load_counts:
            print(f"power_groups: no load count for {' '.join(key)}")
            return 1
        flops_internal = sum(power[name][1] for name in members)
        own_leaves = 0.0
        own_pins = 0.0
        share = 0.0
        for leaf, sinks in leaf_sinks.items():
            inside = [sink[0] for sink in sinks if sink[0] in member_set]
            if not inside:
                continue
            input_pin = pin_power(pins[(instances[leaf][0], "A")][0], pin_activity(activity, leaf, "A")[0])
            whole = sum(power[leaf][1:]) + input_pin
            if len(inside) == len(sinks):
                own_leaves += whole
            else:
                own_pins += sum(pin_power(pins[(power[name][0], "CLK")][0], pin_activity(activity, name, "CLK")[0])
                                for name in inside)
                share += whole * len(inside) / len(sinks)
        cycles_per_second = sum(pin_activity(activity, name, "CLK")[0] for name in members) / len(members) / 2
        load_rate = load_counts[key] / (run_ns * 1e-9)
        low = flops_internal + own_leaves + own_pins
        high = flops_internal + own_leaves + share
        load_cost = high * load_rate / cycles_per_second
        direct = math.ceil(len(members) / args.copy_flops)
        buffered = math.ceil(len(members) / (args.buffer_flops * args.gate_buffers))
        figures = {
            "flops": len(members), "internal": flops_internal, "own": own_leaves, "pins": own_pins, "share": share,
            "load": load_cost, "direct copies": direct, "buffered copies": buffered,
            "direct low": low - direct * held_copy - load_cost, "direct high": high - direct * held_copy - load_cost,
            "buffered low": low - buffered * held_copy - load_cost,
            "buffered high": high - buffered * held_copy - load_cost,
        }
        for label, value in figures.items():
            totals[label] += value
        name = " ".join(key)
        parts_rows.append([name, len(members), load_counts[key], f"{load_rate:.3g}", f"{mw(flops_internal):.3f}",
                           f"{mw(own_leaves):.3f}", f"{mw(own_pins):.3f}", f"{mw(share):.3f}", f"{mw(load_cost):.4f}"])
        bound_rows.append([name, direct, f"{mw(figures['direct low']):.2f}", f"{mw(figures['direct high']):.2f}",
                           buffered, f"{mw(figures['buffered low']):.2f}", f"{mw(figures['buffered high']):.2f}"])
    parts_rows.append(["total", int(totals["flops"]), "", "", f"{mw(totals['internal']):.3f}",
                       f"{mw(totals['own']):.3f}", f"{mw(totals['pins']):.3f}", f"{mw(totals['share']):.3f}",
                       f"{mw(totals['load']):.4f}"])
    bound_rows.append(["total", int(totals["direct copies"]), f"{mw(totals['direct low']):.2f}",
                       f"{mw(totals['direct high']):.2f}", int(totals["buffered copies"]),
                       f"{mw(totals['buffered low']):.2f}", f"{mw(totals['buffered high']):.2f}"])
    table(f"WHAT GATING TAKES AWAY (mW; loads in {run_ns:.1f} ns, and a second)",
          ["gated unit", "flops", "loads", "per s", "flop clock", "own leaves", "pins on shared", "share of shared",
           "load cost"], parts_rows)
    table(f"BOUND OF THE SAVING (mW, without and with the share of shared leaves; copies of {args.copy_flops} flops,"
          f" or one copy over {args.gate_buffers} buffers of {args.buffer_flops} flops)",
          ["gated unit", "direct copies", "low", "high", "buffered copies", "low", "high"], bound_rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
