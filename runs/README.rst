.. ============================================================================
.. README.rst -- Cleome-MVR run table and records
.. ============================================================================

==========================
Cleome-MVR runs
==========================

1 Run table
===========

Each run that decided something is listed in the following table. Timing is
setup at SS (0.63 V, 100 C) in the func mode with 5% OCV and 30 ps uncertainty,
from placement parasitics and ideal clocks unless the row says otherwise. Area
is the core area. A dash means the stage did not produce the figure.

===  =======  ===============================  =========  ====  ==========  =========  ======  ================================
Run  Commit   Stage reached                    WNS (ps)   TNS   Hold        Overflow   DRC     Area and cells
===  =======  ===============================  =========  ====  ==========  =========  ======  ================================
S1   423e478  Synthesis, P = 8                 --         --    --          --         --      45,489 cells, 11,749 um2
S2   252cf44  Synthesis, P = 4 (trial copy)    --         --    --          --         --      32,613 cells, 9,697 um2
P1   a0b286f  Detailed placement               +20.7      0     --          0 (trial)  --      23,692 um2 core, 47,209 cells
P2   91480d2  Placement, all-clock SDC         +12.0      0     --          --         --      as P1
SC1  c3fe3aa  Scan chains, placement           -2.8       --    --          --         --      16 chains of 580 and 581
F1   132b445  Whole sign-off, placed           --         --    --          --         --      13 checks pass, 16 fail
C1   a5678ce  Clock tree, repair SS and FF     +2.2       0     +8.4        --         --      54,641 cells, 8,613 um2
R1   f4afcf1  Detailed route, stopped          -32.5      -680  +11.8       0          10,078  54,641 cells, 414 mm wire
SC2  3c23461  Scan groups by port, placement   -2.0       -2    --          --         --      16 chains of 580 and 581
C2   176c592  Clock tree, repair SS and FF     +0.3       0     +8.9        --         --      52,116 cells, 8,423 um2
G1   dfded80  Grid trial on the C2 tree        --         --    --          --         --      VSS shift drop 3.73% to 1.43%
R2   14ed59b  Detailed route, stopped in fill  +0.1 (GR)  0     +22.2       0          0       328 mm wire, 499,038 vias
R3   d309d7b  Route, final, whole sign-off     +17.4      0     met         0          0       52,149 cells, 328 mm wire
G2   c203bae  Grid trials on the R3 layout     --         --    --          --         --      VSS function drop 4.09% to 1.92%
C3   07f9710  Clock tree, repair SS and FF     +2.4       0     +10.0       --         --      51,027 cells, 8,341 um2
R4   ca6419d  Route; sign-off before the ECO   +9.9       0     -2.9 FF     0          0       51,260 cells, 327 mm wire
H1   a8c87dc  Hold at GR on the R4 tree        +0.2 (GR)  0     +15.0 (GR)  --         --      52,693 cells, 1,424 hold buffers
R5   8eb78cf  Route sessions, stopped          +0.3 (GR)  0     +15.0 (GR)  0          --      52,698 cells, slew 327 ps at GR
R6   fdc36f2  Release build, whole sign-off    +14.0      0     +6.1 FF     0          0       52,703 cells, 330 mm wire
V1   9b3500f  Ungated views on R6's databases  --         --    +6.1 FF     --         --      shift GR hold: 11 buffers, not 3
R7   5a83daa  Release build in one make run    +15.1      0     +5.3 FF     0          0       52,706 cells, 330 mm wire
===  =======  ===============================  =========  ====  ==========  =========  ======  ================================

2 Records
=========

2.1 S1 and S2: sizing
---------------------

The first synthesis of the full RTL at P = 8 gave 45,489 cells with 13 macros
and 9,300 flops (report ``synth_summary``). A copy of the RTL with
``POSITIONS_PER_CYCLE`` set to 4 gave 32,613 cells. P = 8 lies 4,511 cells from
the planned 50,000 and P = 4 lies 17,387 cells away, so P stays at 8. The SLVT
share after synthesis was 6.7%.

2.2 P1: placement at 1.0 GHz
----------------------------

The floorplan sized the core from the scan netlist (7,611 um2 of cells with
each flop at the area of SDFHx1) and the macros (4,916 um2) at 52.9%, which
gave a core of 175.50 x 135.00 um. Timing-driven global placement at a bin
density of 0.60, repair and detailed placement met the func mode with ideal
clocks. The worst paths are all in the SAD engines::

    u_sad_engine_e0.partial[169]_reg/D   909.05  888.33   20.72 (MET)
    u_sad_engine_e0.row_sum[22]_reg/D    909.15  884.21   24.94 (MET)
    sad[223]_reg/D                       929.60  903.62   25.98 (MET)

The first is six XOR levels of carry-save compression and an 18-level carry
chain, so 20 ps is a thin margin before clock skew and extracted parasitics.
A trial global route showed no overflow on any layer (M2 31%, M3 29%, M4 17%).
The placed-design check passed on regions (west north 39.4%, west south 40.5%,
east north 36.6%, east south 49.7%, limit 55%), pin sides, macro orientation
and scan flops.

2.3 P2: implementation SDC with every clock
-------------------------------------------

With every clock at once the placed design read WNS -1522 ps. The misses were
function ports timed in the scan modes against one shift clock, whose flops the
location-cut chains had spread over four groups with capture edges 1.25 ns
apart. Repair upsized cells for paths that cannot close that way. The
implementation SDC now keeps only the function budgets on function ports, and
reads WNS 0 (worst +12.0 ps in core_clk, +313 ps in the shift clocks). The
scan-mode budgets of function ports stay in the shift and capture sign-off
modes and are an open item.

