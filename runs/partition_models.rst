Partition timing views against flat timing
==========================================

The top is laid out and signed off on the partitions' timing views, one
Liberty file a corner. Flat timing of revision B (``make flat-timing``,
runs/flat_timing.rst) read a hold miss of 18.4 ps at the fast corner on 42
paths from the prefix partition's west broadcast registers to
``u_west_stage``, where the top's own run on the views passes. The views
are not the cause. The flat sessions of the open timer annotate every net
that crosses a partition pin from its driver's side only, and on these
paths that drops 47 ps of delay. Timed flat in the router, which joins the
two parts of such a net, the same paths keep at least 22.8 ps, and the
views agree with that flat timing within 5 ps at every partition pin but
the fill port's, at both corners and in both revisions.

What was run
------------

``make partition-models`` (``scripts/partition_models.mk``) times each
revision at the slow and fast corners twice in the router, on the final
layouts and the same top extraction (``final.spef`` of the top):

* flat: every level's routed netlist, each partition copy with its own
  extraction under its instance name (``read_spef -path``), the top's
  constraints and the SRAM derate, as ``scripts/flat_timing.tcl`` does;
* views: the top with the partitions' views of that corner, as the top's
  own stages load it.

Each session writes the worst path through every data pin of the five
partition copies, and the flat session also the clock arrival of every
register and the register pairs at the partition pins.
``scripts/partition_models.py`` compares the slack through each pin
(view less flat) by interface, and the pair skew by partition copy and
interface. It fails when the two sessions of a corner time different pins
or a table is missing: with 41 rows taken out of a copy of revision B's
view session it printed ``41 pins timed in one session alone`` and exited
with 1. A session takes 2 to 10 seconds on 4 threads. ``make
open-flat-b`` runs the same flat sessions of revision B in the open timer,
as ``make flat-timing`` does, about 25 minutes a session on 2 threads; its
fast session was stopped at 25 minutes, 132 of the lanes' pin rows short.

Cause of the flat miss
----------------------

The path ``u_prefix/u_key_broadcast.west_data[0]`` to
``u_west_stage.key_data[0]`` at the fast corner, three ways::

                                          open timer, flat   router, flat   views
  clk_tap_3214965/Y, load                  7.52 fF            15.12 fF
  u_prefix/clkbuf_0_clk/Y, delay           12.85              24.74
  u_prefix/output1422/Y, load and delay    0.44 fF, 9.50      18.39 fF, 15.26
  hold22393/Y, delay                       11.36              40.18          34.32
  data arrival at key_data[0]/D            330.13             377.07         375.83
  hold slack                               -18.42             +28.90         +27.62

In the open timer the net from ``output1422`` inside the partition to the
top's hold buffer is annotated from the driver's side alone (0.44 fF, the
stub to the partition pin), so the top's 18 fF of wire and its slew are
lost, and the partition's ``clk`` net is annotated from the top's side
alone, so the wire inside the partition up to its clock root is lost. The
summary of that session counts 1,528 drivers annotated only in part. Both
losses make the launch early, which reads as a hold miss on every path out
of a partition and as too much setup slack on the same paths. The router's
flat session reads the joined nets, and its worst hold at the fast corner is
+10.4 ps inside a lane, in both revisions.

The open timer's flat session less the router's, slack through the pins of
revision B, in ps (least / mean / largest):

=======================  ========================  ========================
interface                setup, slow               hold, fast
=======================  ========================  ========================
prefix ``bkw``           +30.9 / +63.3 / +104.6    -47.7 / -32.6 / -18.2
prefix ``bvw``           +28.6 / +64.1 / +92.8     -44.8 / -32.1 / -18.8
prefix ``bke``           +29.1 / +59.7 / +89.6     -43.4 / -30.8 / -17.4
prefix ``bve``           +29.1 / +67.9 / +97.6     -46.1 / -33.6 / -17.3
lanes ``rl``, out        +27.4 / +56.2 / +133.4    -66.6 / -28.9 / -18.1
lanes ``bk``, in         -20.3 / +10.1 / +90.5     -26.3 / +5.0 / +19.1
prefix ``offsets``, in   +2.8 / +20.2 / +53.4      -11.3 / +1.2 / +6.9
=======================  ========================  ========================

In the open timer's flat session every path out of a partition reads 17
to 105 ps less hold slack, at one corner or the other, and 27 to 133 ps
more setup slack at the slow corner; paths into a partition move both ways.

Views against flat timing
-------------------------

Slack through each partition pin, view less flat, in ps (positive where the
view is optimistic), the least, mean and largest over the pins of an
interface, on the clean build at ``51edb5b`` (``make partition-models``):

