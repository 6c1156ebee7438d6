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
set partition_tolerance 6.0
set change_cost 3.0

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
# the placement's estimates. Each partition is a group of the trim as well:
# its registers (clk pin plus its own insertion) aim at the middle of the
# range of arrivals of the top's port registers that it exchanges data
# with, so that the worst pair on either side is least; the interface taps
# follow. The prefix partition meets only two port registers, and aimed at
# them it stayed 36 ps before the grant registers that sit between it and
# the lanes, so it aims at every register of the top that it meets, less
# prefix_lead. With the interface registers counted for the lanes too, the
# lanes and the interface taps pulled each other, and the worst pair of
# revision A rose from 25.6 to 34.3 ps (flat timing). Only
# the slow corner is aimed at, where the skew target stands; the interface
# taps follow their partitions, and the hold repair after the rounds covers
# the paths into the partitions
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

proc partition_partners {name every} {
  set found {}
  foreach pin [get_pins $name/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
    } elseif {$direction eq "output"} {
      set ends [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]
    } else {
      continue
    }
    foreach end $ends {
      # ports among the ends have no cell
      if {[catch {get_cells -of_objects $end} cell] || ![llength $cell]} continue
      set cell [get_full_name $cell]
      if {[dict exists $::partition_of $cell] || ![llength [get_pins -quiet $cell/CLK]]} continue
      if {$every || [dict exists $::port_registers $cell]} {
        dict set found $cell 1
      }
    }
  }
  lmap cell [dict keys $found] {get_pins $cell/CLK}
}

set partition_pins {}
dict for {name master} $partition_of {
  set pins [partition_partners $name [expr {$master eq "rau_prefix"}]]
  if {[llength $pins]} {
    dict set partition_pins $name $pins
    puts [format "trim: %s (%s, tap %s) exchanges data with %d of the top's registers" $name $master \
      [partition_tap $name] [llength $pins]]
  }
}

# a partition's registers against the middle of its partners' range
proc measure_partitions {} {
  set found {}
  dict for {name pins} $::partition_pins {
    set master [dict get $::partition_of $name]
    foreach scene {slow fast} {
      set times {}
      foreach pin $pins {
        set time [mid_arrival $pin $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set aim [expr {($low + $high) / 2}]
      if {$master eq "rau_prefix"} {
        set aim [expr {$aim - $::prefix_lead}]
      }
      set arrival [expr {[mid_arrival [get_pins $name/clk] $scene] + [dict get $::partition_insertion $master $scene]}]
      set offset [expr {$arrival - $aim}]
      dict set found $name $scene [list $offset [expr {$offset - ($high - $low) / 2}] [expr {$offset + ($high - $low) / 2}]]
    }
  }
  return $found
}

proc report_partitions {label found} {
  dict for {name values} $found {
    puts [format "trim: %s, %s: %+.1f ps (slow) and %+.1f ps (fast) from the middle of the top's registers it meets, which span %.1f ps (slow)" \
      $label $name [lindex [dict get $values slow] 0] [lindex [dict get $values fast] 0] \
      [expr {[lindex [dict get $values slow] 2] - [lindex [dict get $values slow] 1]}]]
  }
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

  # port taps: offsets from the mean of all port registers, and a choice
  # costs its worst register; partitions: offsets from the middle of the
  # top's registers that they meet; interface taps: offsets from their partitions'
  # registers, and a choice costs its mean
  set plans {}
  set gate_plans {}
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
    set partitions [measure_partitions]
    report_partitions "round $round" $partitions
    dict for {name values} $partitions {
      lappend plans [list [partition_tap $name] "partition $name" $values 0 $::partition_tolerance {slow} 1]
    }
    # half steps here too: the tile's offset registers in revision B sat
    # 14 ps after their aim, beyond what a whole step could mend
    dict for {tap values} $::interface_taps {
      lappend plans [list $tap "[llength [lindex $values 0]] registers at partitions" \
        [dict create slow [dict get $found $tap slow] fast [dict get $found $tap fast]] 0 $::interface_tolerance \
        {slow fast} 1]
    }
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
    set centred [expr {abs([lindex [dict get $offset slow] 0]) <= $::tolerance && abs([lindex [dict get $offset fast] 0]) <= $::tolerance}]
    if {$cost_now <= $limit && ($centred || !$by_worst)} continue

    set before [delay_before $tap]
    set best {0 0 0}
    set best_cost $cost_now
    for {set off 0} {$off <= [llength $before]} {incr off} {
      set removed [lrange $before 0 [expr {$off - 1}]]
      for {set add 0} {$add <= 4} {incr add} {
      for {set half 0} {$half <= $halves} {incr half} {
        set cost 0.0
        foreach scene $scenes {
          set shift [expr {$add * [dict get $cell_delays fine $scene] + $half * [dict get $cell_delays half $scene]}]
          foreach cell $removed {
            regexp {^clk_([a-z]+)_} $cell -> class
            set shift [expr {$shift - [dict get $cell_delays $class $scene]}]
          }
          lassign [dict get $offset $scene] average first last
          set cost [expr {$by_worst ? max($cost, abs($first + $shift), abs($last + $shift)) : max($cost, abs($average + $shift))}]
        }
        set cost [expr {$cost + $::change_cost * ($off + $add + $half)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $off $add $half]
        }
      }
      }
    }
    lassign $best off add half
    if {$off == 0 && $add == 0 && $half == 0} continue
    puts [format "trim: %s, %s %+.1f ps (slow) and %+.1f ps (fast) off their aim: %d of %d cells off, %d small buffers and %d half steps on" \
      $tap $label [lindex [dict get $offset slow] 0] [lindex [dict get $offset fast] 0] $off [llength $before] $add $half]
    foreach name [lrange $before 0 [expr {$off - 1}]] {
      lappend touched [remove_delay_cell $name]
    }
    for {set index 0} {$index < $add} {incr index} {
      lappend touched {*}[add_fine_cell $tap]
    }
    for {set index 0} {$index < $half} {incr index} {
      lappend touched {*}[add_fine_cell $tap half]
    }
    incr changes [expr {$off + $add + $half}]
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
