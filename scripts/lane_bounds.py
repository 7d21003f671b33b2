#!/usr/bin/env python3
# ============================================================================
# lane_bounds.py  Lane waits and queue checks from the probe build
# ============================================================================

import argparse
import pathlib
import re
import sys

BOUND = 16
HEAD_BOUND = 86
LANES = 32
HEAD_TESTS = ("starve",)
RESULT = re.compile(
    r"^TRACE probe (scrub|pick): (\d+) lanes, (\d+) (?:claims|picks) timed, (?:\d+ untimed, )?(\d+) forced, "
    r"worst wait (-?\d+) cycles at bank (-?\d+) lane (-?\d+) "
    r"\((?:claimed in|possible from) cycle (-?\d+), taken in (-?\d+)\)\s*$")
READY = re.compile(r"^TRACE probe ready: (\d+) input cycles checked, (\d+) with ev_ready low\s*$")
HEADS = re.compile(
    r"^TRACE probe heads: (\d+) events timed, worst lane head (-?\d+) cycles, worst entry (-?\d+) cycles, "
    r"grant-lost event (-?\d+) cycles, bound (\d+)\s*$")
NAMES = {"scrub": "claimed scrub", "pick": "pick"}


def read_run(path):
    results = {}
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("TRACE probe "):
            continue
        match = RESULT.match(line)
        if match:
            kind = match.group(1)
            lanes, timed, forced, worst, bank, lane, start, taken = (int(value) for value in match.groups()[1:])
            results[kind] = dict(lanes=lanes, timed=timed, forced=forced, worst=worst, bank=bank, lane=lane,
                                 start=start, taken=taken)
            continue
        match = READY.match(line)
        if match:
            checked, low = (int(value) for value in match.groups())
            results["ready"] = dict(checked=checked, low=low)
            continue
        match = HEADS.match(line)
        if match:
            timed, head, entry, lost, bound = (int(value) for value in match.groups())
            results["heads"] = dict(timed=timed, head=head, entry=entry, lost=lost, bound=bound)
            continue
        raise ValueError(f"{path}: unparsed probe line: {line}")
    return results


def judge_lanes(run, results, failures, worst):
    for kind, name in NAMES.items():
        if kind not in results:
            failures.append(f"{run}: no {name} result of the lane probe")
            continue
        result = results[kind]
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


def judge_queues(run, test, results, failures):
    if "ready" not in results:
        failures.append(f"{run}: no result of the ready check")
    else:
        ready = results["ready"]
        print(f"{run}: ready rule checked in {ready['checked']} input cycles, {ready['low']} with ev_ready low")
        if ready["checked"] == 0:
            failures.append(f"{run}: the ready rule was checked in no cycle")

    if test not in HEAD_TESTS:
        return
    if "heads" not in results:
        failures.append(f"{run}: no result of the lane head check")
        return
    heads = results["heads"]
    print(f"{run}: {heads['timed']} events timed, worst lane head {heads['head']} cycles, worst entry "
          f"{heads['entry']} cycles, grant-lost event {heads['lost']} cycles")
    if heads["bound"] != HEAD_BOUND:
        failures.append(f"{run}: the testbench bounds a lane head by {heads['bound']} cycles, not {HEAD_BOUND}")
    if heads["timed"] == 0:
        failures.append(f"{run}: no lane head timed")
    elif heads["head"] > HEAD_BOUND:
        failures.append(f"a lane head waited {heads['head']} cycles, bound {HEAD_BOUND} ({run})")
    if heads["lost"] < 1:
        failures.append(f"{run}: the grant-lost event was not timed")
    elif heads["lost"] > HEAD_BOUND:
        failures.append(f"the grant-lost event waited {heads['lost']} cycles as the lane head, bound {HEAD_BOUND} ({run})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path, help="bench build folder of tests/run_bench.sh --probe")
    parser.add_argument("tests", nargs="+", help="runs whose queue checks are read")
    parser.add_argument("--lanes", nargs="+", required=True, help="runs whose lane probe is judged")
    args = parser.parse_args()

    failures = []
    worst = {}
    for test in args.lanes:
        if test not in args.tests:
            failures.append(f"the {test} run is judged for its lanes but not read")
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
        if test in args.lanes:
            judge_lanes(run, results, failures, worst)
        judge_queues(run, test, results, failures)

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print(f"Lane bounds: claimed scrub {worst['scrub']} cycles, pick {worst['pick']} cycles, bound {BOUND}; "
          f"queue checks made in {len(args.tests)} runs")


if __name__ == "__main__":
    main()
