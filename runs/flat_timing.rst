Flat timing and clock skew across the levels
============================================

The top is timed here as one flat design with its partitions, which the
top's own sign-off does not do: there the partitions are their Liberty
views, and the top's clock figures count only its own registers. Each
session reads the routed netlist of every level, links the top, reads the
top's extraction and each partition copy's extraction under its instance
name (``read_spef -path u_lane0`` and so on), then the mode's top
constraints and the partitions' SRAM derate. There is one session for each
revision, mode and corner, eight in all, each about 2 to 4.5 minutes on 4
threads.

What was run
------------

``make flat-timing`` runs the sessions one after another
(``scripts/flat_timing.tcl`` in the timer) and then ``scripts/flat_timing.py``,
which judges them and prints ``N passed, N failed``. A session writes its
worst and total negative slack, the worst paths, the 20 worst paths that
cross a partition pin, the rising clock arrival (early and late) at every
register and SRAM clock pin, and the register pairs at every partition pin.
The judge fails a session with a negative slack, and, from the functional
mode, a revision whose level means miss the stated arrival (about 500 ps in
revision A and 440 ps in revision B at the slow corner, 300 ps at the fast
corner, with the prefix partition 20 ps earlier) by more than 10%, or whose
register pairs across a partition pin are skewed by more than 30 ps beside
that offset at the slow corner. Skew is the capture register's arrival less
the launch register's, each taken midway between early and late.

The layouts were copies taken at 02:36: the tops of 01:54 (A) and 01:59
(B), and partitions of 02:32 to 02:35, which the flow was then rebuilding
with new outlines. The tops were not placed against these partitions, and
much of what follows comes from that.

Slack
-----

Worst slack in ps, with the total negative slack and the failing endpoints,
and the worst slack of the paths across a partition pin:

========  =====  ======  =====================  ======================  ==========
revision  mode   corner  setup                  hold                    crossing,
                                                                        setup / hold
========  =====  ======  =====================  ======================  ==========
A         func   slow    +20.1                  +16.0                   +86.7 / +33.4
A         func   fast    +203.7                 -36.9 (-424.5, 52)      +275.9 / -36.9
A         shift  slow    +258.4                 +28.7                   / +33.4
A         shift  fast    +516.0                 -36.9 (-231.2, 16)      / -36.9
B         func   slow    -9.2 (-753.6, 164)     -22.0 (-344.6, 81)      +9.6 / -4.1
B         func   fast    +172.1                 -54.2 (-12,971.6, 703)  +243.6 / -54.3
B         shift  slow    +201.0                 -4.1 (-4.1, 1)          / -4.1
B         shift  fast    +518.4                 -54.2 (-2,049.7, 116)   / -54.3
========  =====  ======  =====================  ======================  ==========

