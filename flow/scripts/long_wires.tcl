# -----------------------------------------------------------------------------
# long_wires.tcl
# Repeaters on long nets, placed along a path whose repeater points lie in rows
# -----------------------------------------------------------------------------
#
# A level with hardened blocks has rows only in the channels between them, in the spine and at the
# edges. A net from a port on the north edge, or from the top of a channel, to the spine runs 150 um
# and more (run 48); a repeater that the tool's repair puts on the straight line lands over a block and
# legalisation moves it to the nearest row, which may lie the other way (in run 48 the final top's
# scan_in[25] entered at x = 270.8 um, its repeater went to the east channel at x = 319.7 um, and its
# load stood at x = 115 um beyond the west one). Here
# the repeaters of such a net are spaced along the shortest of a few paths (the two L shapes, and a
# dog-leg through each channel and along each spine) whose repeater points all lie inside the core
# and outside every block, so that legalisation moves them little.

# The centre lines between blocks that face each other across a gap narrower than max_um: vertical
# channels (x) and horizontal spines (y).
proc long_wire_corridors {blocks max_um dbu} {
    set xs {}
    set ys {}
    set limit [expr {round($max_um * $dbu)}]
    foreach a $blocks {
        foreach b $blocks {
            if {$a eq $b} continue
            set gap [expr {[$b xMin] - [$a xMax]}]
            if {$gap > 0 && $gap < $limit && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
                lappend xs [expr {([$a xMax] + [$b xMin]) / 2}]
            }
            set gap [expr {[$b yMin] - [$a yMax]}]
            if {$gap > 0 && $gap < $limit && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin]} {
                lappend ys [expr {([$a yMax] + [$b yMin]) / 2}]
            }
        }
    }
    return [list [lsort -integer -unique $xs] [lsort -integer -unique $ys]]
}

# A point where a cell can stand: inside the core and outside every block.
proc long_wire_placeable {core blocks x y} {
    if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} { return 0 }
    foreach box $blocks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
    }
    return 1
}

proc long_wire_length {path} {
    set length 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# The point at distance s along a path of axis-parallel legs.
proc long_wire_point {path s} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$s <= $leg && $leg > 0} {
            set f [expr {double($s) / $leg}]
            return [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
        }
        set s [expr {$s - $leg}]
    }
    return [lrange $path end-1 end]
}

# Repeater points for a net from (x0, y0) to (x1, y1): on each candidate path, the points that cut it
# into equal legs of at most step; from a port, the first point is the first place along the path
# where a cell can stand, so that the port's own wire stays short (at most step / 3). Returns the
# points on the shortest path whose points can all hold a cell, or an empty list.
proc long_wire_points {core blocks corridors x0 y0 x1 y1 step from_port} {
    lassign $corridors xs ys
    set paths [list [list $x0 $y0 $x0 $y1 $x1 $y1] [list $x0 $y0 $x1 $y0 $x1 $y1]]
    foreach x $xs { lappend paths [list $x0 $y0 $x $y0 $x $y1 $x1 $y1] }
    foreach y $ys { lappend paths [list $x0 $y0 $x0 $y $x1 $y $x1 $y1] }
    set best {}
    set best_length 0
    foreach path $paths {
        set length [long_wire_length $path]
        if {[llength $best] && $length >= $best_length} continue
        set start 0
        set points {}
        if {$from_port} {
            set probe [expr {max(1, $step / 100)}]
            for {set s 0} {$s <= $step / 3} {incr s $probe} {
                if {[long_wire_placeable $core $blocks {*}[long_wire_point $path $s]]} break
            }
            if {$s > $step / 3} continue
            set start $s
            lappend points [long_wire_point $path $s]
        }
        set rest  [expr {$length - $start}]
        set count [expr {int(ceil(double($rest) / $step)) - 1}]
        for {set i 1} {$i <= $count} {incr i} {
            lappend points [long_wire_point $path [expr {$start + round(double($i) * $rest / ($count + 1))}]]
        }
        if {![llength $points]} continue
        set ok 1
        foreach point $points {
            if {![long_wire_placeable $core $blocks {*}$point]} { set ok 0; break }
        }
        if {!$ok} continue
        set best $points
        set best_length $length
    }
    return $best
}

