#!/bin/sh
# ============================================================================
# prove_module.sh  Proof from reset of a patched module with eqcheck
# ============================================================================

# Usage: prove_module.sh TOP RESET=LEVEL OUT_DIR LIBS RTL_FILE PATCHED_FILE [FILES...]
# FILES, such as packages, are read ahead of the module on both sides.
set -eu

top=$1
reset_name=${2%=*}
reset_level=${2#*=}
out=$(realpath -m "$3")
libs=$4
rtl=$(realpath "$5")
patched=$(realpath "$6")
shift 6

shared=""
for file in "$@"; do
    shared="$shared $(realpath "$file")"
done

rm -rf "$out"
mkdir -p "$out/in"

lib_flags=""
lib_list=""
for lib in $libs; do
    lib=$(realpath "$lib")
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Reference of the RTL
gatesyn ref --top "$top" $lib_flags --findings "$out/in/ref.findings" \
    -o "$out/in/ref.v" $shared "$rtl" > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }

# Netlist of the patched copy
gatesyn --top "$top" $lib_flags --reset "$reset_name" --threads "${EQUIV_THREADS:-4}" \
    -o "$out/in/net.v" $shared "$patched" > "$out/synth.log" 2>&1 \
    || { tail -20 "$out/synth.log"; exit 1; }

# Job, registers free, both sides compared from the end of one reset tick
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: reset
registers: free
reset: {$reset_name: $reset_level}
reset_cycles: 1
coarse_cells: true
clock: ['clk']
budget_wall_s: ${EQUIV_BUDGET_S:-600}
threads: ${EQUIV_THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# eqcheck refuses inputs in its working folder and paths through links
cd "$out"

# A reset that sets no register of the RTL leaves every register free to
# start as the other side needs, and the proof then passes almost any copy.
eqcheck resets --config job.yaml --design 1 > resets.log 2>&1 \
    || { tail -20 resets.log; exit 1; }
reset_count=$(sed -n 's/^\([0-9]*\) set, .*/\1/p' resets.log)
if [ "${reset_count:-0}" -eq 0 ]; then
    head -1 resets.log
    echo "prove_module.sh: $reset_name=$reset_level sets no register of $top"
    exit 1
fi

# Proof
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "prove_module.sh: eqcheck exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or failed)"
    exit 1
fi
if ! grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then
    echo "prove_module.sh: eqcheck ended without an EQUIVALENT verdict"
    exit 1
fi
