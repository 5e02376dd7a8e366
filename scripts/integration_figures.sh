#!/usr/bin/env bash
# ============================================================================
# integration_figures.sh -- integration note tables from the final build
# ============================================================================
set -euo pipefail

run=${RUN:-}
flow=${FLOW_DIR:-build/flow}
out=${FIGURES_OUT:-build/handoff/integration}
work=${FIGURES_WORK:-build/integration}
python=${PYTHON_EXE:-/opt/eda/bin/python3}
commit=${COMMIT:-$(git rev-parse HEAD)}
jobs=${FIGURES_JOBS:-2}
lef=$flow/views/cleome_mvr.lef

fail() {
  echo "INTEGRATION FIGURES FAIL: $*" >&2
  exit 1
}

if [[ -z $run ]]; then
  fail "no run name (make integration-figures RUN=R8)"
fi

# ---- Inputs ------------------------------------------------------------------
# Old tables go first, to avoid stale figures after a failed run
rm -f "$out"/*.rst
missing=0
for input in "$lef" "$flow/6_final.odb" "$flow/6_final_slow.spef" "$flow/6_final_fast.spef" \
    constraints/func.sdc constraints/shift.sdc; do
  if [[ ! -s $input ]]; then
    echo "INTEGRATION FIGURES FAIL: missing input $input" >&2
    missing=1
  fi
done
if (( missing )); then
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# ---- Timing sessions ---------------------------------------------------------
# One corner a session, one thread each
printf '%s\n' func:slow func:fast shift:slow shift:fast |
  xargs -P "$jobs" -I SESSION sh -c '
    mode=${1%%:*}; corner=${1#*:}; log=$3/${mode}_$corner.log
    if ! THREADS=1 REPORTS_DIR=$3 FIGURES_DB=$2/6_final.odb FIGURES_CORNER=$corner FIGURES_MODE=$mode \
        FIGURES_OUT=$3/${mode}_$corner.txt openroad -no_init -threads 1 -exit scripts/report_integration_timing.tcl \
        > "$log" 2>&1; then
      tail -n 5 "$log"
      echo "INTEGRATION FIGURES FAIL: $mode at $corner, see $log" >&2
      exit 255
    fi' sh SESSION "$flow" "$work" ||
  exit 1

# ---- Tables ------------------------------------------------------------------
"$python" scripts/integration_tables.py --run "$run" --commit "$commit" --lef "$lef" --timing "$work" --out "$out"
