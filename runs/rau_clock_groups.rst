Top clock arrival by register group
===================================

The clean build at ``51edb5b`` missed three clock targets at the top.
``make flat-timing`` failed the pair skew between levels in both revisions
(20 of 22 items)::

  FAIL  skew/a/slow   1561 pairs, skew -55.5 to 29.7, worst beside the offset -35.5
         -35.5 (skew -55.5) u_tile.offsets[131]$_DFF_P_/CLK -> u_prefix/u_mask.table_entry[13][1]$_SDFF_PP0_/D
  FAIL  skew/b/slow   1561 pairs, skew -40.6 to 21.4, worst beside the offset -31.9

The port registers lay up to 39.2 ps (A) and 34.6 ps (B) from the top's mean
arrival at SS, against the plan's 30 ps (sign-off allows 44.6 ps). Revision
B's worst setup path, +2.1 ps, ran from ``fbw_data[182]`` into the feature
bus's first stage, which also carried hold cells.

Each group's arrival is read from the whole runs' timing tables by
``scripts/clock_groups.py`` (``make clock-groups``, part of
``make signoff``): the mean arrival of every register of the top on
``clk``, as sign-off measures port skew, and for each group its mean, first
and last register against it. The script exits 1 when a port register lies
over 30 ps from the mean. On the whole runs at ``51edb5b`` it fails::

  farthest port register u_candidate.g_chunk[1].word[29]$_DFF_P_ at -32.0 ps
  port registers over 30 ps of their mean at every corner (worst 34.6 ps)

Causes
------

* The clock script copies a clock gate with many registers, one copy for
  each band of about 32 of them. The tile's offset gate
  (``u_tile.u_copy_cg.u_icg``) stayed where synthesis placed it, 48 um from
  the 34 registers of its own band, with 68 um of leaf wire, and came 57 to
  64 ps after its four copies. The trim then delayed the copies to follow it, and the registers
  that face the prefix partition spread over 59.9 ps at SS in revision A.
* The trim centred the port registers on their own mean arrival. Sign-off
  measures them from the mean of all the top's registers, which lay about
  12 ps later, because the registers that face the partitions and the
  tile's offsets arrive later. The candidate and result groups therefore
  read up to 39 ps early at sign-off. Three of the candidate buffer's gates
  that the router read about 20 ps early read 30 to 34 ps early at
  sign-off, within the trim's 26 ps target for a tap.
* ``u_core_reset.released`` faces every partition. With the candidate
  gates early, the lanes' aim (the middle of the registers that face them)
  lay 10 ps before that register, which the trial with a capture lag of
  12 ps missed by 1.0 ps.
* The feature bus's first stage sat at the port registers' own mean, 10.7
  ps before the mean that the input budgets count from, so a late clock in
  hold and an early one in setup both cost it.

Changes
-------

* ``flow/clock_top.tcl``: a copied clock gate moves to the middle of the
  first band of registers, which it keeps.
* ``flow/trim_top.tcl``: the port registers are trimmed against the mean
  of every register of the top, as sign-off measures them; a clock gate of
  port registers is held to 20 ps of that mean (a tap to 26 ps) and may
  take half steps; the port rounds are four; and the trim's fine buffers
  keep their don't-touch, since the router renames them when it inserts
  them (STA-0349) and the trim now finds each as the driver of its tap.

Trials
------

On the partitions of the clean build at ``51edb5b``, the top from its clock
tree stage with the scripts of the change (sign-off ``--only slack``, flat
timing in mode func):

================================  ============  =============  ============  ============
top                               A, 51edb5b    A, trial       B, 51edb5b    B, trial
================================  ============  =============  ============  ============
flat pair skew beside offset, SS  -35.5 ps      -28.5 ps       -31.9 ps      -25.6 ps
flat pair skew beside offset, FF  --            -25.0 ps       --            -25.2 ps
port registers from mean, SS      39.2 ps       22.1 ps        34.6 ps       26.9 ps
port registers, TT / FF           34.9 / 34.0   19.2 / 23.6    32.9 / 32.0   23.9 / 28.0
sign-off setup / hold             +7.2 / +5.8   +17.4 / +16.3  +2.1 / +16.2  +8.0 / +16.2
hold cells                        6,583         7,559          4,432         6,807
================================  ============  =============  ============  ============

