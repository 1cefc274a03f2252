# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and flow settings against the floorplan plan
# -----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(CONFIG)
set run_dir $::env(RUN_DIR)
set stage   $::env(STAGE)

read_db $run_dir/$stage.odb
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    source $::env(BREAK)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}

proc fault {message} {
    global faults
    lappend faults $message
    puts "FAULT: $message"
}

proc to_um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc name_match {pattern name} {
    return [string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ ""} $name]]
}

proc layer_index {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Macros: planned orientation, on track, inside the core and apart
set macros {}
foreach {pattern master anchor_x anchor_y orient} $fp_macros {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [name_match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        fault "macro query $pattern of $master matches [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    lappend macros $inst
    if {[$inst getOrient] ne $orient} {
        fault "orientation of [$inst getName] is [$inst getOrient], planned $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro [$inst getName] lies outside the core"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$grid getGridPatternY 0] origin count step
            set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step}]
        } else {
            lassign [$grid getGridPatternX 0] origin count step
            set offset [expr {(([$pin xMin] + [$pin xMax]) / 2 - $origin) % $step}]
        }
        if {$offset} { fault "pins of [$inst getName] are off the [$layer getName] tracks" }
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macros} { fault "macro [$inst getName] is not in the plan" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fault "macros [[lindex $macros $i] getName] and [$other getName] overlap"
        }
    }
}

# Keep-outs: no cell centred inside a macro or its halo. Global placement is not legal yet and leaves
# some cells over small macros and in halos, so keep-outs are judged from detailed placement on.
if {$stage ne "4_gplace"} {
    set halo_x [expr {round([lindex $fp_halo 0] * $dbu)}]
    set halo_y [expr {round([lindex $fp_halo 1] * $dbu)}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach macro $macros {
            set them [$macro getBBox]
            if {$x > [$them xMin] - $halo_x && $x < [$them xMax] + $halo_x && $y > [$them yMin] - $halo_y && $y < [$them yMax] + $halo_y} {
                lappend intruders "[$inst getName] by [$macro getName]"
                break
            }
        }
    }
    if {[llength $intruders]} {
        fault "[llength $intruders] cells stand inside the keep-out of a macro, such as [lindex $intruders 0]"
    }
}

# Utilisation of the core left by the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
lassign $plan_util_pct low high
if {$utilisation < $low || $utilisation > $high} {
    fault [format "utilisation is %.1f%% of the free core, planned %s%% to %s%%" $utilisation $low $high]
}

# Pins: each port on its planned edge and layer, and no port twice
foreach group $fp_pins {
    lassign $group edge layer from to patterns
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set planned 0
        foreach pattern $patterns {
            if {[name_match $pattern $name]} { set planned 1 }
        }
        if {!$planned} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fault "port $name is not placed"
            continue
        }
        foreach box [[lindex $pins 0] getBoxes] {
            switch -- $edge {
                north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
            }
            if {!$on_edge} { fault "port $name is not on the $edge edge" }
            if {[[$box getTechLayer] getName] ne $layer} { fault "port $name is on [[$box getTechLayer] getName], planned $layer" }
            break
        }
    }
}

# Routing layers of the settings and of the placed pins
foreach {kind layers} [list signal $route_signal_layers clock $route_clock_layers] {
    set top [lindex [split $layers -] end]
    if {[layer_index $top] > [layer_index $plan_top_layer]} {
        fault "$kind routing layer $top is above the planned top layer $plan_top_layer"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [layer_index $plan_top_layer]} {
                fault "port [$bterm getName] is on routing layer [$layer getName], above $plan_top_layer"
            }
        }
    }
}

# Scan chains: each walks from its input port to its output port, every scan flop lies on one chain,
# and the chains are balanced.
# A spare flop stays off the chains, and is passed over only while its data and scan pins are tied.
proc tied {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]] &&
        [tied $inst D] && [tied $inst SI] && [tied $inst SE]} {
        incr spare_flops
        continue
    }
    dict set scan_flops [$inst getName] 0
}

# Nets reached from a net through port and repair buffers, the net itself first.
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found] && $index < 4096} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend found [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The next scan input after a net: {iterm net}, or {"" net} at the end of the chain.
proc chain_step {net} {
    global kit_lockups
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match $kit_lockups $master])} {
                return [list $iterm $reached]
            }
        }
    }
    return [list "" $net]
}

proc reaches_port {net port} {
    foreach reached [buffered_nets $net] {
        foreach bterm [$reached getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
    }
    return 0
}

# The scan enable reaches the flops through the port buffer and the tree that repair builds.
set enable_nets {}
foreach net [buffered_nets [[$block findBTerm scan_en] getNet]] { dict set enable_nets $net 1 }
set not_enabled {}
set lengths {}
foreach pair $scan_chains {
    lassign $pair in_port out_port
    set term [$block findBTerm $in_port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fault "scan input $in_port is missing or open"
        continue
    }
    set net [$term getNet]
    set length 0
    set ended 0
    while {!$ended && $length <= [dict size $scan_flops]} {
        lassign [chain_step $net] next net
        if {$next eq ""} {
            set ended [reaches_port $net $out_port]
            if {!$ended} { fault "scan chain from $in_port breaks after $length flops at net [$net getName]" }
            break
        }
        set inst [$next getInst]
        if {[string match $kit_lockups [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
            fault "scan flop $name lies on two chains"
            break
        }
        dict set scan_flops $name 1
        foreach pattern $scan_exclude {
            if {[name_match $pattern $name]} { fault "scan chain from $in_port runs through $name, which must stay out" }
        }
        if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} { lappend not_enabled $name }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
if {[llength $not_enabled]} {
    fault "[llength $not_enabled] scan flops are not enabled by scan_en, such as [lindex $not_enabled 0]"
}
set missing [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
if {$missing} { fault "$missing scan flops lie on no chain" }
if {[llength $lengths] != [llength $scan_chains]} {
    fault "[llength $lengths] of [llength $scan_chains] scan chains could be traced"
} elseif {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "scan chains are unbalanced: $lengths flops"
}

# Verdict
set handle [open $run_dir/reports/check_floorplan.txt w]
puts $handle "stage        $stage"
puts $handle [format "utilisation  %.1f%%" $utilisation]
puts $handle "chains       $lengths"
puts $handle "spare flops  $spare_flops"
puts $handle "faults       [llength $faults]"
foreach message $faults { puts $handle "  $message" }
close $handle
if {[llength $faults]} {
    error "check_floorplan: [llength $faults] faults in $stage"
}
puts "check_floorplan: $stage matches the plan (chains $lengths)"
