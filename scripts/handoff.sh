#!/usr/bin/env bash
# ============================================================================
# handoff.sh -- gather the hand-off set of the final block
# ============================================================================
# RUN=R8 scripts/handoff.sh [--check], from the repository root after make
# signoff; --check only looks for the inputs of the views and sign-off run.
# HANDOFF, FLOW_DIR, SIGNOFF_DIR, COMPARE_DIR and PYTHON_EXE may be overridden
set -euo pipefail

run=${RUN:-}
handoff=${HANDOFF:-build/handoff}
flow=${FLOW_DIR:-build/flow}
views=$flow/views
signoff=${SIGNOFF_DIR:-build/signoff/cleome_mvr}
compare=${COMPARE_DIR:-build/compare}
python=${PYTHON_EXE:-/opt/eda/bin/python3}
top=cleome_mvr

fail() {
  echo "HANDOFF FAIL: $*" >&2
  exit 1
}

if [[ -z $run ]]; then
  fail "no run name (make handoff RUN=R8)"
fi

# ---- Inputs ------------------------------------------------------------------
inputs=(
  "$views/6_final.gds"
  "$views/$top.lef"
  "$views/${top}_slow.lib"
  "$views/${top}_fast.lib"
  "$views/${top}_slow_early.lib"
  "$views/${top}_fast_early.lib"
  "$views/6_final.v"
  "$views/6_final_slow.spef"
  "$views/6_final_fast.spef"
  "$views/${top}_func.sdc"
  "$views/${top}_mbist.sdc"
  "$views/${top}_shift.sdc"
  "$views/${top}_capture.sdc"
  "$flow/6_final.odb"
  "$flow/6_final_slow.spef"
  "$flow/6_final_fast.spef"
  "$flow/scan_chains.txt"
  constraints/scan_port_groups.tcl
  "$signoff/report.json"
  "$signoff/ir/VDD.voltage.csv"
  "$signoff/ir/VSS.voltage.csv"
  "$flow/ir_shift/VDD.voltage.csv"
  "$flow/ir_shift/VSS.voltage.csv"
  "$flow/ir_shift/ir_shift.txt"
)
if [[ ${1:-} != --check ]]; then
  inputs+=("$compare/compare_slow.txt" "$compare/compare_fast.txt")
fi
mbist_logs=("$signoff"/gatesim/final/run.test=mbist.*.log)
if [[ ! -e ${mbist_logs[0]} ]]; then
  mbist_logs=()
  inputs+=("$signoff/gatesim/final/run.test=mbist.SEED.log")
fi

missing=0
for input in "${inputs[@]}"; do
  if [[ ! -s $input ]]; then
    echo "HANDOFF FAIL: missing input $input" >&2
    missing=1
  fi
done
if (( missing )); then
  exit 1
fi
if [[ ${1:-} == --check ]]; then
  exit 0
fi

