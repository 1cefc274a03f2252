# -----------------------------------------------------------------------------
# delay_cells.tcl
# Delay cells at a hold endpoint's own pin, shared by global route and the ECO
# -----------------------------------------------------------------------------

# Hold endpoints under margin ps, read while no route is open (an open route or an edit leaves the
# paths stale): {pin hold_slack setup_slack} each, ports aside.
proc hold_endpoints {margin} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
            -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} continue
        lappend endpoints [list [get_full_name $endpoint] [get_property $path slack]]
    }
    return [lmap item $endpoints { linsert $item end [get_property [get_pins [lindex $item 0]] slack_max] }]
}

# The cells for an endpoint that needs need ps more hold and may give budget ps of setup, the largest
# first. cells gives each cell with its delay at FF and SS in ps (Liberty at a light load), and the SS
# delay counts 1.4 times for slew and derate. Returns the chain and the hold still missing.
proc delay_chain {need budget cells} {
    set chain {}
    foreach {cell fast slow} $cells {
        while {$need > 0 && 1.4 * $slow <= $budget} {
            lappend chain $cell
            set need   [expr {$need - $fast}]
            set budget [expr {$budget - 1.4 * $slow}]
        }
    }
    return [list $chain $need]
}

# Puts the chain in front of the pin iterm, each cell at the pin's instance, named prefix_N and
# prefix_net_N from N = index on. Returns the next index and the nets whose pins changed.
proc insert_delay_chain {block iterm chain prefix index} {
    lassign [[$iterm getInst] getLocation] x y
    set nets {}
    foreach cell $chain {
        set upstream [$iterm getNet]
        lappend nets $upstream
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$index]
        set net    [odb::dbNet_create $block ${prefix}_net_$index]
        $iterm disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend nets $net
        incr index
    }
    return [list $index $nets]
}

# A hardened block's pin: the point of the rows nearest its centre. Delay cells for it stand there,
# not at the block's origin, where the final top's cells for engine 1's ld_llr pins went, at (161, 6)
# with 573 to 680 ps of slew (run 66). Started at the centre of an SRAM pin, inside the macro, one
# could not be legalised beside the locked cells (DPL-0036, final engine of run 85).
proc pin_point {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set px [expr {min(max($x, [$row_box xMin]), [$row_box xMax])}]
        set py [$row_box yMin]
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    return [lrange $best 1 2]
}

# One line of a delay-cell report.
proc delay_chain_line {name slack setup chain need} {
    return [format "%-50s hold %6.1f ps setup %6.1f ps  %s%s" $name $slack $setup \
        [join [lmap cell $chain { lindex [split $cell _] 0 }] " "] \
        [expr {$need > 0 ? "  (short by [format %.1f $need] ps)" : ""}]]
}
