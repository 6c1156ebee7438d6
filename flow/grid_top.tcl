add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps for the top's own rows; M7 straps 10.8 um apart
# over everything, since each partition takes its M6 pins for ideal
# supplies; M8 and M9 carry the supply from the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# M9 at 40% of the area, since it has about 0.4 ohm a square; the bumps
# of each rail stand 50 um apart on columns 25 um from each other (VDD at
# x = 25 + 50i, VSS at x = 50 + 50i), so every fifth M9 strap of a rail
# runs under a bump column; the offset is to the centre of the first strap
# of each pair, which is VSS
set bump_pitch 50.0
set strap_width 2.0
set strap_pitch 10.0
# M8 alone carries the current across a partition to the line where the
# drop analysis draws it, so it takes the densest pattern that the rule
# deck allows (2 um wide at 1 um spacing)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {fmod($bump_pitch - $core_margin, $strap_pitch)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias above M6 at the pitches that the kit's rule deck takes
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the partitions' supply pins are their M6 straps, which span the
# partition, and the drop analysis draws a partition's whole current at
# their middle; each partition gets its own M7, the straps at 10.8 um with
# a gap over the centre line, and in the gap a band of four straps
set band_width 0.544
set band_step 0.64
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {rau_lane rau_prefix}} continue
  set box [$inst getBBox]
  set half [expr {([$box xMax] - [$box xMin]) / 2000.0}]
  set grid band_[$inst getName]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] \
    -halo [list $row_halo $row_halo $row_halo $row_halo]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -starts_with GROUND \
    -offset [expr {fmod($half - 5.944, 10.8)}]
  add_pdn_stripe -grid $grid -layer M7 -width $band_width -spacing [expr {$band_step - $band_width}] \
    -pitch [expr {2 * $band_step}] -number_of_straps 2 -starts_with GROUND -offset [expr {$half - $band_step}]
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
}

pdngen
