#!/bin/sh
# ============================================================================
# run_bench.sh  Build and run the top-level testbench
# ============================================================================

set -eu
cd "$(dirname "$0")/.."

build=build/tb
period_ns=0.952

# --trace PORT SLOT builds a copy with the stage trace of tb/cgs_tb_trace.sv
# and runs the selected tests with it. --probe builds the same copy and times
# the forced scrubs and picks of every lane. Both copies hand the banks' pins
# to the testbench, which then adds its queue and ready checks. --build
# builds the bench and runs nothing, for runs with other seeds or plusargs.
defines=
trace_args=
build_only=
case "${1:-}" in
    --build)
        build_only=1
        shift
        ;;
    --trace)
        [ $# -ge 3 ] || { echo "usage: $0 [--trace PORT SLOT | --probe | --build] [TEST ...]"; exit 2; }
        build=build/tb_trace
        defines=+define+CGS_TRACE
        trace_args="+trace_port=$2 +trace_slot=$3"
        shift 3
        ;;
    --probe)
        build=build/tb_trace
        defines=+define+CGS_TRACE
        trace_args=+probe_all
        shift
        ;;
esac

# The probe prints its results when the simulation ends. A failing run stops
# at the bench's $error before that, so with the probe the error is let
# through to $finish, and the verdict below still fails the run.
error_limit=
[ "$trace_args" != +probe_all ] || error_limit=+verilator+error+limit+2

# BENCH_BUILD and BENCH_RTL replace the build folder and the RTL folder, for
# builds of changed copies of the RTL. BENCH_JOBS sets the build's threads and
# BENCH_OPT the C++ optimization, which at -O0 halves the compile time of a
# build that runs only short tests.
build=${BENCH_BUILD:-$build}
rtl=${BENCH_RTL:-rtl}
jobs=${BENCH_JOBS:-4}
optimization=
[ -z "${BENCH_OPT:-}" ] || optimization="OPT_FAST=$BENCH_OPT OPT_GLOBAL=$BENCH_OPT"
[ -f "$rtl/cgs_pkg.sv" ] || { echo "no RTL in $rtl"; exit 2; }
mkdir -p "$build"

# Runs as signed off. Arguments select runs by test name.
cat > "$build/runs.txt" <<'EOF'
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
+test=rotation +seed=11
+test=paths +seed=12
EOF

# Sources
{
    echo "$rtl/cgs_pkg.sv"
    ls "$rtl"/*.sv | grep -v "/cgs_pkg.sv$"
    ls sim/*.v
} > "$build/design.f"
{
    cat "$build/design.f"
    echo tb/cgs_tb_pkg.sv
    echo tb/cgs_tb_if.sv
    echo tb/cgs_tb_bench.sv
    echo tb/cgs_tb.sv
    [ -z "$defines" ] || echo tb/cgs_tb_trace.sv
} > "$build/bench.f"
{
    cat "$build/design.f"
    echo tb/cgs_xcheck_tb.sv
} > "$build/xcheck.f"

# Build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -j "$jobs" --build-jobs "$jobs" --top-module cgs_tb -Mdir "$build/obj" -o cgs_tb $defines \
        ${optimization:+-MAKEFLAGS "$optimization"} -f "$build/bench.f" > "$build/build.log" 2>&1; then
    grep '%Error' "$build/build.log" | head -20
    echo "build failed"
    exit 1
fi
[ -z "$build_only" ] || exit 0

# A run passes on BENCH PASS as its last line, ignoring the simulator's own
# closing report lines, which begin with "- ", and the probe's results,
# which are printed at the very end
verdict() {
    if [ "$1" -eq 0 ] && [ "$(grep -v -e '^- ' -e '^TRACE probe ' "$2" | tail -1)" = "BENCH PASS" ] &&
            ! grep -q 'BENCH FAIL' "$2"; then
        echo pass
    else
        echo FAIL
    fi
}

selected() {
    [ $# -eq 1 ] && return 0
    name=$1
    shift
    for wanted in "$@"; do
        [ "$wanted" = "$name" ] && return 0
    done
    return 1
}

failed=0
total=0
while read -r args; do
    test=$(echo "$args" | sed 's/^+test=\([a-z]*\).*/\1/')
    selected "$test" "$@" || continue
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    status=0
    timeout 120 "$build/obj/cgs_tb" $args $trace_args $error_limit +period_ns=$period_ns > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    result=$(verdict "$status" "$log")
    [ "$result" = pass ] || failed=$((failed + 1))
    printf '%-26s %-4s %5.1f s\n' "$name" "$result" "$seconds"
    grep '^FIGURE' "$log" | sed 's/^/    /'
    [ -z "$trace_args" ] || grep '^TRACE' "$log" | sed 's/^/    /'
done < "$build/runs.txt"
printf 'runs took %.1f s in all\n' "$total"

# Four-state runs, with FOUR_STATE_SIM naming the simulator and its options
if [ -n "${FOUR_STATE_SIM:-}" ]; then
    log="$build/xcheck.log"
    status=0
    $FOUR_STATE_SIM -f "$build/xcheck.f" --top cgs_xcheck_tb +period_ns=$period_ns > "$log" 2>&1 || status=$?
    result=$(verdict "$status" "$log")
    [ "$result" = pass ] || failed=$((failed + 1))
    printf '%-26s %-4s\n' "xcheck (four-state)" "$result"
    while read -r args; do
        test=$(echo "$args" | sed 's/^+test=\([a-z]*\).*/\1/')
        selected "$test" "$@" || continue
        name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
        log="$build/four_state_$name.log"
        start=$(date +%s.%N)
        status=0
        $FOUR_STATE_SIM -f "$build/bench.f" --top cgs_tb $args +period_ns=$period_ns > "$log" 2>&1 || status=$?
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        result=$(verdict "$status" "$log")
        [ "$result" = pass ] || failed=$((failed + 1))
        printf '%-26s %-4s %5.1f s (four-state)\n' "$name" "$result" "$seconds"
    done < "$build/runs.txt"
fi

[ "$failed" -eq 0 ] || { echo "$failed runs failed"; exit 1; }
