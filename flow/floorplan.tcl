source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area of the scan-swapped netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [$db findMaster [regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_}]]
    if {$twin ne "NULL"} { set master $twin }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# 4:1 core, long edges north and south: the fixed outline, a trial outline from the environment, or
# one sized at the starting utilization when neither is given
if {[info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)] == 2} {
    lassign $::env(CORE_SIZE) core_width core_height
} elseif {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {sqrt($core_area / $core_aspect)}]
    set core_width [expr {$core_aspect * $core_height}]
}
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2 after the scan swap, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# the margin keeps the rails' end vias and the edge pins apart
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_width + $core_margin_x}] [expr {$core_height + $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# M8 and M9 carry power only
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

save_stage
