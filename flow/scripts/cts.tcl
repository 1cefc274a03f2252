# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock hook-up and timing repair
# -----------------------------------------------------------------------------

source flow/scripts/session.tcl
open_stage $run_dir/5_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Clock wires
set_wire_rc -clock -layer $cts_wire_layer

# SRAM clock gates
# Each SRAM clock pin hangs behind a strong clock gate that stands beside it. The tree builder would put
# the gates on a tree of their own with the macros, clocked well apart from the registers, so the gates'
# clock pins are taken off the clock here and joined to the register tree once it is built.
set root_net [[$block findBTerm clk] getNet]
set sram_pins  {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $cts_sram_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match $cts_sram_gate [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName]/$name is not driven by a $cts_sram_gate clock gate"
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        if {[$gate_clock getNet] ne $root_net} {
            error "gate [[$driver getInst] getName] is clocked by [[$gate_clock getNet] getName], not by the clk port"
        }
        lappend sram_pins $iterm
        lappend sram_gates $gate_clock
        $gate_clock disconnect
    }
}
puts "Clock tree: [llength $sram_gates] SRAM clock gates held off the tree"

# Register bank gates
# The tree builder takes a bank gate, with the subtree that it builds behind it, for a macro whose
# insertion delay the register tree must meet, and pads every register branch to it: with eleven bank
# gates at the top it added four levels to every ungated register, the registers' mean rose from 700.9
# to 842.0 ps at SS, and the output port registers stood 154 ps before the mean after the ECO, 48.7 ps
# short of setup from out_ready (run 108). Where cts_bank_gate is set, each gate of that cell is taken
# off its clock port's net here, and its registers hang on that net in its place, so that the builder
# sees the sinks of the ungated design: with the registers held off too, it built the final top's west
# spine from a level-3 buffer at the die edge, and 148 registers stood 130 to 200 ps after the mean
# (release run 119). Once the tree is built, the registers go back behind their gate, the tree
# buffers left without a load are taken out, the gate gets a tree buffer of its own and its subtree is
# built, and the buffer climbs from the nearest leaf's parent until the gate's registers arrive no
# later than the other registers' mean at SS.
set bank_gates {}
if {[info exists cts_bank_gate]} {
    foreach inst [$block getInsts] {
        if {![string match $cts_bank_gate [[$inst getMaster] getName]]} continue
        set gate_clock [$inst findITerm CLK]
        set net [$gate_clock getNet]
        if {$net eq "NULL"} { error "bank gate [$inst getName] has no clock" }
        set ports [$net getBTerms]
        if {[llength $ports] != 1} {
            error "bank gate [$inst getName] is clocked by [$net getName], not by a clock port"
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} { error "bank gate [$inst getName] drives nothing" }
        set registers {}
        foreach iterm [$gated getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend registers $iterm }
        }
        lappend bank_gates [list $gate_clock $net [[lindex $ports 0] getName] $gated $registers]
        $gate_clock disconnect
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $net
        }
    }
    puts "Clock tree: [llength $bank_gates] register bank gates held off the tree"
}

# Tree
# Dummy loads are left out, since the tree builder finds no master for its INVx2 load (CTS-0118)
# with two corners loaded.
set cts_args {}
if {[info exists cts_cluster_size]} {
    lappend cts_args -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter_um
}
if {[info exists cts_buffer_distance_um]} {
    lappend cts_args -distance_between_buffers $cts_buffer_distance_um
}
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable \
    -apply_ndr $cts_apply_ndr -dont_use_dummy_load {*}$cts_args
set_propagated_clock [all_clocks]

