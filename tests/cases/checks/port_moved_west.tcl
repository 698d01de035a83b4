# Port 0 moved 6 um to the west

set port [[ord::get_db_block] findInst u_port0]
set location [$port getLocation]

# Free the fixed partition so that it can move
$port setPlacementStatus PLACED
$port setLocation [expr {[lindex $location 0] - [dbu 6.0]}] [lindex $location 1]