A first trial with only the gate placement and the mean of all registers
still missed the pair skew (-36.1 ps, ``u_core_reset.released`` into lane
0); the gate target and the added round closed it. In revision B the worst
``fbw_data`` setup path rose to +13.1 ps (``fbw_data[285]``).

Spread of each group in ps at SS, TT and FF, 51edb5b and trial:

================  ==============================  ==============================
group             A                               B
================  ==============================  ==============================
candidate input   39.1/44.9/49.3, 30.0/33.8/35.6  32.9/35.3/40.1, 36.2/40.6/48.2
results           27.8/28.9/37.9, 26.3/25.4/34.3  23.1/20.3/28.0, 31.9/32.6/41.4
feature bus west  10.5/6.8/7.4, 11.8/6.2/6.7      8.0/11.1/12.3, 6.9/7.4/9.1
feature bus east  50.5/40.9/41.2, 19.6/18.3/26.7  31.3/29.9/36.3, 19.5/22.1/28.2
facing u_prefix   55.1/37.6/28.4, 26.5/27.9/29.8  59.5/30.8/29.7, 32.2/27.8/28.6
facing u_lane0    44.1/51.5/55.3, 25.6/30.9/33.3  30.5/44.5/50.7, 32.2/34.8/43.7
================  ==============================  ==============================

In revision B the candidate and result groups widened, though every
register stays within 30 ps of the mean. The AHB-Lite registers are on
``hclk`` and lie within 3.3 ps; the fill port has one register on ``clk``.

Delay steps
-----------

The top's delay steps are ``BUFx24`` trunk buffers, so that a step follows
the trunk between corners. A smaller step was measured on the trial's final
layout with the router's extraction, each step with its wire to the next
cell, power at TT:

==========  ========================  =======================
step cell   delay SS / TT / FF, ps    107 steps at TT, mW
==========  ========================  =======================
BUFx24      35.7 / 28.0 / 23.3        1.97
BUFx12f     24.7 / 17.9 / 13.9        1.26
BUFx6f      29.2 / 20.5 / 15.4        --
==========  ========================  =======================

For the same delay ``BUFx12f`` needs 1.46 times the steps, so it would save
about 7% (1.83 mW against 1.97 mW). Its delay falls more from SS to FF
(FF/SS 0.56) than the trunk's (0.65) and the tree's mean arrival (about
0.61), so a group behind ten such steps would come about 13 ps early at FF
and miss the spread of the groups above. The steps stay ``BUFx24``.

What it cost
------------

Hold cells rose at the top: centring the candidate and result registers on
sign-off's mean moved them about 10 ps later, and an input's hold counts
from the reference register's early arrival with no credit for the clock
path that the two share. In the trial of revision B, the candidate input
took 555 to 1,563 hold cells, the result merge 294 to 952 (its output
ports 41 to 348), and the feature bus 1,892 to 2,186. The feature bus's
first stage still runs later against the mean at FF than at SS (A +8 to
+17 ps), so it still takes hold cells at FF.

Not run in the trials: the whole sign-off and flat timing in shift mode and
at TT.

Clean build at 1f4fe43
----------------------

With the re-fitted outlines, the gated sum unit and the reset port
buffers, ``make flat-timing`` on the clean build at ``1f4fe43`` passes 21
of 22 items. Revision B meets the pair skew at SS (-23.6 ps) and FF
(+24.2 ps), revision A meets it at FF (+18.6 ps) and misses it at SS::

  FAIL  skew/a/slow   1561 pairs, skew -43.9 to 37.7, worst beside the offset -34.3
         -34.3 (skew -34.3) u_grant.pass_start_q[0]$_DFF_P_/CLK -> u_lane0/u_candidate.start_q$_DFF_P_/D at u_lane0/pass_start
         +33.7 (skew +33.7) u_lane0/u_candidate.next_free$_SDFF_PP0_/CLK -> u_grant.next_free_q[0]$_DFF_P_/D at u_lane0/next_free

