set ::clock_tree_built 1
source flow/load_top.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# cells of the patch
set port_buffer_cell BUFx3_ASAP7_75t_L
set leaf_cell BUFx4f_ASAP7_75t_R
set leaf_loads 11
set tie_cells {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R}

# the top's own chains are scan_in[0] to scan_in[3]; the rest enter the
# partitions
set top_chains 4

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name in the libraries"
  }
  return $master
}

# a net that loses a pin loses its wires before routing; one that only
# gains pins keeps them, and the router adds the new branches
set ::touched {}
set ::gained {}
proc touch {net {lost 1}} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    if {$lost} {
      dict set ::touched [$net getName] 1
    } else {
      dict set ::gained [$net getName] 1
    }
  }
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net 0
  return $old
}

set ::net_count 0
proc new_net {} {
  set net [odb::dbNet_create [ord::get_db_block] eco_net_[incr ::net_count]]
  $net setSigType SIGNAL
  return $net
}

# the patch: new cells and what their pins connect to
set ::cells {}
set ::registers {}
set ::endpoints {}
proc eco_cell {kind name master connections} {
  lappend ::cells [list $kind $name $master $connections]
}
proc eco_endpoint {kind args} {
  lappend ::endpoints [list $kind {*}$args]
}
source $::env(PATCH)
puts "eco: [llength $::cells] cells and [llength $::endpoints] endpoints in the patch"

# fill goes first, so that the new cells find free sites; the router's
# incremental mode then reroutes only what changes
remove_fillers
global_route -start_incremental

# new cells: gates under names of their own, registers and clock gates under
# the names of the new netlist, each flip-flop as its scan twin
set ::made {}
foreach cell $::cells {
  lassign $cell kind name master connections
  if {$kind eq "gate"} {
    set inst_name eco_[string trim $name _]
  } else {
    set inst_name [db_name $name]
    regsub {^DFFHQN(x[0-9])} $master {SDFH\1} master
    # the counter's gate drives three leaf buffers over their wires, as the
    # base's gates of about 30 registers do
    regsub {^ICGx[0-9]+_} $master {ICGx5_} master
  }
  set inst [odb::dbInst_create $block [master_of $master] $inst_name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $inst_name"
  }
  dict set ::made $name $inst
  if {$kind eq "register"} {
    lappend ::registers $name
  }
}

# a net is found by its driver: a new cell's pin, a kept cell's pin, an
# input port behind its port buffer, or a tie cell of its own
set ::driven {}
set ::tie_count 0
proc source_net {spec} {
  set block [ord::get_db_block]
  switch [lindex $spec 0] {
    new {
      lassign $spec kind name pin
      set key $name/$pin
      if {![dict exists $::driven $key]} {
        set net [new_net]
        attach [[dict get $::made $name] findITerm $pin] $net
        dict set ::driven $key $net
      }
      return [dict get $::driven $key]
    }
    kept {
      lassign $spec kind name pin
      set iterm [[inst_of $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        attach $iterm $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $spec 1]] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match input* [$buffer getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
    tie {
      set tie [odb::dbInst_create $block [master_of [dict get $::tie_cells [lindex $spec 1]]] \
        eco_tie_[incr ::tie_count]]
      dict set ::made eco_tie_$::tie_count $tie
      set net [new_net]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          attach $iterm $net
        }
      }
      return $net
    }
  }
  error "eco: source $spec not understood"
}

# clock and scan enable pins are joined below, from the tree and the chains
set ::clock_of {}
foreach cell $::cells {
  lassign $cell kind name master connections
  set inst [dict get $::made $name]
  foreach {pin spec} $connections {
    if {$pin eq "CLK"} {
      dict set ::clock_of $name $spec
      continue
    }
    if {$pin eq "SE" && $spec eq "port scan_en"} {
      continue
    }
    attach [$inst findITerm $pin] [source_net $spec]
  }
}

# endpoints whose logic changed take the new cones; a changed output keeps
# its port buffer, and one that was a constant gets a port buffer
set ::swept_from {}
set ::dead_drivers {}
set ::port_buffers {}
foreach endpoint $::endpoints {
  if {[lindex $endpoint 0] eq "pin"} {
    lassign $endpoint kind name pin spec
    set old [attach [[inst_of $name] findITerm $pin] [source_net $spec]]
    lappend ::swept_from $old
    continue
  }
  lassign $endpoint kind port spec
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco: port $port has no driver"
  }
  set buffer [$driver getInst]
  if {[string match output* [$buffer getName]]} {
    set old [attach [$buffer findITerm A] [source_net $spec]]
    lappend ::swept_from $old
  } else {
    $driver disconnect
    touch $net
    set new_buffer [odb::dbInst_create $block [master_of $::port_buffer_cell] \
      eco_output_[regsub -all {[][]} $port _]]
    dict set ::made eco_output_$port $new_buffer
    lappend ::port_buffers [list $new_buffer $bterm]
    attach [$new_buffer findITerm Y] $net
    attach [$new_buffer findITerm A] [source_net $spec]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ::swept_from [$iterm getNet]
      }
    }
    dict set ::dead_drivers [$buffer getName] 1
  }
}

proc is_flop {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# cells of the old cones that now drive nothing are removed, and so on back
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

set ::removed {}
set queue {}
foreach item $::swept_from {
  if {$item ne "NULL"} {
    lappend queue $item
  }
}
foreach name [dict keys $::dead_drivers] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [is_flop $driver] || [string match ICG* [$master getName]]} continue
  if {[dict exists $::made [$driver getName]]} continue
  if {![drives_nothing $driver]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
      touch $other
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
  }
  lappend ::removed [$driver getName]
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      dict unset ::touched [$other getName]
      $iterm disconnect
      odb::dbNet_destroy $other
    }
  }
  odb::dbInst_destroy $driver
  lappend queue {*}$inputs
}
puts "eco: [llength $::removed] cells of the old cones removed"

# places: each new cell at the mean of the pins it connects to, kept cells
# fixed, repeated so that chains of new cells settle between their ends;
# nets of over 40 pins (clocks, scan enable, resets) do not pull
proc pin_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} continue
      lappend places $owner
    }
    foreach bterm [$net getBTerms] {
      lappend places $bterm
    }
  }
  return $places
}

set new_insts [dict values $::made]
set ::place {}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $new_insts {
  foreach owner [pin_places $inst] {
    if {[string match *dbBTerm* $owner]} {
      set box [$owner getBBox]
    } elseif {[lsearch -exact $new_insts $owner] >= 0} {
      continue
    } else {
      set box [$owner getBBox]
    }
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
set centre [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
foreach inst $new_insts {
  dict set ::place $inst $centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach owner [pin_places $inst] {
      if {[dict exists $::place $owner]} {
        lassign [dict get $::place $owner] x y
      } else {
        set box [$owner getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} continue
    dict set ::place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

# port buffers stand at their pins
foreach pair $::port_buffers {
  lassign $pair buffer bterm
  set box [$bterm getBBox]
  dict set ::place $buffer [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the clock: each group of new registers on leaf buffers of its own, at most
# leaf_loads flip-flops to a buffer, fed from the tap of the nearest leaf
# buffer of its clock; a register far from the rest of its group joins a
# leaf net of the base; the counter's clock gate hangs on the tap nearest it
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the base's leaf buffers of a clock that no clock gate feeds
proc base_leaves {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set gated 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated} continue
    set output [[$inst findITerm Y] getNet]
    set on_hclk [string match *hclk* [$output getName]]
    if {$on_hclk != ($clock eq "hclk")} continue
    lappend leaves $inst
  }
  if {[llength $leaves] == 0} {
    error "eco: no leaf buffer of $clock"
  }
  return $leaves
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc nearest_tap {clock place} {
  set best ""
  set best_distance 1e12
  foreach inst [base_leaves $clock] {
    set gap [distance [centre_of $inst] $place]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $inst
    }
  }
  puts "eco: tap [[[$best findITerm A] getNet] getName] of [$best getName] for $clock,\
    [format %.1f [expr {$best_distance / 1000.0}]] um away"
  return [[$best findITerm A] getNet]
}

# a new register with no other new register of its clock within join_reach
# gets no leaf buffer of its own, which would end a long wire: it joins the
# leaf net of the base's register nearest it, and stands beside that
# register, so that it comes with the base's registers there
set join_reach 40000
proc outliers {sinks} {
  set alone {}
  foreach sink $sinks {
    set here [dict get $::place $sink]
    set near 0
    foreach other $sinks {
      if {$other ne $sink && [distance $here [dict get $::place $other]] <= $::join_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend alone $sink
    }
  }
  return $alone
}

proc join_base_leaf {sink clock} {
  set here [dict get $::place $sink]
  set best ""
  set best_distance 1e12
  foreach leaf [base_leaves $clock] {
    set output [[$leaf findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set other [$iterm getInst]
      if {![is_flop $other]} continue
      set there [centre_of $other]
      set gap [distance $here $there]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best [list $leaf $output $other $there]
      }
    }
  }
  lassign $best leaf output other there
  attach [$sink findITerm CLK] $output
  dict set ::place $sink $there
  puts "eco: [$sink getName] joins [$output getName] of [$leaf getName], beside [$other getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from its place"
}

# a clock gate stands in for the tap buffer: it takes the tap buffer's
# input, so that gate and leaf buffer together come as late as tap and leaf
proc upstream {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        puts "eco: clock gate fed from [$input getName], ahead of [$driver getName]"
        return $input
      }
    }
  }
  return $net
}

# each new branch leaves the tree through one small buffer beside the
# driver of the net that feeds it, so that the net's own registers see one
# input pin more and no new wire: a gate hung straight on a trunk net of
# revision B, with its wire, brought the candidate buffer's registers 6 ps
# later and their input hold below zero
set ::feed_cell BUFx4f_ASAP7_75t_R
# the feed of a group of registers drives the group's leaf buffers over its
# span, up to 80 um of wire, where a BUFx4f slews over 120 ps at SS
set ::root_feed_cell BUFx12f_ASAP7_75t_R
set ::feeds {}
proc isolate {net clock {cell ""}} {
  set block [ord::get_db_block]
  if {$cell eq ""} {
    set cell $::feed_cell
  }
  set name clkbuf_eco_feed_[incr ::leaf_count]_$clock
  set feed [odb::dbInst_create $block [master_of $cell] $name]
  dict set ::made $name $feed
  lappend ::clock_cells $name
  set output [odb::dbNet_create $block clknet_eco_feed_$::leaf_count\_$clock]
  $output setSigType CLOCK
  attach [$feed findITerm A] $net
  attach [$feed findITerm Y] $output
  feed_place $feed
  lappend ::feeds $feed
  return $output
}

proc feed_place {feed} {
  set net [[$feed findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      dict set ::place $feed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      return
    }
  }
  error "eco: [$net getName] has no driver"
}

proc mean_place {insts} {
  set xs [lmap inst $insts {lindex [dict get $::place $inst] 0}]
  set ys [lmap inst $insts {lindex [dict get $::place $inst] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set groups {}
dict for {name spec} $::clock_of {
  dict lappend groups $spec [dict get $::made $name]
}
set ::leaf_count 0
set ::clock_cells {}
dict for {spec insts} $groups {
  set gate_name ""
  if {[lindex $spec 0] eq "port"} {
    set clock [lindex $spec 1]
  } else {
    set gate_name [lindex $spec 1]
    set clock [lindex [dict get $::clock_of $gate_name] 1]
  }
  set sinks [lmap inst $insts {expr {[is_flop $inst] ? $inst : [continue]}}]
  set gates [lmap inst $insts {expr {[is_flop $inst] ? [continue] : $inst}}]
  foreach gate $gates {
    set feed [isolate [upstream [nearest_tap $clock [dict get $::place $gate]]] $clock]
    attach [$gate findITerm CLK] $feed
    lappend ::clock_cells [$gate getName]
  }
  if {$gate_name eq ""} {
    set alone [outliers $sinks]
    foreach sink $alone {
      join_base_leaf $sink $clock
    }
    set sinks [lmap sink $sinks {expr {[lsearch -exact $alone $sink] >= 0 ? [continue] : $sink}}]
  }
  if {[llength $sinks] == 0} continue
  if {$gate_name ne ""} {
    set gate [dict get $::made $gate_name]
    set root [new_net]
    attach [$gate findITerm GCLK] $root
  } else {
    set root [isolate [nearest_tap $clock [mean_place $sinks]] $clock $::root_feed_cell]
  }
  set sinks [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::place $a] 0] < [lindex [dict get $::place $b] 0] ? -1 : 1}
  }}} $sinks]
  set buffers [expr {([llength $sinks] + $::leaf_loads - 1) / $::leaf_loads}]
  set share [expr {([llength $sinks] + $buffers - 1) / $buffers}]
  for {set index 0} {$index < $buffers} {incr index} {
    set members [lrange $sinks [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    set name clkbuf_eco_[incr ::leaf_count]_$clock
    set leaf [odb::dbInst_create $block [master_of $::leaf_cell] $name]
    dict set ::made $name $leaf
    lappend ::clock_cells $name
    set net [odb::dbNet_create $block clknet_eco_$::leaf_count\_$clock]
    $net setSigType CLOCK
    attach [$leaf findITerm A] $root
    attach [$leaf findITerm Y] $net
    foreach sink $members {
      attach [$sink findITerm CLK] $net
    }
    dict set ::place $leaf [mean_place $members]
    puts "eco: $name drives [llength $members] registers of $clock"
  }
}

# scan: each new flip-flop and clock gate takes the scan enable of the
# nearest register of its clock; the flip-flops join the chains of their
# clock nearest them, each chain filled up to the longest that the plan
# allows for its clock
proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [place_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  error "eco: [$net getName] has no driver"
}

proc scan_next {net} {
  # the chain's next flip-flop behind a net, through buffers and inverters
  set front [list $net]
  for {set depth 0} {$depth < 40} {incr depth} {
    set ahead {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINVDC|HB)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend ahead [$out getNet]
            }
          }
        }
      }
    }
    set front $ahead
  }
  return ""
}

proc reaches_port {net port} {
  set front [list $net]
  for {set depth 0} {$depth < 40} {incr depth} {
    set ahead {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINVDC|HB)} [[[$iterm getInst] getMaster] getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend ahead [$out getNet]
            }
          }
        }
      }
    }
    set front $ahead
  }
  return 0
}

set ::chains {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set iterm [scan_next $net]
    if {$iterm eq ""} break
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "eco: chain $chain does not end"
    }
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    error "eco: chain $chain stops at [[lindex $flops end] getName] after [llength $flops] flip-flops"
  }
  set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
  set clock [expr {[string match *hclk* [$clock_net getName]] ? "hclk" : "clk"}]
  dict set ::chains $chain [list $clock $flops]
  puts "eco: chain $chain on $clock, [llength $flops] flip-flops"
}

proc clock_name {inst} {
  set spec [dict get $::clock_of [string map {\\[ [ \\] ]} [$inst getName]]]
  if {[lindex $spec 0] eq "port"} {
    return [lindex $spec 1]
  }
  return [lindex [dict get $::clock_of [lindex $spec 1]] 1]
}

foreach name [dict keys $::clock_of] {
  set inst [dict get $::made $name]
  set clock [clock_name $inst]
  set here [dict get $::place $inst]
  set best ""
  set best_distance 1e12
  dict for {chain entry} $::chains {
    lassign $entry chain_clock flops
    if {$chain_clock ne $clock} continue
    foreach flop $flops {
      set gap [distance [place_of $flop] $here]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $flop
      }
    }
  }
  attach [$inst findITerm SE] [[$best findITerm SE] getNet]
}

foreach clock {clk hclk} {
  set new_flops [lmap name $::registers {
    set inst [dict get $::made $name]
    expr {[clock_name $inst] eq $clock && [is_flop $inst] ? $inst : [continue]}
  }]
  if {[llength $new_flops] == 0} continue
  set total [llength $new_flops]
  set own {}
  dict for {chain entry} $::chains {
    lassign $entry chain_clock flops
    if {$chain_clock eq $clock} {
      incr total [llength $flops]
      lappend own $chain
    }
  }
  set longest [expr {($total + [llength $own] - 1) / [llength $own]}]
  set centre [mean_place $new_flops]
  set order [lsort -real -index 1 [lmap chain $own {
    set flops [lindex [dict get $::chains $chain] 1]
    list $chain [tcl::mathfunc::min {*}[lmap flop $flops {distance [place_of $flop] $centre}]]
  }]]
  set waiting [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::place $a] 0] < [lindex [dict get $::place $b] 0] ? -1 : 1}
  }}} $new_flops]
  foreach entry $order {
    set chain [lindex $entry 0]
    set flops [lindex [dict get $::chains $chain] 1]
    set room [expr {$longest - [llength $flops]}]
    set segment [lrange $waiting 0 [expr {$room - 1}]]
    set waiting [lrange $waiting $room end]
    if {[llength $segment] == 0} continue

    # the segment goes in front of the chain's flip-flop where it adds the
    # least scan wire, taken in order of x or against it, so that no scan
    # link of the patch runs from a far driver
    set next ""
    set best_cost 1e15
    foreach flop $flops {
      set here [place_of $flop]
      set ahead [driver_place [[$flop findITerm SI] getNet]]
      foreach candidate [list $segment [lreverse $segment]] {
        set cost [expr {[distance $ahead [dict get $::place [lindex $candidate 0]]] \
          + [distance [dict get $::place [lindex $candidate end]] $here] - [distance $ahead $here]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set next $flop
          set best_order $candidate
        }
      }
    }
    set segment $best_order
    set previous [[$next findITerm SI] getNet]
    foreach flop $segment {
      attach [$flop findITerm SI] $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [new_net]
        attach [$flop findITerm QN] $previous
      }
    }
    attach [$next findITerm SI] $previous
    puts "eco: chain $chain takes [llength $segment] flip-flops in front of [$next getName],\
      [llength $flops] -> [expr {[llength $flops] + [llength $segment]}] (at most $longest),\
      [format %.1f [expr {$best_cost / 1000.0}]] um of scan wire more"
  }
  if {[llength $waiting] > 0} {
    error "eco: [llength $waiting] flip-flops of $clock find no room in the chains"
  }
}

# placement: each new cell, largest first, takes the free sites nearest its
# place, in a row of its own orientation, outside the fences and clear of
# every kept cell; kept cells do not move. The router's legalizer, run on
# this routed layout with every kept cell locked, left new cells on kept
# ones, so the sites are searched here
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set spacing [lindex [lindex $::rows 0] 4]

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set ::taken {}
set new_set {}
foreach inst [dict values $::made] {
  dict set new_set $inst 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::taken $y [list [$box xMin] [$box xMax]]
  }
}

proc free_at {y x width} {
  # clear of kept and placed cells, and no gap of a single site beside it
  if {![dict exists $::taken $y]} {
    return 1
  }
  set end [expr {$x + $width}]
  foreach span [dict get $::taken $y] {
    lassign $span low high
    if {$end <= $low} {
      set gap [expr {$low - $end}]
    } elseif {$x >= $high} {
      set gap [expr {$x - $high}]
    } else {
      return 0
    }
    if {$gap > 0 && $gap < 2 * $::spacing} {
      return 0
    }
  }
  return 1
}

proc in_fence {x y width height} {
  foreach fence $::fences {
    lassign $fence low_x low_y high_x high_y
    if {$x < $high_x && $x + $width > $low_x && $y < $high_y && $y + $height > $low_y} {
      return 1
    }
  }
  return 0
}

# the wires of every net whose pins changed are taken out, and the router's
# incremental mode routes them again
proc clear_wires {} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  incr ::rerouted $cleared
  set ::touched {}
}
set ::rerouted 0

proc legalize {insts} {
  set order [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
  }}} $insts]
  set moved_far 0
  foreach inst $order {
    lassign [dict get $::place $inst] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {$x - $width / 2.0}]
    set y [expr {$y - $height / 2.0}]
    set best ""
    set best_cost 1e12
    foreach row $::rows {
      lassign $row row_x row_y row_end orient row_spacing
      set dy [expr {abs($row_y - $y)}]
      if {$dy > $best_cost || $dy > 40000} continue
      set start [expr {$row_x + int((min(max($x, $row_x), $row_end - $width) - $row_x) / $row_spacing) * $row_spacing}]
      for {set step 0} {$step < 4000} {incr step} {
        set found 0
        foreach candidate [list [expr {$start + $step * $row_spacing}] [expr {$start - $step * $row_spacing}]] {
          if {$candidate < $row_x || $candidate + $width > $row_end} continue
          set cost [expr {$dy + abs($candidate - $x)}]
          if {$cost >= $best_cost} continue
          if {[in_fence $candidate $row_y $width $height]} continue
          if {![free_at $row_y $candidate $width]} continue
          set best [list $candidate $row_y $orient]
          set best_cost $cost
          set found 1
        }
        if {$found || $step * $row_spacing > $best_cost} break
      }
    }
    if {$best eq ""} {
      error "eco: no free sites for [$inst getName]"
    }
    lassign $best bx by orient
    $inst setOrient $orient
    $inst setLocation $bx $by
    $inst setPlacementStatus PLACED
    dict lappend ::taken $by [list $bx [expr {$bx + $width}]]
    if {$best_cost > 10000} {
      incr moved_far
    }
  }
  puts "eco: [llength $order] cells placed, $moved_far of them over 10 um from their places"
}

legalize [dict values $::made]

# the counter's gate and leaf buffers add a stage to the tree, so the gate
# is moved up the tree, one buffer at a time, until its registers arrive
# within a few ps of the clk registers around them (slow corner, placement
# estimates)
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

proc mean_arrival {insts} {
  # by the clock nets of the registers, whose names need no escapes
  set nets {}
  foreach inst $insts {
    dict set nets [[[$inst findITerm CLK] getNet] getName] 1
  }
  set values {}
  foreach name [dict keys $nets] {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set value [late_arrival [get_full_name $pin]]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    error "eco: no clock arrival at [llength $insts] registers"
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

set gate ""
set gated {}
dict for {name spec} $::clock_of {
  if {[lindex $spec 0] eq "new"} {
    set gate [dict get $::made [lindex $spec 1]]
    lappend gated [dict get $::made $name]
  }
}
if {$gate ne ""} {
  set centre [mean_place $gated]
  set around {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_set $inst] || ![is_flop $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [string match *hclk* [$clock_net getName]]} continue
    if {[distance [place_of $inst] $centre] < 60000} {
      lappend around $inst
    }
  }
  estimate_parasitics -placement
  set target [mean_arrival $around]
  set feed ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [$iterm getInst]
    }
  }
  set best_net [[$feed findITerm A] getNet]
  set best_gap 1e9
  for {set step 0} {$step < 8} {incr step} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $gated] - $target}]
    puts [format "eco: counter clock %.1f ps from the %d clk registers around it, fed from %s" \
      $gap [llength $around] [[[$feed findITerm A] getNet] getName]]
    if {abs($gap) < abs($best_gap)} {
      set best_gap $gap
      set best_net [[$feed findITerm A] getNet]
    }
    if {$gap < 5.0} break
    set net [[$feed findITerm A] getNet]
    set higher [upstream $net]
    if {$higher eq $net} break
    attach [$feed findITerm A] $higher
    feed_place $feed
    legalize [list $feed]
  }
  attach [$feed findITerm A] $best_net
  feed_place $feed
  legalize [list $feed]
  puts [format "eco: counter gate fed from %s, %.1f ps from its neighbours" [$best_net getName] $best_gap]
}
clear_wires

# repair on the placement: the synthesized cones come at the sizes of
# synthesis and unbuffered, so new cells are sized and new nets buffered,
# with every cell of the base held and locked where it stands; the router's
# legalizer takes no part, and what the repair adds or resizes is placed
# again here. The repair reads the global routes: on placement estimates it
# took the base's routed paths at the west pins for the worst (-38 ps) and
# left the counter, whose cells lie far apart, 375 ps short after routing
source eco/tree_wires.tcl
set made_set {}
foreach inst [dict values $::made] {
  dict set made_set $inst 1
}
space_long_nets $block $made_set
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst]} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_set [$iterm getInst]]} {
      set free 1
      break
    }
  }
  if {!$free || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}
# synthesis left the counter's select and the read data's decode on single
# gates of 30 and more loads, which the patch's own repair must buffer
# before the routes: a fanout limit for this session alone, and the
# effort that the routed repair uses
set_max_fanout 12 [current_design]
set_opt_config -effort high -area_per_period 100
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# cells of the patch that the repair took out again
dict for {name inst} $::made {
  if {[catch {$inst getName}]} {
    dict unset ::made $name
  }
}
set again {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    dict set ::made repair_[$inst getName] $inst
    set box [$inst getBBox]
    dict set ::place $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    lappend again $inst
  } elseif {[dict exists $new_set $inst]} {
    lappend again $inst
  }
}
set ::taken {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $again $inst] >= 0} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach inst $again {
  set box [$inst getBBox]
  dict set ::place $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
legalize $again

foreach inst $again {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
clear_wires
puts "eco: wires of $::rerouted nets taken out, [dict size $::gained] nets keep theirs and gain pins"
check_placement -verbose -report_file_name $results/eco_placement.rpt

# the patched region, for the record
set xs {}
set ys {}
foreach inst [dict values $::made] {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  set moved [distance [place_of $inst] [dict get $::place $inst]]
}
puts [format "eco: new cells within x %.1f to %.1f um, y %.1f to %.1f um" \
  [expr {[tcl::mathfunc::min {*}$xs] / double($micron)}] [expr {[tcl::mathfunc::max {*}$xs] / double($micron)}] \
  [expr {[tcl::mathfunc::min {*}$ys] / double($micron)}] [expr {[tcl::mathfunc::max {*}$ys] / double($micron)}]]

set file [open $results/eco_cells.txt w]
foreach name [lsort [dict keys $::made]] {
  set inst [dict get $::made $name]
  puts $file "added [$inst getName] [[$inst getMaster] getName] [place_of $inst]"
}
foreach name [lsort $::removed] {
  puts $file "removed $name"
}
close $file

source eco/tree_wires.tcl
set made_set {}
foreach inst [dict values $::made] {
  dict set made_set $inst 1
}
space_long_nets $block $made_set
global_route -end_incremental
write_db $results/eco_place.odb
source eco/tree_wires.tcl
set tree_held [hold_tree_wires $block $::made]
detailed_route -output_drc $results/eco_drc.rpt
release_tree_wires $tree_held
write_db $results/eco_route.odb

extract_parasitics -for_timing -ext_model_file $rules
read_budgets
report_stage eco 0 [violations $results/eco_drc.rpt]
