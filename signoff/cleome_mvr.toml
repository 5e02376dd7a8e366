# ============================================================================
# cleome_mvr.toml -- Cleome-MVR sign-off configuration
# ============================================================================
include = "signoff/cleome_mvr.limits.toml"
design  = "design.json"
patience = 4

# A trial run on an earlier stage's database: -D layout=build/flow/4_place
[vars]
layout = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb   = "$layout.odb"
gds   = "build/flow/6_final.gds"

# ---- Memories ----------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ---- Timing modes ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ---- Port environment -------------------------------------------------------
# Every port is driven by a two-stage kit buffer and loads 4 fF

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In scan modes the function ports are timed to the shift clock of their group
# at the test pins' budget

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ---- Scan --------------------------------------------------------------------

[[inserted]]
hold   = { test_mode = 0, test_se = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# ---- Structure ---------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[31]", "apb_prdata[29]", "apb_prdata[28]", "apb_prdata[25]", "apb_prdata[23]", "apb_prdata[21]", "apb_prdata[19]"]
reason = "no register has these bits and the ID register holds 0 in them"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[1]", "apb_paddr[0]", "apb_pwdata[31]", "apb_pwdata[30]", "apb_pwdata[29]", "apb_pwdata[28]", "apb_pwdata[27]", "apb_pwdata[26]", "apb_pwdata[25]", "apb_pwdata[24]", "apb_pwdata[23]", "apb_pwdata[22]", "apb_pwdata[21]", "apb_pwdata[20]", "apb_pwdata[19]", "apb_pwdata[18]", "apb_pwdata[17]", "band_data[63]", "band_data[62]", "band_data[61]", "band_data[60]", "band_data[59]", "band_data[58]", "band_data[57]", "band_data[56]", "band_data[55]", "band_data[54]", "band_data[53]", "band_data[52]", "band_data[51]", "band_data[50]", "decided_data[63]", "decided_data[62]", "decided_data[61]", "decided_data[60]", "decided_data[59]", "decided_data[58]", "decided_data[57]", "decided_data[56]", "decided_data[55]", "decided_data[54]", "decided_data[53]", "decided_data[52]", "decided_data[51]", "decided_data[50]"]
reason = "word-aligned APB addresses, register bits above 16, and vector entry bits 63 to 50, which the interface specification leaves unused"

# ---- Crossings ---------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_synchronizer.u_first", "u_core_reset_synchronizer.u_second"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_synchronizer.u_first", "u_apb_reset_synchronizer.u_second"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_active_reg", "bist_done_reg", "bist_fail_reg", "bist_refused_reg", "core_idle_reg", "u_apb_registers.clear_toggle_reg", "u_apb_registers.commit_acknowledge[*]_reg", "u_apb_registers.commit_request[*]_reg", "u_apb_registers.decided_unexpected_sticky_reg", "u_apb_registers.result_late_sticky_reg", "u_apb_registers.start_request_reg"]
reason = "status levels, the commit and BIST request and acknowledge levels, and the sticky-clear toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.shadow_reference_poc[*]_reg", "u_apb_registers.shadow_reference_long_term[*]_reg", "u_apb_registers.shadow_reference_count[*]_reg", "u_apb_registers.shadow_lambda[*]_reg", "u_apb_registers.shadow_current_poc[*]_reg", "u_apb_registers.shadow_collocated_poc[*]_reg"]
reason = "the shadow bank is locked while its commit request is set, and the active bank loads it under an enable from the synchronized request"
