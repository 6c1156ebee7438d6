source flow/stage.tcl
read_db $results/grt.odb
source $::env(ROUTER_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal M2-$route_top -clock M4-$route_top
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $route_top
set violations [detailed_route_num_drvs]
puts "route: $violations violations"

# setup and hold once more on the extracted routes, and what changes is
# routed again
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set output_hold_cap $routed_hold_margin
read_budgets
repair_on_routes $rules $setup_margin $routed_hold_margin $results/route_drc.rpt
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the repair"

# ASAP7 gives no antenna rules, so this finds nothing there; the router
# mends what another kit's rules show
set antennas [check_antennas -report_file $results/route_antenna.rpt]
puts "route: $antennas antenna violations"

write_db $results/route.odb
write_def $results/route.def

# timing on the extracted wires
set spef $results/route.spef
source flow/extract.tcl
unset output_hold_cap
read_budgets
foreach corner {slow fast} {
  puts "slack $corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
report_checks -path_delay max -group_path_count 10 -format end > $results/route_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/route_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $results/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $results/route_paths.rpt
record_stage detail_route - $violations
