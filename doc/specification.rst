.. ============================================================================
.. specification.rst -- Cleome-MVR block specification and plan
.. ============================================================================

=======================================
Cleome-MVR block specification
=======================================

1 Design
========

Cleome-MVR is the AMVP/TMVP candidate refiner of a four-channel 1080i HEVC
broadcast encoder. One instance serves two field-coded channels and alternates
between them region by region, so one channel waits for its left neighbour's
mode decision while the other searches. For each 16x16 region and each of its
reference fields the block builds the two-entry predictor list, searches a 16 by
8 whole-sample range around each rounded predictor with one SAD engine per
predictor, adds the rate term and returns the cheapest vector.

The block is one flat level, ``cleome_mvr``, in ASAP7 at 1.0 GHz, with 13 SRAM
macros. Everything visible at its ports and registers is specified in the
Cleome-MVR interface specification. The unit boundaries are given in the
Cleome-MVR unit boundaries document.

Release 1.1 of the block is commit d6a0528, signed off on run R10 of the
Cleome-MVR run table. Against release 1.0 (commit 779281c, run R8) it holds
the data-port readies while a BIST start is judged, and its clock tree meets
the clock-path limit of section 8.

2 Sizing
========

The sizing parameter is ``POSITIONS_PER_CYCLE`` (P) in ``mvr_pkg``, the search
positions that each engine evaluates in a cycle. The 16 horizontal positions are
searched in groups of P, so only 4 and 8 are legal. A search of one region and
reference field takes 2048 / P cycles.

The load follows from the field size. A 1920x544 field holds 120 x 34 = 4,080
regions, so two channels at 60 fields per second with six reference fields each
need 2,937,600 searches per second. The figures for both legal values are given
in the following table.

====  ==================  ====================  ===========================
P     Cycles per search   Load, six references  Reference fields at 75% load
====  ==================  ====================  ===========================
8     256                 75.2%                 6
4     512                 150.4%                3
====  ==================  ====================  ===========================

P = 8 is the value built. The cell counts of the first synthesis are recorded in
the run table, and P is the legal value whose count comes nearest 50,000
instances.

3 Search pipeline
=================

Each engine reads one 32-pixel window row from its four banks and both engines
share one source row read each cycle. The order is vertical offset (8), then
horizontal group (2), then source row (16). Positions x to x + 7 need pixels x
to x + 22, which are words 0 to 2 or 1 to 3, so the engine only selects words.
Every 16 cycles each engine delivers eight SADs and the rate unit merges the
sixteen. The rates depend only on the position and the two predictors, so they
are computed serially during the 16 accumulation cycles.

The pipeline from the cycle of the last source-row read (t0) is given in the
following table.

=====  =================================================================
Cycle  Stage
=====  =================================================================
t0     Bank and source read, ``result_due``
t1     Macro outputs registered in each engine
t2     Word select and 128 absolute differences
t3     Row adder tree, first half
t4     Row adder tree, second half
t5     Accumulate, SAD final
t6     Cost = SAD + rate
t7     16-to-1 minimum, first half
t8     16-to-1 minimum, second half
t9     Running best, a one-cycle loop
t10    Result register, ``result_valid`` from t11
=====  =================================================================

The result latency is therefore 11 cycles from ``result_due``, one cycle inside
the limit of 12. Both the minimum and the running best use a strict less-than,
so the first position in search order wins a tie.

Two bank halves alternate. While one half is searched the sequencer builds the
next list, requests both windows and fills the other half. A fill is 92 beats,
so it fits in the 256 cycles of a search with about 150 cycles to spare for the
list build and the window supplier's latency.

4 Memories
==========

All 13 macros sit behind wrappers that hold their enables off in scan shift
and multiplex the BIST onto them. Both kit views are typical-only, so their
timing carries a 10% derate. Read data appears 218 ps after the clock, and
inputs need 50 ps of setup and hold. The memories are listed in the following
table.

==================  =====  ========================  ===========================================
Use                 Count  Kit cell                  Organisation
==================  =====  ========================  ===========================================
Window banks        8      ``fakeregfile_128x64``    Bank b holds pixels 8b to 8b + 7 of a window
                                                     row; two halves of 64 rows
Source banks        2      ``fakeregfile_128x64``    Left and right 8 pixels of a row; four
                                                     slots of 16 rows per channel
Collocated band     2      ``fakeram_256x64``        Rows y and y + 1 of one channel
Above row           1      ``fakeram_256x64``        Decided vectors of the row above, per channel
==================  =====  ========================  ===========================================

The kit's behavioural model of the register file has other ports than its LEF,
and its RAM model ORs each write into the old word. The project keeps its own
models of both, with the LEF's pins.

