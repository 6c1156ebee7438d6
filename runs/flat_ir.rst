Flat static drop of revision A
==============================

The drop of revision A was solved on one flat grid: the top's grid from M1
to M9 with the grid of every partition copy (four lanes and the prefix
partition) merged into it in place, and every cell of every level drawing
its own current. The supply enters only at the M9 bumps of the sign-off
configuration, 210 feed points on VDD and 156 on VSS, each a 2 um square on
its rail's M9 strap.

What was run
------------

``make flat-ir`` runs three steps:

1. A flat timing session of the functional mode at the typical corner
   (``scripts/flat_timing.tcl`` with a power table) gives each cell's power
   at the timer's default activity, with every level's netlist and
   extraction read.
2. ``scripts/flat_def.py`` writes one DEF: the top's cells and supply
   wiring, each partition's cells and supply wiring moved to its instance's
   place and orientation (lanes 2 and 3 are mirrored), its vias renamed per
   partition, fill and tap cells left out, and the feed points as pins.
3. ``scripts/flat_ir.tcl`` reads the DEF, sets the kit's sheet and via
   resistances (M1 1.268, M5 0.463, M9 0.356 ohm a square, V1 17.2 ohm a
   cut), gives every cell its power and solves both rails.
   ``scripts/flat_ir.py`` then reports the worst drop in the top's own cells
   and in each partition copy, against the specification's 2.5% of 0.7 V.

Both rails solve as one connected grid (``All shapes on net VDD are
connected``), so the partitions' grids are fed only through the top's M6 to
M7 vias, as in the chip.

The drop runs in the router's OpenROAD build. The open build's solver read
21.7% on a lane alone, from the same DEF, power table and resistances, where
the router's build read 1.95% (and sign-off, at the lane's own workload,
0.57%). On the flat grid the open build read 91% on VDD, which no grid of
this kind can have.

Power
-----

No activity file of the whole chip exists, so the logic power is the
timer's default activity, and the SRAMs take the specification's figures
(6 mW for each ``fakeram_256x128``, 4 mW for each ``fakeram7_64x256``,
96 mW in all). The default activity is far above the workload: a lane reads
112 mW of logic here, against 17.8 mW in its own sign-off run (39.2 mW less
21.4 mW of SRAMs), and the prefix partition 11.9 mW against 4.4 mW. A
second run therefore scales each partition's logic to its own workload
(lanes by 0.159, the prefix partition by 0.37) and keeps the top at the
default activity, since the top has no workload run yet. Both are
estimates.

=====================  ==================  ===================
power (mW)             default activity    partitions scaled
=====================  ==================  ===================
top logic              37.9                37.9
prefix logic           11.9                4.4
lane logic, each       112.2               17.8
SRAMs                  96.0                96.0
total                  595                 210
=====================  ==================  ===================

Results
-------

Worst drop in each level's cells, in % of 0.7 V:

==========  =============  =============  ==============  ==============
level       VDD, default   VSS, default   VDD, scaled     VSS, scaled
==========  =============  =============  ==============  ==============
top         1.96           2.77           1.74            2.43
u_prefix    1.27           2.02           0.97            1.19
u_lane0     4.01           4.22           0.65            0.78
u_lane1     3.91           4.33           0.70            1.09
u_lane2     3.68           4.10           0.65            1.08
u_lane3     4.00           4.03           0.65            0.76
verdict     FAIL           FAIL           PASS            PASS
==========  =============  =============  ==============  ==============

From the report of the scaled run::

    VDD  top        12.21 mV  1.74%  at clk_delay_18914131
    PASS  VDD  worst  12.21 mV, 1.74% of 0.7 V against 2.5%, at clk_delay_18914131
    VSS  top        17.04 mV  2.43%  at clk_delay_9614038
    PASS  VSS  worst  17.04 mV, 2.43% of 0.7 V against 2.5%, at clk_delay_9614038
    2 passed, 0 failed

At the default activity the lanes drop 4.0 to 4.3% and both rails fail.
With the partitions at their workload, the worst drop is in the top's own
clock delay steps in the south channel, 2.43% on VSS, 0.07 points inside the
specification. That margin rests on the top's default activity, so it is
not a sign-off figure: the top's workload power and the drop at it are
still needed. The partitions' own runs read 0.57% (lane) and 0.32% (prefix)
fed at their M6 straps; flat, fed from the bumps through the top's grid,
the lanes read 0.65 to 1.09% and the prefix partition 0.97 to 1.19%.

Not checked
-----------

Revision B was not solved. The layouts are those of 01:54 (top) and 02:32
(partitions), which the flow was rebuilding with new outlines; the top had
not been placed against these partitions. Via cuts are taken as the vias
define them, and a mirrored lane's vias are assumed symmetric. Current
density is not judged. The runs were seen to fail on a bad input: a missing
power table stops ``flat_ir.tcl`` (``couldn't open`` the table),
a top DEF that places no partition stops ``flat_def.py`` (``the top places
none of the partitions rau_lane``), and a folder without voltage files
gives ``0 passed, 2 failed``.

Run on the final layouts
------------------------

Both runs were made again on the layouts of commit 5073dad, with the denser
top grid (M8 2 um at 6 um pitch, an M7 band over each partition's centre
line) and the bump map of the integration notes, two more VDD bumps over the
prefix partition included::

  default activity   FAIL  VDD worst 27.03 mV, 3.86% at u_lane3
                     FAIL  VSS worst 26.30 mV, 3.76% at u_lane0
  partitions scaled  PASS  VDD worst 11.48 mV, 1.64% at clk_root15936
                     PASS  VSS worst 14.99 mV, 2.14% at clk_tap_3715973

==========  =============  =============  ==============  ==============
level       VDD, default   VSS, default   VDD, scaled     VSS, scaled
==========  =============  =============  ==============  ==============
top         1.69           2.40           1.64            2.14
u_prefix    1.01           1.37           0.62            0.74
u_lane0     3.57           3.76           0.61            0.69
u_lane1     3.44           3.75           0.59            0.92
u_lane2     3.74           3.54           0.64            0.93
u_lane3     3.86           3.58           0.63            0.63
==========  =============  =============  ==============  ==============

The scaled run (``FLAT_LOGIC_SCALE="u_lane0 0.159 u_lane1 0.159 u_lane2
0.159 u_lane3 0.159 u_prefix 0.37"``) stays an estimate for the reason
above, and ``make signoff`` runs the default one, which fails.
