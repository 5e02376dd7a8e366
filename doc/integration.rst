.. ============================================================================
.. integration.rst -- Cleome-MVR notes for chip integration
.. ============================================================================

=====================================
Cleome-MVR integration notes
=====================================

1 Block
=======

``cleome_mvr`` is the motion vector refiner of two field-coded encoder
channels, delivered as one flat hard block in ASAP7 with 13 kit SRAM macros
inside. The die is 179.82 x 139.32 um (core 175.50 x 135.00 um), and the LEF
origin is its lower-left corner. Signals use M1 to M7, and M8 and M9 carry
only VDD and VSS. The abstract obstructs M1 to M9 over the whole block, so no
top-level wire may cross it.

Release 1.0 of the block is commit 779281c, signed off on run R8 (one
uninterrupted ``make record`` in a clean clone beside the locked limits,
SIGNOFF PASS). Every figure below names the run that produced it. Most come
from R7 (commit 5a83daa, the previous signed-off build), and they have not yet
been measured again on R8. R8's tree carries the slew pass, so its insertion
and skew are 316.4 ps and 72.5 ps at SS and 213.3 ps and 51.7 ps at FF, and
its worst setup and hold are +16.3 ps at SS and +6.2 ps at FF (Cleome-MVR
README, Targets and results). The behaviour at the ports
and registers is specified in the Cleome-MVR interface specification, and the
plan in the Cleome-MVR block specification. This note restates only what the
chip team needs to place and close the block.

2 Hand-off set
==============

``make handoff RUN=Rn`` gathers the set into ``build/handoff`` after ``make
signoff``. It rebuilds nothing, fails by name on any missing input, and
refuses a database or GDS other than the one that sign-off judged. It also
runs ``make integration-figures``, which measures the pin tables, the
reference register arrivals, the interface slacks and the ``apb_clk`` and
``scan_clk`` arrivals on the build and writes them, each headed by the run and
commit, into ``build/handoff/integration``. The files are listed in the
following table.

================================  =============================================
File                              Contents
================================  =============================================
``cleome_mvr.gds``                Layout with the kit cells merged. The SRAM
                                  cells are empty, since the kit has no layout
                                  for them
``cleome_mvr.lef``                Abstract with pins and obstructions
``cleome_mvr_slow.lib``           Late timing model, func mode, SS (0.63 V,
                                  100 C), for maximum delays (section 5)
``cleome_mvr_slow_early.lib``     Early timing model, func mode, SS, for
                                  minimum delays
``cleome_mvr_fast.lib``           Late timing model, func mode, FF
``cleome_mvr_fast_early.lib``     Early timing model, func mode, FF
``cleome_mvr.v``                  Final netlist with the scan chains stitched
``cleome_mvr_slow.spef``          Parasitics for the SS corner
``cleome_mvr_fast.spef``          Parasitics for the FF corner
``cleome_mvr_MODE.sdc``           Constraints of func, mbist, shift and capture
``cleome_mvr_scan.txt``           Chain and shift-group definition (section 7)
``ir/``                           IR maps of both workloads and ``ir_maps.txt``
``mbist/``                        Memory BIST runs on the final netlist
``timing/``                       Models against the block, at SS and at FF
``MANIFEST``                      SHA-256 and size of each file, the run name,
                                  the commit and whether its tree was clean
================================  =============================================

The mode SDC files were written on the block's own netlist, and their port
delays refer to a register clock pin inside it (section 5). They serve an
analysis of the block's netlist with its SPEF, not a top level that uses the
Liberty models. Both SPEF files of R7 are identical, because the extraction
uses the kit's one set of layer resistances and capacitances at every corner.

The memory BIST log comes from sign-off's gate-level simulation of the final
netlist, which runs every testbench run from four start states. In R7 each
of the four ``mbist`` runs ends with ``BENCH PASS``.

3 Pins
======

