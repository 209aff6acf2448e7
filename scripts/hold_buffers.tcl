# hold buffers must stay under 10% of the cell area, fillers, decaps and taps left out
set limit 10.0

if {[info exists ::env(INPUT_DB)] && [file readable $::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} elseif {[info exists ::env(INPUT_DEF)] && [file readable $::env(INPUT_DEF)]} {
    foreach path $::env(LEF_FILES) { read_lef $path }
    read_def $::env(INPUT_DEF)
} else {
    puts "FAIL no database or DEF to check"
    exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]

    # the repair names its hold buffers hold<number>
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
}

if {$cell_area == 0.0} {
    puts "FAIL no standard cells in [$block getName]"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2 of cell area, %.2f%%" $hold_count $hold_area $cell_area $share]
dict for {name count} $masters { puts "  $name $count" }
if {$share >= $limit} {
    puts [format "CHECK FAIL: hold buffers %.2f%% of cell area, not under %.0f%%" $share $limit]
    exit 1
}
puts "CHECK PASS"
