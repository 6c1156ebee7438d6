Hold cells by interface and unit
================================

The final layouts of release 1.0 (clean build at ``a7d121c``) hold 21,663
hold cells among 203,983 placed cells in revision A: 2,901 in each lane, 927
in the prefix partition and 9,132 in the top. Revision B's top holds 7,351
and its prefix partition 1,223. This record sorts them by the path that
each one pads and gives the cause of each group. The scan chains account for
more than a third of the top's cells and for most of a lane's. Most of the
rest pad the top's input and output ports, and no hold cell pads a path into
a partition pin. About half of the top's cells would not be needed at zero
slack once routed, but only 1,017 of them (revision A) would clear the
17 ps that the top's last repair aims at.

What was run
------------

``make hold-account`` (``scripts/hold_account.mk``) times each level's
``final.odb`` with its ``final.spef`` in one session of the router
(``scripts/hold_account.tcl``), as the flow's final stage times it. The
session reads the same libraries, both corners, the functional constraints
and the extraction, and at the top reads the port budgets again after the
parasitics. ``scripts/hold_account.py`` then writes the tables to
``build/hold_account/hold_account.txt``. The figures below are from the
clean build's layouts of ``a7d121c`` (``build/<level>/final.odb`` and
``final.spef``), timed from a checkout of ``a7d121c`` with these three
files added, so that the flow's own scripts are those that made the
layouts. Each session gives the final stage's row of ``runs/table.csv``
exactly (top A: setup +17.4 ps, hold +29.4 ps at the slow corner and
+14.5 ps at the fast one; lane: hold +19.2 and +10.4 ps). A session takes
about 5 s on 4 threads and the target about 20 s. Every hold cell and every
endpoint that one pads is traced, none sampled.

The account works as follows:

* A hold cell is an instance named ``hold<N>``, as in ``make
  cell-account``. Its loads are followed through buffers and inverters (hold
  cells, repeaters and port buffers) to a register, clock gate, SRAM,
  partition pin or output port. A load on logic gives the timing endpoints
  past it. 1,044 of the top's cells in revision A sit on logic, most of them
  the candidate input's. A cell is counted once, at the endpoint of least
  hold slack at the fast corner among those that it reaches. 134 of top A's
  cells reach endpoints of more than one group.
* At each endpoint and corner up to 16 hold paths through distinct pins are
  timed. The padded path is the one whose slack is least once the delay of
  its hold cells is taken off, measured from the input of the first cell of
  a run to the pin after its last. A register's own loop through its enable
  often has the least slack and few of the cells. "Without" is that slack
  less that delay. It is an estimate, since a direct connection would keep
  part of the wire that the delay counts, and its driver would see another
  load.
* A scan path ends at a scan input (``SI``). A functional path at the top is
  grouped by the port prefix, partition pin or unit at its ends (table
  below). In a partition it is grouped by its port, or else by the unit at
  the head of its endpoint's name, with SRAM inputs apart.
* Clock arrivals are those that the hold check uses, early at the launch and
  late at the capture (5% derate each way). A port's path launches from the
  constraints' reference register, from which the port delays count. A
  partition pin's arrival is that at its clock pin plus the partition's own
  insertion delay (at the fast corner 123.9 ps for the lane, and 129.9 ps
  and 108.9 ps for the prefix partition of revisions A and B, from
  ``build/rau/partition_insertion.tcl``). "Skew" is the capture's arrival
  less the launch's and less the credit for the clock path that both share,
  as the check sees it. "Mid skew" is the same between the arrivals midway
  between early and late, without the derate.
* The stage of a cell is the first stage database that holds it.

====================  =================================================================================================
group at the top      paths
====================  =================================================================================================
prefix fill           ``pf_*`` ports, ``u_prefix/pf_*`` pins
west broadcast        ``bkw_*`` and ``bvw_*`` of ``u_prefix``, ``u_west_stage``, ``bk_*`` and ``bv_*`` of lanes 0 and 1
east broadcast        ``bke_*`` and ``bve_*`` of ``u_prefix``, ``u_east_stage``, ``bk_*`` and ``bv_*`` of lanes 2 and 3
candidate input       ``cand_*`` ports, ``u_candidate``, ``cl_*`` pins
result merge          ``rl_*`` pins, ``u_result``, ``res_*`` ports
feature bus           ``fbw_*`` and ``fbe_*`` ports, ``u_feature_bus``
AHB-Lite              ``ahb_*`` ports, ``u_ahb``
other partition pins  pass control, offsets and reset at the partitions
internal              registers of ``u_grant`` and ``u_tile`` alone
====================  =================================================================================================

