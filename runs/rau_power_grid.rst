Top: power grid and bumps for the static drop
=============================================

The whole sign-off of revision A at commit 75367ab read a drop far over the
top's share of 1.5%::

  fail drop/VDD: 4.8806 % (at most 1.5), 34.2 mV at u_prefix (349.677, 177.705)
  fail drop/VSS: 4.2644 % (at most 1.5), 29.9 mV at u_prefix (349.677, 177.321)

Cause
-----

The drop analysis takes each hardened partition as one instance drawing its
own sign-off run's power (prefix 77.6 mW, each lane 39.2 mW), and it draws
that current at the middle of each of the partition's M6 pin straps, which
span the partition. On the prefix partition every VDD strap took 6 to 9 mA at
x = 349.677 um, nearly all through the one top M7 strap 0.9 um away, and the
111 mA reached that line over 25 um of M8 from the nearest VDD bump columns
(x = 325 and 375 um). The VSS column at x = 350 um lies on the line, and VSS
still read 4.26% through the single M7 strap.

Trials
------

Each trial rebuilt the top's grid above M6 on the routed database in a
scratch session and solved it with the sign-off's layer and via
resistances, instance powers and feed points; the unchanged grid read the
same 4.88% and 4.26%, so the scratch model matched.

========================================================  =======  =======
grid and bumps                                            VDD %    VSS %
========================================================  =======  =======
as signed off (M7 10.8 um pitch, M8 2 um at 10 um)        4.88     4.26
M7 band of four straps on each partition's centre line    4.17     1.95
band and M8 2 um at 6 um pitch (the deck's densest)       2.60     1.31
the same, prefix centre moved to 337.6 um                 2.26     2.62
the same, prefix centre moved to 362.6 um                 2.22     2.63
band, dense M8, two VDD bumps at (350, 166.5), (350,      1.24     1.31
216.5), each pad over the VDD straps at x = 345 and 355
========================================================  =======  =======

The lanes, each within 12 um of a bump column of both rails, came to 1.0%
with the band. No position of the prefix partition suits both rails, since
the columns of the two rails are 25 um apart, so the prefix partition gets
two VDD bumps of its own. They stand 25 um from the VSS bumps of their
column.

Not checked
-----------

The scratch model was not run on revision B's final grid; with the same
bumps it read 1.45% and 1.35% on a database whose top cells took too little
power. The figures of record are those of the whole sign-off runs.
