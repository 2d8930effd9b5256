# deliberate test bug: the via4 junction that carries the most current keeps one cut of its three
import csv
import re
import sys

VIA_LINE = re.compile(r"^(      (?:NEW|\+ ROUTED) met4 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) )([^\s;]+)( ;)?$", re.M)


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

    # The via of that junction: the met4 to met5 via at its x nearest to its y.
    definitions = dict(re.findall(r"^    - (\S+) (\+ VIARULE M4M5_PR\b[^;]*;)$", text, re.M))
    candidates = [match for match in VIA_LINE.finditer(text)
                  if int(match.group(2)) == x and match.group(4) in definitions]
    if not candidates:
        sys.exit(f"grid_junction: no met4 to met5 via at x = {x} in {final}")
    match = min(candidates, key=lambda candidate: abs(int(candidate.group(3)) - y))
    name = match.group(4)
    if "ROWCOL" not in definitions[name]:
        sys.exit(f"grid_junction: {name} has a single cut already")

    # SINGLE CUT
    # The same via without its rows of cuts, which is the single-cut via that the grid drew
    # for 1.6 um straps.
    single = f"{name}_single"
    definition = re.sub(r"\s*\+ ROWCOL \d+ \d+", "", definitions[name])
    count = re.search(r"^VIAS (\d+) ;$", text, re.M)
    text = (text[:count.start()] + f"VIAS {int(count.group(1)) + 1} ;\n    - {single} {definition}"
            + text[count.end():match.start()] + match.group(1) + single + (match.group(5) or "") + text[match.end():])
    open(bad, "w").write(text)
    print(f"grid_junction: {name} at ({int(match.group(2)) / units:.2f}, {int(match.group(3)) / units:.2f}) is now {single}")


if __name__ == "__main__":
    main()
