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
=====================================================  ===============  ===============  =====================================

The first attempts also showed two faults of the cone step that sign-off's
equivalence check found and that the step now catches itself: the proof
had passed ``ahb_resp``, whose output only renamed an inner net, and a base
net that revision A's flow had rebuilt to carry its complement under the
same name was reused. Both are in the plan's section on late changes.
