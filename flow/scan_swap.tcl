source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# each plain flop becomes the scan flop of the same drive and threshold voltage, under its own name;
# the scan input stays open until the chains are stitched after global placement
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
        if {[regexp {^DFF} $name]} { lappend kept "[$inst getName] ($name)" }
        continue
    }
    set twin [$db findMaster SDF$edge${drive}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for $name" }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    $inst rename "${inst_name}_plain"

    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops now scan flops"
if {[llength $kept]} {
    error "flops without a scan twin: [join $kept {, }]"
}

global_connect
save_stage