# The net among nets whose driver stands nearest to x, y (Manhattan), with that distance; empty if none
# has a driver.
proc nearest_driven {nets x y} {
    set best ""
    set best_distance ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Registers on branch nets
# The tree builder can leave a register on a net that also drives the next level's buffers. Such a
# register sees the long branch wire's slew and is clocked a level early: hrdata[15] read 75.9 ps of
# clock slew at TT (limit 60, run 36). Where cts_rehang_branch_sinks is
# set, each such register moves to the nearest leaf net of its own tree. Macros and clock gates stay
# where the builder put them, since it balances them by their own insertion delay. A gate moved to a
# leaf left its 166 registers 150 ps after the others (run 107).
if {[info exists cts_rehang_branch_sinks] && $cts_rehang_branch_sinks} {
    set handle [open $run_dir/reports/cts_rehung.txt w]
    set moved 0
    foreach port [$block getBTerms] {
        set root [$port getNet]
        if {$root eq "NULL" || [$root getSigType] ne "CLOCK"} continue
        # Walk the tree's buffers, and sort its nets into branches (driving buffers) and leaves.
        set branches {}
        set leaf_nets {}
        set nets [list $root]
        while {[llength $nets]} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set buffers 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set master [[$iterm getInst] getMaster]
                if {![$master isBlock] && [string match BUF* [$master getName]]} {
                    incr buffers
                    set output [[$iterm getInst] findITerm Y]
                    if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
            if {$buffers} { lappend branches $net } elseif {$net ne $root} { lappend leaf_nets $net }
        }
        foreach net $branches {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match BUF* [$master getName]] || ![$master isSequential]
                    || [string match ICG* [$master getName]]} continue
                lassign [$inst getLocation] x y
                lassign [nearest_driven $leaf_nets $x $y] best best_distance
                if {$best eq ""} {
                    error "no leaf net of [$root getName]'s tree for [$inst getName]"
                }
                $iterm disconnect
                $iterm connect $best
                puts $handle [format "%-40s %-28s -> %-28s %7.1f um" [$inst getName] [$net getName] \
                    [$best getName] [expr {double($best_distance) / $dbu}]]
                incr moved
            }
        }
    }
    close $handle
    puts "Clock tree: $moved registers moved from branch nets to leaves"
}

# Hardened blocks' clock pins
# The tree builder hangs a hardened block's clock pin on a long branch net. At the top, one net drove
# three engines' clock pins over 195 um with 150 ps of slew at SS (run 41), where the engine is signed off with
# the drive of a BUFx4. Inside the engine the register and gated branches part at its pin and take that
# slew differently, and flat timing read -5.3 ps in engines 0 and 1 where the engine alone reads +5.7
# (run 36). Where cts_block_clock_buffers is set, each block's clock pin gets a buffer of its own at the
# pin. The builder delays the register branch at its root (clkbuf_regs_0_clk's input) to meet the
# blocks' insertion delay, so that branch then takes as many more buffers as keep the registers' mean
# as near the blocks' clock arrival at SS as before, or, where cts_block_early_ps is set, as bring the
# blocks' clock pins that much earlier at SS than before.
if {[info exists cts_block_clock_buffers] && $cts_block_clock_buffers} {
    proc block_clock_offset {pins} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure clk] clock registers means
        set total 0.0
        foreach iterm $pins {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss]}]
        }
        return [expr {($total / [llength $pins] - [dict get $means ss]) * 1e12}]
    }
    proc buffer_before {block iterm master name} {
        set parent [$iterm getNet]
        set buffer [odb::dbInst_create $block $master $name]
        set net    [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        return $buffer
    }
    # Takes out the buffer that drives root's input A, whose output net feeds root alone.
    proc take_out_before {root buffer} {
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    set block_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} { lappend block_pins $iterm }
        }
    }
    set register_root [$block findInst clkbuf_regs_0_clk]
    if {![llength $block_pins] || $register_root eq "NULL"} {
        error "cts_block_clock_buffers is set, but the tree has no block clock pin or no clkbuf_regs_0_clk"
    }
    set buffer_master [[ord::get_db] findMaster $cts_buffer]
    set offset_before [block_clock_offset $block_pins]
    set target [expr {$offset_before - ([info exists cts_block_early_ps] ? $cts_block_early_ps : 0)}]
    set index 0
    foreach iterm $block_pins {
        set box [$iterm getBBox]
        set buffer [buffer_before $block $iterm $buffer_master clkbuf_block_$index]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    legalize
    set offset [block_clock_offset $block_pins]
    set offset_blocks $offset
    # With sharp edges the blocks' own insertion delay falls, so the register branch usually gives up
    # delay buffers; where the blocks come out later instead, it takes more.
    set added 0
    set removed {}
    lassign [$register_root getLocation] root_x root_y
    for {set step 0} {$step < 8} {incr step} {
        set root_input [[$register_root findITerm A] getNet]
        if {$offset < $target} {
            set driver [$root_input getFirstOutput]
            if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
            set inst   [$driver getInst]
            set master [$inst getMaster]
            set name   [$inst getName]
            lassign [$inst getLocation] x y
            take_out_before $register_root $inst
            set trial [block_clock_offset $block_pins]
            if {abs($trial - $target) >= abs($offset - $target)} {
                # Taking it out overshoots: it goes back.
                set buffer [buffer_before $block [$register_root findITerm A] $master $name]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set offset [block_clock_offset $block_pins]
                break
            }
            lappend removed $name
        } else {
            set buffer [buffer_before $block [$register_root findITerm A] $buffer_master delaybuf_block_$added]
            $buffer setLocation $root_x $root_y
            $buffer setPlacementStatus PLACED
            legalize
            set trial [block_clock_offset $block_pins]
            if {abs($trial - $target) >= abs($offset - $target)} {
                # One more overshoots: it comes out again.
                take_out_before $register_root $buffer
                set offset [block_clock_offset $block_pins]
                break
            }
            incr added
        }
        set offset $trial
    }
    set handle [open $run_dir/reports/cts_block_clocks.txt w]
    puts $handle [format "%-32s %d" block_clock_buffers $index]
    puts $handle [format "%-32s %.1f" block_offset_ss_ps_before $offset_before]
    puts $handle [format "%-32s %.1f" block_offset_ss_ps_target $target]
    puts $handle [format "%-32s %.1f" block_offset_ss_ps_with_buffers $offset_blocks]
    puts $handle [format "%-32s %d" register_root_buffers_added $added]
    puts $handle [format "%-32s %s" register_root_buffers_removed [join $removed " "]]
    puts $handle [format "%-32s %.1f" block_offset_ss_ps_after $offset]
    close $handle
    puts "Clock tree: $index block clock buffers, $added buffers added and [llength $removed] removed at the register root, block offset at SS [format %.1f $offset_before] -> [format %.1f $offset] ps"
}