The worst crossing hold paths run from the prefix partition's broadcast
output registers to the top's broadcast stage registers, for example at
revision A, fast corner::

    231.3  231.3   clock network delay (propagated)
      0.0  231.3 ^ u_prefix/u_value_broadcast.west_data[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    389.7  389.7   clock network delay (propagated)
           384.6 ^ u_west_stage.value_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           -36.9   slack (VIOLATED)

The launching register is clocked 158 ps before the capturing one, against
the designed 20 ps. Revision B's slow-corner misses are port paths: the
input port budgets count from the mean arrival of all registers, which in a
flat session are mostly the partitions' and earlier than the top's, so the
feature bus inputs lose hold (``fbw_data[321]``, -22.0 ps) and its outputs
lose setup (``fbe_data[318]``, -9.2 ps). The top's own sign-off takes the
mean of its own registers, so these two are flat readings only. The crossing
setup paths all pass. The 703 failing hold endpoints of revision B at the
fast corner were not broken down beyond the 20 worst, which are all
broadcast paths.

Clocks
------

Mean clock arrival of each level's registers, in ps, functional mode:

==========  ===========  ===========  ===========  ===========
level       A, slow      A, fast      B, slow      B, fast
==========  ===========  ===========  ===========  ===========
top         561.9        350.2        483.4        303.5
u_prefix    425.3        253.2        374.3        221.6
u_lane0     479.9        298.5        412.6        259.1
u_lane1     480.4        298.8        414.3        261.1
u_lane2     496.9        315.1        407.5        255.5
u_lane3     488.7        307.3        401.8        249.6
stated      500          300          440          300
==========  ===========  ===========  ===========  ===========

The top's registers spread from 482 to 650 ps (A, slow), the partitions'
within 20 ps each. The 1,561 register pairs at the partition pins are skewed
from -218.6 to +138.9 ps in revision A and -151.8 to +112.9 ps in
revision B at the slow corner. The worst beside the offset::

    FAIL  arrival/a/slow  each level within 10% of 500 ps: top 561.9 against 500, u_prefix 425.3 against 480
    FAIL  skew/a/slow     1561 pairs (38377 with a port or another clock left out), skew -218.6 to 138.9, worst beside the offset -198.6
          -198.6 (skew -218.6) u_tile.tile_busy$_DFFE_PP_/CLK -> u_prefix/u_fill.ready$_SDFF_PP0_/D at u_prefix/tile_busy
          -172.2 (skew -172.2) u_candidate.link_valid_q[0]$_DFFE_PP_/CLK -> u_lane0/u_candidate.link_valid$_DFF_P_/D at u_lane0/cl_valid
    FAIL  skew/b/slow     1561 pairs (38377 with a port or another clock left out), skew -151.8 to 112.9, worst beside the offset -131.8

Both revisions miss the 30 ps skew target by far and the arrival targets at
every corner. The prefix partition arrives 55 to 70 ps before the lanes,
where 20 ps is designed, and the top's registers that face the partitions
are up to 170 ps later than the partitions' registers. The top must be
rebuilt against the partitions' current views before these figures mean
more than that. The check was also seen to pass with loosened targets
(``--skew-ps 250 --arrival-tolerance-pct 20``: ``6 passed, 2 failed`` on the
slow corner, the two being revision B's slack).

Run on the committed scripts::

    9 passed, 13 failed

Limits
------

Each net that crosses a partition pin is annotated in two parts, the
driver's side from its own level's extraction and the far side from the
other's, and the delay calculator uses the driver's part alone (1,529
drivers seen only in part). The top's extraction has a net and an instance
both named ``scan_lockup_0``, so 215 of its nodes are not found and 24
drivers stay unannotated. In ``shift`` the timer passes no edge through a
clock gate whose test enable is held at 1, so 39,662 register clock pins
have no clock there and shift mode is timed only on the ungated registers;
clock arrival is therefore taken from ``func`` alone. The skew target is
judged at the slow corner only, where the specification states it. Pairs
whose far end is a port (the prefix fill port) are left out of the skew.

The sessions of the fast corner failed at first on a bad input: the
pattern for the kit's Liberty matched two fast SIMPLE views (``cannot read
file ... _211120.lib.gz .../_250407.lib.gz``), the session stopped, and the
judge reported those sessions as failed (``5 passed, 17 failed``). The
files are now named exactly. A folder without sessions gives
``0 passed, 4 failed``.

Run on the rerouted tops
------------------------

make flat-timing was run again at commit 5eb6f38 on the
final layouts of both top revisions, placed and routed against the resized
partitions. Setup passes in every mode and corner. Hold fails at the fast
corner in both revisions, and the flat skew between registers at partition
pins still misses the stated 30 ps, so the top's own sign-off, which times
the partitions by their Liberty views, does not see these paths.

::

  PASS  setup/a/func/slow                24.4       0.0     0   crossing 28.64
  PASS  hold/a/func/slow                  2.9       0.0     0   crossing 43.45
  PASS  setup/a/func/fast               186.7       0.0     0   crossing 256.33
  FAIL  hold/a/func/fast                -23.9   -1687.9   169   crossing -2.1
  PASS  setup/a/shift/slow              187.3       0.0     0   crossing 6547.32
  PASS  hold/a/shift/slow                21.0       0.0     0   crossing 93.18
  PASS  setup/a/shift/fast              491.3       0.0     0   crossing 6750.21
  FAIL  hold/a/shift/fast               -19.2    -950.4   137   crossing 0.66
  PASS  setup/b/func/slow                24.4       0.0     0   crossing 101.13
  PASS  hold/b/func/slow                 28.3       0.0     0   crossing 37.37
  PASS  setup/b/func/fast               177.4       0.0     0   crossing 286.03
  FAIL  hold/b/func/fast                -18.7    -533.5   150   crossing -15.65
  PASS  setup/b/shift/slow              295.0       0.0     0   crossing 6564.12
  PASS  hold/b/shift/slow                35.8       0.0     0   crossing 75.6
  PASS  setup/b/shift/fast              549.2       0.0     0   crossing 6723.89
  FAIL  hold/b/shift/fast               -15.6    -194.8    34   crossing -10.83
  FAIL  arrival/a/slow               each level within 10% of 500 ps: u_prefix 404.2 against 480, u_lane0 423.9 against 500, u_lane1 424.6 against 500
  FAIL  skew/a/slow                  1561 pairs (309 with a port or another clock left out), skew -109.5 to 103.8, worst beside the offset -94.3
  FAIL  arrival/a/fast               each level within 10% of 300 ps: u_prefix 244.8 against 280, u_lane0 262.4 against 300, u_lane1 263.0 against 300
  PASS  arrival/b/slow               each level within 10% of 440 ps
  FAIL  skew/b/slow                  1561 pairs (309 with a port or another clock left out), skew -107.8 to 86.7, worst beside the offset -104.7
  FAIL  arrival/b/fast               each level within 10% of 300 ps: u_prefix 234.7 against 280, u_lane0 260.7 against 300, u_lane1 260.2 against 300

Cause
  Seen in the flat sessions, the lanes' registers arrive at about 425 ps and
  the prefix partition's at 404 ps at the slow corner, against the 500 ps and
  480 ps to which the top's trunk was balanced. Paths from the top into the
  lanes (the candidate link valids, at -70 ps of skew) then lose hold at the
  fast corner. Why the flat arrival differs from the figure the trunk was
  balanced to was not analysed in this run.

Next
  Balance the trunk to the partitions' measured arrival (about 425 ps for the
  lanes and 404 ps for the prefix at the slow corner) rather than to the
  views' figure, and repair hold in a flat session.

