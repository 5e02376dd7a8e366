#!/bin/sh
# ============================================================================
# run_search_units.sh -- Build and run the search datapath unit testbenches
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/units_search
mkdir -p "$out"
cd "$root"

for name in mvr_sad_engine mvr_rate_unit; do
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-UNUSEDPARAM \
    --top-module "${name}_tb" --Mdir "$out/$name" -o sim \
    rtl/mvr_pkg.sv "rtl/$name.sv" "tests/units/${name}_tb.sv" > "$out/$name.build.log" 2>&1
done

# Flops start from random values
status=0
for name in mvr_sad_engine mvr_rate_unit; do
  for seed in 1 2; do
    log=$out/$name.seed$seed.log
    "$out/$name/sim" +verilator+rand+reset+2 +verilator+seed+$seed > "$log"
    grep "^${name}_tb: " "$log"
    grep -q "^PASS" "$log" || { echo "$name seed $seed: FAIL"; status=1; }
  done
done

[ $status -eq 0 ] && echo "SEARCH UNITS PASS"
exit $status
