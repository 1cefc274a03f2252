# -----------------------------------------------------------------------------
# ldec_top.func.sdc
# Top level constraints, mission mode
# -----------------------------------------------------------------------------

# Clocks
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# Mode
# The reset synchroniser is in the path in mission mode.
set_case_analysis 0 [get_ports scan_mode]
# Scan shifting is off in mission mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAM views are typical only, so their delays carry 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Design rule
# The specification's slew limit holds at every pin: the engines' input pins and the ports carry
# none in their views, and the routed base top read 450 ps at an engine's scan input and 414.6 ps at
# an hrdata port (run 60).
set_max_transition 320 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# AHB-Lite slave (hclk)
set ahb_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric_outside -max 1250 $ahb_in
set_input_delay  {*}$fabric_outside -min 0    $ahb_in
set_output_delay {*}$fabric_outside -max 1100 $ahb_out
set_output_delay {*}$fabric_outside -min 0    $ahb_out

# Row ingress (clk)
set ingress_in [get_ports {in_valid in_first in_retry in_llr[*] in_mask[*] in_tag[*]}]
set_input_delay  {*}$core_outside -max 500 $ingress_in
set_input_delay  {*}$core_outside -min 0   $ingress_in
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0   [get_ports in_ready]

# Result output (clk)
set output_out [get_ports {out_valid out_pass out_last out_data[*] out_side[*] out_tag[*]}]
set_input_delay  {*}$core_outside -max 500 [get_ports out_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports out_ready]
set_output_delay {*}$core_outside -max 400 $output_out
set_output_delay {*}$core_outside -min 0   $output_out

# Scan (clk)
set scan_ports_in [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core_outside -max 500 $scan_ports_in
set_input_delay  {*}$core_outside -min 0   $scan_ports_in

# Scan paths in mission mode
# scan_en is 0, so every scan multiplexer selects D. scan_in reaches only SI pins (the chain heads of the
# engines and of the top), the lockup latches drive only SI pins, and scan_out repeats a chain's last
# register, which nothing outside reads. The scan shift check traces the netlist to show this. Setup on
# these paths is timed in the shift mode at its own clock, and hold stays here except on the lockup
# latch's crossing.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
    # Lockup latches exist once the chains are stitched. The one between the clk and hclk chains starts
    # a crossing in this mode, so its path keeps a bound of one core cycle instead of a setup check.
    set_max_delay 1000 -ignore_clock_latency -from $scan_lockups
    set_false_path -hold -from $scan_lockups
}
# The chains are stitched one clock domain after the other, hclk last, so the last chain ends on an hclk
# register and its output counts from hclk.
set scan_ends [llength [get_ports {scan_out[*]}]]
set core_scan_out {}
for {set bit 0} {$bit < $scan_ends - 1} {incr bit} {
    lappend core_scan_out "scan_out\[$bit\]"
}
set fabric_scan_out "scan_out\[[expr {$scan_ends - 1}]\]"
set_output_delay {*}$core_outside   -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside   -min 0   [get_ports $core_scan_out]
set_output_delay {*}$fabric_outside -max 400 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0   [get_ports $fabric_scan_out]

# Scan enable in the flow
# The flow reads this file with scan_en free, so that shift paths get hold repair. scan_en then has one
# core cycle to reach every scan flop, hclk ones too, and each engine's own scan tree, which no tree
# meets. It switches only between shift cycles at 100 MHz, so the flow gives its setup the ten core
# cycles of one shift cycle and keeps its hold. Both counts are in capture cycles, so that hold stays
# at the launch edge on the paths into hclk too. Sign-off holds scan_en by case analysis and skips this.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path -setup -end 10 -from [get_ports scan_en]
    set_multicycle_path -hold  -end 9  -from [get_ports scan_en]
}

