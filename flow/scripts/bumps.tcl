# -----------------------------------------------------------------------------
# bumps.tcl
# Bump feed points on the M9 straps for sign-off
# -----------------------------------------------------------------------------

source flow/kit.tcl
source $::env(CONFIG)
set run_dir $::env(RUN_DIR)
read_db $run_dir/3_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each rail has a bump over each crossing of its own straps on the bump layer and the layer below, so that the pad's current goes
# down through the M8 to M9 vias under it. The M8 straps of the two rails stand half a pitch apart,
# so the two rails' pads alternate along the M9 straps, bump_pitch_um apart for each rail. A bump feeds
# its strap over the pad's length, given as points bump_step_um apart. (Pads placed by a fixed offset
# sat between two VSS M8 straps, and the current ran up to 10 um along M9 to reach them, record 011.)
set lines {}
set bump_row_layer [[[[ord::get_db_tech] findLayer $bump_layer] getLowerLayer] getLowerLayer]
if {$bump_row_layer eq "NULL"} {
    error "no routing layer below $bump_layer"
}
set bump_row_layer [$bump_row_layer getName]
foreach net {VDD VSS} {
    set rows {}
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq $bump_layer && [$box getDY] > [$box getDX]} {
                lappend columns [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            } elseif {$layer eq $bump_row_layer && [$box getDX] > [$box getDY]} {
                lappend rows [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            }
        }
    }
    set rows [lsort -real -unique $rows]
    set points {}
    foreach column [lsort -real -index 0 $columns] {
        lassign $column x low top
        set last ""
        foreach y $rows {
            if {$y - $bump_pad_um / 2 < $low || $y + $bump_pad_um / 2 > $top} continue
            # A rail's pads keep the bump pitch; an extra strap nearer than that carries none.
            if {$last ne "" && $y - $last < $bump_pitch_um - 0.5} continue
            set last $y
            for {set offset [expr {-$bump_pad_um / 2}]} {$offset <= $bump_pad_um / 2} \
                    {set offset [expr {$offset + $bump_step_um}]} {
                lappend points [format {["%s", %.3f, %.3f]} $bump_layer $x [expr {$y + $offset}]]
            }
        }
    }
    if {![llength $points]} {
        error "no crossing of $net's $bump_layer and $bump_row_layer straps carries a bump"
    }
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}

set handle [open $bump_file w]
puts $handle "# [string repeat - 78]"
puts $handle "# [file tail $bump_file]"
puts $handle "# Bump feed points, written by flow/scripts/bumps.tcl"
puts $handle "# [string repeat - 78]"
puts $handle ""
puts $handle "\[power\]"
puts $handle [join $lines "\n"]
close $handle
