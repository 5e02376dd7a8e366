The earliest and latest clock arrivals at the registers of run R10 (commit d6a0528f75218ef15283612245d5c96f32ff657a) are given in the following table (ps), with apb_clk in func mode and scan_clk and its shift clocks in shift mode.

==============  =====  =========  ===========  =========  ===========  =========
Clock           Mode   Registers  SS earliest  SS latest  FF earliest  FF latest
==============  =====  =========  ===========  =========  ===========  =========
``apb_clk``     func   355        104.2        188.8      66.5         118.6
``scan_clk``    shift  5          58.1         68.7       38.6         45.0
``shift_clk0``  shift  2325       341.9        434.0      219.8        275.8
``shift_clk1``  shift  2325       314.0        433.3      198.8        276.0
``shift_clk2``  shift  2322       327.0        440.8      208.7        285.6
``shift_clk3``  shift  2321       269.7        433.8      168.5        274.7
==============  =====  =========  ===========  =========  ===========  =========
