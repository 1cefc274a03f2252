# -----------------------------------------------------------------------------
# engine_loads.tcl
# Engine output nets at the top against their load budgets
# -----------------------------------------------------------------------------

set_thread_count 4

source flow/kit.tcl
foreach name {ODB SPEF BUDGET_SDC ENGINE_LIB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set out $::env(OUT)
if {![string match build/engine_loads/* $out]} { error "OUT must lie under build/engine_loads" }
foreach name {ODB SPEF BUDGET_SDC ENGINE_LIB} {
    if {![file readable $::env($name)]} { error "missing $name file $::env($name)" }
}
file mkdir $out

# Budgets
# One set_load line of the engine's SDC gives each output its budget in fF.
set budgets {}
set handle [open $::env(BUDGET_SDC)]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_load\s} $line]} continue
    if {![regexp {^\s*set_load\s+([0-9.]+)\s+\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]\s*$} $line -> value names]} {
        error "unparsed load line in $::env(BUDGET_SDC): $line"
    }
    foreach name [string trim $names "{}"] {
        if {[dict exists $budgets $name]} { error "$name has two budgets in $::env(BUDGET_SDC)" }
        dict set budgets $name $value
    }
}
close $handle
if {![dict size $budgets]} { error "no set_load line in $::env(BUDGET_SDC)" }

# Top with its extracted parasitics
read_db $::env(ODB)
foreach lib [concat [kit_libs SS {RVT LVT SLVT}] $kit_macro_libs [list $::env(ENGINE_LIB)]] {
    read_liberty $lib
}
read_spef $::env(SPEF)
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
    source $::env(BREAK)
}
set block [ord::get_db_block]

# Output nets
# The load is the net's wire and pin capacitance at the slow corner, the larger of its range.
set report [open $out/report.txt w]
puts $report "Engine output loads in [$block getName] from $::env(SPEF), budgets from $::env(BUDGET_SDC)\n"
set failures 0
set pins 0
set worst {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldec_engine"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        set port [[$iterm getMTerm] getName]
        set pin [$inst getName]/$port
        if {$net eq "NULL"} {
            puts $report "FAIL $pin drives no net"
            incr failures
            continue
        }
        set bus [regsub {\[[0-9]+\]$} $port {[*]}]
        set key [expr {[dict exists $budgets $port] ? $port : $bus}]
        if {![dict exists $budgets $key]} {
            puts $report "FAIL $pin has no budget"
            incr failures
            continue
        }
        set netname [$net getName]
        with_output_to_variable text "report_net -digits 4 {$netname}"
        if {![regexp {Wire capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> wire_low -> wire_high] ||
            ![regexp {Total capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> total_low -> total_high]} {
            error "unparsed net report for $netname: $text"
        }
        set wire  [expr {$wire_high ne "" ? $wire_high : $wire_low}]
        set total [expr {$total_high ne "" ? $total_high : $total_low}]
        if {$wire <= 0.0} {
            puts $report "FAIL $pin net $netname has no extracted wire"
            incr failures
            continue
        }
        incr pins
        set budget [dict get $budgets $key]
        if {![dict exists $worst $key] || $total > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $total $wire $pin]
        }
        if {$total > $budget} {
            puts $report [format "FAIL %s %.2f fF over its budget of %s fF" $pin $total $budget]
            incr failures
        }
    }
}
if {!$pins} { error "no engine output pin found in $::env(ODB)" }

# Summary
puts $report "\n[format "%-14s %10s %10s %10s  %s" port "load fF" "wire fF" "budget fF" "worst pin"]"
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] total wire pin
    puts $report [format "%-14s %10.2f %10.2f %10s  %s" $key $total $wire [dict get $budgets $key] $pin]
}
foreach key [dict keys $budgets] {
    if {![dict exists $worst $key]} {
        puts $report "FAIL budget $key matches no engine output"
        incr failures
    }
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts $report "\n$verdict: $pins engine output pins, $failures over budget or unmeasured"
close $report
set handle [open $out/report.txt]
puts [read $handle]
close $handle
if {$failures} { exit 1 }