5 Clocking and test
===================

``core_clk`` enters at the south-west corner. A trunk carries it to the block
centre, where four group clock multiplexers select ``core_clk`` in function or
one shift clock in test. The trunk and the four subtrees must reach every flop
and macro clock pin within 350 ps of the pin with at most 80 ps of skew at the
slow corner. The farthest sinks are the north-east RAMs, about 300 um away, so
the whole core_clk tree is SLVT. The insertion budget at SS is given in the
following table.

==========================  ===========
Segment                     Budget (ps)
==========================  ===========
Trunk, pin to centre        70
Group multiplexer           30
Subtree to the region       80
Two distribution levels     60
Clock gate                  30
Leaf buffer                 30
Total                       300
==========================  ===========

``apb_clk`` is buffered at its pin on the south edge and drives the APB clock
multiplexer, whose tree clocks the APB registers. The two flops of the APB
reset synchronizer sit on a buffer chain of their own ahead of the multiplexer,
delayed to the mean arrival of the APB registers, because those registers
capture the synchronizer's release. Every register and macro clock pin must
see a clock edge of at most 60 ps at the typical corner.

``mvr_shift_clock_divider`` divides ``scan_clk`` (1.25 ns) by four into
``shift_clk0`` to ``shift_clk3`` with a four-flop ring, so each shift clock has a
5 ns period and their rising edges follow 1.25 ns apart. The ring is held while
``test_mode`` is 0, and ``test_phase`` toggles on every ``shift_clk0`` edge, so
a tester can find the phase.

The scan enable must change between the last shift edge and the capture edge of
each group, and those edges are staggered. ``test_se`` is therefore registered
once per group on the group's own shift clock, group 0 from the pin and each
next group from the previous one. Each group's enable then has a whole 5 ns
period to reach its flops, clock gates and memory enables. Each register output
is ANDed with ``test_mode``, so a register that powers up at 1 can never hold
scan enable in function.

In shift and capture each function port is timed on one shift clock with the
test budget of 2.5 ns, as given in the following table.

=================================================  ============
Ports                                              Shift clock
=================================================  ============
``source_``, ``window_``, ``fetch_``, ``result_``  shift_clk2
``band_``, ``decided_``, ``apb_p*``                shift_clk3
=================================================  ============

Every scan flop that a port reaches through combinational cells is placed in
the group of that port's shift clock, so no port path crosses between groups.
The scan-mode constraints, the chain stitching and the chain check read this
table from ``constraints/scan_port_groups.tcl``. The check traces every register
at each port, through any buffers added by repair, and fails on one clocked by
another group. The two reset synchronizers ahead of the ready outputs are
exempt, because their clocks (``core_clk`` and ``apb_clk``) are stopped in scan
modes.
The flops of one clock gate always share a group, and so do all APB flops, so
such a flop brings its whole cluster with it. After placement the remaining
scan flops are cut by location into four regions, each the size that its
group has left, and a free cluster cut by a region boundary joins the group of
most of its flops. Each group is then cut into four chains of the floor or
ceiling of N/16 flops, so chain lengths differ by at most one flop and each
group holds 25% of the flops.
ASAP7 scan flops have no asynchronous reset, so every scanned flop has a
synchronous reset. The reset synchronizers use ``DFFASRHQNx1``, stay out of the
chains and are bypassed while ``test_mode`` is 1.

The four timing modes are given in the following table.

=========  =========================  =======================================
Mode       Clocks                     Case analysis
=========  =========================  =======================================
func       core_clk, apb_clk          test_mode 0, test_se 0
mbist      core_clk, apb_clk          test_mode 0, test_se 0, BIST select 1
shift      scan_clk, shift_clk0 to 3  test_mode 1, group scan enables 1
capture    scan_clk, shift_clk0 to 3  test_mode 1, test_se free
=========  =========================  =======================================

In capture a path between groups has its capture edge 1.25, 2.5 or 3.75 ns after
launch. Each case is timed by the generated clocks and none is excepted.

6 Floorplan
===========

The outline is a 1.3:1 rectangle, long east-west, sized so that the cells of the
scan-inserted netlist and the macros fill 53% of the core. With ASAP7 areas
(about 6,800 um2 of cells and 4,900 um2 of macros at plan) the core comes to
about 170 x 130 um. At RTL freeze the scan netlist holds 7,611 um2 of cells and
the macros 4,916 um2, so the core is fixed at 175.50 x 135.00 um (23,692 um2)
inside a die of 179.82 x 139.32 um (25,053 um2), which is 500 rows of 0.27 um
and 3,250 sites of 0.054 um with a 2.16 um margin. The RTL was frozen at commit
dcfc3c6, and a later RTL change needs a reason from a report, a review or a
failing test. These numbers are written into the floorplan settings, so a
later netlist does not move the outline. The floorplan stage reports the
share that the scan netlist and macros fill inside it (52.8% on every run
since freeze), and the placed-floorplan check reports cells, taps and macros
over the core after detailed placement.

