Flow timing against sign-off
============================

The last stage of the flow reports setup and hold slack of every level at
the slow and fast corners. Sign-off extracts the final layout again and
times it one corner a session. On the final layouts the two differ by up to
12 ps of worst slack and by up to 17 ps at single endpoints near failing,
and revision B's top, which the flow read at +10.5 ps, misses setup at
sign-off by 1.3 ps on ``cand_data[205]`` to
``u_candidate.g_chunk[7].word[13]``.

What was run
------------

``make flow-correlation`` (``scripts/correlation.mk``) runs six sessions of
the router for each level on the flow's ``final.odb``, each a step nearer to
sign-off, and ``scripts/flow_correlation.py`` compares the worst slack of
every endpoint with sign-off's slack of the same endpoint
(``timing/func/SS`` and ``FF`` of the run), by interface: the top's port
groups by prefix, the partitions' pins by prefix, and paths inside a level.

==========  ================================================================
session     setup
==========  ================================================================
flow        the final stage's own: its libraries, both corners in one
            session, its constraints and its extraction
each        as flow, the extraction read once for each corner
budgets     as each, and a partition's constraints read again after the
            parasitics, as the top's stages already do
extraction  as budgets, with sign-off's extraction of the same layout
slow, fast  as extraction, with one corner a session
==========  ================================================================

The layouts are those that the whole sign-off runs read (``rau_lane``,
``rau_prefix-a``, ``rau_prefix-b``, ``rau-a``, ``rau-b``): each
``final.def`` has the checksum that the run's report lists. A session takes
5 to 20 seconds on 4 threads, the whole target about two minutes. Sign-off
counts each endpoint of all five runs, and the sessions time the same
endpoints, none more or fewer. The comparison fails when they do not, or
when a table is missing: with the lane's flow session cut to 1,000 rows it
printed ``74117 endpoints timed by sign-off alone`` and exited with 1.

The path of revision B
----------------------

Stage by stage, the flow's report and sign-off's
(``timing/func/SS/setup.rpt``) differ in the launch of the input delay::

  flow      539.96  clock network delay to u_east_stage.value_data[31]/CLK
  sign-off  555.39  clock network delay to u_feature_bus.data_stage2[183]/CLK
  flow      1340.34 ^ u_candidate.g_chunk[7].word[13]$_DFF_P_/CLK
  sign-off  1344.30 ^ u_candidate.g_chunk[7].word[13]$_DFF_P_/CLK

=====================================  ========  ========  ==========
part of the path, ps                   flow      sign-off  on slack
=====================================  ========  ========  ==========
reference register, late arrival       539.96    555.39    -15.4
data path from the port                383.98    384.28    -0.3
capture clock                          1340.34   1344.30   +4.0
library setup                          18.75     18.89     -0.1
slack                                  +10.64    -1.33     -12.0
=====================================  ========  ========  ==========

The input delay counts from the register whose clock arrival (midway
between early and late) lies nearest the mean of the top's registers, and
launches at that register's late arrival. Two things move it.

Extraction. The flow's parasitics come from the router's own extractor,
sign-off's from OpenROAD's on the DEF. ``scripts/extract_def.tcl`` run in
OpenROAD on ``build/rau_b/final.def`` gave sign-off's ``SS.spef`` exactly,
apart from its date line; the same script in the router gave a file 30%
smaller::

  DEF=build/rau_b/final.def SPEF=OUT.spef \
    BLOCK_LEFS="build/rau_lane/views/rau_lane.lef build/rau_prefix_b/views/rau_prefix.lef" \
    openroad -no_splash -no_init -threads 4 -exit scripts/extract_def.tcl

On revision B's top the router's extraction carries 6.8% more capacitance in all (4.8% on clock nets), yet
its clock arrives earlier: the mean arrival at the top's registers is
508.8 ps at the slow corner against 518.7 ps with sign-off's. With
sign-off's extraction in the flow's own session the path reads -1.75 ps.

Corners in one session. With both corners loaded, the constraints pick the
register nearest the mean at both corners at once, where sign-off picks one
at each corner alone. Registers within 5 ps of the mean differ in their
spread from early to late by up to 13 ps (half spreads of 32.6 to
39.2 ps), so the pick moves every port budget of the top. In revision B the
flow's pick (539.96 ps late) lies 4.5 ps before the register nearest the
mean at the slow corner alone (``u_result.res_data[40]``, 544.44 ps): with
its own extraction and the slow corner alone (one more session of the same
script), the flow reads +6.0 ps. In revision A, with sign-off's
extraction, the pick in a two-corner session reads the top 12.6 ps worse
than sign-off (+0.8 against +13.4 ps).

