Matsue-RAU integration notes
============================

The unit is delivered as one hardened top level, ``rau``, which contains the
prefix partition ``u_prefix`` and four copies of the lane partition,
``u_lane0`` to ``u_lane3``. The chip sees only the top level's ports, pins and
views. Two outlines are delivered: revision A, and revision B, which gives a
full-width strip of 4% of the height on the north side to the neighbouring
block. Both hold the same netlist, and the lanes are the same layout in both.

Every table of measured figures in these notes is written by
``scripts/integration_figures.py`` (``make integration-figures``) from the
whole sign-off runs of every level, the flat timing sessions and the flat
drop analysis, which the first table names. The script stops rather than
write a table from a missing run or from a layout or source file that
differs from the one that the run read. Figures that rest on a partition's
timing view or on the SRAMs' typical-only views are marked as estimates.

.. include:: integration_figures.rst
   :start-after: .. part: runs
   :end-before: .. end: runs

``sources checked`` counts the files of the repository that a run read and
that were found equal to the named commit.

Outlines
--------

Release 1.1 sized every outline again from the routed cell area, and each
is smaller than in release 1.0. Pins keep their edge and their order on
every edge, but their coordinates changed with the outlines: a neighbour
that placed itself against release 1.0's pins must take the new ones from
the hand-off LEF or from the pin table below.

==========  ==========  ========================  ==========  ========================  ==========
level       revision    release 1.0, um           um2         release 1.1, um           um2
==========  ==========  ========================  ==========  ========================  ==========
rau         A           699.03 x 229.77           160,616     699.03 x 227.34           158,918
rau         B           699.03 x 220.32           154,010     699.03 x 218.16           152,500
rau_prefix  A           150.714 x 96.12           14,487      149.31 x 96.12            14,352
rau_prefix  B           166.104 x 86.67           14,396      164.376 x 86.94           14,291
rau_lane    A and B     161.784 x 106.65          17,254      161.784 x 104.22          16,861
==========  ==========  ========================  ==========  ========================  ==========

Revision B's north strip is 9.18 um high (4.04% of revision A's height;
9.45 um in release 1.0).

Hand-off views
--------------

``make handoff`` writes the views of each revision under
``build/handoff/REVISION/LEVEL``, for the levels ``rau``, ``rau_prefix`` and
``rau_lane``:

=========================  ===========================================================
file                       content
=========================  ===========================================================
``LEVEL.gds``              layout, the top's with its partitions' layouts
``LEVEL.v``                routed netlist
``LEVEL_physical.v``       routed netlist with every physical cell and the supply pins
``LEVEL.spef``             parasitics of the routed layout
``LEVEL.lef``              abstract
``LEVEL_CORNER.lib``       timing model for the slow, typical and fast corners
``LEVEL_MODE_CORNER.sdc``  constraints of the ``func`` and ``shift`` modes at the
                           slow, typical and fast corners
``MANIFEST.tsv``           one for each revision: size, SHA-256 and commit of every
                           file, and whether the tree was clean
=========================  ===========================================================

The lane files are the same in both revisions.

Constraints
-----------

Each level has six constraints files, one for each mode and corner. A file
goes with the routed netlist ``LEVEL.v`` and the parasitics ``LEVEL.spef``
of its level and revision, and with the Liberty files of its corner: the
kit's cells at that corner (SS, TT or FF), in a partition the SRAMs'
typical view, and at the top the partitions' ``rau_lane_CORNER.lib`` and
``rau_prefix_CORNER.lib`` of the same revision, with their abstracts. A
file holds SDC commands alone. It sources nothing, names no file and sets
no variable. Times are in ps and capacitances in fF, and the first command,
``set_units``, makes a timer whose libraries use other units warn.