# Core reset
# rst_n asserts asynchronously and is released through u_core_reset_sync, so it has no clocked budget.
# Its path to the synchroniser is bounded instead, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The removal check of an asynchronous assertion is meaningless here, since release is synchronised.
# The flow checks it from a zero delay instead, so that hold repair also covers the shift mode, where
# the synchroniser is bypassed and rst_n is a clocked input with no minimum delay.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -hold -from [get_ports rst_n]
} else {
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
}

# Configuration crossing, hclk to clk
# The toggled request is sampled by the first stage of its synchroniser in the core domain. The bound
# keeps its skew to the held word within one core cycle.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells {u_cfg_cross.request_q*}] -to [get_pins {u_cfg_cross.u_request_sync.stage1_q*/D}]
# A synchroniser's first stage may go metastable by design, so the crossing has no hold check.
set_false_path -hold \
    -from [get_cells {u_cfg_cross.request_q*}] -to [get_pins {u_cfg_cross.u_request_sync.stage1_q*/D}]
# The held configuration word is stable from the request toggle until the acknowledge returns, and the core
# loads it only after the synchronised request, so its path into the core domain is bounded like the
# request's. Synthesis names the core's copy after the port it drives, so the core clock marks the end.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells {u_cfg_cross.hold_q*}] -to [get_clocks clk]
# The held word changes only while the core does not load it, so it has no hold check.
set_false_path -hold \
    -from [get_cells {u_cfg_cross.hold_q*}] -to [get_clocks clk]

# Configuration crossing, clk to hclk
# The acknowledge and the need flag each enter a two-flop synchroniser in the hclk domain.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells {u_cfg_cross.acknowledge_q* u_cfg_cross.need_q*}] \
    -to [get_pins {u_cfg_cross.u_acknowledge_sync.stage1_q*/D u_cfg_cross.u_need_sync.stage1_q*/D}]
# A synchroniser's first stage may go metastable by design, so the crossing has no hold check.
set_false_path -hold \
    -from [get_cells {u_cfg_cross.acknowledge_q* u_cfg_cross.need_q*}] \
    -to [get_pins {u_cfg_cross.u_acknowledge_sync.stage1_q*/D u_cfg_cross.u_need_sync.stage1_q*/D}]

# Status crossing, hclk to clk
# The snapshot request toggles into its synchroniser in the core domain.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells {u_status_cross.request_q*}] -to [get_pins {u_status_cross.u_request_sync.stage1_q*/D}]
# A synchroniser's first stage may go metastable by design, so the crossing has no hold check.
set_false_path -hold \
    -from [get_cells {u_status_cross.request_q*}] -to [get_pins {u_status_cross.u_request_sync.stage1_q*/D}]
# The clear request is held with the snapshot request and taken into the core domain only after its
# synchronised toggle.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells {u_status_cross.clear_hold_q*}] -to [get_clocks clk]
# The held clear request changes only while the core does not take it, so it has no hold check.
set_false_path -hold \
    -from [get_cells {u_status_cross.clear_hold_q*}] -to [get_clocks clk]

# Status crossing, clk to hclk
# The acknowledge toggles into its synchroniser in the hclk domain.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells {u_status_cross.acknowledge_q*}] -to [get_pins {u_status_cross.u_acknowledge_sync.stage1_q*/D}]
# A synchroniser's first stage may go metastable by design, so the crossing has no hold check.
set_false_path -hold \
    -from [get_cells {u_status_cross.acknowledge_q*}] -to [get_pins {u_status_cross.u_acknowledge_sync.stage1_q*/D}]
# The counter snapshot is stable from the acknowledge toggle until the next request, and the hclk side
# copies it only after the synchronised acknowledge, so its path into the hclk domain is bounded like
# the acknowledge's.
set_max_delay 1000 -ignore_clock_latency \
    -from [get_cells {u_status_cross.hold_q*}] -to [get_clocks hclk]
# The snapshot changes only while the hclk side does not copy it, so it has no hold check.
set_false_path -hold \
    -from [get_cells {u_status_cross.hold_q*}] -to [get_clocks hclk]
