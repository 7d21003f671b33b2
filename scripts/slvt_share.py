#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of the standard cells of netlists
# ============================================================================
"""Counts the standard cells of each Verilog netlist by threshold flavour.

Fails when the SLVT share of all cells given is over the limit, when a
netlist holds no standard cell, or when a file can't be read.
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+(\S+)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")


def count(path):
    """Cells by flavour, and the spare cells among them."""
    flavours = {}
    spares = 0
    with open(path) as handle:
        for match in CELL.finditer(handle.read()):
            if match.group(1).startswith(PHYSICAL):
                continue
            flavours[match.group(2)] = flavours.get(match.group(2), 0) + 1
            if match.group(3).lstrip("\\").startswith("spare_"):
                spares += 1
    return flavours, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--weights", nargs="*", default=[], help="NETLIST=COPIES for levels placed several times")
    arguments = parser.parse_args()

    copies = dict(item.split("=") for item in arguments.weights)
    total = {}
    for path in arguments.netlists:
        flavours, spares = count(path)
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL {path}: no standard cell found")
            return 1
        share = 100.0 * flavours.get("SL", 0) / cells
        print(f"{path}: {cells} cells, SLVT {flavours.get('SL', 0)} ({share:.1f}%), "
              f"LVT {flavours.get('L', 0)}, RVT {flavours.get('R', 0)}, "
              f"of them {spares} spare cells, counted as cells")
        for flavour, number in flavours.items():
            total[flavour] = total.get(flavour, 0) + number * int(copies.get(path, 1))

    cells = sum(total.values())
    share = 100.0 * total.get("SL", 0) / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {cells} cells, limit {arguments.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