# Register tree leaves
# Only buffers are followed from the root, so clock gates and everything behind them stay out.
# The input pins below root that are not tree buffers, each as {net instance}, through the buffers.
proc tree_sinks {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } else {
                lappend found [list $net $inst]
            }
        }
    }
    return $found
}
proc tree_leaves {root} {
    set found {}
    foreach sink [tree_sinks $root] {
        lassign $sink net inst
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] && $net ni $found} {
            lappend found $net
        }
    }
    return $found
}
set leaves [tree_leaves $root_net]
if {![llength $leaves]} {
    error "no leaf of the clk tree reaches a register"
}

# SRAM gate hook-up
# Each gate gets a tree buffer of its own, driven from a net some levels above the nearest leaf and
# standing beside the buffer that this net already reaches, so that it drives the wire to the gate alone.
# At the pins such a wire lengthened the net above past the clock slew limit of a register on it (81 ps
# at TT, run 26). The gate adds about 50 ps at SS, so the level rises from the leaf's parent until the
# macro pin arrives no later after the registers' mean, at SS and FF, than in the tree of release 1.3
# (cts_sram_offset_ps), since a later macro clock costs hold delay on the SRAM inputs.
proc ancestors {net} {
    set chain {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        lappend chain [list $net $buffer]
        set net [[$buffer findITerm A] getNet]
    }
    return $chain
}

proc macro_offsets {iterm} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] clock registers means
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [list [expr {([dict get $arrival clk ss] - [dict get $means ss]) * 1e12}] \
                 [expr {([dict get $arrival clk ff] - [dict get $means ff]) * 1e12}]]
}

set buffer_master [[ord::get_db] findMaster $cts_buffer]
set handle [open $run_dir/reports/cts_sram_clocks.txt w]
puts $handle [format "%-22s %-18s %5s %-30s %8s %8s %8s %8s" pin buffer level net ss_ps ff_ps target_ss target_ff]
set index 0
foreach iterm $sram_pins gate_clock $sram_gates {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $cts_sram_offset_ps $key]} { error "cts_sram_offset_ps has no target for $key" }
    lassign [dict get $cts_sram_offset_ps $key] target_ss target_ff
    lassign [[$gate_clock getInst] getLocation] x y
    lassign [nearest_driven $leaves $x $y] leaf distance
    if {$leaf eq ""} { error "no buffered leaf of the clk tree for $key" }
    set chain [ancestors $leaf]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $gate_clock connect $net
    $buffer setPlacementStatus PLACED
    # Where no level meets the target, the highest one stays.
    set used 0
    for {set depth 1} {$depth < [llength $chain]} {incr depth} {
        set parent [lindex $chain $depth 0]
        lassign [[lindex $chain [expr {$depth - 1}] 1] getLocation] beside_x beside_y
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $parent
        $buffer setLocation $beside_x $beside_y
        set used $depth
        lassign [macro_offsets $iterm] offset_ss offset_ff
        if {$offset_ss <= $target_ss && $offset_ff <= $target_ff} break
    }
    if {!$used} { error "the leaf above $key has no buffered parent" }
    puts $handle [format "%-22s %-18s %5d %-30s %8.1f %8.1f %8.1f %8.1f" $key clkbuf_sram_$index $used \
        [[[$buffer findITerm A] getNet] getName] $offset_ss $offset_ff $target_ss $target_ff]
    incr index
}
close $handle

