# -----------------------------------------------------------------------------
# groute.tcl
# Global route to judge a floorplan's congestion
# -----------------------------------------------------------------------------

source flow/scripts/session.tcl
open_stage $run_dir/5_place.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Layers and capacity
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets
# Before the tree is built a clock is one net of thousands of sinks. The real flow builds the tree
# first, so nets above route_skip_fanout are left out here and listed.
set route_args {}
if {[info exists route_skip_fanout]} {
    lappend route_args -skip_large_fanout_nets $route_skip_fanout
    set handle [open $run_dir/reports/groute_skipped.txt w]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terminals > $route_skip_fanout} { puts $handle [format "%-40s %6d" [$net getName] $terminals] }
    }
    close $handle
}

# Route, keeping the result even where it overflows, so that candidates can be compared
global_route -allow_congestion -congestion_iterations 30 {*}$route_args \
    -congestion_report_file $run_dir/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# Overflow map
# Overflow of each layer summed over blocks of 10 by 10 gcells, north row first, and a picture with
# one panel a layer (grey for usage, red for overflow).
set grid   [$block getGCellGrid]
set nx     [llength [$grid getGridX]]
set ny     [llength [$grid getGridY]]
set step   10
lassign [split $route_signal_layers -] low high
set first  [[$tech findLayer $low] getRoutingLevel]
set last   [[$tech findLayer $high] getRoutingLevel]
set gcell_um [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / [$block getDbUnitsPerMicron]}]
set map    [open $run_dir/reports/groute_overflow_map.txt w]
set image  [open $run_dir/reports/6_groute_overflow.ppm w]
fconfigure $image -translation binary
set panels [expr {$last - $first + 1}]
puts -nonewline $image "P6 [expr {$panels * ($nx + 4)}] $ny 255\n"
set rows {}
for {set level $first} {$level <= $last} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set blocks [dict create]
    set total 0
    for {set y 0} {$y < $ny} {incr y} {
        set pixels {}
        for {set x 0} {$x < $nx} {incr x} {
            set capacity [$grid getCapacity $layer $x $y]
            set usage    [$grid getUsage $layer $x $y]
            set over     [expr {max(0, int($usage - $capacity))}]
            if {$over} {
                dict incr blocks "[expr {$x / $step}],[expr {$y / $step}]" $over
                incr total $over
                lappend pixels [expr {min(255, 120 + 40 * $over)}] 0 0
            } elseif {$capacity > 0} {
                set grey [expr {int(200.0 * $usage / $capacity)}]
                lappend pixels $grey $grey $grey
            } else {
                lappend pixels 0 0 60
            }
        }
        lappend pixels 0 0 255 0 0 255 0 0 255 0 0 255
        dict lappend rows $y {*}$pixels
    }
    puts $map "[$layer getName] overflow $total, blocks of $step gcells ([format %.2f [expr {$step * $gcell_um}]] um)"
    for {set by [expr {($ny - 1) / $step}]} {$by >= 0} {incr by -1} {
        set line [format "%6.1f" [expr {$by * $step * $gcell_um}]]
        for {set bx 0} {$bx <= ($nx - 1) / $step} {incr bx} {
            append line [format "%5d" [expr {[dict exists $blocks "$bx,$by"] ? [dict get $blocks "$bx,$by"] : 0}]]
        }
        puts $map $line
    }
}
for {set y [expr {$ny - 1}]} {$y >= 0} {incr y -1} {
    puts -nonewline $image [binary format c* [dict get $rows $y]]
}
close $image
close $map
if {[auto_execok convert] ne ""} {
    exec convert $run_dir/reports/6_groute_overflow.ppm -scale 300% $run_dir/reports/6_groute_overflow.png
}

# Results
write_figures groute
write_timing groute
write_db $run_dir/6_groute.odb

# The congestion map exists only in this session.
if {[gui::enabled]} {
    set ::env(STAGE) 6_groute
    source flow/scripts/picture.tcl
}
