set design $::env(DESIGN)
set results $::env(RESULTS)
set out $::env(OUT)
file mkdir $out

# the level as the flow's final stage times it: the same libraries,
# corners, constraints and extraction
set ::clock_tree_built 1
if {$design eq "rau"} {
  set ::env(INPUT) $results/final.odb
  source flow/load_top.tcl
  foreach corner $corners {
    read_spef -corner $corner $results/final.spef
  }
  read_budgets
} else {
  source flow/stage.tcl
  read_db $results/final.odb
  source $::env(ROUTER_SETTINGS)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  read_spef $results/final.spef
}
set scenes {slow fast}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach scene $scenes {
  puts [format "%s: worst hold %.2f ps, worst setup %.2f ps" $scene \
    [worst_slack -min -scene $scene] [worst_slack -max -scene $scene]]
}

proc passes {cell} {
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# the pins and output ports that a pin drives, through buffers and
# inverters (hold cells, repeaters and port buffers alike)
proc loads_after {pin} {
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return $found
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[passes $cell]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[loads_after $output]
      }
    } else {
      lappend found $load
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend found $port
    }
  }
  return $found
}

# the pin or input port that drives a cell, back through buffers and
# inverters
proc source_of {cell} {
  set driver [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  while {[passes $cell]} {
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      return ""
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return [lindex [get_ports -quiet -of_objects $net] 0]
    }
    set cell [get_cells -of_objects $driver]
  }
  return $driver
}

proc is_port {object} {
  expr {[string first / [get_full_name $object]] < 0}
}

# a load that is neither a port, register, clock gate, macro nor partition
# pin lies on logic: the endpoints past it count
proc is_logic {load} {
  if {[is_port $load]} {
    return 0
  }
  set cell [get_cells -of_objects $load]
  expr {![get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && ![get_property $cell is_macro]}
}

proc ends_of {load} {
  if {[is_logic $load]} {
    return [get_fanout -from $load -flat -endpoints_only]
  }
  return [list $load]
}

# hold cells and the endpoints that each one pads
set hold_cells [lsort [lsearch -all -inline -regexp [lmap cell [get_cells -quiet hold*] { get_full_name $cell }] {^hold\d+$}]]
set endpoints {}
set table [open $out/hold_cells.tsv w]
puts $table "cell\tmaster\tx_um\ty_um\tdriver\tthrough_logic\tendpoints"
foreach name $hold_cells {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set ends {}
  set through_logic 0
  foreach load [loads_after $output] {
    if {[is_logic $load]} {
      set through_logic 1
    }
    foreach end [ends_of $load] {
      set end_name [get_full_name $end]
      if {$end_name ni $ends} {
        lappend ends $end_name
        dict set endpoints $end_name $end
      }
    }
  }
  set driver [source_of $cell]
  set box [[$block findInst $name] getBBox]
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%s\t%d\t%s" $name [get_property $cell ref_name] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    [expr {$driver eq "" ? "-" : [get_full_name $driver]}] $through_logic [join $ends ";"]]
}
close $table
puts "hold cells: [llength $hold_cells], endpoints: [dict size $endpoints]"

# clock arrival at a register or partition clock pin, early and late
proc clock_arrival {pin scene} {
  global arrivals
  set key "[get_full_name $pin] $scene"
  if {![info exists arrivals($key)]} {
    set arrivals($key) {- -}
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set arrivals($key) [list $early $late]
    }
  }
  return $arrivals($key)
}

proc midway {early late} {
  if {$early eq "-" || $late eq "-"} {
    return -
  }
  format %.3f [expr {($early + $late) / 2.0}]
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# an input port's path starts at its clock's reference register, whose
# clock path the report shows in front of the external delay
proc port_launch {path_end endpoint scene} {
  global port_launches
  set clock [get_name [get_property $path_end startpoint_clock]]
  if {![info exists port_launches($clock,$scene)]} {
    set port_launches($clock,$scene) {- -}
    set start [get_property $path_end startpoint]
    with_output_to_variable text {
      report_checks -from $start -to $endpoint -path_delay min -scenes $scene -format full_clock_expanded -digits 3
    }
    if {[regexp {[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \([^)]*\)\n\s*([-0-9.]+)\s+([-0-9.]+) [v^] input external delay} \
        $text -> reference delay time]} {
      set early [format %.3f [expr {$time - $delay}]]
      set port_launches($clock,$scene) [list $early [midway {*}[clock_arrival [get_pins $reference] $scene]]]
    }
  }
  return $port_launches($clock,$scene)
}

# the hold paths into each endpoint at each corner, one from each set of
# pins. The path that pads the endpoint is the one with the least slack
# once the delay of its hold cells is taken off, from the input of the
# first cell of a run to the pin after its last; a register's own loop
# back through its enable often has the least slack but few of the cells
proc hold_delay {path_end} {
  set delay 0.0
  set cells 0
  set run_start ""
  set previous_hold 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set in_hold [regexp {^hold\d+/} [get_full_name $pin]]
    if {$in_hold && !$previous_hold} {
      set run_start [get_property $point arrival]
    }
    if {!$in_hold && $previous_hold} {
      set delay [expr {$delay + [get_property $point arrival] - $run_start}]
    }
    if {$in_hold && [get_property $pin direction] eq "output"} {
      incr cells
    }
    set previous_hold $in_hold
  }
  return [list $delay $cells]
}