2.4 SC1: scan chains by location
--------------------------------

After global placement the 9,287 scan flops were cut by location into four
compact regions, each one shift group, and each region into four chains.
Chains 0 to 6 hold 581 flops and chains 7 to 15 hold 580, so each shift clock
drives between 24.98% and 25.02% of the scan flops. Every flop's clock pin was
moved to its group's clock; 14 of the 75 clock gates had flops in several
groups and were copied, one copy per group. The regions are numbered so that
each keeps most flops of its RTL group (6,331 of 9,287). The chain check and a
Verilator shift simulation of the stitched netlist passed (75,464 bits
compared from every divider state, with scan_clk running and stopped while
test_mode is low). Detailed placement on the stitched database read func WNS
-2.8 ps at SS with ideal clocks (worst ``sad[239]_reg``), within 5% of the
period.

2.5 F1: first whole sign-off run
--------------------------------

The whole sign-off run judged the placed database of SC1, so every layout
check that needs routing failed or could not run. Of the rest, these passed:
lock, design, bench (17 items), coverage, mutants (28 of 30 and 19 of 20),
gatesim (24 items), size (45,257 cells), equiv, structure, crossings, grid,
macros, placement and goals. The RTL comparison first failed on 108 registers::

    fail registers: 108 of 9370 registers' next states differ from the RTL
    note: 8 registers of the RTL have no partner: u_distance_scaler.factor_sum[1], ...

All of them were fed by low bits of four sums that synthesis removes because
they are always zero. Listing those sums under ``[[retimed]]`` made the check
pass (7 of 7 items, 434 of 29,908 compare points on random cycles). The scan
outputs' crossing from a chain's last APB flop in func mode was listed as
read only in the scan modes. The other failures are in the pending list.

2.6 C1: clock tree
------------------

The clock tree was built on the placed database of the RTL before its last
change (the shift-ring preset of commit dcfc3c6, four flops of the test
divider), since that change landed while the tree was being developed. After
the tree, repair in one session at SS read setup WNS +2.2 ps and hold +8.4 ps,
and a second session at FF repaired hold to +9.4 ps. That left 5,175 hold
buffers (4.38% of cell area, limit 8%) and 6.7% SLVT cells. Slow setup was not
timed again after the FF session. Insertion
delay at SS is 241 to 350 ps, so the latest sink is 0.4 ps inside the 350 ps
limit, and the skew of 108.4 ps misses the 80 ps limit::

    Corner      Sinks     Min (ps)    Mean (ps)     Max (ps)  Skew (ps)
    slow         8959        241.2        279.3        349.6      108.4

The placed design after the tree and repair is in ``clock_tree.png``. A first
hold repair at both corners inserted 5,440 buffers and stopped at the
tool's buffer limit (RSZ-0060) on test-mode ports.

2.7 R1: routing stopped
-----------------------

Global routing on M1 to M7 of the C1 database finished in about a minute with
no overflow on any layer (M2 37.6%, M3 34.1%, M4 22.2% of their resources) and
414 mm of wire. Timing from the global route's estimated parasitics read setup
WNS -32.5 ps (TNS -680 ps) and hold +11.8 ps at SS, so repair after routing
would have been needed. The kit has no antenna rules, and the antenna check
found nothing.

The first pass of detailed routing took 25 minutes and ended with 10,078
violations, mostly shorts, end-of-line keep-outs and rechecks on M2. The second
pass ran at about 19 minutes a pass, so the route could not converge within the
session and was stopped after 36 minutes. No routed database, GDS or hand-off
view exists yet. The next run should ease M2 by a layer adjustment in global
routing, judged at global route, before starting detailed routing with two
hours free. The skew of C1 (108.4 ps) also needs the SRAM clock buffers driven
from close by before routing is worth its time.

2.8 SC2: port registers in their port's shift group
---------------------------------------------------

In shift and capture every function port is timed on one shift clock
(``shift_clk2`` for the west and east ports, ``shift_clk3`` for the north and
APB ports), but the location cut of SC1 spread the registers behind each port
over all four groups. The timer pairs each launch edge with the next capture
edge, so a port path whose capture came 1.25 ns after its launch had 1.25 ns
for a 2.5 ns budget, and one whose capture came 2.5 ns after had none left.
The APB flops, for example, had joined group 2 while ``apb_p*`` is timed on
``shift_clk3``. On the placed database
of the present RTL, with the SC1 chains and ideal clocks, capture read::

    u_source_intake.buffer_count[1]_reg/D (SDFHx1_ASAP7_75t_R) 3679.25 5331.82 -1652.57 (VIOLATED)
    apb_prdata[27] (output)              1220.00 2713.49 -1493.49 (VIOLATED)
    fetch_x[1] (output)                   -30.00 1407.74 -1437.74 (VIOLATED)

The chain script now traces each function port through combinational cells to
its registers and holds those flops in the group of the port's shift clock,
each with the whole cluster of its clock gate. All APB flops form one such
cluster. The ports reach 692 flops for group 2 and 719 for group 3, including
the 353 APB flops, and no flop is reached from ports of both clocks. The rest are
cut by location as before, into regions of what each group has left. A free
clock-gate cluster that a region boundary cuts joins the group of most of its
flops, in exchange for the nearest lone flops, so no clock gate is copied any
more. After the change the worst paths in both modes are core paths::

    sad[239]_reg/D (SDFHx1_ASAP7_75t_R)  2429.49 2181.48  248.02 (MET)
    u_source_intake.slots_used[2]_reg/D (SDFHx1_ASAP7_75t_R) 3679.31 3367.68  311.63 (MET)

Both chain sets were stitched on the same global placement and then placed, so
the comparison in the following table is direct. Timing is at SS with ideal
clocks and placement parasitics.

