# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, scan flops and taps
# -----------------------------------------------------------------------------

source flow/scripts/session.tcl

# Netlist and constraints
read_physical
read_views
read_verilog $synth_dir/1_synth.v
link_design $level
read_flow_sdc
source $kit_rc_tcl
set_cell_choices
require_constrained

# Outline
# A level whose outline follows another level's block sets fp_die and fp_core in a proc fp_outline, which
# reads the block's size from the views loaded above.
if {[llength [info procs fp_outline]]} { fp_outline }
initialize_floorplan -die_area $fp_die -core_area $fp_core -site $kit_site
source $kit_tracks_tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc to_dbu {um} {
    global dbu
    return [expr {round($um * $dbu)}]
}

proc to_um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Ties
# One tie cell a load, so no tie net spans the block.
foreach tie [list $kit_tie_lo $kit_tie_hi] {
    lassign $tie cell pin
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$pin
}
# The new ties stand on their loads' pins, some inside macros. Global placement gives them their places.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# Scan flops
source flow/scripts/scan_swap.tcl

# Macros
proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [name_match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro query '$pattern' of $master matched [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {inst orient} {
    set master [$inst getMaster]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list [$master getHeight] [$master getWidth]]
    }
    return [list [$master getWidth] [$master getHeight]]
}

# Anchors name an edge of the core, its centre, a gap beside a placed macro or a number in um.
proc anchor_x {anchor width} {
    global core fp_halo
    lassign $anchor kind reference gap
    if {$gap eq ""} { set gap 0 }
    switch -- $kind {
        west   { return [$core xMin] }
        east   { return [expr {[$core xMax] - $width}] }
        centre { return [expr {([$core xMin] + [$core xMax] - $width) / 2 + [to_dbu [expr {$reference eq "" ? 0 : $reference}]]}] }
        east_of      { return [expr {[[[find_placed $reference] getBBox] xMax] + [to_dbu $gap]}] }
        west_of      { return [expr {[[[find_placed $reference] getBBox] xMin] - [to_dbu $gap] - $width}] }
        aligned_east { return [expr {[[[find_placed $reference] getBBox] xMax] - $width}] }
        aligned_west { return [expr {[[[find_placed $reference] getBBox] xMin]}] }
        default      { return [to_dbu $kind] }
    }
}

proc anchor_y {anchor height} {
    global core
    lassign $anchor kind reference gap
    if {$gap eq ""} { set gap 0 }
    switch -- $kind {
        south  { return [$core yMin] }
        north  { return [expr {[$core yMax] - $height}] }
        middle { return [expr {([$core yMin] + [$core yMax] - $height) / 2 + [to_dbu [expr {$reference eq "" ? 0 : $reference}]]}] }
        above  { return [expr {[[[find_placed $reference] getBBox] yMax] + [to_dbu $gap]}] }
        below  { return [expr {[[[find_placed $reference] getBBox] yMin] - [to_dbu $gap] - $height}] }
        default { return [to_dbu $kind] }
    }
}

proc find_placed {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} { error "macro anchor $name is not placed yet" }
    return $inst
}

# Moves a macro by less than one pitch so that its signal pins lie on the routing tracks of their layer.
proc snap_to_tracks {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        break
    }
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set shift [expr {($step - ($centre - $origin) % $step) % $step}]
    lassign [$inst getLocation] x y
    set core [$block getCoreArea]
    if {$horizontal} {
        if {[[$inst getBBox] yMax] + $shift > [$core yMax]} { incr shift -$step }
        incr y $shift
    } else {
        if {[[$inst getBBox] xMax] + $shift > [$core xMax]} { incr shift -$step }
        incr x $shift
    }
    $inst setLocation $x $y
}

foreach {pattern master anchor_x anchor_y orient} $fp_macros {
    set inst [find_macro $pattern $master]
    lassign [macro_size $inst $orient] width height
    $inst setOrient $orient
    $inst setLocation [anchor_x $anchor_x $width] [anchor_y $anchor_y $height]
    snap_to_tracks $inst
    $inst setPlacementStatus FIRM
}

# Every macro placed, inside the core, on the manufacturing grid and clear of the others.
set grid_dbu [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { error "macro [$inst getName] has no place in fp_macros" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid_dbu || $y % $grid_dbu} { error "macro [$inst getName] is off the manufacturing grid" }
    # A macro near the core edge stands flush with it, so that no short row is left between them.
    set near [to_dbu [expr {$fp_row_min_um + [lindex $fp_halo 0]}]]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > [to_dbu 0.1] && $gap < $near} {
            error "macro [$inst getName] stands [to_um $gap] um from the core edge: place it flush"
        }
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Keep-outs
# A hard blockage over each macro and its halo keeps global placement off the macro's pins.
foreach inst $macros {
    set box [$inst getBBox]
    set halo_x [to_dbu [lindex $fp_halo 0]]
    set halo_y [to_dbu [lindex $fp_halo 1]]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# Pins
# Each group is spread evenly over its share of an edge, on the tracks of its layer.
proc edge_positions {edge layer from to count} {
    global die
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] origin lines step
        set low [$die xMin]
        set span [$die dx]
    } else {
        lassign [$grid getGridPatternY 0] origin lines step
        set low [$die yMin]
        set span [$die dy]
    }
    set start [expr {$low + $from * $span}]
    set stride [expr {$count > 1 ? ($to - $from) * $span / ($count - 1) : 0}]
    if {$count > 1 && $stride < 2 * $step} {
        error "pin group on $edge from $from to $to is too dense for $count pins"
    }
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {round($start + $i * $stride)}]
        lappend positions [expr {$origin + round(double($along - $origin) / $step) * $step}]
    }
    return $positions
}

