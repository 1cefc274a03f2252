# -----------------------------------------------------------------------------
# finish.tcl
# Fill, extraction, final database and netlist
# -----------------------------------------------------------------------------

source flow/scripts/session.tcl
open_stage $run_dir/7_2_recover.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Fill
# Utilization is taken before the fillers, which the figures would count with the taps.
write_figures route
filler_placement $fill_cells
set violations [check_placement -verbose -report_file_name $run_dir/reports/finish_violations.rpt]
if {$violations ne "" && $violations > 0} {
    error "fill left $violations placement violations, see $run_dir/reports/finish_violations.rpt"
}
global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $run_dir/reports/finish_$net.rpt]} {
        error "supply net $net has unconnected pins after fill, see $run_dir/reports/finish_$net.rpt"
    }
}

# Results
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $run_dir/final.odb
write_def $run_dir/final.def
set physical_only [concat $fill_cells $kit_tap]
if {[info exists route_decap_cells]} { lappend physical_only {*}$route_decap_cells }
write_verilog -remove_cells $physical_only $run_dir/final.v

# Extraction
# One rule set serves both corners in this kit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $run_dir/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $run_dir/final.spef
}
# The port budgets count from the registers' mean clock arrival, which the SDC measures when it is
# read; read again on the extracted parasitics, as sign-off and the ECO read it. Read before them, the
# base top's final hold read -12.0 ps at FF on input-port paths where sign-off read +4.1 ps (run 60).
read_flow_sdc
set_propagated_clock [all_clocks]
require_constrained
write_figures final
write_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $run_dir/reports/final.electrical.rpt