set table [open $out/hold_paths.tsv w]
puts $table [join {endpoint scene slack_ps paths startpoint path_slack_ps launch_ps capture_ps launch_mid_ps
  capture_mid_ps crpr_ps library_hold_ps hold_delay_ps hold_cells_on_path} \t]
dict for {end_name end} $endpoints {
  foreach scene $scenes {
    set path_ends [find_timing_paths -to $end -path_delay min -scenes $scene -group_path_count 16 \
      -endpoint_path_count 16 -unique_paths_to_endpoint]
    if {![llength $path_ends]} {
      puts $table [join [concat $end_name $scene [lrepeat 12 -]] \t]
      continue
    }
    set worst ""
    set padded ""
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      lassign [hold_delay $path_end] delay cells
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$padded eq "" || $slack - $delay < [lindex $padded 1] - [lindex $padded 2]} {
        set padded [list $path_end $slack $delay $cells]
      }
    }
    lassign $padded path_end slack delay cells
    set start [get_property $path_end startpoint]
    set launch -
    set launch_mid -
    if {[is_port $start]} {
      lassign [port_launch $path_end $end $scene] launch launch_mid
    } else {
      set clock_pin [clock_pin_of [get_cells -of_objects $start]]
      if {$clock_pin ne ""} {
        lassign [clock_arrival $clock_pin $scene] launch late
        set launch_mid [midway $launch $late]
      }
    }
    set capture_mid -
    set capture_pin [get_property $path_end endpoint_clock_pin]
    if {$capture_pin ne "" && ![is_port $capture_pin]} {
      set capture_mid [midway {*}[clock_arrival $capture_pin $scene]]
    }
    puts $table [format "%s\t%s\t%.3f\t%d\t%s\t%.3f\t%s\t%.3f\t%s\t%s\t%.3f\t%.3f\t%.3f\t%d" $end_name $scene \
      $worst [llength $path_ends] [get_full_name $start] $slack $launch [sta::time_sta_ui [$path_end target_clk_delay]] \
      $launch_mid $capture_mid [sta::time_sta_ui [$path_end check_crpr]] [sta::time_sta_ui [$path_end margin]] \
      $delay $cells]
  }
}
close $table

# arrival at each partition's clock pin, which its timing view extends by
# its own insertion delay, and the hold slack at its input pins
set table [open $out/partition_clocks.tsv w]
puts $table "pin\tscene\tearly_ps\tlate_ps"
set inputs [open $out/partition_inputs.tsv w]
puts $inputs "pin\tscene\tslack_ps\tstartpoint"
foreach cell [get_cells -quiet *] {
  if {![get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} continue
  set clock_pin [clock_pin_of $cell]
  if {$clock_pin eq ""} continue
  foreach scene $scenes {
    puts $table "[get_full_name $clock_pin]\t$scene\t[join [clock_arrival $clock_pin $scene] \t]"
  }
  set pins [get_pins -of_objects $cell -filter "direction == input"]
  foreach scene $scenes {
    foreach path_end [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1] {
      puts $inputs [format "%s\t%s\t%.3f\t%s" [get_full_name [get_property $path_end endpoint]] $scene \
        [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
    }
  }
}
close $inputs
close $table

# repeaters of the setup repair and of the slew and length repair: the
# routed length of the net that each drives, by layer, where that net
# comes from and where it goes
proc routed_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
  }
  return $lengths
}

set repeater_kinds {
  setup {^(rebuffer|split|clone|gate_clone)\d+$}
  slew {^(load_slew|max_length|max_cap|fanout|wire)\d+$}
}
set table [open $out/repeaters.tsv w]
puts $table [join {cell kind master x_um y_um net length_um layers_um source source_length_um sink_count sinks
  ends_past_logic setup_slack_ps} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind ""
  foreach {label pattern} $repeater_kinds {
    if {[regexp $pattern $name]} {
      set kind $label
    }
  }
  if {$kind eq ""} continue
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [[$block findITerm [get_full_name $output]] getNet]
  set lengths [routed_lengths $net]
  set total 0
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [expr {double([dict get $lengths $layer]) / $micron}]
    set total [expr {$total + $length}]
    lappend layers [format "%s:%.1f" $layer $length]
  }
  set loads [loads_after $output]
  set sinks [lmap load $loads { get_full_name $load }]

  # where every load is logic, the endpoints past it tell the interface
  set ends {}
  set logic [lmap load $loads { is_logic $load }]
  if {[llength $loads] && 0 ni $logic} {
    foreach end [get_fanout -from [lindex $loads 0] -flat -endpoints_only] {
      lappend ends [get_full_name $end]
      if {[llength $ends] == 4} break
    }
  }
  set source [source_of $cell]
  set source_length -
  if {$source ne ""} {
    set source_net [$block findNet [get_full_name [get_nets -of_objects $source]]]
    if {$source_net ne "NULL"} {
      set source_length [format %.2f [expr {double([tcl::mathop::+ 0 {*}[dict values [routed_lengths $source_net]]]) / $micron}]]
    }
  }
  set box [$inst getBBox]
  puts $table [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\t%.2f\t%s\t%s\t%s\t%d\t%s\t%s\t%.3f" $name $kind [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    [$net getName] $total [join $layers ,] [expr {$source eq "" ? "-" : [get_full_name $source]}] $source_length \
    [llength $sinks] [join [lrange $sinks 0 7] ";"] [join $ends ";"] [get_property $output slack_max]]
}
close $table
puts "hold account: written to $out"