==================================  ==============  ==============
Figure                              SC1 chains      SC2 chains
==================================  ==============  ==============
Shift, worst setup slack            -1652.6 ps      +248.0 ps
Shift, failing setup endpoints      17              0
Shift, TNS                          -12,744 ps      0
Capture, worst setup slack          -1652.6 ps      +248.0 ps
Capture, failing setup endpoints    405             0
Capture, TNS                        -107,883 ps     0
Worst hold slack, shift             +22.8 ps        +22.8 ps
Worst hold slack, capture           +22.8 ps        +15.7 ps
Func WNS after placement            -2.8 ps         -2.0 ps
Chain lengths                       580 and 581     580 and 581
Largest shift clock share           25.02%          25.02%
Clock gate copies                   14              0
Flops kept in their RTL group       6,331           7,450
Chain wire between flops            12.7 mm         15.6 mm
==================================  ==============  ==============

The chain check, its two planted faults and the shift simulation of the
stitched netlist passed (75,464 bits compared, 0 errors), and the early
sign-off run on the global placement is unchanged, since the chains come after
it. Chain wire grew by 22%, because the port registers lie on the west, east,
north and south edges and their groups reach out to them. The capture hold
slack fell to +15.7 ps at ``window_data`` inputs, which are now captured on
their own port's clock. Neither mode has been timed after the clock tree or
with extracted parasitics, and no check of the project's own yet holds port
registers to their group.

2.9 C2: clock tree on the SC2 chains
------------------------------------

The tree of C1 left the SRAM clock pins 35 to 55 ps after the latest register.
Each macro buffer had been fed from the net above the leaf nearest the macro,
but a macro can lie far from the registers of its clock group, and the feed of
the two source banks came from a buffer about 150 um away::

    clock_macro_buffer_4 at 12.042,84.51 A=304.8 net=clknet_3_2_0_u_group_clock_mux2.clock_out_regs
       net clknet_3_2_0_... driver clkbuf_3_2_0_... at 120.258,40.5 loads 21 arr 261.7 ... 273.3 303.8 304.8

The feed is now the buffered net of the group tree whose arrival plus 0.25 ps
per um of wire to the macro comes nearest the ungated registers' mean less
45 ps for the macro buffer's own stage, both figures read from that first
tree. Each macro buffer is then raised up its tree like a clock gate. A second
cause of skew was a few hundred registers that the tree builder hangs on
buffers near a group root, up to 50 ps ahead of the mean, so every leaf net
whose registers are more than 30 ps early gets a buffer ahead of them (60, 19
and 7 nets in three rounds). The figures at the end of the tree stage, before
repair, are given in the following table.

==========================  ============  ==================  ===============
Figure at SS                C1 tree       SRAM feed by time   and early leaves
==========================  ============  ==================  ===============
Earliest sink               241.2 ps      247.2 ps            266.4 ps
Latest sink                 349.6 ps      327.6 ps            327.6 ps
SRAM clock pins             333 to 350    278 to 304          278 to 304
Skew                        108.4 ps      80.4 ps             61.2 ps
==========================  ============  ==================  ===============

After repair at SS and then at FF the tree read 263.1 to 327.5 ps at SS (skew
64.5 ps) and 172.9 to 228.9 ps at FF (56.0 ps), setup WNS +0.3 ps at SS and hold
+8.9 ps at FF. Hold buffers fell to 2,930 (2.54% of cell area, against 4.38%
in C1), since the macros no longer sit late on the tree. All figures are from
placement parasitics with the clock wire at M5's resistance.

2.10 G1: power grid for the VSS bumps
-------------------------------------

The shift workload check of the project, run on the C2 tree, read a VSS drop
of 3.73% at 1.25 times the shift power against the 3% limit, and VDD 1.86%.
The lattice gives VSS 6 bumps against 12 for VDD, and the worst VSS point lay
at the north edge, 45 um from the nearest VSS bump row, where the current runs
along single 1.6 um M9 straps. A copy of the grid script rebuilt only the grid
of the C2 tree database, and the same check was run on each variant. In the
following table power is 51.3 mW (1.25 times the shift pattern, macros at their
full-use figures) and the parasitics are estimated from placement.

=======================================  ==========  ==========
Grid                                     VDD drop    VSS drop
=======================================  ==========  ==========
One 1.6 um strap a row and column        1.86%       3.73%
Bundles of three 1.8 um straps           0.86%       1.90%
Bundles, and M7 at 5.4 um pitch          0.69%       1.43%
=======================================  ==========  ==========

The third grid is the flow's grid from commit dfded80 on. Its
M7 straps take 20% of M7, where signals used 1.3% at global route. The function
workload, whose power is higher, is judged by sign-off's own IR check. The
deck's limit of 2 um on M8 and M9 sets the bundle, and pdngen placed no strap
at a 3 um step, so the straps stand 6 um apart.

2.11 R2: first complete detailed route
--------------------------------------

The release build of commit 14ed59b (a clean clone, ``make route`` on eight
threads and detailed routing on twelve) reproduced the C2 tree exactly
(placement WNS -1.98 ps, SRAM clock pins 278.2 to 303.5 ps). Global routing had
no overflow, and its parasitics read setup WNS -47.7 ps (TNS -914 ps) at SS.
The repair on those parasitics, new in this run, brought setup to +0.1 ps with
hold +22.2 ps at SS. Detailed routing then converged in five passes and 64
minutes::

    [INFO DRT-0199]   Number of violations = 10784.
    [INFO DRT-0199]   Number of violations = 983.
    [INFO DRT-0199]   Number of violations = 439.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The stage then stopped in fill::

    [ERROR DPL-0050] No fillers found for SLVTN.

