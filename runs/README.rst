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

=====  ==========  =============================  ========  =======  =======  ========  =====  ===========================
Run    Commit      Stage reached                  WNS (ps)  TNS      Hold     Overflow  DRC    Area and cells
=====  ==========  =============================  ========  =======  =======  ========  =====  ===========================
S1     423e478     Synthesis, P = 8               --        --       --       --        --     45,489 cells, 11,749 um2
S2     252cf44     Synthesis, P = 4 (trial copy)  --        --       --       --        --     32,613 cells, 9,697 um2
P1     a0b286f     Detailed placement             +20.7     0        --       0 (trial) --     23,692 um2 core, 47,209 cells
P2     91480d2     Placement, all-clock SDC       +12.0     0        --       --        --     as P1
=====  ==========  =============================  ========  =======  =======  ========  =====  ===========================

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