The port budgets are the fixed numbers of the table in Port budgets. Each
counts from the clock arrival at one register of its clock, the register
whose arrival (midway between early and late) lies nearest the mean arrival
of the level's registers on the released layout at that corner, and the
file names that register with ``-reference_pin``. The project's own
constraints pick the register again whenever they are read, so on another
extraction or layout they would count from another one. The hand-off file
keeps the register of the released layout. It differs from one corner to
the next, and so does the late arrival that an input's maximum delay starts
from, so each corner has a file of its own. At the top of revision A, the
register nearest the mean at all three corners at once lies up to 0.46 ps
from each corner's own (release 1.0, commit a7d121c), which one file could
not hold to 0.1 ps.

``make handoff`` writes the files. For each level, revision, mode and
corner, the router reads the final layout, its parasitics, the libraries of
that corner and ``constraints/LEVEL_MODE.sdc`` with the clocks propagated,
and writes the constraints out as its timer holds them. Every file is then
checked twice:

* Its text holds SDC commands alone, without a variable, procedure or
  absolute path, one reference register for each clock, and at every port
  the minimum and maximum delay of ``scripts/handoff_sdc_budgets.tsv``.
* A fresh session of the router reads it with the hand-off netlist,
  parasitics, abstracts and timing views alone, with ``source`` refused.
  The worst setup and hold slack, and every port's arrival and slack at
  both sides, must lie within 0.1 ps of those of the session that wrote the
  file.

On the final layouts of release 1.0 (the clean build of commit a7d121c),
the 36 files of both revisions agreed with the project's constraints to the
last written digit (0.0001 ps).

