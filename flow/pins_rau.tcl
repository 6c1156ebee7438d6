source flow/pins.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the south row steps past only those vertical straps that reach the south
# edge: in revision B two straps beside the wider prefix partition end in
# the north strip, and counted, they moved 54 south pins one pitch away
# from revision A's
rename supply_spans die_supply_spans
proc supply_spans {layer} {
  set block [ord::get_db_block]
  if {[[[$block getTech] findLayer $layer] getDirection] ne "VERTICAL"} {
    return [die_supply_spans $layer]
  }
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {[[$block getDieArea] yMin] + 5 * $micron}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box yMin] > $reach} continue
        lappend spans [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
      }
    }
  }
  return $spans
}

# the fill port runs straight down into the prefix partition: each pin
# stands over the partition's own
set prefix_inst [$block findInst $prefix]
foreach port [ports pf_valid pf_ready pf_kv pf_row* pf_data*] {
  set box [[$prefix_inst findITerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
}

# candidates, clock, reset and scan, and results at the south centre
set south [ports cand_valid cand_ready cand_user* cand_last cand_data* \
  clk rst_n scan_en scan_mode scan_in* scan_out* \
  res_valid res_ready res_id* res_last res_data*]
place_row $south south M5 [expr {$die_width / 2.0 - [llength $south] * 0.288 / 2.0}] 0.288

# west and east pins stay below the revision B outline: the AHB-Lite port
# beside lane 0, the feature bus beside the top's north-west and north-east
# regions, half of it on M4 and half on M6
set lane_top [expr {$lane_y + $lane_height}]
set fabric [ports hclk hresetn fb_rst_n ahb_sel ahb_trans* ahb_write ahb_size* ahb_burst* \
  ahb_prot* ahb_addr* ahb_ready ahb_readyout ahb_resp ahb_wdata* ahb_rdata*]
place_row $fabric west M4 [expr {$lane_top - 2.0 - [llength $fabric] * 0.288}] 0.288

foreach side {west east} bus {fbw fbe} {
  set wires [ports ${bus}_valid ${bus}_credit ${bus}_data*]
  set half [expr {[llength $wires] / 2}]
  set top_m4 [place_row [lrange $wires 0 [expr {$half - 1}]] $side M4 [expr {$lane_top + 2.0}] 0.288]
  set top_m6 [place_row [lrange $wires $half end] $side M6 [expr {$lane_top + 2.0}] 0.288]
  puts [format "pins: %s edge up to %.2f um on M4 and %.2f um on M6" $side $top_m4 $top_m6]
}
