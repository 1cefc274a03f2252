# -----------------------------------------------------------------------------
# sram_arrival.tcl
# SRAM clock pin arrivals against the registers' mean
# -----------------------------------------------------------------------------
# openroad -exit runs/sram_arrival.tcl, with the flow's LEVEL, CONFIG, SYNTH_DIR and RUN_DIR set, and
# ODB naming a database from the clock tree stage on. Parasitics are estimated from placement, as the
# clock tree stage reads them.

source flow/scripts/session.tcl
open_stage $::env(ODB)
set_wire_rc -clock -layer $cts_wire_layer
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
lassign [::clock_arrival::measure clk] clock registers means
puts [format "register mean          ss %7.1f ff %7.1f" [expr {[dict get $means ss] * 1e12}] \
    [expr {[dict get $means ff] * 1e12}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $cts_sram_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/$name"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        puts [format "%-22s ss %7.1f ff %7.1f offset ss %6.1f ff %6.1f" "[$inst getName]/$name" \
            [expr {[dict get $arrival clk ss] * 1e12}] [expr {[dict get $arrival clk ff] * 1e12}] \
            [expr {([dict get $arrival clk ss] - [dict get $means ss]) * 1e12}] \
            [expr {([dict get $arrival clk ff] - [dict get $means ff]) * 1e12}]]
    }
}
