#!/bin/sh
# ============================================================================
# check_fourstate.sh -- four-state reset simulation of the netlist
# ============================================================================
# Run from the repository root. --fault runs the bench without a core reset
# and passes only if the bench then fails.
set -e
netlist=${NETLIST:-build/flow/1_synth.v}
platform_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=${OUT:-build/fourstate}
mkdir -p $out

case "$1" in
  "")      mode=reset;    plusargs="" ;;
  --fault) mode=no_reset; plusargs="+no_core_reset" ;;
  *)       echo "usage: $0 [--fault]"; exit 2 ;;
esac

if [ ! -f $netlist ]; then
  echo "FOURSTATE FAIL no netlist at $netlist"
  exit 1
fi

# ---- Cell models -------------------------------------------------------------
kit_models=$(ls $platform_dir/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
python3 tests/fourstate/cell_flavours.py --netlist $netlist \
  --output $out/cells_flavours.v $kit_models \
  || { echo "FOURSTATE FAIL cell models"; exit 1; }

# ---- Build -------------------------------------------------------------------
# The kit's set/reset flops have edge-sensitive ifnone paths, which Icarus
# reports as sorry and leaves out. Only the specify path is lost.
iverilog -g2012 -o $out/fourstate.vvp -s fourstate_tb \
  tests/fourstate/fourstate_tb.sv $netlist \
  models/fakeregfile_128x64.v models/fakeram_256x64.v \
  $kit_models $out/cells_flavours.v \
  > $out/build.log 2>&1 \
  || { grep -v "sorry: ifnone" $out/build.log | tail -20; echo "FOURSTATE FAIL build"; exit 1; }

# ---- Run ---------------------------------------------------------------------
log=$out/fourstate_$mode.log
vvp -n $out/fourstate.vvp $plusargs > $log 2>&1 || true
cat $log

if [ $mode = reset ]; then
  grep -q "^FOURSTATE PASS" $log
else
  grep -q "^FOURSTATE FAIL [0-9]" $log && echo "FOURSTATE FAULT DETECTED"
fi
