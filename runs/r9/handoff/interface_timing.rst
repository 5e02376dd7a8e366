The reference registers of run R9 (commit db0f155c22f146ed1cd3ef52bddbc8653a34cee4), from which the func SDC counts the port budgets, arrive at the times given in the following table, with the BUFx2 driver on the clock ports. Each corner is timed in a session of its own and has the register nearest its own mean arrival.

========  ======  ================================================  =========  ==========
Clock     Corner  Register                                          Late (ps)  Early (ps)
========  ======  ================================================  =========  ==========
core_clk  SS      ``u_window_bank_e0_b0.write_data[11]_reg``        278.4      238.0
core_clk  FF      ``u_window_intake.buffer_data[0]_reg``            187.5      161.0
apb_clk   SS      ``u_apb_reset_synchronizer.u_first``              174.6      153.1
apb_clk   FF      ``u_apb_registers.shadow_reference_poc[67]_reg``  113.7      98.3
========  ======  ================================================  =========  ==========

The worst slack on each interface of run R9 (commit db0f155c22f146ed1cd3ef52bddbc8653a34cee4) in func mode is given in the following table (ps), on the final extraction with a BUFx2 driver on every input and 4 fF on every output.

=========  ===  ===========  ========  =======  ========  =======
Interface  Dir  Budget (ns)  SS setup  SS hold  FF setup  FF hold
=========  ===  ===========  ========  =======  ========  =======
source     in   0.55         7.0       51.6     194.2     18.9
source     out  0.50         65.7      277.5    242.0     140.4
window     in   0.55         116.6     76.6     277.7     15.8
window     out  0.50         72.4      193.0    244.8     99.0
fetch      in   0.55         123.6     121.7    252.1     57.1
fetch      out  0.50         183.2     150.5    326.6     78.0
band       in   0.50         71.9      32.0     262.3     8.4
band       out  0.50         158.4     160.5    317.4     71.8
decided    in   0.45         184.6     50.7     349.8     14.6
decided    out  0.45         91.9      174.6    290.4     82.7
result     in   0.40         307.8     53.6     420.2     24.4
result     out  0.40         330.4     122.7    451.4     58.2
apb        in   4.0          5015.1    40.6     5505.1    13.5
apb        out  4.0          5781.5    105.8    5884.7    42.7
=========  ===  ===========  ========  =======  ========  =======
