# ============================================================================
# environment.tcl -- Cleome-MVR port drive, port load and derates
# ============================================================================

# ---- Drive and load ----------------------------------------------------------
# The block's timing views are written without it, since the model would
# otherwise count the driving cell into every arc (see the views stage)
if {![info exists ::views_without_drive] || !$::views_without_drive} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ---- Clock slew --------------------------------------------------------------
# The kit's 60 ps bar at typical, scaled to the slow corner by the tree
# buffer's own tables (specification, section 8). Set on every clock, so it
# binds at the slow corner of each mode.
set_max_transition -clock_path 80 [all_clocks]

# ---- On-chip variation -------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical-only, so their own delays carry 10%
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}
