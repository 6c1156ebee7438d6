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

=================================  ============  ============  ============  ============
top                                A, 51edb5b    A, trial      B, 51edb5b    B, trial
=================================  ============  ============  ============  ============
flat pair skew beside offset, SS   -35.5 ps      -28.5 ps      -31.9 ps      -25.6 ps
flat pair skew beside offset, FF   --            -25.0 ps      --            -25.2 ps
port registers from mean, SS       39.2 ps       22.1 ps       34.6 ps       26.9 ps
port registers, TT / FF            34.9 / 34.0   19.2 / 23.6   32.9 / 32.0   23.9 / 28.0
sign-off setup / hold              +7.2 / +5.8   +17.4 / +16.3 +2.1 / +16.2  +8.0 / +16.2
hold cells                         6,583         7,559         4,432         6,807
=================================  ============  ============  ============  ============

A first trial with only the gate placement and the mean of all registers
still missed the pair skew (-36.1 ps, ``u_core_reset.released`` into lane
0); the gate target and the added round closed it. In revision B the worst
``fbw_data`` setup path rose to +13.1 ps (``fbw_data[285]``).

Spread of each group in ps at SS, TT and FF, 51edb5b and trial:

==================  =============================  =============================
group               A                              B
==================  =============================  =============================
candidate input     39.1/44.9/49.3, 30.0/33.8/35.6  32.9/35.3/40.1, 36.2/40.6/48.2
results             27.8/28.9/37.9, 26.3/25.4/34.3  23.1/20.3/28.0, 31.9/32.6/41.4
feature bus west    10.5/6.8/7.4, 11.8/6.2/6.7      8.0/11.1/12.3, 6.9/7.4/9.1
feature bus east    50.5/40.9/41.2, 19.6/18.3/26.7  31.3/29.9/36.3, 19.5/22.1/28.2
facing u_prefix     55.1/37.6/28.4, 26.5/27.9/29.8  59.5/30.8/29.7, 32.2/27.8/28.6
facing u_lane0      44.1/51.5/55.3, 25.6/30.9/33.3  30.5/44.5/50.7, 32.2/34.8/43.7
==================  =============================  =============================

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

The next step is to aim each partition at the registers of the top that it
forms pairs with, register by register with the partition's own arrival at
each port register, as flat timing pairs them, or to narrow the top's
registers that meet lane 0 (the pass grant against the candidate link) to
well under 30 ps. Neither was tried. The miss stands in ``signoff/pending``.
