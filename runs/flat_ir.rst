Flat static drop
================

The drop of each revision is solved on one flat grid: the top's grid from
M1 to M9 with the grid of every partition copy (four lanes and the prefix
partition) merged into it in place, and every cell of every level drawing
its own current. The supply enters only at the M9 bumps of the revision's
sign-off configuration (``signoff/rau_bumps_a.toml``, 222 VDD and 156 VSS
feed points, and ``signoff/rau_bumps_b.toml``, 206 and 156), each a 2 um
square on its rail's M9 strap. The partitions' grids are therefore fed only
through the top's M6 to M7 vias, as in the chip, and the drop at a
partition's cell includes both levels' drops, which the specification
limits to 2.5% of 0.7 V on each rail.

What drives it
--------------

Every cell draws the power of its own level's workload, as each level's
sign-off run measured it on the final netlist with extracted parasitics and
the workload's activity. ``scripts/flat_power.py`` takes each cell's
``total_w`` from the per-instance table of that run
(``build/signoff/RUN/power/instances.tsv``):

==================  ====================  ====================
cells               revision A            revision B
==================  ====================  ====================
top's own           rau-a                 rau-b
u_lane0 to u_lane3  rau_lane              rau_lane
u_prefix            rau_prefix-a          rau_prefix-b
==================  ====================  ====================

Each SRAM draws its row plus the specification's assumption (6 mW for each
``fakeram_256x128``, 4 mW for each ``fakeram7_64x256``), which sign-off adds
in the same way through ``macro_mw`` of the partitions' limits. The totals
are those of the runs, so the flat analysis and sign-off drive the grid
with the same power:

=============  ==============  ==============
power (mW)     revision A      revision B
=============  ==============  ==============
top's own      8.365           7.284
each lane      39.178          39.178
u_prefix       77.554          77.703
total          242.631         241.699
=============  ==============  ==============

The totals equal ``power_mw`` of the top's whole runs at 3591e57 (242.63
and 241.70 mW). The script fails when a cell of any level's layout has no row in its
table, when a row names a cell that the layout lacks or gives another
master, when a fill or tap cell (left out of the flat grid) has a nonzero
row, or when a table is missing. ``scripts/flat_ir.tcl`` fails in the same
way on any cell of the flat layout without power. Every final DEF read here
is the one that its sign-off run read (same SHA-256 as in each run's
``report.json``).

Sheet resistances are the platform's, and M8 and M9, which the platform
leaves without a figure, take M7's 0.401 ohm a square as the levels' own
sign-off runs do. Before, they took 0.336 and 0.356 ohm from the extraction
rules, which read 0.03 and 0.07 points less on revision A (1.05% and 1.32%).

Results
-------

``make flat-ir`` in the clean checkout of ``make signoff`` at 3591e57, on
the final layouts and power tables of that build's whole runs. Worst drop in
each level's cells, in % of 0.7 V:

==========  ===========  ===========  ===========  ===========
level       A, VDD       A, VSS       B, VDD       B, VSS
==========  ===========  ===========  ===========  ===========
top         0.99         1.30         1.05         1.34
u_prefix    0.98         1.10         1.32         1.56
u_lane0     1.07         1.06         1.07         1.06
u_lane1     0.98         0.98         0.98         0.98
u_lane2     0.98         0.97         0.98         0.97
u_lane3     1.08         1.01         1.08         1.01
worst       1.08         1.30         1.32         1.56
verdict     PASS         PASS         PASS         PASS
==========  ===========  ===========  ===========  ===========

From the reports (location in um)::

    revision A
    PASS  VDD  worst   7.53 mV, 1.08% of 0.7 V against 2.5%, at u_lane3/clkbuf_leaf_47_clk (652.8, 59.1)
    PASS  VSS  worst   9.09 mV, 1.30% of 0.7 V against 2.5%, at clk_delay_18314757 (315.3, 10.3)
    revision B
    PASS  VDD  worst   9.25 mV, 1.32% of 0.7 V against 2.5%, at u_prefix/clkbuf_leaf_6__03289_ (409.2, 152.2)
    PASS  VSS  worst  10.94 mV, 1.56% of 0.7 V against 2.5%, at u_prefix/clkbuf_leaf_39_clk (331.3, 152.0)

The clean build at ``a7d121c``, which changed only the top's clock trim,
read the same worst figures in ``make signoff``: 1.08% and 1.30% (A), 1.32%
and 1.56% (B, VSS 10.95 mV), with the top's own cells at 8.401 mW (A) and
7.312 mW (B) and the tops' totals at 242.67 and 241.73 mW.

The top's own cells draw 8.365 mW (A) and 7.284 mW (B) in the runs at
3591e57. The
same scripts on the layouts of 5073dad and a53481b had read 1.08% and 1.39%
(A) and 1.32% and 1.56% (B).

In revision A the worst VSS pin is a delay step of the top's clock trunk at
the south centre, between the lanes, and the worst VDD pin a clock buffer at
the outer edge of lane 3. In revision B the worst pins of both rails lie in the prefix
partition's clock tree, about 22 um above its south edge. Its flat drop
rises from 0.98% and 1.10% to 1.32% and 1.56%, as its own run's drop rises
from 0.32% to 0.85% in the shorter and wider outline (166.1 x 86.7 um
against 150.7 x 96.1 um). Both revisions keep at least 0.94 points of the
2.5%.
The levels' own sign-off runs, each fed at its own pins or bumps, read
0.57% (lane), 0.32% and 0.85% (prefix partition, A and B), and, at the top,
1.24% and 1.31% in revision A and 1.45% and 1.35% in revision B (VDD and
VSS, whole runs at 3591e57), there at the prefix partition's pins, where the partitions draw their
power as whole blocks.

The check was seen to fail. ``tests/flat_power/run.sh`` (``make
flat-ir-test``) builds the power table of a small layout in
``tests/cases/flat_power`` and then spoils its tables: with two rows removed
the script stops with ``2 instances without a power row`` and names both
cells, and a fill cell that draws power, a row for no cell and a missing
table each stop it too. On the real layouts, the lane's table without its
hold buffers' rows gave::

    flat_power: FAIL  2901 instances without a power row, 0 rows that don't fit, 0 rows for no instance

Default activity
----------------

Before the levels had workload runs, the cells were driven at the timer's
default activity, which is far above the workload (a lane drew 112 mW of
logic against 17.8 mW in its own run). On the layouts of 5073dad that read
3.86% (VDD, at u_lane3) and 3.76% (VSS, at u_lane0) on revision A, and a
run with the partitions' logic scaled down by a factor to their workload
read 1.64% and 2.14%. Neither drives the analysis any more.

Not checked
-----------

Current density is not judged. Via cuts are taken as the vias define them,
and a mirrored lane's vias are assumed symmetric. Glitch power is not in
the runs' tables, as sign-off leaves it out.
