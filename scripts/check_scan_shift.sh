#!/bin/sh
# ============================================================================
# check_scan_shift.sh -- scan shift simulation of the stitched netlist
# ============================================================================
# Run from the repository root, with SCAN_DB, CHAIN_TABLE, PLATFORM_DIR and OUT
set -e
out=$OUT
mkdir -p $out

# ---- Netlist -----------------------------------------------------------------
NETLIST=$out/cleome_mvr_scan.v openroad -no_init -exit tests/scan/write_netlist.tcl \
  > $out/netlist.log 2>&1 || { tail -20 $out/netlist.log; exit 1; }

# ---- Cell models from Liberty --------------------------------------------------
# Function is the same at every corner. Liberty has no function for the clock
# gate, whose model is in tests/scan.
libraries=""
for kind in AO INVBUF OA SIMPLE SEQ; do
  for flavour in RVT LVT SLVT; do
    libraries="$libraries $(ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_TT_nldm_*.lib*)"
  done
done
commands=""
for library in $libraries; do
  commands="$commands read_liberty -ignore_miss_func $library;"
done
yosys -q -l $out/cells.log -p "$commands write_verilog -noattr $out/cells.v" \
  || { tail -20 $out/cells.log; exit 1; }

# ---- Simulation --------------------------------------------------------------
# Verilator, because Icarus had not finished one of the four loads in ten
# minutes. Flops start from random values, so a chain that never reaches its
# port reads as a mismatch rather than as X.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j ${THREADS:-4} \
  --Mdir $out/obj --top-module scan_shift_tb \
  rtl/mvr_pkg.sv tests/scan/scan_shift_tb.sv tests/scan/clock_gate_model.v \
  models/fakeregfile_128x64.v models/fakeram_256x64.v $out/cells.v $out/cleome_mvr_scan.v \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

lengths=$(awk '$1 == "chain" {chain = $2} $1 == "length" {printf "+length%d=%d ", chain, $2}' $CHAIN_TABLE)
status=0
for seed in 1 2; do
  $out/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$seed $lengths \
    > $out/scan_shift_seed$seed.log 2>&1 || true
  grep -v "^- " $out/scan_shift_seed$seed.log
  grep -q "^SCAN SHIFT PASS" $out/scan_shift_seed$seed.log || status=1
done
exit $status
