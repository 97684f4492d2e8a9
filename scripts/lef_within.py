"""Checks that an ECO's abstract fits the frozen one: every line outside OBS equal, and every OBS rectangle of
the ECO inside a rectangle of the frozen abstract on the same layer. Exit 0 if so, 1 if not, 2 if unreadable."""
import argparse
import re
import sys


def read(path):
    outside, rects, layer, in_obs = [], {}, None, False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text == "OBS":
                in_obs = True
                continue
            if in_obs and text == "END":
                in_obs = False
                continue
            if not in_obs:
                outside.append(text)
                continue
            match = re.fullmatch(r"LAYER (\S+) ;", text)
            if match:
                layer = match.group(1)
                continue
            match = re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)
            if not match or layer is None:
                raise ValueError(f"{path}: unparsed line in OBS: {text}")
            rects.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))
    if not rects:
        raise ValueError(f"{path}: no OBS rectangle")
    return outside, rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()
    try:
        frozen_outside, frozen_rects = read(args.frozen)
        eco_outside, eco_rects = read(args.eco)
    except (OSError, ValueError) as error:
        print(f"lef_within: FAIL unreadable: {error}")
        return 2
    failures = []
    if frozen_outside != eco_outside:
        changed = [f"{a!r} / {b!r}" for a, b in zip(frozen_outside, eco_outside) if a != b][:3]
        failures.append(f"pins or macro lines differ ({len(frozen_outside)} and {len(eco_outside)} lines): {changed}")
    for layer, rects in sorted(eco_rects.items()):
        for x1, y1, x2, y2 in rects:
            if not any(fx1 <= x1 and fy1 <= y1 and x2 <= fx2 and y2 <= fy2
                       for fx1, fy1, fx2, fy2 in frozen_rects.get(layer, [])):
                failures.append(f"{layer} obstruction {x1} {y1} {x2} {y2} is not inside the frozen one")
    for failure in failures:
        print(f"lef_within: FAIL {failure}")
    if failures:
        return 1
    count = sum(len(rects) for rects in eco_rects.values())
    print(f"lef_within: PASS pins equal, {count} obstruction rectangles inside the frozen abstract's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
