#!/bin/sh
# ============================================================================
# run_prediction_units.sh -- Build and run the prediction unit testbenches
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/units_prediction
mkdir -p "$out"
cd "$root"

build_test() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$name" "$@" --Mdir "$out/$name" -o sim > "$out/$name.build.log" 2>&1
}

build_test mvr_distance_scaler_tb \
  tests/units/mvr_prediction_reference_pkg.sv \
  rtl/mvr_distance_scaler.sv \
  tests/units/mvr_distance_scaler_tb.sv

build_test mvr_candidate_builder_tb \
  rtl/mvr_pkg.sv \
  tests/units/mvr_prediction_reference_pkg.sv \
  rtl/mvr_distance_scaler.sv \
  rtl/mvr_candidate_builder.sv \
  tests/units/mvr_candidate_builder_tb.sv

build_test mvr_vector_store_tb \
  rtl/mvr_pkg.sv \
  tests/units/mvr_prediction_reference_pkg.sv \
  rtl/mvr_distance_scaler.sv \
  rtl/mvr_candidate_builder.sv \
  rtl/mvr_vector_store.sv \
  rtl/mvr_ram_256x64.sv \
  models/fakeram_256x64.v \
  tests/units/mvr_vector_store_tb.sv

# Flops and memories start from random values
status=0
for name in mvr_distance_scaler_tb mvr_candidate_builder_tb mvr_vector_store_tb; do
  for seed in 1 2; do
    log=$out/$name.seed$seed.log
    "$out/$name/sim" +verilator+rand+reset+2 +verilator+seed+$seed > "$log"
    grep -q "^PASS" "$log" || { echo "$name seed $seed: FAIL"; status=1; }
  done
done

[ $status -eq 0 ] && echo "PREDICTION UNITS PASS"
exit $status