# The set must stay out of the repository's own files
case $(realpath -m "$handoff")/ in
  "$(realpath .)"/*)
    git check-ignore -q "$handoff" || fail "$handoff is inside the repository and not ignored" ;;
esac

# Sign-off must have judged this database and this GDS
for pair in "$flow/6_final.odb:build/flow/6_final.odb" "$views/6_final.gds:build/flow/6_final.gds"; do
  file=${pair%%:*}
  key=${pair#*:}
  judged=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    "$signoff/report.json" "$key")
  if [[ $judged != "$(sha256sum "$file" | cut -d' ' -f1)" ]]; then
    fail "$file is not the file that $signoff/report.json judged"
  fi
done
verdict=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$signoff/report.json")

rm -rf "$handoff"
mkdir -p "$handoff/ir" "$handoff/mbist" "$handoff/timing"

# ---- Views -------------------------------------------------------------------
cp "$views/6_final.gds"        "$handoff/$top.gds"
cp "$views/$top.lef"           "$handoff/$top.lef"
for corner in slow fast; do
  cp "$views/${top}_$corner.lib"         "$handoff/${top}_$corner.lib"
  cp "$views/${top}_${corner}_early.lib" "$handoff/${top}_${corner}_early.lib"
done
cp "$views/6_final.v"          "$handoff/$top.v"
cp "$views/6_final_slow.spef"  "$handoff/${top}_slow.spef"
cp "$views/6_final_fast.spef"  "$handoff/${top}_fast.spef"
for mode in func mbist shift capture; do
  cp "$views/${top}_$mode.sdc" "$handoff/${top}_$mode.sdc"
done

# ---- Scan definition ---------------------------------------------------------
SCAN_DB=$flow/6_final.odb CHAIN_TABLE=$flow/scan_chains.txt SCAN_DEFINITION=$handoff/${top}_scan.txt \
  openroad -no_init -threads 1 -exit scripts/write_scan_definition.tcl > "$handoff/scan_definition.log" 2>&1 ||
  { tail -n 5 "$handoff/scan_definition.log"; fail "scan definition, see $handoff/scan_definition.log"; }
grep "^SCAN DEFINITION PASS" "$handoff/scan_definition.log"
rm "$handoff/scan_definition.log"

# ---- IR maps -----------------------------------------------------------------
# Sign-off solves the function workload at its measured power, so that map is
# scaled by 1.25. The shift check already solves at 1.25 times its power.
read -r power_mw window_ns window_from window_to power_text < <("$python" -c '
import json, sys, tomllib
report = json.load(open(sys.argv[1]))
figures = report["figures"]
power = tomllib.load(open(sys.argv[2], "rb"))["power"]
text = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"][0]
print("%.2f %.0f %d %d %s" % (figures["power_mw"], figures["workload_ns"], power["from_ns"], power["to_ns"], text))
' "$signoff/report.json" signoff/cleome_mvr.toml) || fail "power figures or window, see $signoff/report.json"
scaled_mw=$("$python" -c "print(f'{1.25 * $power_mw:.2f}')")
function_note="window: sign-off power check, $power_text, $window_ns ns from $window_from to $window_to ns of +test=workload; map at 1.25 x $power_mw = $scaled_mw mW"

shift_power=$(sed -n 's/^Power: *//p' "$flow/ir_shift/ir_shift.txt")
shift_note="window: one 5 ns shift period, every scan flop toggling once; $shift_power"

notes=$handoff/ir/ir_maps.txt
{
  echo "Static IR drop maps of $top, run $run"
  echo "Sign-off verdict of the run: $verdict"
  echo
  echo "function  $function_note"
  echo "shift     $shift_note"
  echo
} > "$notes"
for net in VDD VSS; do
  "$python" scripts/ir_map.py "$signoff/ir/$net.voltage.csv" "$handoff/ir/function_$net.png" \
    --label "function x1.25" --factor 1.25 --note "$function_note" | grep -v "^wrote" >> "$notes"
  "$python" scripts/ir_map.py "$flow/ir_shift/$net.voltage.csv" "$handoff/ir/shift_$net.png" \
    --label "shift x1.25" --factor 1.0 --note "$shift_note" | grep -v "^wrote" >> "$notes"
done

# ---- Memory BIST on the final netlist ----------------------------------------
for log in "${mbist_logs[@]}"; do
  grep -q "^BENCH PASS" "$log" || fail "$log has no BENCH PASS line"
  name=$(basename "$log" | sed 's/^run\.test=//')
  cp "$log" "$handoff/mbist/gatesim_final_$name"
done

# ---- Timing model check ------------------------------------------------------
cp "$compare/compare_slow.txt" "$handoff/timing/compare_slow.txt"
cp "$compare/compare_fast.txt" "$handoff/timing/compare_fast.txt"

# ---- Integration figures -----------------------------------------------------
commit=$(git rev-parse HEAD)
RUN=$run COMMIT=$commit FLOW_DIR=$flow FIGURES_OUT=$handoff/integration PYTHON_EXE=$python \
  scripts/integration_figures.sh

# ---- Manifest ----------------------------------------------------------------
if [[ -z $(git status --porcelain) ]]; then
  tree=clean
else
  tree=modified
fi
manifest=$handoff/MANIFEST
{
  echo "# $top hand-off set"
  printf "%-8s %s\n" run "$run" commit "$commit" tree "$tree" signoff "$verdict"
  echo
  printf "%-64s  %12s  %s\n" sha256 bytes file
  (cd "$handoff" && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | while read -r file; do
    printf "%-64s  %12d  %s\n" "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
  done)
} > "$manifest"

echo "HANDOFF PASS: $(($(wc -l < "$manifest") - 6)) files in $handoff, run $run, commit $commit ($tree)"