Every signal pin is a rectangle at the die edge. West and east pins are on M4
(0.084 x 0.024 um), north and south pins on M5 (0.024 x 0.084 um), and
``core_clk`` is an M5 pin of 0.024 x 0.240 um. Positions are pin centres
along the edge, from the LEF of R7. The west pins are given in the following
table.

==========================  =====  ====  =====  ===================
Port                        Dir    Bits  Layer  y (um)
==========================  =====  ====  =====  ===================
``fetch_x``                 out    16    M4     27.468 to 35.340
``fetch_y``                 out    16    M4     29.772 to 37.164
``fetch_valid``             out    1     M4     37.260
``fetch_engine``            out    1     M4     37.644
``fetch_ready``             in     1     M4     38.124
``fetch_reference``         out    3     M4     42.828 to 46.380
``source_data``             in     128   M4     42.924 to 91.788
``source_channel``          in     1     M4     86.508
``source_field_start``      in     1     M4     87.468
``source_ready``            out    1     M4     87.564
``source_valid``            in     1     M4     87.660
``source_x``                in     7     M4     87.756 to 88.332
``source_y``                in     6     M4     88.428 to 90.060
``window_valid``            in     1     M4     88.716
``window_ready``            out    1     M4     88.908
``fetch_tag``               out    4     M4     89.580 to 91.020
``window_tag``              in     4     M4     89.772 to 92.364
``window_data``             in     128   M4     90.156 to 131.532
``fetch_channel``           out    1     M4     91.884
==========================  =====  ====  =====  ===================

The north pins are given in the following table.

==========================  =====  ====  =====  ===================
Port                        Dir    Bits  Layer  x (um)
==========================  =====  ====  =====  ===================
``band_channel``            in     1     M5     107.916
``band_data``               in     64    M5     108.012 to 178.956
``band_valid``              in     1     M5     108.588
``band_x``                  in     7     M5     126.060 to 129.900
``decided_ready``           out    1     M5     127.212
``band_ready``              out    2     M5     127.596 to 127.884
``decided_valid``           in     1     M5     127.980
``band_row``                in     6     M5     130.956 to 134.796
``decided_data``            in     64    M5     151.596 to 178.572
``decided_channel``         in     1     M5     152.652
==========================  =====  ====  =====  ===================

The east pins are given in the following table.

==========================  =====  ====  =====  ===================
Port                        Dir    Bits  Layer  y (um)
==========================  =====  ====  =====  ===================
``result_mv_x``             out    16    M4     10.380 to 20.940
``result_mv_y``             out    16    M4     10.476 to 19.308
``result_x``                out    7     M4     37.068 to 76.428
``result_cost``             out    20    M4     42.444 to 53.772
``result_sad``              out    16    M4     51.660 to 54.732
``result_index``            out    1     M4     53.580
``result_reference``        out    3     M4     66.540 to 68.748
``result_ready``            in     1     M4     71.436
``result_valid``            out    1     M4     72.204
``result_last``             out    1     M4     72.396
``result_channel``          out    1     M4     72.972
``result_due``              out    1     M4     74.220
``result_y``                out    6     M4     74.316 to 76.332
==========================  =====  ====  =====  ===================

The south pins are given in the following table.

==========================  =====  ====  =====  ===================
Port                        Dir    Bits  Layer  x (um)
==========================  =====  ====  =====  ===================
``apb_paddr``               in     12    M5     0.780 to 149.196
``apb_pwdata``              in     32    M5     0.972 to 161.772
``test_si``                 in     16    M5     2.412 to 3.948
``core_clk``                in     1     M5     3.180
``scan_clk``                in     1     M5     113.388
``test_se``                 in     1     M5     113.484
``core_rst_n``              in     1     M5     115.212
``test_mode``               in     1     M5     115.788
``apb_clk``                 in     1     M5     116.460
``test_phase``              out    1     M5     116.748
``apb_rst_n``               in     1     M5     117.708
``apb_penable``             in     1     M5     138.348
``apb_psel``                in     1     M5     138.540
``apb_pready``              out    1     M5     139.020
``apb_pslverr``             out    1     M5     140.748
``apb_pwrite``              in     1     M5     140.940
``apb_prdata``              out    32    M5     143.436 to 177.708
``test_so``                 out    16    M5     149.004 to 177.516
==========================  =====  ====  =====  ===================

