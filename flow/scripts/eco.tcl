# -----------------------------------------------------------------------------
# eco.tcl
# ECO on the routed database: clock-buffer and threshold swaps, and hold delay cells
# -----------------------------------------------------------------------------

source flow/scripts/session.tcl

# Passes
# The first pass works on the routed database; where eco_passes is over 1, each further pass works on
# the one before it and takes up only slew, long wires and hold, since the first pass's routing reroutes
# nets beside the new cells, and some of them come out longer (in the final top, hrdata[27]'s wire
# grew from 22 to 30 fF and its slew from 283 to 394 ps, run 48). A pass beyond eco_passes passes the
# database on as it is.
# Steps
# extract: parasitics of the routed database before the first pass
# swap:    the pass's changes, decided on the parasitics of the step before it
# close:   parasitics of the pass's routed result, and its figures from them
# A pass prints no figure of its own result until its close step has extracted it: new cells' nets carry
# no parasitics before, and run 70 read -60.4 ps of hold at FF there where the next extraction read
# +13.7 ps (run 72).
set pass    [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set passes  [expr {[info exists eco_passes] ? $eco_passes : 1}]
set step    $::env(ECO_STEP)
set eco_in  [expr {$pass == 1 ? "$run_dir/7_route.odb" : "$run_dir/7_1_eco_[expr {$pass - 1}].odb"}]
set eco_out $run_dir/7_1_eco_$pass.odb
set suffix  [expr {$pass == 1 ? "" : "_$pass"}]
if {$step ni {extract swap close}} { error "unknown ECO step $step" }
if {$pass > $passes} {
    if {$step eq "swap"} { file copy -force $eco_in $eco_out }
    exit
}
open_stage [expr {$step eq "close" ? $eco_out : $eco_in}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The global router watches every cell swap and crashes on one unless it has been set up. An empty
# incremental route sets it up and routes nothing.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
global_route -start_incremental
global_route -end_incremental

# Parasitics of the routed wires
# Extraction drops the router's patches from the database in memory, so no step that extracts writes
# the database.
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $run_dir/eco_before.spef
    exit
}
if {$step eq "close"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $run_dir/eco_after$suffix.spef
    set spef $run_dir/eco_after$suffix.spef
} elseif {$pass == 1} {
    set spef $run_dir/eco_before.spef
} else {
    set spef $run_dir/eco_after[expr {$pass == 2 ? "" : "_[expr {$pass - 1}]"}].spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

# Port budgets count from the registers' mean clock arrival, which the SDC measures when it is read. It
# is read once the routed parasitics are in, as sign-off reads it: read before them, it took another
# reference register, and the ECO saw +10.9 ps where sign-off read -1.5 ps (top run 36).
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

proc timing_summary {} {
    return [dict create \
        wns_ss_ps [format %.1f [sta::worst_slack -max -corner ss]] \
        tns_ss_ps [format %.1f [sta::total_negative_slack -max -corner ss]] \
        whs_ss_ps [format %.1f [sta::worst_slack -min -corner ss]] \
        whs_ff_ps [format %.1f [sta::worst_slack -min -corner ff]]]
}

# Closing figures
if {$step eq "close"} {
    set after [timing_summary]
    puts "Timing of the ECO's result, extracted: $after"
    if {![file exists $run_dir/reports/eco$suffix.summary]} { error "the pass's swap step left no summary" }
    set handle [open $run_dir/reports/eco$suffix.summary a]
    dict for {name value} $after { puts $handle [format "%-20s %s" after_$name $value] }
    close $handle
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $run_dir/reports/eco$suffix.setup.rpt
    report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $run_dir/reports/eco$suffix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
        > $run_dir/reports/eco$suffix.electrical.rpt
    set handle [open $run_dir/reports/eco$suffix.electrical.rpt]
    set violations [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    set handle [open $run_dir/reports/eco$suffix.summary a]
    puts $handle [format "%-20s %d" after_electrical $violations]
    close $handle
    exit
}

set before [timing_summary]
puts "Timing of the routed design before the ECO: $before"

# Threshold flavours
# A cell of another threshold flavour has the same layout and pins, so it takes another's place without
# touching a wire. SLVT stays under its share of the cells.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
proc swap_faster {inst} {
    upvar #0 faster faster slvt slvt cells cells eco_slvt_max_pct limit
    set name   [[$inst getMaster] getName]
    set target [string map $faster $name]
    set master [[ord::get_db] findMaster $target]
    if {$target eq $name || $master eq "NULL"} { return 0 }
    if {[string match *_SL $target]} {
        if {100.0 * ($slvt + 1) / $cells > $limit} { return 0 }
        incr slvt
    }
    $inst swapMaster $master
    return 1
}
set report [open $run_dir/reports/eco_changes$suffix.txt w]

# Clock balance at the port registers
# The port budgets count from the registers' mean clock arrival, and a port register may stand at most
# 50 ps from it at any corner. The top's tree is balanced on placement estimates, and the routed
# branches at the ends of its spine came out up to 52 ps late (run 36). Where eco_port_offset_pct is
# set, the leaf buffer of each port register that stands later than that share of its clock's period
# after the mean moves one flavour faster, round by round, and once it is the fastest flavour, the
# buffer above it. The ingress branch is wire-heavy, so it is late at FF as well, where a faster leaf
# gains least (52.2 ps at FF with leaves alone, run 38). The port registers are those that an input
# port reaches and those that drive an output port, scan ports aside (sign-off holds scan_en at 0 in
# mission mode).
set clock_swaps 0
if {[info exists eco_port_offset_pct] && $pass == 1} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set data_in  [lmap port [all_inputs] {
        set name [get_full_name $port]
        expr {[string match scan_* $name] || $name in $clock_ports ? [continue] : $port}
    }]
    set data_out [lmap port [all_outputs] {
        expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}
    }]
    set port_insts {}
    foreach path [find_timing_paths -from $data_in -path_delay max -group_path_count 10000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[catch { get_full_name [$pin instance] } name]} continue
        dict set port_insts $name 1
    }
    foreach path [find_timing_paths -to $data_out -path_delay max -group_path_count 10000 \
            -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {[catch { get_full_name [$pin instance] } name]} continue
        dict set port_insts $name 1
    }
    puts "Clock balance: [dict size $port_insts] port registers"
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set swapped {}
        foreach clock [all_clocks] {
            lassign [::clock_arrival::measure $clock] name registers means
            dict for {pin corners} $registers {
                set inst_name [get_full_name [$pin instance]]
                if {![dict exists $port_insts $inst_name]} continue
                set late 0.0
                dict for {corner latency} $corners {
                    set late [expr {max($late, ($latency - [dict get $means $corner]) * 1e12)}]
                }
                if {$late <= $eco_port_offset_pct / 100.0 * [get_property $clock period]} continue
                # The leaf buffer first; once it is the fastest flavour, the buffer that drives it, and so
                # on up the tree.
                set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
                while {$driver ne "NULL"} {
                    set buffer [$driver getInst]
                    if {![string match BUF* [[$buffer getMaster] getName]]} break
                    if {[dict exists $swapped [$buffer getName]]} break
                    if {[swap_faster $buffer]} {
                        dict set swapped [$buffer getName] 1
                        puts $report [format "clock %-28s %-28s for %s, %.1f ps after the %s mean" \
                            [$buffer getName] [[$buffer getMaster] getName] $inst_name $late $name]
                        break
                    }
                    set input [[$buffer findITerm A] getNet]
                    if {$input eq "NULL"} break
                    set driver [$input getFirstOutput]
                }
            }
        }
        incr clock_swaps [dict size $swapped]
        puts [format "Clock round %d: %d leaf buffers swapped" $round [dict size $swapped]]
        if {![dict size $swapped]} break
    }
}

