Top: buffers at the ports
=========================

Sign-off's electrical check asks for a buffer at every port that switches.
The first routed top had 296 ports without one. The clock tree stage now
buffers every port, and the routed revision A reads::

  fail port_buffers: 266 ports meet logic with no buffer or pad between: pf_data[0], pf_data[100], ...

The 266 ports left are the fill port, whose pins stand 1 um above the
prefix partition's own pins. Between the north edge and the partition there
is no row, so the stage keeps those nets straight: a buffer placed in the
regions beside the partition drew 406 nets across the centre column in an
earlier run (see the record of the middle channel).

Rows for the fill port's buffers
--------------------------------

A first strip of four rows between the north edge and the prefix partition
(the outline 2.16 um higher) held the fill port's buffers, but setup repair
of the feature bus and of other long nets put some 450 buffers in its free
sites, the only rows over the partition, and revision B's global route
overflowed there by 3 to 4 tracks. A soft blockage and a fence did not keep
them out, since repair buffers join no fence.

The strip now comes back with two changes:

* Once placed, the fill port buffers are fixed and a hard blockage covers
  every free stretch of the strip's rows (the placement check refuses fixed
  cells under a blockage).
* The global route keeps a twentieth of the tracks of M2, M4 and M6 over the
  strip, so that east-west nets take the middle channel.

Sign-off's ``port_buffers`` then passes in revision A. Some nets still run
along the strip, whose 150 um leave no room for a repeater: two of 160 to
195 um broke the slew limit (0.368 ns against 0.32 ns, layout of 07:05).
A window of open sites at the strip's middle for their repeaters drew more
nets in, and 25 pins broke the limit (0.417 ns), so it was taken back.
