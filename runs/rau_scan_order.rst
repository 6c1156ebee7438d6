Scan chains ordered on the clock tree
=====================================

The chains are stitched by location after the first global placement,
before any level has its clock tree. In release 1.0 (clean build at
``a7d121c``) neighbours on a chain therefore hung on clock leaves that
arrive apart, and hold repair padded their shift paths: 2,400 of a lane's
2,901 hold cells, 366 of the prefix partition's 927 and 3,427 of the top's
9,132 end at a scan input (``make hold-account``, runs/rau_hold_cells.rst).

Report lines
------------

A lane's shift path before the change, from the router's clock tree stage
on the clean build's database (fast corner)::

  143.3 ^ u_normalizer.scaled_count[1]$_DFFE_PP_/CLK     leaf clkbuf_leaf_61_clk
   38.0   u_normalizer.scaled_count[1]$_DFFE_PP_/QN
   15.9   hold5696/Y (BUFx2_ASAP7_75t_R)
  164.3 ^ u_normalizer.u_scale.out_valid$_DFF_P_/CLK     leaf clkbuf_leaf_4__09727_
  -11.6   clock reconvergence pessimism
    8.0   clock uncertainty, 7.0 library hold time

The two registers stand side by side in a row but hang on leaves of
different clock gates, 21 ps apart, and the 5% derate on the 110 ps of
clock path that they do not share costs another 10 ps. A step between two
registers of one leaf shares the whole clock path and keeps about 20 ps of
hold at the fast corner (clock to output 37 ps less the hold time and the
8 ps of uncertainty), which needs no buffer.

The change
----------

``flow/scan_order.tcl`` runs on every level once its tree is built, with
propagated clocks and placement parasitics, before any repair. Each chain
keeps its scan ports, its first and last flip-flop and its members, so its
length, its clock and the chains' balance stay as stitched, and a
synchronizer's first stage still does not end a chain. The members between
the ends are taken leaf by leaf: a leaf's own members first, nearest next,
then the nearest leaf whose clock estimate for the step (the launch leaf's
early arrival less the capture leaf's late arrival plus the pessimism on
their common path, at the fast corner) is at least -3 ps. A leaf that steps
up counts as farther away by a reach, 100 um. Where only such leaves are
left, a partition goes to the latest leaf, from where the rest step down;
the top goes to the nearest one. Each scan input is connected to the output
before it in the new order, and buffers or inverters left driving nothing
are removed.

The first version went to the latest leaf at the top too. Its chains grew
from 12.5 mm to 46.7 mm of steps (half-perimeter sums), and the top's
detailed route ended with 5,993 violations and -86.8 ps of setup, where
release 1.0 routed clean. With the nearest leaf the top's chains keep
13.8 mm to 15.5 mm.

Figures
-------

Steps whose clock estimate is under -3 ps, and the chains' step length,
on the placements of the clean build at ``a7d121c`` (cts stage log):

===========  =======================  =======================
chain        steps under -3 ps        step length, um
===========  =======================  =======================
lane 0       1,408 -> 75              3,472 -> 6,498
lane 1       986 -> 101               5,381 -> 9,980
lane 2       893 -> 97                4,442 -> 7,305
lane 3       837 -> 79                5,084 -> 7,124
prefix A 0   164 -> 20                3,816 -> 2,606
prefix A 3   347 -> 32                892 -> 2,177
top A 0      976 -> 131               2,413 -> 4,976
top A 1      828 -> 142               4,190 -> 5,648
top A 2      654 -> 117               5,084 -> 4,054
top A 3      38 -> 13                 865 -> 838
===========  =======================  =======================

Hold cells in chains that end at a scan input (``make cell-account``, the
final layouts of each clean build):

==========  ======================  ======================  ==========
level       release 1.0, a7d121c    clean build, 51edb5b    aim, 1/4
==========  ======================  ======================  ==========
lane        2,384                   27                      596
prefix A    366                     5                       91
prefix B    328                     15                      82
top A       3,387                   1,252                   847
top B       3,368                   1,082                   842
==========  ======================  ======================  ==========

The partitions meet the aim. The tops do not. At the top the chains run
through the tiers of the tree (taps of port registers, registers that face
a partition, the rest) whose arrivals the clock trim still moves by up to
30 ps on the routed layout, after the order is set, and the routed hold
repair pads every step to 17 ps (runs/rau_hold_cells.rst). Of the top's
1,252 cells in revision A, 660 sit on the feature bus's chains, whose two
stages hang on taps of their own.

What else moved
---------------

A step to a leaf farther away loads the launching register's output with
more wire. The lane's chains grew from 18.4 mm to 30.9 mm of steps, and
that wire switches with every functional toggle of the registers: the
lane's registers drew 9.53 mW in its whole run at ``51edb5b`` against
9.37 mW in release 1.0, and the lane 39.32 mW against 39.18 mW (+0.14 mW,
+0.4%), though it lost 2,525 hold cells. Stepping to the nearest leaf in
the partitions too (reach 30 um) keeps the lane's chains at 17.0 mm, with
164 hold cells on them and 649 in all, on the same placement; sign-off's
gate-level simulation and power groups alone (``--only gatesim,power``) on
that layout read 39.165 mW, under release 1.0's 39.178 mW. That layout
was not signed off whole and is not the flow of ``51edb5b``. Setup did not suffer: the lane's worst setup at sign-off rose from
+29.2 to +33.5 ps.

In the clean build at ``51edb5b`` shift timing passed in every whole run,
and the scan flush and the layout check's chain targets passed on the new
chains in both revisions.
