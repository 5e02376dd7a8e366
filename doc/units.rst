.. ============================================================================
.. units.rst -- Cleome-MVR unit boundaries and internal signals
.. ============================================================================

==================================
Cleome-MVR unit boundaries
==================================

1 Units
=======

The block is one flat level, ``cleome_mvr``, built from the units below. Every
core unit runs on a group clock from ``core_clk`` and takes ``rst_n``, the
synchronized core reset, as a synchronous reset. The units are listed in the
following table with their clock group in functional mode.

===========================  ======  ========================================================
Module                       Group   Function
===========================  ======  ========================================================
``mvr_source_intake``        2       Source port, four region slots per channel, source banks' writes
``mvr_window_intake``        2       Fetch port, window port, tag, engine banks' writes
``mvr_vector_store``         3       Band and decided ports, band and above-row RAMs, neighbour reads
``mvr_candidate_builder``    3       Predictor list of one search
``mvr_distance_scaler``      3       POC-distance scaling of one vector
``mvr_region_sequencer``     2       Channel interleave, bank halves, search reads, result_due
``mvr_sad_engine`` (x2)      0, 1    Word select, 128 absolute differences, row sums, 8 SADs
``mvr_rate_unit``            2       Rates, costs, 16-to-1 minimum, running best, result port
``mvr_apb_registers``        3, apb  APB slave, shadow and active banks, commit, status
``mvr_memory_bist``          3       March C- over the 13 memories
``mvr_shift_clock_divider``  scan    Shift clocks, per-group scan enable, test_phase
===========================  ======  ========================================================

The wrappers are ``mvr_regfile_128x64`` (kit cell ``fakeregfile_128x64``),
``mvr_ram_256x64`` (kit cell ``fakeram_256x64``), ``mvr_clock_gate``,
``mvr_clock_mux``, ``mvr_synchronizer`` and ``mvr_reset_synchronizer``. All 13
memory wrappers are instantiated in ``cleome_mvr``. Their instance names are
``u_window_bank_e<engine>_b<bank>``, ``u_source_bank_left``,
``u_source_bank_right``, ``u_band_ram_c<channel>`` and ``u_above_ram``.

Signals named per channel or per engine below are packed arrays indexed by
channel or engine, for example ``region_x[1:0][6:0]``.

2 Memories
==========

A window bank address is {half, row}, 1 + 6 bits, with row 0 to 22. A source
bank address is {channel, slot, row}, 1 + 2 + 4 bits. A band RAM address is
{row[0], x}, 1 + 7 bits. The above-row RAM address is {channel, x}, 1 + 7 bits.
Read data of every memory is valid in the cycle after the read, and is
registered there by its reader.

Each memory wrapper holds the macro's enables off while its ``shift_hold`` input
is 1 (scan shift of its group), and multiplexes the BIST bus onto the macro while
``bist_select`` is 1. It compares its own read data during the BIST and returns
one registered error bit.

======================  =====  ===============================================================
BIST bus signal         Bits   Function
======================  =====  ===============================================================
``bist_select``         1      BIST owns the memories; functional enables are ignored
``bist_address``        8      Word address; 128-word memories ignore bit 7 = 1 accesses
``bist_read``           1      Read the word at bist_address this cycle
``bist_write``          1      Write the pattern to the word at bist_address this cycle
``bist_pattern``        1      Data bit written to all 64 bits
``bist_compare``        1      Compare this cycle's read data (from the read one cycle earlier)
``bist_expect``         1      Expected value of all 64 bits
``bist_error``          1      Out: a compare differed since bist_select rose; sticky
======================  =====  ===============================================================

3 Internal interfaces
=====================

3.1 Source intake to sequencer
------------------------------

The source intake keeps a ring of four slots per channel. A slot is complete
when its 16 rows are written.

