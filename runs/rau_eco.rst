ECO of release 1.2
==================

Release 1.2 adds ``TILE_CYCLES`` at ``0x00C`` and ``ID`` revision ``0x02``
to the top level, and mends the AHB-Lite slave's wait state after
``hresetn``, as one ECO on release 1.1's routed tops (implementation plan,
section Late changes by ECO). This record gives the base, the patch, the
attempts on the way and the figures of the builds at 8e48781 and 2961813.

Base
----

``make base`` rebuilt every layout of release 1.1 in a work tree of commit
4e5a780 with that commit's own Makefile and scripts. In the clean build at
8e48781 on 2026-12-27 the check against the release's records passed, as it
had on 2026-12-26::

  PASS  rau_lane/final.def: md5 cb04dc447b7dbab5644f946e7bd7509c, release cb04dc447b7dbab5644f946e7bd7509c
  PASS  rau_prefix/final.def: md5 ffe59ddaaa2dce9b7909fda7981c65db, release ffe59ddaaa2dce9b7909fda7981c65db
  PASS  rau_prefix_b/final.def: md5 32110fdf359549c395569c19a010296a, release 32110fdf359549c395569c19a010296a
  PASS  rau/final.def: md5 89b9b6c88d1dab88e767a3aea4abf660, release 89b9b6c88d1dab88e767a3aea4abf660
  PASS  rau_b/final.def: md5 39d9dd81b4db9c7a4bd60862c1216c64, release 39d9dd81b4db9c7a4bd60862c1216c64
  PASS  rau a final row: wns_slow_ps 11.8, wns_fast_ps 194.3, hold_slow_ps 38.0, hold_fast_ps 17.1, drc 0, area_um2 4017.8
  PASS  rau b final row: wns_slow_ps 12.6, wns_fast_ps 197.7, hold_slow_ps 1.9, hold_fast_ps 2.5, drc 0, area_um2 3552.7
  equal to release 1.1 (0 differences)

The checksums are those of the final DEF files of the clean build at
4e5a780 (``runs/release_1.1_layouts.md5``); the GDS stream holds the time at
which it was written and is not compared. The partitions built in the
checkout from their unchanged inputs gave the same three checksums
(``make partitions-check``).

Patch
-----

The RTL change is two patches, applied in order to a copy of the sources:
``eco/tile_cycles.patch`` (the register) and ``eco/fabric_reset.patch``
(``hresetn`` sampled at each ``hclk`` edge by one register, whose sample the
slave's reset wait state needs). The cut comparison of the two synthesized
netlists (``make eco-cones``, clean build at 8e48781):

======================================  =========================================
points compared                         10,909
proved equal                            10,872
changed                                 37: ``ahb_rdata[31:0]``, ``ahb_readyout``,
                                        ``ahb_resp``, the inputs of ``phase_bad``,
                                        ``state[0]`` and ``state[1]``
new points                              135 (the pins of 66 registers and a gate)
gates of the cones copied in            377
nets of the base proposed for reuse     4,479 by the patterns, 4,268 proved,
                                        4,249 held by both layouts
nets of the base reused by the cones    27
======================================  =========================================

A bad base input was tried once (``tests/eco/cones_bad_base.sh``: the base
netlist with ``u_ahb.phase_bad`` renamed). The step stopped with ``changed
register u_ahb.phase_bad$_DFFE_PP_ of the new netlist has no counterpart in
the base (1 such)``.

Attempts
--------

Each attempt patched release 1.1's final layouts of both revisions and was
judged by sign-off's ``frozen`` and ``slack`` checks (setup at SS, hold at
FF, ps). Release 1.1's own figures are setup +12.3 and hold +15.7 in
revision A, +17.7 and +1.6 in revision B.

