# -----------------------------------------------------------------------------
# scan_swap.tcl
# Mux-scan flops in place of plain DFFHQN flops
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }

set swaps {}
foreach {plain scan} $kit_scan_flop { dict set swaps $plain $scan }

proc scan_excluded {name} {
    global scan_exclude
    foreach pattern $scan_exclude {
        if {[name_match $pattern $name]} { return 1 }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(R|L|SL)$} $master -> plain flavour]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} {
        lappend kept $name
        continue
    }
    set target [[ord::get_db] findMaster [dict get $swaps $plain]_ASAP7_75t_$flavour]

    # The new flop takes the old one's name, so the register names survive for equivalence.
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block $target "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # Until the chains are stitched after global placement, each flop shifts its own state.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}__qn"]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

set handle [open $run_dir/reports/scan_swap.txt w]
puts $handle "swapped $swapped"
puts $handle "kept    [llength $kept]"
foreach name [lsort $kept] { puts $handle "  $name" }
close $handle
puts "Scan swap: $swapped flops swapped, [llength $kept] kept"
if {!$swapped} { error "scan swap found no flop to swap" }
