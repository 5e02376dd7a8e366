#!/bin/sh
# ============================================================================
# prove_test_phase.sh -- proof behind the test_phase multicycle path
# ============================================================================
# Run from the repository root, with PLATFORM_DIR and OUT. With --fault, the
# divider's phase register toggles one scan_clk edge early, at the rise of
# shift_clk3, and the proof must fail.
set -e
fault=0
if [ "$1" = "--fault" ]; then
  fault=1
fi
rm -rf "$OUT"
mkdir -p "$OUT"
# sby copies the files from where its script names them: an absolute path
out=$(cd "$OUT" && pwd)

# ---- Cell models from Liberty --------------------------------------------------
# The divider's ring flops and clock buffers are kit cells, modelled from
# their Liberty functions
commands=""
for kind in SEQ INVBUF; do
  library=$(ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${kind}_SLVT_TT_nldm_*.lib*)
  [ -n "$library" ] || { echo "no $kind Liberty under $PLATFORM_DIR"; exit 1; }
  commands="$commands read_liberty -ignore_miss_func $library;"
done
yosys -q -l $out/cells.log -p "$commands write_verilog -noattr $out/cells.v" \
  || { tail -20 $out/cells.log; exit 1; }

# ---- Design under proof --------------------------------------------------------
cp rtl/mvr_shift_clock_divider.sv rtl/mvr_clock_buffer.sv tests/formal/test_phase_proof.sv $out/
if [ $fault -eq 1 ]; then
  sed -i 's/end else if (ring\[3\] && !ring\[0\]) begin/end else if (ring[2] \&\& !ring[3]) begin/' \
    $out/mvr_shift_clock_divider.sv
  grep -q 'ring\[2\] && !ring\[3\]' $out/mvr_shift_clock_divider.sv \
    || { echo "fault not planted: the phase condition was not found"; exit 1; }
fi

cat > $out/test_phase.sby <<SBY
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth 24
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -noblackbox cells.v
read_verilog -sv -formal mvr_clock_buffer.sv mvr_shift_clock_divider.sv test_phase_proof.sv
prep -top test_phase_proof

[files]
$out/cells.v
$out/mvr_clock_buffer.sv
$out/mvr_shift_clock_divider.sv
$out/test_phase_proof.sv
SBY

# ---- Proof -------------------------------------------------------------------
# Anything but PASS (a failed assertion, an undecided induction, an error or
# a time-out) fails the check. The cover task must reach its cover point, so
# that the claims are seen not to be empty.
result=0
for task in prove cover; do
  status=0
  (cd $out && timeout 600 sby -f test_phase.sby $task > $task.log 2>&1) || status=$?
  grep -E "DONE|Assert failed|failed assertion|Reached cover|ERROR|successful proof" $out/$task.log | tail -6
  if [ $status -eq 0 ] && grep -q "DONE (PASS" $out/$task.log; then
    echo "test_phase $task PASS"
  else
    echo "test_phase $task FAIL (sby status $status, see $out/$task.log)"
    result=1
  fi
done
exit $result
