.. ============================================================================
.. README.rst -- report excerpts of run R6
.. ============================================================================

==========================
R6 report excerpts
==========================

The files in this folder are copies of reports that tools wrote during run
R6. None is edited. Their sources are given in the following table.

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
signoff.txt           The check and verdict lines of ``signoff run``
====================  ==========================================================

The first ``make signoff`` stopped at the views, so ``run_times.txt`` lists
the stages of that run and then the views and their restart.
