# ==============================================================================
# check_fault.tcl
# Faulty copy of the placed top for the floorplan check
# ==============================================================================

# The check must fail on this copy: u_part5 moves 3 um east and u_part0 is
# turned R180, and grid_in_valid moves to the north edge.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]

set part [$block findInst u_part5]
$part setPlacementStatus PLACED
set box [$part getBBox]
$part setLocation [expr {[$box xMin] + 3 * $units}] [$box yMin]
$part setPlacementStatus FIRM

set part [$block findInst u_part0]
$part setPlacementStatus PLACED
$part setOrient R180
$part setPlacementStatus FIRM

set side [expr {double([[$block getDieArea] yMax]) / $units}]
place_pin -pin_name grid_in_valid -layer M5 -location [list 200.016 [expr {$side - 0.15}]] -pin_size {0.024 0.3}

write_db $::env(FAULT_ODB)
