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

# One corner a session, since a model written with several loaded takes the slow clock-to-output at the
# fast one.
set corner $::env(CORNER)
read_db $run_dir/$stage.odb
foreach lib [concat [kit_libs [string toupper $corner] {RVT LVT SLVT}] $kit_macro_libs] {
    read_liberty $lib
}

# The model is written without the driving cell, which it would otherwise count into every arc.
set ::clock_tree_built 1
set handle [open $run_dir/flow.sdc]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $out_dir/model_$corner.sdc w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $handle $line }
}
close $handle
# The flow's own scan_en exception is left out, as in sign-off, so that the model's arcs are plain delays.
set ::env(SIGNOFF_MODE) func
read_sdc $out_dir/model_$corner.sdc
set_propagated_clock [all_clocks]

# Parasitics from the routed layout, estimates before it
source $kit_rc_tcl
if {$stage eq "final"} {
    read_spef $run_dir/final.spef
} else {
    estimate_parasitics -placement
}

# The views are committed under views/ for the top's checks, so each names its generator.
proc write_with_banner {path comment title} {
    set handle [open $path]
    set body [read $handle]
    close $handle
    set rule [string repeat - 77]
    set handle [open $path w]
    if {$comment eq "#"} {
        puts $handle "# $rule
# [file tail $path]
# $title
# $rule
"
    } else {
        puts $handle "/* $rule
   [file tail $path]
   $title
   $rule */
"
    }
    puts -nonewline $handle $body
    close $handle
}

# Supply pins as segments (see the level's settings under Abstract)
proc split_supply_pins {block step offset} {
    set dbu [$block getDbUnitsPerMicron]
    set step   [expr {round($step * $dbu)}]
    set offset [expr {round($offset * $dbu)}]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set boxes {}
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach item $boxes {
                lassign $item layer x0 y0 x1 y1
                set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
                set low  [expr {$horizontal ? $x0 : $y0}]
                set high [expr {$horizontal ? $x1 : $y1}]
                set cuts {}
                for {set cut [expr {$offset + $step * (($low - $offset) / $step + 1)}]} {$cut < $high} {incr cut $step} {
                    lappend cuts $cut
                }
                set from $low
                foreach to [concat $cuts $high] {
                    if {$horizontal} {
                        odb::dbBox_create $bpin $layer $from $y0 $to $y1
                    } else {
                        odb::dbBox_create $bpin $layer $x0 $from $x1 $to
                    }
                    set from $to
                    incr count
                }
            }
            $bpin setPlacementStatus $status
        }
    }
    if {!$count} {
        error "no supply pin shape to split"
    }
    puts "Supply pins: $count segments"
}

write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
write_with_banner $out_dir/${level}_$corner.lib /* "Engine timing model, written by flow/scripts/abstract.tcl"
if {$corner eq "ss"} {
    if {[info exists abstract_pin_segment_um]} {
        split_supply_pins [ord::get_db_block] $abstract_pin_segment_um $abstract_pin_segment_offset_um
    }
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    write_with_banner $out_dir/$level.lef # "Engine abstract, written by flow/scripts/abstract.tcl"
    write_verilog $out_dir/$level.v
}
