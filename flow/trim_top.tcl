set ::clock_tree_built 1
source flow/load_top.tcl
source flow/clock_trim_top.tcl

# registers at the ports must arrive within 5% of the period of their mean
# arrival at every corner. Routed and extracted, taps behind many delay
# steps still came up to 82 ps late (revision A) and the candidate buffer's
# large group 23 ps early (revision B), which the estimates of the earlier
# stages do not show. Taps of port registers, then the clock gates below
# them, lose delay steps or gain small buffers in front of their clock
# input until every port register lies within the target of the mean (a
# tap's mean within the tolerance), and taps of registers that face a
# partition are brought to the partition's registers; what changed is
# routed again, and the arrivals measured anew, for up to four rounds;
# then the partitions and what follows them likewise, for up to eight
# rounds
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set tolerance 12.0
set target 26.0
# the clock gates' registers read up to 7 ps earlier at sign-off than on
# the router's extraction (the candidate buffer's gates, revision A), so a
# gate is held closer to the mean than a tap
set gate_target 20.0
set interface_tolerance 10.0
set fine_cell BUFx2_ASAP7_75t_R
set fine_guess {slow 30.0 fast 16.0}
# a half step for the partitions' taps: a small fast buffer, about 18 ps
# at the slow corner in front of a tap
set half_cell BUFx3_ASAP7_75t_SL
set half_guess {slow 18.0 fast 10.0}
# a partition, or a tap of registers that face partitions, is trimmed
# while a pair of it lies further than this from its designed offset at
# the slow corner (flat timing allows 30 ps), or its pairs' middle further
# than the tolerance
set pair_limit 20.0
set change_cost 3.0
# a delay step's flavour: the steps are BUFx24 in LVT, and the same cell in
# RVT or SLVT has the same outline and pins, so a swap needs no new
# placement or wire. Whole and half steps (about 31 and 18 ps at the slow
# corner) left revision B's lane 3 with a pair 31 ps off in the first trial
# with pairs, where no step brought the worst pair nearer; a swap moves a
# tap by a few ps
set step_flavours {L BUFx24_ASAP7_75t_L R BUFx24_ASAP7_75t_R SL BUFx24_ASAP7_75t_SL}
set swap_cost 1.0
set swap_limit 3

proc late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

proc mean_of {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# port registers of clk: those that capture from an input or launch to an
# output, leaving out the clock, reset and scan ports
set excluded [lmap port [concat [lmap clock [all_clocks] {get_property $clock sources}] [get_ports {*rst* scan_*}]] {
  get_full_name $port
}]
set port_registers {}
set launching {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $excluded} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] in $excluded} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    dict set launching [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# clock pins of the port registers behind each tap
set tap_pins {}
foreach tap [get_cells clk_tap_*] {
  foreach pin [trim_sinks [trim_output_net $tap]] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
    dict lappend tap_pins [get_full_name $tap] $pin
  }
}
# a tap whose port registers only capture keeps the capture lag
set tap_lag {}
dict for {tap pins} $tap_pins {
  set lag $capture_lag
  foreach pin $pins {
    if {[dict exists $launching [get_full_name [get_cells -of_objects $pin]]]} {
      set lag 0.0
      break
    }
  }
  dict set tap_lag $tap $lag
}
# clock gates under the port taps, each with its port registers: their
# trees differ within one tap by up to 57 ps
proc gates_below {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_clock_gate]} {
      lappend found [get_full_name $cell]
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      lappend found {*}[gates_below [trim_output_net $cell]]
    }
  }
  return $found
}
set gate_pins {}
dict for {tap pins} $tap_pins {
  foreach gate [gates_below [trim_output_net [get_cells $tap]]] {
    set members {}
    foreach pin [trim_sinks [trim_output_net [get_cells $gate]]] {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend members $pin
      }
    }
    if {[llength $members]} {
      dict set gate_pins $gate $members
      dict set tap_lag $gate [dict get $tap_lag $tap]
    }
  }
}
puts [format "trim: %d clock gates with port registers" [dict size $gate_pins]]

# sign-off and the plan hold the port registers to the mean arrival of
# every register of the top, not of the port registers alone; the others,
# at partitions and behind the tile's gates, came about 12 ps later, so
# the candidate and result groups centred on the port registers' own mean
# read up to 39 ps early at sign-off
set register_pins {}
foreach tap [get_cells clk_tap_*] {
  foreach pin [trim_sinks [trim_output_net $tap]] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend register_pins $pin
  }
}
puts [format "trim: %d registers of the top set the mean" [llength $register_pins]]
puts [format "trim: %d port registers behind %d taps" \
  [tcl::mathop::+ 0 {*}[lmap {tap pins} $tap_pins {llength $pins}]] [dict size $tap_pins]]

