# ------------------------------------------------------------------------------
# ldec_top.toml
# Top level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ldec_top.limits.toml"
design  = "designs/ldec_top.json"

[files]
synth = "build/ldec_top/1_synth.v"
odb   = "build/ldec_top/final.odb"
gds   = "build/ldec_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldec_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldec_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The engine's views follow from its placed layout. Until they are listed, its ports come from the RTL.
[[macro]]
name = "ldec_engine"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
