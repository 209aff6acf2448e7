set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

# bands from the data flow: matrix side, array, vector and LLR side
set west_edge [expr {$core_left + $core_width * $west_band_end}]
set east_edge [expr {$core_left + $core_width * $east_band_start}]
