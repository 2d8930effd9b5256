#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "gesso_tcc"
MODES = ("func_a", "func_b", "shift")
CORNERS = ("ss", "ff")
BLOCKED_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"

# A model arc is a table over slew and load, read back by interpolation, and the block's
# port nets are timed once with their extracted wire and once as a pin capacitance. Both
# stay within a few picoseconds. The tolerance is 10 ps, about 0.1% of the clk_a period.
TOLERANCE_NS = 0.010

# Commands that a flat constraint file may hold. Those in EXCEPTIONS need a reason in the
# commented sources.
EXCEPTIONS = {"set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay",
              "set_min_delay", "set_disable_timing", "set_clock_groups", "create_generated_clock",
              "set_clock_sense", "set_data_check"}
PLAIN_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                  "set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
                  "set_input_transition", "set_timing_derate", "set_max_transition",
                  "set_max_capacitance", "set_max_fanout", "set_clock_latency", "set_clock_transition",
                  "set_units"}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
                   "get_lib_pins", "list", "all_inputs", "all_outputs", "all_clocks", "all_registers",
                   "current_design"}
# Budget commands that the model's session takes over from the flat constraints.
BUDGET_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                   "set_output_delay", "set_driving_cell", "set_load", "set_input_transition"}
OBJECT_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                  "-rise_through", "-fall_through"}