# Setup
# Each round moves every cell on the worst paths one flavour faster, RVT to LVT to SLVT.
set swaps 0
for {set round 1} {$round <= $eco_rounds && $pass == 1} {incr round} {
    if {[sta::worst_slack -max -corner ss] >= $eco_setup_margin} break
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count $eco_paths \
        -endpoint_path_count 1 -slack_max $eco_setup_margin]
    set this_round {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
            if {$inst eq "NULL" || [dict exists $this_round [$inst getName]]} continue
            if {![is_standard_cell $inst]} continue
            if {[swap_faster $inst]} {
                dict set this_round [$inst getName] [[$inst getMaster] getName]
                puts $report [format "setup %-28s %s" [$inst getName] [[$inst getMaster] getName]]
            }
        }
    }
    incr swaps [dict size $this_round]
    puts [format "ECO round %d: %d cells swapped, WNS %.1f ps" $round [dict size $this_round] \
        [sta::worst_slack -max -corner ss]]
    if {![dict size $this_round]} break
}

# Slew
# A pin over its slew limit gets a faster driver, round by round: the flavours share a layout, and
# a faster one drives harder. The final engine's routing left two pins 4 ps over (run 35).
proc slew_violators {} {
    global run_dir suffix
    report_check_types -max_slew -violators -digits 1 > $run_dir/reports/eco_slew$suffix.rpt
    set handle [open $run_dir/reports/eco_slew$suffix.rpt]
    set pins {}
    foreach line [split [read $handle] "\n"] {
        if {[string match "*(VIOLATED)*" $line]} { lappend pins [lindex $line 0] }
    }
    close $handle
    return $pins
}
# The net of a violating pin, or of a port: the SDC's slew limit holds at the ports and the engines'
# input pins too, which their views leave without one.
proc violator_net {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set pin [sta::sta_to_db_pin $pin]
        return [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    }
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set bterm [sta::sta_to_db_port $port]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    return "NULL"
}
set slew_swaps 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set this_round {}
    foreach name [slew_violators] {
        set net [violator_net $name]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $this_round [$inst getName]] || ![is_standard_cell $inst]} continue
        if {[swap_faster $inst]} {
            dict set this_round [$inst getName] 1
            puts $report [format "slew  %-28s %-28s for %s" [$inst getName] [[$inst getMaster] getName] $name]
        }
    }
    incr slew_swaps [dict size $this_round]
    puts [format "Slew round %d: %d drivers swapped" $round [dict size $this_round]]
    if {![dict size $this_round]} break
}

