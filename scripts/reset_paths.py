#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_LIBERTY = (f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/"
                "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")

# RULE
RULE = [
    "a net changes at once with {reset} if it is the {reset} port, the output of a combinational "
    "cell with such a net on an input, or the output of a register whose asynchronous clear or "
    "preset is such a net",
    "a {clock} register has its clock pin on a path of buffers, inverters and clock gates from "
    "{source}",
    "a {clock} register that {reset} does not clear or preset fails when a net that changes at "
    "once with {reset} reaches its data or enable input, unless it is an allowed first stage of "
    "a synchronizer or an allowed request word (loaded a cycle before its request rises, in a "
    "cycle that {reset} does not cut)",
    "functional mode only: scan data and scan enable inputs and clock gate test enables ({scan}) "
    "are held by scan_en = 0 and are not followed",
]


class InputError(Exception):
    pass


# LIBERTY
# Only the groups that give pins, directions and sequential functions are kept, the tables
# are read past.
LIBERTY_KEPT = {"library", "cell", "pin", "bus", "bundle", "ff", "latch", "ff_bank", "latch_bank",
                "statetable", "test_cell", "timing"}
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
FUNCTION_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*")
COMBINATIONAL_ARCS = {"combinational", "combinational_rise", "combinational_fall",
                      "three_state_enable", "three_state_disable",
                      "three_state_enable_rise", "three_state_enable_fall",
                      "three_state_disable_rise", "three_state_disable_fall"}