since only the RVT fillers were listed, and the stage had written nothing after
global routing, so the route was lost. Fill now lists the fillers and decaps of
all three flavours (tried on the global-route database, 76,386 fillers placed),
and the detailed route is written before fill. The peak memory of the router
was 23.4 GB.

2.12 R3: routed layout and the whole sign-off run
-------------------------------------------------

The release clone was brought to commit 85e2e9e and ``make route`` rebuilt the
clock tree (its stamp had changed with the shared back-end script, and the
tree came out the same) and the route. Detailed routing on 14 threads
converged in five passes and 61 minutes, with 0 router markers, 328 mm of wire
and 499,076 vias::

    [INFO DRT-0199]   Number of violations = 10624.
    [INFO DRT-0199]   Number of violations = 1085.
    [INFO DRT-0199]   Number of violations = 445.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.

``make signoff`` of commit d309d7b then ran the ECO stage. On the flow's own
extraction setup read +17.4 ps at SS, so no setup repair was made, and hold
read -2.6 ps at FF (TNS -6.7 ps, 57 endpoints, all scan inputs such as
``u_rate_unit.lambda[10]_reg/SI`` in the implementation SDC, which leaves
``test_mode`` free). The repair inserted 53 hold buffers and routed 106 nets
again, but that incremental route read 458 and then 413 markers after its
first two passes and had not converged about 40 minutes in, so it was left
running at the lowest priority and the session went on without it.

The final stage, the GDS and the whole sign-off run were therefore made on
the routed database before the ECO (the folder ``build/noeco`` of the release
clone, with the same scripts), and the project's checks were run on it. The
sign-off timing met setup and hold in all four modes at SS and FF, so the hold
misses of the ECO stage are not misses in any sign-off mode. Its worst setup
slack over every mode and corner was 8.3 ps and its worst hold slack 0.5 ps,
with 88,696 endpoints timed. The project's checks read::

    core_clk at slow, parasitics extracted (build/noeco/6_final_slow.spef)
      insertion         300.0 ps  limit 350.0
      skew               55.0 ps  limit 80.0
    core_clk at fast, parasitics extracted (build/noeco/6_final_fast.spef)
      insertion         207.9 ps  limit 350.0
      skew               46.7 ps  limit 80.0
    SLVT cells                   3456    6.7% (limit 25%)
    Hold buffers                 2930   2.54% of cell area (limit 8%)
    VDD drop 4.83 mV, 0.69% of 0.70 V (limit 3.00%), 300 source points
    VSS drop 10.00 mV, 1.43% of 0.70 V (limit 3.00%), 144 source points

The planted faults failed as they must (clock check at a 5 ps skew limit, shift
IR with one strap a rail at 17.24% and 12.46%). Sign-off's own IR check of the
function workload failed on VSS::

    fail drop/VSS: 4.092 % (at most 2.4), 28.6 mV at clock_macro_buffer_6 (48.006, 135.54)

The worst point lies at the north edge. The VSS M9 straps end at the last VSS
M8 row (y = 101.6 um), since pdngen trims a strap to its last via, and no VSS
bump row lies north of y = 95 um, so the current of the north band runs 35 um
through M7 and below. The fix is to extend the straps of both rails to the
core edge (``add_pdn_stripe -extend_to_core_ring`` or ``-extend_to_boundary``)
and to rebuild from the grid, which needs another route. Extending the M8 and M9 straps of both rails to the die edge was tried on a
copy of the R3 database and left the shift drop at 1.43%, because an M9 strap
beyond the last VSS M8 row has nothing to feed. The north band needs VSS M8
straps along the edge, or another bump assignment.

Sign-off's ``electrical`` check failed one item, ``apb_clk``, whose port meets
logic with no buffer between, and ``clocks`` failed on the same port, which
drives two registers with no tree, and on the clock slew at TT (73.8 ps against
60 ps at ``u_window_bank_e0_b0.write_address[2]_reg/CLK``, 6 of 9,291 clock
pins over). The port needs a buffer placed at it and a tree ahead of the
clock tree stage. The verdict was SIGNOFF FAIL with 14 checks passed. Ten more
(routing, power, drc, lvs, corners, parasitics, slack, sdc, constrained and
exceptions) passed every item of their own and failed only because the
pending list still held their rows from F1, which are now removed. Open were
ir, clocks, electrical and record. The main figures are given in the following
table.

==========================  ====================
Figure                      R3
==========================  ====================
Power, function workload    113.26 mW
Worst setup slack           +8.3 ps
Worst hold slack            +0.5 ps
Wire length                 328,410 um
Cell area                   8,426.2 um2
Cells at synthesis          45,257
==========================  ====================

The routed layout of R3 is in ``final.png``. The IR maps in ``ir/`` are drawn
from the voltage files of R3, sign-off's for the function workload and
``scripts/ir_shift.tcl``'s for the shift workload.

2.13 G2: grid for the north and south bands
---------------------------------------------

The grid was rebuilt on a copy of R3's routed layout (``pdngen -ripup``, then
the variant), and sign-off's own IR check (``signoff run --only ir`` with the
variant's feed points) judged the function workload on it. The variant with the
R3 grid reproduced R3's figures exactly, so the trials compare like with like.
The results are given in the following table.

=======================================================  =========  =========
Grid variant                                             VDD drop   VSS drop
=======================================================  =========  =========
R3 grid, three M8 straps under each bump row              2.04%      4.09%
M8 mesh of both rails, 1.8 um straps at 6 um              1.59%      2.38%
As above, four M9 straps under each bump column           1.55%      2.24%
As above, one M9 strap in each channel                    1.54%      2.19%
As above, M5 at 2.16 um over the SRAMs                    1.28%      1.92%
=======================================================  =========  =========