With the hand-off parasitics, which are the router's own extraction, the
files give the router's figures. Sign-off extracts each layout again and
times it in OpenROAD, so its figures differ. Its clock arrives later (at
the slow corner, 545.7 ps at the top of revision A against 533.7 ps in the
flat sessions, which read the router's extraction; see Clocks), its
constraints pick other registers, and it takes an output's required time
from the reference register's late arrival for setup and early arrival for
hold, where the router takes the early arrival for setup and the late one
for hold and credits the clock path that the two registers share. The run
record "Flow timing against sign-off" gives these differences by level and
interface. A timer reads the reference register of a hand-off file as it
reads that of the project's constraints.

The layouts pad output ports for hold as sign-off times them, from the
reference register's early arrival, and where the routes are repaired the
raise of the minimum delay stops at the repair's hold margin, so that a
timer that takes the reference register's late arrival for an output's
hold, as the router does, also reads no output below zero with the
hand-off files. On the release build at 4e5a780 the router's worst hold
with them was +17.08 ps at the top of revision A (fast corner) and
+1.92 ps in revision B (slow corner; run record "Flow timing against
sign-off"); at 51edb5b, with the whole difference raised, it read
-0.44 ps in revision B.

Pins
----

Every signal pin stands on the edge that faces its neighbour. Pins in a row
are 0.288 um apart, and a pin that would meet a supply strap of its own
layer steps past it.

.. include:: integration_figures.rst
   :start-after: .. part: pins
   :end-before: .. end: pins

Prefix fill (north)
  Each ``pf_*`` pin stands on M5 directly above the prefix partition's own
  pin of the same name, at the x of that pin's centre, so each fill net
  runs straight down into the partition through the port buffer below it.
  The pins lie in bit order from west to east.

Candidates, clock and results (south)
  One row on M5, centred on the die, in the order ``cand_*``, ``clk``,
  ``rst_n``, ``scan_*``, ``res_*``. The row steps past only those vertical
  straps that reach the south edge.

AHB-Lite and feature bus (west and east)
  The AHB-Lite pins, ``hclk``, ``hresetn`` and ``fb_rst_n`` stand on M4 on
  the west edge and end 2 um below the top of the lanes. The feature bus
  pins start 2 um above the top of the lanes on both edges, the first half
  of each edge's pins on M4 and the second half on M6.

Supplies
  ``VDD`` and ``VSS`` are M9 straps over the whole height of the core,
  joined from the bumps above.

Revision B keeps the pins of revision A by rule:

* West, south and east pins have the same coordinates and layers as in
  revision A. The west and east rows are placed from the top edge of the
  lanes, which is the same in both revisions, and end below 96% of
  revision A's height, so they do not depend on the outline's height. The south row skips only straps
  that reach the south edge, so the two straps that revision B adds beside
  its wider prefix partition, which end in the north strip, do not move it.
* North pins keep their order and move down with the edge. Since each
  stands over the prefix partition's pin, its x follows that pin in
  revision B's lower and wider prefix partition.
* Supply straps keep their x and layer and end at the lower north edge.

``make measure REVISION=b`` holds revision B's layout to this rule and fails
on any pin that moves, leaves its edge or changes order.

Port budgets
------------

Every budget is an external delay on the port's own clock, counted from the
mean clock arrival at the top's registers. The chip is therefore expected
to clock the neighbour's register at that mean arrival (see Clocks below),
and the unit answers for everything between that instant and its own
register. Every minimum delay is 0.

=====================  =============================================  ======  =====  ==================  ==========
interface              ports                                          clock   edge   ``func``, in / out  ``shift``
=====================  =============================================  ======  =====  ==================  ==========
prefix fill            ``pf_valid``, ``pf_data``, ``pf_row``,         clk     north  400 ps / 400 ps     3 ns
                       ``pf_kv`` in, ``pf_ready`` out
candidate input        ``cand_valid``, ``cand_data``, ``cand_user``,  clk     south  360 ps / 360 ps     3 ns
                       ``cand_last`` in, ``cand_ready`` out
results                ``res_ready`` in, ``res_valid``,               clk     south  450 ps / 450 ps     3 ns
                       ``res_data``, ``res_id``, ``res_last`` out
feature bus, west      ``fbw_valid``, ``fbw_data`` in,                clk     west   490 ps / 490 ps     3 ns
                       ``fbw_credit`` out
feature bus, east      ``fbe_credit`` in, ``fbe_valid``,              clk     east   490 ps / 490 ps     3 ns
                       ``fbe_data`` out
AHB-Lite               ``ahb_*``                                      hclk    west   900 ps / 900 ps     3 ns
scan, chain 3          ``scan_in[3]``, ``scan_out[3]``                hclk    south  268 ps / 268 ps     3 ns
scan, other chains     ``scan_in``, ``scan_out``                      clk     south  268 ps / 268 ps     3 ns
=====================  =============================================  ======  =====  ==================  ==========

The scan ports are idle in ``func``. Their 268 ps is 30% of the core period,
as in ``shift``. Paths between ``clk`` and ``hclk``, and from ``rst_n``,
``hresetn`` and ``fb_rst_n``, are bounded to one core period (892.8 ps) with
the clock latency left out and have no hold check, since each ends in a
synchronizer or in a word that is read only after a synchronized request.

The unit was signed off with a ``BUFx4_ASAP7_75t_R`` driving every input and
a load of 5 fF on every port. The timing models are written from the same
constraints without the driving cell, one corner in each session, so no
driver is built into any arc. Each arc is a table over the input transition
and the output load, and the chip's timer applies its own driver and wire.
The models time each port against the ``clk`` or ``hclk`` pin of the unit,
so the clock insertion delay of the port registers is inside every arc.

Clocks
------

``clk`` (892.8 ps in ``func``) enters at the south centre and ``hclk``
(2 ns) on the west edge. They are asynchronous to each other, and both run
at 10 ns in ``shift``. The top's tree feeds each partition's ``clk`` pin
through a tap of its own and is balanced to the partitions' own insertion
delay, so the registers of every level see about the same mean arrival.
On the routed layout, small buffers in front of each partition's tap bring
its registers to the middle of the top's port registers that it exchanges
data with, and the top's registers that face only a partition follow it.
The prefix partition is clocked about 20 ps early by design, out of the
setup time that its short fill wires leave. Register pairs across the
partition pins lie within 30 ps of that design in flat timing (run record
"Flat timing and clock skew across the levels").

.. include:: integration_figures.rst
   :start-after: .. part: insertion
   :end-before: .. end: insertion

The ``rau`` rows of the first table are the mean arrival that the port
budgets count from at each corner, and so the insertion delay that a chip
must give the clock of the unit's neighbours to use the budgets as they
stand. The second table shows where the partitions' registers lie against
the top's in flat timing.

The top is signed off with the partitions' timing views. Those views were
compared with flat timing of all levels in the router, on the layouts of
the whole runs rau-a (5073dad) and rau-b (a53481b), in the run record
"Partition timing views against flat timing". At every partition pin but
the fill port's, view and flat slack agreed within 5 ps at both corners and
in both revisions. At the fill port they differed by up to 10 ps, because
in a flat session the budgets of the top's fill ports count from the mean
arrival of all levels' registers, not of the top's alone. The lane views
read the partition's clock about 3 ps later than flat timing at the slow
corner and about 1 ps at the fast corner, so 3 ps and 2 ps should be
allowed at the lanes' pins. Every figure in the tables below that rests on
a view is marked as an estimate.

Release 1.2
-----------

Release 1.2 adds the read-only register ``TILE_CYCLES`` at ``0x00C`` and
sets ``ID`` bits 15:8 to ``0x02`` (interface manual, section Registers);
software that finds ``0x01`` there has release 1.1's map, in which ``0x00C``
answers ERROR. The change was made as an ECO on release 1.1's routed tops
(implementation plan, section Late changes by ECO), so an integrator sees:

- the same ports, pins, pin order, outline and partitions, with the same
  lane and prefix layouts as release 1.1;
- a new netlist, SPEF, GDS and timing views of the top in both revisions,
  about 600 cells more, with all 32 bits of ``ahb_rdata`` now driven by
  logic and a port buffer;
- the top's four scan chains longer: the ``clk`` chains of the top hold 1,400, 1,400
  and 1,399 registers and the ``hclk`` chain 233, still below the lanes'
  2,239, so a full load takes as many shift cycles as before.

Scan chains and modes
---------------------

The modes are ``func`` and ``shift``. ``scan_mode`` is static and high for
any scan test. In ``scan_mode`` each reset synchronizer passes its input
port straight to its output register, so the tester must hold ``rst_n``,
``hresetn`` and ``fb_rst_n`` still while it shifts. ``scan_en`` selects
shift, and every clock gate takes it on its test enable. In ``func`` both
are held at 0.

Each clock has chains of its own, so no chain needs a lockup latch, and the
only flip-flops without scan are those of the four reset synchronizers.

==============  ============  ======  ========================
``scan_in``     level         clock   registers, longest chain
==============  ============  ======  ========================
0 to 2          ``rau``       clk     1,400
3               ``rau``       hclk    233
4 to 7          ``u_prefix``  clk     525
8 to 11         ``u_lane0``   clk     2,239
12 to 15        ``u_lane1``   clk     2,239
16 to 19        ``u_lane2``   clk     2,239
20 to 23        ``u_lane3``   clk     2,239
==============  ============  ======  ========================

``scan_out[i]`` ends the chain that ``scan_in[i]`` starts. A full load takes
2,239 shift cycles.

Resets
------

The three resets are independent and can be asserted in any order. Each must
last at least its minimum length from the implementation plan, section Clocks,
resets and modes. The usual order at power-up is:

1. ``rst_n``, ``hresetn`` and ``fb_rst_n`` low while the clocks start.
2. ``fb_rst_n`` high together with the other stages of the feature bus.
3. ``hresetn`` and ``rst_n`` high in either order.
4. Prefix fill, offset table, then ``START``.

``hresetn`` must not be asserted while software expects a ``START`` to take
effect. The offset words keep their values through every reset.

Feature bus
-----------

The 512-bit feature bus passes through the unit from the west edge to the east
edge. Data and valid go through two registers, and credits go back through two
registers. The credit loop between the unit's west and east neighbours therefore
grows by four ``clk`` cycles, and the sender's credit pool must cover the
round trip including those cycles.

The stages run on ``fb_rst_n`` alone. A core or fabric reset of the unit never
drops a flit or a credit. After ``fb_rst_n`` rises, every block on the bus
sends no flit and no credit for 4 ``clk`` cycles, since each block releases
its own stages through its own synchronizer and the releases can differ by up
to that time. Initial credits are sent as pulses after that quiet time.

Power
-----

The unit's supply straps end on M9. Power and ground are fed from bumps on M9
at a pitch of 50 um per rail, counted from the unit's south-west corner:

=========  =====================  ========================
rail       x (um)                 y (um)
=========  =====================  ========================
``VDD``    25 + 50i               16.5 + 50j
``VSS``    50 + 50i               41.5 + 50j
``VDD``    350                    166.5 and 216.5
=========  =====================  ========================

The two extra ``VDD`` bumps stand over the prefix partition's centre line,
each 25 um from the ``VSS`` bumps of that column, since the prefix partition
draws the largest current of any partition (table below) from a small
outline. A bump pad joins only the M9 straps of its own rail. Revision B keeps every bump
that lies on its shorter outline.

The static drop limit is the specification's 2.5% per rail in total, shared
as 1.5% in the top level and 1.0% in each partition, since the drops of the
levels add. One flat analysis of each revision checks the sum.

.. include:: integration_figures.rst
   :start-after: .. part: power
   :end-before: .. end: power

The SRAMs draw the specification's assumption (6 mW for each 256x128 and
4 mW for each 64x256) on top of their own rows, so every power, current and
drop figure here is an estimate.

Revision B: what the strip cost
-------------------------------

Revision B takes 4% of the height off the north edge. The strip comes out
of the prefix partition, which becomes lower and wider and may reach 56%
utilization, and out of the top's north-west and north-east regions. The
top's channels stay within 12 um. The lanes are moved and not changed, and
the netlists of both revisions are proved equal. Every level of both
revisions ran the same scripts, so each difference below is the outline's
effect together with that of a new placement, routing and clock tree of the
top and of the prefix partition.

.. include:: integration_figures.rst
   :start-after: .. part: strip-layout
   :end-before: .. end: strip-layout

The slack of each interface is taken from each level's whole sign-off run,
functional mode, as the worst path that starts or ends at one of the
interface's pins, over the slow, typical and fast corners. The top's rows
time the partitions by their views, the partitions' rows their own side of
the same interface against its budget. The lane rows come from one run,
which serves both revisions.

.. include:: integration_figures.rst
   :start-after: .. part: strip-interfaces
   :end-before: .. end: strip-interfaces

.. include:: integration_figures.rst
   :start-after: .. part: strip-levels
   :end-before: .. end: strip-levels

Placement spread
  A difference between the revisions is a cost of the strip only where it
  exceeds what placement alone moves the same figure by. The runs give one
  measure of that: the same structure placed twice in one run, in mirror
  image. Lanes 0 and 3, and lanes 1 and 2, are the same layout and stand
  mirrored about the top's centre line, so the top's paths to the two
  copies of a pair cover mirrored distances, and the prefix partition
  drives its west and east broadcast copies from its outer logic columns,
  which stand in mirror image about its centre. The difference between the
  two copies of a pair is taken as the spread of that interface, the larger
  of the two revisions.

  It is not a measure for every figure. A slack far above its limit is not
  closed by the flow, so it can move by tens of picoseconds between copies,
  as the lane copies show, and a spread taken there may overstate that of a
  slack that the flow repairs to its margin. The fill port, the feature
  bus, the candidate input, the results, AHB-Lite and the worst slack of
  each level have no mirrored copy, and the runs cannot separate the
  strip's effect on them from placement. A second layout of the same
  revision with another placement seed would give that spread. It was not
  run.

.. include:: integration_figures.rst
   :start-after: .. part: strip-spread
   :end-before: .. end: strip-spread

.. include:: integration_figures.rst
   :start-after: .. part: strip-summary
   :end-before: .. end: strip-summary

The flat rows time all levels at once, and only they see the paths across a
partition pin with both levels' wires. Where the table notes drivers
annotated in part, the session read each net that crosses a partition pin
from one side only. Such a session loses delay on every path out of a
partition, so its hold figures across a pin read low and its setup figures
high.
