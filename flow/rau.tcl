set grid top
set route_top M7

# outline, about 3:1: the south channel, the lanes' row of 104.22 um, 12 um
# of channel, the prefix partition's 96.12 um and the fill strip, in whole
# rows; revision B gives the north 9.18 um (4.04%) to the neighbour
set die_width 699.03
set die_height 227.34
if {$revision eq "b"} {
  set die_height 218.16
}
set core_margin 1.08

# channel south of the lanes; those between them and the prefix partition
# follow from the outline
set south_channel 10.8
set row_halo 1.0

# rows between the north edge and the prefix partition for the fill port's
# buffers: four beyond the halo
set fill_strip 2.16
set place_density 0.5

# cell area counts for little in the top's wide regions, so repairs may
# spend it freely on the long wires of the feature bus
set area_per_period 20

# clock offsets of the top's tree, kept by the trim on the routed layout
# too: a group that only captures from input ports comes this much after
# the mean arrival, and the prefix partition this much before the top's
# registers that face it. The lag is 0: the inputs' minimum delay counts
# from the mean arrival, so each ps of lag asked for a ps more of hold
# buffers at the fast corner, which cost about twice that in setup at the
# slow corner (12 ps in release 1.0)
set capture_lag 0.0
set prefix_lead 20.0

# the plan's clock arrival at each level's registers (their mean, midway
# between early and late), which flat timing holds every level to within
# 10%: the trim keeps each partition under that bound less a margin
set stated_arrival {a {slow 500.0 fast 320.0} b {slow 480.0 fast 300.0}}
set arrival_margin 2.0

# scan chains step to a leaf whose clock comes later only where no other
# leaf lies within 100 um more, and then to the nearest such leaf
# (flow/scan_order.tcl): going to the latest leaf instead made the chains
# 3.7 times as long and left 5,000 routing violations in the channels
set scan_order_reach 100.0
set scan_order_climb nearest