The engines and their banks hold two thirds of the cells, so they take the
western 60% of the width, and the smaller units take the east. The regions of
the floorplan are given in the following table.

================================  =====================================================
Region                            Contents
================================  =====================================================
West edge, centre                 Both source banks side by side, pins toward the core
North edge, west 60%              Engine 0's four banks in a row, pins toward channels
South edge, west 60%              Engine 1's four banks, mirrored
Between the bank rows, west 60%   Engine 0 logic (north), engine 1 logic (south)
Centre line, east of the engines  Rate unit
East edge, centre                 Result registers
North edge, east 40%              Band RAMs, above-row RAM, candidate builder, scaler
South, east 40%                   Sequencer, registers, BIST, shift clock divider
================================  =====================================================

The cells of each region must stay under 55% of its free area. Macros keep R0
or a mirror, with their M4 pins facing a channel, and are placed by script from
queries. Channels between macros carry soft placement blockages, and each macro
edge keeps a halo for hold buffers. Ports sit on the side of their interface:
west ``source_``, ``window_`` and ``fetch_``; north ``band_`` and ``decided_``;
east ``result_``; south ``apb_``, ``test_``, ``scan_clk`` and the resets, with
``core_clk`` at the south-west corner.

7 Power
=======

Signals use M1 to M7. M8 and M9 carry only VDD and VSS, from bumps at 50 um
pitch per rail over the block. The static drop limit is 3% of the supply at 1.25
times the power, and static drop is linear in current, so the drop at the
measured power is held to 2.4%. The bump footprints are the only sources. Each
128x64 macro counts 1.2 mW and each 256x64 macro 0.9 mW. The first workload is
the densest window of the sustained testbench run, and the second is a shift
pattern that toggles every scan flop.

That window runs from 1,024 to 4,096 ns of the sustained run
(``+test=workload`` at a 1 ns period). The window is 3,072 ns long, which is 12
searches of 256 cycles and so one region of six reference fields for each
channel. It therefore covers the whole pattern of both channels, and it is far
longer than the settling of the supply network. The whole run takes 13,260 ns,
and its reset, configuration and drain dilute the average. The profile was
generated by ``scripts/activity_profile.py``, which traces the run on the RTL
with Verilator and counts bit toggles of every net in 256 ns bins. Each toggle
at a macro input pin is added with the weight of its Liberty energy. The macro
clock pins carry most of the macro power, but they are never gated, so they
add the same to every bin. Of all windows of that length on the bin grid, the
chosen one has the most activity, and the densest window inside the steady
state alone (5,632 to 8,704 ns) comes within 0.1% of it. The profile is
summarized in the following table, as activity relative to the mean of the
whole run.

==================  ========================  ============
Time (ns)           Phase                     Activity
==================  ========================  ============
0 to 768            Reset and configuration   0.01 to 0.02
768 to 1,024        Start of traffic          0.74
1,024 to 1,280      First searches            1.12
1,280 to 12,800     Steady state              1.07 to 1.08
12,800 to 13,260    Drain                     0.54 to 1.01
1,024 to 4,096      Chosen window (mean)      1.078
==================  ========================  ============

The window raises the measured power only from 113.4 to 114.8 mW on R8's
layout, because the macro clock power does not change with activity. The worst
drops stay at 1.25% (VDD) and 1.94% (VSS), both at macro clock buffers, near
the south edge for VDD and the north edge for VSS.

The bumps sit on a 25 um lattice centred on the die, VDD where both indices
are even and VSS where both are odd. The die holds seven columns and five rows
of lattice points, so VDD has 12 bumps and VSS only 6, with no VSS bump row
within 45 um of the north and south edges. The grid is built for that rail.
Its layers are given in the following table.

=======  ========================================  =========  ==========
Layer    Shape                                     Width      Pitch
=======  ========================================  =========  ==========
M1, M2   Followpins on every row                   0.018 um   0.54 um
M5       Straps                                    0.12 um    5.4 um
M5       Straps over each SRAM                     0.12 um    2.16 um
M6       Straps                                    0.288 um   5.4 um
M7       Straps                                    0.544 um   5.4 um
M8       Mesh of both rails                        1.8 um     6 um
M9       Four straps under each bump column        1.8 um     4.5 um apart
M9       One strap in each channel between them    1.8 um     50 um
=======  ========================================  =========  ==========

