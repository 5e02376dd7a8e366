#!/bin/sh
# ============================================================================
# run.sh -- Build and run the register and BIST unit testbenches
# ============================================================================
# Run from the repository root. Memories and flops start from random values.
set -e
out=build/units
mkdir -p $out

verilator --binary --timing -Wno-fatal -j 4 --Mdir $out/apb --top-module mvr_apb_registers_tb \
  rtl/mvr_pkg.sv rtl/mvr_synchronizer.sv rtl/mvr_apb_registers.sv rtl/mvr_memory_bist.sv \
  tests/units/mvr_apb_registers_tb.sv > $out/apb_build.log 2>&1

verilator --binary --timing -Wno-fatal -j 4 --Mdir $out/bist --top-module mvr_memory_bist_tb \
  rtl/mvr_memory_bist.sv rtl/mvr_regfile_128x64.sv rtl/mvr_ram_256x64.sv \
  models/fakeregfile_128x64.v models/fakeram_256x64.v \
  tests/units/mvr_memory_bist_tb.sv > $out/bist_build.log 2>&1

status=0
for seed in 1 2 3; do
  for half in 5.013 4.9731; do
    $out/apb/Vmvr_apb_registers_tb +verilator+rand+reset+2 +verilator+seed+$seed +apb_half=$half | grep -q "^UNIT PASS" || { echo "apb seed $seed half $half: FAIL"; status=1; }
  done
  $out/bist/Vmvr_memory_bist_tb +verilator+rand+reset+2 +verilator+seed+$seed | grep -q "^UNIT PASS" || { echo "bist seed $seed: FAIL"; status=1; }
done

[ $status -eq 0 ] && echo "UNITS PASS"
exit $status
