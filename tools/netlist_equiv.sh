#!/bin/sh
# ============================================================================
# netlist_equiv.sh  Netlist against netlist, register by register, with eqcheck
# ============================================================================

# Usage: netlist_equiv.sh [--differs] TOP OUT_DIR LIBS CANDIDATE GOLDEN_FILES...
# With --differs the run passes only on a NOT-EQUIVALENT verdict.
set -eu

expect=equivalent
if [ "$1" = "--differs" ]; then
    expect=different
    shift
fi
top=$1
out=$(realpath -m "$2")
libs=$3
candidate=$(realpath "$4")
shift 4

rm -rf "$out"
mkdir -p "$out/in/golden" "$out/in/candidate"

# eqcheck refuses inputs in its working folder and paths through links
golden_list=""
for file in "$@"; do
    cp "$(realpath "$file")" "$out/in/golden/"
    golden_list="$golden_list${golden_list:+, }'in/golden/$(basename "$file")'"
done
cp "$candidate" "$out/in/candidate/"
lib_list=""
for lib in $libs; do
    lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"
done

# Job, registers paired one to one and no input held, so that the scan
# paths are compared too
cat > "$out/job.yaml" <<EOF
input_paths:
  - [$golden_list]
  - ['in/candidate/$(basename "$candidate")']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
clock: ['clk']
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
threads: ${EQUIV_THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log

# Verdict
if [ "$expect" = different ]; then
    if [ "$status" -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' run.log; then
        exit 0
    fi
    echo "netlist_equiv.sh: eqcheck exit $status on a netlist that has to differ"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "netlist_equiv.sh: eqcheck exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or failed)"
    exit 1
fi
if ! grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then
    echo "netlist_equiv.sh: eqcheck ended without an EQUIVALENT verdict"
    exit 1
fi
