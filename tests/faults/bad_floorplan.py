# deliberate test bug: kick_valid moves to the south edge and u_est/u_snap0 is turned by 180 degrees
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PIN = "kick_valid"
MACRO = r"u_est\/u_snap0\/u_macro"
TURNED = {"N": "S", "S": "N", "FN": "FS", "FS": "FN", "W": "E", "E": "W", "FW": "FE", "FE": "FW"}


def main():
    build = Path(os.environ.get("CHECKS_BUILD", ROOT / "build/checks"))
    placed = ROOT / "build/flow/orfs/results/sky130hd/gesso_tcc/base/3_place.def"
    if len(sys.argv) > 1:
        placed = Path(sys.argv[1])
    copy = Path(sys.argv[2]) if len(sys.argv) > 2 else build / "floorplan/bad_place.def"
    text = placed.read_text()

    # PIN ON THE SOUTH EDGE
    # The pin keeps its x and its shape, and its lowest edge goes onto the die's south edge.
    die_bottom = int(re.search(r"^DIEAREA \( -?\d+ (-?\d+) \)", text, re.M).group(1))
    pin = re.compile(rf"^(    - {re.escape(PIN)} \+ NET [^;]*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) [^;]*?"
                     rf"\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) )(\S+)( ;)", re.M)
    match = pin.search(text)
    if not match:
        sys.exit(f"bad_floorplan: no placed pin {PIN} in {placed}")
    south = die_bottom - int(match.group(2))
    text = text[:match.start()] + f"{match.group(1)}{south}{match.group(4)}N{match.group(6)}" + text[match.end():]

    # SRAM TURNED IN PLACE
    # A half turn keeps the footprint, so only the orientation is wrong.
    macro = re.compile(rf"^(    - {re.escape(MACRO)} \S+ [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)", re.M)
    match = macro.search(text)
    if not match:
        sys.exit(f"bad_floorplan: no placed macro {MACRO} in {placed}")
    text = text[:match.start()] + match.group(1) + TURNED[match.group(2)] + text[match.end():]

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"bad_floorplan: {PIN} on the south edge, {MACRO.replace(chr(92), '')} turned to "
          f"{TURNED[match.group(2)]}, written to {copy}")


if __name__ == "__main__":
    main()