# Long wires
# Where eco_split_um is set, a net whose far loads (more than that from the driver, Manhattan) lie
# together and see more than eco_split_slew_ps of slew gets repeaters (eco_split_cell) at most that far
# apart, along a path whose repeater points lie in rows (long_wires.tcl); the nearer loads stay on the
# driver. From an input port the first repeater stands where the path first reaches a row, so that
# the port's own wire stays short. The threshold lies under the limit, since the ECO's own routing
# lengthens nets beside its new cells: in the final top one repeater halfway down each channel net over
# the limit left 16 pins over (run 47), one more at each long input port 18 (run 48), and hrdata[27],
# at 283 ps before the ECO, read 394 ps after it. The clock's own port wire counts too: in the final top
# it runs 243 um from its pin on the north edge to the root buffer in the spine, and read 350 ps once
# the repeaters in the channel beside it had lengthened its route (run 50).
set splits {}
if {[info exists eco_split_um]} {
    source flow/scripts/long_wires.tcl
    set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    set corridors [long_wire_corridors $blocks 40.0 $dbu]
    set core [$block getCoreArea]
    set step [expr {round($eco_split_um * $dbu)}]
    foreach net [$block getNets] {
        # A clock net where its port drives it, before the tree's own buffers. In the final top the
        # port's net feeds the registers' branch beside the pin and the engines' root buffer 243 um away;
        # the repeaters stand on the way to the latter, and both branches' arrival moves (record 012).
        # A net of the tree itself only where its far loads break the limit, since a repeater there
        # moves those sinks' arrival: with spares at the channel ends, one hclk leaf buffer at the north
        # end of a channel was fed from the spine 270 um away and read 483 ps (spare trial of the final
        # top, run 80).
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set tree_net [expr {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"}]
        set worst [long_wire_far_slew $net $step]
        if {$worst <= ($tree_net ? $eco_tree_split_slew_ps : $eco_split_slew_ps)} continue
        set plan [long_wire_plan $block $core $blocks $corridors $net $step reason]
        if {![llength $plan]} {
            puts $report [format "keep  %-28s %.1f ps: %s" [$net getName] $worst $reason]
            continue
        }
        dict set splits [$net getName] $plan
        puts $report [format "split %-28s %.1f ps, %d repeaters at %s um" [$net getName] $worst \
            [llength [lindex $plan 1]] [join [lmap point [lindex $plan 1] {
                format "%.1f, %.1f" {*}[lmap v $point { expr {double($v) / $dbu} }] }] "; "]]
    }
    puts "Long wires: [dict size $splits] nets take repeaters"
}

# Sizes
# A driver that is already the fastest flavour and still too slow moves up in size within its kind
# (buffers and inverters), a size a round, where eco_resize is set. In the final top a repeater that
# legalisation had left beside its driver, 217 um from its load, kept 564 ps after one step (run 40).
# Its neighbours make room for it, as for the delay cells below.
set buffer_sizes   {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set inverter_sizes {1 2 3 4 5 6 8 11 13}
proc larger_master {name} {
    global buffer_sizes inverter_sizes
    if {![regexp {^(BUF|INV)x([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $name -> kind size flavour]} { return "" }
    set sizes [expr {$kind eq "BUF" ? $buffer_sizes : $inverter_sizes}]
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
    return "${kind}x[lindex $sizes [expr {$index + 1}]]_$flavour"
}
# A net whose driver is already the largest buffer and whose loads still see too much slew is a long
# wire among many loads: in the final top one BUFx24 drove the scan enable of 66 registers over 65 um
# of the spine, 35 ps at its pin and 410 ps at the far registers after the ECO's reroutes (trial of
# record 013). A copy of the buffer, fed from the same net, takes the half of the loads farther from
# it along the longer side of their box, and stands at their centre.
set resizes {}
set first_masters {}
set clones {}
if {[info exists eco_resize] && $eco_resize} {
    # The sizes are tried on the routed parasitics, a step a round, and placed and routed once below.
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set this_round {}
        foreach name [slew_violators] {
            set net [violator_net $name]
            if {$net eq "NULL"} continue
            if {[dict exists $splits [$net getName]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[dict exists $this_round [$inst getName]] || ![is_standard_cell $inst]} continue
            set target [larger_master [[$inst getMaster] getName]]
            if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
                # The largest buffer, and still over: a copy of it takes half of the net's loads.
                set input [[$inst findITerm A] getNet]
                if {[string match BUF* [[$inst getMaster] getName]] && [$net getSigType] eq "SIGNAL"
                        && $input ne "NULL" && [$input getSigType] eq "SIGNAL"
                        && [llength [$net getITerms]] > 4 && ![dict exists $clones [$net getName]]} {
                    dict set clones [$net getName] [$inst getName]
                }
                continue
            }
            if {![dict exists $first_masters [$inst getName]]} {
                dict set first_masters [$inst getName] [$inst getMaster]
            }
            $inst swapMaster [[ord::get_db] findMaster $target]
            dict set this_round [$inst getName] $target
            dict set resizes [$inst getName] $target
            puts $report [format "size  %-28s %-28s for %s" [$inst getName] $target $name]
        }
        puts [format "Size round %d: %d drivers larger" $round [dict size $this_round]]
        if {![dict size $this_round]} break
    }
}
set slew_left [llength [lmap name [slew_violators] {
    set net [violator_net $name]
    expr {$net ne "NULL" && ([dict exists $splits [$net getName]] || [dict exists $clones [$net getName]]) ? [continue] : $name}
}]]
# The loads that move to each copy, and its place.
proc clone_plan {net inst} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
    set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set box [$inst getBBox]
    set at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set mean_low  [expr {[tcl::mathop::+ {*}[lmap load $low  { lindex $load $axis }]] / double([llength $low])}]
    set mean_high [expr {[tcl::mathop::+ {*}[lmap load $high { lindex $load $axis }]] / double([llength $high])}]
    set moved [expr {abs($mean_high - $at) >= abs($mean_low - $at) ? $high : $low}]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 1 }]] / double([llength $moved]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 2 }]] / double([llength $moved]))}]
    return [list [lmap load $moved { lindex $load 0 }] $x $y]
}
set clone_plans {}
dict for {name driver} $clones {
    set plan [clone_plan [$block findNet $name] [$block findInst $driver]]
    dict set clone_plans $name $plan
    lassign $plan moved x y
    puts $report [format "clone %-28s %-28s %d of %d loads to a copy at %.1f, %.1f um" $driver $name \
        [llength $moved] [expr {[llength [[$block findNet $name] getITerms]] - 1}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Block output loads
# Where eco_block_load_sdc is set, its set_load lines give each output of a hardened block its load
# budget in fF, which the block's own sign-off assumed. An output whose extracted net (wire and pins,
# at SS) stands over eco_block_load_share of its budget gets a buffer (eco_block_load_cell) at its pin,
# which then drives the rest of the net, where its setup slack leaves eco_block_load_slack_ps above
# eco_setup_margin. In the base top of release run 96, engine 3's ul_pass drove 10.66 fF of wire to a
# buffer that placement had set 44 um away, 11.29 fF against its budget of 10.
set load_plans {}
if {[info exists eco_block_load_sdc]} {
    set budgets {}
    set handle [open $eco_block_load_sdc]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*set_load\s} $line]} continue
        if {![regexp {^\s*set_load\s+([0-9.]+)\s+\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]\s*$} $line -> value names]} {
            error "unparsed load line in $eco_block_load_sdc: $line"
        }
        foreach name [string trim $names "{}"] { dict set budgets $name $value }
    }
    close $handle
    if {![dict size $budgets]} { error "no set_load line in $eco_block_load_sdc" }
    set measured 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set port [[$iterm getMTerm] getName]
            set bus [regsub {\[[0-9]+\]$} $port {[*]}]
            set key [expr {[dict exists $budgets $port] ? $port : $bus}]
            if {![dict exists $budgets $key]} { error "[$inst getName]/$port has no load budget in $eco_block_load_sdc" }
            with_output_to_variable text "report_net -corner ss -digits 4 {[$net getName]}"
            if {![regexp {Total capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> low -> high]} {
                error "unparsed net report for [$net getName]: $text"
            }
            incr measured
            set total [expr {$high ne "" ? $high : $low}]
            set budget [dict get $budgets $key]
            if {$total <= $eco_block_load_share * $budget} continue
            set pin [string map {\\ ""} [$inst getName]]/$port
            set slack [expr {[get_property [get_pins $pin] slack_max]}]
            if {$slack < $eco_setup_margin + $eco_block_load_slack_ps} {
                puts $report [format "keep  %-28s %.2f of %s fF: setup slack %.1f ps" $pin $total $budget $slack]
                continue
            }
            lappend load_plans [list $iterm $pin]
            puts $report [format "load  %-28s %.2f of %s fF, setup slack %.1f ps" $pin $total $budget $slack]
        }
    }
    if {!$measured} { error "no hardened block output measured against $eco_block_load_sdc" }
    puts "Block loads: $measured outputs measured, [llength $load_plans] take a buffer"
}

