# ------------------------------------------------------------------------------
# ldec_top.limits.toml
# Top level limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 24000

[limits]
ir_drop_pct    = 2.5
derate_percent = 5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name      = ["clk"]
modes     = ["func"]
period_ns = 1.0

[[timing.clock]]
name      = ["hclk"]
modes     = ["func"]
period_ns = 2.5

[[timing.clock]]
name      = ["*"]
modes     = ["shift"]
period_ns = 10.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.1]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.4]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_user_gbps"
min    = 2.98

[[goal]]
figure = "bench_engine_row_cycles"
max    = 3600

[[goal]]
figure = "power_mw"
max    = 380.0
