set ::clock_tree_built 1
source flow/load_top.tcl

# long late nets, such as the scan chains from the south centre to the
# outer lanes, may take wider wires on the upper layers
set_opt_config -area_per_period $area_per_period -wide_late_nets 2

# the feature bus fills the middle channel on M2, M4 and M6, which routes
# only with every track counted: a tenth held back left 800 tracks short
set_global_routing_layer_adjustment M2-M7 0.0
# the fill port's strip is the only way along the north edge past the
# prefix partition, and revision B's global route sent east-west nets
# through it, 3 tracks over: its horizontal layers keep a twentieth of their
# tracks, for the port buffers' own short wires
set strip [lindex [[[ord::get_db_block] findRegion fill_strip] getBoundaries] 0]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set strip_box [lmap value [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]] {expr {double($value) / $micron}}]
foreach layer {M2 M4 M6} {
  set_global_routing_region_adjustment $strip_box -layer $layer -adjustment 0.95
}

# the router exceeds an adjusted capacity wherever tracks are free, and the
# feature bus still ran 143 bits along the strip, 155 um without a
# repeater and up to 0.53 ns of slew: walls of obstruction across the
# strip on its horizontal layers, between the fill port's nets, leave those
# bits the middle channel, where repeaters stand
set block [ord::get_db_block]
set die [$block getDieArea]
set wall_width [expr {round(0.16 * $micron)}]
set wall_clearance [expr {round(0.08 * $micron)}]
set taken {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set xs {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    if {[$box yMax] >= [$strip yMin] - $micron && [$box xMax] > [$strip xMin] && [$box xMin] < [$strip xMax]} {
      lappend xs [$box xMin] [$box xMax]
    }
  }
  if {[llength $xs] > 2} {
    lappend taken [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

# free stretches between the nets' pins, which lie under the M5 straps
set gaps {}
set x [$strip xMin]
foreach span [lsort -integer -index 0 $taken] {
  lassign $span from to
  if {$from - $x >= $wall_width + 2 * $wall_clearance} {
    lappend gaps [expr {($x + $from) / 2}]
  }
  set x [expr {max($x, $to)}]
}

set wall_count 5
set strip_width [expr {[$strip xMax] - [$strip xMin]}]
set walls {}
for {set index 1} {$index <= $wall_count} {incr index} {
  set target [expr {[$strip xMin] + $index * $strip_width / ($wall_count + 1)}]
  set x ""
  foreach gap $gaps {
    if {$x eq "" || abs($gap - $target) < abs($x - $target)} {
      set x $gap
    }
  }
  if {$x eq "" || abs($x - $target) > 10 * $micron} {
    error "strip: no room for a wall near x [expr {double($target) / $micron}] um"
  }
  set box [list [expr {double($x - $wall_width / 2) / $micron}] [expr {double([$strip yMin]) / $micron - 1.0}] \
    [expr {double($x + $wall_width / 2) / $micron}] [expr {double([$die yMax]) / $micron}]]
  foreach layer {M2 M4 M6} {
    create_obstruction -region $box -layer $layer -except_pg
  }
  lappend walls [format %.2f [lindex $box 0]]
}
puts "strip: walls at x $walls um"
source flow/clock_trim_top.tcl
estimate_parasitics -placement
set planned [tap_arrivals]
global_route -congestion_report_file $results/grt_congestion.rpt
estimate_parasitics -global_routing

# the trim, setup and hold on the global routes, then the routes of what
# changed
global_route -start_incremental
trim_delay_steps $planned
estimate_parasitics -global_routing
read_budgets
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 20
read_budgets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.0
detailed_placement
global_route -end_incremental

check_antennas
estimate_parasitics -global_routing
source flow/utilization.tcl
report_stage global_route 0
write_db $results/grt.odb