The pin order inside each range is the placer's, so the LEF is the reference
for each bit.

4 Clocks
========

``core_clk`` enters at the south-west corner (x = 3.180 um) and must come from
the encoder's clock generator beside that corner. Inside, an SLVT trunk carries
it to four group clock multiplexers at the block centre. The tree measured on
the final extraction of R7 by ``scripts/check_clock_tree.tcl`` over 8,959
register and macro clock pins is given in the following table.

=======  ==============  ==============  =========  =========
Corner   Earliest (ps)   Latest (ps)     Skew (ps)  Limit
=======  ==============  ==============  =========  =========
SS       249.3           317.6           68.3       350 / 80
FF       165.1           214.4           49.4       350 / 80
=======  ==============  ==============  =========  =========

The latest sink at both corners is ``active_collocated_poc[30]_reg``. A
top-level clock tree must balance the block's ``core_clk`` pin against its
own registers with this insertion in mind, because the timing models carry
it as a clock tree path.

``apb_clk`` (10 ns, asynchronous to ``core_clk``) enters on the south edge.
Sign-off reports a clock arrival of 167.6 ps at SS and 105.7 ps at FF for it
in R7. Only the crossings between ``apb_clk`` and ``core_clk``
are excepted, each bounded by one ``core_clk`` period.

``scan_clk`` (1.25 ns) is used only in test and must be stopped in function
and BIST. The block divides it into ``shift_clk0`` to ``shift_clk3``, for which
sign-off reports clock arrivals of 352.6 to 389.8 ps at SS and 219.0 to 243.1
ps at FF in R7.

5 Interface timing
==================

Every data port is registered at the boundary. The budgets of the
specification count from the clock edge at the block's port registers. In the
constraints that edge is the arrival at one reference register
(``u_sad_engine_e0.source_pixel[75]_reg`` for ``core_clk`` and
``u_apb_registers.shadow_collocated_poc[21]_reg`` for ``apb_clk``), which in
R7 arrives at the times given in the following table.

=========  ==================  ==================
Clock      SS late / early     FF late / early
=========  ==================  ==================
core_clk   260.9 / 224.9 ps    178.0 / 155.1 ps
apb_clk    179.7 / 153.1 ps    111.0 / 98.5 ps
=========  ==================  ==================

The worst slack that the block leaves on each interface, with its budget
counted from that edge, a BUFx2 driver on every input, 4 fF on every output,
5% OCV and the func-mode uncertainty, is given in the following table (R7,
final extraction, ps).

=========  ===  ===========  ========  =======  ========  =======
Interface  Dir  Budget (ns)  SS setup  SS hold  FF setup  FF hold
=========  ===  ===========  ========  =======  ========  =======
source     in   0.55         19.6      52.9     192.0     16.7
source     out  0.50         101.9     250.9    240.7     120.1
window     in   0.55         108.3     77.2     271.2     17.8
window     out  0.50         70.7      177.3    223.9     88.2
fetch      in   0.55         64.6      114.4    213.9     52.6
fetch      out  0.50         212.5     93.2     336.8     37.9
band       in   0.50         22.4      33.6     243.2     13.2
band       out  0.50         129.9     140.1    271.9     61.4
decided    in   0.45         163.0     68.9     335.2     15.7
decided    out  0.45         106.7     177.7    282.0     80.2
result     in   0.40         294.8     57.1     415.5     26.1
result     out  0.40         367.9     93.3     478.9     38.9
apb        in   4.0          5108.6    32.8     5538.3    12.0
apb        out  4.0          5702.2    104.6    5845.9    38.4
=========  ===  ===========  ========  =======  ========  =======

