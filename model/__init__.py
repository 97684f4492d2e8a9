import math
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent


def _offsets():
    package = ROOT / "rtl" / "sync_pkg.sv"
    if package.exists():
        match = re.search(r"\bOFFSETS\s*=\s*(\d+)", package.read_text())
        if match:
            return int(match.group(1))
    return 24


OFFSETS = _offsets()
CHIPS = 128
SEGMENT = 32
WINDOW = 512
PASS_SAMPLES = OFFSETS + CHIPS - 1
PASSES = math.ceil(WINDOW / OFFSETS)
PARTITIONS = 4
RANKS = 4


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value
