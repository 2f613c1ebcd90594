#!/usr/bin/env bash
# Usage: tools/directed.sh [NETLIST]   (the runs on the RTL, then on NETLIST when given)
# DIRECTED_SOURCE names another source tree (a patched copy), DIRECTED_RUNS adds runs to the
# list, separated by semicolons, for example "caprera_lro_tb +test=nvme;caprera_lro_tb +test=nvme_mixed".
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="${DIRECTED_OUT:-$root/build/directed}"
netlist="${1:-}"
source_root="${DIRECTED_SOURCE:-$root}"
if [ ! -f "$source_root/design.json" ]; then
  echo "directed: no design.json in $source_root"
  exit 1
fi
if [ -n "$netlist" ] && [ -f "$netlist" ]; then
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
mkdir -p "$out/logs"
out=$(cd "$out" && pwd)
cd "$source_root" || exit 1

# The core clock's period of the source's design description
period=$(python3 -c 'import json, sys
clocks = json.load(open(sys.argv[1]))["clocks"]
print(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk"))' design.json) || { echo "directed: no clk period in design.json"; exit 1; }

runs=("lro_wrap_tb +test=registers" "caprera_lro_tb +test=registers" "caprera_lro_tb +test=protocol"
      "caprera_lro_tb +test=resets")
if [ -n "${DIRECTED_RUNS:-}" ]; then
  IFS=';' read -r -a extra <<< "$DIRECTED_RUNS"
  for run in "${extra[@]}"; do
    read -r top plusargs <<< "$run"
    if [ -z "$top" ] || [ -z "$plusargs" ]; then
      echo "directed: run \"$run\" needs a bench top and its plusargs"
      exit 1
    fi
    runs+=("$top $plusargs")
  done
fi
bench=(tb/lro_tb_pkg.sv tb/lro_model_pkg.sv tb/caprera_lro_tb.sv tb/lro_wrap_tb.sv)

# RTL FILES
python3 - > "$out/rtl.f" <<'PYEOF' || exit 1
import glob, json
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
for macro in design.get("macros", []):
    print("macros/%s.v" % macro)
for name in sorted(glob.glob("sim/cells/*.sv")):
    print(name)
PYEOF
printf '%s\n' "${bench[@]}" >> "$out/rtl.f"

# NETLIST FILES
# The platform has behavioural models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so renamed copies of the RVT models stand in for them. They replace the
# own models in sim/cells, which only the RTL instantiates.
views=(rtl)
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "directed: netlist $netlist not found"
    exit 1
  fi
  models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
  mkdir -p "$out/cells"
  rm -f "$out/cells"/*.v
  for vt in R L SL; do
    for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$out/cells/$vt-$(basename "$file")" || exit 1
    done
  done
  if ! ls "$out/cells"/R-asap7sc7p5t_SEQ_*.v > /dev/null 2>&1; then
    echo "directed: no cell models in $models"
    exit 1
  fi
  python3 tb/counter_presets.py "$netlist" "$out/counter_presets.svh" || exit 1
  {
    echo "$netlist"
    python3 -c 'import json; [print("macros/%s.v" % m) for m in json.load(open("design.json")).get("macros", [])]'
    ls "$out/cells"/*.v
    printf '%s\n' "${bench[@]}"
  } > "$out/netlist.f"
  views+=(netlist)
fi

# RUNS
# The netlist starts from unknowns in every flop and memory, so every output that a run
# judges must be set by the reset.
failed=0
count=0
for view in "${views[@]}"; do
  options=()
  [ "$view" = netlist ] && options=(-DNETLIST -I"$out" -nospecify)
  for run in "${runs[@]}"; do
    read -r top plusargs <<< "$run"
    name="$view.${top%_tb}.${plusargs#+test=}"
    log="$out/logs/$name.log"
    start=$(date +%s.%N)
    timeout 900 poppy sim -f "$out/$view.f" "${options[@]}" --top "$top" --seed 1 --threads 1 \
      --cache "$out/cache" $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)
    count=$((count + 1))
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      verdict=pass
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    printf "%-36s %-5s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$(grep -m 1 '^ERROR' "$log" | cut -c 1-80)"
  done
done
echo "$((count - failed)) passed, $failed failed"
[ $failed -eq 0 ]