# Bank gate hook-up
# The gate's buffer stands beside the buffer that its input net already reaches, as an SRAM gate's
# does. The other registers' mean is read once, before any gate is hung, at each clock.


# Instance names of the registers behind a gated net, through its tree's buffers.
proc gated_registers {net} {
    set found {}
    foreach sink [tree_sinks $net] { dict set found [[lindex $sink 1] getName] 1 }
    return $found
}

# The mean arrival at SS and FF, in ps, of the registers of clock that are named in names, or of all of
# them where names is empty.
proc registers_mean {clock names} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name registers means
    set sum {ss 0.0 ff 0.0}
    set count 0
    dict for {pin corners} $registers {
        if {[dict size $names]} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![dict exists $names [$inst getName]]} continue
        }
        foreach corner {ss ff} { dict set sum $corner [expr {[dict get $sum $corner] + [dict get $corners $corner]}] }
        incr count
    }
    if {!$count} { error "no register of $clock is behind the gate" }
    return [list [expr {[dict get $sum ss] / $count * 1e12}] [expr {[dict get $sum ff] / $count * 1e12}]]
}

proc build_bank_subtree {block gated master name size} {
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend sinks $iterm }
    }
    if {![llength $sinks]} { error "[$gated getName] drives no register" }
    set groups [list $sinks]
    set leaves {}
    while {[llength $groups]} {
        set group  [lindex $groups 0]
        set groups [lrange $groups 1 end]
        if {[llength $group] <= $size} { lappend leaves $group; continue }
        set points {}
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list $x $y $iterm]
        }
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    # The nets take names of their own: a net named as its driver was a Verilog wire and an instance of
    # one name, and sign-off's extraction annotated none of the 97 (run 120).
    set net_name  [string map {clkbuf_ clknet_} $name]
    set trunk     [odb::dbInst_create $block $master ${name}_trunk]
    set trunk_net [odb::dbNet_create $block ${net_name}_trunk]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $gated
    [$trunk findITerm Y] connect $trunk_net
    set sum_x 0
    set sum_y 0
    set index 0
    foreach group $leaves {
        set leaf [odb::dbInst_create $block $master ${name}_leaf_$index]
        set net  [odb::dbNet_create $block ${net_name}_leaf_$index]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm Y] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
            $iterm disconnect
            $iterm connect $net
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        incr sum_x $x
        incr sum_y $y
        incr index
    }
    $trunk setLocation [expr {$sum_x / $index}] [expr {$sum_y / $index}]
    $trunk setPlacementStatus PLACED
    return $index
}

# Tree buffers whose output drives nothing, taken out until none is left.
proc prune_empty_buffers {block} {
    set removed 0
    while {1} {
        set found {}
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr loads }
            }
            if {!$loads} { lappend found [list $inst $net] }
        }
        if {![llength $found]} { return $removed }
        foreach item $found {
            lassign $item inst net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}