=====================================================  ===============  ===============  =====================================
attempt                                                A setup / hold   B setup / hold   what limited it
=====================================================  ===============  ===============  =====================================
1: wires of every net with a changed pin removed,      -3.8 / +15.7     +12.2 / -1.1     2,051 and 2,106 nets rerouted; the
the counter's gate hung on the trunk                                                     feature bus inputs at the west pins
                                                                                         (A) and the candidate inputs (B);
                                                                                         11 and 5 base cells moved one site
2: nets that only gain pins keep their wires, each     -0.6 / +15.7     +19.6 / +0.7     the feature bus inputs at the west
new branch fed through a buffer of its own, base                                         pins (A); 9 base cells moved by the
cells locked in the routed repair                                                        placement repair (A)
3: as 2, long new nets kept to M5 to M7                not signed off   not signed off   global route overflow 381 and 412
                                                                                         against 127 and 61; dropped
4: as 2, with base nets reused, base cells locked in   +13.0 / +15.8    +14.4 / +2.4     the feature bus inputs at the west
both repairs, buffers on base paths below the base's                                     pins (B): 1.35 ps short of the bar
own worst slack (the clean build at 3fca9e9, equal                                       of +15.7 ps
to the run at ee53483)
5: as 4, with the AHB-Lite slave's ``hresetn``         +11.8 / +15.7    +15.3 / +1.6     the router moved B's clock root net
sample (the run at 71f94cc; sign-off's frozen,                                           (``clk_root16182``, 31 um more on
structure, equivalence, crossings, slack and                                             M7), which brought every ``clk``
electrical checks, no whole run)                                                         register later; B's lanes 536.3 ps at
                                                                                         SS and 340.9 ps at FF against the
                                                                                         flat arrival bounds of 528 and 330
6: as 5, with the clock tree's wide nets that touch    +15.7 / +15.7    +21.9 / +0.7     the clock of the hresetn sample
no new cell fixed while the router runs (the clean                                       (clocks check, both tops); B's lanes
build at 8e48781)                                                                        at FF (flat timing)
7: as 6, with the hresetn sample on the base leaf      +13.9 / +15.7    +21.1 / +0.1     none: every whole run and project
net beside it, the new hclk leaves fed through a                                         check passed; B's hold is a base
BUFx12f, scan shares placed by least wire, new nets                                      scan path 0.1 ps above zero
over 50 um at twice the spacing (the build at
2961813)
=====================================================  ===============  ===============  =====================================

