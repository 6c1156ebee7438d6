source flow/stage.tcl
read_db $results/route.odb
source $::env(ROUTER_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fillers of each threshold implant, without decap, whose inner M1 can meet
# routed wires; then every new supply pin is joined
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect
detailed_route -check_only -output_drc $results/final_drc.rpt
set violations [detailed_route_num_drvs]
puts "final: $violations violations"

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL_ASAP7_75t_L] $results/final.v

set spef $results/final.spef
source flow/extract.tcl
read_budgets
foreach corner {slow fast} {
  puts "slack $corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.rpt
record_stage final - $violations
