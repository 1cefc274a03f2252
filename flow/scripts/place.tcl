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

# Output buffers at their pins
# Where output_buffers_at_pins is set, each output's buffer is held at its pin, clamped into the core,
# through global placement, so that the net across the boundary stays short and its register is drawn
# towards the edge. Legalisation then moves it to the nearest free site.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set pinned_buffers {}
if {[info exists output_buffers_at_pins] && $output_buffers_at_pins} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set width  [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend pinned_buffers $buffer
    }
    puts "Output buffers held at their pins: [llength $pinned_buffers]"
}

# Global placement
set placement_args [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} { lappend placement_args -timing_driven }
if {$place_routability_driven} { lappend placement_args -routability_driven }
global_placement {*}$placement_args
foreach buffer $pinned_buffers {
    $buffer setPlacementStatus PLACED
}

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
