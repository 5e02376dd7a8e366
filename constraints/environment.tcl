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

# ---- On-chip variation -------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical-only, so their own delays carry 10%
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}
