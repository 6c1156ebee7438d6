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
repair_design -case_ports -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 10.0
detailed_placement
global_route -end_incremental

check_antennas
estimate_parasitics -global_routing
source flow/utilization.tcl
report_stage global_route 0
write_db $results/grt.odb
