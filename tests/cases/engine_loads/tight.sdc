# -----------------------------------------------------------------------------
# tight.sdc
# Engine output budgets below every measured load
# -----------------------------------------------------------------------------

set_load 1 [get_ports {ul_tag[*]}]
set_load 1 [get_ports {scan_out[*]}]
set_load 1 [get_ports {ul_data[*]}]
set_load 1 [get_ports ul_last]
set_load 1 [get_ports {ld_credit ul_req}]
set_load 1 [get_ports {st_busy ul_valid}]
set_load 1 [get_ports {ul_side[*]}]
set_load 1 [get_ports ul_pass]