proc ordered_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[name_match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

set pin_depth 0.3
set placed_pins {}
foreach group $fp_pins {
    lassign $group edge layer from to patterns
    set names {}
    foreach pattern $patterns {
        set matched [ordered_ports $pattern]
        if {![llength $matched]} { error "pin pattern '$pattern' matches no port" }
        lappend names {*}$matched
    }
    set width [to_um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    foreach name $names position [edge_positions $edge $layer $from $to [llength $names]] {
        if {$name in $placed_pins} { error "port $name is named by two pin groups" }
        set along [to_um $position]
        switch -- $edge {
            north { set location [list $along [to_um [$die yMax]]]; set size [list $width $pin_depth] }
            south { set location [list $along [to_um [$die yMin]]]; set size [list $width $pin_depth] }
            west  { set location [list [to_um [$die xMin]] $along]; set size [list $pin_depth $width] }
            east  { set location [list [to_um [$die xMax]] $along]; set size [list $pin_depth $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed_pins $name
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_pins} { error "port [$bterm getName] is in no pin group" }
}

# Rows and taps
# Rows are cut around each macro by its halo, which keeps cells off the macro's pins. Segments shorter
# than the minimum are dropped, since they would hold too few cells to earn their taps.
cut_rows \
    -endcap_master   $kit_tap \
    -halo_width_x    [lindex $fp_halo 0] \
    -halo_width_y    [lindex $fp_halo 1] \
    -row_min_width   $fp_row_min_um
tapcell \
    -distance        $kit_tap_um \
    -tapcell_master  $kit_tap \
    -endcap_master   $kit_tap

# SRAM clock gates
# Each gate stands in the row beside its macro's clock pin, with the register of its enable (and an
# inverter between them, if synthesis put one there) next to it on the side away from the macro, so
# that the gate drives a short wire to the pin and its enable comes from close by. They are placed firm.
# The row that holds y and lies nearest to the macro box on its west or east side
proc row_beside {box y west} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set span [$row getBBox]
        if {$y < [$span yMin] || $y >= [$span yMax]} continue
        if {$west && [$span xMax] <= [$box xMin]} {
            if {$best eq "" || [$span xMax] > [[$best getBBox] xMax]} { set best $row }
        } elseif {!$west && [$span xMin] >= [$box xMax]} {
            if {$best eq "" || [$span xMin] < [[$best getBBox] xMin]} { set best $row }
        }
    }
    return $best
}

proc overlaps_placed {row x width} {
    set box [$row getBBox]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set other [$inst getBBox]
        if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
        if {[$other xMin] < $x + $width && $x < [$other xMax]} { return 1 }
    }
    return 0
}

if {[info exists fp_sram_gate_pins]} {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set handle [open $run_dir/reports/floorplan_sram_gates.txt w]
    foreach inst $macros {
        foreach name $fp_sram_gate_pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set gate [[[$iterm getNet] getFirstOutput] getInst]
            set cells [list $gate]
            set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
            while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
                set between [$driver getInst]
                if {[llength [$between getITerms]] > 4} { error "the enable of [$gate getName] passes through [$between getName]" }
                lappend cells $between
                set driver "NULL"
                foreach input [$between getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set driver [[$input getNet] getFirstOutput] }
                }
            }
            if {$driver eq "NULL"} { error "the enable of [$gate getName] comes from no register" }
            lappend cells [$driver getInst]
            set width 0
            foreach cell $cells { incr width [[$cell getMaster] getWidth] }

            # Outward from the macro's pin edge, the first free span of the row
            set pin [$iterm getBBox]
            set box [$inst getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set west [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
            set step [expr {$west ? -$site_width : $site_width}]
            set row [row_beside $box $pin_y $west]
            if {$row eq ""} { error "no row beside the clock pin [$inst getName]/$name" }
            set span [$row getBBox]
            set x [expr {$west ? [$span xMax] - $width : [$span xMin]}]
            set origin [lindex [$row getOrigin] 0]
            set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
            for {set tries 0} {$tries < 200 && [overlaps_placed $row $x $width]} {incr tries} { incr x $step }
            if {$tries == 200} { error "no free span beside the clock pin [$inst getName]/$name" }

            # Gate nearest the pin
            set y [lindex [$row getOrigin] 1]
            set at $x
            foreach cell [expr {$west ? [lreverse $cells] : $cells}] {
                $cell setOrient [$row getOrient]
                $cell setLocation $at $y
                $cell setPlacementStatus FIRM
                incr at [[$cell getMaster] getWidth]
            }
            puts $handle [format "%-22s %-44s %8.3f %8.3f %6.2f um" "[$inst getName]/$name" [$gate getName] \
                [to_um $x] [to_um $y] [to_um [expr {abs(($west ? $x + $width : $x) - $pin_x)}]]]
        }
    }
    close $handle
}

# Results
write_figures floorplan
write_timing floorplan
write_db $run_dir/2_floorplan.odb
