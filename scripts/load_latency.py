#!/usr/bin/env python3
# ============================================================================
# load_latency.py  Idle-port latency of workload runs over many seeds
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

FIGURES = ("idle_port_latency_under_load", "events_per_kcycle", "grants_per_kcycle")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$")
WORST = re.compile(
    r"^NOTE: cycle \d+: under load: (\d+) demands to idle ports in (\d+) cycles from cycle \d+, "
    r"worst port (-?\d+) slot (-?\d+) input (-?\d+) accepted at cycle (-?\d+), first grant after (\d+) cycles$")
WORST_FIELDS = ("demands", "window", "port", "slot", "input", "accepted", "worst")
LOAD_ERROR = re.compile(r"^ERROR: cycle \d+: demand to idle port \d+ slot \d+ on input \d+ accepted at cycle \d+ "
                        r"got its first grant after \d+ cycles under the uniform load, bound \d+$")


# Known misses, one a line as "seed port slot latency", with # comments
def read_known(path):
    known = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not all(field.isdigit() for field in fields):
            raise SystemExit(f"FAIL: {path}:{number}: unparsed line: {line}")
        seed, port, slot, latency = (int(field) for field in fields)
        known[seed] = (port, slot, latency)
    return known


def read_run(path):
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if not line.startswith("- ")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in lines)

    errors = [line for line in lines if line.startswith("ERROR: ")]
    run = {"passed": passed,
           "listed_error": len(errors) == 1 and LOAD_ERROR.match(errors[0]) is not None
                           and any(line.startswith("BENCH FAIL: 1 errors") for line in lines)}
    for name in FIGURES:
        found = [line for line in lines if line.split()[:2] == ["FIGURE", name]]
        if len(found) != 1:
            raise ValueError(f"{path}: {len(found)} lines of {name}, one expected")
        match = FIGURE.match(found[0])
        if not match:
            raise ValueError(f"{path}: unparsed line: {found[0]}")
        run[name] = int(match.group(2))

    found = [line for line in lines if line.startswith("NOTE: ") and " under load: " in line]
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} notes of the worst demand under load, one expected")
    match = WORST.match(found[0])
    if not match:
        raise ValueError(f"{path}: unparsed line: {found[0]}")
    run.update(zip(WORST_FIELDS, (int(value) for value in match.groups())))
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="folder of the logs workload,seed=N.log")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--cycles", type=int, required=True, help="measurement window of every run")
    parser.add_argument("--bound", type=int, default=14, help="latency bound in cycles")
    parser.add_argument("--known", type=pathlib.Path, help="list of known misses: seed, port, slot and latency")
    args = parser.parse_args()

    failures = []
    worst_runs = collections.Counter()
    known = read_known(args.known) if args.known else {}
    misses = []
    print(f"Demands to idle ports under the uniform load, {args.cycles}-cycle window")
    print(f"{'seed':>5}{'demands':>9}{'worst':>7}{'port':>6}{'slot':>6}{'input':>7}{'accepted':>10}"
          f"{'events/kc':>11}{'grants/kc':>11}  run")
    for seed in args.seeds:
        path = args.folder / f"workload,seed={seed}.log"
        if not path.is_file():
            failures.append(f"no log of seed {seed} in {args.folder}")
            print(f"{seed:>5}  no log")
            continue
        try:
            run = read_run(path)
        except ValueError as error:
            failures.append(str(error))
            print(f"{seed:>5}  not read")
            continue

        print(f"{seed:>5}{run['demands']:>9}{run['worst']:>7}{run['port']:>6}{run['slot']:>6}{run['input']:>7}"
              f"{run['accepted']:>10}{run['events_per_kcycle']:>11}{run['grants_per_kcycle']:>11}  "
              f"{'pass' if run['passed'] else 'FAIL'}")
        worst_runs[run["idle_port_latency_under_load"]] += 1
        listed = known.pop(seed, None)
        missed = False
        if listed is not None:
            missed = run["listed_error"] and (run["port"], run["slot"], run["worst"]) == listed
            if missed:
                misses.append(f"seed {seed}: port {listed[0]} slot {listed[1]} after {listed[2]} cycles")
            else:
                failures.append(f"seed {seed}: the listed miss (port {listed[0]} slot {listed[1]}, {listed[2]} "
                                f"cycles) is not the run's only error")
        if not run["passed"] and not missed:
            failures.append(f"the run of seed {seed} did not pass ({path})")
        if run["window"] != args.cycles:
            failures.append(f"seed {seed} measured {run['window']} cycles, not {args.cycles}")
        if run["demands"] == 0:
            failures.append(f"seed {seed} measured no demand to an idle port")
        if run["worst"] != run["idle_port_latency_under_load"]:
            failures.append(f"seed {seed}: the note gives {run['worst']} cycles, the figure "
                            f"{run['idle_port_latency_under_load']}")
        if run["idle_port_latency_under_load"] > args.bound and not missed:
            failures.append(f"seed {seed}: worst latency {run['idle_port_latency_under_load']} cycles, "
                            f"bound {args.bound}")

    if worst_runs:
        print("Worst latency of the runs: " + ", ".join(
            f"{worst} cycles in {count} run{'' if count == 1 else 's'}" for worst, count in sorted(worst_runs.items())))
    for seed, listed in known.items():
        failures.append(f"seed {seed}: listed miss (port {listed[0]} slot {listed[1]}, {listed[2]} cycles) not run")
    for miss in misses:
        print(f"MISS: {miss}, listed in {args.known}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    rest = f" but {len(misses)} listed" if misses else ""
    print(f"PASS: {len(args.seeds)} runs, every latency within {args.bound} cycles{rest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
