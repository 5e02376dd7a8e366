.. ============================================================================
.. interface.rst -- Cleome-MVR ports, registers and behaviour
.. ============================================================================

=====================================
Cleome-MVR interface specification
=====================================

1 Overview
==========

Cleome-MVR refines the motion vector predictors of two field-coded channels
(0 and 1) of an HEVC encoder. For each 16x16 region and each reference field of
the region's channel, the block builds the two-entry AMVP predictor list,
fetches a 32 by 23 pixel window around each rounded predictor, searches 16 by 8
whole-sample positions in each window and returns the position of least cost.
This document gives everything that can be seen at the ports and registers. A
reference model and a testbench can be written from it alone.

All data ports are valid/ready interfaces on ``core_clk``. A beat is
transferred at a rising edge of ``core_clk`` at which both valid and ready are
high. A sender holds valid and its data until the beat is transferred. The
block's ready outputs are registered, so a ready never depends on a valid in the
same cycle. Every ready is low while the logic behind it is in reset, and the
block never raises ``result_valid`` or ``fetch_valid`` in reset. A valid that is
high when ``core_rst_n`` falls stays high until the first ``core_clk`` edge in
reset, and a beat taken at that edge is transferred.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test pins are listed in the following table.

==================  =====  =====  ==================================================
Port                Dir    Bits   Function
==================  =====  =====  ==================================================
``core_clk``        in     1      Core clock, 1.0 GHz
``core_rst_n``      in     1      Core reset, active low, asynchronous assertion
``apb_clk``         in     1      Register clock, 100 MHz, asynchronous to core_clk
``apb_rst_n``       in     1      Register reset, active low, asynchronous assertion
``scan_clk``        in     1      Test clock, 800 MHz, divided into four shift clocks
``test_mode``       in     1      1 in scan shift and capture, 0 in function and BIST
``test_se``         in     1      Scan enable, registered once per shift group
``test_si``         in     16     Scan chain inputs
``test_so``         out    16     Scan chain outputs
``test_phase``      out    1      Toggles at every rising edge of ``shift_clk0``
==================  =====  =====  ==================================================

2.2 West side
-------------

The source, window and fetch interfaces are listed in the following table.

=========================  =====  =====  ==============================================
Port                       Dir    Bits   Function
=========================  =====  =====  ==============================================
``source_valid``           in     1      Source beat valid
``source_ready``           out    1      Source beat accepted
``source_data``            in     128    One source row, pixel i in bits 8i+7 to 8i
``source_channel``         in     1      Channel of the region (first beat only)
``source_x``               in     7      Region column, 0 to 119 (first beat only)
``source_y``               in     6      Region row, 0 to 33 (first beat only)
``source_field_start``     in     1      Region opens a new field (first beat only)
``fetch_valid``            out    1      Window request valid
``fetch_ready``            in     1      Window request accepted
``fetch_channel``          out    1      Channel
``fetch_reference``        out    3      Reference field index, 0 to 5
``fetch_engine``           out    1      Engine that the window is for
``fetch_x``                out    16     Window left column in the reference field, signed
``fetch_y``                out    16     Window top row in the reference field, signed
``fetch_tag``              out    4      Tag that every beat of this window returns
``window_valid``           in     1      Window beat valid
``window_ready``           out    1      Window beat accepted
``window_data``            in     128    16 pixels of one window row, pixel i in bits 8i+7 to 8i
``window_tag``             in     4      Tag of the request that the beat answers
=========================  =====  =====  ==============================================

2.3 North side
--------------

The band and decided interfaces are listed in the following table.

=========================  =====  =====  ==============================================
Port                       Dir    Bits   Function
=========================  =====  =====  ==============================================
``band_valid``             in     1      Band entry valid
``band_ready``             out    2      Band entry accepted, one bit per channel
``band_channel``           in     1      Channel of the entry
``band_row``               in     6      Region row of the collocated block, 0 to 33
``band_x``                 in     7      Region column of the collocated block, 0 to 119
``band_data``              in     64     Collocated vector entry (section 3.1)
``decided_valid``          in     1      Decided vector valid
``decided_ready``          out    1      Decided vector accepted
``decided_channel``        in     1      Channel of the decided region
``decided_data``           in     64     Decided vector entry (section 3.1)
=========================  =====  =====  ==============================================

