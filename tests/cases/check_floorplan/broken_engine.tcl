# -----------------------------------------------------------------------------
# broken_engine.tcl
# Placed engine with five floorplan faults
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# APP memory turned so that its pins face the west edge
set app [$block findInst u_app0.u_ram]
lassign [$app getLocation] x y
$app setPlacementStatus PLACED
$app setOrient R0
$app setLocation $x $y
$app setPlacementStatus FIRM

# Load port moved to the south edge
place_pin -pin_name ld_valid -layer M5 -location {75.0 0.0} -pin_size {0.024 0.3} -force_to_die_boundary

# Cell on an APP memory's pin edge, inside its keep-out
set box [[$block findInst u_app1.u_ram] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] - round(0.5 * $dbu)}] [expr {[$box yMin] + round(10.0 * $dbu)}]
        break
    }
}

# Signals allowed above the engine's top layer
set route_signal_layers M2-M7

# Spare flop with its scan input off its tie
set spare [lindex [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] spare_*_flop_0] 0]
set spare [$block findInst $spare]
set loose [odb::dbNet_create $block spare_loose_si]
[[$spare findITerm SI] getNet] setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $loose
