# ============================================================================
# invert_shift_clock.tcl -- shift_clk1 inverted at its clock buffer
# ============================================================================
# openroad -exit tests/scan/invert_shift_clock.tcl, with SCAN_DB and FAULT_DB
source [file dirname [info script]]/../../flow/config.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The inverter has the buffer's pins, so both loads of shift_clk1 (the group 1
# clock mux and the group 1 scan enable register) see the inverted clock and
# the divider ring is left as it is.
set buffer [$block findInst {u_shift_clock_divider.g_clock\[1\].u_buffer.u_cell}]
if {$buffer eq "NULL"} {
  error "no shift_clk1 buffer"
}
set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
$buffer swapMaster $inverter
puts "[$buffer getName] is now [[$buffer getMaster] getName]"

write_db $::env(FAULT_DB)