The deck allows at most 2 um of M8 or M9, so a bump feeds the four straps
under its 16 um footprint. M8 carries no bump, so it is a uniform mesh that
joins every M9 strap to M7 across the north and south bands, which have no
VSS bump. The SRAM supply pins are M4 bars, and the finer M5 pitch over a
macro gives each bar four straps of either rail.

8 Timing
========

Setup and hold are closed in every mode at SS (0.63 V, 100 C) with 5% OCV, and
hold also at FF. Clock uncertainty is 30 ps for setup and 8 ps for hold. SLVT
is at most 25% of the cells and is kept for the clock tree and the worst data
paths. Hold buffers stay under 8% of the cell area.

Every data port is registered at the boundary. Inputs go straight into flops
and their registered ready is backed by a two-entry buffer. Outputs leave
flops, and the incoming ready drives the output register's hold multiplexer
directly. The port budgets are given in the following table.

=========  =============================  =====================  =====================
Side       Interface                      Input (ns of 1.0)      Output (ns of 1.0)
=========  =============================  =====================  =====================
West       ``source_``, ``window_``       0.55                   0.50
West       ``fetch_``                     0.55                   0.50
North      ``band_``                      0.50                   0.50
North      ``decided_``                   0.45                   0.45
East       ``result_``                    0.40                   0.40
South      ``apb_p*`` (apb_clk)           4.0                    4.0
South      ``test_`` (shift clock)        2.5                    2.5
=========  =============================  =====================  =====================

The only exceptions are the crossings between ``apb_clk`` and ``core_clk``,
bounded by one core_clk period, and the static test controls, each with its
reason in the constraints. In the scan modes the path from the phase register
to ``test_phase`` has four ``scan_clk`` periods for setup, with hold moved back
with it, because the register changes only at the ``scan_clk`` edge that raises
``shift_clk0``. That claim, and that ``shift_clk0`` rises at every fourth
``scan_clk`` edge once ``test_mode`` is held, are proved by k-induction on the
divider built from the kit's cells (``make prove-test-phase``, in CI), with
``scan_clk`` and ``test_mode`` free at every step and ``test_mode`` held still
at ``scan_clk`` edges. A cover point shows ``test_phase`` rising and falling,
and a phase register that toggles one edge early fails the proof.

Every pin on a clock path is held to a transition of at most 80 ps, at every
corner and in every mode (``set_max_transition -clock_path`` on all clocks).
The limit carries the kit's 60 ps bar for register clock pins at TT over to SS.
In the kit's SLVT Liberty, BUFx12f_ASAP7_75t_SL, the cell of the trunk and of
most of the tree, has a rising output transition of 47.9 ps at SS against 34.3
ps at TT for a 40 ps input edge and a 46 fF load, a ratio of 1.40 (the falling
edge gives 1.29). The 60 ps bar therefore reads as 84 ps at SS, and the limit
is set a little under it. At FF the same point reads 0.80 of TT, so a cell's
own edge binds at SS. An edge shaped by a long wire reads much the same at
every corner (on R7 the worst clock pin read 97.5 ps at SS, 91.5 ps at TT and
91.2 ps at FF), so the check covers all three. A tighter limit would need more
buffer stages, and the tree has no room for them. On run R7 it read 317.6 ps of
insertion and 68.3 ps of skew at SS, against the caps of 350 ps and 80 ps,
while one BUFx12f stage costs about 36 ps at SS at the same point. The tree is
built to 68 ps (15% under the limit) with placement parasitics, by sizing
drivers and splitting long or heavily loaded feeds, because routing adds slew.
The timer applies no clock-path limit to a propagated clock, so the tree stage
and the check measure the slew themselves. The check reads every clock pin on
the final extraction at SS, TT and FF in each mode. TT reads the slow corner's
SPEF, since the kit has one set of extraction rules. On R9 the 15% proved too
little on two feeds: an SRAM clock buffer fed over 83 um read 86.3 ps at SS,
and leaf inputs under a gated BUFx16f root with 16 loads read 81.9 ps at FF,
where the tree stage had estimated both under 68 ps. The tree stage therefore
feeds every SRAM clock buffer from within the 40 um reach of the clock gates,
with BUFx12f repeaters spaced along a longer feed, and holds a net that carries
30 fF or more of input pins to 64 ps (80% of the limit), since the routed wire
acts on the whole pin load. On R10's final extraction the worst clock pin
reads 60.8 ps at SS, 57.7 ps at TT and 59.7 ps at FF.

