# a stage of the top after placement: the saved database, the libraries of
# its corners and the constraints
set design $::env(DESIGN)
set revision $::env(REVISION)
set results $::env(RESULTS)
source flow/$design.tcl

read_db $::env(INPUT)
source flow/corners_top.tcl
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# repairs add no SLVT cell, which keeps the share under the 28% limit
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# the router's own settings: no cures of coupling from neighbours, which no
# limit asks for and which crowds the channels with buffers
source $::env(ROUTER_SETTINGS)

# slack in hand for sign-off, which extracts the layout afresh and times
# one corner a session: on the final layouts the flow read setup up to
# 14.6 ps and hold up to 16.9 ps better than sign-off near failing
set setup_margin 15.0
set routed_hold_margin 17.0

# port budgets count from the register nearest the mean clock arrival, which
# only the wires show: read before the wires, the constraints picked a
# register 30 ps ahead of the mean, so every input came that much early and
# took hold buffers for it. Each stage reads them again once it has its
# parasitics
source flow/output_hold.tcl
proc read_budgets {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  match_output_hold
}

# markers in a report of the router's checker
proc violations {report} {
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# slack at both corners, reports of the worst paths, and a row of the run
# table: cell area without taps and fill, global route overflow and router
# violations where the stage has them
proc report_stage {stage {overflow -} {violations -}} {
  global results
  set row [list $stage]
  foreach side {max min} {
    foreach scene {slow fast} {
      set worst($side,$scene) [worst_slack -$side -scene $scene]
      set total($side,$scene) [total_negative_slack -$side -scene $scene]
      puts [format "%s %s: worst %s slack %.1f ps, total %.1f ps" $stage $scene \
        [dict get {max setup min hold} $side] $worst($side,$scene) $total($side,$scene)]
    }
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $results/${stage}_ends.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $results/${stage}_ends.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout} > $results/${stage}_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout} >> $results/${stage}_paths.rpt

  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  if {[info exists ::env(RUN_TABLE)]} {
    set file [open $::env(RUN_TABLE) a]
    puts $file [join [list $stage \
      [format %.1f $worst(max,slow)] [format %.1f $worst(max,fast)] \
      [format %.1f $total(max,slow)] [format %.1f $total(max,fast)] \
      [format %.1f $worst(min,slow)] [format %.1f $worst(min,fast)] \
      $overflow $violations [format %.1f $area] $::design $::revision $::env(COMMIT)] ,]
    close $file
  }
}
