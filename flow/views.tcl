# One corner a session, because with both loaded the fast model took the slow clock-to-output.
# The SDC has no set_driving_cell, which would count the clock port's driver into every arc.
source flow/load.tcl
source flow/back_end.tcl
time_with_tree

set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set name $::env(DESIGN_TOP)
file mkdir $folder

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/${name}_${corner}.spef
read_spef $folder/${name}_${corner}.spef

write_timing_model -library_name ${name}_${corner} $folder/${name}_${corner}.lib

# views that do not depend on the corner come from the slow session
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $folder/${name}.lef
    write_verilog -remove_cells [physical_only_cells] $folder/${name}.v
    write_sdc $folder/${name}.sdc
}
