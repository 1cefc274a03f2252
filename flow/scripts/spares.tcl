# -----------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters on a grid over the logic area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cluster content
# Each cell is named with the tie that holds its inputs. The flops are the chains' own scan type, so
# that an ECO can also stitch one into a chain.
set spare_cells {
    nand_0  NAND2x1_ASAP7_75t_R  high
    nand_1  NAND2x1_ASAP7_75t_R  high
    nor_0   NOR2x1_ASAP7_75t_R   low
    nor_1   NOR2x1_ASAP7_75t_R   low
    inv_0   INVx1_ASAP7_75t_R    low
    inv_1   INVx1_ASAP7_75t_R    low
    buf     BUFx2_ASAP7_75t_R    low
    aoi22   AOI22x1_ASAP7_75t_R  high
    oai22   OAI22x1_ASAP7_75t_R  low
    xor     XOR2x1_ASAP7_75t_R   low
    ao22    AO22x1_ASAP7_75t_R   high
    flop_0  SDFHx1_ASAP7_75t_R   low
    flop_1  SDFHx1_ASAP7_75t_R   low
}

# Logic area
# The rows inside a region, as {x0 y0 x1 y1} in um.
proc region_rows {box} {
    lassign $box left bottom right top
    set segments {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set x0 [expr {max($left, [ord::dbu_to_microns [$row_box xMin]])}]
        set x1 [expr {min($right, [ord::dbu_to_microns [$row_box xMax]])}]
        set y0 [ord::dbu_to_microns [$row_box yMin]]
        set y1 [ord::dbu_to_microns [$row_box yMax]]
        if {$x1 <= $x0 || $y0 < $bottom || $y1 > $top} continue
        lappend segments [list $x0 $y0 $x1 $y1]
    }
    return $segments
}

# Points 1 um apart along the middle of every row, both ends included.
proc sample_points {segments} {
    set points {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        for {set x $x0} {$x < $x1} {set x [expr {$x + 1.0}]} { lappend points $x $y }
        lappend points $x1 $y
    }
    return $points
}

