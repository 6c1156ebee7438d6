ECO of release 1.2
==================

Release 1.2 adds ``TILE_CYCLES`` at ``0x00C`` and ``ID`` revision ``0x02``
to the top level as an ECO on release 1.1's routed tops (implementation
plan, section Late changes by ECO). This record gives the base, the patch,
the attempts on the way and the figures of the clean build.

Base
----

``make base`` rebuilt every layout of release 1.1 in a work tree of commit
4e5a780 with that commit's own Makefile and scripts. On 2026-12-26 the
check against the release's records passed::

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

The cut comparison of the two synthesized netlists (``make eco-cones``):

======================================  =========================================
points compared                         10,909
proved equal                            10,872
changed                                 37: ``ahb_rdata[31:0]``, ``ahb_readyout``,
                                        ``ahb_resp``, the inputs of ``phase_bad``,
                                        ``state[0]`` and ``state[1]``
new points                              133 (the pins of 65 registers and a gate)
gates of the cones copied in            367
nets of the base proposed for reuse     4,476 by the patterns, 4,266 proved,
                                        4,246 held by both layouts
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
own worst slack (the clean build at 3fca9e9, equal                                       of +15.7 ps, which stays pending
to the run at ee53483)
=====================================================  ===============  ===============  =====================================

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

Clean build at 3fca9e9
----------------------

One ``make signoff`` from a clean checkout at 3fca9e9 (build folder empty)
started at 19:48 on 2026-12-26. Its layouts took 35 minutes: the
partitions, the base in the work tree of 4e5a780 (checked equal to the
release as above) and both ECO tops, with the stage rows of
``runs/table.csv``; the log shows the ECO's synthesis of the changed RTL and
its patch, repair and final stages, and no stage of the top's own flow. The
whole runs took 75 minutes and ended at 21:32. The hand-off step of
``make lane-identity`` then stopped when the machine's disk filled (other
builds' folders, since removed), and ``make signoff`` ended there. The
project checks after it ran again in the same checkout from 21:46: flat
timing, flat drop and clock groups by their make targets; the lane identity
check by its script, with the base's floorplan stamps, since the make target
at 3fca9e9 named the checkout's own stamps, which an ECO top has not
(mended in 41f7b76).

=======================================  =======================  =======================
figure (whole runs)                      revision A               revision B
=======================================  =======================  =======================
verdict                                  SIGNOFF PASS, 30 checks  SIGNOFF OPEN, 29 checks;
                                                                  open: goals
worst setup at SS, ps                    +12.3 -> +13.0           +17.7 -> +14.4
worst hold, ps                           +15.7 -> +15.8           +1.6 -> +2.4
cells added, removed, resized, moved     650, 174, 0, 0           647, 158, 0, 0
nets rerouted                            2,582                    2,597
placed cells of the top                  26,982 -> 27,458         24,399 -> 24,888
cell area, um2                           4,017.8 -> 4,082.2       3,552.7 -> 3,612.1
wire length, um                          684,257 -> 705,892       673,769 -> 692,396
workload power of the block, mW          239.503 -> 239.678       238.834 -> 238.995
power of the added cells, mW             0.147                    0.122
port registers from their mean, ps       26.8 -> 26.1             29.1 -> 22.2
=======================================  =======================  =======================

The release 1.1 figures are its clean build's at 4e5a780. The new paths'
own worst slack (``make eco-new-paths``, the router's timer on the final
layout; a path counts when it passes a cell that the ECO added, repair
buffers on base paths included):

==========  ==========  =====================  =====================
mode        corner      revision A setup/hold  revision B setup/hold
==========  ==========  =====================  =====================
func        slow        +17.4 / +59.2          +13.1 / +35.6
func        fast        +198.8 / +24.5         +193.9 / +5.6
shift       slow        +360.5 / +59.2         +424.8 / +35.6
shift       fast        +631.1 / +24.5         +679.7 / +5.6
==========  ==========  =====================  =====================

The patched region of revision A, framed on the 90% of the cells that the
ECO added (the picture does not mark them), is ``runs/rau_eco_region.png`` (``make eco-picture``; revision
B in ``runs/rau_b_eco_region.png``): most of the patch lies from x = 46 to
290 um and y = 97 to 192 um, between the register block and the tile
control, with the port buffers at the west pins.

Project checks of the same checkout: the partitions equal release 1.1's
(``make partitions-check``, three DEF checksums), ``make measure`` and the
scan flush, known-output and layout checks in both revisions (chains of
1,399, 1,400, 1,400 on ``clk`` and 232 on ``hclk``), the lane identity
(PASS, with B's top netlist proved equal to A's), the flat drop (A 1.41% /
1.49%, B 1.57% / 1.74% of VDD / VSS) and the clock groups passed. Flat
timing passed 20 of 22 items and failed two::

  FAIL  arrival/b/slow   each level within 10% of 480 ps: u_lane0 531.6 against 480
  FAIL  arrival/b/fast   each level within 10% of 300 ps: u_lane0 336.9 against 300, u_lane1 335.5 against 300,
                         u_lane2 331.5 against 300, u_lane3 330.7 against 300

Revision B's lanes came 328.3 ps at FF in release 1.1, 1.7 ps inside the
bound; the counter's gate is fed from the trunk of ``clk_delay_17516357``,
whose branch and feed buffer load the path to the lanes' clock pins. The
pair skew between levels stayed within 30 ps at SS in both revisions.

Open from this build: revision B's setup bar (pending row
``rau-b:goals:setup_slack_ns``), revision B's flat arrival bound, the
power of both tops, which rose by more than the added cells' own share
(0.175 against 0.147 mW in A, 0.161 against 0.122 mW in B; ``make
eco-power``), and the power table by group, whose script takes one
``final.def`` from a run and stops on the ECO run's second one (the frozen
start). The release runs of the checkout were not run in this session.
