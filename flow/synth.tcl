# ============================================================================
# synth.tcl -- flat Yosys synthesis for ASAP7 at SS
# ============================================================================
yosys -import
source [file dirname [info script]]/config.tcl

set top       $::env(DESIGN_TOP)
set results   $::env(RESULTS_DIR)
set reports   $::env(REPORTS_DIR)
set cell_libs [corner_libs SS]

# ---- Read --------------------------------------------------------------------
# Kit cells and SRAMs are black boxes, whether the RTL or Yosys places them
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ---- Generic synthesis -------------------------------------------------------
# Adders get a Kogge-Stone carry tree. ABC maps the rest once, at the end,
# for the clock period.
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# ---- Clock gates -------------------------------------------------------------
# Turn reset-over-enable registers into enable-over-reset ones (the enable
# becomes en | reset), or clockgate leaves them ungated. opt_merge and
# opt_clean then give each enable one net, because clockgate compares nets
# by name and would otherwise place one gate per bit. An inferred
# asynchronous reset stops synthesis here, since only the reset
# synchronizers may have one and they are kit cells.
dfflegalize \
  -cell {$_DFF_P_} 01 \
  -cell {$_DFFE_PP_} 01 \
  -cell {$_SDFF_PN0_} 01 \
  -cell {$_SDFF_PN1_} 01 \
  -cell {$_SDFFCE_PN0P_} 01 \
  -cell {$_SDFFCE_PN1P_} 01
opt_merge
opt_clean

# Banks under eight flops keep their hold multiplexer, since every gate
# starts a clock subtree of its own.
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# ---- Flops -------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Name each flop after the register it holds, while it still drives it
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt -purge

# ---- Logic -------------------------------------------------------------------
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.9" ;# four BUFx2 inputs
close $channel

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

setundef -zero
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

# ---- Netlist clean-up --------------------------------------------------------
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

# ---- Reports -----------------------------------------------------------------
tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $lib_dir/fakeregfile_128x64.lib -liberty $lib_dir/fakeram_256x64.lib

proc count_cells {selection} {
  return [lindex [tee -q -s result.string select -count $selection] 0]
}

set cells   [count_cells {t:*_ASAP7_75t_*}]
set buffers [count_cells {t:BUF*_ASAP7_75t_*}]
set slvt    [count_cells {t:*_ASAP7_75t_SL}]
set summary [open $reports/synth_summary.txt w]
puts $summary [format "%-28s %8d" "Cells" $cells]
puts $summary [format "%-28s %8d" "Logic cells, no buffers" [expr {$cells - $buffers}]]
puts $summary [format "%-28s %8d" "Flops" [count_cells {t:DFF*}]]
puts $summary [format "%-28s %8d" "Clock gates" [count_cells {t:ICG*}]]
puts $summary [format "%-28s %8d" "Macros" [count_cells {t:fake*}]]
puts $summary [format "%-28s %8.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
close $summary
log [exec cat $reports/synth_summary.txt]

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
