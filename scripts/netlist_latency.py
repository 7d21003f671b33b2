#!/usr/bin/env python3
# ============================================================================
# netlist_latency.py  Grant latency per bank from netlist runs
# ============================================================================
"""Reads the latency run of the testbench on the routed netlist, from each
start state of a sign-off run's gate-level folder, and the same run on the
RTL, and prints the worst first-grant latency of each bank for both.

Fails when a log is missing, a run did not pass, a bank's
figure is missing, or a figure is over the bound.
"""

import argparse
import pathlib
import re
import sys

FIGURE = re.compile(r"^FIGURE grant_latency_bank([0-7]) (\d+)\s*$")
BANKS = range(8)


def read_run(path):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise ValueError(f"{path}: the run did not pass")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[int(match.group(1))] = int(match.group(2))
    missing = [bank for bank in BANKS if bank not in figures]
    if missing:
        raise ValueError(f"{path}: no figure for bank {missing}")
    return figures


def worst(paths):
    result = {bank: 0 for bank in BANKS}
    for path in paths:
        for bank, value in read_run(path).items():
            result[bank] = max(result[bank], value)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="output folder of a whole sign-off run")
    parser.add_argument("--bound", type=int, default=14, help="latency bound in cycles")
    args = parser.parse_args()

    rtl = sorted((args.folder / "bench").glob("run.test=latency,*.log"))
    netlist = sorted((args.folder / "gatesim" / "final").glob("run.test=latency,*.log"))
    if not rtl or not netlist:
        print(f"FAIL: no latency run under {args.folder}/bench or {args.folder}/gatesim/final")
        return 1

    try:
        figures = {"rtl": worst(rtl), "netlist": worst(netlist)}
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{'bank':<6}{'rtl':>6}{'netlist':>9}   ({len(netlist)} netlist starts)")
    failed = False
    for bank in BANKS:
        print(f"{bank:<6}{figures['rtl'][bank]:>6}{figures['netlist'][bank]:>9}")
        failed |= max(figures["rtl"][bank], figures["netlist"][bank]) > args.bound
    print("FAIL: a latency is over the bound" if failed else f"PASS: every latency within {args.bound} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
