# ============================================================================
# cleome_mvr.toml -- Cleome-MVR sign-off configuration
# ============================================================================
include = "signoff/cleome_mvr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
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

# ---- Scan --------------------------------------------------------------------

[[inserted]]
hold   = { test_mode = 0, test_se = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"