The minimum delays of the budgets are 0, so a hold slack h allows the top a
minimum delay down to -h on that interface. The tightest are the band and
APB inputs at FF (13.2 and 12.0 ps).

The block is delivered with two Liberty models for each corner, both of the
func mode, given in the following table.

=========  ==============================  ======================================
Model      Files                           Arcs
=========  ==============================  ======================================
Late       ``cleome_mvr_slow.lib``,        Setup and hold checks of the block,
           ``cleome_mvr_fast.lib``         clock-to-output of its longest paths
Early      ``cleome_mvr_slow_early.lib``,  The same checks, clock-to-output of
           ``cleome_mvr_fast_early.lib``   its shortest paths
=========  ==============================  ======================================

A top level must read both models of a corner, the late one for maximum
delays and the early one for minimum delays. In OpenSTA this is done as
follows (with ``-corner`` where the top defines corners)::

    read_liberty -max cleome_mvr_slow.lib
    read_liberty -min cleome_mvr_slow_early.lib

The late model read alone hides hold at the outputs. Both models carry the
same clock tree paths on ``core_clk`` and ``apb_clk``, so setup and hold see
one clock inside the block. The block's 5% OCV, with 10% on the SRAM delays,
is folded into every check and clock-to-output, and the models carry no OCV
of their own beyond it. A derate that the top sets must therefore leave the
``cleome_mvr`` instance out, or the block's variation is counted twice.

The views stage builds the models in two sessions for each corner. The first
writes a raw model with OpenSTA's ``write_timing_model`` from the func SDC,
with propagated clocks, no port driving cell and no source latency. That
command sets the SDC's derates aside while it times the block, and for every
output it keeps only the longest path from the clock. The same session then
times the block's own ports at zero port delay with the derates in place and
4 fF on every output, each edge of every port for setup and hold, once with
ideal input edges and once with sign-off's ``BUFx2_ASAP7_75t_R`` driving
every input, clock pins included. The second session (``flow/views_bound.tcl``)
times the raw model as one cell of a top level at the same points. Each check
and each clock-to-output table is then moved by the larger of its two
differences, so every arc equals the block at one of the two points and is
pessimistic at the other. An output table moves as a whole, so its slope
with load stays that of the port's own driver in the raw model.

``make compare-views`` (also run by ``make handoff``) reads both models of a
corner as a top level would, with the func SDC's clocks. It times them at the
budgets above with ideal input edges, and at zero port delay with the BUFx2
driver on every input, and compares each port with the block's own timing on
the final extraction. It fails if either model shows more than 1 ps of setup
or hold slack at any port that the block does not have. The largest
differences on R7's layout (run M1), as the model's slack less the block's,
are given in the following table (ps) for the model that R7 handed off and
for the models of the present views stage.

===================  ======================  =====================  ======================  =======================
Arc                  SS, R7 model            SS, present            FF, R7 model            FF, present
===================  ======================  =====================  ======================  =======================
Setup, ideal edges   +40.7 (apb_paddr[4])    -17.5 (band_data[36])  +20.9 (apb_paddr[4])    -4.5 (decided_data[12])
Hold, ideal edges    +235.5 (decided_ready)  -8.1 (band_data[46])   +147.2 (decided_ready)  -6.4 (band_data[46])
Setup, BUFx2 driver  +43.5 (apb_paddr[3])    +0.0 (apb_prdata[8])   +21.6 (apb_paddr[4])    +0.0 (apb_prdata[17])
Hold, BUFx2 driver   +233.0 (decided_ready)  0.0 (band_x[6])        +146.4 (decided_ready)  0.0 (window_data[79])
Ports over 1 ps      589 setup, 589 hold     0                      589 setup, 589 hold     0
===================  ======================  =====================  ======================  =======================

