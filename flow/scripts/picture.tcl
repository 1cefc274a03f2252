# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage's database
# -----------------------------------------------------------------------------

set run_dir $::env(RUN_DIR)
set stage   $::env(STAGE)
if {[ord::get_db_block] eq "NULL"} {
    read_db $run_dir/$stage.odb
}

# Cells, macros, pins and the upper straps, with routing congestion once the guides exist
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {$stage eq "6_groute"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
}

# Spare clusters in magenta
select -type Inst -name "spare_*" -highlight 3

# Offscreen, the picture needs its area spelt out.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1600.0}]
save_image -area $area -resolution $resolution $run_dir/reports/$stage.png