Repair margins are set by how far each estimate lies from the extraction of
the routed layout. The margins and the differences that set them are given
in the following table (differences measured on run R4).

===========================  ==============================  ===============  ==========
Repair                       Parasitics                      Difference (R4)  Margin
===========================  ==============================  ===============  ==========
Hold after the clock tree    Placement estimate, FF          12.9 ps or more  10 ps
Hold before routing          Global route, FF, every mode    7.7 ps           15 ps
Slew before routing          Global route, SS                7%               10%
Hold in the ECO              Extraction, FF, every mode      none             5 ps
===========================  ==============================  ===============  ==========

Hold at FF is repaired in a session with the fast corner alone, first in the
implementation SDC and then in each mode's SDC, because with both corners
loaded a divided shift clock takes the slow latency up to its divider. Slew is
repaired at SS after the first global route and again after the hold repair,
since hold buffers change the loads and input slews of the nets they join. A
hold miss left on the routed layout is met first by swapping LVT and SLVT
cells on the path to RVT, which moves no wire. Cells on a setup path with less
than 30 ps of slack at SS are not swapped.

A miss that the swaps leave is met by hold buffers, inserted in the
implementation SDC. Only the new cells are placed, into free sites, while
every other cell stays locked. The nets whose pins changed lose their wires,
and so do the nets of old wires at the pins: a via onto a neighbour's pin
within 0.1 um of a new cell, or an M2 wire over a pin of a new cell. These
nets are routed in a session of their own, in which every other wired net is
held as a special net with its shapes, so the router keeps those wires as they
are and checks the new ones against them. A marker left after nine router
passes has its nets opened, held or not, for another round.

Every back-end session reads the kit's sequential views without the clock
gates' enable condition, as sign-off does. As shipped, a gate whose SE is held
at 1 passes no rising edge in the timer, so in shift the registers behind a
gate would be left untimed and their hold unrepaired.

9 Verification
==============

The self-checking testbench in ``tb/`` is written from the interface
specification and checks every fetch, result and register read against the
reference model ``mvr_model_pkg``. Its runs are listed under ``bench`` in
``design.json``. Sign-off runs them on the RTL and on the synthesized and final
netlists, and it also plants mutants in the RTL and runs the testbench against
each one.

The ``mbist`` run starts the BIST against a beat timed to each core_clk edge
from the first to the sixth after ``apb_pready`` rises for the START write. A
source beat at edges 1 to 3, a decided entry and a band entry at edge 3 must
be taken, refused and kept, and a source beat at edges 4 to 6 must never be
taken while the BIST starts. Every data-port ready must be low from edge 4,
until a core reset after a start or until edge 7 after a refusal.

9.1 Surviving mutants
---------------------

Two mutants of the sign-off draw survive the testbench, because no port of the
RTL can show them. They are given in the following table.

======  ===========================================  =======================================================
Mutant  Change                                       Reason
======  ===========================================  =======================================================
13      ``shift_clk1`` inverted at its clock buffer  Inverted, shift_clk1 rises with shift_clk3. In
                                                     function the group multiplexers select core_clk and
                                                     the scan enables are held off, so only test mode is
                                                     affected. The RTL has no scan chains, and group 1
                                                     holds only engine 1 and its window banks. Their data
                                                     and controls come from group 2, and group 2 takes
                                                     the sums one period after its own edge in both cases,
                                                     so a search in capture returns the same results. The
                                                     later scan enable of groups 2 and 3 only moves the
                                                     release of their memory enables, which no port shows.
                                                     In the stitched netlist the fault is seen at
                                                     ``test_so``. ``make check-scan-shift-fault`` inverts
                                                     the buffer there and requires the shift simulation
                                                     to fail. Group 1 then registers ``test_se`` after
                                                     group 2's edge, so groups 2 and 3 get scan enable
                                                     one period later than the interface specifies. In
                                                     the four of the eight loads where group 0 registers
                                                     ``test_se`` only at the edge that the load counts
                                                     from, their first shift edge captures instead, and
                                                     the first bit loaded into chains 8 to 15 is lost.
                                                     Group 1 itself still loads correctly, because its
                                                     test pins are held for four edges and it now shifts
                                                     two edges after its own.
16      Reset of ``data_out`` in the APB-to-core     The register clears one core_clk edge late. The core
        synchronizer removed                         reset synchronizer holds the internal reset for at
                                                     least two edges, and every register that reads
                                                     ``data_out`` is cleared at both, or for the active
                                                     banks is gated by a field start that the reset has
                                                     already cleared. The late value therefore never
                                                     reaches a register or a port.
======  ===========================================  =======================================================
