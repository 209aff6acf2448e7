# the ground pin of the first flop of the APB bridge taken off VSS
source flow/load.tcl
source flow/gates.tcl

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match u_apb.* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flop [lindex [lsort $flops] 0]
[[$block findInst $flop] findITerm VSS] disconnect
puts "open: $flop/VSS"
check_supplies
