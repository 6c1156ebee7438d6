set ::clock_tree_built 1
source flow/load_top.tcl

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
detailed_route -output_drc $results/route_drc.rpt
extract_parasitics -for_timing -ext_model_file $rules
set output_hold_cap $routed_hold_margin
read_budgets

# the routed clock trunk differs from its estimate by up to 30 ps, so
# setup and hold are repaired once more on extracted wires, and what
# changes is routed again
repair_on_routes $rules $setup_margin $routed_hold_margin $results/route_drc.rpt
check_antennas
write_db $results/route.odb

extract_parasitics -for_timing -ext_model_file $rules
unset output_hold_cap
read_budgets
report_stage detail_route 0 [violations $results/route_drc.rpt]