In the table, setup covers input setup and maximum clock-to-output, and hold
covers input hold and minimum clock-to-output. With ideal edges the
difference of largest size is given, and with the driver the largest one.
Each present model equals the block at one of the two points and is
pessimistic at the other. With ideal edges the models are pessimistic by up
to 17.5 ps on input setup and 8.1 ps on input hold at SS, and by 6.2 ps on
maximum clock-to-output, because a real clock edge delays the block's own
tree. The comparison thus checks the shifts and the ``-min`` and ``-max``
reading, not the rest of the tables, and loads other than 4 fF and edges
slower than the driver's have not been compared (section 10).

6 Power
=======

VDD and VSS enter only from bumps over the block, each rail on a 50 um
lattice. The bumps sit on a 25 um lattice centred on the die, VDD where both
indices are even and VSS where both are odd. The bump centres are given in
the following table.

=====  =====  ======================================  ====================
Rail   Bumps  x (um)                                  y (um)
=====  =====  ======================================  ====================
VDD    12     14.91, 64.91, 114.91, 164.91            19.66, 69.66, 119.66
VSS    6      39.91, 89.91, 139.91                    44.66, 94.66
=====  =====  ======================================  ====================

Each bump feeds the four M9 straps under its 16 um footprint at 36 points
(432 for VDD, 216 for VSS). These points are the only sources of the drop
analysis, so the chip's bumps must sit on them.

The function workload is the sustained testbench run (``+test=workload``).
Sign-off's power check in R7 takes it over the whole 13,260 ns run at TT and
gives 113.37 mW, of which 78.66 mW is the 13 macros. The shift workload is one
5 ns shift period in which every scan flop toggles once, 40.96 mW at TT. The
static drop of each rail at 1.25 times each workload's power, against the
specification's 3%, is given in the following table (R7).

=========  ==========  =======================  =======================
Workload   Power       VDD drop                 VSS drop
=========  ==========  =======================  =======================
function   141.71 mW   10.93 mV, 1.56%          16.96 mV, 2.42%
shift      51.20 mW    2.02 mV, 0.29%           4.42 mV, 0.63%
=========  ==========  =======================  =======================

Sign-off solves the function workload at its measured power (VDD 1.25%, VSS
1.94%), and static drop is linear in current, so those drops and their map
are scaled by 1.25. The shift check solves at 1.25 times its power directly.
The drops assume ideal supplies at the bumps. A chip-level drop from the
supply to the bumps adds to the block's, so under a 3% limit for the whole
path the chip must hold its own drop at the VSS bumps under 0.58% in the
function workload.

7 Test
======

The block holds 16 scan chains of 580 or 581 flops (9,287 scan flops, R7).
Chain k runs from ``test_si[k]`` to ``test_so[k]`` and shifts on
``shift_clk`` k div 4, so each shift clock drives four chains. Shift needs
``test_mode`` at 1 and ``test_se`` at 1, with ``scan_clk`` running at
1.25 ns. The four shift clocks have a 5 ns period with rising edges 1.25 ns
apart, in order from ``shift_clk0``, which spreads the shift current of the
tester supply. ``test_phase`` toggles at every edge that raises
``shift_clk0``, so a tester can find the phase.

``test_se`` is registered once per group on its own shift clock, group 0 from
the pin and each next group from the one before. A change of ``test_se`` at
least 2.5 ns before a rising edge of ``shift_clk0`` reaches every group by the
next edge of its own clock after that edge (Cleome-MVR interface
specification, section 8).

ASAP7's scan flop (SDFHx1) has only an inverting output, so the data inverts
at every stage of a chain. The definition file gives the polarity of each
flop and of each scan output. It is written by
``scripts/write_scan_definition.tcl``, which traces every chain on the final
layout from its scan input port to its scan output port and fails if the
order differs from the one that the stitching stage recorded. Its sections
are given in the following table.

============  ================================================================
Section       Contents
============  ================================================================
group         Group number, shift clock, scan enable register and chains
port_group    Shift clock on which the scan modes time each function port
chain         scan_in, scan_out, shift_clock, length and scan_out_polarity,
              then one row per flop from scan_in (position, polarity, instance)
============  ================================================================