With the mesh, M8 joins every M9 strap to M7 in the bands without a VSS bump,
so the current there no longer runs 40 um through M7 alone. After the first
three steps the worst point was ``u_window_bank_e0_b2.u_macro``, 4 mV below the
cells around it, because only one or two M5 straps of a rail crossed the
8.4 um macro. The last variant is the grid of ``flow/pdn.tcl`` from c203bae,
and its worst VSS point lies at the north edge again::

    clock_macro_buffer_6,VSS,M1,48.0060,135.5400,0.013427

A second channel strap was dropped by pdngen without a message, as every strap
set closer than about 2.4 um to another is. The trials moved no cell and no
signal wire, and the M5 straps over the SRAMs overlap R3's signal wires there,
so the grid is judged again on the layout that is routed with it.

2.14 C3: APB clock port and long clock wires
--------------------------------------------

Sign-off of R3 failed two clock items. The apb_clk port drove the two APB
reset synchronizer flops and the APB clock multiplexer directly, and six
register clock pins exceeded the 60 ps clock slew limit at TT::

    apb_clk: drives 2 registers with no tree between
    73.766 ps (at most 60), u_window_bank_e0_b0.write_address[2]_reg/CLK; 6 of 9291 pins over

The port now gets a BUFx4 at its pin, and the synchronizer a buffer of its
own. The synchronizer is then delayed to the mean arrival of the APB
registers behind the multiplexer (196 ps at SS), since its release is
captured there. Its release paths now hold by 49 ps at FF, against 18 ps
(at apb_pready) on R3's tree, both on placement parasitics.

The slow edges had two causes. Gated branches with few registers far from
the rest of their gate's registers were left on a leaf buffer up to 95 um
away (four write_address registers of ``u_window_bank_e0_b0`` at about
(100, 76) um on a buffer at (47.8, 117.7) um). The script's own steps raised
clock gates and fed SRAM buffers from upper nets whose drivers lay up to
150 um away, which gave 130 ps at a gate input. Gates and SRAM buffers are
now fed from the best-timed net of their group tree within 40 um (gates) or
100 um (SRAM buffers), buffers left with only dummy loads are removed, and
registers more than 50 um from their driver get repeaters before the gates
are fed. The new ``scripts/report_clock_slew.tcl`` reads the slew at TT in
the func mode at every register and macro clock pin. On R3's own extraction
of the route it gave 73.8 ps at the same pin as sign-off.

The results at the end of the clock tree stage are given in the following
table. Slew is from placement parasitics, and the other figures are from
``check_clock_tree.tcl`` and the repair reports.

=====================================  ============  ============
Figure                                 R3            C3
=====================================  ============  ============
Register and macro clock slew, TT      76.6 ps       37.2 ps
Pins over 50 ps                        7             0
Worst clock gate or buffer input, TT   132.5 ps      116.6 ps
Insertion delay, SS                    326.3 ps      332.4 ps
Skew, SS                               64.5 ps       70.6 ps
Skew, FF                               56.0 ps       53.4 ps
Setup WNS, SS                          +0.3 ps       +2.4 ps
Hold WNS, FF                           +8.9 ps       +10.0 ps
Hold buffers                           2,930         1,862
Hold buffer share of cell area         2.54%         1.63%
=====================================  ============  ============

The latest sinks are now the repeated write_address registers (332.4 ps at
SS), which cost 6 ps of skew. SRAM buffer inputs fed from 80 to 100 um away
still read 73 to 117 ps at TT, and six clock gates on one leaf net of the
``u_above_ram.clk`` tree 78 to 86 ps. Sign-off does not judge these inputs,
and each of the cells restores the edge for its own sinks. The tree has not been routed or
extracted, so the sign-off figures of this change are still to be measured.

2.15 R4: release build with the G2 grid and the C3 tree
--------------------------------------------------------

R4 ran ``make signoff THREADS=8`` in a clean clone at ca6419d. Synthesis,
the grid, placement, chains and the tree took 24 minutes, and routing 70
minutes. Global route had no overflow, its repair took setup from -27.2 ps
to -0.1 ps, and detailed routing ended at 0 markers after five passes with
327,418 um of wire and 493,143 vias (peak 24.8 GB at 14 threads).

The ECO stage judged every mode on the flow's own extraction. At SS every
mode met setup (func +9.9 ps) and hold, so nothing was repaired. At FF
hold missed in capture (-2.9 ps), func and mbist (-2.2 ps), all on input
ports behind hold buffers::

    capture  fast        684.1        0.0       -2.9       -8.9
    func     fast        189.3        0.0       -2.2       -5.1

The stage repaired capture alone with 74 buffers, and its route rounds
stopped after the router's first pass, which left 991 markers after 23
minutes. The next round opened 6,308 nets and would have walked the whole
die again, and each of the other two modes would have needed a route of its
own, so the stage was stopped. At 4a44171 the ECO repairs once in the
implementation SDC, which shows the same misses (decided_entry[91] at
-2.0 ps), and lets each route round run the router's own passes. The same
clone ran ``make signoff`` again at that commit, which redid only the ECO
stage, since the stamps of every earlier stage were unchanged. Its repair
added 69 hold buffers. The first route round ran 50 minutes and reached 409
markers in the router's third pass, where it stopped on DRT-1231 at two
register D pins that the repair had not touched::

    [ERROR DRT-1231] Pin u_distance_scaler.tx_magnitude\[8\]_reg/D does not have access point
    ECO route round 1 stopped after 3038 s: DRT-1231
    ECO route round 2 opens 73 nets

