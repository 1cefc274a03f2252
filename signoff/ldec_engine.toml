# ------------------------------------------------------------------------------
# ldec_engine.toml
# Engine partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ldec_engine.limits.toml"
design  = "designs/ldec_engine.json"

[files]
synth = "build/ldec_engine/1_synth.v"
odb   = "build/ldec_engine/final.odb"
gds   = "build/ldec_engine/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldec_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldec_engine.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