# registers that face a partition and no port meet the partition's own
# registers, the prefix partition's 20 ps later, since it is clocked that
# much ahead: each such tap aims at the partitions its registers talk to,
# weighted by the paths
set partition_of {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partition_of [$inst getName] [[$inst getMaster] getName]
  }
}
set interface_taps {}
foreach tap [get_cells clk_tap_*] {
  set name [get_full_name $tap]
  if {[dict exists $tap_pins $name]} continue
  set pins {}
  set partners {}
  foreach pin [trim_sinks [trim_output_net $tap]] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set ends {}
    foreach data [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      lappend ends {*}[get_fanin -to $data -startpoints_only -flat -trace_arcs enabled]
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend ends {*}[get_fanout -from $output -endpoints_only -flat -trace_arcs enabled]
    }
    set facing 0
    foreach end $ends {
      set other [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $partition_of $other]} {
        dict incr partners $other
        set facing 1
      }
    }
    if {$facing} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    dict set interface_taps $name [list $pins $partners]
    puts [format "trim: %s, %d registers facing %s" $name [llength $pins] $partners]
  }
}

# clock gates under the interface taps, each with its registers that face
# a partition: in revision B one gate's 34 registers of the tile's offsets
# came 42 ps after the other 136 of the same tap, which the tap's mean
# does not show
set interface_gates {}
dict for {tap values} $interface_taps {
  lassign $values pins partners
  set facing {}
  foreach pin $pins {
    dict set facing [get_full_name $pin] 1
  }
  foreach gate [gates_below [trim_output_net [get_cells $tap]]] {
    set members {}
    foreach pin [trim_sinks [trim_output_net [get_cells $gate]]] {
      if {[dict exists $facing [get_full_name $pin]]} {
        lappend members $pin
      }
    }
    if {[llength $members]} {
      dict set interface_gates $gate [list $members $partners $tap]
    }
  }
}
puts [format "trim: %d clock gates under the interface taps" [dict size $interface_gates]]

# delay in front of a tap, nearest first: small buffers of this stage,
# then the placement's delay steps
proc clock_input {name} {
  set cell [get_cells $name]
  if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
    return [get_pins $name/CLK]
  }
  get_pins -of_objects $cell -filter "direction == input"
}

proc delay_before {name} {
  set cells {}
  set pin [clock_input $name]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![string match clk_delay_* $cell] && ![string match clk_gate_* $cell] && ![string match clk_fine_* $cell] && ![string match clk_half_* $cell]} break
    lappend cells $cell
    set pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
  }
  return $cells
}

proc cell_delay {name scene} {
  set cell [get_cells $name]
  set in [late_arrival [get_pins -of_objects $cell -filter "direction == input"] $scene]
  set out [late_arrival [get_pins -of_objects $cell -filter "direction == output"] $scene]
  if {$in eq "" || $out eq ""} {
    return 0.0
  }
  expr {$out - $in}
}

# the loads of a removed cell join its input net
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach net [list $input $output] {
    $net setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [$input getName]
}

set fine_count 0
proc add_fine_cell {tap {class fine}} {
  set block [ord::get_db_block]
  set pin [clock_input $tap]
  set net [get_full_name [get_nets -of_objects $pin]]
  set box [[$block findInst $tap] getBBox]
  set location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
  [$block findNet $net] setDoNotTouch 0
  [$block findInst $tap] setDoNotTouch 0
  set name clk_${class}_[incr ::fine_count]
  insert_buffer -buffer_cell [set ::${class}_cell] -load_pins $pin -location $location -buffer_name $name -net_name $name
  [$block findInst $tap] setDoNotTouch 1

  # the router adds a number to the names it is given, so the new buffer is
  # found as the driver of the tap's clock input
  set driver [get_pins -of_objects [get_nets -of_objects [clock_input $tap]] -filter "direction == output"]
  set made [get_cells -of_objects $driver]
  set_dont_touch $made
  return [list $net [get_full_name [get_nets -of_objects $driver]]]
}