The second round, with the nets of those pins opened, reached 824 markers in
its third pass and stopped on DRT-1231 at another untouched pin, so the stage
failed and ``make signoff`` ended there after 116 minutes::

    [ERROR DRT-1231] Pin u_sad_engine_e0.difference\[959\]_reg/SE does not have access point
    ECO route round 2 stopped after 3209 s: DRT-1231
    make: *** [flow/backend.mk:51: build/flow/5_3_eco.odb] Error 1

The stage's last message then read "left 0 markers", because the router had
written no marker report; it now names the router's own error.

Meanwhile the final stage, GDS and the whole sign-off ran by hand on the
routed database before the FF repair (``build/noeco``), with the scripts of
ca6419d. 23 checks passed, among them ir, clocks, drc, lvs, routing, power,
gatesim, equiv and coverage. The grid, the APB clock port and the clock edge
of C3 met their items::

    drop/VDD 1.25 %, drop/VSS 1.94 % (at most 2.4)
    clock_slew_ps = 27.99, tree/func and tree/mbist passed
    drc_violations = 0 on 51 windows, lvs 7 of 7

Five checks failed. Slack missed hold at FF in every mode, as the ECO stage
had found, and the output hold of ``apb_pslverr`` by 1.8 ps in shift and
capture. Electrical found one scan input over the slew limit at SS::

    hold/capture/FF: -0.002904 ns (at least 0), decided_data[41] to u_vector_store.decided_entry[91]_reg/D
    output_hold/shift/FF: -0.001821 ns (at least 0), apb_pslverr_reg/QN to apb_pslverr
    slew/func/SS: 1 pins over; worst active_reference_poc[134]_reg/SI 0.333 ns (at most 0.32)

Crossings and constrained failed on chain ends that the new placement moved
onto APB flops. Chain 12 ends on ``apb_prdata[3]_reg`` into ``test_so[12]``,
which fa3e119 lists as a scan output crossing again. Chain 13 starts on
``apb_prdata[2]_reg`` behind ``test_si[13]``, whose false path in func and
mbist left that crossing without a bound. ``scan_idle.tcl`` now bounds the
scan inputs by one core_clk period with a hold false path. Sign-off's
``constrained``, ``exceptions`` and ``sdc`` checks, run alone with that SDC
on the same layout, passed 33 of 33, 3 of 3 and 40 of 40 items, and its
``crossings`` check with fa3e119's entry passed 11 of 11. Record failed,
since this run was not recorded. The main figures are given in the
following table.

==========================  ====================  ====================
Figure                      R3                    R4
==========================  ====================  ====================
Power, function workload    113.26 mW             113.34 mW
IR drop, VDD and VSS        2.04%, 4.09%          1.25%, 1.94%
Worst clock slew, TT        73.8 ps               28.0 ps
Worst setup slack           +8.3 ps               +9.9 ps
Worst hold slack            +0.5 ps               -2.9 ps
Wire length                 328,410 um            327,418 um
Cell area                   8,426.2 um2           8,358.4 um2
Placed cells                52,149                51,260
==========================  ====================  ====================

A trial on the same database swapped L and SL cells on the worst hold paths
of capture to their R twins, which changes no wire. Seventeen swaps took
capture at FF from -2.9 ps to -0.3 ps, and the path left at
``decided_entry[91]`` held only R cells. Swaps ahead of any buffer would keep
most of an ECO off the router.

The project's clock check on R4's extraction read an insertion of 318.6 ps
and a skew of 67.0 ps at SS (limits 350 and 80). The routed layout of R4 is
in ``final.png``.

2.16 H1: hold before routing and threshold swaps, on R4's databases
-------------------------------------------------------------------

R4 showed two estimates that read better than the extraction of the routed
layout. At FF, global-route parasitics gave ``decided_entry[91]`` +5.5 ps of
hold in the implementation SDC, where sign-off read -2.2 ps in func. At SS
they gave the SI pin of ``active_reference_poc[134]_reg`` a slew of
311.4 ps, where sign-off read 333 ps against 320 ps. The tree's hold repair
at 10 ps on placement parasitics had left that endpoint at -2.9 ps.

The route stage (a8c87dc) therefore runs in sessions. A slow session routes
globally and repairs slew 10% under its limit and then setup. Five fast
sessions repair hold at a 15 ps margin on global-route parasitics, in the
implementation SDC and then in the SDC of func, mbist, shift and capture. A
last slow session routes globally again, repairs any setup that the hold
buffers cost and starts detailed routing. These sessions ran on R4's tree
database (``5_1_cts.odb``) up to the start of detailed routing, which was
stopped to leave the cores to R5. The hold sessions found and repaired the
following endpoints.

=================  ===============  ===========  ==================  =======
SDC                Hold before      Endpoints    Buffers inserted    Time
=================  ===============  ===========  ==================  =======
Implementation     +0.3 ps          1,513        1,318               566 s
func               +8.0 ps          81           78                  102 s
mbist              +13.8 ps         13           12                  83 s
shift              -0.2 ps          2            3                   90 s
capture            +11.4 ps         18           13                  134 s
=================  ===============  ===========  ==================  =======

Each session ended at +15.0 ps. The hold buffers came to 2.99% of the cell
area (52,693 cells). The global session repaired five slew misses with ten
buffers and took setup from -27.2 ps to -0.1 ps. The last session's fresh
global route read -8.1 ps of setup, and its repair took that to +0.2 ps
with one buffer and eleven resized cells.

