#!/usr/bin/env python3
"""Overflow of a global route congestion report, in tracks, by area of the floorplan.

The SRAM positions come from the DEF. An overflowing gcell counts at its centre:
- sram write edge: within 20 um of the outer edge (south of a lower or north of an upper
  macro) of a column, the column's width widened by 40 um on both sides;
- sram read edge: within 20 um of a macro edge that faces the read gap;
- gap mouth: in the height of a read gap, up to 40 um outside the column;
- centre logic: between the two estimator columns;
- strips: south or north of the columns, elsewhere;
- pickup logic: the rest (logic between columns and the control channels).
Each area is split into horizontal and vertical edges.
"""
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

SRAM_SIZE = (479.78, 397.5)
component = re.compile(r"^\s*- (\S+) (sky130_sram\S*) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
columns = collections.defaultdict(list)
with open(args.def_file) as lines:
    for line in lines:
        match = component.match(line)
        if match:
            x = int(match.group(3)) / 1000
            columns[x].append(int(match.group(4)) / 1000)
if not columns:
    raise SystemExit("no SRAM in " + args.def_file)
spans = []
for x, ys in sorted(columns.items()):
    low, high = min(ys), max(ys)
    spans.append((x, x + SRAM_SIZE[0], low, low + SRAM_SIZE[1], high, high + SRAM_SIZE[1]))
estimator = sorted(spans)[2:4]
centre = (estimator[0][1], estimator[1][0])

entry = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
text = open(args.report).read()
areas = collections.Counter()
total = 0
for match in entry.finditer(text):
    direction, over = match.group(1), int(match.group(2))
    x = (float(match.group(3)) + float(match.group(5))) / 2
    y = (float(match.group(4)) + float(match.group(6))) / 2
    area = None
    for left, right, low_y, low_top, high_y, high_top in spans:
        inside = left - 40 <= x <= right + 40
        if inside and (abs(y - low_y) < 20 or abs(y - high_top) < 20):
            area = "sram write edge"
        elif inside and (abs(y - low_top) < 20 or abs(y - high_y) < 20):
            area = "sram read edge"
        elif low_top < y < high_y and (left - 40 <= x < left or right < x <= right + 40):
            area = "gap mouth"
        if area:
            break
    if area is None:
        if centre[0] < x < centre[1]:
            area = "centre logic"
        elif y < spans[0][2] or y > spans[0][5]:
            area = "strips"
        else:
            area = "pickup logic"
    areas[(area, direction.lower())] += over
    total += over
if total == 0 and "congestion:" in text:
    raise SystemExit("report entries not parsed: " + args.report)
for (area, direction), over in sorted(areas.items(), key=lambda item: -item[1]):
    print(f"AREA {area:16s} {direction:10s} {over:5d}")
print(f"TOTAL {total}")
