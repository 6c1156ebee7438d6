Flat timing and clock skew across the levels
============================================

The top is timed here as one flat design with its partitions, which the
top's own sign-off does not do: there the partitions are their Liberty
views, and the top's clock figures count only its own registers. Each
session reads the routed netlist of every level, links the top, reads the
top's extraction and each partition copy's extraction under its instance
name (``read_spef -path u_lane0`` and so on), then the mode's top
constraints and the partitions' SRAM derate. There is one session for each
revision, mode and corner, eight in all, each about 10 seconds on 3 threads
in the router.

What was run
------------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in the router, one
session after another, and then ``scripts/flat_timing.py``, which judges
them and prints ``N passed, N failed``. A session writes its worst and total
negative slack, the worst slack of the paths between registers, the worst
paths, the 20 worst paths that cross a partition pin, the rising clock
arrival (early and late) at every register and SRAM clock pin, and the
register pairs at every partition pin. The judge fails a session whose
paths between registers have a negative slack; from the functional mode, a
revision whose level means miss the stated arrival (about 500 ps in
revision A and 480 ps in revision B at the slow corner, 320 ps and 300 ps
at the fast corner, with the prefix partition 20 ps earlier) by more than
10%, or whose
register pairs across a partition pin are skewed by more than 30 ps beside
that offset at the slow corner. Skew is the capture register's arrival less
the launch register's, each taken midway between early and late.

The figures below are those of the layouts of the clean build at
``a7d121c`` (``make signoff`` from an empty build folder), where
``make flat-timing`` passed 22 of 22 items.

Two changes of method
---------------------

The sessions used to run in the open timer, which annotates a net that
crosses a partition pin from its driver's side only (1,528 drivers in
part): every path out of a partition lost up to 47 ps, and revision B read
a hold miss of 18.4 ps on the prefix partition's west broadcast that the
views did not show. The router joins the two parts of such a net, and the
sessions now report no driver annotated in part (24 drivers are left
without parasitics in every session, which was not traced). The run record
"Partition timing views against flat timing" compares the views with flat
timing pin by pin: within 5 ps everywhere but the fill port.

Port budgets count from the mean clock arrival of the level's own
registers. A flat session takes the mean over every level's registers, 30
to 40 ps earlier than the top's own at the slow corner in the clean build
at ``3591e57``, so the top's output ports read up to 11.4 ps short there
(``res_data[99]``) although the top's sign-off met them. The judge
therefore takes the paths between registers, and reports the worst over
all paths beside them.

Partitions trimmed on the routed layout
---------------------------------------

The clean build at ``3591e57`` missed the 30 ps in both revisions (-69.0 ps
in A, -59.5 ps in B). Its worst pairs ran from the candidate buffer's
registers, port registers held at the mean of the top's port registers plus
the 12 ps capture lag, to the lanes' link registers: the lanes sat 30 to
46 ps before them, since the partitions' taps had only been balanced on the
placement's estimates and had never been trimmed. Pairs from the core reset
register (-47 ps) and from the tile's offset registers into the prefix
partition (-40 ps) missed for the same reason.

The clock trim stage (``flow/trim_top.tcl``) now trims the partitions too,
after the port registers: each partition's tap gains small buffers
(``BUFx2``, about 31 ps at the slow corner) or half steps (``BUFx3`` in
SLVT, about 17 ps) until the partition's registers (its ``clk`` pin's
arrival plus its own insertion delay) sit at the middle of the range of
arrivals of the top's registers it meets. The interface taps and the clock
gates below them follow their partitions. Each variant below was run from
the clean build's routed databases of ``3591e57`` through the trim and final
stages on 3 threads, and judged by the functional sessions of the flat
timing (worst pair beside the designed offset, slow corner):

==========================================================  ==========  ==========
variant of the trim                                         A           B
==========================================================  ==========  ==========
clean build at ``3591e57`` (no trim of the partitions)       -69.0       -59.5
one shift before the rounds, to the mean of the port         -48.5       not run
registers that a partition meets, ``BUFx2`` only
partitions in every round, to the middle of their port       -26.2       -43.1
registers, half steps
port registers first, then the partitions, interface taps    +25.6       -43.2
and the gates below them, each gate to its partitions
as above, each gate first to its tap's latest gate           +35.7       -28.0
as above, every register of the top counted for every        -34.3       -36.5
partition
lanes to their port registers, the prefix partition to      +25.0       -30.8
every register it meets
as above, eight rounds for the partitions, not five         not run     +34.0
as above, half steps for interface taps too (committed)     -25.2       -29.9
==========================================================  ==========  ==========