proc spread {points clusters} {
    set worst 0.0
    foreach {x y} $points {
        set nearest ""
        foreach {cx cy} $clusters {
            set squared [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
            if {$nearest eq "" || $squared < $nearest} { set nearest $squared }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return [expr {sqrt($worst)}]
}

# The point of the rows nearest to x, y.
proc into_rows {segments x y} {
    set best ""
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set squared [expr {($x - $px) ** 2 + ($y - $py) ** 2}]
        if {$best eq "" || $squared < [lindex $best 0]} { set best [list $squared $px $py] }
    }
    return [lrange $best 1 2]
}

# Grid
# A grid of nx by ny cells over the rows' extent puts a cluster at each cell's centre, which reaches
# the cell's corners if the half-diagonal is within the radius. The smallest such grid whose clusters,
# moved into the rows where a macro stands on a centre, still reach every sample point is taken.
proc plan_grid {segments radius} {
    set points [sample_points $segments]
    set left   [tcl::mathfunc::min {*}[lmap segment $segments { lindex $segment 0 }]]
    set bottom [tcl::mathfunc::min {*}[lmap segment $segments { lindex $segment 1 }]]
    set right  [tcl::mathfunc::max {*}[lmap segment $segments { lindex $segment 2 }]]
    set top    [tcl::mathfunc::max {*}[lmap segment $segments { lindex $segment 3 }]]
    set width  [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set candidates {}
    for {set nx 1} {$nx <= ceil($width / $radius) + 2} {incr nx} {
        set half_x [expr {$width / (2.0 * $nx)}]
        if {$half_x >= $radius} continue
        set half_y [expr {sqrt($radius ** 2 - $half_x ** 2)}]
        set ny [expr {max(1, int(ceil($height / (2.0 * $half_y))))}]
        lappend candidates [list [expr {$nx * $ny}] $nx $ny]
        lappend candidates [list [expr {$nx * ($ny + 1)}] $nx [expr {$ny + 1}]]
    }
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
        lassign $candidate count nx ny
        set pitch_x [expr {$width / $nx}]
        set pitch_y [expr {$height / $ny}]
        set clusters {}
        for {set j 0} {$j < $ny} {incr j} {
            for {set i 0} {$i < $nx} {incr i} {
                lappend clusters {*}[into_rows $segments [expr {$left + ($i + 0.5) * $pitch_x}] \
                    [expr {$bottom + ($j + 0.5) * $pitch_y}]]
            }
        }
        set reach [spread $points $clusters]
        if {$reach <= $radius} {
            return [list $nx $ny $pitch_x $pitch_y $reach $clusters]
        }
    }
    error "no grid of spare clusters reaches every row within $radius um"
}

# Cluster
# The cells fill rows of up to 3 um, centred on the grid point, and detailed placement legalises them.
proc place_cluster {prefix x y cells clock_net} {
    global block dbu kit_tie_lo kit_tie_hi kit_row_um kit_site_um
    set row_height [expr {round($kit_row_um * $dbu)}]
    set site    [expr {round($kit_site_um * $dbu)}]
    set ties    {}
    set members {}
    foreach {kind tie} [list low $kit_tie_lo high $kit_tie_hi] {
        lassign $tie master pin
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}tie_$kind]
        set net  [odb::dbNet_create $block ${prefix}$kind]
        [$inst findITerm $pin] connect $net
        dict set ties $kind $net
        lappend members $inst
    }
    foreach {name master tie} $cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix$name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            # A spare flop's clock pin hangs on clk, so that the tree drives it as any register. Sign-off
            # passes a flop whose clock pin is tied, but check_setup -no_clock, in every stage and in flat
            # timing, counts it as an unclocked register and stops.
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect [dict get $ties $tie]
            }
        }
        lappend members $inst
    }
    lappend ::spare_nets {*}[dict values $ties]
    lappend ::spare_insts {*}$members

    set span  [expr {round(3.0 * $dbu)}]
    set lines [expr {int(ceil([tcl::mathop::+ {*}[lmap inst $members { [$inst getMaster] getWidth }]] / double($span))) + 1}]
    set x0 [expr {round($x * $dbu) - $span / 2}]
    set row [expr {round($y * $dbu) / $row_height - $lines / 2}]
    set at $x0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$at + $width > $x0 + $span} {
            set at $x0
            incr row
        }
        $inst setLocation [expr {$at / $site * $site}] [expr {$row * $row_height}]
        $inst setPlacementStatus PLACED
        incr at $width
    }
}

# Clusters
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "spares: no clk net" }
set radius [expr {$spare_reach_um - $spare_margin_um}]
set report [open $run_dir/reports/spares.txt w]
puts $report [format "%-14s %5s %5s %8s %8s %8s %s" region nx ny pitch_x pitch_y spread_um clusters]
set index 0
set ::spare_insts {}
set ::spare_nets  {}
foreach {region box} [spare_regions] {
    set segments [region_rows $box]
    if {![llength $segments]} { error "spare region $region holds no row" }
    lassign [plan_grid $segments $radius] nx ny pitch_x pitch_y reach clusters
    set first $index
    foreach {x y} $clusters {
        place_cluster ${spare_prefix}${index}_ $x $y $spare_cells $clock_net
        incr index
    }
    puts $report [format "%-14s %5d %5d %8.2f %8.2f %8.2f %d to %d" $region $nx $ny $pitch_x $pitch_y $reach \
        $first [expr {$index - 1}]]
}
close $report

# Kept from optimization
# The supplies are connected first, since global_connect passes over a dont-touch cell and left 260
# spares on no supply net. The tree builder stops at a dont-touch flop (ODB-0370), so the flops stay
# free, and a dont-touch net takes no new pin (ODB-0373), so the ties' nets are held last.
global_connect
foreach inst $::spare_insts {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net $::spare_nets { $net setDoNotTouch 1 }
puts "Spares: $index clusters within $radius um of every row of [join [dict keys [spare_regions]] {, }]"
