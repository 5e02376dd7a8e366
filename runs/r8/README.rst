.. ============================================================================
.. README.rst -- report excerpts of run R8
.. ============================================================================

==========================
R8 report excerpts
==========================

The files in this folder are copies of reports that tools wrote during run
R8, one uninterrupted ``make record THREADS=8`` in a clean clone of 779281c,
and of the release sign-off and hand-off that followed it on the same build.
None is edited. Their sources are given in the following table.

=======================  =======================================================
File                     Written by
=======================  =======================================================
run_times.txt            ``run_stage`` in the Makefile, one line per stage
route_summary.txt        ``flow/route.tcl``, router markers after detailed routing
eco_slow_modes.txt       ``flow/eco.tcl`` at SS, every mode judged before the ECO
eco_fast_modes.txt       ``flow/eco.tcl`` at FF, every mode judged before the ECO
final_cells.txt          ``report_cell_usage`` in ``flow/final.tcl``
final_slow_clock.txt     ``report_clock_tree`` at SS on the final extraction
final_fast_clock.txt     ``report_clock_tree`` at FF on the final extraction
floorplan.txt            ``flow/floorplan.tcl``, outline and what fills it
signoff.txt              The check and verdict lines of the recording sign-off run
release.txt              The check and verdict lines of ``signoff run --release``
own_checks.txt           The result lines of the project's own checks
clock_slew/              ``scripts/check_clock_slew.tcl``, one file per corner
                         and mode, banner and INFO lines left out
worst_paths/             ``scripts/report_worst_paths.tcl``, one file per mode
                         and corner
handoff/                 ``make handoff RUN=R8``: the manifest, the IR map
                         summary and both model comparisons as written; the
                         chain definition's header with one line per chain
                         (``scan_summary.txt``, taken from it by awk) and the
                         last BENCH line of each mbist run on the final netlist
                         (``mbist_pass_lines.txt``, taken by grep)
=======================  =======================================================