A band entry of channel c is transferred at an edge where ``band_valid`` and
``band_ready[c]`` are high and ``band_channel`` is c. Both channels share one
valid, so the sender must offer an entry of channel c only while
``band_ready[c]`` is high, and may withdraw it when that ready falls. Otherwise a
stalled channel would block the other. The decided port has one buffer for both
channels, in arrival order, so a decided vector that waits for its region also
holds back the next one behind it.

2.4 East side
-------------

The result interface is listed in the following table.

=========================  =====  =====  ==============================================
Port                       Dir    Bits   Function
=========================  =====  =====  ==============================================
``result_due``             out    1      High for one cycle at the last source-row read of a search
``result_valid``           out    1      Result valid
``result_ready``           in     1      Result accepted
``result_channel``         out    1      Channel
``result_x``               out    7      Region column
``result_y``               out    6      Region row
``result_reference``       out    3      Reference field index
``result_last``            out    1      Last reference field of the region
``result_mv_x``            out    16     Best vector, whole samples, signed
``result_mv_y``            out    16     Best vector, whole samples, signed
``result_index``           out    1      Predictor index that codes the best vector more cheaply
``result_sad``             out    16     SAD of the best position
``result_cost``            out    20     Cost of the best position
=========================  =====  =====  ==============================================

2.5 South side
--------------

The APB3 slave is listed in the following table. Every access has one wait
state, so ``apb_pready`` is low in the first cycle of the access phase and high
in the second.

=========================  =====  =====  ==============================================
Port                       Dir    Bits   Function
=========================  =====  =====  ==============================================
``apb_psel``               in     1      Select
``apb_penable``            in     1      Access phase
``apb_pwrite``             in     1      Write
``apb_paddr``              in     12     Byte address, bits 1 and 0 ignored
``apb_pwdata``             in     32     Write data
``apb_prdata``             out    32     Read data, valid with ``apb_pready``
``apb_pready``             out    1      Access complete
``apb_pslverr``            out    1      Access refused, valid with ``apb_pready``
=========================  =====  =====  ==============================================

3 Data formats
==============

3.1 Vector entry
----------------

Band and decided entries share one 64-bit format, given in the following table.
Vectors on these ports are in quarter samples.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
15:0     mv_x        Horizontal vector, quarter samples, signed
31:16    mv_y        Vertical vector, quarter samples, signed
47:32    poc         POC of the picture that the vector refers to, signed
48       inter       1 when the block has a vector; 0 for intra or not coded
49       long_term   1 when the vector's reference is a long-term reference
63:50    --          Ignored
=======  ==========  ==============================================================

3.2 Order of beats
------------------

A region is 16 source beats, rows 0 to 15 in order. The header fields are read
on the first beat and ignored on the other 15.

A window is 46 beats: for window row i from 0 to 22, first columns 0 to 15 and
then columns 16 to 31. The window supplier returns windows in the order of their
requests. Window pixel (i, j) is the reference field's pixel at row fetch_y + i
and column fetch_x + j. Pixels outside the field are the supplier's padding.
Column 31 is never searched.

Band entries of each channel arrive in raster order: row 0 to 33, and in each
row x from 0 to 119, and then row 0 of the next field. Decided vectors of each
channel arrive one for each region, in region order.

4 Operation
===========

4.1 Region sequence
-------------------

Regions of each channel are taken in arrival order. Each channel sends every
region of a field, in raster order from (0, 0) to (119, 33). The block holds up
to four regions of each channel. After a core reset the first region of each
channel must open a field (``source_field_start`` = 1, region (0, 0)), and the
band of that channel restarts at row 0.

For each region of channel c the block runs one search for each reference field
r from 0 to REFERENCE_COUNT - 1 of channel c's active bank (section 5). Region n
of a channel is not started until the decided vector of region n - 1 of that
channel has been received. When a region of channel c has had all its predictor
lists built, the next region is taken from the other channel if that channel
has one that can start, and otherwise from channel c. Channel 0 is preferred
when both could start after idle.

4.2 Predictor list
------------------

For region (x, y) of channel c and reference field r, let cur be CURRENT_POC,
target be REFERENCE_r's POC and target_lt its long-term bit, all from channel
c's active bank. The neighbours are given in the following table. A neighbour is
available when its position is inside the field and it has been coded, and its
entry has inter = 1.

=========  ===========================  ===================================
Name       Region                       Unavailable when
=========  ===========================  ===================================
A1         (x - 1, y)                   x = 0
B0         (x + 1, y - 1)               y = 0 or x = 119
B1         (x, y - 1)                   y = 0
B2         (x - 1, y - 1)               x = 0 or y = 0
Col        (x, y) of the collocated     never by position
=========  ===========================  ===================================

