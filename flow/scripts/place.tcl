# -----------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement, spares and scan stitching
# -----------------------------------------------------------------------------

source flow/scripts/session.tcl
open_stage $run_dir/3_pdn.odb

# Buffers that synthesis left on pass-through wires
remove_buffers

# Port buffers
# Every switching port gets a buffer of its own, which global placement puts near its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Global placement
set placement_args [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} { lappend placement_args -timing_driven }
if {$place_routability_driven} { lappend placement_args -routability_driven }
global_placement {*}$placement_args

# Spare clusters
source flow/scripts/spares.tcl

# Scan chains
source flow/scripts/scan_stitch.tcl
require_constrained

estimate_parasitics -placement

# Results
write_figures gplace
write_timing gplace
write_db $run_dir/4_gplace.odb
