set ::clock_tree_built 1
source flow/load_top.tcl

set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# the repair works on the patch alone: every cell of the base is held and
# locked where it stands, with the nets that only base cells share, so that
# legalization moves no base cell; repairs may size or move new cells and
# add buffers
set added {}
set file [open $results/eco_cells.txt]
foreach line [split [read $file] \n] {
  if {[lindex [split $line " "] 0] eq "added"} {
    dict set added [lindex [split $line " "] 1] 1
  }
}
close $file

set held_cells {}
set locked_cells {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    lappend new_cells $inst
    continue
  }
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
  lappend held_cells $inst
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set touches_new [expr {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]] ? -1 : 0}]
  if {$touches_new < 0} {
    $net setDoNotTouch 1
    incr held_nets
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $added [[$iterm getInst] getName]]} {
      set touches_new 1
      break
    }
  }
  if {!$touches_new} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco repair: [llength $new_cells] new cells free, [llength $held_cells] cells and $held_nets nets held"

extract_parasitics -for_timing -ext_model_file $rules
read_budgets
report_stage eco_routed 0 [violations $results/eco_drc.rpt]

# endpoints of the base that the patch's wires and clock branches took
# below the hold that the base itself had at this stage take hold buffers
# in front of them: their own input net is freed, which adds cells only
set floor $::env(BASE_HOLD)
with_output_to_variable text {
  report_checks -path_delay min -scenes fast -format end -group_path_count 1000 -endpoint_path_count 1
}
set freed 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> pin slack]} continue
  if {$slack >= $floor} continue
  set parts [split $pin /]
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  if {$inst eq "NULL" || [dict exists $added [$inst getName]]} continue
  set net [[$inst findITerm [lindex $parts end]] getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
    puts "eco repair: hold [format %.1f $slack] ps at $pin, its net [$net getName] freed"
  }
}
puts "eco repair: $freed nets of base endpoints freed for hold buffers"

# likewise base paths that the patch's wires took below the base's own worst
# setup slack: every data net of such a path is freed for buffers, while
# its cells stay as they are
set floor $::env(BASE_SETUP)
with_output_to_variable text {
  report_checks -path_delay max -scenes slow -format end -group_path_count 1000 -endpoint_path_count 1
}
set freed 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> end slack]} continue
  if {$slack >= $floor} continue
  with_output_to_variable path {report_checks -path_delay max -scenes slow -to $end -format full}
  foreach row [split $path \n] {
    if {![regexp {[\^v] (\S+)/(\w+) \(} $row -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 0
      incr freed
    }
  }
  puts "eco repair: setup [format %.1f $slack] ps at $end, its path's nets freed"
}
puts "eco repair: $freed nets of base paths freed for setup buffers"

# the patch is a few hundred cells, so its area counts for little against
# the slack that the release's margins ask for
set_opt_config -effort high -area_per_period 100
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
source eco/tree_wires.tcl
set tree_held [hold_tree_wires $block $added]
repair_on_routes $rules $setup_margin $routed_hold_margin $results/eco_repair_drc.rpt
release_tree_wires $tree_held
check_antennas

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# what the repair added joins the list of new cells
set repaired 0
set file [open $results/eco_cells.txt a]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  puts $file "added [$inst getName] [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0}]\
    [expr {([$box yMin] + [$box yMax]) / 2.0}] repair"
  incr repaired
}
close $file
puts "eco repair: $repaired cells added by the repair"
write_db $results/eco.odb

extract_parasitics -for_timing -ext_model_file $rules
read_budgets
report_stage eco_repair 0 [violations $results/eco_repair_drc.rpt]
