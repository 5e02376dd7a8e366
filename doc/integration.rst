.. ============================================================================
.. integration.rst -- Cleome-MVR notes for chip integration
.. ============================================================================

=====================================
Cleome-MVR integration notes
=====================================

1 Block
=======

``cleome_mvr`` is one flat hard block in ASAP7 with 13 kit SRAM macros inside.
Its outline is fixed at 179.82 x 139.32 um (core 175.50 x 135.00 um). Signals
use M1 to M7, and M8 and M9 carry only VDD and VSS. The block is signed off
on run R7 (one make signoff run at 5a83daa). The project's own open items are listed
in the block's pending list.

2 Views
=======

``make views`` builds the hand-off views into ``build/flow/views`` from the
final database. They are listed in the following table.

=====================  ================================================
View                   Contents
=====================  ================================================
GDS                    Layout, with the kit cells merged; the SRAM cells
                       are empty, since the kit ships no layout for them
LEF                    Abstract of the block
Liberty                Timing model at SS and at FF in the func mode, one
                       session a corner, without the port driving cell of
                       the SDC, so that the top's own drivers count once
Verilog                Final netlist with scan chains
SPEF                   Parasitics at SS and at FF
SDC                    One file per mode: func, mbist, shift, capture
Scan definition        Chains, ports, shift clocks and flop order, in
                       ``build/flow/scan_chains.txt``
=====================  ================================================

3 Clocks, resets and modes
==========================

The clocks and resets are given in the following table. The port budgets of
each interface are given in the block specification, section 8, and count
from the mean clock arrival at the block's port registers.

============  ==========  ===============================================
Port          Period      Notes
============  ==========  ===============================================
core_clk      1.0 ns      Pin at the south-west corner
apb_clk       10 ns       Asynchronous to core_clk
scan_clk      1.25 ns     Test only; stopped in function and BIST
core_rst_n    --          Asynchronous assertion, at least 16 core_clk cycles
apb_rst_n     --          Asynchronous assertion, at least 4 apb_clk cycles
============  ==========  ===============================================

``test_mode`` selects the shift clocks for every register and must be static
in each mode. A BIST is started over APB only while STATUS IDLE is 1, and a
core reset is required after it. Each channel's register bank must be written
and committed once after power-up before its first field.

4 Power
=======

VDD and VSS enter from bumps at 50 um pitch per rail over the block, on the M9
straps. The feed points are listed in the sign-off configuration. For IR drop
each 128x64 macro counts 1.2 mW and each 256x64 macro 0.9 mW. The static drop
limit inside the block is 2.4% at the workload's power, which is 3% at 1.25
times that power. A chip-level drop adds to the block's own.

5 Test
======

The block has 16 scan chains, four on each of ``shift_clk0`` to
``shift_clk3``. ``test_si[k]`` and ``test_so[k]`` belong to chain k. Each flop's
scan output is inverted (SDFHx1 has only QN), so the data on a chain inverts at
every stage. The scan definition file gives each flop's polarity. The shift
clocks are divided from ``scan_clk`` inside the block, and ``test_phase`` marks
``shift_clk0``. In shift and capture the west and east function ports are timed
on ``shift_clk2`` and the north and APB ports on ``shift_clk3``, each with 2.5 ns
of the 5 ns period on either side of the boundary.
