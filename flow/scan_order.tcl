# chains ordered on the built clock tree: each chain keeps its ports, its
# first and last flip-flop, its members and so its length and clock, and
# the members between are taken leaf by leaf of the tree. Neighbours on one
# leaf share their whole clock path, so their shift path needs no hold
# cell; from one leaf the chain goes on to the nearest leaf, where a leaf
# whose clock comes later than the bound below counts as the reach below
# further away. A first ordering that went to the latest leaf whenever no
# leaf nearby stepped down made the top's chains 3.7 times as long and left
# 5,000 routing violations in its channels.
# Expects propagated clocks and placement parasitics; reports each chain's
# steps whose clock estimate is below the bound before and after.
set block [ord::get_db_block]

# the clock part of a scan step's hold slack at the fast corner, in ps:
# the launch leaf's early arrival less the capture leaf's late arrival,
# plus the pessimism on their common path; a step of one leaf scores 0,
# and the flip-flop's clock to output less its hold time and the hold
# uncertainty leaves about 20 ps for the margin of the repair
set scan_order_bound -3.0
if {![info exists scan_order_reach]} {
  set scan_order_reach 30.0
}
if {![info exists scan_order_climb]} {
  set scan_order_climb nearest
}

proc so_window {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan order: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc so_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock path above a leaf net, leaf first: the output pins of the
# buffers, inverters and clock gates that drive it, up to the root
proc so_clock_path {net} {
  global so_path_of
  if {[info exists so_path_of($net)]} {
    return $so_path_of($net)
  }
  set path {}
  set driver [so_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
        set input [$iterm getNet]
        break
      }
    }
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    set path [list $name]
    if {$input ne "NULL"} {
      set path [concat $path [so_clock_path $input]]
    }
  }
  set so_path_of($net) $path
  return $path
}

proc so_pin_window {name} {
  global so_window_of
  if {![info exists so_window_of($name)]} {
    set so_window_of($name) [so_window [get_pins $name]]
  }
  return $so_window_of($name)
}

# clock estimate of a step from leaf a to leaf b
proc so_step {a b} {
  global so_leaf
  if {$a eq $b} {
    return 0.0
  }
  set early [lindex [dict get $so_leaf $a window] 0]
  set late [lindex [dict get $so_leaf $b window] 1]
  set common ""
  set path_b [dict get $so_leaf $b path]
  foreach pin [dict get $so_leaf $a path] {
    if {[lsearch -exact $path_b $pin] >= 0} {
      set common $pin
      break
    }
  }
  set credit 0.0
  if {$common ne ""} {
    lassign [so_pin_window $common] common_early common_late
    set credit [expr {$common_late - $common_early}]
  }
  expr {$early - $late + $credit}
}

proc so_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the flip-flops whose scan input a net reaches through buffers and
# inverters
proc so_scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [so_scan_loads [$out getNet]]]
        }
      }
    }
  }
  return $found
}

# the chains that start at this level's scan inputs
proc so_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set members {}
    set loads [so_scan_loads $net]
    while {[llength $loads] == 1} {
      set inst [lindex $loads 0]
      if {[lsearch -exact $members $inst] >= 0} {
        error "scan order: chain $index loops at [$inst getName]"
      }
      lappend members $inst
      set qn [[$inst findITerm QN] getNet]
      if {$qn eq "NULL"} break
      set loads [so_scan_loads $qn]
    }
    if {[llength $loads] > 1} {
      error "scan order: chain $index forks after [llength $members] flip-flops"
    }
    if {[llength $members] > 2} {
      dict set chains $index $members
    }
  }
  return $chains
}

