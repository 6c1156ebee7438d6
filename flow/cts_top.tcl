set ::clock_tree_built 0
source flow/load_top.tcl
set_opt_config -area_per_period $area_per_period
estimate_parasitics -placement

# every port that switches gets a buffer of its own, which sign-off asks
# for; those of the fill port stand in the rows between the north edge and
# the prefix partition, right under their pins
buffer_ports -inputs -outputs

# buffer_ports leaves out the asynchronous resets, which got a buffer only
# where a later repair happened to add one: revision B's rst_n reached the
# reset synchronizer and a gate directly, and sign-off's port_buffers failed
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach name {rst_n hresetn fb_rst_n} {
  set pin [[[ord::get_db_block] findBTerm $name] getBBox]
  set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $micron}] \
    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $micron}]]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net $name -location $location \
    -buffer_name input_$name -net_name input_$name
  set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets input_$name*] -filter "direction == output"]]
}
set block [ord::get_db_block]
set strip [$block findRegion fill_strip]
set fill_buffers 0
foreach port [get_ports {pf_*}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    $strip addInst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    incr fill_buffers
  }
}
puts "ports: $fill_buffers fill port buffers in the strip"
detailed_placement

# the placed fill port buffers stay where they are, and a hard blockage
# keeps every later cell out of the strip: repair buffers join no fence,
# and in revision B the ones that the legalizer put there overflowed its
# routing
foreach inst [$strip getRegionInsts] {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# the fill port's nets keep their straight wires: a hold cell on one, which
# can stand only beyond the strip, drew 100 um of wire out and back and cost
# revision B 25 ps of setup; the prefix partition's early clock covers hold
foreach port [get_ports {pf_*}] {
  set_dont_touch [get_nets -of_objects $port]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}

# the blockages cover each row's free stretches, since the placement check
# refuses the taps and port buffers under one. A window of open sites at
# the strip's middle, for repeaters of the nets that run along it, drew more
# nets into the strip: 25 pins broke the slew limit in revision A where 2
# had without it
set strip_box [lindex [$strip getBoundaries] 0]
set strip_blockages 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < [$strip_box yMin] || [$row_box yMax] > [$strip_box yMax]} continue
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
    if {[$box xMax] <= [$strip_box xMin] || [$box xMin] >= [$strip_box xMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  set x [$strip_box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    if {$from > $x} {
      odb::dbBlockage_create $block $x [$row_box yMin] $from [$row_box yMax]
      incr strip_blockages
    }
    set x [expr {max($x, $to)}]
  }
  if {$x < [$strip_box xMax]} {
    odb::dbBlockage_create $block $x [$row_box yMin] [$strip_box xMax] [$row_box yMax]
    incr strip_blockages
  }
}
puts "ports: $strip_blockages blockages over the strip's free sites"

source flow/clock_top.tcl

# port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_budgets
report_clock_latency -scenes slow > $results/cts_latency.rpt
report_clock_latency -scenes fast >> $results/cts_latency.rpt
source flow/scan_order.tcl
estimate_parasitics -placement

# slew and load after the tree, scan_en included and free, as it is in
# shift mode, since its nets behind the port's buffer count as constant
# otherwise and kept 60 loads a buffer (0.42 ns of slew); then setup at the
# slow corner. Hold waits for the wires: the trim on the routed layout
# still moves the taps, and buffers added here on placement estimates stay
# where the wires show them unneeded
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 20
read_budgets
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
source flow/utilization.tcl

estimate_parasitics -placement
report_stage cts
write_db $results/cts.odb