proc long_wire_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The plan for one net: the driver is an output pin or an input port; the loads more than step away
# from it must lie together (a box of at most step / 2 around them), and they move to the last
# repeater, while the nearer loads stay. A net that drives an output port takes its repeaters on the
# way to the port, the last within step / 3 of it, where every other load stands within step of the
# driver; the driver and those loads move to a new net at the head of the chain, and the last
# repeater drives the port's own net. Returns {far_loads points mode} (mode "loads" or "port") or an
# empty list with the reason in the caller's variable.
proc long_wire_plan {block core blocks corridors net step reason_var} {
    upvar $reason_var reason
    set ports [$net getBTerms]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength $ports]} {
        if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "OUTPUT"} {
            set reason "drives a port and more"; return {}
        }
        lassign [long_wire_centre [$driver getBBox]] x0 y0
        lassign [long_wire_centre [[lindex $ports 0] getBBox]] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= $step} { set reason "port within the step"; return {} }
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            lassign [long_wire_centre [$iterm getBBox]] x y
            if {abs($x - $x0) + abs($y - $y0) > $step} { set reason "loads far from the driver beside the port"; return {} }
        }
        set points [long_wire_points $core $blocks $corridors $x1 $y1 $x0 $y0 $step 1]
        if {![llength $points]} { set reason "no path with its repeaters in rows"; return {} }
        set reversed {}
        foreach point $points { set reversed [linsert $reversed 0 $point] }
        return [list {} $reversed port]
    }
    if {$driver ne "NULL"} {
        lassign [long_wire_centre [$driver getBBox]] x0 y0
        set from_port 0
    } else {
        if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} {
            set reason "no single driver"; return {}
        }
        lassign [long_wire_centre [[lindex $ports 0] getBBox]] x0 y0
        set from_port 1
    }
    set far {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [long_wire_centre [$iterm getBBox]] x y
        if {abs($x - $x0) + abs($y - $y0) <= $step} continue
        lappend far $iterm
        lappend xs $x
        lappend ys $y
    }
    if {![llength $far]} { set reason "no load farther than the step"; return {} }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $step / 2} {
        set reason "far loads spread"; return {}
    }
    set x1 [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y1 [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set points [long_wire_points $core $blocks $corridors $x0 $y0 $x1 $y1 $step $from_port]
    if {![llength $points]} { set reason "no path with its repeaters in rows"; return {} }
    return [list $far $points loads]
}

# The worst slew (ps, from the timer) at the loads more than step from the net's driver, or 0.
proc long_wire_far_slew {net step} {
    set driver [$net getFirstOutput]
    set worst 0
    if {$driver ne "NULL"} {
        lassign [long_wire_centre [$driver getBBox]] x0 y0
        # An output port farther than step counts with the far loads.
        foreach bterm [$net getBTerms] {
            lassign [long_wire_centre [$bterm getBBox]] x y
            if {abs($x - $x0) + abs($y - $y0) <= $step} continue
            set port [get_ports -quiet [$bterm getName]]
            if {![llength $port]} continue
            set worst [expr {max($worst, [get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
        }
    } elseif {[llength [$net getBTerms]] == 1} {
        lassign [long_wire_centre [[lindex [$net getBTerms] 0] getBBox]] x0 y0
    } else {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [long_wire_centre [$iterm getBBox]] x y
        if {abs($x - $x0) + abs($y - $y0) <= $step} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {![llength $pin]} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Inserts the planned repeaters (master) as a chain from the net's driver to its far loads, named
# prefix_<index>, with nets prefix_net_<index>; towards a port, the driver and its loads move to
# prefix_head_<index> and the last repeater drives the port's net. Returns {next_index touched_nets}.
proc long_wire_insert {block net plan master prefix index} {
    lassign $plan far points mode
    set touched [list $net]
    set upstream $net
    if {$mode eq "port"} {
        set upstream [odb::dbNet_create $block ${prefix}_head_$index]
        lappend touched $upstream
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $upstream
        }
    }
    set count 0
    foreach point $points {
        incr count
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        if {$mode eq "port" && $count == [llength $points]} {
            set output $net
        } else {
            set output [odb::dbNet_create $block ${prefix}_net_$index]
            lappend touched $output
        }
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$point
        $buffer setPlacementStatus PLACED
        set upstream $output
        incr index
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $upstream
    }
    return [list $index $touched]
}