if {[llength $bank_gates]} {
    foreach gate $bank_gates {
        lassign $gate gate_clock root clock gated registers
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $gated
        }
    }
    puts "Clock tree: [prune_empty_buffers $block] tree buffers left without a load taken out"
    set buffer_master [[ord::get_db] findMaster $cts_buffer]
    set ungated_means {}
    foreach gate $bank_gates {
        lassign $gate gate_clock root clock gated
        if {![dict exists $ungated_means $clock]} {
            dict set ungated_means $clock [registers_mean $clock {}]
        }
    }
    # Each gate first hangs from the nearest leaf's parent, so that the builder sees it clocked.
    set hung {}
    set index 0
    foreach gate $bank_gates {
        lassign $gate gate_clock root clock gated
        lassign [[$gate_clock getInst] getLocation] x y
        lassign [nearest_driven [tree_leaves $root] $x $y] leaf distance
        if {$leaf eq ""} { error "no buffered leaf of the $clock tree for [[$gate_clock getInst] getName]" }
        set chain [ancestors $leaf]
        if {[llength $chain] < 2} { error "the leaf above [[$gate_clock getInst] getName] has no buffered parent" }
        # The clock port's own net is the highest level: hclk's tree is two levels deep.
        lappend chain [list $root NULL]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$index]
        set net    [odb::dbNet_create $block clknet_bank_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $gate_clock connect $net
        [$buffer findITerm A] connect [lindex $chain 1 0]
        lassign [[lindex $chain 0 1] getLocation] beside_x beside_y
        $buffer setLocation $beside_x $beside_y
        $buffer setPlacementStatus PLACED
        lappend hung [list $gate $buffer $chain]
        incr index
    }
    # The gates' subtrees: a trunk buffer behind the gate and a leaf buffer for each group of at most
    # cts_cluster_size registers, the groups cut in halves across their longer side, as the builder's
    # own subtrees behind the gates were two levels deep (run 108). The builder's second call with
    # -clk_nets stopped on its buffer characterization (CTS-0065).
    set index 0
    foreach gate $bank_gates {
        lassign $gate gate_clock root clock gated
        build_bank_subtree $block $gated $buffer_master clkbuf_bank_$index $cts_cluster_size
        incr index
    }
    set_propagated_clock [all_clocks]
    set handle [open $run_dir/reports/cts_bank_gates.txt w]
    puts $handle [format "%-50s %-6s %5s %5s %8s %8s %8s %8s" gate clock level sinks ss_ps ff_ps first_ss first_ff]
    foreach item $hung {
        lassign $item gate buffer chain
        lassign $gate gate_clock root clock gated
        set names [gated_registers $gated]
        lassign [dict get $ungated_means $clock] mean_ss mean_ff
        set first ""
        set trials {}
        for {set depth 1} {$depth < [llength $chain]} {incr depth} {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [lindex $chain $depth 0]
            lassign [[lindex $chain [expr {$depth - 1}] 1] getLocation] beside_x beside_y
            $buffer setLocation $beside_x $beside_y
            lassign [registers_mean $clock $names] gate_ss gate_ff
            set offset_ss [expr {$gate_ss - $mean_ss}]
            set offset_ff [expr {$gate_ff - $mean_ff}]
            if {$first eq ""} { set first [list $offset_ss $offset_ff] }
            lappend trials [list $depth $offset_ss $offset_ff]
            if {$offset_ss <= 0} break
        }
        # The level nearer the mean of the last two stays. The gate never goes on the port's net without
        # its buffer: there the wire to the snapshot's gate took hclk's port net to 497.9 ps of slew (run 120).
        set best [lindex $trials end]
        if {[llength $trials] > 1 && abs([lindex $trials end-1 1]) < abs([lindex $best 1])} {
            set best [lindex $trials end-1]
        }
        lassign $best depth offset_ss offset_ff
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $chain $depth 0]
        lassign [[lindex $chain [expr {$depth - 1}] 1] getLocation] beside_x beside_y
        $buffer setLocation $beside_x $beside_y
        puts $handle [format "%-50s %-6s %5d %5d %8.1f %8.1f %8.1f %8.1f" [[$gate_clock getInst] getName] $clock \
            $depth [dict size $names] $offset_ss $offset_ff {*}$first]
    }
    close $handle
    puts "Clock tree: [llength $bank_gates] register bank gates hung from the tree"
}

# Only the SRAM hook-up adds unbalanced wires. At the top, buffers that this put into the built hclk tree
# left 10 port registers 129 ps after the mean (run 28), so it runs only where SRAMs were hooked up.
if {[llength $sram_pins]} {
    repair_clock_nets
}

# Tree buffers off short rail ends
# A row that a macro's halo cuts can end up to a strap pitch past the grid's last strap, so its rails
# feed that end from one side only. A leaf buffer and the SRAM buffer beside it, both BUFx12, stood at
# such an end beside a sign memory and read 0.54% of static drop on VSS (run 91). Where cts_rail_end_um
# is set, each tree buffer nearer than that to a row end inside the core moves inward by that much.
if {[info exists cts_rail_end_um]} {
    set reach [expr {round($cts_rail_end_um * $dbu)}]
    set core  [$block getCoreArea]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cts_buffer} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set box [$inst getBBox]
        foreach row [$block getRows] {
            set span [$row getBBox]
            if {[$box yMin] < [$span yMin] || [$box yMin] >= [$span yMax]} continue
            if {[$box xMin] < [$span xMin] || [$box xMin] >= [$span xMax]} continue
            set width [expr {[$box xMax] - [$box xMin]}]
            if {[$span xMax] - [$span xMin] < 2 * $reach + $width} break
            lassign [$inst getLocation] x y
            if {[$span xMax] < [$core xMax] && [$box xMax] > [$span xMax] - $reach} {
                $inst setLocation [expr {[$span xMax] - $reach - $width}] $y
                incr moved
            } elseif {[$span xMin] > [$core xMin] && [$box xMin] < [$span xMin] + $reach} {
                $inst setLocation [expr {[$span xMin] + $reach}] $y
                incr moved
            }
            break
        }
    }
    puts "Clock tree: $moved buffers moved off short rail ends"
}