Run on the final layouts
------------------------

make flat-timing was run again on the layouts of commit 5073dad (revision A)
and of the same scripts for revision B, after the partitions were balanced to
their measured insertion and the fill port got its buffers. Setup passes in
every mode and corner. Hold at the fast corner, which missed by 23.9 ps and
18.7 ps, now misses by under 2 ps on one and two endpoints::

  FAIL  hold/a/func/fast                 -0.0      -0.0     1   crossing 20.15
  FAIL  hold/b/func/fast                 -1.1      -1.5     2   crossing -1.12
  FAIL  hold/b/shift/fast                -1.1      -1.5     2   crossing -1.12
  FAIL  skew/a/slow     1561 pairs, skew -135.7 to 100.1, worst beside the offset -115.7
  FAIL  skew/b/slow     1561 pairs, skew -61.5 to 63.3, worst beside the offset +63.3

The level means now lie within 40 ps of each other (revision A, slow corner:
top 548.7 ps, prefix 484.5 ps, lanes 507.6 to 524.6 ps), against 90 ps
before. The stated arrival figures of the plan (500, 440 and 300 ps) are
from before and are missed by the top at the fast corner in A and by every
level but the lanes 2 and 3 at the slow corner in B. The pair skew still
misses 30 ps: its worst pairs start at single registers of the top whose
small tap groups came late (``u_tile.tile_busy``, also the port skew of the
top's own sign-off) and at the partitions' reset release registers. The
flat sessions take each partition's ``clk`` net only from the top's side,
so the wire inside a partition from its ``clk`` pin is missing here; the
lane's measured insertion (199.9 ps at a 30 ps pin slew) lies 28 ps above
what these sessions give it.

Revision B was laid out once more after the pin fix of commit a53481b, and
its sessions were run again on that layout (``make flat-timing
FLAT_REVISIONS=b``). Setup still passes, but hold at the fast corner now
misses by 18.4 ps on 42 endpoints, all from the prefix partition's west
broadcast registers to the top's west broadcast stage::

  FAIL  hold/b/func/fast                -18.4    -236.4    42   crossing -18.42
  FAIL  hold/b/shift/fast               -18.4    -235.7    41   crossing -18.42
  FAIL  skew/b/slow     1561 pairs, skew -65.9 to 67.5, worst beside the offset +61.1

The top's own sign-off, which times the prefix partition by its view, does
not see these paths. The revision A figures above stand for the final
layout of A, whose floorplan the pin fix left unchanged.
