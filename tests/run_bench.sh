#!/bin/sh
# ============================================================================
# run_bench.sh  Build and run the top-level testbench
# ============================================================================
#
# Usage: tests/run_bench.sh [RUN...]
#   With no argument every run below is made. A run is given by its test
#   name (workload, latency, ...). Set FOUR_STATE_SIM to the command line of
#   the four-state simulator (see tools/) to run the reset X check as well.

set -eu
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"
period_ns=0.952

# Runs as signed off
runs="
+test=workload +seed=1
+test=latency +seed=2
+test=credit +seed=3
+test=scrub +seed=4
+test=backpressure +seed=5
+test=echo +seed=6
+test=reset +seed=7
+test=ahb +seed=8
+test=starve +seed=9
+test=order +seed=10
"

# Sources
{
    echo rtl/cgs_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/cgs_pkg.sv$'
    ls sim/*.v
    echo tb/cgs_tb_pkg.sv
    echo tb/cgs_tb_if.sv
} > "$build/design.f"
cp "$build/design.f" "$build/bench.f"
echo tb/cgs_tb_bench.sv >> "$build/bench.f"
echo tb/cgs_tb.sv >> "$build/bench.f"
cp "$build/design.f" "$build/xcheck.f"
echo tb/cgs_xcheck_tb.sv >> "$build/xcheck.f"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j 4 --build-jobs 4 --top-module cgs_tb -Mdir "$build/obj" -o cgs_tb \
    -f "$build/bench.f" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "build failed"
    exit 1
}

# Runs
failed=0
passed=0
echo "$runs" | while read -r args; do
    [ -n "$args" ] || continue
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    case " ${*:-all} " in
        " all ") ;;
        *" $(echo "$args" | sed 's/^+test=\([a-z]*\).*/\1/') "*) ;;
        *) continue ;;
    esac
    log="$build/$name.log"
    start=$(date +%s.%N)
    status=0
    timeout 120 "$build/obj/cgs_tb" $args +period_ns=$period_ns > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # The simulator's own closing report lines begin with "- "
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        verdict=pass
    else
        verdict=FAIL
    fi
    printf '%-28s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | grep -v cycles | tr '\n' ' ' | cut -c1-160)"
done

# Four-state reset check
if [ -n "${FOUR_STATE_SIM:-}" ]; then
    log="$build/xcheck.log"
    status=0
    $FOUR_STATE_SIM -f "$build/xcheck.f" --top cgs_xcheck_tb +period_ns=$period_ns > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
        echo "xcheck                       pass"
    else
        echo "xcheck                       FAIL"
    fi
fi
