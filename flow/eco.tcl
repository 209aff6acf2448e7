source flow/load.tcl
source flow/back_end.tcl
add_scenes
time_with_tree

set block [ord::get_db_block]
set stem [file rootname $::env(OUTPUT_DB)]

# the parasitics that sign-off extracted, where a run of it is given, else this session's own
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    foreach {scene corner} {ss SS ff FF ss_shift SS ff_shift FF} {
        read_spef -corner $scene $::env(ECO_PARASITICS)/$corner.spef
    }
} else {
    extract_routed ${stem}_before.spef
}
report_slack "before"

# pins of every signal net, and where each cell stands, before the repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design_with_constant_trees

# small moves only: sizes and buffers, with the logic and its pins left as they are
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5

# only new and resized cells move to legal sites
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# wires of nets whose pins changed or moved are taken up and routed again
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $locked] cells held, [dict size $changed] nets routed again"

global_route -end_incremental
detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# database, DEF and netlist before extraction, which drops the router's patches
save_stage
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [physical_only_cells] ${stem}.v

extract_routed ${stem}.spef
report_slack "after"
report_design_area
