#!/usr/bin/env python3
import argparse
import re
import sys

SUFFIXES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "mil": 25.4e-6, "m": 1e-3,
            "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
NUMBER = re.compile(r"^([+-]?(?:\d+\.?\d*|\.\d+)(?:e[+-]?\d+)?)(meg|mil|[tgkmunpf])?[a-z]*$")
TRANSISTOR = re.compile(r"^sky130_fd_pr__\w*[np]fet")
TERMINALS = ("drain", "gate", "source", "bulk")


class NetlistError(Exception):
    pass


def number(text, where):
    match = NUMBER.match(text.lower())
    if not match:
        raise NetlistError(f"{where}: cannot read the value {text}")
    return float(match.group(1)) * SUFFIXES.get(match.group(2), 1.0)


def parameters(tokens, where):
    values = {}
    for token in tokens:
        name, _, text = token.partition("=")
        values[name.lower()] = number(text, where)
    return values


# DECK
# Names are case-insensitive in SPICE, and the kit's netlist relies on it (a port clk is
# wired as CLK inside row_addr_dff), so every name is folded to lower case.
class Deck:
    def __init__(self, path):
        self.subcircuits = {}
        self.mos_models = set()
        self.scale = None
        current = None
        for where, line in logical_lines(path):
            line = re.sub(r"\s*=\s*", "=", line)
            tokens = line.split()
            keyword = tokens[0].lower()
            if keyword == ".subckt":
                if current is not None:
                    raise NetlistError(f"{where}: .SUBCKT inside {current['name']}")
                ports = [token.lower() for token in tokens[2:]]
                if any("=" in port or port == "params:" for port in ports):
                    raise NetlistError(f"{where}: subcircuit parameters are not supported")
                if len(set(ports)) != len(ports):
                    raise NetlistError(f"{where}: a port is listed twice")
                current = {"name": tokens[1].lower(), "ports": ports, "elements": []}
            elif keyword == ".ends":
                if current is None:
                    raise NetlistError(f"{where}: .ENDS outside a subcircuit")
                self.subcircuits[current["name"]] = current
                current = None
            elif keyword in (".option", ".options"):
                for token in tokens[1:]:
                    if token.lower().startswith("scale="):
                        self.scale = number(token[6:], where)
            elif keyword == ".model":
                if len(tokens) < 3:
                    raise NetlistError(f"{where}: cannot read the model line")
                if tokens[2].lower() in ("nmos", "pmos"):
                    self.mos_models.add(tokens[1].lower())
            elif keyword == ".end":
                break
            elif keyword[0] in "xm":
                element = self.element(tokens, where)
                if current is not None:
                    current["elements"].append(element)
            else:
                raise NetlistError(f"{where}: cannot handle {tokens[0]}")
        if current is not None:
            raise NetlistError(f"{path}: {current['name']} has no .ENDS")

    def element(self, tokens, where):
        named = [token for token in tokens if "=" in token]
        positional = tokens[:len(tokens) - len(named)]
        if any("=" in token for token in positional):
            raise NetlistError(f"{where}: a node follows a parameter")
        if len(positional) < 3:
            raise NetlistError(f"{where}: an element needs nodes and a model")
        element = {
            "name": positional[0].lower(),
            "nodes": [node.lower() for node in positional[1:-1]],
            "model": positional[-1].lower(),
            "parameters": parameters(named, where),
            "where": where,
        }
        if element["name"][0] == "m" and len(element["nodes"]) != 4:
            raise NetlistError(f"{where}: a MOSFET needs four nodes")
        return element

    def is_transistor(self, model):
        return model not in self.subcircuits and (TRANSISTOR.match(model) or model in self.mos_models)


def logical_lines(path):
    pending = None
    with open(path) as deck:
        for number, raw in enumerate(deck, 1):
            line = re.sub(r"\s[$;].*", "", raw.rstrip("\n")).strip()
            if not line or line.startswith("*"):
                continue
            if line.startswith("+"):
                if pending is None:
                    raise NetlistError(f"{path}:{number}: continuation without a line")
                pending[1] += " " + line[1:]
                continue
            if pending is not None:
                yield pending
            pending = [f"{path}:{number}", line]
    if pending is not None:
        yield pending


# HIERARCHY CHECK
def check_hierarchy(deck, top):
    seen = set()
    stack = [top]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for element in deck.subcircuits[name]["elements"]:
            model = element["model"]
            if element["name"][0] == "m" or deck.is_transistor(model):
                if not deck.is_transistor(model):
                    raise NetlistError(f"{element['where']}: {model} is not a known MOSFET model")
                if len(element["nodes"]) != 4:
                    raise NetlistError(f"{element['where']}: a MOSFET needs four nodes")
                continue
            if model not in deck.subcircuits:
                raise NetlistError(f"{element['where']}: cannot resolve subcircuit {model}")
            child = deck.subcircuits[model]
            if len(element["nodes"]) != len(child["ports"]):
                raise NetlistError(f"{element['where']}: {len(element['nodes'])} nodes for the "
                                   f"{len(child['ports'])} ports of {model}")
            extra = set(element["parameters"]) - {"m", "mult"}
            if extra:
                raise NetlistError(f"{element['where']}: parameters {' '.join(sorted(extra))} "
                                   f"on subcircuit {model}")
            stack.append(model)