class Verdict:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def report(self, state, check, item, text):
        if state == "FAIL":
            self.failures += 1
        elif state == "PASS":
            self.passes += 1
        print(f"{state} {check} {item}: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# TCL WORDS
def words(text):
    found, depth, current = [], 0, ""
    for char in text:
        if depth == 0 and char.isspace():
            if current:
                found.append(current)
                current = ""
            continue
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        current += char
    if current:
        found.append(current)
    return found


def commands(path):
    """Each command of a Tcl file with the line it starts on and its own comment."""
    lines = path.read_text().splitlines()
    result, start, joined = [], None, ""
    for number, line in enumerate(lines, 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        if line.rstrip().endswith("\\"):
            joined += line.rstrip()[:-1] + " "
            continue
        joined += line
        body, _, comment = joined.partition(";#")
        result.append({"line": start, "text": body.strip(), "comment": comment.strip(), "lines": lines})
        start, joined = None, ""
    return result


def objects(word):
    """(kind, name) of every object query in a word, with names as written."""
    found = []
    for kind, body in re.findall(r"\[get_(\w+)\s+((?:-\S+\s+)*(?:\{[^}]*\}|[^\]\s]+))\]", word):
        body = re.sub(r"^(-\S+\s+)*", "", body).strip("{}")
        found += [(kind, plain(name)) for name in body.split()]
    return found


def parse(text):
    parts = words(text)
    command, options, flags, positional = parts[0], {}, set(), []
    index = 1
    while index < len(parts):
        part = parts[index]
        if part in OBJECT_OPTIONS and index + 1 < len(parts):
            options[part] = objects(parts[index + 1])
            flags.add(part)
            index += 2
            continue
        if re.match(r"^-[a-z]", part):
            flags.add(part)
        else:
            positional.append(part)
        index += 1
    return {"command": command, "options": options, "flags": flags, "positional": positional}


# FLAT CONSTRAINTS
def mode_sources(folder, mode):
    """The mode's file and every file that it sources from the same folder, in order."""
    order, queue = [], [folder / f"{mode}.sdc"]
    while queue:
        path = queue.pop(0)
        if path in order or not path.is_file():
            continue
        order.append(path)
        for command in commands(path):
            match = re.match(r"source\s+(?:\S*/)?constraints/(\S+\.sdc)$", command["text"])
            if match:
                queue.append(folder / match.group(1))
    return order


def reason_of(command):
    if command["comment"]:
        return command["comment"]
    lines = command["lines"]
    index = command["line"] - 2
    while index >= 0:
        line = lines[index].strip()
        if line.startswith("#"):
            block = []
            while index >= 0 and lines[index].strip().startswith("#"):
                block.insert(0, lines[index].strip().lstrip("# "))
                index -= 1
            text = " ".join(part for part in block if part and not part.isupper())
            return text or None
        if not line or not re.match(r"^(set |set_|foreach |\})", line):
            return None
        index -= 1
    return None


def pattern_matches(pattern, name):
    pattern = re.sub(r"\$\w+", "*", plain(pattern))
    return name == pattern or name.startswith(pattern + "[") or fnmatch.fnmatchcase(name, pattern)


def source_matches(flat, source):
    if flat["command"] != source["command"] or flat["flags"] != source["flags"]:
        return False
    for option, found in flat["options"].items():
        wanted = source["options"].get(option, [])
        for kind, name in found:
            if not any(kind == own_kind and pattern_matches(own, name) for own_kind, own in wanted):
                return False
    flat_values = [part for part in flat["positional"] if not part.startswith("[")]
    own_values = [part for part in source["positional"] if not part.startswith("[")]
    if len(flat_values) != len(own_values):
        return False
    for value, own in zip(flat_values, own_values):
        if own.startswith("$"):
            continue
        try:
            if abs(float(value) - float(own)) > 1e-6:
                return False
        except ValueError:
            if value != own:
                return False
    flat_targets = objects(" ".join(part for part in flat["positional"] if part.startswith("[")))
    own_targets = objects(" ".join(part for part in source["positional"] if part.startswith("[")))
    for kind, name in flat_targets:
        if not any(kind == own_kind and pattern_matches(own, name) for own_kind, own in own_targets):
            return False
    return True


def check_constraints(views, mode, verdict):
    path = views / f"{DESIGN}_{mode}.sdc"
    sources = mode_sources(views / "constraints", mode)
    if not sources:
        verdict.report("FAIL", "constraints", mode, f"no commented source {mode}.sdc beside the flat file")
        return []
    sourced = []
    for source in sources:
        for command in commands(source):
            parsed = parse(command["text"])
            if parsed["command"] in EXCEPTIONS:
                sourced.append((source.name, command, parsed))

    flat_commands = commands(path)
    alone = True
    exceptions = []
    for command in flat_commands:
        bare = re.sub(r"\{[^}]*\}", "{}", command["text"])
        name = words(command["text"])[0]
        inner = set(re.findall(r"\[(\w+)", bare))
        if name == "source" or "$" in bare or inner - OBJECT_COMMANDS:
            verdict.report("FAIL", "constraints", mode,
                           f"line {command['line']} reads another file or a variable: {command['text'][:80]}")
            alone = False
            continue
        if name not in EXCEPTIONS and name not in PLAIN_COMMANDS:
            verdict.report("FAIL", "constraints", mode, f"line {command['line']}: unknown command {name}")
            alone = False
            continue
        if name in EXCEPTIONS:
            exceptions.append((command, parse(command["text"])))
    if alone:
        verdict.report("PASS", "constraints", mode,
                       f"{len(flat_commands)} commands, none reads a file or a variable")

    unexplained = 0
    annotated = []
    for command, parsed in exceptions:
        found = [(name, own, own_parsed) for name, own, own_parsed in sourced if source_matches(parsed, own_parsed)]
        reasons = [(name, own, reason_of(own)) for name, own, _ in found]
        reasons = [entry for entry in reasons if entry[2]]
        if not reasons:
            where = "no source command" if not found else f"{found[0][0]} line {found[0][1]['line']} has no comment"
            verdict.report("FAIL", "reasons", mode,
                           f"line {command['line']} ({command['text'][:70]}): {where}")
            unexplained += 1
            annotated.append((command, parsed, f"line {command['line']} of the flat file", "no reason given"))
            continue
        name, own, reason = reasons[0]
        annotated.append((command, parsed, f"{name} line {own['line']}", reason))
    if exceptions and not unexplained:
        verdict.report("PASS", "reasons", mode,
                       f"each of {len(exceptions)} exceptions has a commented source in "
                       + ", ".join(source.name for source in sources))
    return annotated


def port_exceptions(annotated):
    """Reasons by port for the checks that the flat constraints cut or hold constant."""
    by_port = []
    for command, parsed, where, reason in annotated:
        ports = {name for option in parsed["options"].values() for kind, name in option if kind == "ports"}
        ports |= {name for kind, name in objects(" ".join(parsed["positional"])) if kind == "ports"}
        if not ports:
            continue
        sides = {"min", "max"}
        if "-hold" in parsed["flags"]:
            sides = {"min"}
        elif "-setup" in parsed["flags"]:
            sides = {"max"}
        if parsed["command"] == "set_max_delay":
            sides = {"max"}
        by_port.append((ports, sides, parsed["command"], where, reason))
    return by_port


def why_absent(port, side, by_port):
    for ports, sides, command, where, reason in by_port:
        if port in ports and side in sides:
            return f"{command} at {where} ({reason.split('. ')[0].rstrip('.')})"
    return None


# SESSIONS
def session(arguments, part, output, log, **settings):
    environment = dict(os.environ, VIEW_CHECK=part, VIEWS=str(arguments.views.resolve()),
                       VIEW_CHECK_OUT=str(output), PDK_ROOT=arguments.pdk_root,
                       FLOW_HOME=arguments.flow_home, SRAM_LIB=str(arguments.sram_lib))
    environment.update(settings)
    with open(log, "w") as stream:
        status = subprocess.run([arguments.layout_tool, "-exit", "-no_splash", "-threads", "1",
                                 str(Path(__file__).resolve().parent / "check_views.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    return status


def session_faults(log):
    found = []
    for line in Path(log).read_text(errors="replace").splitlines():
        if re.match(r"^\[?(WARNING|ERROR)", line) or line.startswith("Error"):
            found.append(line.strip())
    return found


def judge_session(verdict, check, item, status, log, done):
    faults = session_faults(log)
    finished = any(line.startswith(done) for line in Path(log).read_text(errors="replace").splitlines())
    if status != 0 or not finished:
        verdict.report("FAIL", check, item, f"the session stopped (exit {status}), see {log}")
        return False
    for fault in faults[:5]:
        verdict.report("FAIL", check, item, f"unparsed or refused item: {fault[:150]}")
    if len(faults) > 5:
        verdict.report("FAIL", check, item, f"{len(faults) - 5} more messages of that kind in {log}")
    return not faults


# ABSTRACT
def read_pin_table(path):
    """Edge, pin patterns, count and layer of each row of the pin table of the floorplan document."""
    text = path.read_text()
    table = text[text.index("\nPins\n"):]
    table = table[:table.index("\nPower grid\n")]
    rows = []
    for row in re.split(r"\n   \* - ", table)[2:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        edge, pins, placement = cells[0], " ".join(cells[1].split()), " ".join(cells[2].split())
        count = re.search(r"\((\d+)\)", pins)
        names = []
        for piece in re.split(r",|\band\b", re.sub(r"\(\d+\)", "", pins)):
            word = piece.split()
            if word:
                names.append(word[0])
        layer = re.findall(r"\bmet\d\b", placement)
        rows.append({"edge": edge, "patterns": names, "count": int(count.group(1)) if count else None,
                     "layer": layer[-1] if layer else None})
    return rows


def covered(rectangles, width, height):
    """True when the union of the rectangles covers the outline."""
    xs = sorted({0.0, width} | {value for rect in rectangles for value in (rect[0], rect[2]) if 0 < value < width})
    ys = sorted({0.0, height} | {value for rect in rectangles for value in (rect[1], rect[3]) if 0 < value < height})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rectangles):
                return False
    return True


def check_abstract(arguments, work, verdict, outline):
    output, log = work / "lef.txt", work / "lef.log"
    status = session(arguments, "lef", output, log)
    if not judge_session(verdict, "abstract", "read", status, log, "DONE lef"):
        return None
    size, pins, blocked = None, {}, {}
    for line in output.read_text().splitlines():
        parts = line.split()
        if parts[0] == "SIZE":
            size = (float(parts[1]), float(parts[2]))
        elif parts[0] == "PIN":
            pins.setdefault(plain(parts[1]), []).append((parts[2], parts[4], tuple(map(float, parts[5:9]))))
        elif parts[0] == "OBS":
            blocked.setdefault(parts[1], []).append(tuple(map(float, parts[2:6])))

    width, height = outline
    if size != (width, height):
        verdict.report("FAIL", "abstract", "size", f"{size} um, the outline is {width:g} x {height:g} um")
    else:
        verdict.report("PASS", "abstract", "size", f"{width:g} x {height:g} um, as the outline")

    rows = read_pin_table(arguments.floorplan)
    counts = {row["edge"]: 0 for row in rows}
    misplaced = 0
    signals = sorted(name for name, shapes in pins.items() if shapes[0][0] not in ("POWER", "GROUND"))
    for name in signals:
        row = next((row for row in rows if any(pattern_matches(pattern, name) for pattern in row["patterns"])), None)
        if row is None:
            verdict.report("FAIL", "abstract", name, "the floorplan document gives no edge for this pin")
            misplaced += 1
            continue
        counts[row["edge"]] += 1
        for _, layer, (left, bottom, right, top) in pins[name]:
            edges = {"south": bottom <= 0, "north": top >= height, "west": left <= 0, "east": right >= width}
            on = [edge for edge, touches in edges.items() if touches]
            if row["edge"] not in on:
                verdict.report("FAIL", "abstract", name,
                               f"shape ({left:g} {bottom:g}) to ({right:g} {top:g}) is on the "
                               f"{' and '.join(on) or 'no'} edge, the floorplan document gives the {row['edge']}")
                misplaced += 1
            if layer != row["layer"]:
                verdict.report("FAIL", "abstract", name, f"on {layer}, the floorplan document gives {row['layer']}")
                misplaced += 1
    for row in rows:
        if row["count"] is not None and counts[row["edge"]] != row["count"]:
            verdict.report("FAIL", "abstract", row["edge"],
                           f"{counts[row['edge']]} pins, the floorplan document gives {row['count']}")
            misplaced += 1
    if not misplaced:
        verdict.report("PASS", "abstract", "pins",
                       ", ".join(f"{counts[row['edge']]} on the {row['edge']} edge on {row['layer']}" for row in rows)
                       + ", as the floorplan document gives")

    for use in ("POWER", "GROUND"):
        supplies = [name for name, shapes in pins.items() if shapes[0][0] == use]
        layers = {layer for name in supplies for _, layer, _ in pins[name]}
        if len(supplies) != 1 or layers != {SUPPLY_LAYER}:
            verdict.report("FAIL", "abstract", use.lower(), f"pins {supplies} on {sorted(layers)}, not one on {SUPPLY_LAYER}")
        else:
            verdict.report("PASS", "abstract", use.lower(), f"{supplies[0]} on {SUPPLY_LAYER}, {len(pins[supplies[0]])} shapes")

    for layer in BLOCKED_LAYERS:
        if not covered(blocked.get(layer, []), width, height):
            verdict.report("FAIL", "abstract", layer, "the obstructions leave part of the outline open")
        else:
            verdict.report("PASS", "abstract", layer, "obstructed over the whole outline")
    return set(signals)


# TIMING
def read_reports(path):
    """Worst slack and its CRPR for each port, side and clock of concatenated JSON reports,
    with the slack taken from the lines in seconds."""
    exact = {}
    for line in Path(f"{path}.slack").read_text().splitlines():
        _, side, start, end, slack = line.split()
        exact[(side, plain(start), plain(end))] = float(slack) * 1e9
    decoder, text, position, checks = json.JSONDecoder(), path.read_text(), 0, {}
    while True:
        match = re.compile(r"\{").search(text, position)
        if not match:
            break
        document, position = decoder.raw_decode(text, match.start())
        for check in document.get("checks", []):
            start, end = plain(check["startpoint"]), plain(check["endpoint"])
            if "/" not in start:
                port, clock = start, check.get("target_clock", "")
            elif "/" not in end:
                port, clock = end, check.get("source_clock", "")
            else:
                continue
            key = (port, check["path_type"], clock)
            slack = exact.get((check["path_type"], start, end))
            if slack is None:
                raise SystemExit(f"FAIL read {path}: no exact slack for {start} to {end}")
            crpr = abs(float(check.get("crpr", 0.0))) * 1e9
            if key not in checks or slack < checks[key]["slack"]:
                checks[key] = {"slack": slack, "crpr": crpr}
    return checks


def write_budgets(flat_sdc, arrivals, path):
    """The clocks and port budgets of the flat constraints, with every budget moved from its
    reference pin to the clock pin by that pin's arrival in the flat session."""
    arrival = {}
    for line in arrivals.read_text().splitlines():
        _, name, early, late = line.split()
        arrival[plain(name)] = (float(early), float(late))
    lines = []
    for command in commands(flat_sdc):
        text = command["text"]
        name = words(text)[0]
        global_derate = name == "set_timing_derate" and "[" not in text
        if name not in BUDGET_COMMANDS and not global_derate:
            continue
        match = re.search(r"\s-reference_pin \[get_pins \{([^}]*)\}\]", text)
        if match:
            early, late = arrival[plain(match.group(1))]
            parts = words(text[:match.start()] + text[match.end():])
            value = float(parts[1])
            side = "max" if "-max" in parts else "min"
            if name == "set_input_delay":
                value += late if side == "max" else early
            else:
                value -= early if side == "max" else late
            parts[1] = f"{value:.6f}"
            text = " ".join(parts)
        lines.append(text)
    path.write_text("\n".join(lines) + "\n")
    return arrival


def compare_timing(arguments, work, verdict, mode, corner):
    item = f"{mode} {corner}"
    flat_out, flat_log = work / f"flat_{mode}_{corner}.json", work / f"flat_{mode}_{corner}.log"
    status = session(arguments, "flat", flat_out, flat_log, VIEW_MODE=mode, VIEW_CORNER=corner)
    results = []
    if not judge_session(verdict, "flat", item, status, flat_log, "DONE flat"):
        return results
    verdict.report("PASS", "flat", item, "the flat constraints load alone on the routed netlist and its "
                                         "parasitics, without a message")
    budgets = work / f"budgets_{mode}_{corner}.sdc"
    arrival = write_budgets(arguments.views / f"{DESIGN}_{mode}.sdc", Path(f"{flat_out}.arrivals"), budgets)
    model_out, model_log = work / f"model_{mode}_{corner}.json", work / f"model_{mode}_{corner}.log"
    status = session(arguments, "model", model_out, model_log, VIEW_MODE=mode, VIEW_CORNER=corner,
                     VIEW_BUDGETS=str(budgets))
    if not judge_session(verdict, "model", item, status, model_log, "DONE model"):
        return results
    flat, model = read_reports(flat_out), read_reports(model_out)
    return [(item, flat, model, arrival)]


def judge_timing(verdict, item, flat, model, arrival, by_port):
    compared, worst, outside, notes = 0, None, 0, 0
    for key in sorted(set(flat) | set(model)):
        port, side, clock = key
        check = "setup" if side == "max" else "hold"
        name = f"{port} {check} {clock}"
        if key not in model or key not in flat:
            where = "flat layout only" if key in flat else "model only"
            reason = why_absent(port, side, by_port)
            if reason:
                verdict.report("NOTE", "timing", f"{item} {name}", f"{where}: {reason}")
                notes += 1
            else:
                verdict.report("FAIL", "timing", f"{item} {name}", f"{where}, and no exception of the mode explains it")
                outside += 1
            continue
        expected = flat[key]["slack"] - flat[key]["crpr"]
        difference = model[key]["slack"] - expected
        compared += 1
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if abs(difference) > TOLERANCE_NS:
            verdict.report("FAIL", "timing", f"{item} {name}",
                           f"model slack {model[key]['slack']:.4f} ns, flat {flat[key]['slack']:.4f} ns"
                           f" less its CRPR {flat[key]['crpr']:.4f} ns, {difference:+.4f} ns apart")
            outside += 1
    if not compared:
        verdict.report("FAIL", "timing", item, "no check to compare")
        return None
    crpr = max((flat[key]["crpr"] for key in flat if key in model), default=0.0)
    summary = (f"{compared} checks compared, worst difference {worst[0]:+.4f} ns ({worst[1]}), "
               f"tolerance {TOLERANCE_NS:.3f} ns; flat CRPR up to {crpr:.3f} ns taken off; "
               f"{notes} checks in one run only, each cut by an exception of the mode; reference arrivals "
               + ", ".join(f"{early:.3f}/{late:.3f} ns" for early, late in arrival.values()))
    verdict.report("FAIL" if outside else "PASS", "timing", item, summary)
    return compared, worst[0]


# VIEWS
def check_present(views, verdict):
    wanted = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
    wanted += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    wanted += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    wanted += [f"{DESIGN}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    wanted += [f"constraints/{mode}.sdc" for mode in MODES]
    missing = [name for name in wanted if not (views / name).is_file() or (views / name).stat().st_size == 0]
    for name in missing:
        verdict.report("FAIL", "views", name, "missing or empty")
    if not missing:
        verdict.report("PASS", "views", "all", f"{len(wanted)} files present")
    return not missing


def netlist_ports(path):
    ports = set()
    text = path.read_text()
    module = text[text.index(f"module {DESIGN}"):]
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module[:module.index("endmodule")], re.M):
        for name in (plain(part.strip()) for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports |= {f"{name}[{bit}]" for bit in range(low, high + 1)}
            else:
                ports.add(name)
    return ports


def liberty_pins(path):
    return {plain(name) for name in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', path.read_text(), re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--pdk-root", default="/opt/pdk")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--sram-lib", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, default=Path("doc/floorplan.rst"))
    parser.add_argument("--outline", type=float, nargs=2, default=(5200.0, 1300.0))
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    verdict = Verdict()

    if not check_present(arguments.views, verdict):
        print(f"FAIL view check: {verdict.failures} failures, views missing")
        return 1

    # ABSTRACT AND PORTS
    lef_pins = check_abstract(arguments, arguments.work, verdict, tuple(arguments.outline))
    ports = netlist_ports(arguments.views / f"{DESIGN}.v")
    if lef_pins is not None:
        if lef_pins != ports:
            verdict.report("FAIL", "abstract", "ports", f"LEF and netlist differ: {sorted(lef_pins ^ ports)[:6]}")
        else:
            verdict.report("PASS", "abstract", "ports", f"{len(ports)} signal pins, as the netlist's ports")
    for mode in MODES:
        for corner in CORNERS:
            pins = liberty_pins(arguments.views / f"{DESIGN}_{mode}_{corner}.lib")
            if pins != ports:
                verdict.report("FAIL", "model", f"{mode} {corner}",
                               f"pins differ from the netlist's ports: {sorted(pins ^ ports)[:6]}")

    # CONSTRAINTS
    exceptions = {mode: port_exceptions(check_constraints(arguments.views, mode, verdict)) for mode in MODES}

    # TIMING
    pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = list(pool.map(lambda pair: compare_timing(arguments, arguments.work, verdict, *pair), pairs))
    table = []
    for (mode, corner), run in zip(pairs, runs):
        for item, flat, model, arrival in run:
            result = judge_timing(verdict, item, flat, model, arrival, exceptions[mode])
            if result:
                table.append((item, *result))

    print("\nRUN          CHECKS  WORST (ns)  TOLERANCE (ns)")
    for item, compared, worst in table:
        print(f"{item:<12} {compared:>6}  {worst:+10.4f}  {TOLERANCE_NS:14.3f}")
    if verdict.failures:
        print(f"FAIL view check: {verdict.failures} failures, {verdict.passes} passes")
        return 1
    print(f"PASS view check: {verdict.passes} passes, no failure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
