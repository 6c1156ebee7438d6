Prefix partition: SRAM clocks after the clock tree
==================================================

The eight SRAM clock pins are taken off the clock net while the tree is
built and joined to it again afterwards, so that the builder does not give
them a tree of their own. Where they join decides how much hold repair the
SRAM inputs need: each input holds 50 ps, 55 ps under the 10% derate of the
typical-only view, and is fed straight from a register.

Cause
-----

Joined to the nearest leaf net, an SRAM was clocked 42 ps after the
register that launches its data (fast corner, placement estimate), so every
data, address and enable pin needed about 60 ps of added delay. Hold repair
ran into its buffer cap with the worst end still failing::

  0.00  166.88  clock network delay (propagated)          SRAM capture
  0.00  124.37  clock network delay (propagated)          launching register
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1858 buffers

Joined one level up, the four SRAMs of each half shared one tree net. Their
100 fF of clock pins and the wire to them slowed that whole branch, and a
register behind it was clocked 100 ps after the mean arrival::

  232.44  232.44   clock network delay (propagated)      u_mask.table_entry[7][5]
  -78.98  slack (VIOLATED)

Fix
---

Each SRAM clock pin now has a buffer of its own (BUFx6f), placed at the pin
and driven from the tree two levels above the leaf buffer that stands
nearest. The SRAMs are clocked a little ahead of their registers, the tree's
own nets keep their loads, and the SRAM inputs need no hold buffers.

=============================  ===========  ===========  ==========
clock tree stage, prefix A     leaf net     shared net   own buffer
=============================  ===========  ===========  ==========
hold slack, fast corner (ps)   -11.9        -79.0        +15.0
hold slack, slow corner (ps)   +0.3         -67.2        +43.8
hold buffers                   1,858 (cap)  1,871 (cap)  1,507
setup slack, slow corner (ps)  +1.2         +1.4         +4.5
=============================  ===========  ===========  ==========

The remaining hold buffers sat on the fill port and the offset table, whose
registers are clocked 15 to 45 ps after the mean arrival that the input
delays count from. Buffers at every port (needed for the electrical check)
later took 530 of them away: the stage now inserts 977.

The figures are the router's placement estimates, with SRAM paths on the
typical view, so they are estimates. Sign-off on the routed layout read
+44.4 ps of setup and +11.3 ps of hold.
