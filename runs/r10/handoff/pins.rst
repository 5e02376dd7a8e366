The west pins of run R10 (commit d6a0528f75218ef15283612245d5c96f32ff657a) are given in the following table.

======================  ===  ====  =====  =================
Port                    Dir  Bits  Layer  y (um)
======================  ===  ====  =====  =================
``fetch_x``             out  16    M4     27.948 to 36.204
``fetch_y``             out  16    M4     31.116 to 39.468
``fetch_valid``         out  1     M4     36.492
``fetch_engine``        out  1     M4     38.220
``fetch_ready``         in   1     M4     38.412
``source_data``         in   128   M4     42.540 to 91.692
``fetch_channel``       out  1     M4     51.948
``fetch_reference``     out  3     M4     52.620 to 52.812
``source_field_start``  in   1     M4     87.180
``source_ready``        out  1     M4     87.276
``source_valid``        in   1     M4     87.372
``source_x``            in   7     M4     87.468 to 88.140
``source_y``            in   6     M4     88.236 to 89.292
``source_channel``      in   1     M4     89.388
``window_ready``        out  1     M4     89.484
``window_valid``        in   1     M4     89.964
``fetch_tag``           out  4     M4     91.500 to 93.420
``window_tag``          in   4     M4     91.980 to 93.612
``window_data``         in   128   M4     95.628 to 132.780
======================  ===  ====  =====  =================

The east pins of run R10 (commit d6a0528f75218ef15283612245d5c96f32ff657a) are given in the following table.

====================  ===  ====  =====  ================
Port                  Dir  Bits  Layer  y (um)
====================  ===  ====  =====  ================
``result_mv_x``       out  16    M4     10.668 to 22.188
``result_mv_y``       out  16    M4     10.860 to 21.612
``result_x``          out  7     M4     38.988 to 42.060
``result_cost``       out  20    M4     40.908 to 51.852
``result_sad``        out  16    M4     48.780 to 52.716
``result_index``      out  1     M4     49.932
``result_y``          out  6     M4     50.700 to 74.604
``result_channel``    out  1     M4     51.468
``result_reference``  out  3     M4     52.620 to 65.388
``result_last``       out  1     M4     73.260
``result_ready``      in   1     M4     73.644
``result_valid``      out  1     M4     74.508
``result_due``        out  1     M4     78.156
====================  ===  ====  =====  ================

The north pins of run R10 (commit d6a0528f75218ef15283612245d5c96f32ff657a) are given in the following table.

===================  ===  ====  =====  ==================
Port                 Dir  Bits  Layer  x (um)
===================  ===  ====  =====  ==================
``band_channel``     in   1     M5     107.820
``band_ready``       out  2     M5     107.916 to 108.012
``band_data``        in   64    M5     108.108 to 178.956
``band_valid``       in   1     M5     108.300
``band_x``           in   7     M5     125.676 to 130.572
``band_row``         in   6     M5     130.476 to 133.548
``decided_ready``    out  1     M5     134.700
``decided_valid``    in   1     M5     134.796
``decided_data``     in   64    M5     151.596 to 178.380
``decided_channel``  in   1     M5     152.940
===================  ===  ====  =====  ==================

The south pins of run R10 (commit d6a0528f75218ef15283612245d5c96f32ff657a) are given in the following table.

===============  ===  ====  =====  ==================
Port             Dir  Bits  Layer  x (um)
===============  ===  ====  =====  ==================
``apb_paddr``    in   12    M5     0.780 to 154.476
``apb_pwdata``   in   32    M5     0.972 to 160.044
``test_si``      in   16    M5     2.412 to 3.948
``core_clk``     in   1     M5     3.180
``scan_clk``     in   1     M5     112.812
``test_se``      in   1     M5     112.908
``test_phase``   out  1     M5     116.268
``core_rst_n``   in   1     M5     116.652
``test_mode``    in   1     M5     117.996
``apb_clk``      in   1     M5     118.380
``apb_rst_n``    in   1     M5     128.844
``test_so``      out  16    M5     136.044 to 177.516
``apb_prdata``   out  32    M5     140.748 to 177.612
``apb_psel``     in   1     M5     141.036
``apb_penable``  in   1     M5     141.132
``apb_pready``   out  1     M5     141.516
``apb_pwrite``   in   1     M5     141.708
``apb_pslverr``  out  1     M5     143.244
===============  ===  ====  =====  ==================
