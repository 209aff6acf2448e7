# u_gmem left without a placement status
source flow/load.tcl
source flow/gates.tcl

[[ord::get_db_block] findInst u_gmem.u_macro] setPlacementStatus NONE
check_macros
