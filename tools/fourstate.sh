#!/usr/bin/env bash
# Four-state run of the testbench in Poppy: control outputs must never be unknown once reset has acted.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/fourstate"
mkdir -p "$out"
cd "$root"

# FILE LIST
python3 - > "$out/files.f" <<'PYEOF'
import json
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
for macro in design.get("macros", []):
    print("macros/%s.v" % macro)
for name in sorted(__import__("glob").glob("sim/cells/*.sv")):
    print(name)
for name in design["bench"]["files"]:
    print(name)
PYEOF

# RUNS
status=0
for run in "+test=resets" "+test=workload"; do
  name=$(echo "$run" | sed 's/^+//')
  log="$out/$name.log"
  timeout 600 poppy sim -f "$out/files.f" --top caprera_lro_tb --seed 1 $run +period_ns=0.711 > "$log" 2>&1
  code=$?
  last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "fourstate $name: pass"
  else
    echo "fourstate $name: FAIL (exit $code, ${last:-no verdict}), see $log"
    status=1
  fi
done
exit $status
