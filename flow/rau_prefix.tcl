set grid partition
set route_top M6

# outline: the height is the top's north band, less the north strip of
# 9.18 um in revision B, and the width gives the share beside the eight
# SRAMs (11,236 um2) from the routed cell area, on whole sites:
#   A at 50.5%: 1,440 / 0.505 + 11,236 = 14,088 um2, 148.23 um of 95.04 um
#   B at 54%:   1,502 / 0.54 + 11,236 = 14,017 um2, 163.26 um of 85.86 um
# the repairs' area moves by up to 4% between widths a few sites apart
# (1,494 to 1,552 um2 in A), so A is sized with half a point to spare
if {$revision eq "b"} {
  set die_width 164.376
  set die_height 86.94
} else {
  set die_width 149.31
  set die_height 96.12
}
set core_margin 0.54
set row_halo 0.5
set place_density 0.6

# the SRAM clock pins take their buffer three levels above the nearest
# leaf: at two, revision B's SRAM clocks led the registers by 3.6 ps only,
# and the repair padded the SRAM inputs for their hold of 55 ps (hold cells
# of the partition, same flow otherwise: 587 to 492 in revision A, 864 to
# 764 in B; the lane, at three, rose from 376 to 692 and stays at two)
set sram_clock_levels 3
set area_per_period 1.2