# Hold
# Where eco_hold_cells is set, each endpoint still under eco_hold_margin gets delay cells at its own
# pin, as far as its setup slack allows down to eco_setup_margin. At global route the budget stops at
# the hold margin; here the setup slack is the routed design's own, and out_ready into out_last got no
# cell under that rule (run 38). Every pass repairs hold from its own extraction, since repeaters on the
# clock's port wire move the engines' branch earlier than the registers' branch: in the final top of
# run 70 the first pass's split of clk read -60.4 ps at FF from engines 2 and 3 into the collector,
# where the routed design read +50.2 ps and the next extraction +13.7 ps (run 72).
# Where eco_hold_block_margin is set, an endpoint whose worst path starts or ends at a hardened block's
# pin takes that much more margin, since the block's view reads such a path longer than the flat
# netlist does: from a block, +5.6 ps in the base top's sign-off against -1.3 ps in flat timing (run
# 88); into one, engine_ld_llr[548] into engine 0's ld_llr[100] at +2.5 ps through the view against
# -2.7 ps flat, an endpoint that neither pass took at the 5 ps margin (release run 96).
# Where eco_hold_port_offset is set, an endpoint whose worst path starts at an input port also takes the
# distance at FF by which its clock's budget reference stands after the mean. The SDC takes the register
# nearest the mean at every corner loaded, and a session of FF alone, as sign-off's, one nearer the FF
# mean, which moves the port's arrival earlier: in the final top of run 125 hclk's reference stood
# 29.5 ps apart, and haddr[8] into write_address_q[6] read +19.6 ps here and -10.0 ps in sign-off.
source flow/scripts/delay_cells.tcl
set endpoints {}
if {[info exists eco_hold_cells]} {
    set margins {}
    foreach item [hold_endpoints $eco_hold_margin] {
        dict set margins [lindex $item 0] [linsert $item end $eco_hold_margin]
    }
    if {[info exists eco_hold_block_margin]} {
        # The paths are read out before any pin's setup slack is asked for, which updates the timing
        # and leaves the path objects stale.
        set margin [expr {$eco_hold_margin + $eco_hold_block_margin}]
        set found {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
                -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            set endpoint [get_property $path endpoint]
            if {[get_property $endpoint is_port]} continue
            set into [[[[sta::sta_to_db_pin $endpoint] getInst] getMaster] isBlock]
            set from [expr {![get_property $start is_port]
                && [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]}]
            if {!$into && !$from} continue
            lappend found [get_full_name $endpoint] [get_property $path slack]
        }
        foreach {name slack} $found {
            dict set margins $name [list $name $slack [get_property [get_pins $name] slack_max] $margin]
        }
    }
    if {[info exists eco_hold_port_offset] && $eco_hold_port_offset} {
        set offsets {}
        foreach clock [all_clocks] {
            lassign [::clock_arrival::measure $clock] name registers means
            if {![dict exists $means ff]} continue
            set offset 0.0
            foreach key [array names ::clock_arrival::chosen "$name,*"] {
                set pin $::clock_arrival::chosen($key)
                if {![dict exists $registers $pin ff]} { error "budget reference $key has no arrival at FF" }
                set offset [expr {max($offset, ([dict get $registers $pin ff] - [dict get $means ff]) * 1e12)}]
            }
            dict set offsets $name $offset
            puts [format "Hold: %s budget reference %.1f ps after the mean at FF" $name $offset]
        }
        set widest [tcl::mathfunc::max 0.0 {*}[dict values $offsets]]
        set found {}
        foreach path [find_timing_paths -path_delay min -slack_max [expr {$eco_hold_margin + $widest}] \
                -group_path_count 1000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            set endpoint [get_property $path endpoint]
            if {[get_property $endpoint is_port] || ![get_property $start is_port]} continue
            if {[get_property $start direction] ne "input"} continue
            set clock [get_name [get_property $path startpoint_clock]]
            if {![dict exists $offsets $clock]} continue
            set margin [expr {$eco_hold_margin + [dict get $offsets $clock]}]
            if {[get_property $path slack] >= $margin} continue
            lappend found [get_full_name $endpoint] [get_property $path slack] $margin
        }
        foreach {name slack margin} $found {
            if {[dict exists $margins $name] && [lindex [dict get $margins $name] 3] >= $margin} continue
            dict set margins $name [list $name $slack [get_property [get_pins $name] slack_max] $margin]
        }
    }
    set endpoints [dict values $margins]
    puts "Hold: [llength $endpoints] endpoints under their margins"
}

