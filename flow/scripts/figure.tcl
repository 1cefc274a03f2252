# -----------------------------------------------------------------------------
# figure.tcl
# Small layout picture for the documents
# -----------------------------------------------------------------------------

set odb    $::env(ODB)
set output $::env(OUTPUT)
set width  [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}]
read_db $odb

# Cells, macros, pins and signal wiring (routed segments and vias), names of the macros, no supply
# wiring. Without the routing shape types the wires stay hidden, and the top's data flow with them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true

# Spare clusters in magenta
select -type Inst -name "spare_*" -highlight 3

# Offscreen, the picture needs its area spelt out. The viewer leaves out cells and wires that are
# smaller than a few pixels, so a large die is drawn OVERSAMPLE times finer and scaled down afterwards.
set oversample [expr {[info exists ::env(OVERSAMPLE)] ? $::env(OVERSAMPLE) : 1}]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / double($width) / $oversample}]
save_image -area $area -resolution $resolution $output
