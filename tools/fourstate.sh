#!/usr/bin/env bash
# Usage: tools/fourstate.sh [--netlist FILE] [--source DIR] [--out DIR] [--run PLUSARGS]...
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=$root
netlist=
out=
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:-}; shift 2 ;;
    --source)  source_root=${2:-}; shift 2 ;;
    --out)     out=${2:-}; shift 2 ;;
    --run)     runs+=("${2:-}"); shift 2 ;;
    *) echo "fourstate: unknown argument $1"; exit 1 ;;
  esac
done

# CONTROL OUTPUTS
# Each must be known at every falling clk edge once both resets have acted, whether its
# stream is valid or not.
control=(xi_ready pay_tvalid pay_tlast pay_tdest desc_valid reg_ack)

# A reset has acted when it has been held through this many rising edges of its clock. The
# synchronizers take two and the registers behind them one more, so four leave a margin. The bench
# holds both resets for 40 core cycles, which at 640 ps see only five edges of the register clock.
reset_edges=4

if [ -z "$out" ]; then
  out="$root/build/fourstate"
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=resets" "+test=workload")
fi
if [ ! -d "$source_root" ]; then
  echo "fourstate: source folder $source_root not found"
  exit 1
fi
source_root=$(cd "$source_root" && pwd)
mkdir -p "$out/logs" || exit 1
out=$(cd "$out" && pwd)
cd "$root"

# FILE LIST
# The design and bench files come from the source folder, so that a patched copy is run
# whole. Macro and cell models that the copy does not hold come from the repository.
python3 - "$source_root" "$root" "${netlist:+netlist}" > "$out/files.f" <<'PYEOF' || exit 1
import glob, json, os, sys
source, root, view = sys.argv[1], sys.argv[2], sys.argv[3]

def find(name, fallback=True):
    for base in (source, root) if fallback else (source,):
        path = os.path.join(base, name)
        if os.path.isfile(path):
            return path
    sys.exit("fourstate: %s not found under %s" % (name, source))

design = json.load(open(find("design.json")))
if not view:
    for name in design["files"]:
        print(find(name, fallback=False))
for macro in design.get("macros", []):
    print(find("macros/%s.v" % macro))
if not view:
    cells = sorted(glob.glob(os.path.join(source, "sim/cells/*.sv"))) or sorted(glob.glob(os.path.join(root, "sim/cells/*.sv")))
    for name in cells:
        print(name)
for name in design["bench"]["files"]:
    print(find(name, fallback=False))
PYEOF

# NETLIST AND CELL MODELS
# The platform models its RVT cells only. The LVT and SLVT cells have the same functions, so
# renamed copies stand in for them. dff.v is left out, because it repeats three flops of the
# sequential models.
options=()
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "fourstate: netlist $netlist not found"
    exit 1
  fi
  models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
  mkdir -p "$out/cells"
  rm -f "$out/cells"/*.v
  for vt in R L SL; do
    for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
      [ -f "$file" ] || continue
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$out/cells/$vt-$(basename "$file")" || exit 1
    done
  done
  if ! ls "$out/cells"/R-asap7sc7p5t_SEQ_*.v > /dev/null 2>&1; then
    echo "fourstate: no cell models in $models"
    exit 1
  fi
  { readlink -f "$netlist"; ls "$out/cells"/*.v; cat "$out/files.f"; } > "$out/files.tmp" && mv "$out/files.tmp" "$out/files.f"
  options=(-DNETLIST -nospecify)
fi

# WATCH
# The bench runs one level down, and the watch judges the outputs at its ports.
checks=$(for port in "${control[@]}"; do printf '      judge("%s", bench.%s);\n' "$port" "$port"; done)
cat > "$out/fourstate_watch.sv" <<EOF
\`timescale 1ns/1ps
module fourstate_watch;
  caprera_lro_tb bench ();

  localparam int RESET_EDGES = $reset_edges;
  int core_edges = 0;
  int register_edges = 0;
  bit armed = 0;
  int judged = 0;
  int unknown = 0;

  always @(posedge bench.clk)
    if (bench.rst_n !== 1'b0) core_edges = 0;
    else if (core_edges < RESET_EDGES) core_edges++;

  always @(posedge bench.reg_clk)
    if (bench.reg_rst_n !== 1'b0) register_edges = 0;
    else if (register_edges < RESET_EDGES) register_edges++;

  function automatic void judge(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 20)
        \$display("FOURSTATE UNKNOWN cycle %0d at %0t: %s is %b", bench.cycle, \$realtime, name, value);
    end
  endfunction

  always @(negedge bench.clk) begin
    if (core_edges >= RESET_EDGES && register_edges >= RESET_EDGES)
      armed = 1;
    if (armed) begin
      judged++;
$checks
    end
  end

  final begin
    if (judged > 0 && unknown == 0)
      \$display("FOURSTATE PASS: ${control[*]} known in %0d cycles", judged);
    else
      \$display("FOURSTATE FAIL: %0d unknown values in %0d cycles judged", unknown, judged);
  end

endmodule
EOF
echo "$out/fourstate_watch.sv" >> "$out/files.f"

# CORE CLOCK
# The period of the source's own design description, so that a level at another speed grade
# runs at its clock.
design_json="$source_root/design.json"
[ -f "$design_json" ] || design_json="$root/design.json"
period=$(python3 -c 'import json, sys
clocks = json.load(open(sys.argv[1]))["clocks"]
print(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk"))' "$design_json") || { echo "fourstate: no clk period in $design_json"; exit 1; }

# RUNS
# A run passes when the simulator exits 0, the bench's last verdict is BENCH PASS and the
# watch found every control output known.
view=${netlist:+netlist}
view=${view:-rtl}
failed=0
count=0
for run in "${runs[@]}"; do
  name="$view.$(echo "$run" | sed 's/^+//; s/ +/,/g; s/test=//')"
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  timeout "${FOURSTATE_LIMIT:-300}" poppy sim -f "$out/files.f" "${options[@]}" --top fourstate_watch --seed 1 \
    --threads "${FOURSTATE_THREADS:-1}" --cache "$out/cache" $run +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  watch=$(grep -E '^FOURSTATE (PASS|FAIL)' "$log" | tail -n 1)
  count=$((count + 1))
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log" && [ "${watch%%:*}" = "FOURSTATE PASS" ]; then
    verdict=pass
    detail=$watch
  else
    verdict=FAIL
    failed=$((failed + 1))
    detail="exit $code, ${last:-no bench verdict}, ${watch:-no watch verdict}"
    first=$(grep -m 1 -E '^(FOURSTATE UNKNOWN|ERROR)' "$log")
    [ -n "$first" ] && detail="$detail; $first"
  fi
  printf "fourstate %-28s %-5s %7.1f s  %s\n" "$name" "$verdict" "$seconds" "${detail:0:200}"
done
echo "fourstate: $((count - failed)) passed, $failed failed (logs in $out/logs)"
[ $failed -eq 0 ]