The spatial and temporal candidates follow ITU-T H.265, subclauses 8.5.3.2.6 to
8.5.3.2.8, for a 16x16 coding tree unit that is one prediction unit. A0 is never
available, since the region below-left is not yet coded. The bottom-right
collocated block is never used, since it lies in the next CTU row, so Col is the
centre. The derivation is:

1. Same picture means poc equal to target and long_term equal to target_lt.
   Compatible means long_term equal to target_lt.
2. A: if A1 is available and refers to the same picture, mvA = A1 unscaled.
   Otherwise, if A1 is available and compatible, mvA = A1, scaled when both
   references are short-term. Otherwise A is unavailable.
   isScaled = A1 available.
3. B, first pass: the first of B0, B1, B2 that is available and refers to the
   same picture gives mvB unscaled.
4. If isScaled = 0 and B was found, mvA = mvB and A is available.
5. If isScaled = 0, B is made unavailable and a second pass takes the first of
   B0, B1, B2 that is available and compatible, scaled when both references are
   short-term.
6. Col is taken only if A and B are not both available with mvA != mvB. Col
   needs an available entry that is compatible. Its vector is unscaled when the
   target is long-term or when the two POC distances below are equal, and
   scaled otherwise.
7. The list is A (if available); then B (if available and, when A is
   available, different from mvA); then Col while the list holds fewer than
   two; then zero vectors until it holds two. Entry 0 is predictor 0.

Scaling of a spatial candidate uses td = cur - poc (the neighbour's reference
POC) and tb = cur - target. Scaling of Col uses td = COLLOCATED_POC - poc (Col's
reference POC) and tb = cur - target. Both are clipped to -128 to 127, and:

* tx = (16384 + abs(td) / 2) / td, with division that truncates toward zero,
  and tx = 0 when td = 0
* scale = clip(-4096, 4095, (tb * tx + 32) >> 6)
* mv' = clip(-32768, 32767, sign(scale * mv) * ((abs(scale * mv) + 127) >> 8))

``>>`` is an arithmetic shift, and each component is scaled alone.

As an example, with cur = 10 and target = 8 (both short-term): A1 = (4, 0) to
POC 8, B0 = (4, 0) to POC 9 and B1 = (12, 0) to POC 8. A is (4, 0) unscaled, and
isScaled = 1, so B is B1 = (12, 0) from the first pass, and the list is
(4, 0), (12, 0). B0 is never scaled.

4.3 Windows and search
----------------------

Predictor k (k = 0, 1) is rounded to whole samples as p_k = (mvp_k + 2) >> 2 in
each component. Engine k searches around p_k. For region (x, y) its window
request carries fetch_x = 16x + p_k.x - 8 and fetch_y = 16y + p_k.y - 4. The
block requests engine 0's window and then engine 1's for each search, so each
search takes 92 window beats.

The position (dx, dy), with dx from 0 to 15 and dy from 0 to 7, is the vector
v = p_k + (dx - 8, dy - 4) in whole samples, and its SAD is the sum over source
rows r and columns j from 0 to 15 of abs(source(r, j) - window(r + dy, j + dx)).

The rate of a position uses the MVD of 4v against each predictor, in quarter
samples. For a component d, bits(d) = 1 when d = 0 and otherwise 2L + 1, where L
is the number of binary digits of abs(d). With b_k = bits(4v.x - mvp_k.x) +
bits(4v.y - mvp_k.y), the position's bits are 1 + min(b_0, b_1), and its index
is 0 when b_0 <= b_1 and 1 otherwise. The cost is SAD + ((LAMBDA * bits) >> 4),
with LAMBDA from channel c's active bank at the start of the region.

The result is the position of least cost among the 256 of both engines. Equal
costs keep the one that comes first in the order dy, then dx div P, then
engine, then dx mod P, where P is POSITIONS_PER_CYCLE (block specification,
section 2). The result reports that position's vector v, index, SAD and cost.

4.4 Timing of results
---------------------

A search takes 2048 / P cycles of bank reads (256 at P = 8), one source row a
cycle. ``result_due`` is high in the cycle of the last source-row read, and
``result_valid`` rises exactly RESULT_LATENCY = 11 cycles after ``result_due``
rises. While both channels have regions that can start, the searches follow
each other with no gap, 2048 / P cycles apart.

