The earliest and latest clock arrivals at the registers of run R9 (commit db0f155c22f146ed1cd3ef52bddbc8653a34cee4) are given in the following table (ps), with apb_clk in func mode and scan_clk and its shift clocks in shift mode.

==============  =====  =========  ===========  =========  ===========  =========
Clock           Mode   Registers  SS earliest  SS latest  FF earliest  FF latest
==============  =====  =========  ===========  =========  ===========  =========
``apb_clk``     func   355        103.4        187.6      65.8         118.1
``scan_clk``    shift  5          58.1         68.7       38.6         44.9
``shift_clk0``  shift  2325       344.2        436.3      220.9        276.5
``shift_clk1``  shift  2325       336.6        433.9      212.9        276.3
``shift_clk2``  shift  2322       324.4        443.1      207.6        285.7
``shift_clk3``  shift  2321       271.6        428.5      169.2        271.8
==============  =====  =========  ===========  =========  ===========  =========
