# -----------------------------------------------------------------------------
# targets.tcl
# Layout and clock targets of one level's database
# -----------------------------------------------------------------------------

set_thread_count 4

source flow/kit.tcl
set level    $::env(LEVEL)
set odb      $::env(ODB)
set revision [expr {[info exists ::env(REVISION)] && $::env(REVISION) ne "" ? $::env(REVISION) : "base"}]
set out      [expr {[info exists ::env(OUT)] && $::env(OUT) ne "" ? $::env(OUT) : "build/targets/$level"}]
if {$level ni {ldec_engine ldec_top}} { error "LEVEL is $level, not ldec_engine or ldec_top" }
if {$revision ni {base final}} { error "REVISION is $revision, not base or final" }
if {![string match build/targets/* $out]} { error "OUT must lie under build/targets" }
if {![file readable $odb]} { error "missing database $odb" }
file mkdir $out

# Targets
# The engine's outline is sized so that the final revision fills 48% of the core less the macros
# and the base revision 44%. The band is half the gap between the two, so that a figure shows which
# revision the outline fits.
set utilization_plan [dict create base 44.0 final 48.0]
set utilization_band 2.0
set slvt_max_pct     32.0
# Registers on port paths must lie within 5% of the period or 30 ps of the mean arrival, whichever is wider.
set skew_share       0.05
set skew_least_ps    30.0
set signal_top       [dict get {ldec_engine 6 ldec_top 7} $level]
set supply_top       [dict get {ldec_engine 6 ldec_top 9} $level]
set sides [dict get {
    ldec_engine {* north}
    ldec_top    {in_* west out_* east h* north clk north rst_n north scan_* north}
} $level]

set results {}
set report [open $out/report.txt w]
proc result {measure figure status} {
    global results report
    set line [format "%-30s %-64s %s" $measure $figure $status]
    puts $line
    puts $report $line
    flush $report
    lappend results $status
}

proc pass_if {condition} {
    return [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}]
}

read_db $odb
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    source $::env(BREAK)
}
source flow/$level.cfg.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[$block getName] ne $level} { error "$odb holds [$block getName], not $level" }
puts $report "Targets of $level ($revision revision) from $odb\n"

# Standard cells
# Taps, fill and decaps are left out: spacers and well taps by their LEF class, and any cell
# without a signal pin. Spares are counted apart.
set cells       0
set cell_area   0.0
set slvt        0
set macro_area  0.0
set spare_cells 0
set spare_area  0.0
set spare_sites {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box   [$inst getBBox]
        set dx    [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy    [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$dx > 0 && $dy > 0} {
            set macro_area [expr {$macro_area + double($dx) * $dy / $dbu / $dbu}]
        }
        continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
        set box [$inst getBBox]
        dict lappend spare_sites $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {!$cells} { error "$odb holds no standard cell" }

# Utilization
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
set figure [format "%.1f%% (%.0f of %.0f um2, %d cells)" $utilization $cell_area $free $cells]
if {$level eq "ldec_engine"} {
    set plan [dict get $utilization_plan $revision]
    result "utilization, $revision" "$figure, plan $plan +- $utilization_band%" \
        [pass_if {abs($utilization - $plan) <= $utilization_band}]
} else {
    result "utilization" "$figure, no target at this level" INFO
}
result "spare area" [format "%.1f um2 in %d cells, %.1f%% of the other cells' area" $spare_area $spare_cells \
    [expr {100.0 * $spare_area / $cell_area}]] INFO

# Spares
# Every cluster must hold as many cells as the others. A cluster stands at the mean of its cells'
# centres, and every point of a 1 um grid that falls in a row of the level's spare regions must lie
# within the reach of one, plus the tolerance for legalisation.
set spare_tolerance_um 2.0
set sizes [lsort -unique -integer [lmap {cluster sites} $spare_sites { expr {[llength $sites] / 2} }]]
if {[dict size $spare_sites]} {
    set figure [format "%d clusters of %s cells, %d cells" [dict size $spare_sites] [join $sizes " or "] $spare_cells]
} else {
    set figure "no cell named ${spare_prefix}*"
}
result "spare clusters" $figure [pass_if {[dict size $spare_sites] && [llength $sizes] == 1}]

set centres {}
dict for {cluster sites} $spare_sites {
    set xs [lmap {x y} $sites { set x }]
    set ys [lmap {x y} $sites { set y }]
    lappend centres [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set row_um [ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] dy]]
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [expr {round([$box yMin] / ($row_um * $dbu))}] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set samples 0
set worst {0.0 "" ""}
foreach {region box} [spare_regions] {
    lassign $box left bottom right top
    for {set y [expr {ceil($bottom)}]} {$y <= $top} {set y [expr {$y + 1.0}]} {
        set key [expr {int(floor($y / $row_um))}]
        if {![dict exists $spans $key]} continue
        for {set x [expr {ceil($left)}]} {$x <= $right} {set x [expr {$x + 1.0}]} {
            set inside 0
            foreach {x0 x1} [dict get $spans $key] {
                if {$x >= $x0 && $x <= $x1} { set inside 1; break }
            }
            if {!$inside} continue
            incr samples
            set nearest ""
            foreach {cx cy} $centres {
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest eq "" || $nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
        }
    }
}
set limit [expr {$spare_reach_um + $spare_tolerance_um}]
lassign $worst farthest at_x at_y
if {!$samples} {
    result "spare spread" "no grid point in a row of the regions [join [dict keys [spare_regions]] {, }]" FAIL
} elseif {![llength $centres]} {
    result "spare spread" "no cluster for $samples grid points" FAIL
} else {
    result "spare spread" [format "%.1f um at most from a cluster (%.0f, %.0f) over %d points, limit %.0f um" \
        $farthest $at_x $at_y $samples $limit] [pass_if {$farthest <= $limit}]
}

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
result "SLVT share" [format "%.1f%% (%d of %d cells), at most %.0f%%" $share $slvt $cells $slvt_max_pct] \
    [pass_if {$share <= $slvt_max_pct}]

# Pin sides
proc edges_of {bterm} {
    global die
    set edges {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}

set ports 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [string map {\\ ""} [$bterm getName]]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set edges [edges_of $bterm]
    if {$wanted eq ""} {
        lappend misplaced "$name (no side given)"
    } elseif {$edges ne $wanted} {
        lappend misplaced "$name ([expr {[llength $edges] ? [join $edges +] : "unplaced"}], wanted $wanted)"
    }
}
set rule [join [lmap {pattern side} $sides { string cat $pattern " " $side }] ", "]
result "pin sides" "[expr {$ports - [llength $misplaced]}] of $ports ports as specified ($rule)" \
    [pass_if {$ports && ![llength $misplaced]}]
foreach entry [lrange $misplaced 0 9] { puts $report "    $entry" }

# Routing layers
# Signal nets are judged by their routed wires, or by their global-route guides before detailed
# routing. Pins and special wires are judged at every stage.
set highest [dict create signal 0 supply 0]
set offenders [dict create signal {} supply {}]
proc note_layer {kind layer owner} {
    global highest offenders signal_top supply_top
    set rank [$layer getRoutingLevel]
    if {$rank > [dict get $highest $kind]} { dict set highest $kind $rank }
    set limit [expr {$kind eq "signal" ? $signal_top : $supply_top}]
    if {$rank > $limit && [llength [dict get $offenders $kind]] < 10} {
        dict lappend offenders $kind "$owner on [$layer getName]"
    }
}

set connected 0
set wired     0
set guided    0
set unrouted  {}
foreach net [$block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                note_layer $kind [$via getTopLayer] [$net getName]
            } else {
                note_layer $kind [$sbox getTechLayer] [$net getName]
            }
        }
    }
    if {$kind eq "supply" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr connected
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [odb::dbWirePathShape_shape_get $step]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    note_layer signal [$via getTopLayer] [$net getName]
                } else {
                    note_layer signal [$shape getTechLayer] [$net getName]
                }
            }
        }
    } elseif {[llength [set guides [$net getGuides]]]} {
        incr guided
        foreach guide $guides { note_layer signal [$guide getLayer] [$net getName] }
    } else {
        lappend unrouted [$net getName]
    }
}
set routed [expr {$connected && $wired == $connected}]
foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne "NULL"} { note_layer $kind [$box getTechLayer] "pin [$bterm getName]" }
        }
    }
}

proc layer_name {rank} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $rank} { return [$layer getName] }
    }
    return none
}

set limit [layer_name $signal_top]
if {$level eq "ldec_top"} { append limit ", M8 and M9 supply only" }
set figure "highest [layer_name [dict get $highest signal]] (pins, $wired nets by wires, $guided by guides), limit $limit"
if {[llength $unrouted]} {
    result "signal layers" "[llength $unrouted] of $connected nets neither routed nor guided; $figure" FAIL
} else {
    result "signal layers" $figure [pass_if {![llength [dict get $offenders signal]]}]
}
foreach entry [dict get $offenders signal] { puts $report "    $entry" }
set limit [layer_name $supply_top]
if {[dict get $highest supply]} {
    result "supply layers" "highest [layer_name [dict get $highest supply]], limit $limit" \
        [pass_if {![llength [dict get $offenders supply]]}]
} else {
    result "supply layers" "no supply shape to measure, limit $limit" FAIL
}
foreach entry [dict get $offenders supply] { puts $report "    $entry" }

# Timing views
# The kit's ICG views give the rising output arc a condition that a constant enable turns off, which
# would leave gated registers without a clock. The session reads a copy without it, as sign-off does.
define_corners ss ff
file mkdir $out/liberty
foreach {corner kit_corner} {ss SS ff FF} {
    foreach lib [concat [kit_libs $kit_corner {RVT LVT SLVT}] $kit_macro_libs] {
        if {![file readable $lib]} { error "missing Liberty $lib" }
        if {[string match *_SEQ_* [file tail $lib]]} {
            set handle [open $lib]
            set text [read $handle]
            close $handle
            set lib $out/liberty/[file tail $lib]
            set handle [open $lib w]
            puts -nonewline $handle [regsub -all \
                {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
            close $handle
        }
        read_liberty -corner $corner $lib
    }
}
foreach corner {ss ff} {
    foreach lib [dict get $level_libs $corner] {
        if {![file readable $lib]} { error "missing engine view $lib" }
        read_liberty -corner $corner $lib
    }
}

# Parasitics
# A routed database is extracted with the via resistances of the kit's RC settings, which its
# technology LEF lacks. A placed one is estimated, with clock wires on the layer its tree was built for.
if {$routed} {
    set handle [open $kit_rc_tcl]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
            [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
        }
    }
    close $handle
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/extracted.spef
    foreach corner {ss ff} { read_spef -corner $corner $out/extracted.spef }
    set parasitics "extracted"
} else {
    source $kit_rc_tcl
    if {[info exists cts_wire_layer]} { set_wire_rc -clock -layer $cts_wire_layer }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Constraints
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
source constraints/$level.func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation

# Registers on port paths
# Inputs count at the registers that capture them and outputs at those that launch them, except
# paths under set_max_delay, whose budget ignores clock latency.
set port_registers {}
set inputs {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] in {input bidirect} && ![sta::is_clock_src $pin]} { lappend inputs $pin }
}
$pins finish
foreach end [sta::find_timing_paths -path_delay max -from $inputs -group_path_count 10000000] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        dict set port_registers [sta::get_full_name [[$end target_clk_path] pin]] 1
    }
}
set outputs {}
foreach end [sta::find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000000] {
    if {[$end is_output_delay]} { lappend outputs [$end pin] }
}
if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        dict set port_registers [sta::get_full_name $pin] 1
    }
}

# Clock arrivals
# A clock port that feeds registers with no buffer between has no tree, and its latencies are no
# measure of one.
proc untreed {clock} {
    set direct 0
    foreach source [$clock sources] {
        set bterm [[ord::get_db_block] findBTerm [sta::get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} { incr direct }
        }
    }
    return [expr {$direct > 1}]
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [sta::get_name $clock]
    set period_ps [expr {[$clock period] * 1e12}]
    set bar_ps [expr {max($skew_share * $period_ps, $skew_least_ps)}]
    if {[untreed $clock]} {
        result "clock $name" "no tree: the port drives registers directly" FAIL
        continue
    }
    if {![dict exists $latencies $name]} {
        result "clock $name" "reaches no register with a propagated arrival" FAIL
        continue
    }
    set sinks [dict get $latencies $name]
    foreach corner {ss ff} {
        set values {}
        set at_ports {}
        dict for {pin corners} $sinks {
            if {![dict exists $corners $corner]} continue
            set latency [expr {[dict get $corners $corner] * 1e12}]
            lappend values $latency
            set label [sta::get_full_name $pin]
            if {[dict exists $port_registers $label]} { lappend at_ports [list $latency $label] }
        }
        if {![llength $values]} {
            result "clock $name [string toupper $corner]" "no arrival at this corner" FAIL
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set figure [format "%d registers at %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            [llength $values] $low $high $mean [expr {$high - $low}]]
        result "clock $name [string toupper $corner]" $figure INFO
        if {![llength $at_ports]} {
            result "port skew $name [string toupper $corner]" "no register on a port path" FAIL
            continue
        }
        set furthest {0 ""}
        set over 0
        foreach entry $at_ports {
            lassign $entry latency label
            set offset [expr {abs($latency - $mean)}]
            if {$offset >= [lindex $furthest 0]} { set furthest [list $offset $label] }
            if {$offset > $bar_ps} { incr over }
        }
        set port_latencies [lmap entry $at_ports { lindex $entry 0 }]
        set figure [format "%d port registers at %.1f to %.1f ps, %.1f ps from the mean at most, limit %.0f ps" \
            [llength $at_ports] [tcl::mathfunc::min {*}$port_latencies] \
            [tcl::mathfunc::max {*}$port_latencies] [lindex $furthest 0] $bar_ps]
        result "port skew $name [string toupper $corner]" $figure [pass_if {!$over}]
        puts $report "    furthest: [lindex $furthest 1], $over over the limit"
    }
}
puts $report "    parasitics $parasitics, mode func, clocks propagated"

# Verdict
set failed [expr {"FAIL" in $results}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "\n$verdict"
close $report
puts "$verdict, see $out/report.txt"
if {$failed} { exit 1 }
