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
# Port budgets
# ------------------------------------------------------------------------------

# The specification's slew limit, which the SDC sets on the whole design
[timing]
max_slew_ns = 0.32

# The top drives and captures every engine port from its spine registers, so
# the engine gets 400 ps of each 1.0 ns cycle for the wire and the top's
# register, and keeps 600 ps for its own port logic.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Each output's load is the top's budget from the SDC. The first entry that
# matches a key binds, so these stand ahead of the default.
[[timing.port]]
name    = ["ul_tag*"]
load_ff = 50.0

[[timing.port]]
name    = ["scan_out*"]
load_ff = 45.0

[[timing.port]]
name    = ["ul_data*"]
load_ff = 35.0

[[timing.port]]
name    = ["ul_last"]
load_ff = 30.0

[[timing.port]]
name    = ["ld_credit"]
load_ff = 25.0

[[timing.port]]
name    = ["ul_req"]
load_ff = 25.0

[[timing.port]]
name    = ["st_busy"]
load_ff = 20.0

[[timing.port]]
name    = ["ul_valid"]
load_ff = 20.0

[[timing.port]]
name    = ["ul_side*"]
load_ff = 15.0

[[timing.port]]
name    = ["ul_pass"]
load_ff = 10.0

# The clock pin takes the inputs' stand-in driver (see the SDC).
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_threshold"]
reason = "the base revision carries the final revision's weak-bit threshold port, which only the final revision reads"

[[allow]]
what   = "constant_output"
names  = ["ul_side[0]", "ul_side[1]", "ul_side[2]", "ul_side[3]"]
reason = "the base revision computes no weak flags, so its unload drives ul_side low; the final revision drives it from the flags"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "ldec_load"
text   = ["end else if (beat_valid & beat_first) begin"]
reason = "a first beat reaches a slot that is neither free nor loading only without a credit, which the load rules forbid"
