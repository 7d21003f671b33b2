#!/usr/bin/env python3
# ============================================================================
# outline.py  Top die area from the bank outline
# ============================================================================
import argparse
import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def bank_size(lef_path):
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise SystemExit(f"outline.py: no bank abstract: {error}")
    macro = re.search(r"MACRO\s+cgs_bank\b(.*?)END\s+cgs_bank", text, re.S)
    if not macro:
        raise SystemExit(f"{lef_path}: no MACRO cgs_bank")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return float(size.group(1)), float(size.group(2))


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--spine", type=float, required=True)
    parser.add_argument("--south-band", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()

    width, height = bank_size(args.lef)
    die_width = up(2 * (args.margin + width) + args.spine, SITE_WIDTH)
    die_height = up(args.south_band + 4 * height + 3 * args.channel + args.margin, ROW_HEIGHT)
    print(f"0 0 {die_width:.3f} {die_height:.3f}")


if __name__ == "__main__":
    main()
