# The gate that feeds the APB error flag swapped for its dual (AND-OR for OR-AND and the like), in a
# netlist written from the placed database. The flag is a port register that the first transfer after
# reset loads, so a difference shows within a few cycles.
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    if {[string match {u_apb.apb_pslverr*} [$inst getName]] && [$inst findITerm D] ne "NULL"} { set flop $inst }
}
if {$flop eq ""} { error "no register u_apb.apb_pslverr" }

proc dual_of {master} {
    set name [$master getName]
    foreach {from to} {AOI OAI OAI AOI AO OA OA AO NAND NOR NOR NAND AND OR OR AND XNOR XOR XOR XNOR} {
        if {[string match $from* $name]} { return [[ord::get_db] findMaster [regsub "^$from" $name $to]] }
    }
    return NULL
}

# the nearest gate before the flag whose dual is in the kit
set nets [list [[$flop findITerm D] getNet]]
set gate ""
while {$gate eq "" && [llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} continue
        if {[dual_of [$driver getMaster]] ne "NULL"} {
            set gate $driver
            break
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
        }
    }
}
if {$gate eq ""} { error "no gate with a dual cell in front of [$flop getName]" }

set name [[$gate getMaster] getName]
set twin [dual_of [$gate getMaster]]
$gate swapMaster $twin
puts "changed: [$gate getName] from $name to [$twin getName], in front of [$flop getName]/D"

write_verilog $::env(NETLIST)
