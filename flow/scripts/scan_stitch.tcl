# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Balanced scan chains ordered by placed location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# A port buffer of the chain's own, for scan ports that had no load or only a tie before stitching.
# It starts beside the flop it serves, or at its port's pin where scan_buffers_at_pins is set, and
# detailed placement legalises it.
proc new_port_buffer {name port near} {
    global block scan_buffers_at_pins
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    if {[info exists scan_buffers_at_pins] && $scan_buffers_at_pins} {
        set box  [[lindex [$port getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set width  [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    } else {
        lassign [$near getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The clock port behind a flop, through clock gates, buffers and inverters.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return $what }
        if {$kind ne "pin"} { return "" }
        set cell [$what getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [$cell getName]
        }
    }
    return ""
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set root [clock_root $inst]
    if {$root eq ""} { error "scan flop [$inst getName] has no clock port behind it" }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}
if {![dict size $domains]} { error "scan stitch found no scan flop" }

# Within a domain the flops run down and up vertical bands, so that each chain covers one region.
set band [expr {round($scan_band_um * $dbu)}]
set order {}
foreach root [lsort [dict keys $domains]] {
    set flops [dict get $domains $root]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {$x / $band}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $along [$inst getName] $inst $root]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend order [lrange $entry 3 4]
    }
}

# Balanced cut of the order into the chains
set count [llength $order]
set chains [llength $scan_chains]
set lockups 0
set report [open $run_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-14s %-14s %7s %8s  %s" chain in out flops lockups domains]

for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $scan_chains $chain] in_port out_port
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $order $first $last]

    # The chain starts behind the input's port buffer.
    set in_term [$block findBTerm $in_port]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} { error "scan input $in_port is no connected port" }
    set port_net [$in_term getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        set previous_net [[[lindex $loads 0] findITerm Y] getNet]
    } elseif {![llength $loads]} {
        set buffer [new_port_buffer "scan_input_$chain" $in_term [lindex $members 0 0]]
        [$buffer findITerm A] connect $port_net
        set previous_net [odb::dbNet_create $block "scan_input_${chain}_y"]
        [$buffer findITerm Y] connect $previous_net
    } else {
        error "scan input $in_port already drives logic"
    }
    set previous_root ""
    set previous_inst ""
    set chain_lockups 0
    foreach member $members {
        lassign $member inst root
        # A lockup latch on the launching clock holds the data for half a cycle where the domain changes.
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $kit_lockup] "scan_lockup_${chain}_$chain_lockups"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
            [$latch findITerm Q] connect $previous_net
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr chain_lockups
        }
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous_root $root
        set previous_inst $inst
    }

    # The output's port buffer leaves the tie that held it low.
    set out_term [$block findBTerm $out_port]
    if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} { error "scan output $out_port is no connected port" }
    lassign [driver_of [$out_term getNet]] kind driver
    if {$kind eq "pin" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
    } elseif {$kind eq "pin" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set buffer [new_port_buffer "scan_output_$chain" $out_term $previous_inst]
        set port_net [$out_term getNet]
        $out_term disconnect
        set output_net [odb::dbNet_create $block "scan_output_${chain}_y"]
        $out_term connect $output_net
        [$buffer findITerm Y] connect $output_net
        set buffer_input [$buffer findITerm A]
        $buffer_input connect $port_net
    } else {
        error "scan output $out_port is driven by neither a port buffer nor a tie"
    }
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old_net
        }
    }

    set roots [lsort -unique [lmap member $members { lindex $member 1 }]]
    puts $report [format "%-6d %-14s %-14s %7d %8d  %s" $chain $in_port $out_port [llength $members] $chain_lockups [join $roots " "]]
    incr lockups $chain_lockups
}
close $report
puts "Scan stitch: $count flops in $chains chains, $lockups lockup latches"
