#!/usr/bin/env bash
# Usage: tb/run.sh [PLUSARGS ...]   (each argument is one run, for example "+test=random +seed=3")
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="${TB_OUT:-$root/build/tb}"
cd "$root"

# DESIGN AND BENCH FILES
mapfile -t design < <(python3 -c '
import json
d = json.load(open("design.json"))
for f in d["files"]:
    print(f)
for m in d.get("macros", []):
    print("macros/%s.v" % m)
')
bench=(tb/lro_tb_pkg.sv tb/lro_model_pkg.sv tb/caprera_lro_tb.sv)
cells=(sim/cells/*.sv)

runs=("+test=workload" "+test=closes" "+test=crc" "+test=overrun" "+test=ordering" "+test=install"
      "+test=resets" "+test=registers" "+test=contract" "+test=protocol" "+test=random +seed=1"
      "+test=random +seed=2")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# BUILD, skipped while the binary is newer than every source
mkdir -p "$out/logs"
stale=1
if [ -x "$out/obj/Vcaprera_lro_tb" ]; then
  stale=0
  for file in "${bench[@]}" "${design[@]}" "${cells[@]}" design.json; do
    [ "$file" -nt "$out/obj/Vcaprera_lro_tb" ] && stale=1
  done
fi
[ $stale -eq 1 ] && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --threads 1 -j 4 -O2 --top-module caprera_lro_tb -Mdir "$out/obj" \
  "${bench[@]}" "${design[@]}" "${cells[@]}" > "$out/logs/build.log" 2>&1
if [ ! -x "$out/obj/Vcaprera_lro_tb" ] || grep -q '%Error' "$out/logs/build.log"; then
  grep -m 20 -i error "$out/logs/build.log"
  echo "build FAILED ($out/logs/build.log)"
  exit 1
fi

# RUNS
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/Vcaprera_lro_tb" $run +period_ns=0.711 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-24s %-5s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$(grep -m 1 '^ERROR' "$log" | cut -c 1-90)"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "total %.1f s\n" "$total"
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