Attempt 5 showed that the router, free to move any wire that touches no
new cell, had rerouted revision B's clock root net; the nets of the
lanes' clock path below it were unchanged. With the tree's wide nets fixed
(``eco/tree_wires.tcl``, 484 and 487 nets in B's two routing steps, 515
and 518 in A's), the root net kept release 1.1's wires, and the router's
final figures rose from +7.8 to +13.5 ps (setup) and +0.3 to +2.7 ps (hold
at FF) in B and from +12.1 to +15.2 ps (setup) in A, with no routing
violation. Revision B's lanes then came 332.3 ps at FF against the bound
of 330 ps (``u_lane0``, and ``u_lane1`` at 330.7 ps), with every net of
their clock path as in release 1.1: the trunk nets ``clk_trunk_116183``
and ``clk_trunk_216184`` carry 13.3 and 23.8 fF in release 1.1's
extraction and 17.0 and 27.4 fF here, from new wires beside them.

Attempt 4 added 650 cells to revision A and 647 to B, removed 174 and 158,
resized and moved none, and rerouted 2,582 and 2,597 nets (sign-off's
figures of the frozen check); its equivalence with the new netlist and with
the RTL passed in both revisions, as did the frozen, structure, slack,
electrical and clock checks.

The first attempts also showed two faults of the cone step that sign-off's
equivalence check found and that the step now catches itself: the proof
had passed ``ahb_resp``, whose output only renamed an inner net, and a base
net that revision A's flow had rebuilt to carry its complement under the
same name was reused. Both are in the plan's section on late changes.

Clean build at 8e48781
----------------------

One ``make signoff`` from a clean checkout at 8e48781 (build folder empty)
ran from 05:51 to 09:59 on 2026-12-27. Its layouts took about 71 minutes:
the partitions, the base in the work tree of 4e5a780 (checked equal to the
release as above) and both ECO tops, with the stage rows of
``runs/table.csv``; the log shows the ECO's synthesis of the changed RTL and
its patch, repair and final stages, and no stage of the top's own flow. The
whole runs took 176 minutes. Both tops failed the clocks check, so ``make
signoff`` ended with exit status 2 before its project checks, which then
ran in the same checkout by their own make targets.

=======================================  =======================  =======================
figure (whole runs)                      revision A               revision B
=======================================  =======================  =======================
verdict                                  SIGNOFF FAIL, 29 passed  SIGNOFF FAIL, 29 passed
                                         failed: clocks           failed: clocks
worst setup at SS, ps                    +12.3 -> +15.7           +17.7 -> +21.9
worst hold, ps                           +15.7 -> +15.7           +1.6 -> +0.7
cells added, removed, resized, moved     712, 174, 0, 0           651, 158, 0, 0
nets rerouted                            2,999                    1,896
cell area, um2                           4,017.8 -> 4,083.8       3,552.7 -> 3,614.3
wire length, um                          684,257 -> 706,038       673,769 -> 692,702
workload power of the block, mW          239.503 -> 239.706       238.834 -> 239.016
power of the added cells, mW             0.155                    0.132
port registers from their mean, ps       26.8 -> 23.8             29.1 -> 26.4
=======================================  =======================  =======================

The release 1.1 figures are its clean build's at 4e5a780.
The new paths' own worst slack (``make eco-new-paths``, the router's
timer on the final layout; a path counts when it passes a cell that the
ECO added, repair buffers on base paths included):

==========  ==========  =====================  =====================
mode        corner      revision A setup/hold  revision B setup/hold
==========  ==========  =====================  =====================
func        slow        +55.3 / +51.2          +50.7 / +56.3
func        fast        +227.1 / +20.6         +316.9 / +25.4
shift       slow        +339.2 / +51.2         +452.6 / +56.3
shift       fast        +627.0 / +20.6         +692.1 / +25.4
==========  ==========  =====================  =====================

The patched region, framed on the 90% of the cells that the ECO added
(``make eco-picture``, whose pictures under ``runs/`` now show the build at
2961813), lay from x = 56 to 290 um and y = 97 to 191 um in A (55 to 283
and 92 to 192 um in B), between the register block and the tile control,
with the port buffers at the west pins.

Both tops failed the clocks check on one register, the AHB-Lite slave's
``hresetn`` sample (``u_ahb.u_fabric_sample.level``)::

  A  fail port_skew/func/SS/hclk: 0.11464 ns (at most 0.1), u_ahb.u_fabric_sample.level$_DFF_P_/CLK at 0.4243, mean 0.3097; 9 of 225 port registers over
  A  fail slew/func/TT: 70.774 ps (at most 60), u_ahb.u_fabric_sample.level$_DFF_P_/CLK; 1 of 4440 pins over
  B  fail port_skew/func/SS/hclk: 0.10145 ns (at most 0.1), u_ahb.u_fabric_sample.level$_DFF_P_/CLK at 0.3988, mean 0.2974; 1 of 225 port registers over
  B  fail slew/func/TT: 87.42 ps (at most 60), u_ahb.u_fabric_sample.level$_DFF_P_/CLK; 9 of 4440 pins over

(and slew/shift/TT as slew/func/TT). The ECO hangs the 34 new ``hclk``
registers on four new leaf buffers in equal shares of the registers taken
in order of x alone, each buffer at the mean of its share; the sample
stands by its input near the west pins (x = 66 um in A, 79 um in B) and
shares ``clkbuf_eco_2_hclk`` with the next eight registers by x, so its
clock pin ends a long wire. The mend is a grouping by distance in both
axes, with the sample on a leaf buffer near it; the six items are pending
rows until then.

