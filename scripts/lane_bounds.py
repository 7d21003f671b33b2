#!/usr/bin/env python3
# ============================================================================
# lane_bounds.py  Claimed scrub and pick waits from the lane probe
# ============================================================================

import argparse
import pathlib
import re
import sys

BOUND = 16
LANES = 32
RESULT = re.compile(
    r"^TRACE probe (scrub|pick): (\d+) lanes, (\d+) (?:claims|picks) timed, (?:\d+ untimed, )?(\d+) forced, "
    r"worst wait (-?\d+) cycles at bank (-?\d+) lane (-?\d+) "
    r"\((?:claimed in|possible from) cycle (-?\d+), taken in (-?\d+)\)\s*$")
NAMES = {"scrub": "claimed scrub", "pick": "pick"}


def read_run(path):
    results = {}
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("TRACE probe "):
            continue
        match = RESULT.match(line)
        if not match:
            raise ValueError(f"{path}: unparsed probe line: {line}")
        kind = match.group(1)
        lanes, timed, forced, worst, bank, lane, start, taken = (int(value) for value in match.groups()[1:])
        results[kind] = dict(lanes=lanes, timed=timed, forced=forced, worst=worst, bank=bank, lane=lane,
                             start=start, taken=taken)
    for kind in NAMES:
        if kind not in results:
            raise ValueError(f"{path}: no {NAMES[kind]} result of the lane probe")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path, help="bench build folder of tests/run_bench.sh --probe")
    parser.add_argument("tests", nargs="+")
    args = parser.parse_args()

    failures = []
    worst = {}
    for test in args.tests:
        logs = sorted(args.build.glob(f"test={test},*.log"))
        if len(logs) != 1:
            failures.append(f"{len(logs)} logs of the {test} run in {args.build}")
            continue
        try:
            results = read_run(logs[0])
        except ValueError as error:
            failures.append(str(error))
            continue

        run = logs[0].stem
        for kind, result in results.items():
            name = NAMES[kind]
            since = "claimed in" if kind == "scrub" else "possible from"
            where = f"bank {result['bank']} lane {result['lane']}, {since} cycle {result['start']}, taken in {result['taken']}"
            print(f"{run}: {name} worst {result['worst']} cycles ({where}), {result['forced']} forced of "
                  f"{result['timed']} timed on {result['lanes']} lanes")
            if result["lanes"] != LANES:
                failures.append(f"{run}: the probe covered {result['lanes']} lanes, not {LANES}")
            if result["timed"] == 0 or result["forced"] == 0:
                failures.append(f"{run}: the probe saw no forced {name}")
            if result["worst"] > BOUND:
                failures.append(f"a {name} waited {result['worst']} cycles, bound {BOUND} ({where}, {run})")
            if kind not in worst or result["worst"] > worst[kind]:
                worst[kind] = result["worst"]

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print(f"Lane bounds: claimed scrub {worst['scrub']} cycles, pick {worst['pick']} cycles, bound {BOUND}")


if __name__ == "__main__":
    main()
