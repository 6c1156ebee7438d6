# partitions by query: the lanes in a row along the south, lanes 2 and 3
# mirrored so that their broadcast pins face the north-east region, and the
# prefix partition centred on the north edge
proc block_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]
}

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rau_lane" *] {get_full_name $cell}]]
set prefix [get_full_name [get_cells -filter "ref_name == rau_prefix" *]]
lassign [block_size [lindex $lanes 0]] lane_width lane_height
lassign [block_size $prefix] prefix_width prefix_height

# lanes and the four gaps beside them share the width evenly; x stays on the
# M5 tracks (0.048) and the sites (0.054), so mirrored pins stay on track too
set lane_channel [expr {($die_width - 2 * $core_margin - 4 * $lane_width) / 5}]
set lane_y [expr {ceil(($core_margin + $south_channel) / 0.27) * 0.27}]
foreach lane $lanes index {0 1 2 3} {
  set x [expr {$core_margin + $lane_channel + $index * ($lane_width + $lane_channel)}]
  set x [expr {round($x / 0.432) * 0.432}]
  place_macro -macro_name $lane -location [list $x $lane_y] \
    -orientation [expr {$index < 2 ? "R0" : "MY"}] -exact
}

# the prefix partition sits below a strip of rows along the north edge,
# which holds the fill port's buffers, with its edge pins on the M6 tracks
# (0.064)
set prefix_x [expr {round(($die_width - $prefix_width) / 2 / 0.432) * 0.432}]
set prefix_y [expr {floor(($die_height - $core_margin - $fill_strip - $prefix_height) / 0.064) * 0.064}]
place_macro -macro_name $prefix -location [list $prefix_x $prefix_y] -orientation R0 -exact
puts [format "channels: lanes %.2f um, middle %.2f um" $lane_channel \
  [expr {$prefix_y - $lane_y - $lane_height}]]

source flow/regions_rau.tcl
