# -----------------------------------------------------------------------------
# broken_engine.tcl
# Engine database with four target faults
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Load port moved to the south edge
place_pin -pin_name ld_valid -layer M5 -location {75.0 0.0} -pin_size {0.024 0.3} -force_to_die_boundary

# Two RVT cells in five swapped to SLVT
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $name] || [$inst isDoNotTouch] || [incr index] % 5 >= 2} continue
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# Signal wire on M7, above the engine's top layer
# A special wire leaves the net's own routing and its extraction as they were.
set net   [[$block findBTerm ld_valid] getNet]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [$tech findLayer M7] [expr {round(70.0 * $dbu)}] [expr {round(129.9 * $dbu)}] \
    [expr {round(90.0 * $dbu)}] [expr {round(130.1 * $dbu)}] NONE

# Spare clusters of the lanes' north half removed
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [lindex [$inst getLocation] 1] < $middle} continue
    # A dont-touch net gives up no pin (ODB-0372), so the ties' nets are freed first.
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
# Their tie nets go too, since extraction writes a net without pins as SPEF that no reader takes.
set orphans {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && ![llength [$net getITerms]]} { lappend orphans $net }
}
foreach net $orphans { odb::dbNet_destroy $net }
