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

2 Closure findings
==================

After the first signed-off build (run R7), the block was read again as it
would be received by chip integration. Each finding is given in the
following table with its failing case, severity, fix and the check or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan stage sized the core from the netlist at every run, so a
       later synthesis change would have moved the frozen outline
     - Medium
     - Core and die written into the floorplan settings as numbers, the
       utilization reported inside them
     - ``make check-floorplan``, the ``die_area_um2`` goal of sign-off
   * - C2
     - On R7 at SS, 17 clock pins inside the tree read over 80 ps (up to
       97.5 ps), where nothing in the SDC bound them
     - Medium
     - A clock-path limit of 80 ps in every SDC, and a tree stage that sizes
       or splits every driver over 68 ps
     - ``make check-clock-slew`` at SS, TT and FF in every mode; trial CS1,
       runs R8 and R10
   * - C3
     - A late hold repair on the routed database never finished its route
       (R4, E1): each round walked the whole die and stopped on DRT-1231
     - High
     - The repaired nets are routed in a session of their own, with every
       other wired net held as a special net
     - Forced trials E2 (route session by hand) and E3 (``make eco`` from
       start to end, signed off)
   * - C4
     - The Liberty model kept only the longest path to each output and left
       out the 5% derates, so it hid up to 235.5 ps of hold at SS and
       147.2 ps at FF
     - High
     - An early and a late model for each corner, each arc moved onto the
       block's own slack with the derates
     - ``make compare-views``; run M1
   * - C5
     - Mutants 13, 16 and 99 survived the testbench
     - Medium
     - The ``mbist`` run also starts a BIST against a beat in the source
       buffer, which catches 99. Mutants 13 and 16 are listed with their
       reasons in the block specification (section 9.1)
     - Sign-off ``mutants``, and ``make check-scan-shift-fault`` for 13 on the
       stitched netlist
   * - C6
     - A BIST start races source traffic. A beat taken at the second to
       fourth core_clk edge after the START write is lost, and the BIST
       starts anyway
     - Medium
     - Every data-port ready is held low from the third edge, and the core
       is judged at the fifth edge from its state after the third, so a
       source beat taken up to the hold is seen and the start refused
       (interface specification, section 6)
     - The ``mbist`` run's sweep of a beat over edges 1 to 6
   * - C7
     - No run record showed a path, and the release runs had ``lock`` and
       ``record`` not applicable
     - Low
     - The ten worst paths of each mode are reported on the final extraction,
       the release clone sits beside the locked limits, and recording is a
       target of its own
     - ``make worst-paths``, ``make record``
   * - C8
     - Sign-off's power check averaged the whole workload run (113.43 mW on
       R8), whose reset, configuration and drain dilute the densest stretch
       that the IR limit names
     - Low
     - Power and IR are taken over the densest 3,072 ns of the run, 1,024 to
       4,096 ns, found from a toggle profile of the run (block specification,
       section 7). On R8's layout the power rose to 114.80 mW and the VSS
       drop from 1.938% to 1.944%
     - Sign-off ``power`` and ``ir``
   * - C9
     - The integration notes' pin, interface and clock tables were measured
       by hand on R7 and not again on the release build
     - Low
     - ``make integration-figures``, run by ``make handoff``, measures them on
       the build and heads each table with its run and commit. On R7's build
       it gives every figure of the hand-made interface table
     - ``make handoff``
   * - C10
     - On R9's final extraction an SRAM clock buffer fed over 83 um read
       86.3 ps at SS, and leaf inputs under a gated BUFx16f root with 16
       loads read 81.9 ps at FF, where the tree stage had estimated both
       under 68 ps
     - Medium
     - SRAM clock buffers are fed from within the 40 um reach, with BUFx12f
       repeaters along a longer feed, and a clock net with 30 fF or more of
       input pins is held to 64 ps
     - ``make check-clock-slew`` on R10 (60.8 ps at SS); trial CS2

3 Decisions
===========

The architecture plan reloaded the active bank from the shadow bank when the
core reset ended. The second review showed that this copies registers that were
never committed, so the design keeps the active bank through the core reset
instead, and each channel must be committed once after power-up. The plan left
the window supplier's behaviour at a core reset open, so the block now tags its
requests rather than relying on the supplier to drop its queue.