The top
-------

Hold cells by group and by the stage that added them, in revision A, and
the count in revision B:

====================  ==================  =====  =====  =====  =====  =====  ====  =====
group                 where               cells  ends   cts    grt    route  trim  B
====================  ==================  =====  =====  =====  =====  =====  ====  =====
scan path             scan input [#]_     3,427  2,065  1,412  1,305  423    287   3,384
prefix fill           output port         6      1      0      6      0      0     0
west broadcast        out of the prefix   156    79     0      153    3      0     94
east broadcast        out of the prefix   157    80     1      156    0      0     54
candidate input       input port          2,126  667    500    1,618  6      2     840
candidate input       registers           187    68     35     151    0      1     69
result merge          input port          22     4      5      17     0      0     16
result merge          out of the lanes    153    67     0      153    0      0     160
result merge          output port         1,047  265    300    747    0      0     696
result merge          registers           328    230    1      157    4      166   53
feature bus           input port          1,418  514    180    518    720    0     1,949
feature bus           output port         26     26     0      26     0      0     3
other partition pins  out of a partition  20     4      0      20     0      0     6
internal              registers           59     27     0      59     0      0     27
all                                       9,132  4,401  2,434  5,086  1,156  456   7,351
====================  ==================  =====  =====  =====  =====  =====  ====  =====

.. [#] One of them pads ``scan_out[0]``, the rest scan inputs.

Revision A at the fast corner, over the endpoints of each row, mean
(standard deviation) in ps, and the endpoints whose padded path would fall
under 0 and under the 17 ps margin without its cells:

====================  ==================  ============  ============  ===========  ===========  =======  ===  =====
group                 where               launch        capture       skew         mid skew     without  < 0  < 17
====================  ==================  ============  ============  ===========  ===========  =======  ===  =====
scan path             scan input          298.7 (10.8)  344.8 (13.4)  18.7 (12.3)  1.7 (8.4)    4.3      595  1,915
prefix fill           output port         294.8         348.0         49.1         18.5         13.0     0    1
west broadcast        out of the prefix   294.8         355.7 (2.3)   48.8 (6.0)   26.8 (2.6)   23.3     3    20
east broadcast        out of the prefix   294.8         344.9 (3.5)   36.7 (5.7)   17.1 (3.4)   30.6     0    8
candidate input       input port          301.7         344.5 (6.5)   42.8 (6.5)   -2.6 (6.2)   2.8      267  577
candidate input       registers           297.5 (5.7)   342.8 (4.7)   25.6 (14.3)  1.4 (7.1)    21.9     5    28
result merge          input port          301.7         357.3 (4.7)   55.6 (4.7)   9.9 (4.2)    -8.9     3    4
result merge          out of the lanes    319.4 (0.4)   342.4 (2.4)   18.9 (1.9)   -12.8 (1.9)  30.2     0    4
result merge          output port         289.4 (2.5)   348.0         54.5 (2.5)   14.1 (2.7)   -1.5     168  264
result merge          registers           282.8 (8.5)   334.3 (5.7)   28.6 (7.9)   9.3 (7.5)    15.0     23   187
feature bus           input port          301.7         364.1 (1.2)   62.4 (1.2)   16.6 (1.1)   -19.2    499  513
feature bus           output port         288.9 (4.5)   348.0         55.0 (4.5)   14.5 (4.7)   25.0     0    5
other partition pins  out of a partition  315.0 (11.6)  351.9 (1.8)   32.9 (11.3)  1.5 (12.5)   58.6     0    0
internal              registers           302.8 (5.7)   366.3 (10.2)  57.2 (18.4)  18.4 (12.4)  21.7     0    11
====================  ==================  ============  ============  ===========  ===========  =======  ===  =====

Cells whose padded path would still meet hold at both corners without its
hold cells, at each margin, and at the top's 17 ps with the skew taken
midway between early and late ("17 mid"):

====================  =====  ======  ======  =======  =======  ======  =====  ======  =======
group                 A      meet 0  meet 5  meet 10  meet 17  17 mid  B      meet 0  meet 17
====================  =====  ======  ======  =======  =======  ======  =====  ======  =======
scan path             3,427  1,845   1,365   796      154      2,018   3,384  1,992   106
prefix fill           6      6       6       6        0        6       0      0       0
west broadcast        156    143     138     124      97       156     94     88      47
east broadcast        157    157     152     148      129      157     54     54      41
candidate input       2,313  1,243   885     616      308      2,210   909    550     115
result merge          1,550  760     506     372      252      1,504   925    522     143
feature bus           1,444  51      34      28       22       1,108   1,952  287     7
other partition pins  20     20      20      20       20       20      6      6       6
internal              59     59      59      52       35       59      27     27      17
all                   9,132  4,284   3,165   2,162    1,017    7,238   7,351  3,526   482
====================  =====  ======  ======  =======  =======  ======  =====  ======  =======

By the stage that added them:

=====  =====  ======  =======  =====  ======  =======
stage  A      meet 0  meet 17  B      meet 0  meet 17
=====  =====  ======  =======  =====  ======  =======
cts    2,434  898     71       1,838  614     12
grt    5,086  2,710   916      3,195  1,480   237
route  1,156  408     29       1,541  843     95
trim   456    268     1        777    589     138
=====  =====  ======  =======  =====  ======  =======

No hold cell stands in front of a partition pin in either revision. The
least hold slack at the partitions' input pins at the fast corner in
revision A is 14.9 ps at the fill pins (267 pins, mean 24.8 ps), whose nets
the flow keeps free of repairs. Elsewhere it is 45.8 ps or more
(broadcast, candidate link, pass control, scan), where the nets from the
top's registers run about 200 um (broadcast) and 600 um (candidate link).

Diagnosis at the top
--------------------

Scan paths (3,427 cells in A, 3,384 in B)
  A register's output goes straight into its neighbour's scan input. The
  neighbours are clocked alike on average (mid skew 1.7 ps at the fast
  corner), but the check sees 18.7 ps. The early launch and late capture
  clocks are 46.1 ps apart, and the clock path that they share gives back
  only 27.4 ps of it. The chains are stitched by location after the first
  placement, before the tree, so neighbours hang on different gates and
  taps. Without the cells 595 of 2,065 endpoints would fail at the fast
  corner and 1,915 would fall under 17 ps. With the skew taken midway,
  2,018 of the 3,427 cells would meet the 17 ps margin. That is the most
  that a chain order keeping neighbours on one leaf could save, since such
  neighbours still see the derate on their leaf's own wire (estimate).

Candidate input ports (2,126 cells on 667 endpoints in A)
  The input delays count from the reference register's early arrival
  (301.7 ps at the fast corner) with a minimum external delay of 0. The
  candidate registers arrive at the mean (mid skew -2.6 ps), yet the check
  sees 42.8 ps. An input delay carries no credit for a shared clock path, so
  the whole derate of both clock paths, about 300 ps each, falls on the
  port. The fast corner's path into ``u_feature_bus.data_stage1[100]``
  shows it. Both clock paths run through ``clk_trunk_14`` (202.2 ps early,
  229.6 ps late), and a path between two registers there would get
  27.4 ps back::

      1.2  301.7 ^ u_grant.u_record.g_entry[57].users[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  301.7 v input external delay
      ...
      5.4  364.5 ^ u_feature_bus.data_stage1[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  372.5   clock reconvergence pessimism

  Without the cells 267 endpoints would fail at the fast corner and 124 at
  the slow one, and 2,005 of the group's 2,313 cells would miss 17 ps.

Feature bus inputs (1,418 cells on 514 endpoints in A, 1,949 in B)
  As for the candidate input, and the first stage's registers come later by
  design, by the 12 ps lag of a group that only captures from input ports.
  The mid skew is 16.6 ps and the check sees 62.4 ps at the fast corner.
  Without the cells 499 of 514 endpoints would fail. In revision B the first
  stage lies 7.7 ps after the reference, but its repairs added more cells
  (1,095 on the global routes and 664 on the routed wires).

Result output ports (1,047 cells on 265 endpoints in A)
  The output delays count from the reference register's late arrival
  (348.0 ps). The result registers come 14.1 ps before the reference, and
  the derate adds 40 ps, for a skew of 54.5 ps. Without the cells 168 of
  265 ports would fail at the fast corner.

Broadcast out of the prefix partition (313 cells in A, 148 in B)
  The prefix partition is clocked 20 ps before the top's registers that face
  it, by design (mid skew 26.8 ps west and 17.1 ps east). Its broadcast
  wires to the stages cover most of that. Only 3 endpoints would fail
  without the cells, and 226 of the 313 cells would meet 17 ps. Nearly all
  were added on the global routes (309), where the partitions' arrival is
  reported but not trimmed. The trim on the routed layout moves it.

Lanes into the result merge (153 cells in A)
  The lanes' registers come 12.8 ps after the merge's registers that capture
  from them, which helps hold, and no endpoint would fail without the cells.
  All were added on the global routes, before the trim brought the lanes to
  the top's port registers (flat timing of the clean build at ``3591e57``
  had the lanes 30 to 46 ps before the candidate buffer's registers). The
  same holds for the other partition pins (``next_free``, ``pass_ready``,
  ``cap_return``), with 20 cells on 4 endpoints whose slack is 136 ps at the
  fast corner and would be 58.6 ps without them.

Result merge registers (328 cells) and internal paths (59)
  Their registers lie on different taps, with mid skews of 9.3 and 18.4 ps.
  166 of the merge's cells came from the trim's repair.

The margin of 17 ps
  The routed repairs aim at 17 ps (``flow/load_top.tcl``), which covers the
  flow reading hold up to 13.0 ps (A) and 16.9 ps (B) better than sign-off at
  the fast corner. 3,267 of revision A's cells (3,044 in B) would meet 0 ps
  without them but not 17 ps. They are the price of that difference.

The clock tree and global route stages
  The repair on the placement's estimates added 2,434 cells in A. Once
  routed, 898 of them would meet 0 ps without their cells and 71 would meet
  17 ps, so most of them are needed. The global routes' repair added 5,086,
  of which 916 would meet 17 ps without them. These are cells that a repair
  on the routed wires alone would not have added.

The partitions
--------------

Both partitions repair hold at the clock tree and global route stages only,
on estimates, with a margin of 15 ps. Cells by group and stage, and the
figures at the fast corner, mean (standard deviation) in ps:

===================  ==========  =====  =====  =====  ===  ==========  ========  =======  ===
lane                 where       cells  ends   cts    grt  skew        mid skew  without  < 0
===================  ==========  =====  =====  =====  ===  ==========  ========  =======  ===
scan path            scan input  2,398  2,237  2,091  307  13.0 (3.7)  0.4       8.8      17
broadcast in         port        62     54     21     41   14.5 (1.5)  -4.6      6.9      6
candidate link in    port        152    64     152    0    21.8 (1.4)  1.8       -11.3    64
pass control, reset  port        3      3      1      2    13.8 (0.2)  -5.2      19.0     0
result credit in     port        1      1      0      1    21.7        1.5       14.3     0
``u_candidate``      SRAM input  104    99     104    0    -3.7 (1.2)  -16.3     19.3     0
``u_candidate``      registers   169    169    19     150  13.3 (1.1)  2.5       16.8     0
``u_key``            registers   1      1      0      1    15.9        2.4       13.4     0
``u_value``          registers   11     11     3      8    15.1 (0.9)  0.6       16.8     0
all                              2,901         2,391  510
===================  ==========  =====  =====  =====  ===  ==========  ========  =======  ===

============  ==========  =====  ====  ===  ===  ==========  ========  =======  ===
prefix, A     where       cells  ends  cts  grt  skew        mid skew  without  < 0
============  ==========  =====  ====  ===  ===  ==========  ========  =======  ===
scan path     scan input  366    350   296  70   12.9 (4.0)  1.3       9.3      9
fill in       port        340    266   340  0    9.6 (1.2)   -11.2     7.8      0
pass control  port        140    125   116  24   17.4 (1.8)  -4.2      9.2      3
banks         SRAM input  80     72    19   61   -1.2 (4.1)  -13.0     17.5     3
banks         registers   1      1     0    1    27.8        15.1      28.7     0
all                       927          771  156
============  ==========  =====  ====  ===  ===  ==========  ========  =======  ===

===============  ==========  =====  ====  ===  ===  ==========  ========  =======  ===
prefix, B        where       cells  ends  cts  grt  skew        mid skew  without  < 0
===============  ==========  =====  ====  ===  ===  ==========  ========  =======  ===
scan path        scan input  333    307   266  67   12.4 (4.5)  1.4       9.9      14
fill in          port        362    245   250  112  22.7 (1.8)  5.6       3.8      74
pass control     port        221    193   183  38   19.9 (2.1)  3.2       2.9      29
banks            SRAM input  300    205   253  47   8.2 (5.6)   -3.6      7.7      57
``u_key_mux``    registers   2      2     1    1    16.1 (0.1)  3.8       18.8     0
``u_mask``       registers   2      2     0    2    15.7 (0.6)  3.3       18.7     0
``u_value_mux``  registers   3      3     3    0    16.8 (0.5)  4.6       16.8     0
all                          1,223        956  267
===============  ==========  =====  ====  ===  ===  ==========  ========  =======  ===

Cells whose padded path would still meet hold at both corners without its
cells, at each margin, and at 15 ps with the skew taken midway:

===================  =====  ======  ======  =======  =======  ======
lane                 cells  meet 0  meet 5  meet 10  meet 15  15 mid
===================  =====  ======  ======  =======  =======  ======
scan path            2,398  2,366   1,951   938      46       2,312
broadcast in         62     51      32      22       2        54
candidate link in    152    0       0       0        0        4
pass control, reset  3      3       3       3        2        3
result credit in     1      1       1       1        0        1
``u_candidate``      273    273     271     256      220      273
``u_key``            1      1       1       1        0        1
``u_value``          11     11      11      11       8        11
all                  2,901  2,706   2,270   1,232    278      2,659
===================  =====  ======  ======  =======  =======  ======

==============  ===  ======  ======  =======  =======  ======  =====  ======  =======  ======
prefix          A    meet 0  meet 5  meet 10  meet 15  15 mid  B      meet 0  meet 15  15 mid
==============  ===  ======  ======  =======  =======  ======  =====  ======  =======  ======
scan path       366  349     309     173      15       331     333    307     26       282
fill in         340  340     309     25       0        340     362    212     3        250
pass control    140  134     97      60       14       140     221    165     0        182
banks           81   75      61      54       50       72      300    160     77       148
read mux, mask  0    0       0       0        0        0       7      7       7        7
all             927  898     776     312      79       883     1,223  851     113      869
==============  ===  ======  ======  =======  =======  ======  =====  ======  =======  ======

By stage, the lane's clock tree stage added 2,391 cells (2,203 would meet
0 ps without them, 109 would meet 15 ps) and its global routes 510 (503 and
169). In the prefix partition the figures are 771 (755, 15) and 156 (143,
64) in revision A, and 956 (680, 73) and 267 (171, 40) in revision B.

The groups are the units of the implementation plan's table of partitions.
In a lane they are the candidate link and SRAM writes (``u_candidate``), the
score unit (``u_key``) and the value accumulators (``u_value``). In the
prefix partition they are the fill port, the bank writes (``gen_bank[*]``),
the bank read mux (``u_key_mux``, ``u_value_mux``) and the mask generator
(``u_mask``).

Diagnosis in the partitions
---------------------------

Scan paths (2,398 cells a lane, 366 and 333 in the prefix partition)
  As at the top, neighbours are clocked alike (mid skew 0.4 ps in a lane),
  and the derate on the clock paths that they do not share makes 13.0 ps.
  Without the cells the lane's scan paths would keep 8.8 ps on average at
  the fast corner, and 2,366 of 2,398 cells would meet 0 ps, but only 46 the
  15 ps margin. They pay for the margin, which the repair applies on the
  placement's estimates (2,091 at the clock tree stage).

Candidate link inputs (152 cells a lane)
  The only group of the lane that is needed at 0 ps. The link registers
  capture 21.8 ps after the port's reference register, all of it derate
  with no credit for a shared path, and every endpoint would fail without
  its cells (-11.3 ps on average at the fast corner, -1.8 ps at the slow
  one).

The prefix partition's fill and pass control inputs (480 cells in A, 583 in B)
  In revision A the fill registers come 11.2 ps before the reference, and
  every fill endpoint would meet 0 ps without its cells, none the 15 ps
  margin. In revision B, with the fill logic moved into the columns, they
  come 5.6 ps after it, and 74 fill endpoints and 29 pass control endpoints
  would fail without their cells.

SRAM inputs (104 cells a lane, 81 in prefix A, 300 in prefix B)
  The SRAM clocks are set ahead of the registers (mid skew -16.3 ps in a
  lane, -13.0 ps in prefix A), which holds most of these paths. In revision
  B the prefix partition's SRAM clocks lead by 3.6 ps only, and 57 of 205
  SRAM inputs would fail without their cells.

The margin of 15 ps
  The lane's flow reads hold at most 4.6 ps better than sign-off at the
  fast corner (implementation plan, Repair margins). At a 5 ps margin on the
  routed layout 2,270 of a lane's 2,901 cells would not be needed, 9,080 in
  the four lanes (estimate). The prefix partition of revision A reads up to
  15.0 ps better at the slow corner and keeps its margin.

What is unchecked
-----------------

The slack without the cells is an estimate from the timed paths. No layout
was rebuilt without them and timed again. The counts rest on the router's
own extraction with both corners in one session, which is what the repairs
see, and sign-off reads hold up to 16.9 ps worse. The top's partition views
carry the partitions' own insertion delay only as the mean measured on
their routed layouts, so the arrivals at partition pins are those of the
mean register. The cells are counted by the endpoint of least slack, not
by chains. The implementation plan's count of chains that end at a scan
input (2,384 a lane, 366 in the prefix partition, 3,387 in the top of
revision A) differs from the scan groups above by that rule.

Release 1.1: the fixes and the clean build at 51edb5b
-----------------------------------------------------

Each cause above was taken at its source, in the flow of ``51edb5b``
(implementation plan, sections Scan chains and Repair margins):

* Scan paths: the chains are ordered on the built clock tree (run record
  "Scan chains ordered on the clock tree").
* Margins on estimates: no level repairs hold at its clock tree stage; the
  global routes are repaired to no margin, the routed wires to 17 ps at
  the top and to 6 ps in the partitions, which now read their port
  budgets again after each stage's parasitics.
* Output ports: the flow's sessions raise each output's minimum delay by
  the difference between the router's hold check at an output and
  sign-off's (``flow/output_hold.tcl``).
* The feature bus's first stage loses its 12 ps capture lag.
* The prefix partition's SRAM clocks take their buffer three levels above
  the leaf, which clocks them earlier against the SRAM inputs' 55 ps of
  hold.

Hold cells on the final layouts (``make cell-account``, whole sign-off
runs of each build; the aim is half of release 1.0):

==========  ===========  ===========  ======  ===========================
level       a7d121c      51edb5b      aim     hold at sign-off, FF
==========  ===========  ===========  ======  ===========================
lane        2,901        376          1,450   +11.1 -> +9.1 ps
prefix A    927          492          463     +4.8 -> +8.7 ps
prefix B    1,223        764          611     +10.7 -> +11.8 ps
top A       9,132        6,583        4,566   +11.6 -> +5.8 ps
top B       7,351        4,432        3,675   +16.3 -> +16.2 ps
==========  ===========  ===========  ======  ===========================

The lane meets the aim. The others keep the cells that their inputs need
(``make hold-account`` on the clean build at ``51edb5b``):

* The prefix partition: its fill port (267 cells in A) and pass control
  and offset inputs (219). These count from the mean arrival with no
  credit for a shared clock path, and the fill port comes straight from
  the top's pins, whose minimum delay of 0 the locked limits state.
* The top: the feature bus input (1,796 cells in A, 1,892 in B), the
  candidate input (1,181 and 555) and the scan chains (1,255 and 1,085),
  which the clock trim moves after they are ordered.

A common trunk does not return the OCV of a port path. Sign-off credits no
reconvergence between an input delay's reference register and the
capturing register even where they share the root. Revision B's worst
path in release 1.0 shows it (``timing/func/SS/setup.rpt`` of the whole
run at ``a7d121c``)::

  0.0603 ^ clk_root13980/Y (BUFx24_ASAP7_75t_L)      reference register's clock
  0.9450 ^ clk_root13980/Y (BUFx24_ASAP7_75t_L)      capturing register's clock
  0.0000   1.3325   clock reconvergence pessimism

So the 5% derate on both whole clock paths stays on every port path, however
the tree is built. Only a shorter insertion delay or a budget that
credits the launching side's clock to output would lower it.

Margins spent, whole sign-off runs at ``a7d121c`` and ``51edb5b``: top A
hold +11.6 -> +5.8 ps and setup +12.5 -> +7.2 ps; top B setup
+7.0 -> +2.1 ps (``fbw_data`` into the feature bus's first stage again).
With the project's constraints as written, the router reads revision B's
top at -0.44 ps of hold at the fast corner, at an output. It takes an
output's hold from the reference register's late arrival, and the flow no
longer pads outputs for that (hand-off constraints check, same build).
Sign-off reads +16.2 ps.
