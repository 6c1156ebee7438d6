Repeaters at the top by interface
=================================

The top of revision A holds 5,717 repeaters of the setup repair and 1,362
of the slew and length repair (revision B 6,300 and 982), on the final
layouts of release 1.0 (clean build at ``a7d121c``). Two thirds of the
setup repair's repeaters sit on the feature bus, and 88% of all of them
come from the placement stage. Most stand on nets with large setup slack. The
feature bus's run between its stages, the candidate link and the broadcast
to the lanes would take fewer repeaters as planned chains at a fixed pitch.

What was run
------------

The same sessions as the hold account (``make hold-account``, record "Hold
cells by interface and unit"), on the clean build's ``final.odb`` and
``final.spef`` of both tops. A repeater is an instance named as the repairs
name them (``rebuffer``, ``split``, ``clone`` and ``gate_clone`` for the
setup repair, ``load_slew``, ``max_length``, ``max_cap``, ``fanout`` and
``wire`` for the slew and length repair), as in ``make cell-account``. For
each one the session measures the routed length of the net that it drives,
layer by layer, from the routed wires of the database. The net's driver is
found back through buffers and inverters, and its loads forward through
them. A repeater is grouped by the port or partition pin at either end of
its net, else by the unit of its loads or driver. Its setup slack is the
worst through its output at either corner. Its stage is the first stage
database that holds it. The figures are in
``build/hold_account/hold_account.txt``.

Setup repeaters by interface
----------------------------

Revision A by the routed length of the net that each drives (um) and by the
layer that carries most of that net, and the count in revision B:

====================  =====  =====  =======  ====  ====  ====  =====  =====  ======  ===  ===  =====  ==  =====  ===  =====
group                 A      nets   mean um  < 10  < 25  < 50  < 100  < 200  >= 200  M2   M3   M4     M5  M6     M7   B
====================  =====  =====  =======  ====  ====  ====  =====  =====  ======  ===  ===  =====  ==  =====  ===  =====
prefix fill           1      1      65.6     0     0     0     1      0      0       0    0    0      0   0      1    0
west broadcast        241    110    57.1     25    24    26    156    10     0       58   30   92     14  47     0    295
east broadcast        271    100    59.6     29    8     44    175    15     0       47   28   113    1   82     0    260
candidate input       519    107    63.5     11    36    68    387    17     0       96   70   180    26  139    8    542
result merge          238    184    63.7     19    14    33    145    26     1       51   10   113    1   56     7    326
feature bus           3,719  1,462  63.4     227   137   509   2,715  131    0       706  103  1,444  32  1,298  136  4,079
AHB-Lite              155    92     61.2     21    11    11    95     17     0       50   18   30     26  18     13   222
other partition pins  74     54     45.6     8     7     38    16     5      0       4    12   11     34  7      6    63
scan enable           251    1      32.9     22    100   86    34     9      0       38   140  37     18  10     8    262
reset inputs          6      2      65.9     1     0     0     5      0      0       3    0    2      1   0      0    8
internal              125    79     42.0     8     23    65    20     9      0       7    76   17     11  4      10   129
scan chains           117    47     74.8     2     3     16    84     10     2       22   7    28     14  35     11   114
all                   5,717                                                                                           6,300
====================  =====  =====  =======  ====  ====  ====  =====  =====  ======  ===  ===  =====  ==  =====  ===  =====

95% of the nets that the setup repair's repeaters drive are shorter than
100 um in both revisions. The horizontal layers M4 and M6 carry most of the
feature bus, as the floorplan plans for the middle channel.

By the first stage database that holds them (revision A, then B):

=========================  =====  ===  =====  =======  =====  ======
group                      place  cts  route  B place  B cts  B trim
=========================  =====  ===  =====  =======  =====  ======
west broadcast             216    25   0      282      13     0
east broadcast             243    28   0      246      14     0
candidate input            484    30   5      507      35     0
result merge               216    22   0      315      11     0
feature bus                3,277  442  0      3,825    250    4
AHB-Lite                   123    32   0      206      16     0
other partition pins       58     16   0      63       0      0
scan enable                247    4    0      261      1      0
internal                   101    24   0      116      13     0
scan chains                54     63   0      58       56     0
prefix fill, reset inputs  6      1    0      2        6      0
all                        5,025  687  5      5,881    415    4
=========================  =====  ===  =====  =======  =====  ======

The placement stage left 7,364 such repeaters in revision A. Its log shows
the setup repair at the end of placement inserting 766 and removing 1,848,
and the timing-driven global placement before it adding 40% of cell area,
so most of the repeaters come from the repairs that the global placement
runs on cells still being spread. The top gives its repairs a low price of
area (``area_per_period`` in ``flow/rau.tcl``), so that they may spend it
on the feature bus's long wires.

The long nets
-------------

Repeaters of both repairs by the net that they sit on, with the whole
routed length of each net from its driver (the repeaters' nets included,
um), the worst setup slack through the repeaters (mean and least, ps), and
the count at one repeater for each whole 100 um of that length. Revision A:

=================================  ====  ============  =====  ====  =======  =====  =====  =========
net                                nets  length        setup  slew  per net  slack  least  at 100 um
=================================  ====  ============  =====  ====  =======  =====  =====  =========
feature bus, stage 1 to stage 2    512   459.9 (41.5)  2,474  799   6.39     246.8  96.1   2,078
feature bus, west pins to stage 1  512   156.0 (29.4)  593    166   1.48     45.3   17.4   515
candidate link                     64    615.0 (68.0)  345    177   8.16     224.1  74.4   360
west broadcast, values             32    194.1 (37.6)  95     15    3.44     254.0  151.0  50
west broadcast, keys               32    202.3 (30.6)  83     15    3.06     229.9  145.7  53
east broadcast, values             32    198.5 (45.8)  109    0     3.41     270.0  184.7  46
east broadcast, keys               32    188.5 (23.3)  99     0     3.09     228.8  156.8  39
result links of ``u_lane0``        64    269.4 (73.6)  100    48    2.31     242.7  67.8   142
scan enable                        1     8,730.3       251    2     253                    87
=================================  ====  ============  =====  ====  =======  =====  =====  =========

The broadcast rows are the data wires of each copy (32 key and 32 value
bits at ``P = 4``, 128 wires from the two stages to the lane pairs). The
prefix partition's own wires to the stages carry 33 setup repeaters on nets
of about 70 um (``bkw_data`` and ``bve_data``, with 360 ps of setup slack or
more). Between the second stage and the east pins 630 setup repeaters sit
on 455 bits, on nets of 61 um on average up to the output port buffers,
with 90.8 ps of setup slack on average and 34.2 ps at least.

Revision B:

=================================  ====  =============  =====  ====  =======  =====  =====  =========
net                                nets  length         setup  slew  per net  slack  least  at 100 um
=================================  ====  =============  =====  ====  =======  =====  =====  =========
feature bus, stage 1 to stage 2    512   453.7 (38.9)   2,666  639   6.46     225.2  136.8  2,028
feature bus, west pins to stage 1  512   157.2 (32.9)   722    91    1.59     29.2   2.7    528
candidate link                     67    569.2 (125.2)  373    148   7.78     187.4  97.0   349
west broadcast, values             32    217.7 (27.7)   113    0     3.53     198.3  136.8  56
west broadcast, keys               32    203.8 (28.8)   112    0     3.50     200.7  135.8  53
east broadcast, values             32    190.0 (51.5)   112    2     3.56     262.4  131.5  45
east broadcast, keys               32    189.2 (21.1)   93     0     2.91     233.5  155.4  41
scan enable                        1     8,510.9        262    3     265                    85
=================================  ====  =============  =====  ====  =======  =====  =====  =========

Which would be cheaper as planned repeaters
-------------------------------------------

Feature bus, between the stages
  Each of the 512 data bits runs about 460 um along the middle channel and
  carries 6.4 repeaters of the two repairs, 3,273 in all (3,305 in B),
  while the setup slack through them is 96 ps at least and 247 ps on
  average. One repeater at fixed sites every 100 um, in bit order, would
  take about 2,078 (2,028 in B, estimates from the routed lengths), about
  1,200 fewer, and would keep the bus's 514 wires in order through the
  channel. The slew limit (0.32 ns) and the slack of the longer segments
  are to be checked on a trial layout before the count is fixed.

Candidate link
  The 64-bit link from the candidate buffer runs about 615 um to the four
  lanes through the south channel, with 8.2 repeaters a bit (522). A planned
  trunk along the channel with a branch to each lane, at one repeater for
  each whole 100 um, would take about 360 (349 in B, where the link
  carries 521).

Broadcast to the lanes
  The 128 wires from the two stages to the lane pairs run about 200 um each
  and carry 3.25 repeaters each (416 in A, 432 in B). At one repeater for
  each whole 100 um they would take 188 (195 in B). The prefix partition's
  own short wires to the stages (about 70 um) need none by length.

Feature bus, at the pins
  The west pins to the first stage (156 um, 759 repeaters) are the
  tightest paths of the bus, at 17.4 ps of setup slack in A and 2.7 ps in
  B. Their count is set by the port budget and stays with the repair. The
  630 repeaters between the second stage and the east pins (1.4 a bit)
  sit on nets of 61 um on average, where length alone asks for none. 623
  of them come from the placement stage's repairs, and the output budget
  leaves their paths 34.2 ps at least, so whether they can go is a
  question for a trial layout, not for this count.

Scan enable
  251 setup repeaters (262 in B) sit on the ``scan_en`` net, 247 of them
  from the placement stage, though the functional constraints hold the net
  constant. A designed buffer tree for its scan enables and the partitions'
  ``scan_en`` pins, built once for the slew limit, would replace them
  (count not estimated).

The rest (AHB-Lite, pass control, reset, scan chain ports and internal
paths, 478 in A) sit on nets of many kinds and short length, and no
planned structure is proposed for them.

What is unchecked
-----------------

The planned counts are arithmetic on the routed lengths, not layouts. No
net was rebuilt with fewer repeaters and timed again. The lengths leave out
nets driven by hold cells and port buffers, so a net with such cells on it
is longer than shown.

Trial: a lower price of area at the top
---------------------------------------

The top's repairs take ``set_opt_config -area_per_period 20`` (flow/rau.tcl:
cell area counts for little in its wide regions). A trial at 3 ran the top
of revision A from placement with the flow of ``51edb5b``, on the clean
build's floorplan and partition views of ``a7d121c``, against the same flow
at 20 from that build's placement (final stage of the flow):

==============================  ==============  ==============
figure                          price 20        price 3
==============================  ==============  ==============
setup repeaters                 5,768           5,982
slew and length repeaters       1,371           1,135
hold cells                      5,076           4,792
cell area, um2                  3,737.4         3,573.8
worst setup, slow, flow         +16.1 ps        +8.4 ps
worst hold, fast, flow          +11.0 ps        +6.7 ps
port registers from the mean,   -13.7 to        -28.9 to
slow, trim stage                +30.9 ps        +31.2 ps
==============================  ==============  ==============

The lower price gives smaller cells, not fewer repeaters: the count of the
setup repair's repeaters rose by 214, and 7.7 ps of setup went for 4.4% of
the top's cell area. The release keeps the price of 20. Planned repeater
chains on the feature bus, the candidate link and the broadcast, as
counted above, were not built in release 1.1.
