# ============================================================================
# cleome_mvr.toml -- Cleome-MVR sign-off configuration
# ============================================================================
include = "signoff/cleome_mvr.limits.toml"
design  = "design.json"
patience = 4

# A trial run on another build or an earlier stage: -D flow=build/trial -D stage=4_place
[vars]
flow  = "build/flow"
stage = "6_final"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/6_final.gds"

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
scheme = "other"
from   = ["*"]
to     = ["test_so*"]
modes  = ["func", "mbist"]
reason = "a chain's last flop may be on apb_clk, and its scan output is read only in the scan modes, where every chain shifts on one shift clock"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_active_reg", "bist_done_reg", "bist_fail_reg", "bist_refused_reg", "core_idle_reg", "u_apb_registers.clear_toggle_reg", "u_apb_registers.commit_acknowledge[*]_reg", "u_apb_registers.commit_request[*]_reg", "u_apb_registers.decided_unexpected_sticky_reg", "u_apb_registers.result_late_sticky_reg", "u_apb_registers.start_request_reg"]
reason = "status levels, the commit and BIST request and acknowledge levels, and the sticky-clear toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.shadow_reference_poc[*]_reg", "u_apb_registers.shadow_reference_long_term[*]_reg", "u_apb_registers.shadow_reference_count[*]_reg", "u_apb_registers.shadow_lambda[*]_reg", "u_apb_registers.shadow_current_poc[*]_reg", "u_apb_registers.shadow_collocated_poc[*]_reg"]
reason = "the shadow bank is locked while its commit request is set, and the active bank loads it under an enable from the synchronized request"

# ---- Equivalence with the RTL ------------------------------------------------

[[retimed]]
registers = ["u_distance_scaler.factor_sum", "u_distance_scaler.vector_sum", "u_region_sequencer.corner_x", "u_region_sequencer.corner_y"]
reason    = "synthesis drops the low bits of these sums that are always zero, so the registers they feed are compared over random runs"