proc measure {} {
  set found {}
  foreach scene {slow fast} {
    set all {}
    dict for {tap pins} $::tap_pins {
      set times {}
      foreach pin $pins {
        set time [late_arrival $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      dict set found $tap $scene [list [mean_of $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach pin $::register_pins {
      set time [late_arrival $pin $scene]
      if {$time ne ""} {
        lappend all $time
      }
    }
    dict set found mean $scene [mean_of $all]
    dict for {gate pins} $::gate_pins {
      set times {}
      foreach pin $pins {
        set time [late_arrival $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      dict set found $gate $scene [list [mean_of $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }

    # interface taps and their clock gates against their partitions'
    # registers
    dict for {tap values} [dict merge $::interface_taps $::interface_gates] {
      lassign $values pins partners
      set times {}
      foreach pin $pins {
        set time [mid_arrival $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set aim 0.0
      set weight 0
      dict for {partition count} $partners {
        set master [dict get $::partition_of $partition]
        set arrival [expr {[mid_arrival [get_pins $partition/clk] $scene] + [dict get $::partition_insertion $master $scene]}]
        if {$master eq "rau_prefix"} {
          set arrival [expr {$arrival + $::prefix_lead}]
        }
        set aim [expr {$aim + $arrival * $count}]
        incr weight $count
      }
      dict set found $tap $scene [list [expr {[mean_of $times] - $aim / $weight}] \
        [expr {[tcl::mathfunc::min {*}$times] - $aim / $weight}] [expr {[tcl::mathfunc::max {*}$times] - $aim / $weight}]]
    }
  }
  return $found
}

proc mid_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc report_spread {label found} {
  foreach scene {slow fast} {
    set mean [lindex [dict get $found mean $scene] 0]
    set low 0.0
    set high 0.0
    dict for {tap values} $::tap_pins {
      lassign [dict get $found $tap $scene] average first last
      set low [expr {min($low, $first - $mean)}]
      set high [expr {max($high, $last - $mean)}]
    }
    puts [format "trim: %s, %s: mean %.1f ps, registers from %.1f to %+.1f ps of it" $label $scene $mean $low $high]
    dict for {tap values} $::tap_pins {
      lassign [dict get $found $tap $scene] average first last
      puts [format "trim:   %s, %d port registers: mean %+.1f, from %+.1f to %+.1f ps" $tap [llength $values] \
        [expr {$average - $mean}] [expr {$first - $mean}] [expr {$last - $mean}]]
    }
    set offsets [lmap tap [dict keys $::interface_taps] {lindex [dict get $found $tap $scene] 0}]
    if {[llength $offsets]} {
      puts [format "trim: %s, %s: registers at partitions from %.1f to %+.1f ps of their aims, by tap" $label $scene \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}

# new cells are legalized around the others, which stay put, and the
# wires of every net whose pins changed are routed afresh
proc reroute_changes {touched} {
  global results
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_fine_* [$inst getName]] &&
        ![string match clk_half_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach cell [concat [get_cells -quiet clk_fine_*] [get_cells -quiet clk_half_*]] {
    foreach pin [get_pins -of_objects $cell] {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/trim_drc.rpt
  global_route -start_incremental
}

# the partitions' registers came 30 to 46 ps before the top's port
# registers that they exchange data with (revision A, slow corner, flat
# timing of the clean build), since their taps had been balanced only on
# the placement's estimates. Each partition is a group of the trim as well.
# Aimed at the middle of the top's registers that it meets, with its own
# registers taken at their mean insertion, lane 0 of revision A still
# left a pair 34.3 ps apart at the slow corner (flat timing of the clean
# build at 1f4fe43): the grant registers for the lanes lie at the late end
# of the top's registers, and the lane registers that they feed at the
# early end of the lane's own, which spread over 15 ps. So each pair that
# flat timing forms is taken here as it is: a register of the top and,
# through one pin of the partition, the earliest and latest of the
# partition's registers behind that pin (their arrival from its clk pin,
# written by the insertion step for each corner), beside the prefix
# partition's designed lead. The taps of the top's registers that face
# partitions are trimmed against their worst pair at the slow corner, where
# the skew target stands; then, once they hold still, the partitions
# against theirs, so that the two do not chase each other; then the clock
# gates below those taps. The hold repair after the rounds
# covers the paths that the moved clocks shorten
proc partition_tap {name} {
  set pin [get_pins $name/clk]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    if {[string match clk_tap_* [get_full_name $cell]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  error "trim: no clock tap found in front of $name/clk"
}

# pairs of one partition: {port, clock pin of the top's register}, for
# every port whose registers the insertion step found
proc partition_pairs {name} {
  set master [dict get $::partition_of $name]
  set found {}
  set missing 0
  foreach pin [get_pins $name/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
    } elseif {$direction eq "output"} {
      set ends [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]
    } else {
      continue
    }
    set port [lindex [split [get_full_name $pin] /] end]
    set cells {}
    foreach end $ends {
      # ports among the ends have no cell
      if {[catch {get_cells -of_objects $end} cell] || ![llength $cell]} continue
      set cell [get_full_name $cell]
      if {[dict exists $::partition_of $cell] || ![llength [get_pins -quiet $cell/CLK]]} continue
      dict set cells $cell 1
    }
    if {![dict size $cells]} continue
    if {![dict exists $::partition_port_arrival $master slow $port] ||
        ![dict exists $::partition_port_arrival $master fast $port]} {
      incr missing
      continue
    }
    foreach cell [dict keys $cells] {
      lappend found [list $port [get_full_name [get_pins $cell/CLK]]]
    }
  }
  if {$missing} {
    puts [format "trim: %s: %d pins meet the top's registers but have no register arrival of %s" $name $missing $master]
  }
  return $found
}

set partition_pairs {}
set pairs_of_register {}
dict for {name master} $partition_of {
  set pairs [partition_pairs $name]
  if {![llength $pairs]} continue
  dict set partition_pairs $name $pairs
  foreach pair $pairs {
    dict lappend pairs_of_register [lindex $pair 1] [list $name [lindex $pair 0]]
  }
  puts [format "trim: %s (%s, tap %s) forms %d pairs with %d of the top's registers" $name $master \
    [partition_tap $name] [llength $pairs] [llength [lsort -unique [lmap pair $pairs {lindex $pair 1}]]]]
}

# a partition's clock as its registers see it: the arrival at its clk
# pin, corrected for the slew there against the one that the insertion
# step assumed
proc partition_clock {name scene} {
  set master [dict get $::partition_of $name]
  set pin [get_pins $name/clk]
  with_output_to_variable text {report_slews -scene $scene $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "trim: no slew read at $name/clk: $text"
  }
  expr {[mid_arrival $pin $scene] + [dict get $::partition_slew_slope $master $scene] *
    ($slew - [dict get $::partition_pin_slew $master $scene])}
}

# each pair's skew beside the designed offset, as flat timing counts it:
# the partition's register less the top's, plus the prefix partition's
# lead; a pin's registers give its earliest and latest
proc pair_deviations {scene pairs {clocks {}}} {
  set found {}
  foreach pair $pairs {
    lassign $pair name port top_pin
    if {![dict exists $clocks $name]} {
      dict set clocks $name [partition_clock $name $scene]
    }
    set top [mid_arrival [get_pins $top_pin] $scene]
    if {$top eq ""} continue
    set master [dict get $::partition_of $name]
    lassign [dict get $::partition_port_arrival $master $scene $port] early late
    set lead [expr {$master eq "rau_prefix" ? $::prefix_lead : 0.0}]
    lappend found [expr {[dict get $clocks $name] + $early - $top + $lead}] \
      [expr {[dict get $clocks $name] + $late - $top + $lead}]
  }
  return $found
}

# a partition's offset: the middle of its pairs' deviations, and the
# earliest and latest of them
proc measure_partitions {} {
  set found {}
  dict for {name pairs} $::partition_pairs {
    foreach scene {slow fast} {
      set values [pair_deviations $scene [lmap pair $pairs {list $name {*}$pair}]]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      dict set found $name $scene [list [expr {($low + $high) / 2}] $low $high]
    }
  }
  return $found
}

proc report_partitions {label found} {
  dict for {name values} $found {
    lassign [dict get $values slow] middle low high
    lassign [dict get $values fast] fast_middle fast_low fast_high
    puts [format "trim: %s, %s: pairs from %+.1f to %+.1f ps beside the offset (slow), %+.1f to %+.1f ps (fast)" \
      $label $name $low $high $fast_low $fast_high]
  }
}

# a delay step's change of delay in each other flavour, measured on one
# step of the layout that is still in the trunk's flavour and put back
proc step_master {name} {
  [[[ord::get_db_block] findInst $name] getMaster] getName
}

proc set_step_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

proc flavour_deltas {} {
  set trunk [dict get $::step_flavours L]
  set probe ""
  foreach cell [get_cells -quiet clk_delay_*] {
    if {[step_master [get_full_name $cell]] eq $trunk} {
      set probe [get_full_name $cell]
      break
    }
  }
  if {$probe eq ""} {
    return {}
  }
  set found {}
  foreach scene {slow fast} {
    dict set base $scene [cell_delay $probe $scene]
  }
  foreach flavour {R SL} {
    set_step_master $probe [dict get $::step_flavours $flavour]
    foreach scene {slow fast} {
      dict set found $flavour $scene [expr {[cell_delay $probe $scene] - [dict get $base $scene]}]
    }
  }
  set_step_master $probe $trunk
  return $found
}

# one round: measure on extracted wires, choose for each group off the mean
# the number of steps to take off and small buffers to add that brings its
# worst corner nearest the mean, edit, and route what changed
# a delay step's flavour as a level: SLVT -1, LVT (the trunk's) 0, RVT +1;
# other cells have none
proc step_level {name} {
  if {![string match clk_delay_* $name]} {
    return ""
  }
  set master [step_master $name]
  foreach {flavour level} {SL -1 L 0 R 1} {
    if {$master eq [dict get $::step_flavours $flavour]} {
      return $level
    }
  }
  return ""
}

# the steps that a count of flavour moves changes, one level each, in the
# order that both the choice and its edit take: upwards the first step
# below RVT, downwards the first above SLVT; empty if too few
proc flavour_moves {cells count} {
  set levels {}
  foreach cell $cells {
    set level [step_level $cell]
    if {$level ne ""} {
      dict set levels $cell $level
    }
  }
  set moves {}
  set step [expr {$count > 0 ? 1 : -1}]
  for {set index 0} {$index < abs($count)} {incr index} {
    set found ""
    dict for {cell level} $levels {
      if {($step > 0 && $level < 1) || ($step < 0 && $level > -1)} {
        set found $cell
        break
      }
    }
    if {$found eq ""} {
      return ""
    }
    set from [dict get $levels $found]
    dict set levels $found [expr {$from + $step}]
    lappend moves [list $found $from [expr {$from + $step}]]
  }
  return $moves
}

proc level_delay {level deltas scene} {
  if {$level == 1} {
    return [dict get $deltas R $scene]
  } elseif {$level == -1} {
    return [dict get $deltas SL $scene]
  }
  return 0.0
}

# the choices for one tap: delay steps off (nearest first), small buffers
# and a half step on (the solve on pairs takes at most one such change),
# and flavour moves of the
# steps left (a positive count up towards RVT, a negative one down towards
# SLVT), each with its shift at both corners and its cost. A choice of six
# changes, three steps off and three buffers on, moved a lane 31 ps where
# 10 ps were expected, and one of two, 11 ps more than expected, since the
# new cells' wires differ from the old; a flavour move keeps every wire
proc tap_options {tap halves cell_delays deltas {most 99}} {
  set before [delay_before $tap]
  set options [list {0 0 0 0 0.0 0.0 0.0}]
  for {set off 0} {$off <= [llength $before]} {incr off} {
    set removed [lrange $before 0 [expr {$off - 1}]]
    set reach [expr {($halves && [dict size $deltas]) ? $::swap_limit : 0}]
    for {set add 0} {$add <= 4} {incr add} {
      for {set half 0} {$half <= $halves} {incr half} {
        if {$off + $add + $half > $most} continue
        for {set swap -$reach} {$swap <= $reach} {incr swap} {
          if {!$off && !$add && !$half && !$swap} continue
          set moves {}
          if {$swap} {
            set moves [flavour_moves [lrange $before $off end] $swap]
            if {![llength $moves]} continue
          }
          set shifts {}
          foreach scene {slow fast} {
            set shift [expr {$add * [dict get $cell_delays fine $scene] + $half * [dict get $cell_delays half $scene]}]
            foreach cell $removed {
              regexp {^clk_([a-z]+)_} $cell -> class
              set shift [expr {$shift - [dict get $cell_delays $class $scene]}]
            }
            foreach move $moves {
              lassign $move cell from to
              set shift [expr {$shift + [level_delay $to $deltas $scene] - [level_delay $from $deltas $scene]}]
            }
            dict set shifts $scene $shift
          }
          lappend options [list $off $add $half $swap [dict get $shifts slow] [dict get $shifts fast] \
            [expr {$::change_cost * ($off + $add + $half) + $::swap_cost * abs($swap)}]]
        }
      }
    }
  }
  return $options
}

# a pair's earliest and latest deviation at a corner under the shifts of
# its partition's tap and its top register's tap
proc deviation {record scene shift} {
  lassign $record partition tap slow_early slow_late fast_early fast_late
  set moved [dict get $shift $partition $scene]
  if {$tap ne ""} {
    set moved [expr {$moved - [dict get $shift $tap $scene]}]
  }
  if {$scene eq "slow"} {
    return [list [expr {$slow_early + $moved}] [expr {$slow_late + $moved}]]
  }
  list [expr {$fast_early + $moved}] [expr {$fast_late + $moved}]
}

# the cost of a partition's arrival over the plan's bound, after a shift
proc over_bound {arrival tap slow fast} {
  if {![dict exists $arrival $tap]} {
    return 0.0
  }
  set excess [expr {max(0.0, [dict get $arrival $tap slow] + $slow) + max(0.0, [dict get $arrival $tap fast] + $fast)}]
  expr {4.0 * $excess}
}

# the partitions and the taps of the top's registers that face them, solved
# together on the pairs: each group in turn takes the choice that brings
# its own worst pair at the slow corner nearest its designed offset, the
# other groups' choices held, until no group changes; a pair moves with its
# partition and against its top register's tap. Trimmed one after the
# other on the layout, the two kinds chased each other: partitions first,
# the lanes of revision B followed the interface registers, which came up
# to 73 ps late out of the port rounds, and their mean arrival ended 53 ps
# over the stated 480 ps; interface taps first, the key broadcast's stage
# in revision A followed the lanes before they moved and ended 30 ps from
# them
proc solve_pairs {cell_delays deltas} {
  set tap_of_register {}
  dict for {tap values} $::interface_taps {
    foreach pin [lindex $values 0] {
      dict set tap_of_register [get_full_name $pin] $tap
    }
  }
  foreach scene {slow fast} {
    dict for {name pairs} $::partition_pairs {
      dict set clocks $scene $name [partition_clock $name $scene]
    }
  }
  # each pair: its partition, its interface tap or none, and its earliest
  # and latest deviation at each corner
  set records {}
  dict for {name pairs} $::partition_pairs {
    set master [dict get $::partition_of $name]
    set lead [expr {$master eq "rau_prefix" ? $::prefix_lead : 0.0}]
    foreach pair $pairs {
      lassign $pair port top_pin
      set tap [expr {[dict exists $tap_of_register $top_pin] ? [dict get $tap_of_register $top_pin] : ""}]
      set record [list [partition_tap $name] $tap]
      foreach scene {slow fast} {
        set top [mid_arrival [get_pins $top_pin] $scene]
        if {$top eq ""} {
          set record {}
          break
        }
        lassign [dict get $::partition_port_arrival $master $scene $port] early late
        set base [expr {[dict get $clocks $scene $name] - $top + $lead}]
        lappend record [expr {$base + $early}] [expr {$base + $late}]
      }
      if {[llength $record]} {
        lappend records $record
      }
    }
  }
  # the groups: name, tap, sign of its shift in a pair, its options; a
  # partition's mean arrival now, against the plan's bound
  set groups {}
  set arrival {}
  dict for {name pairs} $::partition_pairs {
    set tap [partition_tap $name]
    dict set groups $tap [list "partition $name" 1 [tap_options $tap 1 $cell_delays $deltas 1]]
    set master [dict get $::partition_of $name]
    foreach scene {slow fast} {
      dict set arrival $tap $scene [expr {[dict get $clocks $scene $name] + [dict get $::partition_insertion $master $scene] -
        1.1 * [dict get $::stated_arrival $::revision $scene] + $::arrival_margin}]
    }
    puts [format "trim: solve, %s: mean arrival %+.1f ps (slow) and %+.1f ps (fast) against the plan's bound less the margin" \
      $name [dict get $arrival $tap slow] [dict get $arrival $tap fast]]
  }
  foreach record $records {
    set tap [lindex $record 1]
    if {$tap ne "" && ![dict exists $groups $tap]} {
      dict set groups $tap [list "[llength [lindex [dict get $::interface_taps $tap] 0]] registers at partitions" -1 \
        [tap_options $tap 1 $cell_delays $deltas 1]]
    }
  }
  set member {}
  set index 0
  foreach record $records {
    dict lappend member [lindex $record 0] $index
    if {[lindex $record 1] ne ""} {
      dict lappend member [lindex $record 1] $index
    }
    incr index
  }
  # a pair's deviation at a corner under the current choices
  set choice {}
  set shift {}
  dict for {tap group} $groups {
    dict set choice $tap 0
    dict set shift $tap {slow 0.0 fast 0.0}
  }
  set partition_taps {}
  dict for {name pairs} $::partition_pairs {
    dict set partition_taps [partition_tap $name] $name
  }
  for {set pass 1} {$pass <= 10} {incr pass} {
    set moved_any 0
    dict for {tap group} $groups {
      lassign $group label sign options
      if {![dict exists $member $tap]} continue
      # the group's pairs without its own shift
      set low Inf
      set high -Inf
      set own [dict get $shift $tap slow]
      foreach index [dict get $member $tap] {
        foreach value [deviation [lindex $records $index] slow $shift] {
          set value [expr {$value - $sign * $own}]
          set low [expr {min($low, $value)}]
          set high [expr {max($high, $value)}]
        }
      }
      # a group within the limit and centred keeps no change, unless a
      # partition's arrival lies over its bound, which costs four times
      # the excess
      set best_cost [expr {max(abs($low), abs($high)) + [over_bound $arrival $tap 0.0 0.0]}]
      if {$best_cost <= $::pair_limit && abs(($low + $high) / 2) <= $::tolerance} {
        set best 0
      } else {
        set best 0
        set option_index 0
        foreach option $options {
          lassign $option off add half swap slow fast cost
          set value [expr {max(abs($low + $sign * $slow), abs($high + $sign * $slow)) + $cost +
            [over_bound $arrival $tap $slow $fast]}]
          if {$value < $best_cost - 1e-6} {
            set best_cost $value
            set best $option_index
          }
          incr option_index
        }
      }
      if {$best != [dict get $choice $tap]} {
        dict set choice $tap $best
        lassign [lindex $options $best] off add half swap slow fast cost
        dict set shift $tap [dict create slow $slow fast $fast]
        set moved_any 1
      }
    }
    if {!$moved_any} break
  }
  # the worst pair of each partition before and after, as the solve
  # expects it
  set zero {}
  dict for {tap group} $groups {
    dict set zero $tap {slow 0.0 fast 0.0}
  }
  dict for {tap name} $partition_taps {
    if {![dict exists $member $tap]} continue
    foreach which {zero shift} {
      set values {}
      foreach index [dict get $member $tap] {
        lappend values {*}[deviation [lindex $records $index] slow [set $which]]
      }
      dict set range $which [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts [format "trim: solve, %s: pairs from %+.1f to %+.1f ps at the slow corner, expected %+.1f to %+.1f ps" $name \
      {*}[dict get $range zero] {*}[dict get $range shift]]
  }
  set decisions {}
  dict for {tap group} $groups {
    set index [dict get $choice $tap]
    if {!$index} continue
    lassign $group label sign options
    lappend decisions [list $tap $label {*}[lrange [lindex $options $index] 0 5]]
  }
  return $decisions
}

# a choice made: steps off, small buffers and a half step on, steps to
# another flavour; returns the nets whose pins changed
proc apply_choice {tap off add half swap} {
  set before [delay_before $tap]
  set touched {}
  if {$swap} {
    foreach move [flavour_moves [lrange $before $off end] $swap] {
      lassign $move cell from to
      set_step_master $cell [dict get $::step_flavours [dict get {-1 SL 0 L 1 R} $to]]
    }
  }
  foreach name [lrange $before 0 [expr {$off - 1}]] {
    lappend touched [remove_delay_cell $name]
  }
  for {set index 0} {$index < $add} {incr index} {
    lappend touched {*}[add_fine_cell $tap]
  }
  for {set index 0} {$index < $half} {incr index} {
    lappend touched {*}[add_fine_cell $tap half]
  }
  return $touched
}

# one round: measure on extracted wires, choose for each group off the mean
# the number of steps to take off and small buffers to add that brings its
# worst corner nearest the mean, edit, and route what changed
proc trim_round {round phase} {
  global rules results
  extract_parasitics -for_timing -ext_model_file $rules
  read_budgets
  set found [measure]
  report_spread "round $round, before" $found

  # a step's and a small buffer's delay at each corner, from the layout
  foreach scene {slow fast} {
    foreach class {delay gate fine half} {
      set times [lmap cell [get_cells -quiet clk_${class}_*] {cell_delay [get_full_name $cell] $scene}]
      set guess [dict get [expr {$class eq "half" ? $::half_guess : $::fine_guess}] $scene]
      dict set cell_delays $class $scene [expr {[llength $times] ? [mean_of $times] : $guess}]
    }
    puts [format "trim: %s: a delay step takes %.1f ps, a gate step %.1f ps, a small buffer %.1f ps, a half step %.1f ps" $scene \
      [dict get $cell_delays delay $scene] [dict get $cell_delays gate $scene] [dict get $cell_delays fine $scene] \
      [dict get $cell_delays half $scene]]
  }

  set deltas [flavour_deltas]
  if {[dict size $deltas]} {
    puts [format "trim: a delay step in RVT %+.1f ps (slow) and %+.1f ps (fast), in SLVT %+.1f ps and %+.1f ps" \
      [dict get $deltas R slow] [dict get $deltas R fast] [dict get $deltas SL slow] [dict get $deltas SL fast]]
  }

  # port taps: offsets from the mean of all port registers, and a choice
  # costs its worst register; partitions and interface taps: solved
  # together on their pairs; interface gates: against the latest gate of
  # their tap, and a choice costs its mean
  set plans {}
  set gate_plans {}
  set decisions {}
  if {$phase eq "ports"} {
    dict for {tap pins} $::tap_pins {
      set offset {}
      foreach scene {slow fast} {
        set aim [expr {[dict get $found mean $scene] + [dict get $::tap_lag $tap]}]
        dict set offset $scene [lmap value [dict get $found $tap $scene] {expr {$value - $aim}}]
      }
      lappend plans [list $tap "[llength $pins] port registers" $offset 1 $::target]
    }
    dict for {gate pins} $::gate_pins {
      set offset {}
      foreach scene {slow fast} {
        set aim [expr {[dict get $found mean $scene] + [dict get $::tap_lag $gate]}]
        dict set offset $scene [lmap value [dict get $found $gate $scene] {expr {$value - $aim}}]
      }
      lappend gate_plans [list $gate "clock gate with [llength $pins] port registers" $offset 1 $::gate_target \
        {slow fast} 1]
    }
  } else {
    report_partitions "round $round" [measure_partitions]
    set decisions [solve_pairs $cell_delays $deltas]
    # the gates of one tap first meet its latest gate, which the tap's
    # own trim then brings to the partitions: the gates can only gain
    # delay, and the tap can lose it
    set latest {}
    dict for {gate values} $::interface_gates {
      set tap [lindex $values 2]
      foreach scene {slow fast} {
        set mean [lindex [dict get $found $gate $scene] 0]
        if {![dict exists $latest $tap $scene] || $mean > [dict get $latest $tap $scene]} {
          dict set latest $tap $scene $mean
        }
      }
    }
    dict for {gate values} $::interface_gates {
      set tap [lindex $values 2]
      set offset {}
      foreach scene {slow fast} {
        set top [dict get $latest $tap $scene]
        dict set offset $scene [lmap value [dict get $found $gate $scene] {expr {$value - $top}}]
      }
      lappend gate_plans [list $gate "clock gate with [llength [lindex $values 0]] registers at partitions" \
        $offset 0 $::interface_tolerance {slow} 1]
    }
  }

  set touched {}
  set changes 0
  foreach decision $decisions {
    lassign $decision tap label off add half swap slow fast
    puts [format "trim: %s, %s moves %+.1f ps (slow) and %+.1f ps (fast): %d cells off, %d small buffers and %d half steps on, %d flavour moves %s" \
      $tap $label $slow $fast $off $add $half [expr {abs($swap)}] [expr {$swap < 0 ? "down" : "up"}]]
    lappend touched {*}[apply_choice $tap $off $add $half $swap]
    incr changes [expr {$off + $add + $half + abs($swap)}]
  }
  foreach plan [concat $plans [list gates] $gate_plans] {
    # gates only once their taps hold still
    if {$plan eq "gates"} {
      if {$changes} break
      continue
    }
    lassign $plan tap label offset by_worst limit scenes halves
    if {$scenes eq ""} {
      set scenes {slow fast}
      set halves 0
    }
    set cost_now 0.0
    foreach scene $scenes {
      lassign [dict get $offset $scene] average first last
      set cost_now [expr {$by_worst ? max($cost_now, abs($first), abs($last)) : max($cost_now, abs($average))}]
    }
    set centred 1
    foreach scene $scenes {
      if {abs([lindex [dict get $offset $scene] 0]) > $::tolerance} {
        set centred 0
      }
    }
    if {$cost_now <= $limit && ($centred || !$by_worst)} continue

    set best {0 0 0 0}
    set best_cost $cost_now
    foreach option [tap_options $tap $halves $cell_delays $deltas] {
      lassign $option off add half swap slow fast cost
      set value 0.0
      foreach scene $scenes {
        set moved [expr {$scene eq "slow" ? $slow : $fast}]
        lassign [dict get $offset $scene] average first last
        set value [expr {$by_worst ? max($value, abs($first + $moved), abs($last + $moved)) : max($value, abs($average + $moved))}]
      }
      set value [expr {$value + $cost}]
      if {$value < $best_cost} {
        set best_cost $value
        set best [list $off $add $half $swap]
      }
    }
    lassign $best off add half swap
    if {$off == 0 && $add == 0 && $half == 0 && $swap == 0} continue
    puts [format "trim: %s, %s %+.1f ps (slow) and %+.1f ps (fast) off their aim: %d cells off, %d small buffers and %d half steps on, %d flavour moves %s" \
      $tap $label [lindex [dict get $offset slow] 0] [lindex [dict get $offset fast] 0] $off $add $half \
      [expr {abs($swap)}] [expr {$swap < 0 ? "down" : "up"}]]
    lappend touched {*}[apply_choice $tap $off $add $half $swap]
    incr changes [expr {$off + $add + $half + abs($swap)}]
  }
  if {!$changes} {
    return 0
  }

  reroute_changes $touched
  return $changes
}

# clock nets that detoured are routed again first
global_route -start_incremental
if {[llength [bound_clock_nets]]} {
  global_route -end_incremental
  detailed_route -output_drc $results/trim_drc.rpt
  global_route -start_incremental
}
# the port registers first, then the partitions, which aim at them, with
# the interface taps and gates that follow the partitions; in one loop the
# partitions chased the port taps, which kept adding small buffers, and
# revision B's arrival rose 27 ps in five rounds
# the gates move in the last round that the taps leave them, so one round
# more measures what they did
for {set round 1} {$round <= 4} {incr round} {
  if {![trim_round $round ports]} break
}
for {set round 5} {$round <= 12} {incr round} {
  if {![trim_round $round partitions]} break
}
global_route -end_incremental

extract_parasitics -for_timing -ext_model_file $rules
read_budgets
report_spread "after the trim" [measure]
report_partitions "after the trim" [measure_partitions]

# the moved clocks shift setup and hold on the groups' paths, so timing is
# repaired once more on the routes, with scan_en free for the slew of its
# tree
set output_hold_cap $routed_hold_margin
read_budgets
unset_case_analysis [get_ports scan_en]
repair_on_routes $rules $setup_margin $routed_hold_margin $results/trim_drc.rpt
unset output_hold_cap
read_budgets
check_antennas
write_db $results/trim.odb

extract_parasitics -for_timing -ext_model_file $rules
read_budgets
report_spread final [measure]
report_partitions final [measure_partitions]
report_stage trim 0 [violations $results/trim_drc.rpt]
