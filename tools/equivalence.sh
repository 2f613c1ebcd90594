#!/usr/bin/env bash
set -u

fail() {
  echo "equivalence: FAIL ($1)"
  exit 1
}

# FOLDERS
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# build folder with its inputs in in/.
work=$(realpath -m "$EQUIVALENCE_DIR")
netlist=$(realpath -e "$EQUIVALENCE_NETLIST") || fail "no netlist at $EQUIVALENCE_NETLIST"
rm -rf "$work/in" "$work/out" "$work/job.yaml"
mkdir -p "$work/in" "$work/out"
cd "$work"

# REFERENCE
options=()
for lib in $EQUIVALENCE_LIBS; do
  options+=(--lib "$lib")
done
for dir in $EQUIVALENCE_INCLUDES; do
  options+=(-I "$dir")
done
for parameter in $EQUIVALENCE_PARAMETERS; do
  options+=(-G "$parameter")
done
for port in $EQUIVALENCE_REMOVED_PORTS; do
  options+=(--remove-port "$port")
done
gatesyn ref --top "$EQUIVALENCE_TOP" "${options[@]}" --threads "$EQUIVALENCE_THREADS" \
  --findings in/ref_findings.txt -o in/ref.v $EQUIVALENCE_FILES > out/ref.log 2>&1 \
  || fail "no reference, see $work/out/ref.log"

# NETLIST WITHOUT THE REMOVED PORTS
# A removed output stays in the copy as a plain wire, so the cells that drive it still read correctly.
python3 - "$netlist" in/netlist.v $EQUIVALENCE_REMOVED_PORTS <<'EOF' 2> out/netlist.log \
  || fail "no netlist copy, see $work/out/netlist.log"
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, listed = re.subn(r",\s*\b%s\b(?=\s*[,)])" % re.escape(port), "", header)
    body, declared = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                             count=1, flags=re.M)
    if listed != 1 or declared != 1:
        sys.exit("port %s: %d in the port list, %d declarations" % (port, listed, declared))
open(target, "w").write(header + body)
EOF

# JOB
quoted() {
  local list=""
  for word in "$@"; do
    list+="${list:+, }'$word'"
  done
  echo "[$list]"
}
constants=""
for pair in $EQUIVALENCE_CONSTANTS; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIVALENCE_TOP'
verilog_design2_top: '$EQUIVALENCE_TOP'
liberty_files: $(quoted $EQUIVALENCE_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $EQUIVALENCE_CLOCKS)
control_rule: off
constants: {$constants}
threads: $EQUIVALENCE_THREADS
budget_wall_s: $EQUIVALENCE_BUDGET_S
budget_rss_gb: 8
report_json: out/report.json
log_file: out/eqcheck.log
trace_vcd: out/difference.vcd
EOF

# CHECK
# The outer time-out only catches a checker that overruns its own budget.
start=$(date +%s)
timeout $((EQUIVALENCE_BUDGET_S + 120)) eqcheck --config job.yaml > out/eqcheck.txt 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# PENDING LIST
# A miss (no answer, exit 2, or the outer time-out) of a level whose key signoff/pending lists is
# reported open and does not fail. A difference or a refused input fails whatever the list says, and
# a listed level whose proof passes fails until its row is removed.
listed=no
if [ -n "${EQUIVALENCE_PENDING_KEY:-}" ] \
  && awk -v key="$EQUIVALENCE_PENDING_KEY" '!/^#/ && $1 == key { found = 1 } END { exit !found }' \
    "$EQUIVALENCE_PENDING"; then
  listed=yes
fi

if [ $code -eq 0 ]; then
  [ $listed = no ] || fail "passed in $seconds s, but signoff/pending still lists $EQUIVALENCE_PENDING_KEY as a miss"
  echo "equivalence: PASS in $seconds s, $netlist equals the RTL with $EQUIVALENCE_CONSTANTS, see $work/out/eqcheck.txt"
  exit 0
fi
verdict=$(grep -o 'Verdict: .*' out/eqcheck.txt | tail -n 1 \
  | sed -E 's/^Verdict: ([A-Z-]+) \(exit [0-9]+\)(: ([a-z-]+))?.*/\1 \3/; s/ $//')
[ $code -eq 124 ] && verdict="time-out"
if [ $listed = yes ] && { [ $code -eq 2 ] || [ $code -eq 124 ]; }; then
  echo "equivalence: OPEN, no answer (eqcheck exit $code in $seconds s, ${verdict:-no verdict}), listed as" \
    "$EQUIVALENCE_PENDING_KEY in signoff/pending, see $work/out/eqcheck.txt"
  exit 0
fi
fail "eqcheck exit $code in $seconds s, ${verdict:-no verdict}, see $work/out/eqcheck.txt"