The mode decision must hold ``result_ready`` high when a result is due. A
result that finds it low is held on the port until it is taken, and STATUS bit
RESULT_LATE is set. No new search starts while a result is held on the port or
waiting behind it. A search already running completes, and its result waits
behind the held one.

4.5 Collocated band
-------------------

Each channel has a band of two rows: the row of its current region and the
next. An entry of row b of channel c is written only when b is the channel's
current region row, or b differs from it in its lowest bit. Otherwise it waits,
and ``band_ready[c]`` falls once the two-entry input buffer of channel c is
full. A search of region (x, y) waits until entry (y, x) of its channel has
arrived. An early fill therefore stalls, and a late one delays the search.
Neither returns a vector of the wrong row. The current region row of a channel
is 0 after a core reset.

4.6 Decided vectors
-------------------

A decided vector of channel c belongs to channel c's region whose lists have
been built most recently. It is accepted once all lists of that region are
built, and waits before that. A decided vector for a channel with no region
awaiting one is accepted and discarded, and STATUS bit DECIDED_UNEXPECTED is
set. A region awaits its decided vector from the start of its first list build
until the vector is accepted.

4.7 Resources that requests share
---------------------------------

The outcome wherever requests meet on one resource is given in the following
table.

==============================================  ===========================================================
Case                                            Outcome
==============================================  ===========================================================
Predictor read and band write, same channel     The read goes first, the write waits a cycle
Predictor read and decided write                The read goes first, the write waits a cycle
Band entry for a row two ahead                  Held in the input buffer until its row is free
Result due while ``result_ready`` is low        Held on the port, RESULT_LATE set, next search held
Shadow write while COMMIT reads 1               Refused with PSLVERR, register unchanged
COMMIT written while it reads 1                 Refused with PSLVERR
BIST start while STATUS IDLE is 0               Refused with PSLVERR
START written with 1 while it reads 1           Refused with PSLVERR
BIST start while BIST_ACTIVE is 1               The core refuses it, BIST_REFUSED set
BIST start requested as traffic arrives         The core refuses it if the block is not idle after the
                                                third edge, BIST_REFUSED set (section 6)
Window beat whose tag is not the current one    Accepted and discarded
Band and decided beats in one cycle             Both taken: they use different RAMs
==============================================  ===========================================================

5 Registers
===========

Registers are 32 bits on the APB. Unlisted bits read 0 and ignore writes. So do
ID and the read-only bits of STATUS, without PSLVERR. An access to an unlisted
address is refused with PSLVERR. The map is given in the following table; c is
the channel.

=====================  ===============  ======  ========================================================
Address                Name             Access  Fields
=====================  ===============  ======  ========================================================
0x000                  ID               RO      0x4D56_5201
0x004                  STATUS           RO/W1C  [0] IDLE, [1] RESULT_LATE, [2] DECIDED_UNEXPECTED,
                                                [3] BIST_ACTIVE, [4] BIST_DONE, [5] BIST_FAIL,
                                                [6] BIST_REFUSED
0x008                  BIST_CONTROL     RW      [0] START, reads 1 until the core answers
0x100 + 0x40 × c       COMMIT           RW      [0] write 1 to commit; reads 1 until the copy is acknowledged
0x104 + 0x40 × c       CURRENT_POC      RW      [15:0] signed
0x108 + 0x40 × c       COLLOCATED_POC   RW      [15:0] signed
0x10C + 0x40 × c       REFERENCE_COUNT  RW      [2:0], 1 to 6; other values refused with PSLVERR
0x110 + 0x40 × c       LAMBDA           RW      [15:0], unsigned, four fraction bits
0x120 + 0x40 × c + 4r  REFERENCE_r      RW      [15:0] POC, signed; [16] long-term; r = 0 to 5
=====================  ===============  ======  ========================================================

The channel registers other than COMMIT form the shadow bank. Writing 1 to
COMMIT hands channel c's shadow bank to the core, which copies it into the
active bank when it takes the first region of that channel with
``source_field_start`` = 1 (section 4.1), before that region's first list is
built. A commit that arrives after that region has been taken is copied at the
next field start. COMMIT reads 1 from the write until the copy has been
acknowledged back to the APB side, and the shadow bank of that channel is locked
while it reads 1. Each channel must be committed once after power-up before its
first field. Shadow and active banks are left unchanged by both resets, so they
are undefined from power-up until written and committed.

