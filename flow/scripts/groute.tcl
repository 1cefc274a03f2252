# -----------------------------------------------------------------------------
# groute.tcl
# Global route, repair on its parasitics, antenna diodes
# -----------------------------------------------------------------------------

source flow/scripts/session.tcl
open_stage $run_dir/5_1_cts.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Layers and capacity
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# Congestion is kept in the result, so that its map can be read. Overflow stops the stage below.
pin_access
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $run_dir/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
set before [dict create \
    wns_ss_ps [format %.1f [sta::worst_slack -max -corner ss]] \
    tns_ss_ps [format %.1f [sta::total_negative_slack -max -corner ss]] \
    whs_ss_ps [format %.1f [sta::worst_slack -min -corner ss]] \
    whs_ff_ps [format %.1f [sta::worst_slack -min -corner ff]]]
puts "Timing at global route, before repair: $before"

# Repair on global-route parasitics
# Each repair is followed by legal placement and a global route of the nets that it touched.
global_route -start_incremental
repair_electrical $route_slew_margin $route_cap_margin
legalize
global_route -end_incremental -congestion_report_file $run_dir/reports/groute_congestion_design.rpt
estimate_parasitics -global_routing

# Each move here routes its nets again. On a level with route_setup_repair set (the top, with few cells)
# setup is repaired too. Elsewhere it is left to the clock-tree stage's margin and to the ECO on the
# routed design, since setup repair through incremental routing had not ended its first pass after 15
# minutes on the engine (run 13). Hold moves are few.
global_route -start_incremental
if {[info exists route_setup_repair] && $route_setup_repair} {
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_buffer_percent $route_buffer_max_pct
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_buffer_max_pct
legalize
global_route -end_incremental -congestion_report_file $run_dir/reports/groute_congestion_timing.rpt
estimate_parasitics -global_routing

# Hold repair leaves an endpoint whose fix would also delay the other loads of a shared net, or which the
# clock reaches late at FF but early at SS, such as the port registers at the ends of the top's spine
# (run 31). Where route_hold_cells is set, each such endpoint gets delay cells at its own pin, the largest
# first, as far as its setup slack at SS allows. Each cell is given with its delay at FF and SS in ps
# (Liberty at a light load), and the SS delay counts 1.4 times for slew and derate.
# Where route_hold_block_margin is set, an input pin of a hardened block is held to that much more than
# route_hold_margin, for the clock drift that detailed routing brings to the block's clock pin.
if {[info exists route_hold_cells]} {
    source flow/scripts/delay_cells.tcl
    set block_margin [expr {[info exists route_hold_block_margin] ? $route_hold_block_margin : 0}]
    set endpoints [hold_endpoints [expr {$route_hold_margin + $block_margin}]]

    global_route -start_incremental
    set index 0
    set handle [open $run_dir/reports/groute_hold_cells.txt w]
    foreach item $endpoints {
        lassign $item name slack setup
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set margin $route_hold_margin
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set margin [expr {$margin + $block_margin}]
        }
        if {$slack >= $margin} continue
        lassign [delay_chain [expr {$margin - $slack}] [expr {$setup - $route_hold_margin}] \
            $route_hold_cells] chain need
        set first $index
        set index [lindex [insert_delay_chain $block $iterm $chain hold_pin $index] 0]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [pin_point $iterm] x y
            for {set i $first} {$i < $index} {incr i} { [$block findInst hold_pin_$i] setLocation $x $y }
        }
        puts $handle [delay_chain_line $name $slack $setup $chain $need]
    }
    close $handle
    global_connect
    legalize
    global_route -end_incremental -congestion_report_file $run_dir/reports/groute_congestion_hold.rpt
    estimate_parasitics -global_routing
}

# Antennas
# Diodes go in while the routes are still guides, so that detailed routing starts from a clean count.
repair_antennas -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
set violations [check_placement -verbose -report_file_name $run_dir/reports/groute_violations.rpt]
if {$violations ne "" && $violations > 0} {
    error "placement after repair left $violations violations, see $run_dir/reports/groute_violations.rpt"
}
check_antennas -report_file $run_dir/reports/groute_antennas.rpt

# Decoupling
# The placer fills each gap with the widest cells first and cannot close every width with decap cells
# alone, so the fillers close what the decap cells leave.
if {[info exists route_decap_cells] && [llength $route_decap_cells]} {
    filler_placement [concat $route_decap_cells $fill_cells] -prefix DECAP_
}
global_connect
estimate_parasitics -global_routing
require_constrained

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
set overflow 0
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
    incr overflow $total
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
set handle [open $run_dir/reports/groute_unrepaired.txt w]
dict for {name value} $before { puts $handle [format "%-12s %s" $name $value] }
close $handle
write_figures groute
write_timing groute

# The congestion map exists only in this session.
if {[gui::enabled]} {
    set ::env(STAGE) 6_groute
    source flow/scripts/picture.tcl
}

# Detailed routing starts only from a global route without overflow.
if {$overflow > 0} {
    write_db $run_dir/6_groute_overflow.odb
    error "global route overflows by $overflow, see $run_dir/reports/groute_overflow_map.txt"
}
write_db $run_dir/6_groute.odb