# PIN NET WALK
def copies(element):
    values = element["parameters"]
    return values.get("m", 1.0) * values.get("mult", 1.0)


def walk(deck, name, node, multiplier, path, gates, diffusions, active):
    if name in active:
        raise NetlistError(f"subcircuit {name} instantiates itself")
    active = active | {name}
    # Without a scale option W and L are read in microns, since the kit's ngspice setup
    # sets scale=1.0u for these netlists.
    micron = (deck.scale if deck.scale is not None else 1e-6) / 1e-6
    for element in deck.subcircuits[name]["elements"]:
        if node not in element["nodes"]:
            continue
        instance = f"{path}/{element['name']}"
        if deck.is_transistor(element["model"]):
            for terminal, connected in zip(TERMINALS, element["nodes"]):
                if connected != node:
                    continue
                if terminal != "gate":
                    diffusions.append((instance, terminal))
                    continue
                values = element["parameters"]
                if "w" not in values or "l" not in values:
                    raise NetlistError(f"{element['where']}: no W or L")
                width = values["w"] * micron
                length = values["l"] * micron
                if not 0.01 <= length <= 100 or not 0.01 <= width <= 1000:
                    raise NetlistError(f"{element['where']}: W {width:g} um, L {length:g} um "
                                       f"is not a plausible size, check the units")
                # W is the total width over all fingers (BSIM4), so nf leaves the area alone.
                gates.append((instance, element["model"], width, length,
                              multiplier * copies(element)))
            continue
        child = deck.subcircuits[element["model"]]
        for position, connected in enumerate(element["nodes"]):
            if connected == node:
                walk(deck, element["model"], child["ports"][position],
                     multiplier * copies(element), instance, gates, diffusions, active)


# LEF INPUT PINS
def input_pins(path, macro):
    tokens = []
    with open(path) as lef:
        for line in lef:
            tokens.extend(line.split("#")[0].split())
    pins = []
    inside = False
    pin = None
    for index, token in enumerate(tokens):
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "MACRO":
            inside = following == macro
        elif not inside:
            continue
        elif token == "PIN":
            pin = following
        elif token == "DIRECTION" and pin is not None and following == "INPUT":
            pins.append(pin)
        elif token == "END" and following == pin:
            pin = None
    return pins


def pin_order(pin):
    match = re.match(r"^(.*?)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spice", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--subckt", required=True)
    parser.add_argument("--min-area", type=float, required=True)
    parser.add_argument("--gates", action="store_true", help="list every gate on each pin")
    args = parser.parse_args()

    try:
        deck = Deck(args.spice)
        top = args.subckt.lower()
        if top not in deck.subcircuits:
            raise NetlistError(f"{args.spice}: no subcircuit {args.subckt}")
        check_hierarchy(deck, top)
        pins = input_pins(args.lef, args.subckt)
        if not pins:
            raise NetlistError(f"{args.lef}: no input pin of macro {args.subckt}")
        ports = deck.subcircuits[top]["ports"]
        results = []
        for pin in sorted(pins, key=pin_order):
            if pin.lower() not in ports:
                raise NetlistError(f"{args.spice}: input pin {pin} is not a port of {args.subckt}")
            gates, diffusions = [], []
            walk(deck, top, pin.lower(), 1.0, "", gates, diffusions, frozenset())
            results.append((pin, gates, diffusions))
    except (NetlistError, OSError) as error:
        print(f"sram_input_gates: {error}", file=sys.stderr)
        sys.exit(2)

    # PER PIN
    smallest_pin, smallest_area = None, None
    for pin, gates, diffusions in results:
        area = sum(width * length * count for _, _, width, length, count in gates)
        count = sum(count for *_, count in gates)
        single = min((width * length for _, _, width, length, _ in gates), default=0.0)
        print(f"{pin:<12} {area:8.4f} um2 {count:4g} gates  smallest {single:.4f} um2  "
              f"diffusion {'yes' if diffusions else 'no'}")
        if args.gates:
            for instance, model, width, length, count in gates:
                print(f"    gate {instance} {model} W {width:g} L {length:g} x{count:g}")
            for instance, terminal in diffusions:
                print(f"    {terminal} {instance}")
        if smallest_area is None or area < smallest_area:
            smallest_pin, smallest_area = pin, area

    # SUMMARY
    print(f"smallest total {smallest_area:.4f} um2 on {smallest_pin}, "
          f"{len(results)} input pins, limit {args.min_area:g} um2")
    if smallest_area < args.min_area:
        print(f"FAIL sram input gates: {smallest_pin} has {smallest_area:.4f} um2, "
              f"below {args.min_area:g}")
        sys.exit(1)
    print("PASS sram input gates")


if __name__ == "__main__":
    main()
