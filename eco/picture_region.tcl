set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}
read_def $::env(DEF)

# the region that holds most of the cells that the ECO added: the register
# block and the tile control; the router's picture command draws without
# highlights outside its window, so the region is framed, not marked
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set names {}
set file [open $::env(CELLS)]
foreach line [split [read $file] \n] {
  if {[lindex [split $line " "] 0] eq "added"} {
    lappend names [lindex [split $line " "] 1]
  }
}
close $file

set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in $::env(DEF)"
  }
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set low [expr {$count / 20}]
set high [expr {$count - 1 - $count / 20}]
set margin [expr {20 * $micron}]
set area [list [expr {double([lindex $xs $low] - $margin) / $micron}] [expr {double([lindex $ys $low] - $margin) / $micron}] \
  [expr {double([lindex $xs $high] + $margin) / $micron}] [expr {double([lindex $ys $high] + $margin) / $micron}]]
puts "picture: [llength $names] added cells, region [lmap value $area {format %.1f $value}] um"

save_image -area $area -resolution 0.12 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
