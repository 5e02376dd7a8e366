The reference registers of run R10 (commit d6a0528f75218ef15283612245d5c96f32ff657a), from which the func SDC counts the port budgets, arrive at the times given in the following table, with the BUFx2 driver on the clock ports. Each corner is timed in a session of its own and has the register nearest its own mean arrival.

========  ======  ================================================  =========  ==========
Clock     Corner  Register                                          Late (ps)  Early (ps)
========  ======  ================================================  =========  ==========
core_clk  SS      ``u_sad_engine_e0.difference[318]_reg``           282.3      241.6
core_clk  FF      ``u_sad_engine_e1.window_pixel[133]_reg``         188.9      164.1
apb_clk   SS      ``u_apb_reset_synchronizer.u_first``              175.4      153.8
apb_clk   FF      ``u_apb_registers.shadow_reference_poc[67]_reg``  114.2      98.8
========  ======  ================================================  =========  ==========

The worst slack on each interface of run R10 (commit d6a0528f75218ef15283612245d5c96f32ff657a) in func mode is given in the following table (ps), on the final extraction with a BUFx2 driver on every input and 4 fF on every output.

=========  ===  ===========  ========  =======  ========  =======
Interface  Dir  Budget (ns)  SS setup  SS hold  FF setup  FF hold
=========  ===  ===========  ========  =======  ========  =======
source     in   0.55         17.9      41.4     202.8     15.6
source     out  0.50         58.3      268.3    232.2     134.4
window     in   0.55         105.5     72.8     272.2     16.0
window     out  0.50         58.5      191.9    232.0     96.7
fetch      in   0.55         115.3     129.5    247.2     63.1
fetch      out  0.50         201.7     146.1    323.2     75.6
band       in   0.50         67.8      38.1     260.9     15.1
band       out  0.50         150.7     153.9    308.3     65.6
decided    in   0.45         177.3     58.9     345.1     13.8
decided    out  0.45         86.1      169.0    286.4     77.8
result     in   0.40         302.5     58.5     417.9     28.4
result     out  0.40         347.1     118.8    458.3     55.0
apb        in   4.0          5024.2    40.5     5509.1    13.8
apb        out  4.0          5781.2    106.4    5884.6    42.6
=========  ===  ===========  ========  =======  ========  =======