The partitions have a third cause. Their last stage reads the constraints
before it extracts, so the reference register comes from a clock tree
without wires: revision A's prefix partition took
``u_key_mux.word[100]``, 10 ps above the mean, where sign-off took
``gen_bank[5].u_bank.addr[1]``. Every port path of that partition moves by
the difference: inputs read 11 to 15 ps too much hold slack at the slow
corner and 6 to 9 ps at the fast corner, its broadcast outputs 16 to 21 ps
too little at the fast corner, and setup reads 10 ps too little. With the
constraints read again after the parasitics, its worst slacks lie within
3.3 ps of sign-off's, and no endpoint near failing reads more than 5.7 ps
better than at sign-off.

Once the extraction is sign-off's and one corner is loaded a session, no
endpoint of any level reads more than 1.2 ps better in the flow than at
sign-off. Some read worse: output ports (below), and single hold paths at
the slow corner, up to 28 ps in the lane
(``u_softmax.u_difference.aligned[25]``) and 18 ps at the top (a
register's own loop, ``u_ahb.offset_word[10][6]``), which were not traced
further. What did not move the figures: reading the extraction once or
once for each corner, reading it again after the
constraints' port loads (no endpoint moved), the SRAMs' typical-only view
and its 10% derate (the same constraints in both, and the partitions agree
within 1 ps), and clock propagation (both propagate every clock).

Figures
-------

Flow less sign-off, in ps. Worst is the difference of the worst slacks;
near is the largest difference at one endpoint among those that sign-off
reads under 60 ps, positive where the flow is optimistic.

==============  ================  ================  ================  =================
level           setup slow,       hold slow,        hold fast,        after budgets,
                worst / near      worst / near      worst / near      near: setup, hold
==============  ================  ================  ================  =================
rau_lane        -5.7 / -2.6       -2.7 / +4.6       -0.7 / +4.6       -2.6, +4.6
rau_prefix A    -10.9 / -10.6     +12.6 / +15.0     +6.8 / +8.6       +1.1, +5.7
rau_prefix B    -2.5 / +0.2       +0.6 / +4.3       -2.1 / +5.3       -1.6, +5.9
rau A           -3.2 / +6.6       +0.9 / +7.2       +2.3 / +13.0      (the same)
rau B           +11.8 / +14.6     +0.0 / +9.4       +8.7 / +16.9      (the same)
==============  ================  ================  ================  =================

At the top, the largest differences near failing lie at revision B's
candidate input (+13.5 ps setup), the feature bus input (+13.1 ps setup,
+12.8 ps hold at the fast corner), the lanes' result and candidate links
(+16.9 and +15.7 ps hold at the fast corner) and the prefix partition's
west broadcast (+14.0 ps hold at the fast corner, where sign-off reads
9.6 ps).

Output ports read far worse in the flow than at sign-off, by 65 ps at the
top's slow corner, 42 ps at its fast corner and 12 to 27 ps at the
partitions' outputs, even on sign-off's extraction with one corner loaded.
Both timers take an output's required time from the reference register,
but the router takes that register's early arrival for setup and its late
arrival for hold, with the common path credited, while sign-off's timer
takes the late arrival for setup and the early one for hold, as an
OpenROAD session on sign-off's own database and extraction of revision B
showed::

  router    1374.71 ^ u_feature_bus.data_stage2[183]$_DFF_P_/CLK   setup on res_valid  +4.28
  sign-off  1448.23 ^ u_feature_bus.data_stage2[183]$_DFF_P_/CLK   setup on res_valid  +69.78

The flow is therefore pessimistic at every output by the reference
register's spread from early to late less the common path (73.5 less
8.0 ps here), which costs repair effort and no failure.

Margins
-------

The flow repairs the top with 10 ps of setup margin and 12 ps of hold
margin on the routed layout, and the partitions with 10 ps and 15 ps. As
the flow stands, these margins would cover the figures above:

* top: setup 15 ps (revision B reads 14.6 ps optimistic near failing),
  hold 17 ps (16.9 ps);
