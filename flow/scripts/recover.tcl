# -----------------------------------------------------------------------------
# recover.tcl
# Power recovery on the routed database: slower threshold flavours where timing allows
# -----------------------------------------------------------------------------

# A cell of a slower threshold flavour has the same layout and pins as the faster one, so it takes the
# other's place without touching a wire, as in the ECO. In the kit's typical views a slower flavour
# draws less internal power: a BUFx2 switches 0.27 pJ a transition in RVT, 0.33 pJ in LVT and 0.50 pJ
# in SLVT, averaged over its tables, and a DFFHQNx1 0.26, 0.31 and 0.43 pJ. The stage takes each logic
# cell one flavour slower (SLVT to LVT, LVT to RVT), round by round from the cells with the most setup
# slack down, and takes back every change that leaves a path under its margins. Where the level sets
# no recover_setup_margin, the stage passes the ECO's database on as it is.
#
# Kept out: the clock tree (a cell that drives a clock net), since a slower tree buffer moves the
# arrival at its sinks; spare cells, which stay as placed for later metal changes; and cells of the
# slowest flavour.
#
# Checks after each round, on the ECO's extracted parasitics at the flow's corners (wires do not move):
# - setup at SS: no path through a changed cell under recover_setup_margin;
# - hold at SS and FF: no path through a changed cell under recover_hold_margin (a slower flop needs
#   more hold at its D pin);
# - slew: no pin driven by a changed cell over recover_slew_pct of the SDC's limit, and no capacitance
#   over its limit.
# A change on a failing path is taken back, and the round checks again until none is left. The stage
# fails if the design's worst setup or hold slack ends worse than before it, below the margins.

source flow/scripts/session.tcl

set eco_in $run_dir/7_1_eco.odb
set out    $run_dir/7_2_recover.odb
file delete -force $out $run_dir/reports/recover.summary
if {![info exists recover_setup_margin]} {
    file copy -force $eco_in $out
    set handle [open $run_dir/reports/recover.summary w]
    puts $handle "recover              off"
    close $handle
    exit
}
foreach name {recover_hold_margin recover_slew_pct recover_thresholds} {
    if {![info exists $name]} { error "recover_setup_margin is set, so $name must be too" }
}

open_stage $eco_in
set block [ord::get_db_block]

# The global router watches every cell swap and crashes on one unless it has been set up (eco.tcl).
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_route -start_incremental
global_route -end_incremental

# Parasitics of the ECO's last pass, which its close step extracted from the same wires. Extraction here
# would drop the router's patches from the database in memory, which is then written.
set passes [expr {[info exists eco_passes] ? $eco_passes : 1}]
set last   [expr {min($passes, 2)}]
set spef   $run_dir/eco_after[expr {$last == 1 ? "" : "_$last"}].spef
if {![file exists $spef]} { error "the ECO's extraction $spef is missing" }
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# The SDC's slew limit, tightened while the stage works so that a changed driver keeps room under it
set handle [open $run_dir/flow.sdc]
set found [regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $handle] -> limit_ps]
close $handle
if {!$found} { error "the SDC sets no slew limit on the design" }

proc timing_now {} {
    return [list [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]
}
lassign [timing_now] wns_before tns_before whs_ss_before whs_ff_before
puts [format "Before recovery: WNS %.1f ps, TNS %.1f ps, hold SS %.1f ps, FF %.1f ps" \
    $wns_before $tns_before $whs_ss_before $whs_ff_before]
# The flow's own power, at SS with the tool's default activity, only to compare the databases before and
# after; sign-off's figure comes from its workload.
proc flow_power {file} {
    report_power -corner ss > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "no Total line in $file"
    }
    return [expr {$total * 1e3}]
}
set power_before [flow_power $run_dir/reports/recover_power_before.rpt]

# Flavours
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            set master [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
            return [expr {$master eq "NULL" ? "" : $master}]
        }
    }
    return ""
}
proc flavour_count {} {
    set count [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_standard_cell $inst]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr count $flavour }
    }
    return $count
}
set flavours_before [flavour_count]

# Candidates: logic cells of a faster flavour, off the clock tree and not spares
proc is_candidate {inst} {
    global spare_prefix
    if {![is_standard_cell $inst]} { return 0 }
    if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} { return 0 }
    if {[slower_master [[$inst getMaster] getName]] eq ""} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}
proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} { lappend pins $pin }
    }
    return $pins
}
proc worst_pin_slack {inst} {
    set worst 1e30
    foreach pin [signal_pins $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Changes: name -> list of masters it had, the last first, so that a change is taken back a step at a time
set changed [dict create]
proc change {inst} {
    upvar #0 changed changed
    set old [$inst getMaster]
    set new [slower_master [$old getName]]
    if {$new eq ""} { return 0 }
    dict lappend changed [$inst getName] [$old getName]
    $inst swapMaster $new
    return 1
}
proc take_back {name} {
    upvar #0 changed changed
    set masters [dict get $changed $name]
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster [lindex $masters end]]
    set masters [lrange $masters 0 end-1]
    if {[llength $masters]} { dict set changed $name $masters } else { dict unset changed $name }
}

# The changed cells on failing paths: setup at SS, hold at SS and FF
proc failing_changes {round_cells} {
    global recover_setup_margin recover_hold_margin changed
    set names {}
    set checks [list max ss $recover_setup_margin min ss $recover_hold_margin min ff $recover_hold_margin]
    foreach {delay corner margin} $checks {
        set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin]
        foreach end $ends {
            set on_path {}
            foreach point [get_property $end points] {
                set name [get_full_name [[get_property $point pin] instance]]
                if {[dict exists $changed $name]} { lappend on_path $name }
            }
            # This round's changes go back first; an earlier round's only where none of this round's lies
            # on the path.
            set recent [lmap name $on_path { expr {[dict exists $round_cells $name] ? $name : [continue]} }]
            foreach name [expr {[llength $recent] ? $recent : $on_path}] { dict set names $name 1 }
        }
    }
    return [dict keys $names]
}
proc electrical_changes {} {
    global run_dir changed
    report_check_types -max_slew -max_capacitance -violators -digits 1 > $run_dir/reports/recover_electrical.rpt
    set handle [open $run_dir/reports/recover_electrical.rpt]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {[dict exists $changed $name]} { dict set names $name 1 }
    }
    close $handle
    return [dict keys $names]
}

set_max_transition [expr {$limit_ps * $recover_slew_pct / 100.0}] [current_design]
set report [open $run_dir/reports/recover_changes.txt w]
set round 0
foreach threshold $recover_thresholds {
    incr round
    set round_cells [dict create]
    foreach inst [$block getInsts] {
        if {![is_candidate $inst]} continue
        if {[worst_pin_slack $inst] < $threshold} continue
        dict set round_cells [$inst getName] 1
    }
    foreach name [dict keys $round_cells] { change [$block findInst $name] }
    set taken_back 0
    for {set check 1} {$check <= 20} {incr check} {
        set names [concat [failing_changes $round_cells] [electrical_changes]]
        if {![llength $names]} break
        foreach name [lsort -unique $names] {
            take_back $name
            incr taken_back
        }
    }
    if {[llength $names]} { error "round $round still holds failing changes after 20 checks" }
    set kept [llength [lmap name [dict keys $round_cells] { expr {[dict exists $changed $name] ? $name : [continue]} }]]
    lassign [timing_now] wns tns whs_ss whs_ff
    puts $report [format "round %d: slack over %s ps, %d cells changed, %d taken back, WNS %.1f ps, hold SS %.1f, FF %.1f" \
        $round $threshold [dict size $round_cells] $taken_back $wns $whs_ss $whs_ff]
    puts [format "Recovery round %d (slack over %s ps): %d cells changed, %d taken back, WNS %.1f ps, hold SS %.1f ps, FF %.1f ps" \
        $round $threshold [dict size $round_cells] $taken_back $wns $whs_ss $whs_ff]
    flush $report
}
dict for {name masters} $changed {
    puts $report [format "%-40s %s -> %s" $name [lindex $masters 0] [[[$block findInst $name] getMaster] getName]]
}
close $report

# The SDC's own limit again, for the closing figures
set_max_transition $limit_ps [current_design]
lassign [timing_now] wns_after tns_after whs_ss_after whs_ff_after
set power_after [flow_power $run_dir/reports/recover_power_after.rpt]
puts [format "After recovery: WNS %.1f ps, TNS %.1f ps, hold SS %.1f ps, FF %.1f ps" \
    $wns_after $tns_after $whs_ss_after $whs_ff_after]
set failures {}
if {$wns_after < min($wns_before, $recover_setup_margin) - 0.05} {
    lappend failures [format "setup %.1f ps against %.1f ps before" $wns_after $wns_before]
}
if {$tns_after < $tns_before - 0.05} {
    lappend failures [format "setup TNS %.1f ps against %.1f ps before" $tns_after $tns_before]
}
foreach {corner after before} [list ss $whs_ss_after $whs_ss_before ff $whs_ff_after $whs_ff_before] {
    if {$after < min($before, $recover_hold_margin) - 0.05} {
        lappend failures [format "hold at %s %.1f ps against %.1f ps before" $corner $after $before]
    }
}
report_check_types -max_slew -max_capacitance -violators -digits 1 > $run_dir/reports/recover_electrical.rpt
set handle [open $run_dir/reports/recover_electrical.rpt]
set violations [regexp -all -line {\(VIOLATED\)} [read $handle]]
close $handle

set flavours_after [flavour_count]
set handle [open $run_dir/reports/recover.summary w]
puts $handle [format "%-20s %s" recover on]
puts $handle [format "%-20s %d" cells_changed [dict size $changed]]
foreach flavour {R L SL} {
    puts $handle [format "%-20s %d -> %d" cells_$flavour [dict get $flavours_before $flavour] [dict get $flavours_after $flavour]]
}
puts $handle [format "%-20s %.1f -> %.1f" wns_ss_ps $wns_before $wns_after]
puts $handle [format "%-20s %.1f -> %.1f" tns_ss_ps $tns_before $tns_after]
puts $handle [format "%-20s %.1f -> %.1f" whs_ss_ps $whs_ss_before $whs_ss_after]
puts $handle [format "%-20s %.1f -> %.1f" whs_ff_ps $whs_ff_before $whs_ff_after]
puts $handle [format "%-20s %d" electrical $violations]
puts $handle [format "%-20s %.3f -> %.3f" flow_power_ss_mw $power_before $power_after]
close $handle
if {[llength $failures]} { error "power recovery left [join $failures {; }]" }
write_db $out