# ---- Power ------------------------------------------------------------------
# Generated by scripts/bump_sources.py from the bump list that flow/pdn.tcl
# writes; the outline is fixed, so the bumps are too
[power]
sources.VDD = [["M9", 8.16, 11.66], ["M9", 8.16, 13.66], ["M9", 8.16, 15.66], ["M9", 8.16, 17.66], ["M9", 8.16, 19.66], ["M9", 8.16, 21.66], ["M9", 8.16, 23.66], ["M9", 8.16, 25.66], ["M9", 8.16, 27.66], ["M9", 12.66, 11.66], ["M9", 12.66, 13.66], ["M9", 12.66, 15.66], ["M9", 12.66, 17.66], ["M9", 12.66, 19.66], ["M9", 12.66, 21.66], ["M9", 12.66, 23.66], ["M9", 12.66, 25.66], ["M9", 12.66, 27.66], ["M9", 17.16, 11.66], ["M9", 17.16, 13.66], ["M9", 17.16, 15.66], ["M9", 17.16, 17.66], ["M9", 17.16, 19.66], ["M9", 17.16, 21.66], ["M9", 17.16, 23.66], ["M9", 17.16, 25.66], ["M9", 17.16, 27.66], ["M9", 21.66, 11.66], ["M9", 21.66, 13.66], ["M9", 21.66, 15.66], ["M9", 21.66, 17.66], ["M9", 21.66, 19.66], ["M9", 21.66, 21.66], ["M9", 21.66, 23.66], ["M9", 21.66, 25.66], ["M9", 21.66, 27.66], ["M9", 8.16, 61.66], ["M9", 8.16, 63.66], ["M9", 8.16, 65.66], ["M9", 8.16, 67.66], ["M9", 8.16, 69.66], ["M9", 8.16, 71.66], ["M9", 8.16, 73.66], ["M9", 8.16, 75.66], ["M9", 8.16, 77.66], ["M9", 12.66, 61.66], ["M9", 12.66, 63.66], ["M9", 12.66, 65.66], ["M9", 12.66, 67.66], ["M9", 12.66, 69.66], ["M9", 12.66, 71.66], ["M9", 12.66, 73.66], ["M9", 12.66, 75.66], ["M9", 12.66, 77.66], ["M9", 17.16, 61.66], ["M9", 17.16, 63.66], ["M9", 17.16, 65.66], ["M9", 17.16, 67.66], ["M9", 17.16, 69.66], ["M9", 17.16, 71.66], ["M9", 17.16, 73.66], ["M9", 17.16, 75.66], ["M9", 17.16, 77.66], ["M9", 21.66, 61.66], ["M9", 21.66, 63.66], ["M9", 21.66, 65.66], ["M9", 21.66, 67.66], ["M9", 21.66, 69.66], ["M9", 21.66, 71.66], ["M9", 21.66, 73.66], ["M9", 21.66, 75.66], ["M9", 21.66, 77.66], ["M9", 8.16, 111.66], ["M9", 8.16, 113.66], ["M9", 8.16, 115.66], ["M9", 8.16, 117.66], ["M9", 8.16, 119.66], ["M9", 8.16, 121.66], ["M9", 8.16, 123.66], ["M9", 8.16, 125.66], ["M9", 8.16, 127.66], ["M9", 12.66, 111.66], ["M9", 12.66, 113.66], ["M9", 12.66, 115.66], ["M9", 12.66, 117.66], ["M9", 12.66, 119.66], ["M9", 12.66, 121.66], ["M9", 12.66, 123.66], ["M9", 12.66, 125.66], ["M9", 12.66, 127.66], ["M9", 17.16, 111.66], ["M9", 17.16, 113.66], ["M9", 17.16, 115.66], ["M9", 17.16, 117.66], ["M9", 17.16, 119.66], ["M9", 17.16, 121.66], ["M9", 17.16, 123.66], ["M9", 17.16, 125.66], ["M9", 17.16, 127.66], ["M9", 21.66, 111.66], ["M9", 21.66, 113.66], ["M9", 21.66, 115.66], ["M9", 21.66, 117.66], ["M9", 21.66, 119.66], ["M9", 21.66, 121.66], ["M9", 21.66, 123.66], ["M9", 21.66, 125.66], ["M9", 21.66, 127.66], ["M9", 58.16, 11.66], ["M9", 58.16, 13.66], ["M9", 58.16, 15.66], ["M9", 58.16, 17.66], ["M9", 58.16, 19.66], ["M9", 58.16, 21.66], ["M9", 58.16, 23.66], ["M9", 58.16, 25.66], ["M9", 58.16, 27.66], ["M9", 62.66, 11.66], ["M9", 62.66, 13.66], ["M9", 62.66, 15.66], ["M9", 62.66, 17.66], ["M9", 62.66, 19.66], ["M9", 62.66, 21.66], ["M9", 62.66, 23.66], ["M9", 62.66, 25.66], ["M9", 62.66, 27.66], ["M9", 67.16, 11.66], ["M9", 67.16, 13.66], ["M9", 67.16, 15.66], ["M9", 67.16, 17.66], ["M9", 67.16, 19.66], ["M9", 67.16, 21.66], ["M9", 67.16, 23.66], ["M9", 67.16, 25.66], ["M9", 67.16, 27.66], ["M9", 71.66, 11.66], ["M9", 71.66, 13.66], ["M9", 71.66, 15.66], ["M9", 71.66, 17.66], ["M9", 71.66, 19.66], ["M9", 71.66, 21.66], ["M9", 71.66, 23.66], ["M9", 71.66, 25.66], ["M9", 71.66, 27.66], ["M9", 58.16, 61.66], ["M9", 58.16, 63.66], ["M9", 58.16, 65.66], ["M9", 58.16, 67.66], ["M9", 58.16, 69.66], ["M9", 58.16, 71.66], ["M9", 58.16, 73.66], ["M9", 58.16, 75.66], ["M9", 58.16, 77.66], ["M9", 62.66, 61.66], ["M9", 62.66, 63.66], ["M9", 62.66, 65.66], ["M9", 62.66, 67.66], ["M9", 62.66, 69.66], ["M9", 62.66, 71.66], ["M9", 62.66, 73.66], ["M9", 62.66, 75.66], ["M9", 62.66, 77.66], ["M9", 67.16, 61.66], ["M9", 67.16, 63.66], ["M9", 67.16, 65.66], ["M9", 67.16, 67.66], ["M9", 67.16, 69.66], ["M9", 67.16, 71.66], ["M9", 67.16, 73.66], ["M9", 67.16, 75.66], ["M9", 67.16, 77.66], ["M9", 71.66, 61.66], ["M9", 71.66, 63.66], ["M9", 71.66, 65.66], ["M9", 71.66, 67.66], ["M9", 71.66, 69.66], ["M9", 71.66, 71.66], ["M9", 71.66, 73.66], ["M9", 71.66, 75.66], ["M9", 71.66, 77.66], ["M9", 58.16, 111.66], ["M9", 58.16, 113.66], ["M9", 58.16, 115.66], ["M9", 58.16, 117.66], ["M9", 58.16, 119.66], ["M9", 58.16, 121.66], ["M9", 58.16, 123.66], ["M9", 58.16, 125.66], ["M9", 58.16, 127.66], ["M9", 62.66, 111.66], ["M9", 62.66, 113.66], ["M9", 62.66, 115.66], ["M9", 62.66, 117.66], ["M9", 62.66, 119.66], ["M9", 62.66, 121.66], ["M9", 62.66, 123.66], ["M9", 62.66, 125.66], ["M9", 62.66, 127.66], ["M9", 67.16, 111.66], ["M9", 67.16, 113.66], ["M9", 67.16, 115.66], ["M9", 67.16, 117.66], ["M9", 67.16, 119.66], ["M9", 67.16, 121.66], ["M9", 67.16, 123.66], ["M9", 67.16, 125.66], ["M9", 67.16, 127.66], ["M9", 71.66, 111.66], ["M9", 71.66, 113.66], ["M9", 71.66, 115.66], ["M9", 71.66, 117.66], ["M9", 71.66, 119.66], ["M9", 71.66, 121.66], ["M9", 71.66, 123.66], ["M9", 71.66, 125.66], ["M9", 71.66, 127.66], ["M9", 108.16, 11.66], ["M9", 108.16, 13.66], ["M9", 108.16, 15.66], ["M9", 108.16, 17.66], ["M9", 108.16, 19.66], ["M9", 108.16, 21.66], ["M9", 108.16, 23.66], ["M9", 108.16, 25.66], ["M9", 108.16, 27.66], ["M9", 112.66, 11.66], ["M9", 112.66, 13.66], ["M9", 112.66, 15.66], ["M9", 112.66, 17.66], ["M9", 112.66, 19.66], ["M9", 112.66, 21.66], ["M9", 112.66, 23.66], ["M9", 112.66, 25.66], ["M9", 112.66, 27.66], ["M9", 117.16, 11.66], ["M9", 117.16, 13.66], ["M9", 117.16, 15.66], ["M9", 117.16, 17.66], ["M9", 117.16, 19.66], ["M9", 117.16, 21.66], ["M9", 117.16, 23.66], ["M9", 117.16, 25.66], ["M9", 117.16, 27.66], ["M9", 121.66, 11.66], ["M9", 121.66, 13.66], ["M9", 121.66, 15.66], ["M9", 121.66, 17.66], ["M9", 121.66, 19.66], ["M9", 121.66, 21.66], ["M9", 121.66, 23.66], ["M9", 121.66, 25.66], ["M9", 121.66, 27.66], ["M9", 108.16, 61.66], ["M9", 108.16, 63.66], ["M9", 108.16, 65.66], ["M9", 108.16, 67.66], ["M9", 108.16, 69.66], ["M9", 108.16, 71.66], ["M9", 108.16, 73.66], ["M9", 108.16, 75.66], ["M9", 108.16, 77.66], ["M9", 112.66, 61.66], ["M9", 112.66, 63.66], ["M9", 112.66, 65.66], ["M9", 112.66, 67.66], ["M9", 112.66, 69.66], ["M9", 112.66, 71.66], ["M9", 112.66, 73.66], ["M9", 112.66, 75.66], ["M9", 112.66, 77.66], ["M9", 117.16, 61.66], ["M9", 117.16, 63.66], ["M9", 117.16, 65.66], ["M9", 117.16, 67.66], ["M9", 117.16, 69.66], ["M9", 117.16, 71.66], ["M9", 117.16, 73.66], ["M9", 117.16, 75.66], ["M9", 117.16, 77.66], ["M9", 121.66, 61.66], ["M9", 121.66, 63.66], ["M9", 121.66, 65.66], ["M9", 121.66, 67.66], ["M9", 121.66, 69.66], ["M9", 121.66, 71.66], ["M9", 121.66, 73.66], ["M9", 121.66, 75.66], ["M9", 121.66, 77.66], ["M9", 108.16, 111.66], ["M9", 108.16, 113.66], ["M9", 108.16, 115.66], ["M9", 108.16, 117.66], ["M9", 108.16, 119.66], ["M9", 108.16, 121.66], ["M9", 108.16, 123.66], ["M9", 108.16, 125.66], ["M9", 108.16, 127.66], ["M9", 112.66, 111.66], ["M9", 112.66, 113.66], ["M9", 112.66, 115.66], ["M9", 112.66, 117.66], ["M9", 112.66, 119.66], ["M9", 112.66, 121.66], ["M9", 112.66, 123.66], ["M9", 112.66, 125.66], ["M9", 112.66, 127.66], ["M9", 117.16, 111.66], ["M9", 117.16, 113.66], ["M9", 117.16, 115.66], ["M9", 117.16, 117.66], ["M9", 117.16, 119.66], ["M9", 117.16, 121.66], ["M9", 117.16, 123.66], ["M9", 117.16, 125.66], ["M9", 117.16, 127.66], ["M9", 121.66, 111.66], ["M9", 121.66, 113.66], ["M9", 121.66, 115.66], ["M9", 121.66, 117.66], ["M9", 121.66, 119.66], ["M9", 121.66, 121.66], ["M9", 121.66, 123.66], ["M9", 121.66, 125.66], ["M9", 121.66, 127.66], ["M9", 158.16, 11.66], ["M9", 158.16, 13.66], ["M9", 158.16, 15.66], ["M9", 158.16, 17.66], ["M9", 158.16, 19.66], ["M9", 158.16, 21.66], ["M9", 158.16, 23.66], ["M9", 158.16, 25.66], ["M9", 158.16, 27.66], ["M9", 162.66, 11.66], ["M9", 162.66, 13.66], ["M9", 162.66, 15.66], ["M9", 162.66, 17.66], ["M9", 162.66, 19.66], ["M9", 162.66, 21.66], ["M9", 162.66, 23.66], ["M9", 162.66, 25.66], ["M9", 162.66, 27.66], ["M9", 167.16, 11.66], ["M9", 167.16, 13.66], ["M9", 167.16, 15.66], ["M9", 167.16, 17.66], ["M9", 167.16, 19.66], ["M9", 167.16, 21.66], ["M9", 167.16, 23.66], ["M9", 167.16, 25.66], ["M9", 167.16, 27.66], ["M9", 171.66, 11.66], ["M9", 171.66, 13.66], ["M9", 171.66, 15.66], ["M9", 171.66, 17.66], ["M9", 171.66, 19.66], ["M9", 171.66, 21.66], ["M9", 171.66, 23.66], ["M9", 171.66, 25.66], ["M9", 171.66, 27.66], ["M9", 158.16, 61.66], ["M9", 158.16, 63.66], ["M9", 158.16, 65.66], ["M9", 158.16, 67.66], ["M9", 158.16, 69.66], ["M9", 158.16, 71.66], ["M9", 158.16, 73.66], ["M9", 158.16, 75.66], ["M9", 158.16, 77.66], ["M9", 162.66, 61.66], ["M9", 162.66, 63.66], ["M9", 162.66, 65.66], ["M9", 162.66, 67.66], ["M9", 162.66, 69.66], ["M9", 162.66, 71.66], ["M9", 162.66, 73.66], ["M9", 162.66, 75.66], ["M9", 162.66, 77.66], ["M9", 167.16, 61.66], ["M9", 167.16, 63.66], ["M9", 167.16, 65.66], ["M9", 167.16, 67.66], ["M9", 167.16, 69.66], ["M9", 167.16, 71.66], ["M9", 167.16, 73.66], ["M9", 167.16, 75.66], ["M9", 167.16, 77.66], ["M9", 171.66, 61.66], ["M9", 171.66, 63.66], ["M9", 171.66, 65.66], ["M9", 171.66, 67.66], ["M9", 171.66, 69.66], ["M9", 171.66, 71.66], ["M9", 171.66, 73.66], ["M9", 171.66, 75.66], ["M9", 171.66, 77.66], ["M9", 158.16, 111.66], ["M9", 158.16, 113.66], ["M9", 158.16, 115.66], ["M9", 158.16, 117.66], ["M9", 158.16, 119.66], ["M9", 158.16, 121.66], ["M9", 158.16, 123.66], ["M9", 158.16, 125.66], ["M9", 158.16, 127.66], ["M9", 162.66, 111.66], ["M9", 162.66, 113.66], ["M9", 162.66, 115.66], ["M9", 162.66, 117.66], ["M9", 162.66, 119.66], ["M9", 162.66, 121.66], ["M9", 162.66, 123.66], ["M9", 162.66, 125.66], ["M9", 162.66, 127.66], ["M9", 167.16, 111.66], ["M9", 167.16, 113.66], ["M9", 167.16, 115.66], ["M9", 167.16, 117.66], ["M9", 167.16, 119.66], ["M9", 167.16, 121.66], ["M9", 167.16, 123.66], ["M9", 167.16, 125.66], ["M9", 167.16, 127.66], ["M9", 171.66, 111.66], ["M9", 171.66, 113.66], ["M9", 171.66, 115.66], ["M9", 171.66, 117.66], ["M9", 171.66, 119.66], ["M9", 171.66, 121.66], ["M9", 171.66, 123.66], ["M9", 171.66, 125.66], ["M9", 171.66, 127.66]]
sources.VSS = [["M9", 33.16, 36.66], ["M9", 33.16, 38.66], ["M9", 33.16, 40.66], ["M9", 33.16, 42.66], ["M9", 33.16, 44.66], ["M9", 33.16, 46.66], ["M9", 33.16, 48.66], ["M9", 33.16, 50.66], ["M9", 33.16, 52.66], ["M9", 37.66, 36.66], ["M9", 37.66, 38.66], ["M9", 37.66, 40.66], ["M9", 37.66, 42.66], ["M9", 37.66, 44.66], ["M9", 37.66, 46.66], ["M9", 37.66, 48.66], ["M9", 37.66, 50.66], ["M9", 37.66, 52.66], ["M9", 42.16, 36.66], ["M9", 42.16, 38.66], ["M9", 42.16, 40.66], ["M9", 42.16, 42.66], ["M9", 42.16, 44.66], ["M9", 42.16, 46.66], ["M9", 42.16, 48.66], ["M9", 42.16, 50.66], ["M9", 42.16, 52.66], ["M9", 46.66, 36.66], ["M9", 46.66, 38.66], ["M9", 46.66, 40.66], ["M9", 46.66, 42.66], ["M9", 46.66, 44.66], ["M9", 46.66, 46.66], ["M9", 46.66, 48.66], ["M9", 46.66, 50.66], ["M9", 46.66, 52.66], ["M9", 33.16, 86.66], ["M9", 33.16, 88.66], ["M9", 33.16, 90.66], ["M9", 33.16, 92.66], ["M9", 33.16, 94.66], ["M9", 33.16, 96.66], ["M9", 33.16, 98.66], ["M9", 33.16, 100.66], ["M9", 33.16, 102.66], ["M9", 37.66, 86.66], ["M9", 37.66, 88.66], ["M9", 37.66, 90.66], ["M9", 37.66, 92.66], ["M9", 37.66, 94.66], ["M9", 37.66, 96.66], ["M9", 37.66, 98.66], ["M9", 37.66, 100.66], ["M9", 37.66, 102.66], ["M9", 42.16, 86.66], ["M9", 42.16, 88.66], ["M9", 42.16, 90.66], ["M9", 42.16, 92.66], ["M9", 42.16, 94.66], ["M9", 42.16, 96.66], ["M9", 42.16, 98.66], ["M9", 42.16, 100.66], ["M9", 42.16, 102.66], ["M9", 46.66, 86.66], ["M9", 46.66, 88.66], ["M9", 46.66, 90.66], ["M9", 46.66, 92.66], ["M9", 46.66, 94.66], ["M9", 46.66, 96.66], ["M9", 46.66, 98.66], ["M9", 46.66, 100.66], ["M9", 46.66, 102.66], ["M9", 83.16, 36.66], ["M9", 83.16, 38.66], ["M9", 83.16, 40.66], ["M9", 83.16, 42.66], ["M9", 83.16, 44.66], ["M9", 83.16, 46.66], ["M9", 83.16, 48.66], ["M9", 83.16, 50.66], ["M9", 83.16, 52.66], ["M9", 87.66, 36.66], ["M9", 87.66, 38.66], ["M9", 87.66, 40.66], ["M9", 87.66, 42.66], ["M9", 87.66, 44.66], ["M9", 87.66, 46.66], ["M9", 87.66, 48.66], ["M9", 87.66, 50.66], ["M9", 87.66, 52.66], ["M9", 92.16, 36.66], ["M9", 92.16, 38.66], ["M9", 92.16, 40.66], ["M9", 92.16, 42.66], ["M9", 92.16, 44.66], ["M9", 92.16, 46.66], ["M9", 92.16, 48.66], ["M9", 92.16, 50.66], ["M9", 92.16, 52.66], ["M9", 96.66, 36.66], ["M9", 96.66, 38.66], ["M9", 96.66, 40.66], ["M9", 96.66, 42.66], ["M9", 96.66, 44.66], ["M9", 96.66, 46.66], ["M9", 96.66, 48.66], ["M9", 96.66, 50.66], ["M9", 96.66, 52.66], ["M9", 83.16, 86.66], ["M9", 83.16, 88.66], ["M9", 83.16, 90.66], ["M9", 83.16, 92.66], ["M9", 83.16, 94.66], ["M9", 83.16, 96.66], ["M9", 83.16, 98.66], ["M9", 83.16, 100.66], ["M9", 83.16, 102.66], ["M9", 87.66, 86.66], ["M9", 87.66, 88.66], ["M9", 87.66, 90.66], ["M9", 87.66, 92.66], ["M9", 87.66, 94.66], ["M9", 87.66, 96.66], ["M9", 87.66, 98.66], ["M9", 87.66, 100.66], ["M9", 87.66, 102.66], ["M9", 92.16, 86.66], ["M9", 92.16, 88.66], ["M9", 92.16, 90.66], ["M9", 92.16, 92.66], ["M9", 92.16, 94.66], ["M9", 92.16, 96.66], ["M9", 92.16, 98.66], ["M9", 92.16, 100.66], ["M9", 92.16, 102.66], ["M9", 96.66, 86.66], ["M9", 96.66, 88.66], ["M9", 96.66, 90.66], ["M9", 96.66, 92.66], ["M9", 96.66, 94.66], ["M9", 96.66, 96.66], ["M9", 96.66, 98.66], ["M9", 96.66, 100.66], ["M9", 96.66, 102.66], ["M9", 133.16, 36.66], ["M9", 133.16, 38.66], ["M9", 133.16, 40.66], ["M9", 133.16, 42.66], ["M9", 133.16, 44.66], ["M9", 133.16, 46.66], ["M9", 133.16, 48.66], ["M9", 133.16, 50.66], ["M9", 133.16, 52.66], ["M9", 137.66, 36.66], ["M9", 137.66, 38.66], ["M9", 137.66, 40.66], ["M9", 137.66, 42.66], ["M9", 137.66, 44.66], ["M9", 137.66, 46.66], ["M9", 137.66, 48.66], ["M9", 137.66, 50.66], ["M9", 137.66, 52.66], ["M9", 142.16, 36.66], ["M9", 142.16, 38.66], ["M9", 142.16, 40.66], ["M9", 142.16, 42.66], ["M9", 142.16, 44.66], ["M9", 142.16, 46.66], ["M9", 142.16, 48.66], ["M9", 142.16, 50.66], ["M9", 142.16, 52.66], ["M9", 146.66, 36.66], ["M9", 146.66, 38.66], ["M9", 146.66, 40.66], ["M9", 146.66, 42.66], ["M9", 146.66, 44.66], ["M9", 146.66, 46.66], ["M9", 146.66, 48.66], ["M9", 146.66, 50.66], ["M9", 146.66, 52.66], ["M9", 133.16, 86.66], ["M9", 133.16, 88.66], ["M9", 133.16, 90.66], ["M9", 133.16, 92.66], ["M9", 133.16, 94.66], ["M9", 133.16, 96.66], ["M9", 133.16, 98.66], ["M9", 133.16, 100.66], ["M9", 133.16, 102.66], ["M9", 137.66, 86.66], ["M9", 137.66, 88.66], ["M9", 137.66, 90.66], ["M9", 137.66, 92.66], ["M9", 137.66, 94.66], ["M9", 137.66, 96.66], ["M9", 137.66, 98.66], ["M9", 137.66, 100.66], ["M9", 137.66, 102.66], ["M9", 142.16, 86.66], ["M9", 142.16, 88.66], ["M9", 142.16, 90.66], ["M9", 142.16, 92.66], ["M9", 142.16, 94.66], ["M9", 142.16, 96.66], ["M9", 142.16, 98.66], ["M9", 142.16, 100.66], ["M9", 142.16, 102.66], ["M9", 146.66, 86.66], ["M9", 146.66, 88.66], ["M9", 146.66, 90.66], ["M9", 146.66, 92.66], ["M9", 146.66, 94.66], ["M9", 146.66, 96.66], ["M9", 146.66, 98.66], ["M9", 146.66, 100.66], ["M9", 146.66, 102.66]]

# Power is taken over the densest 3,072 ns of the workload, one region of each
# channel, because the run's reset, configuration and drain dilute the average
# that the IR limit applies to
from_ns = 1024
to_ns   = 4096
