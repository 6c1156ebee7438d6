set grid partition
set route_top M6

# outline: the height is the top's north band, less 9.45 um in revision B,
# and the width gives the share beside the eight SRAMs (11,236 um2) from
# the routed cell area, on whole sites:
#   A at 50%: 1,495 / 0.50 + 11,236 = 14,226 um2, 149.68 um of 95.04 um
#   B at 53%: 1,530 / 0.53 + 11,236 = 14,122 um2, 165.00 um of 85.59 um
# the repairs' area moves by up to 4% between widths a few sites apart
# (1,494 to 1,552 um2 in A), so A's figure is that of the chosen width
if {$revision eq "b"} {
  set die_width 166.104
  set die_height 86.67
} else {
  set die_width 150.714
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
