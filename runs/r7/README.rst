.. ============================================================================
.. README.rst -- report excerpts of run R7
.. ============================================================================

==========================
R7 report excerpts
==========================

The files in this folder are copies of reports that tools wrote during run
R7, one uninterrupted ``make signoff THREADS=8`` in a clean clone at
5a83daa. None is edited. Their sources are given in the following table.

====================  ==========================================================
File                  Written by
====================  ==========================================================
run_times.txt         ``run_stage`` in the Makefile, one line per stage
route_summary.txt     ``flow/route.tcl``, router markers after detailed routing
eco_slow_modes.txt    ``flow/eco.tcl`` at SS, every mode judged before the ECO
eco_fast_modes.txt    ``flow/eco.tcl`` at FF, every mode judged before the ECO
final_cells.txt       ``report_cell_usage`` in ``flow/final.tcl``
final_slow_clock.txt  ``report_clock_tree`` at SS on the final extraction
final_fast_clock.txt  ``report_clock_tree`` at FF on the final extraction
signoff.txt           The check, figure and verdict lines of ``signoff run``
clock_slew_tt.txt     ``scripts/report_clock_slew.tcl`` at TT on R7's final
                      layout and SS extraction, run by hand after R7; its
                      banner and INFO and WARNING lines are left out
====================  ==========================================================
