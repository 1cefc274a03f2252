# -----------------------------------------------------------------------------
# sram_arrival.tcl
# SRAM clock arrivals and clock gate enable slack
# -----------------------------------------------------------------------------
# openroad -exit runs/sram_arrival.tcl, with the flow's LEVEL, CONFIG, SYNTH_DIR and RUN_DIR set and
# ODB naming a database from the clock tree stage on. With SPEF_SS and SPEF_FF (a sign-off run's
# parasitics) the timing is extracted; without them it is estimated from placement, as the clock tree
# stage does. Arrivals are given against the registers' mean. Where a clock gate drives the pin, its
# enable slack is the worst clock-gating setup at its ENA pin at SS.

source flow/scripts/session.tcl
open_stage $::env(ODB)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
    foreach {corner variable} {ss SPEF_SS ff SPEF_FF} {
        if {![file readable $::env($variable)]} { error "missing parasitics $::env($variable)" }
        read_spef -corner $corner $::env($variable)
    }
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}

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
        set line [format "%-22s ss %7.1f ff %7.1f offset ss %6.1f ff %6.1f" "[$inst getName]/$name" \
            [expr {[dict get $arrival clk ss] * 1e12}] [expr {[dict get $arrival clk ff] * 1e12}] \
            [expr {([dict get $arrival clk ss] - [dict get $means ss]) * 1e12}] \
            [expr {([dict get $arrival clk ff] - [dict get $means ff]) * 1e12}]]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set enable [get_pins "[[$driver getInst] getName]/ENA"]
            set path [find_timing_paths -to $enable -path_delay max -corner ss]
            if {![llength $path]} { error "no timed path to [get_full_name $enable]" }
            # The property is in the SDC's unit, ps.
            append line [format "  enable slack ss %6.1f" [get_property [lindex $path 0] slack]]
        }
        puts $line
    }
}