* partitions: setup 0 ps (the flow reads them pessimistic), hold 15 ps
  (revision A's prefix partition, 15.0 ps at the slow corner).

With each partition's constraints read again after its parasitics in the
clock tree, global route and final stages, as ``read_budgets`` does at the
top, the partitions need a hold margin of 6 ps (5.9 ps in revision B's
prefix partition). The rest is the extraction and, at the top, the corners
in one session. A final report from an OpenROAD extraction of the written
DEF, timed one corner a session, would read what sign-off reads within
1 ps, so that a miss shows in the flow; the repairs themselves still see
the router's extraction and keep the margins above.

Revision B's miss needs 1.3 ps. The port side of the path carries four hold
buffers ahead of the input buffer that serves ``word[13]`` of chunks 3, 7
and 11, and the path from ``cand_data[205]`` to chunk 7 keeps 117 ps of
hold slack at the fast corner on sign-off's extraction (69 ps to chunk 11,
the least of the three). Taking out one of the four (``hold21901``, 29 ps
at the slow corner) meets setup and leaves about 55 ps of hold.

Candidate registers
-------------------

Each candidate data bit feeds the same word of three chunks (chunk c,
c + 4 and c + 8). A chunk's pins span 20 um of the south edge, but its
registers are spread over the whole candidate region, about 95 um wide, so
the distance from a pin to its register runs from 1.5 to 93.5 um in
revision B (median 29.8 um) and from 1.9 to 95.1 um in A (median 31.9 um),
measured from the pin's centre to the register's. Farthest stand the
registers of chunks 0, 4 and 8, whose pins lie at the region's west end (x
268 to 288 um): 20 registers in revision B (29 in A) lie more than 80 um
east of their pins, all of bits 47 to 63, for example ``cand_data[55]`` to
``g_chunk[8].word[55]`` at 93.5 um. They keep 33.5 to 135.8 ps of setup
slack in revision B, so distance alone does not set the worst paths, whose
hold buffers weigh more. The failing register stands 59.6 um west of its pin
(pin at x 333.2 um, register at x 283.9 um), and the worst register of each
chunk lies 2.7 to 77.7 um from its pin. ``make flow-correlation`` prints
these figures by chunk from the slow session's ``reach.tsv``.

After the change
----------------

The top now repairs setup to 15 ps and hold on the routed wires to 17 ps,
and the layouts were rebuilt with the feature bus fences, the strip's walls
and the clock trim (runs "Slew at the top" and "Port skew at the top").
Candidate words fenced over their pins overflowed global route in the south
channel (up to 1032% at (342.0, 12.5) um) and were taken back, so the
candidate registers still spread over the candidate region. In the clean
build at 3591e57 the candidate input no longer sets revision B's worst
path:

==========  ====================  ====================  ===================================
revision    flow's final stage    sign-off, setup SS    worst path at sign-off
==========  ====================  ====================  ===================================
A           +15.9 ps              +12.1 ps              ``cand_data[248]`` to
                                                        ``u_candidate.g_chunk[3].word[56]``
B           +8.6 ps               +14.4 ps              ``fbw_data[182]`` to
                                                        ``u_feature_bus.data_stage1[182]``
==========  ====================  ====================  ===================================

Hold at sign-off is +12.2 ps in revision B at the fast corner (the flow read
+16.9 ps) and +10.2 ps at the fast corner in revision A (the flow read +17.1 ps).

The clean build at ``a7d121c`` changed only the top's clock trim, which now
also brings the partitions to the top's port registers. Its tops, whole
runs at ``a7d121c``:

==========  ====================  ====================  ===================================
revision    flow's final stage    sign-off, setup SS    worst path at sign-off
==========  ====================  ====================  ===================================
A           +17.4 ps              +12.5 ps              ``cand_data[248]`` to
                                                        ``u_candidate.g_chunk[3].word[56]``
B           +2.7 ps               +7.0 ps               ``fbw_data[182]`` to
                                                        ``u_feature_bus.data_stage1[182]``
==========  ====================  ====================  ===================================

Hold at sign-off is +11.6 ps (A) and +16.3 ps (B) at the fast corner, where
the flow read +14.5 and +17.1 ps. Revision B's feature bus input reads
4.3 ps worse in the flow than at sign-off, as at ``3591e57`` (5.8 ps); the
tables above were not made again for this build.