The ECO's threshold swaps ran on R4's routed database with a hold floor of
-1 ps, so that the stage stopped short of a buffer repair. Sixty-two cells
went from LVT or SLVT to RVT, none of them on a setup path under 30 ps at SS,
and no wire moved::

    Mode     Corner   Setup before    Hold before    Setup after     Hold after
    func     fast            189.3           -2.2          189.3            0.4
    mbist    fast            189.3           -2.2          189.3            0.4
    capture  fast            684.1           -2.9          684.1           -0.3
    func     slow   setup 9.9 ps, hold 24.7 ps after the fast repair

Capture kept -0.3 ps at ``decided_entry[91]``, whose path then held only
RVT cells. The swapped database was not signed off. The shift session of the
stage read +1.0 ps where sign-off read -2.9 ps. Sign-off reads the kit's
sequential views with the enable conditions of the clock gates removed,
while the flow reads them as shipped, so in shift, where every gate's SE is
held at 1, the flow leaves the registers behind clock gates untimed. The
capture SDC times the same D paths and showed the same miss.

2.17 R5 and R6: release builds with hold met before routing
-----------------------------------------------------------

R5 ran ``make signoff THREADS=8`` in a clean clone at 8eb78cf, with the
route sessions of H1 and the port-group chain check. The five hold sessions
repaired hold in every SDC to +15 ps, much as in H1 (1,428 buffers). The
last session's global route then found eleven pins over the slew limit, all
on one test_mode branch of 19 loads (``place5362``, the group clock
multiplexers' selects and the divider's set and reset)::

    _73760_/B2                            320.00  326.62   -6.62 (VIOLATED)
    u_group_clock_mux2.u_cell/B2          320.00  323.79   -3.79 (VIOLATED)

The hold buffers had changed the loads and input slews of that net after
the global session's slew repair. R5 was stopped early in detailed routing,
and fdc36f2 runs ``repair_design`` with the same 10% margin in the last
session. On R5's hold database that repair mended two nets with four
buffers and left no pin over the limit.

R6 ran ``make signoff THREADS=8`` in a clean clone at fdc36f2. Synthesis to
the tree took 23 minutes, the global and hold sessions 19 minutes, and the
last session with detailed routing 69 minutes. Detailed routing ended at 0
markers after five passes, with 329,717 um of wire and 499,295 vias (peak
24.8 GB at 14 threads). The ECO stage found every mode met at both corners
and repaired nothing::

    func     fast            192.2            6.1          192.2            6.1
    capture  fast            692.5            6.1          692.5            6.1
    Floors: setup 0.0 ps, hold 0.0 ps. ... Repairs: none

The make run then stopped at the views on a recipe error. The ``$(foreach)``
over the four mode SDCs put four run_stage calls on one shell line::

    /bin/sh: 1: Syntax error: word unexpected
    make: *** [flow/backend.mk:89: build/flow/views/stamp] Error 2

That rule had never run under make, since R3 and R4 built their views by
hand. 5bf867b writes the four calls out, and ``make signoff`` in the same
clone redid only the views, since every stage's stamp was unchanged, and
went on to sign-off and the project's checks.

