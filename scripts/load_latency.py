#!/usr/bin/env python3
# ============================================================================
# load_latency.py  Idle-port latency of workload runs over many seeds
# ============================================================================

import argparse
import pathlib
import re
import sys

FIGURES = ("idle_port_latency_under_load", "events_per_kcycle", "grants_per_kcycle")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$")
WORST = re.compile(
    r"^NOTE: cycle \d+: under load: (\d+) demands to idle ports in (\d+) cycles from cycle \d+, "
    r"worst port (-?\d+) slot (-?\d+) input (-?\d+) accepted at cycle (-?\d+), first grant after (\d+) cycles$")
WORST_FIELDS = ("demands", "window", "port", "slot", "input", "accepted", "worst")


def read_run(path):
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]
    verdicts = [line for line in lines if not line.startswith("- ")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in lines)

    run = {"passed": passed}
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
    args = parser.parse_args()

    failures = []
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
        if not run["passed"]:
            failures.append(f"the run of seed {seed} did not pass ({path})")
        if run["window"] != args.cycles:
            failures.append(f"seed {seed} measured {run['window']} cycles, not {args.cycles}")
        if run["demands"] == 0:
            failures.append(f"seed {seed} measured no demand to an idle port")
        if run["worst"] != run["idle_port_latency_under_load"]:
            failures.append(f"seed {seed}: the note gives {run['worst']} cycles, the figure "
                            f"{run['idle_port_latency_under_load']}")
        if run["idle_port_latency_under_load"] > args.bound:
            failures.append(f"seed {seed}: worst latency {run['idle_port_latency_under_load']} cycles, "
                            f"bound {args.bound}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: {len(args.seeds)} runs, every latency within {args.bound} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
