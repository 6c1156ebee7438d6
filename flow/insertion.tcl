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
close $file
puts [format "insertion: %s %s, %d registers, mean %.2f ps" $design $corner [llength $times] $mean]
