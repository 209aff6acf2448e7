source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps, with the supply pins on the M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.4

# power-only mesh: VDD centres every 12.5 um of the die from x = 12.5, VSS 6.25 um to their east,
# so the feed points at x = 25 + 50 i (VDD) and 31.25 + 50 i (VSS) lie on the M9 straps
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset [expr {12.5 - $core_left}] \
    -starts_with POWER

# M8 pairs every 6.25 um of the die with VDD centred 1.5 um below the feed rows at y = 25 and 75 and VSS
# 1.5 um above them. Each feed point's square then lands on an M8 strap of its own net, because a feed
# that must run along M9 to the next strap of its net drops several millivolts there.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset [expr {4.75 - $core_bottom}] \
    -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays above M6 break the cut spacing of V6 and V8, so their pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply rails, joined to the core's M6
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} { lappend sram_masters [$master getName] }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

source flow/gates.tcl
check_supplies

save_stage
