import re
from pathlib import Path

PICKUPS = 4
FILTERS = PICKUPS + 1
FRAME_CYCLES = 8192
SNAPSHOT = 256


def package_bands(root=None):
    root = Path(root) if root else Path(__file__).resolve().parent.parent
    text = (root / "rtl" / "gesso_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+BANDS\s*=\s*(\d+)", text)
    return int(match.group(1))


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def band_frequency(band, bands):
    return (band - (bands - 1) / 2) / bands
