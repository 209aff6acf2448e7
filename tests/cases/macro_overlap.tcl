# u_hmem1 moved 15 um west, onto u_hmem0
source flow/load.tcl
source flow/gates.tcl

set inst [[ord::get_db_block] findInst u_hmem1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 15000}] $y
$inst setPlacementStatus FIRM
check_macros
