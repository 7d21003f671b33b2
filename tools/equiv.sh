#!/bin/sh
# ============================================================================
# equiv.sh  Proof of a scan netlist against the RTL with eqcheck
# ============================================================================

# Usage: equiv.sh TOP NETLIST STAGES OUT_DIR LIBS RTL_FILES...
set -eu

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
out=$(realpath -m "$4")
libs=$5
shift 5

rm -rf "$out"
mkdir -p "$out/in"

# Reference
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $(realpath "$lib")"
done
gatesyn ref --top "$top" $lib_flags --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }

# Netlist without the scan outputs
python3 - "$top" "$netlist" "$out/in/net.v" <<'SCRIPT'
import re, sys
top, source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?scan_out\s*;)", r"\1wire\2", text, flags=re.M)
open(target, "w").write(text)
SCRIPT
if grep -q 'output.*scan_out' "$out/in/net.v"; then
    echo "equiv.sh: scan_out is still a port of the netlist copy"
    exit 1
fi

# Box pins (PIN:WIDTH) that both sides tie low. A partition's scan inputs go here: the
# partition's own proof holds them unread with scan_en low, and the top's
# chain drives them where the RTL passes its ports through.
if [ -n "${EQUIV_TIED_PINS:-}" ]; then
    python3 - "$out/in/ref.v" "$out/in/net.v" $EQUIV_TIED_PINS <<'SCRIPT'
import re, sys
files, pins = sys.argv[1:3], sys.argv[3:]
for path in files:
    text = open(path).read()
    for item in pins:
        pin, width = item.split(":")
        pattern = re.compile(r"\.%s\s*\((\{[^}]*\}|[^()]*)\)" % re.escape(pin))
        text, count = pattern.subn(".%s(%s'b0)" % (pin, width), text)
        if count == 0:
            sys.exit("equiv.sh: no connection of pin %s in %s" % (pin, path))
    open(path, "w").write(text)
SCRIPT
fi

cp -r "$stages" "$out/in/stages"

# Job, scan_en held low
lib_list=""
for lib in $libs; do
    lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"
done
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET_S:-3600}
threads: ${EQUIV_THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# eqcheck refuses inputs in its working folder and paths through links
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equiv.sh: eqcheck exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or failed)"
    exit 1
fi
