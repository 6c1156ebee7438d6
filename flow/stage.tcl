set design $::env(DESIGN)
set revision $::env(REVISION)
set results $::env(RESULTS)

# stage settings, which a level's own file may change; times in ps
set clock_slew 70
set clock_skew 20
set setup_margin 10
# hold is repaired where the parasitics are known: on the global routes
# to no margin, and on the extracted routes to the 6 ps by which the flow,
# with its budgets read after the parasitics, read hold better than
# sign-off near failing (runs/flow_correlation.rst)
set hold_margin 0
set routed_hold_margin 6
set sram_clock_levels 2
# a scan chain steps to a leaf whose clock comes later only where no other
# leaf lies within this many um more, and then to the nearest such leaf
# (flow/scan_order.tcl): stepping to the latest leaf within 100 um cut the
# lane's scan hold cells from 164 to 27 but made its chains 30.9 mm long
# against 17.0 mm, and that wire, switching with every functional toggle of
# the registers, cost more power than the hold cells
set scan_order_reach 30.0
set scan_order_climb nearest
set route_adjustment 0.2
set route_setup_share 0.02
source flow/$design.tcl
source flow/corners.tcl

# repairs add no SLVT cell, which keeps the share under the 28% limit
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# port budgets count from the mean clock arrival at the registers, which
# only the wires show: each stage reads the constraints again once it has
# its parasitics (runs/flow_correlation.rst: read before them, the flow
# read up to 15 ps more hold slack at the prefix partition's inputs than
# sign-off, and 6 ps after)
source flow/output_hold.tcl
proc read_budgets {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  match_output_hold
}

# runs/table.csv gets one row a stage: slack at each corner, overflow,
# router violations and cell area
proc record_stage {stage overflow violations} {
  global design revision
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format %.1f [worst_slack -max -corner $corner]]
  }
  foreach corner {slow fast} {
    lappend figures [format %.1f [total_negative_slack -max -corner $corner]]
  }
  foreach corner {slow fast} {
    lappend figures [format %.1f [worst_slack -min -corner $corner]]
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set row [join [list $stage {*}$figures $overflow $violations [format %.1f $area] \
    $design $revision $::env(COMMIT)] ,]
  puts "record: $row"
  set table $::env(RUN_TABLE)
  if {![file exists $table]} {
    set header "stage,wns_slow_ps,wns_fast_ps,tns_slow_ps,tns_fast_ps,hold_slow_ps,hold_fast_ps"
    append header ",overflow,drc,area_um2,level,revision,commit"
    set channel [open $table w]
    puts $channel $header
  } else {
    set channel [open $table a]
  }
  puts $channel $row
  close $channel
}