# Placement and routing of the changed cells
# The decap and filler cells beside each changed cell make room for it, only the changed cells are
# placed, and the nets whose pins moved or changed are routed again.
set hold_cells 0
set split_cells 0
set clone_cells 0
set load_cells 0
if {[llength $endpoints] || [dict size $resizes] || [dict size $splits] || [dict size $clone_plans]
        || [llength $load_plans]} {
    global_route -start_incremental
    # Spacers within half_um across and a row above and below the box go.
    proc make_room_at {block x0 y0 x1 y1 half_um} {
        set dbu  [$block getDbUnitsPerMicron]
        set half [expr {round($half_um * $dbu)}]
        set row  [[[lindex [$block getRows] 0] getBBox] dy]
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {[$obox xMax] < $x0 - $half || [$obox xMin] > $x1 + $half} continue
            if {[$obox yMax] < $y0 - $row || [$obox yMin] > $y1 + $row} continue
            if {[[$other getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $other }
        }
    }
    proc make_room {block inst half_um} {
        set box [$inst getBBox]
        make_room_at $block [$box xMin] [$box yMin] [$box xMax] [$box yMax] $half_um
    }
    # Room first: the spacers go before the other cells are locked, so that no handle outlives its cell.
    set chains {}
    foreach item $endpoints {
        lassign $item name slack setup margin
        lassign [delay_chain [expr {$margin - $slack}] [expr {$setup - $eco_setup_margin}] \
            $eco_hold_cells] chain need
        puts $report "hold  [delay_chain_line $name $slack $setup $chain $need]"
        if {![llength $chain]} continue
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [pin_point $iterm] x y
            make_room_at $block $x $y $x $y $eco_hold_window_um
        } else {
            make_room $block [$iterm getInst] $eco_hold_window_um
        }
        lappend chains $iterm $chain
    }
    dict for {name target} $resizes {
        make_room $block [$block findInst $name] $eco_hold_window_um
    }
    dict for {name plan} $splits {
        foreach point [lindex $plan 1] {
            lassign $point x y
            make_room_at $block $x $y $x $y $eco_hold_window_um
        }
    }
    dict for {name plan} $clone_plans {
        lassign $plan moved x y
        make_room_at $block $x $y $x $y $eco_hold_window_um
    }
    foreach plan $load_plans {
        lassign [pin_point [lindex $plan 0]] x y
        make_room_at $block $x $y $x $y $eco_hold_window_um
    }
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    set touched {}
    dict for {name target} $resizes {
        set inst [$block findInst $name]
        # The size is set again inside the incremental route, so that the router marks its nets.
        $inst swapMaster [dict get $first_masters $name]
        $inst swapMaster [[ord::get_db] findMaster $target]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    set index 0
    foreach {iterm chain} $chains {
        set first $index
        lassign [insert_delay_chain $block $iterm $chain eco${suffix}_hold $index] index nets
        foreach net $nets { dict set touched [$net getName] $net }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [pin_point $iterm] x y
            for {set i $first} {$i < $index} {incr i} { [$block findInst eco${suffix}_hold_$i] setLocation $x $y }
        }
    }
    set hold_cells $index
    set index 0
    dict for {name plan} $splits {
        set master [[ord::get_db] findMaster $eco_split_cell]
        lassign [long_wire_insert $block [$block findNet $name] $plan $master eco${suffix}_split $index] \
            index nets
        foreach net $nets { dict set touched [$net getName] $net }
    }
    set split_cells $index
    set index 0
    dict for {name plan} $clone_plans {
        lassign $plan moved x y
        set net    [$block findNet $name]
        set driver [$block findInst [dict get $clones $name]]
        set input  [[$driver findITerm A] getNet]
        set copy   [odb::dbInst_create $block [$driver getMaster] eco${suffix}_clone_$index]
        set output [odb::dbNet_create $block eco${suffix}_clone_net_$index]
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $output
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $output
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach touched_net [list $net $output $input] { dict set touched [$touched_net getName] $touched_net }
        incr index
    }
    set clone_cells $index
    set index 0
    foreach plan $load_plans {
        lassign $plan iterm pin
        set net    [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_block_load_cell] eco${suffix}_load_$index]
        set stub   [odb::dbNet_create $block eco${suffix}_load_net_$index]
        $iterm disconnect
        $iterm connect $stub
        [$buffer findITerm A] connect $stub
        [$buffer findITerm Y] connect $net
        lassign [pin_point $iterm] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach touched_net [list $net $stub] { dict set touched [$touched_net getName] $touched_net }
        incr index
    }
    set load_cells $index
    global_connect
    set changed [concat [lmap {name target} $resizes { set name }] \
        [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] eco${suffix}_hold_*] \
        [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] eco${suffix}_split_*] \
        [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] eco${suffix}_clone_*] \
        [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] eco${suffix}_load_*]]
    legalize
    foreach inst $placed { $inst setPlacementStatus PLACED }
    foreach name $changed {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $report [format "place %-28s %-28s at %.3f, %.3f um" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    flush $report
    set violations [check_placement -verbose -report_file_name $run_dir/reports/eco_violations$suffix.rpt]
    if {$violations ne "" && $violations > 0} {
        error "the ECO's placement left $violations violations, see $run_dir/reports/eco_violations$suffix.rpt"
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    # The router can stop on a pin that it finds no access to (DRT-1231), on a net that the ECO did not
    # touch (u_status_cross.hold_q[13]/SE, far from any new cell, in run 42), and
    # it can leave shorts between a new net and an old one that crosses the new cell. The nets that it
    # names lose their wires, and the route runs again, up to four times.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -droute_end_iter $route_end_iteration \
                -output_drc $run_dir/reports/eco_route_drc$suffix.rpt -verbose 1
        } message]
        set text [utl::teeStringEnd]
        set nets {}
        if {$failed} {
            if {![regexp {DRT-1231} $message]} { error $message }
            foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
                set slash [string last / $name]
                set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
                if {$inst eq "NULL"} { error "DRT-1231 names $name, which is no pin of the database" }
                dict set nets [[[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet] getName] 1
            }
            set markers "DRT-1231"
        } else {
            set markers 0
            if {[file exists $run_dir/reports/eco_route_drc$suffix.rpt]} {
                set handle [open $run_dir/reports/eco_route_drc$suffix.rpt]
                set drc [read $handle]
                close $handle
                set markers [regexp -all -line {^\s*violation type:} $drc]
                foreach {line name} [regexp -all -inline {net:(\S+)} $drc] { dict set nets $name 1 }
            }
            if {!$markers} break
        }
        if {$attempt >= 4 || ![dict size $nets]} break
        # Where the named nets' second route leaves markers again, every signal wire goes and the
        # router starts again from the guides: in the final engine of run 85 the same 12 nets kept 21
        # markers through attempts 2 to 4 beside two resized port buffers at the north edge.
        if {$attempt >= 2} {
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            puts $report "route attempt $attempt left $markers; every signal wire goes"
            flush $report
            continue
        }
        dict for {name value} $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts $report "route attempt $attempt left $markers; [dict size $nets] nets lose their wires: [dict keys $nets]"
        flush $report
    }
    if {$markers eq "DRT-1231"} { error "the ECO's routing stopped at DRT-1231 after $attempt attempts" }
    if {$markers > 0} {
        error "the ECO's routing left $markers markers, see $run_dir/reports/eco_route_drc$suffix.rpt"
    }
}
close $report

set resizes_count [dict size $resizes]

# Results
# The figures after the changes come from the close step's extraction.
set handle [open $run_dir/reports/eco$suffix.summary w]
dict for {name value} $before { puts $handle [format "%-20s %s" before_$name $value] }
puts $handle [format "%-20s %d" clock_swaps $clock_swaps]
puts $handle [format "%-20s %d" cells_swapped $swaps]
puts $handle [format "%-20s %d" slew_swaps $slew_swaps]
puts $handle [format "%-20s %d" slew_pins_unplanned $slew_left]
puts $handle [format "%-20s %d" resized $resizes_count]
puts $handle [format "%-20s %d" hold_cells $hold_cells]
puts $handle [format "%-20s %d" split_cells $split_cells]
puts $handle [format "%-20s %d" clone_cells $clone_cells]
puts $handle [format "%-20s %d" load_cells $load_cells]
puts $handle [format "%-20s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
close $handle
write_db $eco_out
