# Port macro turned away from the spine

# Turn one low-half SRAM of the west column so that its pin edge faces the die's
# west edge. check_floorplan must fail on macro_orientation.
set macro [[ord::get_db_block] findInst {g_bank[2].u_bank.u_low}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
puts "port_macro_turned: [$macro getName] is now [$macro getOrient]"
