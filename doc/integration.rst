Matsue-RAU integration notes
============================

The unit is delivered as one hardened top level, ``rau``, which contains the
prefix partition and four copies of the lane partition. The chip sees only the
top level's ports, pins and views.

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

Pins
----

==============  =======  ==============================================================
interface       edge     placement
==============  =======  ==============================================================
prefix fill     north    over the prefix partition, in bit order west to east
candidates      south    centre, beside the results
results         south    centre
clocks, core    south    ``clk`` and ``rst_n`` at the centre
AHB-Lite        west     with ``hclk``, ``hresetn`` and ``fb_rst_n``
feature bus     west     ``fbw_*`` in, ``fbw_credit`` out
feature bus     east     ``fbe_*`` out, ``fbe_credit`` in
scan            south
==============  =======  ==============================================================

Revision B gives a full-width strip of 4% of the unit's height on the north
side to the neighbouring block. Both revisions therefore keep every west,
south and east pin below 96% of revision A's height, at the same coordinates
relative to the south-west corner. North pins keep their order and move down
with the edge. The lane partitions are the same GDS and netlist in both
revisions.

Power
-----

The unit's supply straps end on M9. Power and ground are fed from bumps on M9
at a pitch of 50 um per rail, counted from the unit's south-west corner:
``VDD`` at x = 25 + 50i um, y = 16.5 + 50j um, and ``VSS`` 25 um further in x
and y. Two more ``VDD`` bumps stand over the prefix partition's centre line,
at (350, 166.5) and (350, 216.5) um, each 25 um from the ``VSS`` bumps of that
column, since the prefix partition draws 77.6 mW in about 150 by 96 um. A bump
pad joins only the M9 straps of its own rail. Revision B keeps every bump
that lies on its shorter outline.

The static drop limit is the specification's 2.5% per rail in total, shared
as 1.5% in the top level and 1.0% in each partition.

Hand-off views
--------------

For each level and revision: GDS, netlist, SPEF for each corner, LEF abstract,
Liberty for the slow, typical and fast corners, and the SDC for each mode.
``make views`` builds them under ``build/<level>/views``.
