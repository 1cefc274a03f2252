# ------------------------------------------------------------------------------
# ldec_engine.limits.toml
# Engine partition limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct    = 0.5
derate_percent = 5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeregfile_128x64 = 3.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name      = ["clk"]
modes     = ["func"]
period_ns = 1.0

[[timing.clock]]
name      = ["*"]
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_row_cycles"
max    = 3600

[[goal]]
figure = "die_area_um2"
max    = 22110

[[goal]]
figure = "power_mw"
max    = 62.0
