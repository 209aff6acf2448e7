# a piece of VDD metal on M3, where the grid has no shape to join it
source flow/load.tcl
source flow/gates.tcl

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M3]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $layer 200000 50000 202000 50072 STRIPE
check_supplies