============  =========  ========  ======================  ======================  ======================  ======================
partition     interface  pins      setup, slow              hold, slow              setup, fast             hold, fast
============  =========  ========  ======================  ======================  ======================  ======================
prefix, B     bkw, bvw   40 each   -2.2 / -1.1 / +0.2       -0.4 / +0.6 / +1.8      -1.0 / -0.3 / +2.0      -2.0 / -0.1 / +0.5
prefix, B     bke, bve   40 each   -1.9 / -1.2 / -0.6       -0.4 / +0.6 / +1.2      -0.9 / -0.4 / +1.0      -2.1 / +0.1 / +0.6
prefix, B     offsets    170       -0.1 / +0.3 / +0.4       -0.5 / -0.4 / -0.0      -0.3 / +0.0 / +0.1      -0.1 / +0.0 / +0.4
prefix, B     pf         267       -22.6 / -22.2 / -22.0    +21.0 / +21.1 / +21.5   -3.3 / -2.9 / -2.8      +3.7 / +3.8 / +4.1
prefix, A     bkw, bvw   40 each   -1.1 / -0.3 / +2.1       -2.6 / -0.1 / +1.0      -1.1 / +0.1 / +3.6      -3.8 / -0.3 / +0.7
prefix, A     bke, bve   40 each   -1.2 / -0.5 / -0.1       -0.4 / +0.1 / +0.8      -0.9 / -0.3 / +0.8      -1.4 / -0.1 / +0.2
prefix, A     offsets    170       -0.3 / -0.1 / +0.0       -0.0 / +0.1 / +0.3      -0.2 / +0.0 / +0.1      -0.1 / +0.0 / +0.2
prefix, A     pf         267       -16.7 / -16.7 / -16.7    +16.8 / +16.8 / +16.8   +0.5 / +0.5 / +0.5      +3.2 / +3.2 / +3.2
lanes         bk, bv     156 each  -1.0 / +2.3 / +2.7       -3.1 / -2.6 / +0.8      -2.6 / +0.8 / +1.2      -1.3 / -0.9 / +2.6
lanes         cl         260       +2.5 / +2.6 / +2.6       -3.1 / -3.0 / -3.0      +1.0 / +1.0 / +1.1      -1.3 / -1.2 / -1.1
lanes         rl out     260       -4.1 / -3.3 / -3.1       +2.4 / +2.6 / +3.3      -1.9 / -1.4 / -1.2      +0.9 / +1.0 / +1.4
lanes         next, cap  4 each    -3.8 / -3.4 / -3.1       +2.5 / +2.8 / +3.1      -1.8 / -1.6 / -1.3      +1.0 / +1.1 / +1.3
============  =========  ========  ======================  ======================  ======================  ======================

The lanes' rows hold for both revisions (the lanes are the same, and the
figures differ by under 0.5 ps); the prefix partition's control inputs
(``pass``, ``cap``, ``tile``, reset) lie within 0.6 ps in both. The lane
views read the partition's clock about 3 ps later than flat timing at the
slow corner and about 1 ps at the fast corner: inputs gain setup and lose
hold by that much, outputs the other way. The fill port's rows (``pf``) are
no fault of the view: their paths start at the top's ports, whose budgets
count from the mean clock arrival of the session's registers, and in the
flat session that mean takes in the partitions' registers too.

What a timing view could drop was each seen to be carried: the views give an early and a late arc for every output (early in
the group with an ``sdf_cond``, 7.7 ps below the late one at
``bkw_data[0]``, slow), the common clock path of a partition output path is
credited the same in both sessions (13.45 ps on the path above), the arcs
are tables over the clock pin's slew (0 to 310 ps, with 22 ps at the top)
and the load (2.5 to 92 fF, with 18.4 fF on ``bkw_data[0]``).

The hold that integration can count on at the west broadcast is what
sign-off reads at the top with the views: 9.6 ps (``bkw``) and 12.5 ps
(``bvw``) at the fast corner in revision B. The router reads them 11.7 ps
higher on average with its own extraction (runs/flow_correlation.rst).

Pair skew at the partition pins
-------------------------------

Skew is the capturing register's clock arrival less the launching one's,
each midway between early and late, from the router's flat sessions at the
slow corner, beside the designed 20 ps by which the prefix partition comes
before the other levels (the stated target is 30 ps). The tap is the change
of the top's registers on that interface that centres its mean on zero
(negative is earlier), and the last column the largest deviation that
would be left.

=========  ==================  =======  =========================  ========  ======
revision   interface           pairs    skew (least / mean /       top tap   left
                                        largest)