The two pairs run both ways between lane 0 and the pass grant's registers
for lane 0, which lie about 34 ps after the lane's. The trim placed lane 0
4.7 ps before the middle of the top's registers that it meets, which span
31.9 ps at SS as the router measures them (trim log of the build). What the
trim does not see is the spread inside the lane (its registers span about
17 ps) and the difference between the router's extraction and the flat
session's, so a range of 31.9 ps in the top leaves no room for either. The
build at ``f80b1b2``, without the reset port buffers, missed by 1.5 ps on
another pair (the prefix partition's west value broadcast into the west
stage, -31.5 ps).

The miss stood in ``signoff/pending`` after this build.

Second attempt: the pairs as flat timing forms them
---------------------------------------------------

Cause
~~~~~

Read on the top's final layout of the clean build at ``1f4fe43`` (router's
extraction, SS, middle of early and late) and in its flat session of
revision A at SS:

* The pass grant's registers for all four lanes (``pass_start_q``,
  ``next_free_q``) sit in the top's south channel at x = 258 to 287 um,
  over lane 1, not beside each lane's ports, on one tap of 272 registers
  that face the lanes (``clk_tap_3415566``). Below that tap the tree
  builder made four branches; the one that clocks these 10 registers runs
  through a ``BUFx2`` and arrives at 535.5 to 538.3 ps, the other 262
  registers at 523.2 to 527.7 ps.
* The trim aimed that tap by the mean of its registers against the lanes'
  mean at both corners. At FF the tap lay 17.6 ps early, so in the sixth
  round it took a half step, which put it 8.6 ps late at SS, inside its
  10 ps tolerance; the ``BUFx2`` branch came another 10 ps later. In
  revision B the same registers lay at 513.6 ps, near the lanes, and at FF
  in revision A they lay 8 ps from lane 0.
* Lane 0 was aimed at the middle of the top's port registers that it
  meets (candidate link and result link, 502.8 to 534.5 ps) with its mean
  insertion. Its own registers spread over 15 ps (501.6 to 516.6 ps), and
  ``u_candidate.start_q``, which ``pass_start`` feeds, lies at the early
  end (503.2 ps). The pair was therefore 34.3 ps apart while the lane sat
  4.7 ps before the middle that the trim aimed at.
* The trim's view of a partition read its registers 4.2 ps later than flat
  timing (lanes; prefix partition 0.3 ps): the insertion was measured at
  a pin slew of 30 ps, where the top drives the lanes' ``clk`` pins at
  20.5 ps and the prefix partition's at 34.2 ps (SS); the insertion
  changes by 0.178 ps (lane) and 0.169 ps (prefix) for each ps of slew, and
  about 2.5 ps of the difference remains without the correction.

Per lane, the pairs of flat timing at SS spanned 41.6 ps (lane 0), 38.8,
41.7 and 46.7 ps: centred, each would meet 30 ps.

Changes
~~~~~~~

* ``flow/insertion.tcl`` writes, for every port of a partition and each
  corner, the earliest and latest clock arrival of the partition's
  registers behind it, and the insertion's change for each ps of slew at
  the ``clk`` pin (from a second measurement 10 ps faster).
* ``flow/trim_top.tcl`` forms the pairs as flat timing does: each register
  of the top through each partition pin, the partition's register at its
  ``clk`` pin's arrival (corrected for the slew there) plus the pin's
  earliest and latest register, the prefix partition beside its 20 ps
  lead. The partitions' taps and the taps of the top's registers that face
  them are solved together: each in turn takes the choice that brings its
  own worst pair at SS nearest its offset, the others held, until none
  changes; the choices are then made on the layout at once.
* A delay step (``BUFx24``) may change flavour: in RVT it is 9.6 ps later
  at SS (4.5 ps at FF), in SLVT 5.5 ps earlier (2.2 ps), with the same
  outline, pins and wires. The solve takes at most one structural change
  a round (a step off, a ``BUFx2`` or a half step on) and up to three
  flavour moves.
