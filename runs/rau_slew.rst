Slew at the top: the feature bus along the fill port's strip
============================================================

The whole sign-off runs of the top at 5073dad (revision A) and a53481b
(revision B) failed the electrical check on slew::

  fail slew/func/SS: 7 pins over; worst _12487_/A 0.4926 ns (at most 0.32), rebuffer11229/A 0.3942 ns
  fail slew/func/SS: 18 pins over; worst load_slew25765/A 0.3918 ns (at most 0.32), load_slew25766/A 0.3872 ns

Revision B's whole run counted 18 pins at the slow corner (14 at the typical
and fast corners); an earlier figure of 59 in the pending list came from a
layout before the south pin fix and was not a whole run of the final layout.

Diagnosis
---------

Every pin over the limit lies on the feature bus between its two stages,
``u_feature_bus.data_stage1[i]`` in the west fence and
``u_feature_bus.data_stage2[i]`` in the east fence (timed through each pin in
the router on the final layouts, for example bit 511 through ``_12487_/A``
and bit 222 through ``load_slew25765/A``). Each such net runs from a
repeater at x = 262 to 272 um, just west of the prefix partition, to the
next one at x = 426 to 428 um, just east of it, at y = 222 to 229 um, that
is, along the fill port's strip north of the partition. The worst net,
``net11254`` (``rebuffer11254``, a ``BUFx24``, to ``_12487_``), has 213 um of
wire, of which 76 um on M2, 36 um on M3 and 77 um on M4.

The bus crosses the prefix partition's 151 um span either in the middle
channel, between the lanes and the partition, or along the strip. Counted at
the partition's centre line in the final DEF of revision A, 400 horizontal
wires crossed in the middle channel, 539 in the south channel and 143 in the
strip, 50 of them on M2 and 59 on M4. The stages were fenced up to the north
edge, so registers high in the fences were joined by the shortest way, along
the strip. No repeater can stand there: the strip is fenced for the fill
port's buffers. The strip's horizontal layers kept a twentieth of their
tracks in the global route, but the router exceeds an adjusted capacity
wherever tracks are free (GRT-9010: "2324 gcell edges exceed the adjusted
capacity by 14466 tracks; all have free tracks").

A second class showed once the strip was clear: 63 pins at 0.42 ns on the
``scan_en`` tree in the east fence, since the top's repairs saw ``scan_en``
as a constant (the functional constraints hold it at 0) and left some 60
loads on one buffer. Sign-off checks slew in shift mode too.

Fix
---

* The feature bus fences reach from the lanes to 6 um above the prefix
  partition's lower edge (``flow/regions_rau.tcl``), level with the middle
  channel.
* Five walls of routing obstruction, 0.16 um wide, cross the strip on M2,
  M4 and M6, each in a gap between the fill port's nets under an M5 strap
  (``flow/grt_top.tcl``). A first try with 1 um walls between instances found
  no room; walls without the lower fences left 143 nets to overflow them
  (GRT-0116, 185% at the walls), since the middle channel was then the longer
  way for registers high in the fences.
* ``scan_en`` is left free for every slew repair of the top (clock tree,
  global route and the repairs on the routed layout).

A third try, fences for the candidate words over their south pins, overflowed
global route in the south channel (up to 1032% at (342.0, 12.5) um) and was
taken back; it did not touch the slew class.

Result
------

=========================  =====================  =====================
figure                     before                 after
=========================  =====================  =====================
feature bus wires along    143 (A)                0 (A), 0 (B); the one
the strip, at x = 347 um                          wire there in A is the
                                                  fill net ``pf_data[122]``
slew pins over 0.32 ns,    7 (A, 0.493 ns),       0 (A, worst 0.304 ns),
sign-off, slow corner      18 (B, 0.392 ns)       0 (B, worst 0.258 ns)
=========================  =====================  =====================

The wire count comes from the final DEF of the layouts built at 3591e57,
the slew from the whole runs of that clean build (excerpts
``runs/signoff_rau_a.txt`` and ``runs/signoff_rau_b.txt``).

The clean build at ``a7d121c``, which changed only the clock trim stage of
the top, read the same: 0 pins over 0.32 ns in both revisions, worst
0.304 ns (A) and 0.259 ns (B), whole runs at ``a7d121c``. The excerpts
``runs/signoff_rau_a.txt`` and ``runs/signoff_rau_b.txt`` now come from that
build.