That sign-off run passed 25 checks and met every item of slack and
electrical. It failed slack, electrical and record only on the rows that
the pending list still held for them::

    FAIL  slack        78 of 79 items passed, 767 s
            fail pending/*: nothing fails under the pending row cleome_mvr:slack: remove the row
    hold/func/FF: 0.006073 ns (at least 0), u_vector_store.band_buffer[0].entry[31]_reg/QN to u_band_ram_c0.u_macro/wd_in[31]
    slew/func/SS: 0 pins over; worst _58231_/Y 0.2875 ns (at most 0.32)

With those rows removed (383c4b8), the whole sign-off ran again on R6's
build, from a clone of that commit, with ``--record``. It passed every
check that had anything to judge::

    SIGNOFF PASS cleome_mvr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clone has no copy of the locked limits
beside it. Run alone from the repository, ``signoff run --only lock``
passed 2 of 2 items. Record was not applicable because no figures were on
record, and this run wrote its 18 figures to ``signoff.csv``.

The main figures are given in the following table.

==========================  ====================  ====================
Figure                      R4                    R6
==========================  ====================  ====================
Worst setup slack, SS       +9.9 ps               +14.0 ps
Worst hold slack, FF        -2.9 ps               +6.1 ps
Worst data slew, SS         333 ps                287.5 ps
Worst clock slew, TT        28.0 ps               27.5 ps
IR drop, VDD and VSS        1.25%, 1.94%          1.25%, 1.94%
Power, function workload    113.34 mW             113.37 mW
Wire length                 327,418 um            329,717 um
Cell area                   8,358.4 um2           8,464.8 um2
Placed cells                51,260                52,703
Hold buffer area            1.79%                 2.99%
==========================  ====================  ====================

The project's own checks all passed on R6 and each planted fault failed as
it must. ``check-clock`` read 318.0 ps of insertion and 68.2 ps of skew at
SS, and 214.8 ps and 49.7 ps at FF. ``check-cells`` read 6.7% SLVT and hold
buffers at 3.00% of the cell area. The shift workload's IR drop at 1.25
times its power was 0.29% (VDD) and 0.63% (VSS). The report excerpts of R6
are in ``r6/``. The routed layout of R6 is in ``final.png`` and its IR maps
are in ``ir/``.

2.18 V1: clock gates without their enable condition, on R6's databases
----------------------------------------------------------------------

f0e0c78 merges the run-time copies of the kit's sequential views without
the clock gates' ``when`` condition into every back-end session, as sign-off
reads them. Before the merge, two sessions of that flow (branch icg-views,
9b3500f) ran side by side at 4 threads each on copies of R6's databases.

The shift hold session at global route, on R6's database after the mbist
session, found 9 endpoints where R6's own session had found 2, and repaired
them with 11 buffers in place of 3. R6's session::

    fast            694.7          0.0         -0.2         -0.2
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.

The V1 session::

    fast            694.7          0.0         -5.2         -5.2
    [INFO RSZ-0046] Found 9 endpoints with hold violations.
        final |       0 |      11 |            0 |    +0.0% |  15.006 |   0.000 | u_band_ram_c1.u_macro/wd_in[35]
    [INFO RSZ-0032] Inserted 11 hold buffers.

The ECO stage's shift judge at FF, on R6's extracted layout, read +6.1 ps of
hold, which is what sign-off read for R6 in shift (``hold/shift/FF: 0.006073
ns``, at ``u_band_ram_c0.u_macro/wd_in[31]``), where R6's flow had read
+7.0 ps::

    shift    fast        692.5        0.0        7.0        0.0     (R6)
    shift    fast        692.5        0.0        6.1        0.0     (V1)

Neither session's database was routed or signed off. R7 carried the change
through routing and sign-off.

2.19 R7: one uninterrupted release build
----------------------------------------

A first release build at f0e0c78 was stopped by hand 9 minutes in, during
global placement, because a trial of the views stage on R6's final layout
showed the port driving cell in the fast timing model. With the driving cell
set and a zero drive resistance on top, that model had 2.4 ps more
clock-to-output and 2.2 ps more clock-tree path than a model written from an
SDC without the driving cell::

    <           values("214.93459,216.92918,220.46550,227.25362,240.56912,267.11499,320.18103");
    >           values("212.51059,214.50519,218.04150,224.82964,238.14511,264.69098,317.75702");

5a83daa writes the timing views without it. R7 then ran ``make
signoff THREADS=8`` once, in a fresh clean clone at 5a83daa, and nothing was
changed or started again while it ran. It ended with ``make rc 0`` after 158.5
minutes (``real 158m29.563s``). The stage times are in ``r7/run_times.txt``:

============================================  ===========
Stages                                        Minutes
============================================  ===========
Synthesis to the clock tree and its repair    22.6
Global route and the five hold sessions       17.2
Last route session with detailed routing      58.2
ECO stage, extraction and judges              7.2
Final layout, GDS and views                   8.4
Sign-off run                                  29.4
The project's own checks                      15.7
============================================  ===========

Up to the shift hold session, every stage repeated R6's figures, since the
thread counts were pinned. The shift hold session then found the 9 endpoints
of V1 and inserted 11 buffers, and the capture session after it needed 3
where R6's had needed 8. Detailed routing ended at 0 markers after six
passes (10,316, 1,029, 517, 4, 1 and 0), with 329,627 um of wire and 498,813
vias, at a peak of 24.7 GB on 14 threads. The ECO stage found every mode met
at both corners and repaired nothing::

    func     fast            192.0            5.3          192.0            5.3
    shift    fast            697.4            5.3          697.4            5.3
    capture  fast            697.4            5.3          697.4            5.3
    Floors: setup 0.0 ps, hold 0.0 ps. Repair margins: setup 5.0 ps, hold 5.0 ps. Repairs: none

The sign-off run passed every check that had anything to judge::

    PASS  slack        78 of 78 items passed, 481 s
    PASS  clocks       50 of 50 items passed, 1759 s
    SIGNOFF PASS cleome_mvr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clone has no copy of the locked limits
beside it. Run alone from the repository afterwards, ``signoff run --only
lock`` passed 2 of 2 items. Record was not applicable because the run wrote
its 18 figures to ``signoff.csv`` and compared none. The worst paths were::

    setup/func/SS: 0.015126 ns (at least 0), u_sad_engine_e1.group_at[1]_reg/QN to u_sad_engine_e1.difference[673]_reg/D
    hold/func/FF: 0.005287 ns (at least 0), u_vector_store.band_buffer[1].entry[2]_reg/QN to u_band_ram_c1.u_macro/wd_in[2]
    hold/shift/FF: 0.005288 ns (at least 0), u_vector_store.band_buffer[1].entry[2]_reg/QN to u_band_ram_c1.u_macro/wd_in[2]
    slew/func/SS: 0 pins over; worst _58231_/Y 0.2873 ns (at most 0.32)

The project's own checks, run by the same make invocation, all passed, and
each planted fault failed as it must. The main figures are given in the
following table.

==========================  ====================  ====================
Figure                      R6                    R7
==========================  ====================  ====================
Worst setup slack, SS       +14.0 ps              +15.1 ps
Worst hold slack, FF        +6.1 ps               +5.3 ps
Worst data slew, SS         287.5 ps              287.3 ps
Worst clock slew, TT        27.5 ps               27.5 ps
IR drop, VDD and VSS        1.25%, 1.94%          1.25%, 1.94%
Power, function workload    113.37 mW             113.37 mW
Wire length                 329,717 um            329,627 um
Cell area                   8,464.8 um2           8,465.0 um2
Placed cells                52,703                52,706
Hold buffer area            3.00%                 3.00%
Insertion and skew, SS      318.0 ps, 68.2 ps     317.6 ps, 68.3 ps
Insertion and skew, FF      214.8 ps, 49.7 ps     214.4 ps, 49.4 ps
Shift IR drop at 1.25x      0.29%, 0.63%          0.29%, 0.63%
==========================  ====================  ====================

The hold buffer area and the insertion and skew figures are those of
``check-cells`` and ``check-clock``. SLVT was 6.7% of the cells in both runs.
The report excerpts of R7 are in ``r7/``. The routed layout of R7 is in
``final.png`` and its IR maps are in ``ir/``. Hold at FF has 5.3 ps left in
func, shift and capture and 9.2 ps in mbist.
