source flow/load.tcl

# every cell within 12.5 um of a tap in its row, under the kit's 30 um; row pieces shorter than
# 14 um, as in the narrow pin channels of the north macro row, are removed rather than left untapped
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage
