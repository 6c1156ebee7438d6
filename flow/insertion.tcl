# a partition's clock insertion as the top sees it: the mean arrival at its
# registers, midway between early and late, from its clk pin, one corner a
# session. The timing views give only the shortest and the longest path,
# and the longest, by which the top was first balanced, read 40 ps (lane)
# and 30 ps (prefix) over the mean that flat timing measured
set design $::env(DESIGN)
set results $::env(RESULTS)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
source $platform/liberty_suppressions.tcl

read_db $results/final.odb
read_spef $results/views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
# the top's taps drive the clk pin at about this slew
set_input_transition $::env(PIN_SLEW) [get_ports clk]

set times {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend times [expr {($early + $late) / 2}]
  }
}
if {[llength $times] < 100} {
  error "insertion: only [llength $times] register clock pins timed in $design"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set file [open $::env(OUT) a]
puts $file [format "dict set ::partition_insertion %s %s %.2f" $design $corner $mean]

# each port's registers inside the partition, earliest and latest arrival:
# flat timing pairs the top's registers with these, and the lane's own
# registers spread over 15 ps at the slow corner, so a partition aimed by
# its mean alone left its worst pair 34 ps off (revision A, lane 0)
proc register_arrival {clock_pin} {
  with_output_to_variable text {report_arrival -digits 3 $clock_pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
# the clock and the scan ports form no pair in the functional mode
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "clk" || [string match scan_* $name]} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  set arrivals {}
  foreach end $ends {
    if {[catch {get_cells -of_objects $end} cell] || ![llength $cell]} continue
    if {[get_property $cell is_macro]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin]} continue
    set time [register_arrival $clock_pin]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} continue
  puts $file [list dict set ::partition_port_arrival $design $corner $name \
    [list [format %.2f [tcl::mathfunc::min {*}$arrivals]] [format %.2f [tcl::mathfunc::max {*}$arrivals]]]]
  incr ports
}

# the top's taps drive the partitions' clk pins at other slews than the
# one assumed here (lanes 20.5 ps, prefix partition 34.2 ps at the slow
# corner, clean build at 1f4fe43), and a slower edge delays the tree
# inside: the insertion's change for each ps of slew, from a second
# measurement 10 ps faster, lets the top correct the port arrivals
set_input_transition [expr {$::env(PIN_SLEW) - 10.0}] [get_ports clk]
set faster {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set time [register_arrival $pin]
  if {$time ne ""} {
    lappend faster $time
  }
}
set slope [expr {($mean - [tcl::mathop::+ {*}$faster] / [llength $faster]) / 10.0}]
puts $file [format "dict set ::partition_pin_slew %s %s %.2f" $design $corner $::env(PIN_SLEW)]
puts $file [format "dict set ::partition_slew_slope %s %s %.4f" $design $corner $slope]
close $file
puts [format "insertion: %s %s, %.3f ps of insertion for each ps of slew at the clk pin" $design $corner $slope]
if {$ports < 10} {
  error "insertion: only $ports ports of $design reach a register"
}
puts [format "insertion: %s %s, %d registers, mean %.2f ps; %d ports reach registers" $design $corner \
  [llength $times] $mean $ports]
