#!/usr/bin/env python3
# ============================================================================
# netlist_latency.py  Grant latency per bank from netlist runs
# ============================================================================
"""Reads the latency run of the testbench on the routed netlist, from each
start state of a sign-off run's gate-level folder, and the same run on the
RTL, and prints the worst first-grant latency of each bank for both, with
the bank idle, with the acceptance swept over a scrub period and with the
bank busy. It also reads the worst latency of a demand to an idle port
under the uniform load (workload run), in the burst cases and in the incast
cases (both from the latency run), from the RTL and from every netlist start.

Fails when a log is missing, a run did not pass, a bank's or a case's
figure is missing, or a figure is over the bound.
"""

import argparse
import pathlib
import re
import sys

FIGURE = re.compile(r"^FIGURE grant_latency_bank([0-7]) (\d+)\s*$")
CASES = re.compile(r"^NOTE: bank ([0-7]) first-grant latency: idle (\d+), swept (\d+), busy bank (\d+)\s*$")
BANKS = range(8)
KINDS = ("idle", "swept", "busy", "worst")
# Worst latency of a demand to an idle port: under the uniform load from the
# workload run, and in the burst and incast cases from the latency run
LOAD_FIGURES = {
    "under load": ("workload", re.compile(r"^FIGURE idle_port_latency_under_load (\d+)\s*$")),
    "burst":      ("latency", re.compile(r"^FIGURE idle_port_latency_burst (\d+)\s*$")),
    "incast":     ("latency", re.compile(r"^FIGURE idle_port_latency_incast (\d+)\s*$")),
}


def read_run(path):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise ValueError(f"{path}: the run did not pass")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures.setdefault(int(match.group(1)), {})["worst"] = int(match.group(2))
        match = CASES.match(line)
        if match:
            bank = figures.setdefault(int(match.group(1)), {})
            bank.update(zip(KINDS, (int(value) for value in match.group(2, 3, 4))))
    missing = [bank for bank in BANKS if set(figures.get(bank, {})) != set(KINDS)]
    if missing:
        raise ValueError(f"{path}: no figure or no idle, swept and busy note for bank {missing}")
    return figures


def read_load(path, case):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise ValueError(f"{path}: the run did not pass")
    values = [int(match.group(1)) for match in map(LOAD_FIGURES[case][1].match, lines) if match]
    if len(values) != 1:
        raise ValueError(f"{path}: {len(values)} lines of the {case} figure, one expected")
    return values[0]


def worst(paths):
    result = {bank: {kind: 0 for kind in KINDS} for bank in BANKS}
    for path in paths:
        for bank, values in read_run(path).items():
            for kind in KINDS:
                result[bank][kind] = max(result[bank][kind], values[kind])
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

    print(f"Worst first-grant latency in cycles, RTL and netlist ({len(netlist)} netlist starts)")
    header = "".join(f"{source + ' ' + kind:>15}" for source in ("rtl", "netlist") for kind in KINDS)
    print(f"{'bank':<6}{header}")
    failed = False
    for bank in BANKS:
        row = "".join(f"{figures[source][bank][kind]:>15}" for source in ("rtl", "netlist") for kind in KINDS)
        print(f"{bank:<6}{row}")
        failed |= any(figures[source][bank][kind] > args.bound for source in figures for kind in KINDS)

    print("Worst latency of a demand to an idle port, RTL and netlist")
    for case, (test, _) in LOAD_FIGURES.items():
        rtl_logs = sorted((args.folder / "bench").glob(f"run.test={test},*.log"))
        netlist_logs = sorted((args.folder / "gatesim" / "final").glob(f"run.test={test},*.log"))
        if not rtl_logs or not netlist_logs:
            print(f"FAIL: no {test} run under {args.folder}/bench or {args.folder}/gatesim/final")
            return 1
        try:
            rtl_value = max(read_load(path, case) for path in rtl_logs)
            netlist_value = max(read_load(path, case) for path in netlist_logs)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        print(f"{case:<12}{rtl_value:>8}{netlist_value:>10}   ({len(netlist_logs)} netlist starts)")
        failed |= max(rtl_value, netlist_value) > args.bound
    print("FAIL: a latency is over the bound" if failed else f"PASS: every latency within {args.bound} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
