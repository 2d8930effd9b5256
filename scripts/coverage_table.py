#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAR = 90.0


def fields_of(key):
    return dict(field.split("\2", 1) for field in key.split("\1") if field)


def module_of(page):
    name = page.partition("/")[2]
    return re.sub(r"__(?:[A-Z]|pi\d).*$|_$", "", name)


def lines_of(spans):
    found = []
    for span in spans.split(","):
        if span:
            ends = [int(end) for end in span.split("-")]
            found.extend(range(ends[0], ends[-1] + 1))
    return found


# A run made in another copy of the project, such as the faults check's, names its own
# checkout, so an RTL file of the same name in this one stands for it.
def relative(path):
    try:
        return str(Path(path).resolve().relative_to(ROOT))
    except ValueError:
        parts = Path(path).parts
        if len(parts) >= 2 and parts[-2] == "rtl" and (ROOT / "rtl" / parts[-1]).is_file():
            return f"rtl/{parts[-1]}"
        return path


# POINTS OF EVERY RUN
# A point is counted once for all instances of its module, and is reached
# when any run reached it.
def read_points(folder):
    points = {}
    files = sorted(folder.glob("line*/*.dat"))
    if not files:
        sys.exit(f"coverage_table: no coverage data under {folder}")
    for data in files:
        text = data.read_text(errors="replace")
        for key, count in re.findall(r"^C '(.*)' (\d+)$", text, re.M):
            fields = fields_of(key)
            if fields.get("t") not in ("line", "branch"):
                continue
            path = relative(fields["f"])
            if not path.startswith("rtl/"):
                continue
            module = module_of(fields["page"])
            point = (path, int(fields["l"]), int(fields["n"]), fields["t"], fields["o"], module)
            entry = points.setdefault(point, {"hits": 0, "lines": lines_of(fields.get("S", ""))})
            entry["hits"] += int(count)
    return points


# POINTS THE RUN LEFT OUT
# The run lists every counted point that was never reached. A point that was
# never reached and is not listed was left out by the run as constant code.
# Excluded points are left out whether reached or not, as the run does.
def drop_left_out(points, listing, exclusions):
    listed = set()
    for row in listing.read_text().splitlines():
        place, module, what = row.split("\t")[:3]
        path, _, line = place.rpartition(":")
        listed.add((path, int(line), module, what))
    sources = {}
    kept = {}
    for point, entry in points.items():
        path, line, _, _, what, module = point
        if entry["hits"] == 0 and (path, line, module, what) not in listed:
            continue
        if path not in sources:
            sources[path] = (ROOT / path).read_text().splitlines()
        text = "".join(sources[path][line - 1].split())
        if any(fnmatch.fnmatchcase(module, entry_module) and any(words in text for words in texts)
               for entry_module, texts in exclusions):
            continue
        kept[point] = entry
    return kept


def read_exclusions(config):
    settings = tomllib.loads(config.read_text())
    found = []
    for entry in settings.get("coverage", {}).get("exclude", []):
        found.append((entry["module"], ["".join(text.split()) for text in entry.get("text", [])]))
    return found


# LINES AND BRANCHES BY MODULE
def measure(points):
    lines = collections.defaultdict(dict)
    branches = collections.defaultdict(dict)
    for point, entry in points.items():
        path, line, column, _, what, module = point
        reached = entry["hits"] > 0
        if what != "block":
            branches[module][(path, line, column, what)] = reached
        for number in entry["lines"]:
            place = (path, number)
            lines[module][place] = lines[module].get(place, False) or reached
    return lines, branches


def percent(units):
    return 100.0 * sum(units.values()) / len(units) if units else None


def cell(units):
    if not units:
        return f"{'-':>22}"
    return f"{sum(units.values()):>6} / {len(units):<6} {percent(units):6.2f} %"


def main():
    parser = argparse.ArgumentParser(description="line and branch coverage per module from a coverage run")
    parser.add_argument("folder", nargs="?", default=str(ROOT / "build/signoff/coverage/coverage"),
                        help="the coverage folder that the sign-off run leaves")
    parser.add_argument("--config", default=str(ROOT / "signoff/gesso_tcc.toml"),
                        help="the sign-off configuration whose coverage exclusions apply")
    parser.add_argument("--bar", type=float, default=BAR)
    args = parser.parse_args()

    folder = Path(args.folder)
    listing = folder / "uncovered.txt"
    if not listing.is_file():
        sys.exit(f"coverage_table: no {listing}")
    points = drop_left_out(read_points(folder), listing, read_exclusions(Path(args.config)))
    lines, branches = measure(points)

    print(f"{'module':<22}{'lines':>22}   {'branches':>22}")
    short = []
    all_lines = {}
    all_branches = {}
    for module in sorted(set(lines) | set(branches)):
        print(f"{module:<22}{cell(lines[module])}   {cell(branches[module])}")
        for measure_name, units in (("lines", lines[module]), ("branches", branches[module])):
            value = percent(units)
            if value is not None and value < args.bar:
                short.append(f"{module} {measure_name} {value:.2f} %")
        all_lines.update({(module, *place): reached for place, reached in lines[module].items()})
        all_branches.update({(module, *place): reached for place, reached in branches[module].items()})
    print(f"{'total':<22}{cell(all_lines)}   {cell(all_branches)}")
    if not all_lines or not all_branches:
        sys.exit(f"coverage_table: no coverage points of this checkout's RTL in {folder}")
    for name, units in (("lines", all_lines), ("branches", all_branches)):
        if percent(units) < args.bar:
            short.append(f"total {name} {percent(units):.2f} %")

    if short:
        for item in short:
            print(f"FAIL coverage below {args.bar:g} %: {item}")
        return 1
    print(f"PASS coverage: every module and the total at {args.bar:g} % or more of lines and branches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