What each change answered:

* ``BUFx2`` alone is too coarse: lanes 0 and 1 of revision A needed about
  20 ps, half a step, and were left where they were. The half step mends it.
* In one loop with the port registers, the partitions chased the port taps,
  which kept gaining small buffers: revision B's arrival rose by 27 ps over
  five rounds (trim report; not timed flat). The port registers are
  therefore trimmed first.
* Revision B's tile offset registers sat in two clusters 42 ps apart: one
  copy of their clock gate has two levels of buffers below it, the others
  one. A gate can only gain delay, so the late copy could not be mended
  against the partition; the gates under an interface tap now first meet
  the tap's latest gate, and the tap then loses the delay that this adds.
* The prefix partition meets only two port registers; aimed at them it
  stayed 36 ps before the grant registers between it and the lanes (A,
  +35.7 ps). It now aims at every register of the top that it meets, less
  its 20 ps lead. Counting every register for the lanes as well made the
  lanes and the interface taps pull each other (A -34.3, B -36.5 ps), so the
  lanes count port registers alone.
* The tile's offset registers in revision B then sat 14 ps after their aim
  (+34.0 ps), which a whole step could not mend; interface taps take half
  steps too.

The partitions now arrive later, and with them every level: the plan's
stated arrival of revision B, 440 ps, came from layouts before the trim
stage, and every level of revision B now sits at 450 to 495 ps. The plan
now states 480 ps for revision B at the slow corner and 320 ps for revision
A at the fast corner, where the lanes come 10 ps after the top's mean. The
specification sets no insertion target; the judge holds every level within
10% of one statement, which is what the plan's clocking asks.

Slack
-----

Worst slack in ps between registers (judged), over all paths, and over the
paths across a partition pin:

=========================  ============  ==========  ===========
session                    registers     all paths   crossing
=========================  ============  ==========  ===========
A, func, slow, setup       22.3          12.9        12.9
A, func, slow, hold        29.4          29.3        47.9
A, func, fast, setup       391.9         189.2       237.3
A, func, fast, hold        10.4          10.4        19.0
A, shift, slow, hold       29.4          29.3        47.9
A, shift, fast, hold       10.4          10.4        19.0
B, func, slow, setup       23.5          8.2         94.5
B, func, slow, hold        30.9          30.9        46.1
B, func, fast, setup       410.4         169.8       279.3
B, func, fast, hold        10.4          10.4        17.4
B, shift, slow, hold       30.9          30.9        46.1
B, shift, fast, hold       10.4          10.4        17.4
=========================  ============  ==========  ===========

Shift mode's setup slack is over 180 ps at both corners in both revisions.
With the partitions clocked later, the paths across a partition pin went
from 8.3 to 12.9 ps of setup in revision A and from 58.1 to 94.5 ps in B at
the slow corner, and lost hold at the fast corner (22.8 to 19.0 ps in A,
20.1 to 17.4 ps in B), which the trim stage's hold repair covered.

Clock arrival
-------------

Mean arrival at each level's registers, in ps:

==========  =========  =========  =========  =========
level       A, slow    A, fast    B, slow    B, fast
==========  =========  =========  =========  =========
top         533.7      324.4      492.1      302.9
u_prefix    497.6      304.0      467.5      282.2
u_lane0     527.7      334.3      489.2      308.1
u_lane1     526.9      333.4      489.0      307.9
u_lane2     525.9      330.8      483.3      301.3
u_lane3     524.4      329.4      483.0      301.1
==========  =========  =========  =========  =========

Every level lies within 10% of the stated arrival. Against the clean build
at ``3591e57`` the lanes come 30 to 43 ps later at the slow corner and the
prefix partition 30 ps later, and the top's own mean moved by 5 ps.

Skew
----

============  ===================  ==========================  ===========
revision      corner               skew, least to largest      worst beside
                                                               the offset
============  ===================  ==========================  ===========
A             slow (judged)        -45.2 to +43.1 ps           -25.2 ps
A             fast                 -39.8 to +39.1 ps           +20.3 ps
B             slow (judged)        -36.9 to +25.9 ps           -29.9 ps
B             fast                 -35.5 to +31.0 ps           -22.6 ps
============  ===================  ==========================  ===========

