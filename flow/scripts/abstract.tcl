# -----------------------------------------------------------------------------
# abstract.tcl
# Engine LEF and timing views for the top
# -----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(CONFIG)
set run_dir $::env(RUN_DIR)
set stage   $::env(STAGE)
set level   $::env(LEVEL)
set out_dir $run_dir/abstract
file mkdir $out_dir

# One corner a session, since a model written with both loaded takes the slow clock-to-output at the fast one.
set corner $::env(CORNER)
read_db $run_dir/$stage.odb
foreach lib [concat [kit_libs [string toupper $corner] {RVT LVT SLVT}] $kit_macro_libs] {
    read_liberty $lib
}

# The model is written without the driving cell, which it would otherwise count into every arc.
set handle [open $run_dir/flow.sdc]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $out_dir/model_$corner.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $handle $line }
}
close $handle
read_sdc $out_dir/model_$corner.sdc
source $kit_rc_tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
