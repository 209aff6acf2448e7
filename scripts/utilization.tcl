# Cells, taps and macros over the core, as sign-off counts it, without fillers and decaps. Above
# 70% the repairs and the router lose the room that the 53% floorplan left them.
set limit 70.0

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
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    switch -- [expr {[$master isBlock] ? "BLOCK" : [$master getType]}] {
        BLOCK { dict set area macros [expr {[dict get $area macros] + $size}] }
        CORE_WELLTAP { dict set area taps [expr {[dict get $area taps] + $size}] }
        CORE_SPACER { dict set area fill [expr {[dict get $area fill] + $size}] }
        default { dict set area cells [expr {[dict get $area cells] + $size}] }
    }
}

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: %.1f%% of %.1f um2 (cells %.1f, taps %.1f, macros %.1f um2; fillers and decaps %.1f um2 left out)" \
    $utilization $core_area [dict get $area cells] [dict get $area taps] [dict get $area macros] [dict get $area fill]]
if {$utilization > $limit} {
    puts [format "CHECK FAIL: utilization %.1f%% over %.0f%%" $utilization $limit]
    exit 1
}
puts "CHECK PASS"