Both revisions meet the 30 ps, revision B by 0.1 ps. The worst pairs::

  -25.2 (skew  -45.2) u_tile.offsets[131]$_DFF_P_/CLK -> u_prefix/u_mask.table_entry[13][1]$_SDFF_PP0_/D at u_prefix/offsets[131]
  -29.9 (skew   -9.9) u_prefix/u_value_broadcast.east_data[28]$_SDFF_PP0_/CLK -> u_east_stage.value_data[28]$_DFF_P_/D at u_prefix/bve_data[28]

The margin in revision B is thin: what is left is the registers' own
spread inside each level (in revision B at the slow corner, the prefix
partition's registers over 28 ps and the top's over 37 ps), which the taps
do not reach. A trim of the leaf trees themselves, or of the prefix
partition's own tree, would be the next step; it is untried.

The earlier record of these sessions, on the open timer and older layouts,
read hold misses of 0.0 ps (A) and 18.4 ps (B); both came from the nets
annotated in part.

Clean build at 51edb5b
----------------------

The flow of release 1.1 (``make flat-timing`` in the clean build at
``51edb5b``) misses the pair skew in both revisions: 20 of 22 items pass,
and every setup and hold item passes::

  FAIL  skew/a/slow   1561 pairs, skew -55.5 to 29.7, worst beside the offset -35.5
         -35.5 (skew -55.5) u_tile.offsets[131]$_DFF_P_/CLK -> u_prefix/u_mask.table_entry[13][1]$_SDFF_PP0_/D
  FAIL  skew/b/slow   1561 pairs, skew -40.6 to 21.4, worst beside the offset -31.9
         -31.9 (skew -11.9) u_prefix/u_key_broadcast.west_beat[0]$_SDFF_PP0_/CLK -> u_west_stage.key_beat[0]$_DFF_P_/D

In revision A the top's registers that exchange data with the prefix
partition span 59.9 ps at the slow corner after the trim (trim log of the
build), and the trim puts the partition at their middle, so the outermost
pair stands 30 ps off before the partition's 20 ps lead. The span comes
from the capture lag, which that flow sets to 0: the input capture
registers then take the early tier's aim. One trial put the lag back to
12 ps on the same partitions (the top of revision A from its clock tree
stage, flow otherwise of ``51edb5b``). The span fell to 27.7 ps, but the
pair skew still missed by 1.0 ps, on another pair, and the flow's setup
fell to +0.2 ps:

===========================  ======================  ======================
top of revision A            capture lag 0           capture lag 12
===========================  ======================  ======================
registers facing u_prefix    59.9 ps                 27.7 ps
pair skew beside offset      -35.5 ps                +31.0 ps
worst pair                   ``u_tile.offsets``      ``u_core_reset``
                             into the mask table     into lane 0
setup, flow, slow            +12.4 ps                +0.2 ps
hold cells                   6,583                   7,732
===========================  ======================  ======================

Both are open (``signoff/pending``).

Release 1.1, clean build at 4e5a780
-----------------------------------

Both items above were taken up in release 1.1: the clean build at
``1f4fe43`` met revision B's pair skew (-23.6 ps) and missed revision A's
(-34.3 ps, the pass grant into lane 0), and the trim on the pairs that
flat timing forms (run record "Top clock arrival by register group",
second attempt) closed it. ``make flat-timing`` of the release build's
``make signoff`` passed 22 of 22 items:

========================  =============  =============
item                      A              B
========================  =============  =============
pair skew beside offset   -21.7 ps (SS)  -25.2 ps (SS)
worst pair at FF (info)   +41.1 ps       +41.0 ps
setup, func, slow         +28.5 ps       +22.7 ps
hold, func, slow          +25.9 ps       +1.9 ps
setup, func, fast         +388.0 ps      +399.3 ps
hold, func, fast          +9.6 ps        +3.5 ps
lanes' mean arrival, SS   517.1-520.4    510.8-521.5
lanes' mean arrival, FF   325.2-332.5    323.0-328.3
========================  =============  =============

Revision B's hold at SS (+1.9 ps) is a scan path inside the top, from the
feature bus's ``valid_stage2`` into a data register of the same stage,
whose clocks arrive 99 ps apart (467.4 and 566.7 ps, with 41.2 ps of
common path credit); both modes read it alike. Revision B's lanes stay under the fast corner's bound of
330 ps, which the trim now holds them to less 2 ps.
