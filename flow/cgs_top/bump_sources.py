#!/usr/bin/env python3
# ============================================================================
# bump_sources.py  M9 feed points under the supply bumps
# ============================================================================
"""Prints the power.sources table of the sign-off configuration.

The chip feeds each rail from bumps on a square grid. VDD bumps sit at
(origin + n * pitch) in x and y, and VSS bumps half a pitch further on in
both directions. Every M9 strap of a bump's net that passes under its pad
gives feed points along the pad, one every --step um.
"""

import argparse
import re
import sys


def m9_straps(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    coords = [float(v) / units for v in re.findall(r"-?\d+", re.search(r"DIEAREA\s+(.*?);", text).group(1))]
    die = (min(coords[0::2]), min(coords[1::2]), max(coords[0::2]), max(coords[1::2]))
    body = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for statement in re.split(r";\s*(?=-|\Z)", body):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED)\s+", statement)[1:]:
            found = re.match(r"M9\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                             segment, re.S)
            if not found:
                continue
            width = float(found.group(1)) / units
            x0, y0 = float(found.group(2)) / units, float(found.group(3)) / units
            x1 = x0 if found.group(4) == "*" else float(found.group(4)) / units
            y1 = y0 if found.group(5) == "*" else float(found.group(5)) / units
            if x0 != x1:
                continue
            straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1), width))
    return die, straps


def bumps(die, origin, pitch, pad, offset):
    x = origin + offset
    while x - pad / 2 < die[2]:
        y = origin + offset
        while y - pad / 2 < die[3]:
            if x + pad / 2 > die[0] and y + pad / 2 > die[1]:
                yield x, y
            y += pitch
        x += pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--origin", type=float, default=25.0, help="first VDD bump centre, x and y, um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one net, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--step", type=float, default=4.0, help="feed point spacing along a strap, um")
    args = parser.parse_args()

    die, straps = m9_straps(args.def_file)
    lines = ["[power.sources]"]
    for net, offset in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        points = []
        for bx, by in bumps(die, args.origin, args.pitch, args.pad, offset):
            for x, low, high, _ in straps.get(net, []):
                if abs(x - bx) > args.pad / 2:
                    continue
                y = by - args.pad / 2
                while y <= by + args.pad / 2 + 1e-9:
                    if low <= y <= high:
                        points.append((x, round(y, 3)))
                    y += args.step
        if not points:
            print(f"no M9 strap of {net} under any bump", file=sys.stderr)
            return 1
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(set(points)))
        lines.append(f"{net} = [{entries}]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