EDGE_ARCS = {"rising_edge", "falling_edge"}
SCAN_SIGNALS = {"test_scan_in", "test_scan_in_inverted", "test_scan_enable", "test_scan_enable_inverted"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise InputError(f"cannot read the Liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                stack.pop()
                position += 1
                continue
            if token in (";", ","):
                position += 1
                continue
            following = tokens[position + 1]

            # simple attribute
            if following == ":":
                end = position + 2
                while tokens[end] not in (";", "}") and not (
                        end > position + 2 and tokens[end + 1] in (":", "(")):
                    end += 1
                if stack[-1] is not None:
                    stack[-1].attributes[token] = unquote(" ".join(tokens[position + 2:end]))
                position = end
                continue
            if following != "(":
                raise InputError(f"{path}: unexpected '{following}' after '{token}'")

            # group or complex attribute
            end = tokens.index(")", position + 2)
            arguments = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            if tokens[end + 1] != "{":
                position = end + 1
                continue
            parent = stack[-1]
            if parent is not None and token in LIBERTY_KEPT:
                group = Group(token, arguments)
                parent.groups.append(group)
                stack.append(group)
            else:
                stack.append(None)
            position = end + 2
    except (IndexError, ValueError):
        raise InputError(f"{path}: the Liberty ends inside a statement")
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces in the Liberty")
    libraries = root.children("library")
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries[0]


def names_in(expression):
    return set(FUNCTION_NAME.findall(expression or ""))


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs = set()
        self.outputs = set()
        self.through = {}                # output: inputs that reach it without a clock
        self.stored = set()              # outputs that show the cell's state
        self.clocks = set()
        self.asynchronous = set()        # clear and preset
        self.scan = set()
        self.gate_clock = set()
        self.gate_output = None
        self.data = set()
        self.register = False
        self.buffer = False

        # PINS
        pins = {}
        for pin in group.children("pin"):
            pins[pin.arguments[0]] = (pin.attributes, pin.children("timing"))
        for bus in group.children("bus", "bundle"):
            attributes = dict(bus.attributes)
            timings = bus.children("timing")
            for pin in bus.children("pin"):
                attributes.update(pin.attributes)
                timings += pin.children("timing")
            pins[bus.arguments[0]] = (attributes, timings)
        for name, (attributes, timings) in pins.items():
            direction = attributes.get("direction")
            if direction in ("input", "inout"):
                self.inputs.add(name)
            if direction in ("output", "inout"):
                self.outputs.add(name)
            if attributes.get("clock") == "true":
                self.clocks.add(name)
            if attributes.get("clock_gate_clock_pin") == "true":
                self.gate_clock.add(name)
            if attributes.get("clock_gate_out_pin") == "true":
                self.gate_output = name
            if attributes.get("clock_gate_test_pin") == "true":
                self.scan.add(name)
            if attributes.get("nextstate_type") in ("scan_in", "scan_enable"):
                self.scan.add(name)

        # STATE
        state = set()
        for storage in group.children("ff", "latch", "ff_bank", "latch_bank", "statetable"):
            self.register = True
            if storage.kind == "statetable":
                state.update(storage.arguments[1].split())
            else:
                state.update(storage.arguments[:2])
            self.clocks |= names_in(storage.attributes.get("clocked_on"))
            self.clocks |= names_in(storage.attributes.get("clocked_on_also"))
            self.clocks |= names_in(storage.attributes.get("enable"))
            self.clocks |= names_in(storage.attributes.get("enable_also"))
            self.asynchronous |= names_in(storage.attributes.get("clear"))
            self.asynchronous |= names_in(storage.attributes.get("preset"))
        for name, (attributes, timings) in pins.items():
            if "internal_node" in attributes:
                state.add(attributes["internal_node"])
        self.clocks |= self.gate_clock
        for test in group.children("test_cell"):
            for pin in test.children("pin"):
                if pin.attributes.get("signal_type") in SCAN_SIGNALS:
                    self.scan.add(pin.arguments[0])

        # OUTPUTS
        # A macro gives no function, so its arcs tell which outputs follow an input.
        for name in self.outputs:
            attributes, timings = pins[name]
            self.through[name] = set()
            function = attributes.get("function") or attributes.get("state_function")
            if function is not None:
                used = names_in(function) | names_in(attributes.get("three_state"))
                self.through[name] = used & self.inputs
                if used - self.inputs:
                    self.stored.add(name)
                continue
            for timing in timings:
                related = set(timing.attributes.get("related_pin", "").split())
                kind = timing.attributes.get("timing_type", "combinational")
                if kind in COMBINATIONAL_ARCS:
                    self.through[name] |= related & self.inputs
                elif kind in EDGE_ARCS or kind in ("clear", "preset"):
                    self.stored.add(name)
                    self.register = True
        unknown = (self.clocks | self.asynchronous | self.scan) - self.inputs - state
        if unknown:
            raise InputError(f"cell {self.name}: the sequential function names {', '.join(sorted(unknown))}, "
                             "which are not input pins")

        if self.register:
            self.data = self.inputs - self.clocks - self.asynchronous - self.scan
        elif len(self.inputs) == 1 and len(self.outputs) == 1:
            (source,) = self.inputs
            (output,) = self.outputs
            function = re.sub(r"[\s()]", "", pins[output][0].get("function", ""))
            self.buffer = function in (source, f"!{source}", f"{source}'")


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        for group in library.children("cell"):
            cells[group.arguments[0]] = Cell(group)
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins                 # pin: nets, most significant first


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise InputError(f"cannot read the netlist {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            self.expect("module")
            self.read_module()
        if not self.modules:
            raise InputError(f"{path}: no module")
        used = {cell for module in self.modules.values() for cell, name, pins in module["instances"]}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top modules, and the check reads one flat module")
        self.top = self.modules[tops[0]]

    def fail(self, text):
        raise InputError(f"{self.path}: {text} near token {self.position}")

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("the netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.take()
        if found != token:
            self.fail(f"'{token}' expected, '{found}' found")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"a name expected, '{token}' found")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"a number expected, '{token}' found")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        left = self.number()
        self.expect(":")
        right = self.number()
        self.expect("]")
        return left, right

    def read_module(self):
        name = self.identifier()
        module = {"ports": {}, "ranges": {}, "instances": [], "assigns": []}
        self.modules[name] = module
        if self.peek() == "(":
            self.take()
            while self.take() != ")":
                pass
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in DECLARATIONS:
                if self.peek() in ("wire", "reg"):
                    self.take()
                bits = self.range()
                while True:
                    net = self.identifier()
                    if bits:
                        module["ranges"][net] = bits
                    if token in ("input", "output", "inout"):
                        module["ports"][net] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    target = self.expression()
                    self.expect("=")
                    module["assigns"].append((target, self.expression()))
                    if self.take() == ";":
                        break
            else:
                self.position -= 1
                cell = self.identifier()
                if self.peek() == "#":
                    self.fail(f"parameters on an instance of {cell}")
                instance = self.identifier()
                pins = {}
                self.expect("(")
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.identifier()
                    self.expect("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                module["instances"].append((cell, instance, pins))

    # An expression is kept as a list of bits, each a name, a (name, index) or None for a
    # constant. Whole buses are widened once the module's declarations are all read.
    def expression(self):
        token = self.peek()
        if token is None:
            self.fail("the netlist ends inside an expression")
        if token == "{":
            self.take()
            if (self.peek() or "").isdigit() and self.tokens[self.position + 1:self.position + 2] == ["{"]:
                count = self.number()
                inner = self.expression()
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width = token.split("'")[0]
            return [None] * (int(width) if width else 1)
        if token.isdigit():
            self.take()
            return [None]
        name = self.identifier()
        if self.peek() != "[":
            return [name]
        self.take()
        left = self.number()
        right = left
        if self.peek() == ":":
            self.take()
            right = self.number()
        self.expect("]")
        step = -1 if left >= right else 1
        return [(name, index) for index in range(left, right + step, step)]


def widen(bits, ranges):
    nets = []
    for bit in bits:
        if isinstance(bit, tuple):
            nets.append(f"{bit[0]}[{bit[1]}]")
        elif bit in ranges:
            left, right = ranges[bit]
            step = -1 if left >= right else 1
            nets += [f"{bit}[{index}]" for index in range(left, right + step, step)]
        else:
            nets.append(bit)
    return nets


# NAMES
# Synthesis keeps a register's RTL name and adds the kind of cell after a '$', and the
# layout flow keeps those names. Hierarchy is written with '/' or '.'.
def display(name):
    return name.replace("/", ".")


def base(name):
    return re.sub(r"(?<=.)\$.*$", "", display(name))


def pattern(text):
    return re.compile(re.escape(text.replace("/", ".")).replace(r"\*", ".*").replace(r"\?", "."))


def allowed_by(patterns, name):
    return [text for text, compiled in patterns
            if compiled.fullmatch(display(name)) or compiled.fullmatch(base(name))]


# CHECK
class Design:
    def __init__(self, netlist, cells):
        module = netlist.top
        self.ports = module["ports"]

        # assign statements join their two sides into one net
        self.alias = {}
        for target, source in module["assigns"]:
            target = widen(target, module["ranges"])
            source = widen(source, module["ranges"])
            if len(target) != len(source):
                raise InputError(f"{netlist.path}: an assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                if left is not None and right is not None:
                    self.join(left, right)

        self.instances = []
        self.sinks = {}
        unknown = set()
        for cell_name, name, pins in module["instances"]:
            cell = cells.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            nets = {}
            for pin, bits in pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise InputError(f"{netlist.path}: {name} connects {pin}, which {cell_name} does not have")
                nets[pin] = [self.net(bit) for bit in widen(bits, module["ranges"])]
            instance = Instance(name, cell, nets)
            self.instances.append(instance)
            for pin in cell.inputs & nets.keys():
                for net in nets[pin]:
                    if net is not None:
                        self.sinks.setdefault(net, []).append((instance, pin))
        if unknown:
            raise InputError(f"{netlist.path}: cells that the Liberty does not give: {', '.join(sorted(unknown))}")

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[left] = right

    def net(self, name):
        if name is None:
            return None
        while name in self.alias:
            name = self.alias[name]
        return name

    def nets(self, instance, pins):
        return [net for pin in pins for net in instance.pins.get(pin, []) if net is not None]

    # Forward from the reset port. Each net keeps the net before it and the register or port
    # whose change it carries, for the report. A register passes the change on only from its
    # clear or preset, and scan inputs reach no output in 'through', so they are never followed.
    def changing_with(self, port):
        start = self.net(port)
        trail = {start: (None, port)}
        cleared = set()
        queue = deque([start])
        while queue:
            net = queue.popleft()
            origin = trail[net][1]
            for instance, pin in self.sinks.get(net, []):
                cell = instance.cell
                if pin in cell.asynchronous:
                    cleared.add(instance)
                    reached = [(output, base(instance.name)) for output in cell.stored]
                else:
                    reached = []
                reached += [(output, origin) for output in cell.outputs if pin in cell.through.get(output, ())]
                for output, source in reached:
                    for next_net in self.nets(instance, [output]):
                        if next_net not in trail:
                            trail[next_net] = (net, source)
                            queue.append(next_net)
        return trail, cleared

    def clock_net(self, clock, path):
        if "/" not in clock.replace(".", "/"):
            if self.ports.get(clock) != "input":
                raise InputError(f"{path}: no input port {clock}")
            return clock
        owner, _, pin = clock.replace(".", "/").rpartition("/")
        for instance in self.instances:
            if display(instance.name) == owner.replace("/", "."):
                if pin not in instance.cell.outputs or not instance.pins.get(pin):
                    raise InputError(f"{path}: {owner} has no output {pin}")
                return instance.pins[pin][0]
        raise InputError(f"{path}: no instance {owner}")

    def clocked_from(self, start):
        start = self.net(start)
        reached = {start}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            for instance, pin in self.sinks.get(net, []):
                cell = instance.cell
                if cell.buffer:
                    outputs = cell.outputs
                elif cell.gate_output and pin in cell.gate_clock:
                    outputs = [cell.gate_output]
                else:
                    continue
                for next_net in self.nets(instance, outputs):
                    if next_net not in reached:
                        reached.add(next_net)
                        queue.append(next_net)
        return reached


def main():
    parser = argparse.ArgumentParser(
        description="Paths from a reset into registers of a clock that it does not reset.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append",
                        help=f"Liberty of the cells and macros (default: {CELL_LIBERTY} and {SRAM_LIBERTY})")
    parser.add_argument("--reset", default="rst_n", help="reset input port")
    parser.add_argument("--clock", default="clk_ring",
                        help="clock input port, or NAME=INSTANCE/PIN for a clock that a cell makes (a multiplexer's output)")
    parser.add_argument("--allow", action="append", default=[], metavar="REGISTER",
                        help="first stage of a synchronizer, once per name, where * matches any text and ? one character")
    parser.add_argument("--word", action="append", default=[], metavar="REGISTER",
                        help="request word that may load from the reset's registers, as --allow")
    arguments = parser.parse_args()
    liberty = arguments.liberty or [CELL_LIBERTY, SRAM_LIBERTY]
    reset = arguments.reset
    clock, _, clock_source = arguments.clock.partition("=")

    try:
        cells = read_cells(liberty)
        design = Design(Netlist(arguments.netlist), cells)
        if design.ports.get(reset) != "input":
            raise InputError(f"{arguments.netlist}: no input port {reset}")
        clock_net = design.clock_net(clock_source or clock, arguments.netlist)
        trail, cleared = design.changing_with(reset)
        clocked = design.clocked_from(clock_net)
    except InputError as error:
        print(f"FAIL reset paths: {error}")
        return 1

    scan_pins = sorted({pin for instance in design.instances for pin in instance.cell.scan
                        if pin in instance.pins})
    for line in RULE:
        print("RULE " + line.format(reset=reset, clock=clock, source=clock_source or f"the {clock} port", scan=", ".join(scan_pins) or "none in this netlist"))

    # REGISTERS OF THE RING CLOCK
    patterns = [(text, pattern(text)) for text in arguments.allow]
    word_patterns = [(text, pattern(text)) for text in arguments.word]
    matched = set()
    registers = [instance for instance in design.instances if instance.cell.register]
    clocked_registers = [instance for instance in registers
            if any(net in clocked for net in design.nets(instance, instance.cell.clocks))]
    counts = {"cleared": 0, "allowed": 0, "words": 0, "unreached": 0}
    findings = 0
    for instance in sorted(clocked_registers, key=lambda instance: instance.name):
        names = allowed_by(patterns, instance.name)
        words = allowed_by(word_patterns, instance.name)
        matched.update(names)
        matched.update(words)
        if instance in cleared:
            counts["cleared"] += 1
            continue
        entry = next(((pin, net) for pin in sorted(instance.cell.data)
                      for net in design.nets(instance, [pin]) if net in trail), None)
        if entry is None:
            counts["unreached"] += 1
        elif names:
            counts["allowed"] += 1
        elif words:
            counts["words"] += 1
        else:
            pin, net = entry
            source = trail[net][1]
            findings += 1
            print(f"PATH {base(instance.name)} ({instance.cell.name}) {pin}: net {display(net)}, "
                  f"from {display(source)}")

    unmatched = [text for text in arguments.allow + arguments.word if text not in matched]
    for text in unmatched:
        print(f"UNMATCHED allowed register {text}: no {clock} register of that name")

    summary = (f"{len(registers)} registers, {len(clocked_registers)} on {clock}: {counts['cleared']} cleared or preset "
               f"by {reset}, {counts['allowed']} allowed first stages reached, {counts['words']} allowed "
               f"request words reached, {counts['unreached']} not reached")
    print(f"REGISTERS {summary}")
    if not clocked_registers:
        print(f"FAIL reset paths: no register is clocked from {clock}")
        return 1
    if findings or unmatched:
        extra = f", {len(unmatched)} allowed names unmatched" if unmatched else ""
        print(f"FAIL reset paths: {findings} registers{extra}")
        return 1
    print(f"PASS reset paths: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
