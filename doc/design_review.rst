.. ============================================================================
.. design_review.rst -- Cleome-MVR plan review findings and their cover
.. ============================================================================

=================================
Cleome-MVR design review
=================================

1 Findings
==========

The plan was reviewed from the requirements and the plan alone, before design
work, by working concrete cases through it. A second review of the same kind
followed. Each finding that held is given in the following table with its
failing case, severity, the fix now in the design and the testbench run, check
or flow step that covers it. Runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Current POC 10, target 8. Left (6, -2) to POC 9 scales to (12, -4), equal
       to the above (12, -4) to POC 8. Pruning before scaling keeps both.
     - High
     - Scale per reference field first, then prune, add Col and zero fill
     - ``candidates``
   * - D2
     - Region (10, 5) takes a bottom-right collocated block from the next CTU row
     - High
     - Centre only; the band holds the searched row and the next
     - ``candidates``, ``workload``
   * - D3
     - P = 6 splits 16 positions unevenly and loads the clock to 113%
     - Medium
     - Only P = 4 or 8; three reference fields at P = 4 (specification section 2)
     - Sizing table
   * - D4
     - A band fill of row y + 2 overwrites row y before region (1, y) is built
     - Medium
     - Rows written only into the half that is not searched; builder waits for its entry
     - ``band_order``
   * - D5
     - Equal costs in different batches return the later one or the wrong engine
     - Low
     - Strict less-than in merge and running best; order dy, group, engine, position
     - ``stalls``, ``workload``
   * - D6
     - Staggered shift edges leave 1.25 ns for test_se at some group
     - High
     - test_se registered per group on its own shift clock, in series, outside the chains
     - Shift and capture timing modes
   * - D7
     - A registered ready lets a result or fetch be taken twice
     - High
     - Output ready drives the hold multiplexer; inputs have a two-entry buffer
     - ``late_result``, ``stalls``
   * - D8
     - Row 12 written over row 10, or one shared band ready deadlocks the channels
     - High
     - As D4, with one band ready per channel
     - ``band_order``
   * - D9
     - BIST started in mid-traffic loses beats; an APB reset halves the BIST
     - Medium
     - Start only when idle, readies low in BIST, select bit in the core domain
     - ``mbist``, ``registers``
   * - D10
     - A commit copies a half-written bank; a core reset hangs the acknowledge
     - Medium
     - Four-phase commit, shadow locked while pending, PSLVERR on shadow writes
     - ``registers``, ``reset_both``
   * - D11
     - The west half held 66% of the cells and 10 macros
     - High
     - Engines in the west 60%, small units east, regions under 55%
     - Placed-design check in CI
   * - D12
     - An SLVT trunk with RVT subtrees comes to about 400 ps against 350
     - Medium-high
     - Whole core_clk tree SLVT, per-segment budget of 300 ps
     - Clock tree stage and insertion check
   * - D13
     - Scan enable window, as D6, from the budget side
     - Medium
     - As D6
     - As D6
   * - D14
     - Groups of 25% +/- 0.5 points give chains 4.1% apart
     - Medium
     - Cut 16 equal chains first, then four whole chains a group
     - Chain length check
   * - D15
     - An outline of 200 x 155 um implies 0.23 um2 a cell
     - Medium
     - Outline from the scan netlist and macros at 53%
     - Floorplan stage, utilization check
   * - S1
     - A scan-enable register powers up at 1 with scan_clk stopped, so a group
       loads scan data in function
     - High
     - Each group's scan enable is ANDed with test_mode
     - ``workload`` from random state on netlists; four-state reset simulation
   * - S2
     - A1 (4, 0) to the target, B0 to another POC scales to (16, 0), B1 (12, 0) to
       the target. Scaling every spatial candidate gives (4, 0), (16, 0).
     - High
     - The standard's order: B unscaled when A1 is available, second pass only
       when it is not (interface specification section 4.2)
     - ``candidates``
   * - S3
     - A core reset reloads a half-written shadow bank into the active bank
     - Medium
     - Active bank kept through core reset and no reload; a pending commit stays
       pending and is copied at the next field start
     - ``reset_core``
   * - S4
     - After a core reset, 72 old window beats fill the first new window
     - High
     - A 4-bit tag on fetch and window, changed at every core reset; old beats dropped
     - ``reset_core``
   * - S5
     - A tester cannot tell which scan_clk edge starts each shift clock
     - Medium
     - Divider held while test_mode is 0, and test_phase marks shift_clk0
     - ``shift_toggle``

2 Decisions
===========

The architecture plan reloaded the active bank from the shadow bank when the
core reset ended. The second review showed that this copies registers that were
never committed, so the design keeps the active bank through the core reset
instead, and each channel must be committed once after power-up. The plan left
the window supplier's behaviour at a core reset open, so the block now tags its
requests rather than relying on the supplier to drop its queue.
