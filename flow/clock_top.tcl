# clk: a trunk from the pin at the south centre to every partition's clk pin
# and to taps in the top's regions, leaf trees below the taps, then delay
# in front of the taps that arrive early; hclk gets a tree of its own
set block [ord::get_db_block]
set root_cell BUFx24_ASAP7_75t_L
set trunk_cell BUFx24_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set delay_reach 40.0
set repeater_distance 100.0
set trunk_layers M6-M7
create_ndr -name clock_trunk -width *2 -spacing *2
set leaf_slew 50.0
set leaf_skew 20.0

# port registers may lie this far before the mean arrival of all the top's
# registers, well short of the 5% of the period that sign-off allows
set port_offset 10.0

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

proc output_net {inst} {
  get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

proc is_clock_gate {cell} {
  set master [get_lib_cells -quiet -of_objects $cell]
  expr {[llength $master] && [get_property $master is_clock_gate]}
}

set clock_cells 0
proc add_clock_buffer {pins location cell kind} {
  set name clk_${kind}_[incr ::clock_cells]
  insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name
}

# trunk nets run on the two top routing layers at twice the width and
# spacing, which gives them about a third of the resistance of the lower
# layers
proc upper_layers {inst} {
  set net [output_net $inst]
  set_net_routing -layers $::trunk_layers $net
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# repeaters in front of the given pins along a path of corner points that
# starts at the driver; the last stands at the path's end
proc lay_trunk {pins points} {
  set from [lindex $points 0]
  set buffer ""
  foreach to [lrange $points 1 end] {
    set steps [expr {max(1, int(ceil([distance $from $to] / $::repeater_distance)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set share [expr {double($step) / $steps}]
      set location [list \
        [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
      set buffer [add_clock_buffer $pins $location $::trunk_cell trunk]
      upper_layers $buffer
    }
    set from $to
  }
  return $buffer
}

# partitions: clk pins, and their own insertion delay at the slow and
# fast corners, the mean arrival at their registers from the clk pin as
# measured on each routed partition (flow/insertion.tcl); the views' longest
# clock path, by which the top was first balanced, lies 11 ps (lane) and
# 20 ps (prefix) over that mean at the slow corner
source $::env(PARTITION_INSERTION)
proc view_insertion {master {corner SLOW}} {
  dict get $::partition_insertion $master [string tolower $corner]
}

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [box_center [[$inst findITerm clk] getBBox]]
  dict set partitions [$inst getName] [list $pin [view_insertion [$master getName]] [$inst getBBox] \
    [view_insertion [$master getName] FAST]]
  puts [format "clock: %s clk pin at %.1f %.1f, insertion %.1f ps" [$inst getName] {*}$pin \
    [view_insertion [$master getName]]]
}

# channels from the partitions' outlines: the south channel, the middle
# channel under the prefix partition, and the gap between the middle lanes
set core [$block getCoreArea]
set lanes {}
set prefix ""
dict for {name info} $partitions {
  set box [lindex $info 2]
  if {[[[$block findInst $name] getMaster] getName] eq "rau_prefix"} {
    set prefix $name
  } else {
    lappend lanes [list $name [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set lanes [lsort -real -index 1 $lanes]
set prefix_box [lindex [dict get $partitions $prefix] 2]
set south_y [expr {([microns [$core yMin]] + [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 3}]]) / 2}]
set middle_y [expr {([tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 4}]] + [microns [$prefix_box yMin]]) / 2}]
set middle [expr {[llength $lanes] / 2}]
set centre_x [expr {([lindex $lanes $middle-1 2] + [lindex $lanes $middle 1]) / 2}]

# sinks of clk: register and clock gate pins, and the partitions' clk pins
set clock_pin [box_center [[$block findBTerm clk] getBBox]]
set root_point [list [lindex $clock_pin 0] $south_y]
set root [insert_buffer -buffer_cell $root_cell -net clk -location $root_point \
  -buffer_name clk_root -net_name clk_root]
upper_layers $root

# a clock gate with many registers is copied, one copy for each band of
# about 32 of them, so that each copy sits near the end of the tree and
# checks its enable against a clock nearly as late as its registers'; the
# tree builder copies none of them itself, and a strong gate drives its
# band with few buffers
set gate_share 32
set gate_cell [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set copies 0
foreach inst [$block getInsts] {
  if {![is_clock_gate [get_cells [$inst getName]]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }] 0]
  set loads [lmap iterm [[$output getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set bands [expr {[llength $loads] / $gate_share}]
  if {$bands < 2} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $loads]
  set size [expr {int(ceil(double([llength $loads]) / $bands))}]
  $inst swapMaster $gate_cell

  # the gate itself keeps the first band and moves to it: left where
  # synthesis placed it, the tile's offset gate drove 68 um of leaf wire and
  # came 60 ps after its copies, which the trim then had to follow
  set first [lrange $loads 0 [expr {$size - 1}]]
  $inst setLocation [expr {int([mean [lmap iterm $first {lindex [[$iterm getInst] getLocation] 0}]])}] \
    [expr {int([mean [lmap iterm $first {lindex [[$iterm getInst] getLocation] 1}]])}]
  for {set band 1} {$band < $bands} {incr band} {
    set copy [odb::dbInst_create $block $gate_cell "[$inst getName]_copy$band"]
    set net [odb::dbNet_create $block "[[$output getNet] getName]_copy$band"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    set members [lrange $loads [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    set xs [lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]
    $copy setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
puts "clock: $copies copies of clock gates"
set sinks [get_pins -of_objects [output_net $root] -filter "direction == input"]

# tiers: registers that face a partition and no port are clocked with the
# partitions' registers; port registers, both feature bus stages and the
# rest of the top may come earlier
proc register_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    return ""
  }
  get_full_name $cell
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_registers {}
set input_registers {}
set output_registers {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    dict set port_registers [register_of $pin] 1
    dict set input_registers [register_of $pin] 1
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
    dict set port_registers [register_of $pin] 1
    dict set output_registers [register_of $pin] 1
  }
}

set facing_registers {}
foreach name [dict keys $partitions] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
      dict set facing_registers [register_of $end] 1
    }
  }
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      dict set facing_registers [register_of $start] 1
    }
  }
}

proc late {name} {
  expr {[dict exists $::facing_registers $name] && ![dict exists $::port_registers $name]}
}

# a clock gate goes with the registers behind it
proc sink_tier {pin} {
  set cell [get_cells -of_objects $pin]
  if {![is_clock_gate $cell]} {
    return [expr {[late [get_full_name $cell]] ? "late" : "early"}]
  }
  foreach load [get_pins -of_objects [output_net $cell] -filter "direction == input"] {
    if {[late [get_full_name [get_cells -of_objects $load]]]} {
      return late
    }
  }
  return early
}

# registers that capture from input ports and launch to none, and clock
# gates with only such registers behind them
proc capturing {name} {
  expr {[dict exists $::input_registers $name] && ![dict exists $::output_registers $name]}
}

proc sink_role {pin} {
  set cell [get_cells -of_objects $pin]
  set names [get_full_name $cell]
  if {[is_clock_gate $cell]} {
    set names [lmap load [get_pins -of_objects [output_net $cell] -filter "direction == input"] {
      get_full_name [get_cells -of_objects $load]
    }]
  }
  foreach name $names {
    if {![capturing $name]} {
      return other
    }
  }
  return capture
}

# hubs: the root; one in the south channel midway between each pair of
# lanes; one in the middle channel above the centre gap, for the prefix
# partition; and the middle of each fenced region, the feature bus stages
# on lines of their own from the root, the broadcast stages behind the
# middle hub
proc region_center {name} {
  set boxes [[[ord::get_db_block] findRegion $name] getBoundaries]
  box_center [lindex $boxes 0]
}

set pin_of [dict map {name info} $partitions {lindex $info 0}]
set lane_names [lmap lane $lanes {lindex $lane 0}]
set west_x [mean [lmap name [lrange $lane_names 0 $middle-1] {lindex [dict get $pin_of $name] 0}]]
set east_x [mean [lmap name [lrange $lane_names $middle end] {lindex [dict get $pin_of $name] 0}]]
# the middle channel under the prefix partition holds no cells, so the
# middle hub stands at the top of the centre gap, and trunks leave the
# channel's blocked stretch at its ends
set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 4}]]
set north_point [list $centre_x [expr {$lane_top - 2.0}]]
proc via_middle {target} {
  set side [expr {[lindex $target 0] < $::centre_x ? [microns [$::prefix_box xMin]] - 6.0 : [microns [$::prefix_box xMax]] + 6.0}]
  list $::north_point [list $side $::middle_y] [list [lindex $target 0] $::middle_y] $target
}
set hubs [dict create \
  south [list $root_point] \
  south_west [list $root_point [list $west_x $south_y]] \
  south_east [list $root_point [list $east_x $south_y]] \
  north [list $root_point [list $centre_x $south_y] $north_point] \
  feature_west [list $root_point [list $centre_x $south_y] {*}[via_middle [region_center feature_west]]] \
  feature_east [list $root_point [list $centre_x $south_y] {*}[via_middle [region_center feature_east]]] \
  broadcast_west [via_middle [region_center broadcast_west]] \
  broadcast_east [via_middle [region_center broadcast_east]]]
set parent_of {broadcast_west north broadcast_east north}
set hub_of {}
foreach lane [lrange $lane_names 0 $middle-1] {
  dict set hub_of $lane south_west
}
foreach lane [lrange $lane_names $middle end] {
  dict set hub_of $lane south_east
}
dict set hub_of $prefix north

# each register sink goes to the nearest hub, and each hub feeds one tap
# for each tier; clock gates get taps of their own, because the tree
# builder does not balance the trees behind them against the registers
# beside them
proc pin_location {pin} {
  box_center [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
}

set groups {}
foreach pin $sinks {
  if {[dict exists $partitions [get_full_name [get_cells -of_objects $pin]]]} continue
  set location [pin_location $pin]
  set best ""
  dict for {hub path} $hubs {
    set gap [distance $location [lindex $path end]]
    if {$best eq "" || $gap < $nearest} {
      set best $hub
      set nearest $gap
    }
  }
  set kind [expr {[is_clock_gate [get_cells -of_objects $pin]] ? "gates" : "registers"}]
  dict lappend groups [list $best [sink_tier $pin] $kind [sink_role $pin]] $pin
}

proc pins_below {hub} {
  set pins {}
  dict for {key members} $::groups {
    if {[lindex $key 0] eq $hub} {
      lappend pins {*}$members
    }
  }
  dict for {name parent} $::hub_of {
    if {$parent eq $hub} {
      lappend pins [get_pins $name/clk]
    }
  }
  dict for {child parent} $::parent_of {
    if {$parent eq $hub} {
      lappend pins {*}[pins_below $child]
    }
  }
  return $pins
}

# trunks from the root out to each hub, parents first
foreach hub {south_west south_east north feature_west feature_east broadcast_west broadcast_east} {
  set pins [pins_below $hub]
  if {[llength $pins]} {
    lay_trunk $pins [dict get $hubs $hub]
  }
}

# taps: one before each partition, one for each group at the middle of its
# sinks
set taps {}
dict for {name hub} $hub_of {
  set location [expr {$hub eq "north" ? $north_point : [list [lindex [dict get $pin_of $name] 0] $south_y]}]
  dict set taps $name [add_clock_buffer [get_pins $name/clk] $location $tap_cell tap]
  upper_layers [dict get $taps $name]
}
dict for {key members} $groups {
  set location [list [mean [lmap pin $members {lindex [pin_location $pin] 0}]] \
    [mean [lmap pin $members {lindex [pin_location $pin] 1}]]]
  dict set taps $key [add_clock_buffer $members $location $tap_cell tap]
  puts [format "clock: tap %s, %d sinks at %.1f %.1f" $key [llength $members] {*}$location]
}

# leaf trees below the group taps and the clock gates, and the hclk tree;
# gates are copied into the clusters they clock, so that their enables are
# checked against a clock as late as their registers'
set leaf_nets {}
dict for {key tap} $taps {
  if {![dict exists $partitions $key]} {
    lappend leaf_nets [get_full_name [output_net $tap]]
  }
}
foreach cell [get_cells -hierarchical *] {
  if {[is_clock_gate $cell]} {
    lappend leaf_nets [get_full_name [output_net $cell]]
  }
}
foreach port $clock_ports {
  if {$port ne "clk"} {
    lappend leaf_nets [get_full_name [get_nets -of_objects [get_ports $port]]]
  }
}
clock_tree_synthesis -clk_nets $leaf_nets -max_slew $leaf_slew -max_skew $leaf_skew -clone_clock_gates
detailed_placement

# registers behind each tap
proc clock_sinks {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter] || [is_clock_gate $cell]} {
      lappend found {*}[clock_sinks [output_net $cell]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

set registers_of [dict map {key tap} $taps {clock_sinks [output_net $tap]}]

# arrival of each group at the slow corner, midway between early and late,
# the partitions' with their own insertion
proc clock_arrival {pin {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc arrivals {{scene slow}} {
  estimate_parasitics -placement
  set found {}
  dict for {key pins} $::registers_of {
    set times [lmap pin $pins {clock_arrival $pin $scene}]
    if {[dict exists $::partitions $key]} {
      dict set found $key [expr {[mean $times] + [lindex [dict get $::partitions $key] [expr {$scene eq "slow" ? 1 : 3}]]}]
    } else {
      dict set found $key [mean $times]
    }
  }
  return $found
}

proc tier {key} {
  expr {[dict exists $::partitions $key] ? "late" : [lindex $key 1]}
}

# clock gates of one tap: the trees behind them differ, and the candidate
# buffer's registers came 74 to 135 ps after their gates' clock pins, which
# no tap delay mends. Gates whose registers come early against the upper
# quartile of the tap get small steps in front of their clock pin, in two
# rounds, the second with the step measured in the first
proc gated_registers {gate} {
  clock_sinks [output_net $gate]
}

proc tap_gates {tap} {
  set found {}
  foreach pin [get_pins -of_objects [output_net $tap] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[is_clock_gate $cell]} {
      lappend found $cell
    } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend found {*}[tap_gates $cell]
    }
  }
  return $found
}

proc gate_arrival {gate} {
  mean [lmap pin [gated_registers $gate] {clock_arrival $pin}]
}

set gate_step_cell BUFx2_ASAP7_75t_R
set gate_step 16.0
set gate_steps 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set moved {}
  dict for {key tap} $taps {
    if {[dict exists $partitions $key] || [lindex $key 2] ne "gates"} continue
    set gates [tap_gates $tap]
    if {[llength $gates] < 2} continue
    set times [lmap gate $gates {gate_arrival $gate}]
    set aim [lindex [lsort -real $times] [expr {int(0.75 * ([llength $times] - 1))}]]
    foreach gate $gates time $times {
      set count [expr {int(floor(($aim - $time) / $gate_step + 0.5))}]
      if {$count <= 0} continue
      set clock_pin [get_pins [get_full_name $gate]/CLK]
      lassign [pin_location $clock_pin] x y
      for {set index 0} {$index < $count} {incr index} {
        add_clock_buffer $clock_pin [list $x $y] $gate_step_cell gate
      }
      dict set moved [get_full_name $gate] [list $time $count]
      incr gate_steps $count
    }
  }
  if {![dict size $moved]} break
  detailed_placement
  estimate_parasitics -placement
  set gains {}
  dict for {name values} $moved {
    lassign $values time count
    lappend gains [expr {([gate_arrival [get_cells $name]] - $time) / $count}]
  }
  set gate_step [expr {max(4.0, [mean $gains])}]
  puts [format "clock: gate round %d, %d gates delayed, %.1f ps a step" $round [dict size $moved] $gate_step]
}
puts "clock: $gate_steps steps in front of clock gates"

set arrival [arrivals]
dict for {key time} $arrival {
  puts [format "clock: %s arrives at %.1f ps before delay" $key $time]
}

# aims: the early tier is held to one time, which must leave every group
# within the port offset of the mean over all the top's registers, and
# groups that come later keep their own; the late tier meets the
# partitions' registers
set counts [dict map {key pins} $registers_of {
  expr {[dict exists $partitions $key] ? 0 : [llength $pins]}
}]
proc aims_at {floor} {
  set late $floor
  dict for {key time} $::arrival {
    if {[tier $key] eq "late"} {
      set late [expr {max($late, $time)}]
    }
  }
  dict map {key time} $::arrival {
    expr {[tier $key] eq "late" ? $late : max($time, $floor)}
  }
}
proc port_gap {aims} {
  set total 0.0
  set weight 0
  dict for {key aim} $aims {
    set total [expr {$total + $aim * [dict get $::counts $key]}]
    incr weight [dict get $::counts $key]
  }
  set mean [expr {$total / $weight}]
  set gap 0.0
  dict for {key aim} $aims {
    if {[tier $key] eq "early" && [dict get $::counts $key]} {
      set gap [expr {max($gap, abs($aim - $mean))}]
    }
  }
  return $gap
}
set floor [tcl::mathfunc::min {*}[dict values $arrival]]
set latest [tcl::mathfunc::max {*}[dict values $arrival]]
while {$floor < $latest && [port_gap [aims_at $floor]] > $port_offset} {
  set floor [expr {$floor + 5.0}]
}
set aims [aims_at $floor]

# a group of registers that only captures from input ports, such as the
# first feature bus stage, is clocked by the capture lag off the others
# (flow/rau.tcl). Groups of clock gates keep their aim, since their
# registers spread within one tap
dict for {key pins} $registers_of {
  if {![dict exists $partitions $key] && [lindex $key 3] eq "capture" && [lindex $key 2] eq "registers"} {
    dict set aims $key [expr {[dict get $aims $key] + $capture_lag}]
  }
}

# the fill port's fence holds its buffers and no hold cell, so the prefix
# partition is clocked a little ahead, out of the setup time that its short
# wires leave
dict set aims $prefix [expr {[dict get $aims $prefix] - $prefix_lead}]
puts [format "clock: early tier from %.1f ps, late tier at %.1f ps, port registers within %.1f ps of the mean" \
  $floor [tcl::mathfunc::max {*}[dict values $aims]] [port_gap $aims]]

# delay in front of each tap until its group is within half a step of its
# aim; the first rounds stay short of it, since a step's delay is known
# only once some are in. A step is a trunk buffer and its wire to a place
# 40 um away and back, so that it changes from the slow corner to the fast
# one as the trunk does: buffers alone, some 15 ps each at the fast corner
# against 32 at the slow one, left the registers near the root 90 ps early
# there
set step 35.0
for {set round 1} {$round <= 4} {incr round} {
  set added {}
  dict for {key time} $arrival {
    set count [expr {int(floor(([dict get $aims $key] - $time) / $step + ($round > 2 ? 0.5 : 0.0)))}]
    set tap [dict get $taps $key]
    lassign [pin_location [get_pins -of_objects $tap -filter "direction == input"]] x y
    set far [expr {$x + $delay_reach < [microns [$core xMax]] - 5.0 ? $x + $delay_reach : $x - $delay_reach}]
    for {set index 0} {$index < $count} {incr index} {
      set location [list [expr {$index % 2 ? $far : $x}] $y]
      add_clock_buffer [get_pins -of_objects $tap -filter "direction == input"] $location $trunk_cell delay
    }
    if {$count > 0} {
      dict set added $key $count
    }
  }
  if {![dict size $added] && $round > 2} break
  if {![dict size $added]} continue
  detailed_placement
  set before $arrival
  set arrival [arrivals]
  set gains [lmap {key count} $added {expr {([dict get $arrival $key] - [dict get $before $key]) / $count}}]
  set step [expr {max(5.0, [mean $gains])}]
  puts [format "clock: round %d, %d delay steps, %.1f ps each" $round \
    [tcl::mathop::+ {*}[dict values $added]] $step]
}
set fast [arrivals fast]
dict for {key time} $arrival {
  puts [format "clock: %s arrives at %.1f ps, aim %.1f ps; %.1f ps at the fast corner" $key $time \
    [dict get $aims $key] [dict get $fast $key]]
}
set_dont_touch [get_cells clk_*]