# buffers and inverters left driving nothing go, with their nets
proc so_remove_unloaded {block nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} continue
      set driver [so_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

set so_leaf {}
set reach [expr {round($scan_order_reach * [$block getDbUnitsPerMicron])}]
set so_chains [so_chains $block]
set so_removed 0
dict for {index members} $so_chains {
  # leaves of this chain's flip-flops, with their clock windows and paths
  set leaf_of {}
  set place_of {}
  foreach inst $members {
    set net [[$inst findITerm CLK] getNet]
    dict set leaf_of $inst $net
    dict set place_of $inst [$inst getLocation]
    if {![dict exists $so_leaf $net]} {
      set pin [get_pins "[$inst getName]/CLK"]
      dict set so_leaf $net window [so_window $pin]
      dict set so_leaf $net path [so_clock_path $net]
    }
  }
  set low_before 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set a [dict get $leaf_of [lindex $members [expr {$i - 1}]]]
    set b [dict get $leaf_of [lindex $members $i]]
    if {[so_step $a $b] < $scan_order_bound} {
      incr low_before
    }
  }

  # the members between the ends, by leaf
  set first [lindex $members 0]
  set last [lindex $members end]
  set open {}
  foreach inst [lrange $members 1 end-1] {
    dict lappend open [dict get $leaf_of $inst] $inst
  }

  set order [list $first]
  set here [dict get $place_of $first]
  set leaf [dict get $leaf_of $first]
  while {[dict size $open] > 0} {
    # this leaf's own members first, then the nearest leaf, a leaf that
    # steps up counting the reach further
    if {![dict exists $open $leaf]} {
      set best ""
      foreach candidate [dict keys $open] {
        set extra [expr {[so_step $leaf $candidate] < $scan_order_bound ? $reach : 0}]
        foreach inst [dict get $open $candidate] {
          set distance [expr {[so_distance $here [dict get $place_of $inst]] + $extra}]
          if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
          }
        }
      }
      # where the leaf found steps up anyway, a level with short wires goes
      # to the latest leaf, from where the rest step down
      if {$scan_order_climb eq "latest" && [so_step $leaf $best] < $scan_order_bound} {
        foreach candidate [dict keys $open] {
          set late [lindex [dict get $so_leaf $candidate window] 1]
          if {$late > [lindex [dict get $so_leaf $best window] 1]} {
            set best $candidate
          }
        }
      }
      set leaf $best
    }
    # the leaf's members, each time the nearest one next
    set rest [dict get $open $leaf]
    dict unset open $leaf
    while {[llength $rest] > 0} {
      set pick 0
      set pick_distance ""
      for {set i 0} {$i < [llength $rest]} {incr i} {
        set distance [so_distance $here [dict get $place_of [lindex $rest $i]]]
        if {$pick_distance eq "" || $distance < $pick_distance} {
          set pick $i
          set pick_distance $distance
        }
      }
      set inst [lindex $rest $pick]
      set rest [lreplace $rest $pick $pick]
      lappend order $inst
      set here [dict get $place_of $inst]
    }
  }
  lappend order $last

  # connect each scan input to the output before it in the new order
  set old_nets {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old eq $previous} continue
    $si disconnect
    $si connect $previous
    if {$old ne "NULL"} {
      lappend old_nets $old
    }
  }
  incr so_removed [so_remove_unloaded $block [lsort -unique $old_nets]]

  set low_after 0
  set wire_before 0
  set wire_after 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set a [dict get $leaf_of [lindex $order [expr {$i - 1}]]]
    set b [dict get $leaf_of [lindex $order $i]]
    if {[so_step $a $b] < $scan_order_bound} {
      incr low_after
    }
    incr wire_before [so_distance [dict get $place_of [lindex $members [expr {$i - 1}]]] \
      [dict get $place_of [lindex $members $i]]]
    incr wire_after [so_distance [dict get $place_of [lindex $order [expr {$i - 1}]]] \
      [dict get $place_of [lindex $order $i]]]
  }
  set micron [$block getDbUnitsPerMicron]
  set leaves [llength [lsort -unique [dict values $leaf_of]]]
  puts [format "scan order: chain %s, %d flip-flops on %d leaves, steps below %.0f ps %d before and %d after, step length %.0f um before and %.0f um after" \
    $index [llength $order] $leaves $scan_order_bound $low_before $low_after \
    [expr {double($wire_before) / $micron}] [expr {double($wire_after) / $micron}]]
}
puts "scan order: $so_removed buffers and inverters left without loads removed"
