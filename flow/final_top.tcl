set ::clock_tree_built 1
source flow/load_top.tcl

# the strip's blockages go first: its rows need fill cells too, or the
# port buffers' n-wells reach no tap
set block [ord::get_db_block]
set strip [lindex [[$block findRegion fill_strip] getBoundaries] 0]
set lifted 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box yMin] < [$strip yMin] || [$box yMax] > [$strip yMax]} continue
  if {[$box xMin] < [$strip xMin] || [$box xMax] > [$strip xMax]} continue
  odb::dbBlockage_destroy $blockage
  incr lifted
}
puts "fill: $lifted blockages over the strip lifted"

# fill cells of each threshold voltage close the rows beside cells of
# their own implant; the router's check then reads the die again
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
detailed_route -check_only -output_drc $results/final_drc.rpt
source flow/utilization.tcl

# the layout is written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
read_budgets
report_stage final 0 [violations $results/final_drc.rpt]
report_clock_latency -scenes slow > $results/final_latency.rpt
report_clock_latency -scenes fast >> $results/final_latency.rpt

# static drop on the grid from the bumps; the platform leaves M8 and M9
# without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
