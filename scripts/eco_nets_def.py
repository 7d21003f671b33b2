#!/usr/bin/env python3
# ============================================================================
# eco_nets_def.py  DEF copy that keeps only the ECO's own nets
# ============================================================================

"""Write a copy of a DEF whose NETS section holds only the nets whose names
start with the given prefix, for a picture of an ECO's new wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    kept = []
    count = 0
    inside = False
    current = None
    with open(args.source) as source:
        lines = source.readlines()
    out = []
    for line in lines:
        if not inside:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
                continue
            out.append(line)
            continue
        if line.startswith("END NETS"):
            out.append("NETS %d ;\n" % count)
            out.extend(kept)
            out.append(line)
            inside = False
            continue
        match = re.match(r"^    - (\S+)", line)
        if match:
            current = match.group(1).startswith(args.prefix)
            if current:
                count += 1
        if current:
            kept.append(line)
    if count == 0:
        sys.exit("eco_nets_def: no net starts with %s" % args.prefix)
    with open(args.target, "w") as target:
        target.writelines(out)
    print("%d nets kept" % count)


if __name__ == "__main__":
    main()
