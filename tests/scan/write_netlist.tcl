# ============================================================================
# write_netlist.tcl -- stitched netlist for the scan shift simulation
# ============================================================================
# openroad -exit tests/scan/write_netlist.tcl, with SCAN_DB and NETLIST
source [file dirname [info script]]/../../flow/config.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SCAN_DB)
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