Project checks of the same checkout, by their make targets after ``make
signoff`` stopped (10:00 to 10:23): the partitions equal release 1.1's
(``make partitions-check``, three DEF checksums), ``make measure`` and the
scan flush, known-output and layout checks in both revisions (chains of
1,399, 1,400, 1,400 on ``clk`` and 233 on ``hclk``), the lane identity
(PASS, with B's top netlist proved equal to A's), the flat drop (A 1.41% /
1.49%, B 1.57% / 1.74% of VDD / VSS) and the clock groups (port registers
of ``clk`` within 23.8 ps in A and 26.4 ps in B of their mean) passed. Flat
timing passed 21 of 22 items and failed one::

  FAIL  arrival/b/fast               each level within 10% of 300 ps: u_lane0 332.3 against 300, u_lane1 330.7 against 300

Revision B's lanes came 328.3 ps at FF in release 1.1. Their clock path
keeps release 1.1's wires net for net, and the extraction gives its trunk
nets ``clk_trunk_116183`` and ``clk_trunk_216184`` 17.0 and 27.4 fF against
13.3 and 23.8 fF in release 1.1, from new wires beside them. The pair skew
between levels stayed within 30 ps at SS in both revisions (25.2 ps in A,
23.4 ps in B beside the offset).

Open from this build: the tops' clocks check (above, pending), revision
B's flat arrival bound at FF, the power of both tops, which rose by more
than the added cells' own share (0.203 against 0.155 mW in A, 0.182
against 0.132 mW in B; ``make eco-power``), and the power table by group,
which takes only runs that passed (``make power-groups``: ``rau-a ... verdict
FAIL, not PASS``). The release runs were not run.

Build at 2961813
----------------

Attempt 7 mends the three misses of the build at 8e48781 in the ECO stage
alone (``eco/patch_top.tcl``, ``eco/tree_wires.tcl``):

- The ``hresetn`` sample has no other new register within 40 um, so it
  gets no leaf buffer of its own: it joins ``clknet_leaf_0_hclk``, the leaf
  net of the base register nearest it (``u_ahb.phase_write`` in A, 22.2 um
  from its place; ``u_ahb.phase_valid`` in B, 91.2 um), and stands beside
  that register. The other 33 new ``hclk`` registers hang on three leaf
  buffers of 11 loads, whose feed is now a BUFx12f: at BUFx4f its output
  slewed 127 ps at SS over 80 um of wire (the open timer on sign-off's SS
  extraction of the 8e48781 layout of A), and the registers came 85 to 90
  ps after the hclk port registers' mean.
- Each chain's share of new flip-flops goes in front of the chain register
  where it adds the least scan wire. ``clk`` chain 0 has no register near
  the counter, so its share of 10 adds 59.5 um of scan wire in A and
  283.3 um in B, the least that the chain allows.
- New nets whose pins lie over 50 um apart take the rule ``eco_long``
  (twice the layers' spacing): 112 and 18 nets in A's two global routes,
  92 and 15 in B's. In the 8e48781 layout of B, such a net (a scan link
  from ``u_grant.recorded[0]`` to ``u_tile.tile_cycles[12]``, repaired with
  two buffers) ran 18 um on the M6 track beside the clock trunk at the
  south edge. The extraction now gives the trunk nets ``clk_trunk_116183``
  and ``clk_trunk_216184`` 13.26 and 23.80 fF, release 1.1's own figures.