* Each partition's mean arrival is held under the plan's bound (the stated
  arrival plus 10%, ``flow/rau.tcl``) less 2 ps.

Trials
~~~~~~

Each on the partitions of the clean build at ``1f4fe43``, the top from the
same routed layout (identical to the build's, stage by stage), flat timing
in mode func at SS and FF:

=====================================================  ==========  ==========  ==================================
trial                                                  A at SS     B at SS     other items
=====================================================  ==========  ==========  ==================================
clean build at 1f4fe43                                 -34.3 ps    -23.6 ps    --
pairs, partitions first, then interface taps           -27.5 ps    -33.5 ps    B lanes 532.8 ps against 528 (SS)
pairs, interface taps first, then partitions           -33.1 ps    -25.3 ps    --
solved together                                        -21.7 ps    -23.8 ps    B lane 1 333.4 ps against 330 (FF)
solved together, arrival bound less 1 ps, one change   -25.7 ps    -23.0 ps    B lane 1 329.6 ps (FF)
solved together, arrival bound less 2 ps (committed)   -21.7 ps    -25.2 ps    22 of 22, both modes
=====================================================  ==========  ==========  ==================================

Trimmed one after the other on the layout, the two kinds of group chased
each other. Partitions first, the lanes of revision B followed the
interface registers, which the port rounds leave up to 73 ps late, and
their mean arrival ended over the plan's bound. Interface taps first, the
key broadcast's west stage (a tap between the prefix partition and lanes
0 and 1) followed the lanes before these moved and ended 30 ps from them.
Solved together with structural changes of up to six cells, one lane of
revision B moved 31 ps where 10 ps were expected, since the new cells'
wires differ from the old; flavour moves keep every wire and moved as
expected.

Committed trial, sign-off ``--only slack`` of both tops and ``make
clock-groups`` on those runs:

================================  ============  =============  =============  ============
top                               A, 1f4fe43    A, trial       B, 1f4fe43     B, trial
================================  ============  =============  =============  ============
flat pair skew beside offset, SS  -34.3 ps      -21.7 ps       -23.6 ps       -25.2 ps
flat timing items                 21 of 22      22 of 22       21 of 22       22 of 22
port registers from mean, SS      18.4 ps       18.2 ps        19.2 ps        19.4 ps
port registers, TT / FF           21.5 / 27.2   21.4 / 26.8    23.0 / 29.6    22.5 / 29.1
sign-off setup / hold             +10.8 / +5.2  +12.3 / +15.7  +15.6 / +16.1  +17.7 / +1.6
hold cells                        6,553         7,065          4,813          4,654
================================  ============  =============  =============  ============

The worst pairs of the trial at SS: revision A ``cap_return_q[1]`` into
the prefix partition's sequencer (-21.7 ps); revision B the candidate
buffer's ``g_chunk[0].word[23]`` into lane 1's link register (-25.2 ps).
The lanes' mean arrival at FF in revision B is 323.0 to 328.3 ps against
the bound of 330 ps. Revision B's worst hold at sign-off, +1.6 ps at FF,
is a scan path from the candidate buffer into ``u_core_reset.released``
through two hold buffers, which the router read at 16.8 ps or more (its
routed hold margin is 17 ps). The hold cells of revision A rose by 512.

Clock arrival of the registers that face each partition, from the mean of
the top's registers in ps, first/last/mean at SS, TT and FF, clean build at
``1f4fe43`` and trial:

