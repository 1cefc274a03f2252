# -----------------------------------------------------------------------------
# groute.tcl
# Global route to judge a floorplan's congestion
# -----------------------------------------------------------------------------

source flow/scripts/session.tcl
open_stage $run_dir/5_place.odb

# Layers and capacity
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the result even where it overflows, so that candidates can be compared
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $run_dir/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Results
write_figures groute
write_timing groute
write_db $run_dir/6_groute.odb

# The congestion map exists only in this session.
if {[gui::enabled]} {
    set ::env(STAGE) 6_groute
    source flow/scripts/picture.tcl
}
