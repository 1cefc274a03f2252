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

# Port buffers at their pins
# Where output_buffers_at_pins is set, each output's buffer is held at its pin, clamped into the core,
# through global placement, so that the net across the boundary stays short and its register is drawn
# towards the edge; where input_buffers_at_pins is set, each input's buffer is held so too, so that the
# port's own net, driven from outside the block, stays short and the buffer drives the wire to the
# loads. Legalisation then moves each buffer to the nearest free site.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set pinned_buffers {}
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "NULL" }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set iterm [$net getFirstOutput]
    } else {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} { return "NULL" }
        set iterm [lindex $iterms 0]
    }
    if {$iterm eq "NULL"} { return "NULL" }
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { return "NULL" }
    return $buffer
}
set pin_types {}
if {[info exists output_buffers_at_pins] && $output_buffers_at_pins} { lappend pin_types OUTPUT }
if {[info exists input_buffers_at_pins] && $input_buffers_at_pins} { lappend pin_types INPUT }
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni $pin_types || [$bterm getSigType] ne "SIGNAL"} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend pinned_buffers $buffer
}
if {[llength $pin_types]} {
    puts "Port buffers held at their pins ([join $pin_types {, }]): [llength $pinned_buffers]"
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