# Legal placement of the tree
legalize
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
require_constrained

# Timing before repair
set before [dict create \
    wns_ss_ps [format %.1f [sta::worst_slack -max -corner ss]] \
    tns_ss_ps [format %.1f [sta::total_negative_slack -max -corner ss]] \
    whs_ss_ps [format %.1f [sta::worst_slack -min -corner ss]] \
    whs_ff_ps [format %.1f [sta::worst_slack -min -corner ff]]]
puts "Timing after the tree, before repair: $before"
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $run_dir/reports/cts_unrepaired.hold.rpt

# Setup repair at SS
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_last_gasp \
    -max_buffer_percent $cts_buffer_max_pct

# Hold repair at SS and FF
# The SRAM inputs need 50 ps of hold at every corner. The HB delay cells, which the kit frees from
# the xp ban, meet it with fewer cells than chains of buffers.
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_buffer_max_pct
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        dict incr hold_cells [[$inst getMaster] getName]
    }
}

# Legal placement
legalize
set violations [check_placement -verbose -report_file_name $run_dir/reports/cts_violations.rpt]
if {$violations ne "" && $violations > 0} {
    error "detailed placement left $violations violations, see $run_dir/reports/cts_violations.rpt"
}
global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $run_dir/reports/cts_$net.rpt]} {
        error "supply net $net has unconnected pins after the tree, see $run_dir/reports/cts_$net.rpt"
    }
}
estimate_parasitics -placement
require_constrained

# Clock figures
# Latencies are midway between early and late, against the registers' mean at each corner.
lassign [::clock_arrival::measure clk] clock registers means
set handle [open $run_dir/reports/cts.clock w]
foreach corner {ss ff} {
    set mean [expr {[dict get $means $corner] * 1e12}]
    set low  $mean
    set high $mean
    dict for {pin corners} $registers {
        set latency [expr {[dict get $corners $corner] * 1e12}]
        set low  [expr {min($low, $latency)}]
        set high [expr {max($high, $latency)}]
    }
    puts $handle [format "%-28s %7.1f" "register_mean_${corner}_ps" $mean]
    puts $handle [format "%-28s %7.1f" "register_skew_${corner}_ps" [expr {$high - $low}]]
    puts $handle [format "%-28s %7.1f" "register_spread_${corner}_ps" [expr {max($high - $mean, $mean - $low)}]]
    if {![llength $sram_pins]} continue
    set low  ""
    set high ""
    foreach iterm $sram_pins {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set latency [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
        set low  [expr {$low eq "" ? $latency : min($low, $latency)}]
        set high [expr {$high eq "" ? $latency : max($high, $latency)}]
    }
    puts $handle [format "%-28s %7.1f %7.1f" "sram_latency_${corner}_ps" $low $high]
    puts $handle [format "%-28s %7.1f %7.1f" "sram_offset_${corner}_ps" [expr {$low - $mean}] [expr {$high - $mean}]]
}
set slew 0.0
foreach pin [concat [dict keys $registers] [lmap iterm $sram_pins {
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $handle [format "%-28s %7.1f" "clock_pin_slew_ss_ps" $slew]
dict for {name value} $before {
    puts $handle [format "%-28s %7s" "unrepaired_$name" $value]
}
dict for {master count} $hold_cells {
    puts $handle [format "%-28s %7d" "added_$master" $count]
}
close $handle
report_clock_skew -setup -digits 1 > $run_dir/reports/cts_skew.setup.rpt
report_clock_skew -hold -digits 1 > $run_dir/reports/cts_skew.hold.rpt
report_cts -out_file $run_dir/reports/cts_tree.rpt

# Results
write_figures cts
write_timing cts
write_db $run_dir/5_1_cts.odb