Polarity + means that the flop holds the bit as it was applied at scan_in,
and - its inverse. In R7 the nine chains of 580 flops show polarity + at their
scan output and the seven chains of 581 flops polarity -.

In shift and capture the west and east function ports are timed on
``shift_clk2`` and the north and APB ports on ``shift_clk3``, with 2.5 ns of
the 5 ns period on either side of the boundary. In capture a path between
groups has its capture edge 1.25, 2.5 or 3.75 ns after launch, and each of
these cases is timed by the generated clocks without exception. R7 leaves
259.3 ps of setup slack in capture at SS, and 21.5 ps of hold at SS and 5.3 ps
at FF.

8 Operation
===========

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. ``core_rst_n`` must be held for at least 16 ``core_clk``
cycles and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles (Cleome-MVR
interface specification, section 7). No port accepts a transfer while the
logic behind it is in reset. After a core reset the first region of each
channel must open a field at region (0, 0).

Each channel's register bank must be written and committed once after
power-up before its first field, since neither reset defines it. Writing 1 to
COMMIT hands the shadow bank to the core, which copies it at that channel's
next field start, and COMMIT reads 1 until the copy is acknowledged. A shadow
write while COMMIT reads 1 is refused with PSLVERR (interface specification,
section 5).

The window supplier must return the windows in the order of their requests
and give every beat the ``fetch_tag`` of the request that it answers on
``window_tag``. A beat whose tag is not the current one is accepted and
discarded. The tag changes at every core reset, so beats of requests made
before a reset are dropped (interface specification, sections 3.2 and 4.7).

The memory BIST is started by writing 1 to BIST_CONTROL START while STATUS
IDLE reads 1. The block then drops every data-port ready from the third
``core_clk`` edge after ``apb_pready`` rises and judges its idle state two
edges later. A beat taken before the readies fell makes it refuse the start
with BIST_REFUSED and keep the beat, and the readies rise again after the
sixth edge, so a neighbour may keep offering beats while START is written.
During the BIST every data-port ready is low. It runs March C-
over all 13 memories in about 2,600 ``core_clk`` cycles and then sets
BIST_DONE, with BIST_FAIL on any mismatch. The BIST leaves every word at zero,
so a core reset is required before traffic resumes (interface specification,
section 6).

9 Estimates
===========

Both SRAM views of the kit are typical-only, and the same view serves SS and
FF. The following figures therefore rest on them and are estimates: the slack
of every path that starts or ends at a macro (the block's worst setup path of
R7, +15.1 ps at SS, is a bank-to-SAD path) with a 10% derate on the macro's
own delays, the clock insertion and skew at the macro clock pins, and the
power of the function workload (78.66 mW of macros from their Liberty and the
specification's per-macro figures), with the drops drawn from it. The shift
workload charges each macro its full-use figure, which is pessimistic. The
interface figures of section 5 involve no macro, since every port is
registered in a flop.

10 Open items
=============

The open items of R7 are given in the following table with their figures.

====================================  =========================================================
Item                                  Figure
====================================  =========================================================
Timing models between their points    Checked against the block only at 4 fF per output, with
                                      ideal input edges and with the BUFx2 driver (section 5).
                                      Other loads and slower edges are not checked
ECO buffer repair                     Has not finished a route on this block. Trial E1 on R6
                                      stopped on DRT-1231 after 82 minutes. R7 needed no repair
Clock cell inputs inside the tree     Up to 91.5 ps of slew at TT (60 of 2,337 inputs over
                                      50 ps). Sink pins stay at 35.9 ps or less
Function workload window              The whole 13,260 ns run. No shorter, denser window has
                                      been measured
Shift workload macro power            Full-use figure for every macro, pessimistic
Chain check exemption                 The second stages of the two reset synchronizers at the
                                      ready outputs, whose clocks are stopped in scan modes
test_phase proof                      Assumes that test_mode does not change at a scan_clk edge
Typical-only SRAM views               Section 9
====================================  =========================================================
