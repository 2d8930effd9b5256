# deliberate test bug: kick_valid moves to the south edge of the abstract, the func_a ss model loses the setup arc of dig_p0_a_i[0] and gains 0.1 ns on the late clock-to-output of kick_i[0], the func_b flat constraints source a file, and the reason of one case analysis in the func_b source is lost
import re
import sys
from pathlib import Path

DESIGN = "gesso_tcc"
PIN = "kick_valid"
MODEL = f"{DESIGN}_func_a_ss.lib"
INPUT = "dig_p0_a_i[0]"
OUTPUT = "kick_i[0]"
LATER_NS = 0.1
CONSTRAINTS = f"{DESIGN}_func_b.sdc"
SOURCE = "func_b.sdc"
UNEXPLAINED = "u_clkmux_func/u_join/B1"


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"bad_views: unbalanced group at {start}")


def timing_groups(text, pin):
    start = text.index(f'pin("{pin}")')
    end = group_end(text, start)
    groups = []
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        first = start + match.start()
        groups.append((first, group_end(text, first)))
    return groups


def main():
    views, copy = Path(sys.argv[1]), Path(sys.argv[2])
    copy.mkdir(parents=True, exist_ok=True)
    for path in views.iterdir():
        target = copy / path.name
        if target.exists() or target.is_symlink():
            target.unlink()
        if path.name not in (f"{DESIGN}.lef", MODEL, CONSTRAINTS, "constraints"):
            target.symlink_to(path.resolve())

    # PIN ON THE SOUTH EDGE
    # The pin keeps its x and its shape, and its lowest edge goes onto the die's south edge.
    lef = (views / f"{DESIGN}.lef").read_text()
    start = lef.index(f"  PIN {PIN}\n")
    end = lef.index(f"  END {PIN}\n", start)
    rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
    match = rect.search(lef, start, end)
    if not match:
        raise SystemExit(f"bad_views: no shape of {PIN}")
    left, bottom, right, top = (float(value) for value in match.groups())
    moved = f"RECT  {left:g} 0 {right:g} {top - bottom:g} ;"
    (copy / f"{DESIGN}.lef").write_text(lef[:match.start()] + moved + lef[match.end():])

    # MODEL ARCS
    # The late clock-to-output group is the one without an sdf_cond.
    model = (views / MODEL).read_text()
    late = [(first, last) for first, last in timing_groups(model, OUTPUT)
            if "rising_edge" in model[first:last] and "sdf_cond" not in model[first:last]]
    if len(late) != 1:
        raise SystemExit(f"bad_views: {len(late)} late clock-to-output groups of {OUTPUT}")
    first, last = late[0]
    group = model[first:last]

    def later(table):
        values = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group()) + LATER_NS:.5f}",
                        table.group(2))
        return table.group(1) + values + table.group(3)

    group = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^)]*)(\))", later, group)
    model = model[:first] + group + model[last:]

    setup = [(first, last) for first, last in timing_groups(model, INPUT)
             if "timing_type : setup_rising;" in model[first:last]]
    if len(setup) != 1:
        raise SystemExit(f"bad_views: {len(setup)} setup groups of {INPUT}")
    first, last = setup[0]
    model = model[:first] + model[last:]
    (copy / MODEL).write_text(model)

    # CONSTRAINTS
    # The flat file reads a project file again, which leaves its timing as it was, and the
    # case analysis on one multiplexer leg loses its comment in the copied source.
    flat = (views / CONSTRAINTS).read_text()
    (copy / CONSTRAINTS).write_text(flat + "source constraints/margins.sdc\n")
    sources = copy / "constraints"
    if sources.is_symlink():
        sources.unlink()
    sources.mkdir(exist_ok=True)
    for path in (views / "constraints").iterdir():
        text = path.read_text()
        if path.name == SOURCE:
            line = re.compile(rf"^(set_case_analysis \d \[get_pins {re.escape(UNEXPLAINED)}\]) ;#.*$", re.M)
            text, count = line.subn(r"\1", text)
            if count != 1:
                raise SystemExit(f"bad_views: no commented case analysis on {UNEXPLAINED} in {SOURCE}")
        (sources / path.name).write_text(text)
    print(f"bad_views: {PIN} on the south edge, {MODEL} without the setup arc of {INPUT} and "
          f"{LATER_NS:g} ns later from the clock to {OUTPUT}, {CONSTRAINTS} sourcing a file, "
          f"{UNEXPLAINED} without its reason in {SOURCE}, written to {copy}")


if __name__ == "__main__":
    main()