=============================  =====  ====  ==============================================
Signal                         Dir    Bits  Function
=============================  =====  ====  ==============================================
``region_ready[c]``            out    1     Channel c's oldest slot is complete
``region_slot[c]``             out    2     Its slot index
``region_x[c]``                out    7     Its region column
``region_y[c]``                out    6     Its region row
``region_field_start[c]``      out    1     Its field start flag
``region_release[c]``          in     1     Pulse: channel c's oldest slot is free
``source_write_enable``        out    1     Write one row into both source banks
``source_write_address``       out    7     {channel, slot, row}
``source_write_data``          out    128   Left bank bits 63:0, right bank bits 127:64
``source_idle``                out    1     No slot in use and no beat buffered
=============================  =====  ====  ==============================================

3.2 Sequencer to window intake
------------------------------

=============================  =====  ====  ==============================================
Signal                         Dir    Bits  Function
=============================  =====  ====  ==============================================
``fill_start``                 in     1     Pulse: request and receive both windows of a search
``fill_channel``               in     1     Channel
``fill_reference``             in     3     Reference field index
``fill_half``                  in     1     Bank half to fill
``fill_x[e]``, ``fill_y[e]``   in     16    Window top-left of engine e, signed
``fill_done``                  out    1     Pulse: all 92 beats written
``window_write_enable[e]``     out    1     Write one beat into engine e's banks
``window_write_address``       out    7     {half, row}
``window_write_side``          out    1     0: banks 0 and 1; 1: banks 2 and 3
``window_write_data``          out    128   Lower bank bits 63:0, upper bank bits 127:64
``window_idle``                out    1     No request or beat outstanding
=============================  =====  ====  ==============================================

The window intake sends engine 0's request and then engine 1's, with the
current tag. The first 46 matching beats go to engine 0 and the next 46 to engine
1. ``fill_start`` comes only while no fill is running.

3.3 Sequencer, builder, scaler and vector store
-----------------------------------------------

=============================  ==========  ====  ==============================================
Signal                         From        Bits  Function
=============================  ==========  ====  ==============================================
``build_start``                sequencer   1     Pulse: build the list of one search
``build_channel``              sequencer   1
``build_x``, ``build_y``       sequencer   7, 6  Region
``build_current_poc``          sequencer   16    Active bank of the channel
``build_collocated_poc``       sequencer   16
``build_target_poc``           sequencer   16    REFERENCE_r of the search
``build_target_long_term``     sequencer   1
``build_done``                 builder     1     Pulse: list ready
``build_mvp_x[k]``             builder     16    Predictor k, quarter samples
``build_mvp_y[k]``             builder     16
``neighbour_request``          builder     1     Pulse: read the five neighbours of a region
``neighbour_channel``          builder     1
``neighbour_x``, ``_y``        builder     7, 6
``neighbour_valid``            store       1     Pulse: the five entries below are valid
``neighbour_a1``, ``_b0``,     store       64    Raw entries; the builder applies the position
``_b1``, ``_b2``, ``_col``                       rules of the interface specification
``scale_start``                builder     1     Pulse
``scale_mv_x``, ``_y``         builder     16
``scale_td``, ``scale_tb``     builder     17    Unclipped POC differences
``scale_done``                 scaler      1     Pulse, a fixed number of cycles after start
``scale_result_x``, ``_y``     scaler      16
``region_begin``               sequencer   1     Pulse: a channel's region starts its first build
``region_begin_channel``       sequencer   1
``region_begin_x``, ``_y``     sequencer   7, 6
``region_built``               sequencer   1     Pulse: all lists of that channel's region built
``region_built_channel``       sequencer   1
``decided_received``           store       2     Pulse per channel: a decided vector was written
``decided_unexpected``         store       1     Pulse: a decided vector was discarded
``vector_idle``                store       1     No beat buffered
=============================  ==========  ====  ==============================================