The development runs of both tops gave the same final DEFs as the build
(equal checksums). The build ran in the checkout of the clean build at
8e48781 with its build folder kept: ``git pull`` to 2961813, then ``make
signoff`` from 11:47 on 2026-12-27. The partitions and the base were up to
date by content and were not rebuilt; both ECO tops were made again from
11:47 to 12:07, and ``make signoff``'s whole runs took 185 minutes, to the
end of revision A's top run. Revision B's top run
was stopped at about 13:09 by the machine's memory limit (the kernel ended
its main process at 13 GB) while two development sign-off runs used the same
machine, so ``make signoff`` ended with exit status 2. That run was made
again with ``make signoff``'s own command in the same checkout (13:18 to
15:23, 7 cores); the project checks ran from 15:12 to 15:36 by their own
make targets, the flat drop after revision B's run.

=======================================  =======================  =======================
figure (whole runs)                      revision A               revision B
=======================================  =======================  =======================
verdict                                  SIGNOFF PASS, 30 checks  SIGNOFF PASS, 30 checks
worst setup at SS, ps                    +12.3 -> +13.9           +17.7 -> +21.1
worst hold, ps                           +15.7 -> +15.7           +1.6 -> +0.1
cells added, removed, resized, moved     710, 174, 0, 0           635, 158, 0, 0
nets rerouted                            3,928                    3,329
placed cells                             27,518                   24,876
cell area, um2                           4,017.8 -> 4,082.4       3,552.7 -> 3,611.3
wire length, um                          684,257 -> 708,317       673,769 -> 694,724
workload power of the block, mW          239.503 -> 239.694       238.834 -> 238.999
power of the added cells, mW             0.150                    0.128
hclk port registers from their mean      67.5 ps                  30.9 ps
(SS; sign-off's limit 100 ps)
clock pins' worst slew at TT, ps         44.0                     41.4
port registers from their mean, ps       26.8 -> 23.9             29.1 -> 26.7
=======================================  =======================  =======================

Revision B's worst hold is a base scan path, from
``u_candidate.g_chunk[2].word[17]`` to ``u_core_reset.released``, at FF in
both modes; release 1.1 had +1.6 ps there.

The new paths' own worst slack (``make eco-new-paths``):

==========  ==========  =====================  =====================
mode        corner      revision A setup/hold  revision B setup/hold
==========  ==========  =====================  =====================
func        slow        +26.4 / +66.5          +70.3 / +65.7
func        fast        +231.4 / +27.9         +316.2 / +21.2
shift       slow        +317.8 / +66.5         +471.0 / +65.7
shift       fast        +619.7 / +27.9         +698.9 / +21.2
==========  ==========  =====================  =====================

Project checks of the same checkout, all passed: the partitions equal
release 1.1's (three DEF checksums), ``make measure`` and the scan flush,
known-output and layout checks in both revisions (chains of 1,399, 1,400,
1,400 on ``clk`` and 233 on ``hclk``), the lane identity, the flat drop
(A 1.41% / 1.49%, B 1.57% / 1.74% of VDD / VSS), the clock groups (port
registers within 23.9 ps in A and 26.7 ps in B of their mean) and flat
timing, 22 of 22 items. Revision B's lanes at FF now come 328.5, 325.1,
324.2 and 323.3 ps against the bound of 330 ps (release 1.1: 328.3 ps for
``u_lane0``).

``make eco-power`` still misses: the block's workload power rose by 0.191
mW in A against the added cells' 0.150 mW, and by 0.165 mW in B against
0.128 mW. ``make power-groups`` now gives the table by group for both tops
(totals 239.694 and 238.999 mW). The picture of the patched region is
``runs/rau_eco_region.png`` (revision B: ``runs/rau_b_eco_region.png``),
framed on 90% of the added cells: x = 62 to 290 um and y = 97 to 191 um in
A, 60 to 283 and 92 to 194 um in B. ``make integration-figures`` stopped on
the tops' runs (``rau-a: 2 inputs of the run end in rau/final.def``: the
ECO run reads both the base's and the top's final DEF), so
``doc/integration_figures.rst`` still gives release 1.1's runs. The script
now takes the input whose content the measured file has; run by hand on
this build folder after that change, it wrote the figures of all five runs
at 2961813.
The release runs were not run.

