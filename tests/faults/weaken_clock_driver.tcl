# ============================================================================
# weaken_clock_driver.tcl -- deliberate test bug: weak clock driver
# ============================================================================
source [file dirname [info script]]/../../flow/config.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(SLEW_DB)

# The buffer insertion adds a number to the name
set block [ord::get_db_block]
set inst  NULL
foreach candidate [$block getInsts] {
  if {[regexp "^$::env(FAULT_DRIVER)\[0-9\]*\$" [$candidate getName]]} {
    set inst $candidate
    break
  }
}
if {$inst eq "NULL"} {
  error "no instance $::env(FAULT_DRIVER) in $::env(SLEW_DB)"
}
set weak [[ord::get_db] findMaster $::env(FAULT_CELL)]
puts "[$inst getName]: [[$inst getMaster] getName] swapped for [$weak getName]"
$inst swapMaster $weak

write_db $::env(FAULT_DB)