STATUS follows core events within 5 apb_clk cycles of the core_clk edge that
changes them, and COMMIT reads 0 within 5 apb_clk cycles of the copy. STATUS
IDLE is 1 when the core is out of reset and the block holds no region, request,
window, search or result, and no beat waits in an input buffer. A region that
has returned all its results and waits only for its decided vector does not
count. Writing 1 to bit 1 or 2 of STATUS clears both RESULT_LATE and
DECIDED_UNEXPECTED. BIST_DONE, BIST_FAIL and BIST_REFUSED hold the answer to the
last BIST start until the next start or an APB reset. They answer only a BIST
that this start began. START reads 1 until the core's answer to it has been seen
and its refusal, if any, has dropped.

6 Memory BIST
=============

Writing 1 to BIST_CONTROL START while STATUS IDLE is 1 requests the BIST.
Counting core_clk edges from the apb_clk edge at which ``apb_pready`` rises for
the START write, every data-port ready is low after the third edge, so no beat
is taken after it. The core decides at the fifth edge, from its state after the
third. It starts the BIST if it was idle then, and otherwise refuses it, sets
BIST_REFUSED and raises its readies again after the sixth edge. Idle has the
meaning of STATUS IDLE. A source beat taken at the third edge or earlier, or any
beat taken at the third edge, makes the core refuse the start and is kept. A
band, decided or window beat taken earlier may already have been stored or
discarded, and the BIST then starts and clears it with the memories. During the
BIST every data-port ready is low and no result or fetch is sent. The BIST runs
March C- over all 13 memories at core_clk: up w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; up r0, on all 64 bits of every word. It takes about 2,600
cycles and then sets BIST_DONE, with BIST_FAIL if any read differed. The BIST
leaves every word at zero and the block stays in BIST until a core reset, which
is required before traffic resumes. BIST_ACTIVE reads 1 from the start until
that core reset.

7 Resets
========

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The minimum lengths and the effect of each reset alone are given
in the following table.

==============  =======================  ==========================================================
Reset           Minimum length           Effect alone
==============  =======================  ==========================================================
``core_rst_n``  16 core_clk cycles       Clears every region, request, window, search, result,
                                         band count, RESULT_LATE and DECIDED_UNEXPECTED, and ends
                                         the BIST. Keeps the active banks and any pending commit,
                                         which is copied at the next field start. Window beats of
                                         earlier requests are discarded by their tag.
``apb_rst_n``   4 apb_clk cycles         Clears the APB interface, COMMIT requests not yet copied,
                                         the BIST request and its answer, and a BIST that is running
                                         then sets neither BIST_DONE nor BIST_FAIL. Keeps the shadow
                                         banks, RESULT_LATE and DECIDED_UNEXPECTED. The core and a
                                         running BIST go on.
==============  =======================  ==========================================================

A BIST request that is still pending on the APB side when a core reset ends is
answered after the reset, so an idle block then runs the BIST. During either
reset the ports of that domain accept nothing. After a core reset every
neighbour on core_clk restarts its channel at a field start, as in section 4.1,
and the window supplier may still return beats of old requests. The tag of the
requests changes at every core reset.

8 Test
======

``scan_clk`` is divided by four into ``shift_clk0`` to ``shift_clk3``, whose
rising edges are 1.25 ns apart, in that order. The divider is held while
``test_mode`` is 0, whether or not ``scan_clk`` runs then. After ``test_mode``
rises, ``shift_clk3`` rises at the first rising edge of ``scan_clk`` and
``shift_clk0`` at the second, and the order then repeats every four edges.
``test_phase`` is registered on ``scan_clk`` and toggles at each edge that
raises ``shift_clk0``, so a tester can find the phase. It is 0 while
``test_mode`` is 0. Its first value after ``test_mode`` rises is 0 only if
``scan_clk`` ran while ``test_mode`` was low, and it toggles in either case.

Each shift clock drives four of the 16 chains. ``test_si[k]`` and ``test_so[k]``
belong to chain k, and chain k shifts on ``shift_clk`` k div 4. ``test_se`` is
registered on ``shift_clk0`` and passed on from group to group, each group on its
own shift clock. A change of ``test_se`` at least 2.5 ns before a rising edge of
``shift_clk0`` reaches every group by the next edge of that group's clock after
that ``shift_clk0`` edge. Scan enable is held off wherever ``test_mode`` is 0.
