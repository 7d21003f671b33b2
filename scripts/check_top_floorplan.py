#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py  Placed top DEF against its floorplan targets
# ============================================================================
"""Exits 1 and lists every miss, or prints the figures and exits 0."""

import argparse
import glob
import os
import re
import sys

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
STREAM_LAYERS = {"M5", "M7"}
CHANNEL_LIMIT = 12.0
KEEPOUT = (70.0, 10.0, 30.0)          # um west of centre (from, to), height
ORIENTATIONS = {"west": "N", "east": "FN"}


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [s.strip() for s in re.split(r";\s*(?=-|\Z)", body) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    coords = [float(v) / units for v in re.findall(r"-?\d+", points)]
    die = (min(coords[0::2]), min(coords[1::2]), max(coords[0::2]), max(coords[1::2]))
    parts = sections(text)

    components = []
    for statement in statements(parts.get("COMPONENTS", "")):
        fields = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            continue
        components.append({"name": fields[1].replace("\\", ""), "master": fields[2],
                           "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
                           "orient": place.group(4)})

    pins = []
    for statement in statements(parts.get("PINS", "")):
        name = statement.split()[1]
        if re.search(r"\+\s*SPECIAL\b", statement) or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not (layer and place):
            pins.append({"name": name, "layer": None})
            continue
        x, y = float(place.group(2)) / units, float(place.group(3)) / units
        box = [float(v) / units for v in layer.group(2, 3, 4, 5)]
        pins.append({"name": name, "layer": layer.group(1), "x": x, "y": y,
                     "box": (x + min(box[0], box[2]), y + min(box[1], box[3]),
                             x + max(box[0], box[2]), y + max(box[1], box[3]))})

    wires = []
    for kind in ("SPECIALNETS", "NETS"):
        for statement in statements(parts.get(kind, "")):
            net = statement.split()[1]
            for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+", statement)[1:]:
                words = segment.split()
                if not words or words[0] not in SIGNAL_LAYERS | {"M8", "M9"}:
                    continue
                layer = words[0]
                width = float(words[1]) / units if kind == "SPECIALNETS" and len(words) > 1 and words[1].isdigit() else 0.0
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", segment)
                path = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
                if rect and not path:
                    continue
                if len(path) == 1 and path[0][0] != "*":
                    x, y = float(path[0][0]) / units, float(path[0][1]) / units
                    wires.append({"net": net, "layer": layer, "special": kind == "SPECIALNETS",
                                  "box": (x, y, x, y)})
                previous = None
                for px, py in path:
                    x = previous[0] if px == "*" else float(px) / units
                    y = previous[1] if py == "*" else float(py) / units
                    if previous is not None:
                        half = width / 2
                        wires.append({"net": net, "layer": layer, "special": kind == "SPECIALNETS",
                                      "box": (min(previous[0], x) - half, min(previous[1], y) - half,
                                              max(previous[0], x) + half, max(previous[1], y) + half)})
                    previous = (x, y)
    return die, components, pins, wires


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def outline(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    if a[0] == a[2] and a[1] == a[3]:
        return b[0] < a[0] < b[2] and b[1] < a[1] < b[3]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(def_path, lefs, bank_master):
    die, components, pins, wires = read_def(def_path)
    sizes = lef_sizes(lefs)
    misses = []
    figures = {}

    width, height = die[2] - die[0], die[3] - die[1]
    centre = (die[0] + die[2]) / 2
    keepout = (centre - KEEPOUT[0], die[1], centre - KEEPOUT[1], die[1] + KEEPOUT[2])
    figures["die_um"] = f"{width:.3f} x {height:.3f}"
    figures["keepout_um"] = " ".join(f"{v:.3f}" for v in keepout)
    if height <= width:
        misses.append(f"die is {width:.3f} um wide and {height:.3f} um high, not taller than wide")

    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if unknown:
        misses.append(f"no LEF size for {', '.join(unknown[:5])}")
        return misses, figures

    # Keep-out
    for component in components:
        if overlaps(outline(component, sizes), keepout):
            misses.append(f"cell {component['name']} ({component['master']}) in the keep-out")
    for pin in pins:
        if pin["layer"] and overlaps(pin["box"], keepout):
            misses.append(f"pin {pin['name']} in the keep-out")
    for wire in wires:
        if wire["layer"] in SIGNAL_LAYERS and overlaps(wire["box"], keepout):
            kind = "supply" if wire["special"] else "signal"
            misses.append(f"{kind} wire of {wire['net']} on {wire['layer']} in the keep-out")

    # Pins
    for pin in pins:
        name = pin["name"]
        if pin["layer"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        if re.match(r"(ev|gnt)\d+_", name):
            if pin["box"][1] > die[1] + 1e-3:
                misses.append(f"stream pin {name} is not on the south edge")
            if pin["box"][0] < keepout[2]:
                misses.append(f"stream pin {name} at x {pin['x']:.3f} um is not east of the keep-out")
            if pin["layer"] not in STREAM_LAYERS:
                misses.append(f"stream pin {name} is on {pin['layer']}, not M5 or M7")
        if name.startswith("ahb_") and pin["box"][0] > die[0] + 1e-3:
            misses.append(f"AHB-Lite pin {name} is not on the west edge")
    stream = [p["x"] for p in pins if p["layer"] and re.match(r"(ev|gnt)\d+_", p["name"])]
    if stream:
        figures["stream_pins"] = len(stream)
        figures["stream_window_um"] = f"{min(stream):.3f} to {max(stream):.3f}"

    # Banks
    banks = [c for c in components if c["master"] == bank_master]
    figures["banks"] = len(banks)
    if len(banks) != 8:
        misses.append(f"{len(banks)} banks placed, 8 expected")
    columns = {"west": [], "east": []}
    for bank in banks:
        box = outline(bank, sizes)
        side = "west" if (box[0] + box[2]) / 2 < centre else "east"
        number = re.search(r"(\d+)\D*$", bank["name"])
        if number and int(number.group(1)) % 2 != (side == "east"):
            misses.append(f"bank {bank['name']} is on the {side} side")
        if bank["orient"] != ORIENTATIONS[side]:
            misses.append(f"bank {bank['name']} on the {side} side is {bank['orient']}, "
                          f"not {ORIENTATIONS[side]}")
        columns[side].append(box)
    channels = []
    for side, boxes in columns.items():
        boxes.sort(key=lambda b: b[1])
        for lower, upper in zip(boxes, boxes[1:]):
            gap = upper[1] - lower[3]
            channels.append(gap)
            if gap > CHANNEL_LIMIT + 1e-6 or gap < 0:
                misses.append(f"channel of {gap:.3f} um between {side} banks at y {lower[3]:.3f} um")
            channel = (min(lower[0], upper[0]), lower[3], max(lower[2], upper[2]), upper[1])
            for component in components:
                if component["master"] != bank_master and overlaps(outline(component, sizes), channel):
                    misses.append(f"cell {component['name']} in the channel at y {lower[3]:.3f} um")
    if channels:
        figures["channels_um"] = f"{min(channels):.3f} to {max(channels):.3f}"
    return misses, figures


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with macro sizes (the bank's, and any cells not in the platform)")
    parser.add_argument("--bank", default="cgs_bank", help="master name of the bank")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + args.lef
    misses, figures = check(args.def_file, lefs, args.bank)
    for name, value in figures.items():
        print(f"{name:18s} {value}")
    for miss in misses[:50]:
        print(f"FAIL {miss}")
    if len(misses) > 50:
        print(f"FAIL ... and {len(misses) - 50} more")
    print(f"{args.def_file}: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
