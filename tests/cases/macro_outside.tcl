# u_ymem1 moved 2 um east, past the core edge
source flow/load.tcl
source flow/gates.tcl

set inst [[ord::get_db_block] findInst u_ymem1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2000}] $y
$inst setPlacementStatus FIRM
check_macros
