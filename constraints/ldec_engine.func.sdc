# -----------------------------------------------------------------------------
# ldec_engine.func.sdc
# Engine partition constraints, mission mode
# -----------------------------------------------------------------------------

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Mode
# Scan shifting is off in mission mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAM views are typical only, so their delays carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Drive
# The clock pin is driven at the top by a BUFx12 of its tree, stronger than sign-off accepts for a port's
# stand-in, so it takes the inputs' BUFx4.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Output loads
# Each is a budget for the top: the worst extracted net of the six copies in the base and final tops of
# runs 71 and 72, plus a quarter for the nets that the next top run changes, rounded up to 5 fF.
set_load 50 [get_ports {ul_tag[*]}]
set_load 45 [get_ports {scan_out[*]}]
set_load 35 [get_ports {ul_data[*]}]
set_load 30 [get_ports ul_last]
set_load 25 [get_ports {ld_credit ul_req}]
set_load 20 [get_ports {st_busy ul_valid}]
set_load 15 [get_ports {ul_side[*]}]
set_load 10 [get_ports ul_pass]

# Design rule
set_max_transition 320 [current_design]

# Port budgets
# The top registers every engine port on its spine, and the engine registers them again inside, so each
# side of the boundary gets 400 ps of the 1000 ps cycle and the spine wire the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Load interface
set load_in [get_ports {ld_valid ld_first ld_llr[*] ld_tag[*]}]
set_input_delay {*}$outside -max 400 $load_in
set_input_delay {*}$outside -min 0   $load_in
set_output_delay {*}$outside -max 400 [get_ports ld_credit]
set_output_delay {*}$outside -min 0   [get_ports ld_credit]

# Unload interface
set unload_in  [get_ports {ul_grant ul_ready}]
set unload_out [get_ports {ul_req ul_valid ul_pass ul_last ul_data[*] ul_side[*] ul_tag[*]}]
set_input_delay  {*}$outside -max 400 $unload_in
set_input_delay  {*}$outside -min 0   $unload_in
set_output_delay {*}$outside -max 400 $unload_out
set_output_delay {*}$outside -min 0   $unload_out

# Configuration, status and reset
set control_in [get_ports {rst_n cfg_max_iter[*] cfg_early_stop cfg_threshold[*]}]
set_input_delay  {*}$outside -max 400 $control_in
set_input_delay  {*}$outside -min 0   $control_in
set_output_delay {*}$outside -max 400 [get_ports st_busy]
set_output_delay {*}$outside -min 0   [get_ports st_busy]

# Scan
set scan_ports_in [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max 400 $scan_ports_in
set_input_delay  {*}$outside -min 0   $scan_ports_in
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# Scan enable in the flow
# The flow reads this file with scan_en free, so that shift paths get hold repair. scan_en then has one
# core cycle to reach every scan flop through its buffer tree and the clock gates' test enables, which no
# tree meets, and the tree repair at 1 GHz only spends area. It switches only between shift cycles at
# 100 MHz, so the flow gives its setup the ten core cycles of one shift cycle and keeps its hold.
# Sign-off holds scan_en by case analysis and skips this.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path -setup -end 10 -from [get_ports scan_en]
    set_multicycle_path -hold  -end 9  -from [get_ports scan_en]
}