Clean build at 51edb5b
----------------------

``make flow-correlation`` on the clean build at ``51edb5b`` (the flow of
release 1.1: partitions read their budgets after each stage's parasitics,
every level times output hold as sign-off does), the same sessions and the
same comparison as above. Flow less sign-off, in ps:

==============  ================  ================  ================  =================
level           setup slow,       hold slow,        hold fast,        after budgets,
                worst / near      worst / near      worst / near      near: setup, hold
==============  ================  ================  ================  =================
rau_lane        -8.9 / -3.4       -4.8 / +4.4       -2.1 / +5.6       -3.4, +5.6
rau_prefix A    -8.6 / -8.1       +8.1 / +12.8      +6.1 / +8.6       -1.8, +4.4
rau_prefix B    +0.5 / +0.5       +0.2 / +4.0       +0.0 / +6.0       -1.2, +6.0
rau A           +5.2 / +14.0      -2.4 / +6.2       +0.1 / +13.0      (the same)
rau B           -0.9 / +7.2       -3.5 / +11.9      +0.8 / +25.7      (the same)
==============  ================  ================  ================  =================

The first three columns are the session ``flow``, which reads a
partition's budgets before its parasitics as release 1.0's flow did; the
partitions' final stage at ``51edb5b`` reads them after, as the last
column does. So read, the partitions' flow lies within 6.0 ps of sign-off
at every endpoint near failing at the fast corner, which the routed hold
margin of 6 ps just covers. The tops still read
hold up to 13.0 ps (A) and 25.7 ps (B) better than sign-off at single
endpoints near failing at the fast corner, though the worst hold slacks
agree within 0.8 ps. With sign-off's extraction and one corner a session
every level lies within 1.5 ps at every endpoint (the sessions
``extraction`` and ``alone``). The tables of the sections above are those
of release 1.0 and were not made again.

Output hold as written
----------------------

Since ``51edb5b`` the flow raises each output's minimum delay by the
difference between the two timers' reading of the reference register (late
arrival less the shared clock path, against the early arrival), so that
the flow's hold check at an output is sign-off's. The hand-off constraints
are written without that raise, and a timer that reads them as the router
does took the difference back: on the clean build at ``51edb5b`` the
router's session with revision B's top hand-off file read -0.44 ps of hold
at the fast corner at an output, where sign-off read +16.2 ps for the
level.

Where the routes are repaired (the partitions' detailed route stage, the
top's detailed route and trim stages), the raise now stops at that
repair's hold margin (``output_hold_cap``: 6 ps in the partitions, 17 ps at
the top). The repair then leaves every output at least at zero as the
router reads the constraints as written, and at least at the margin as
sign-off reads them. The hand-off check (``make handoff``) now fails when
the fresh session's worst setup or hold is negative.

On the clean build at ``1f4fe43``, ``make handoff`` wrote the 36 files and
the fresh sessions agreed with the writing sessions within 0.1 ps. The
router's worst hold with the hand-off files, at the fast corner:

==============  ==========  ==========
level           A           B
==============  ==========  ==========
rau_lane        +7.18 ps    (the same)
rau_prefix      +7.99 ps    +14.27 ps
rau             +5.69 ps    +16.98 ps
==============  ==========  ==========

The top of revision A is the thinnest. Sign-off's hold figures of the same
layouts are those of the whole runs (README).

On the release build at ``4e5a780`` (partitions unchanged, tops trimmed on
the pairs that flat timing forms), ``make handoff`` again wrote the 36
files within 0.1 ps of the writing sessions. The router's worst hold with
the hand-off files: top A +17.08 ps (FF; +38.04 ps at SS), top B +1.92 ps
(SS) and +2.41 ps (FF); the partitions' figures are those above. Revision
B's top is now the thinnest, as in sign-off (+1.6 ps at FF, a scan path
into ``u_core_reset.released``).

Not checked
-----------

Only the functional mode was compared, at the slow and fast corners; the
typical corner and shift mode were not. Why the router's extraction gives
more capacitance and still earlier clocks was not traced further than the
totals. The stages before the final one (clock tree, global route) were not
compared with sign-off. The partitions' constraints are still read before
the parasitics in their own stages, and their margins were left as they
were; a final report from an OpenROAD extraction of the written layout is
untried.