========  ==================================  ==================================  ==================================
group     SS                                  TT                                  FF
========  ==================================  ==================================  ==================================
A lane 0  -19.1/+15.9/-6.1, -18.0/+7.2/-6.8   -10.7/+13.7/-1.6, -10.2/+16.8/-1.5  -9.3/+16.7/+1.4, -8.9/+26.8/+2.6
A lane 1  -19.1/+17.0/-5.7, -18.0/+8.4/-6.5   -10.7/+14.8/-1.5, -10.2/+16.8/-1.5  -9.3/+16.7/+1.3, -8.9/+26.8/+2.4
A lane 2  -17.4/+16.6/-1.9, -17.2/+15.0/-2.6  -10.7/+18.0/+0.3, -10.2/+29.0/-0.4  -9.3/+25.6/+1.8, -8.9/+35.8/+1.2
A lane 3  -24.4/+16.6/-2.2, -18.0/+15.0/-2.5  -10.7/+18.0/+0.4, -10.2/+29.0/+0.1  -9.3/+25.6/+2.1, -8.9/+35.8/+1.9
A prefix  -19.1/+17.0/-3.9, -18.0/+15.0/-7.2  -5.5/+18.0/+2.4, -7.5/+29.0/+0.5    +1.6/+25.6/+6.2, -4.5/+35.8/+5.9
B lane 0  -19.1/+4.3/-10.8, -18.9/+8.6/-5.5   -19.1/+14.6/-5.1, -18.6/+26.6/-0.5  -18.8/+21.7/-1.8, -19.4/+36.1/+2.7
B lane 1  -19.1/+4.3/-10.7, -18.9/+11.8/-5.4  -19.1/+14.6/-5.1, -18.6/+26.6/-0.4  -18.8/+21.7/-1.8, -19.4/+36.1/+2.8
B lane 2  -19.1/+4.3/-9.9, -18.9/+9.0/-7.3    -19.1/+14.4/-6.7, -18.6/+23.1/-4.3  -18.8/+20.2/-4.7, -19.4/+30.2/-1.8
B lane 3  -19.1/+4.3/-10.3, -18.9/+8.2/-7.9   -19.1/+14.4/-6.8, -18.6/+23.1/-4.4  -18.8/+20.2/-4.5, -19.4/+30.2/-1.9
B prefix  -16.5/+2.3/-11.2, -15.4/+11.8/-9.8  -10.8/+14.6/-6.0, -13.9/+26.6/-6.0  -9.7/+20.6/-3.0, -14.0/+36.1/-3.8
========  ==================================  ==================================  ==================================

The groups that face lanes 0 and 1 in revision A narrowed at SS from 35.0
and 36.2 ps to 25.3 and 26.4 ps; the others stayed near 30 ps, and at FF
they widened (revision B's latest register facing lanes 0 and 1, +36.1
ps), since a step in RVT adds 9.6 ps at SS but only 4.5 ps at FF. Flat
timing judges the pairs at SS; at FF the worst pair is +41.1 ps (A) and
+41.0 ps (B), the prefix partition's west key broadcast into the west
stage, reported, not judged. The pass grant's registers stay on one tap
for all four lanes: placing them beside each lane's ports was not tried.


Clean build at 4e5a780
~~~~~~~~~~~~~~~~~~~~~~

The release build: ``make signoff`` from a clean checkout at ``4e5a780``
(the committed trim) exited 0, and its ``make flat-timing`` passed 22 of
22 items. Every stage of both tops is the trial's layout (the databases
are identical from the clock tree stage on), so its figures are those
above::

  PASS  skew/a/slow    1561 pairs (309 with a port or another clock left out), skew -41.7 to 41.2, worst beside the offset -21.7
  PASS  skew/b/slow    1561 pairs (309 with a port or another clock left out), skew -38.6 to 35.6, worst beside the offset -25.2
  PASS  arrival/b/fast each level within 10% of 300 ps

``make clock-groups`` on its whole runs: port registers within 30 ps of
their mean at every corner, worst 26.8 ps (A) and 29.1 ps (B).

Margins that the release spends, with their figures in this build:

* top B hold +1.6 ps at FF (sign-off), a scan path from the candidate
  buffer into ``u_core_reset.released`` through two hold buffers;
* top B port registers 29.1 ps from their mean at FF, against 30 ps;
* revision B's lane 0 at 328.3 ps mean arrival at FF, against the flat
  bound of 330 ps;
* the worst pair at FF, which flat timing reports and does not judge:
  +41.1 ps (A) and +41.0 ps (B).

Top A's hold, +5.2 ps at ``1f4fe43``, is +15.7 ps here.
