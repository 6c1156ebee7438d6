source flow/stage.tcl
read_db $results/place.odb
source $::env(ROUTER_SETTINGS)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# clock wires are estimated on M5, where the tree is routed, at about a
# third of the resistance of the platform's mean clock wire
set_wire_rc -clock -layer M5

# every port that switches meets a buffer at its pin, not logic
buffer_ports

# scan enable: held constant in both modes, so the repairs leave its
# thousands of loads on one wire; a buffer tree takes it to the flip-flops
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC)

# SRAM clock pins leave the tree while it is built, since the builder
# would give them a tree of their own, well ahead of the registers
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [$iterm getNet] ne "NULL" && [sta::is_clock $pin]} {
      lappend srams [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $srams] SRAM clock pins off the tree"

# the tree: an aim of 70 ps of clock slew at the slow corner keeps the
# typical corner under its limit of 60 ps, and the bound on skew keeps the
# port registers near the mean arrival
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew $clock_slew -max_skew $clock_skew
report_cts -out_file $results/cts_tree.rpt

# each SRAM clock pin gets a buffer of its own on the tree of its clock,
# $sram_clock_levels levels above the leaf buffer that stands nearest:
# clocked a little ahead of the registers, the SRAM inputs meet their
# 55 ps of hold without a chain of hold buffers at each pin
proc buffer_input {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc leaf_nets {root} {
  set leaves {}
  set seen {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set upper $net
    while {$upper ne "NULL" && $upper ne $root} {
      set driver [net_driver $upper]
      set upper [expr {$driver eq "NULL" ? "NULL" : [buffer_input $driver]}]
    }
    if {$upper eq $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

set micron [$block getDbUnitsPerMicron]
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set leaves_of {}
foreach sram $srams {
  lassign $sram iterm root
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [leaf_nets $root]
  }
  set x [[$iterm getBBox] xMin]
  set y [[$iterm getBBox] yMin]
  set best NULL
  set best_distance 0
  foreach net [dict get $leaves_of $root] {
    lassign [[net_driver $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best $root
  }
  for {set level 0} {$level < $sram_clock_levels && $best ne $root} {incr level} {
    set best [buffer_input [net_driver $best]]
  }
  $iterm connect $best
  set name [[$iterm getInst] getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name sram_clock -net_name sram_clock
  puts "clock: $name on [$best getName]"
}

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_budgets
report_clock_skew
report_clock_latency -clock clk > $results/cts_latency.rpt
source flow/scan_order.tcl
estimate_parasitics -placement
read_budgets

# setup at the slow corner; hold waits for the global routes, since
# buffers added here on placement estimates stay when the wires show them
# unneeded (on the lane, 271 hold buffers in the end against 428 with a
# repair here to no margin)
repair_timing -setup -setup_margin $setup_margin
report_checks -path_delay min -group_path_count 2000 -format end > $results/cts_hold_before.rpt
detailed_placement
check_placement
source flow/utilization.tcl

estimate_parasitics -placement
foreach corner {slow fast} {
  puts "slack $corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
report_checks -path_delay max -group_path_count 10 -format end > $results/cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/cts_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $results/cts_paths.rpt
record_stage cts - -

write_db $results/cts.odb
