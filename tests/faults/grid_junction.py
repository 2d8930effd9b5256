# deliberate test bug: the via4 junction that carries the most current loses its added cuts
import csv
import re
import sys

VIA_DEFINITION = re.compile(r"^    - (\S+) \+ VIARULE M4M5_PR\b[^;]*;$", re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grid_junction.py FINAL.def NET.current.csv BAD.def")
    final, currents, bad = sys.argv[1:]
    text = open(final).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # BUSIEST JUNCTION
    # Its met4 node lies on the upright strap and its met5 node on the level one.
    busiest = None
    with open(currents) as handle:
        for row in csv.reader(handle):
            if row[0] == "met4" and row[3] == "met5":
                current = abs(float(row[6]))
                if busiest is None or current > busiest[0]:
                    busiest = (current, round(float(row[1]) * units), round(float(row[5]) * units))
    if busiest is None:
        sys.exit(f"grid_junction: no met4 to met5 via in {currents}")
    _, x, y = busiest

    junction = re.compile(rf"^(      (?:NEW|\+ ROUTED) met4 0 \+ SHAPE STRIPE \( {x} {y} \) )([^\s;]+)( ;)?$", re.M)
    match = junction.search(text)
    if not match:
        sys.exit(f"grid_junction: no via at ({x}, {y}) in {final}")

    # SINGLE CUT
    # A single-cut via of the grid's own on the same met4 width, as the layout had before
    # the change.
    definitions = {name: re.search(rf"^    - {re.escape(name)} [^;]*;$", text, re.M).group(0)
                   for name in VIA_DEFINITION.findall(text)}
    enclosure = re.search(r"ENCLOSURE (\d+)", definitions.get(match.group(2), ""))
    single = [name for name, definition in definitions.items() if "ROWCOL" not in definition
              and enclosure and f"ENCLOSURE {enclosure.group(1)} " in definition and name != match.group(2)]
    if not single:
        sys.exit(f"grid_junction: no single-cut met4 to met5 via defined in {final} for {match.group(2)}")
    text = text[:match.start()] + match.group(1) + single[0] + (match.group(3) or "") + text[match.end():]
    open(bad, "w").write(text)
    print(f"grid_junction: {match.group(2)} at ({x / units:.2f}, {y / units:.2f}) is now {single[0]}")


if __name__ == "__main__":
    main()
