# u_cmem turned R180 on its own place
source flow/load.tcl
source flow/gates.tcl

set inst [[ord::get_db_block] findInst u_cmem.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
$inst setPlacementStatus FIRM
check_macros