The vector store answers a neighbour request only once the band entry of
(x, y) has arrived. It reads B0 at above-row x + 1, B1 at x, and the band at
{y[0], x}, and returns A1 and B2 from the channel's left and above-left
registers. A decided write of channel c first copies above-row entry x of the
channel's pending region into the above-left register, then writes the entry
and the left register.

3.4 Search
----------

The sequencer reads both engines' banks and the source banks at one address a
cycle for 256 cycles. Cycle t0 is the cycle in which the read enables are high.

=============================  ==========  ====  ==============================================
Signal                         From        Bits  Function
=============================  ==========  ====  ==============================================
``window_read_enable``         sequencer   1     All eight window banks
``window_read_address``        sequencer   7     {half, dy + r}
``source_read_enable``         sequencer   1     Both source banks
``source_read_address``        sequencer   7     {channel, slot, r}
``read_valid``                 sequencer   1     High in t0 of every search read
``read_group``                 sequencer   1     Horizontal group g of this read
``read_first_row``             sequencer   1     r = 0
``read_last_row``              sequencer   1     r = 15
``window_words[e]``            banks       256   Engine e's four bank outputs, bank b at bits 64b+63:64b, t1
``source_row``                 banks       128   Source bank outputs, left at bits 63:0, t1
``sad_valid[e]``               engine e    1     High in t6 after the last row of a batch
``sad[e]``                     engine e    8x16  SAD of position p at bits 16p+15:16p
``search_start``               sequencer   1     Pulse in the t0 of a search's first read
``search_accept``              rate unit   1     A search may start (no result held or waiting)
``batch_start``                sequencer   1     Pulse in t0 of row 0 of each batch
``batch_dy``, ``batch_group``  sequencer   3, 1
``job_*``                      sequencer         Held from search_start to the last batch's sad_valid:
                                                 ``job_mvp_x[k]``, ``job_mvp_y[k]`` (16),
                                                 ``job_pred_x[k]``, ``job_pred_y[k]`` (16, whole samples),
                                                 ``job_lambda`` (16), ``job_channel``, ``job_x``,
                                                 ``job_y``, ``job_reference``, ``job_last``
``result_late``                rate unit   1     Pulse: a result found result_ready low
=============================  ==========  ====  ==============================================

The rate unit registers the job fields at ``search_start``, so the sequencer may
change them for the next search from then on. Costs are formed in t6, the
16-to-1 minimum in t7 and t8, the running best in t9 and the result register in
t10, so ``result_valid`` rises in t11 of the last read.

3.5 Registers and BIST
----------------------

================================  ==========  ====  ==============================================
Signal                            From        Bits  Function
================================  ==========  ====  ==============================================
``active_current_poc[c]``         registers   16    Active bank, core domain
``active_collocated_poc[c]``      registers   16
``active_reference_count[c]``     registers   3
``active_reference_poc[c]``       registers   6x16  Per channel, reference r at bits 16r+15:16r
``active_reference_long_term``    registers   6     Per channel, bit r
``active_lambda[c]``              registers   16
``field_start_copy[c]``           sequencer   1     Pulse: channel c opens a field; copy if committed
``core_idle``                     sequencer   1     Status IDLE, core domain
``status_result_late``            rate unit   1     Pulse
``status_decided_unexpected``     store       1     Pulse
``bist_request``                  registers   1     Synchronized START, core domain level
``bist_select``                   BIST        1     Memories owned by the BIST
``bist_hold``                     BIST        1     All readies low: a request being judged, or BIST
``bist_active``, ``_done``,       BIST        1     Core-domain levels
``_fail``, ``_refused``
================================  ==========  ====  ==============================================

The sequencer leaves at least one cycle between ``field_start_copy`` and the
first ``build_start`` of that region.

The BIST unit raises ``bist_hold`` in the cycle that ``bist_request`` rises and
judges ``core_idle`` two edges later. Every ready is registered from
``bist_hold``, and ``core_idle`` follows a beat taken at that first edge by two
edges, so the judgement sees every beat that is still held when the readies
fall, and every region.