=========  ==================  =======  =========================  ========  ======
B          prefix ``bkw``      41       +6.8 / +10.7 / +12.7       -10.7     3.9
B          prefix ``bvw``      41       +6.2 / +9.2 / +12.7        -9.2      3.5
B          prefix ``bke``      41       -12.4 / +4.2 / +11.5       -4.2      16.6
B          prefix ``bve``      41       -16.3 / -9.7 / +10.7       +9.7      20.4
B          prefix ``offsets``  170      -6.6 / +4.1 / +26.7        +4.1      22.7
B          prefix ``pass``     66       -25.8 / -13.1 / -5.0       -13.1     12.7
B          prefix ``cap``      8        -29.4 / -19.7 / -8.2       -19.7     11.4
A          prefix ``bkw``      41       +55.9 / +66.4 / +73.4      -66.4     10.5
A          prefix ``bvw``      41       +59.7 / +67.3 / +73.3      -67.3     7.7
A          prefix ``bke``      41       +24.8 / +31.3 / +38.6      -31.3     7.3
A          prefix ``bve``      41       +31.7 / +34.3 / +38.6      -34.3     4.3
A          prefix ``offsets``  170      -44.6 / -33.2 / -23.1      -33.2     11.4
A          prefix ``pass``     66       -62.7 / -54.1 / -38.0      -54.1     16.1
=========  ==================  =======  =========================  ========  ======

The lanes, mean skew of each copy (lanes 0, 1, 2, 3), in ps:

=========  ======================  =======  ===============================  ========
revision   interface               pairs    mean, lanes 0 / 1 / 2 / 3        left
=========  ======================  =======  ===============================  ========
B          ``bk``, in              40 each  -17.2 / -14.8 / -10.2 / -16.2    18.1
B          ``bv``, in              40 each  -13.7 / -11.2 / -5.5 / -11.5     18.4
B          ``rl``, out             129      +23.3 / +20.8 / +19.0 / +26.6    6.9
B          ``cl``, in              66       +20.4 / +22.8 / +25.2 / +19.2    51.8
B          ``pass``, in            4        -33.2 / -30.8 / -27.1 / -33.3    3.0
A          ``bk``, in              40 each  -34.2 / -28.8 / -11.8 / -14.6    17.1
A          ``bv``, in              40 each  -31.4 / -26.1 / -8.2 / -10.9     17.8
A          ``rl``, out             129      -1.0 / -6.4 / +9.9 / +12.3       6.9
A          ``cl``, in              66       +6.0 / +11.3 / -5.0 / -7.7       39.6
A          ``pass``, in            4        -12.6 / -7.2 / -23.5 / -25.3     4.2
=========  ======================  =======  ===============================  ========

For an input of a lane the top's tap moves by the mean, for an output by
its negative. In revision B the west stage (``u_west_stage``) captures the
prefix partition's west copy about 10 ps late and launches to lanes 0 and 1
11 to 17 ps late, so 12 ps off its tap leaves both within 6 ps of centre.
The east stage cannot be centred on both sides with one tap: the lanes want
it 5 to 16 ps earlier, the prefix partition's value copy 10 ps later. The
result merge captures the lanes' result links 19 to 27 ps late, and the
pass grant reaches the lanes 27 to 33 ps late, so those taps should move
earlier by as much, lane by lane. The candidate link (``cl``) spreads over
72 ps in each lane, so no single tap centres it: its registers need taps of
their own.

In revision A the prefix partition itself is early. Its registers' mean
arrival is 491.4 ps at the slow corner, against 548.3 ps for the top's and
531.8 to 550.8 ps for the lanes', 37 ps earlier than the designed 20 ps
offset, and its inputs (-33 to -54 ps) and outputs (+31 to +67 ps) both
show it. The trunk to its clock pin should carry about 37 ps more, after
which the west stage needs about 30 ps less.

Changes proposed
----------------

* Flat timing: time the flat sessions in the router, whose
  ``read_spef -path`` joins each net at the partition pins (2 to 10 seconds
  a session against 2 to 4 minutes in the open timer), or feed the open
  timer one SPEF per net. The flat hold figures recorded so far, and the
  flat setup figures of paths out of a partition, are not to be used.
* Timing views: no change to how they are written is needed for accuracy.
  Integration should allow 3 ps at the lanes' output and input pins for the
  view's clock at the slow corner, 2 ps at the fast corner.
* Top clock taps: as in the tables above, at the slow corner. At the fast
  corner the means differ from the slow corner's by up to 17 ps (the lanes'
  ``next``, +17.2 against +33.7 ps in revision B), so a tap set at the slow
  corner leaves up to that much at the fast one.

Not checked
-----------

Shift mode and the typical corner were not timed. The open timer's flat
sessions were repeated for revision B only, and the fast one not to the
end. The cause of the
lane views' 3 ps was not traced into the view writer. The tap changes were
not tried in the flow: each moves the other interfaces of the same
registers, which the table shows only per interface.
