# ============================================================================
# lmb.toml : sign-off configuration of the lmb block
# ============================================================================

include = "signoff/lmb.limits.toml"
design  = "design.json"

[files]
synth = "build/lmb/synth.v"
odb   = "build/lmb/final.odb"
gds   = "build/lmb/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lmb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmb_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan, added after placement
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"
