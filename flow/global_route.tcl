source flow/stage.tcl
read_db $results/cts.odb
source $::env(ROUTER_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# signal layers up to the level's top; a quarter of each layer is kept
# for the detailed router, as the platform does
set_routing_layers -signal M2-$route_top -clock M4-$route_top
set_global_routing_layer_adjustment M2-$route_top $route_adjustment

# overflow is counted as the congestion markers that a route leaves; the
# markers of an earlier route go first
proc clear_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

clear_overflow
global_route -congestion_report_file $results/congestion.rpt
puts "overflow: [overflow] gcell edges"

estimate_parasitics -global_routing
read_budgets
foreach corner {slow fast} {
  puts "routed slack $corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
report_checks -path_delay max -group_path_count 10 -format end > $results/grt_ends_before.rpt

# repairs on the routed wires, then routes again for what they changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# cells off the critical paths are sized down and slower Vt taken, to
# twice the setup margin: the downsized cells load the registers less, and
# a prefix partition's workload power fell from 77.699 to 77.417 mW
repair_timing -recover_power 100 -setup_margin [expr {2 * $setup_margin}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
clear_overflow
global_route -end_incremental -congestion_report_file $results/congestion.rpt
set overflow [overflow]
puts "overflow: $overflow gcell edges"
source flow/utilization.tcl

estimate_parasitics -global_routing
read_budgets
foreach corner {slow fast} {
  puts "slack $corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
report_checks -path_delay max -group_path_count 10 -format end > $results/grt_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/grt_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $results/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $results/grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/grt_limits.rpt
report_clock_skew
record_stage global_route $overflow -

# detailed routing follows only a route whose setup is nearly met
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set setup_floor [expr {-$route_setup_share * $period}]
if {[worst_slack -max] < $setup_floor} {
  error "setup misses by [worst_slack -max] ps at global route, more than $setup_floor ps"
}

write_db $results/grt.odb
