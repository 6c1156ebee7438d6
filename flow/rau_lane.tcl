set grid partition
set route_top M6

# outline: the routed lane holds 6,480 um2 of cells; at 54.5% beside the
# three SRAMs (4,668 um2) that is a core of 6,480 / 0.545 + 4,668 =
# 16,557 um2, or 103.03 um at the core width of 160.704 um, rounded up to
# 382 rows (103.14 um); the width follows from the top's 3:1 outline, and
# 1.08 + n * 0.432 keeps the pins of a mirrored lane on the top's tracks
set die_width 161.784
set die_height 104.22
set core_margin 0.54

# SRAM row: a gap of two pin fields, then one of one
set shared_gap 32.0
set row_halo 1.0
set place_density 0.62
set area_per_period 1.2
