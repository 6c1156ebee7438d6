Port skew at the top: the clock trim on the routed layout
=========================================================

Sign-off holds every register at a port of the top to 5% of the period
(44.6 ps) from the mean clock arrival of those registers, at every corner.
The whole runs at 5073dad (revision A) and a53481b (revision B) missed it::

  fail port_skew/func/FF/clk: 0.086494 ns (at most 0.04464), u_tile.tile_busy$_DFFE_PP_/CLK at 0.4348, mean 0.3483; 18 of 2120 port registers over
  fail port_skew/func/SS/clk: 0.053262 ns (at most 0.04464), u_candidate.g_chunk[6].word[58]$_DFF_P_/CLK at 0.4654, mean 0.5186; 244 of 2121 port registers over

Diagnosis
---------

The tree is balanced on estimates: the taps' delay steps are set on the
placement, and trimmed once on the global routes. Measured in the router on
the routed, extracted layouts, by tap and by the clock gates below the taps,
three causes showed:

* Small tap groups behind many delay steps (8 to 11 steps of about 31 ps at
  the slow corner and 19 ps at the fast one) came late once routed, up to
  +82 ps (A, ``u_tile.tile_busy`` and four others).
* Within one tap of 297 to 736 registers, the candidate buffer's and the
  result buffer's clock gates spread by up to 57 ps: the gates' own leaf
  trees differ after routing.
* One leaf net of the candidate buffer's gates (``clknet_0__04819__copy1``,
  pins 81 um apart in the crowded south channel) took 440 um of wire, 346 um
  of it on M7 up over the lanes and back, which put its 20 registers 85 to
  105 ps late.

Fix
---

A stage of its own between detailed routing and the final stage,
``flow/trim_top.tcl``, on the routed and extracted layout:

1. Clock nets are bounded in length to 1.3 times their pins' half perimeter
   plus 30 um; those already longer lose their wire and are routed again
   first (three in revision A's layout above).
2. Up to three rounds: the arrival of every port register is measured at the
   slow and fast corners; each tap of port registers whose worst register
   lies over 26 ps from the mean, or whose mean lies over 12 ps from its
   aim, loses delay steps in front of it or gains small buffers (``BUFx2``,
   about 30 ps at the slow corner and 16 ps at the fast one), choosing the
   count that brings its worst register at either corner nearest the mean.
   Once no tap moves, the clock gates below them are treated alike. The aim
   of a group that only captures from input ports keeps the designed lag of
   12 ps. Taps of registers that face a partition and no port are brought to
   within 10 ps of the partition's own registers (the prefix partition's
   plus its 20 ps lead). What changed is placed, its wires are destroyed and
   routed again, and the layout extracted anew.
3. Setup and hold are repaired once more on the routed wires.

Result
------

Port registers from the mean, in ps, as the router measured them on its own
extraction in the trim stage of the clean build at 3591e57:

==========  =====================  =====================
revision    before the trim        after the trim
==========  =====================  =====================
A, slow     -48.2 to +105.3        -27.1 to +26.6
A, fast     -31.7 to +88.3         -20.9 to +23.3
B, slow     -35.1 to +37.8         -21.1 to +23.7
B, fast     -27.7 to +38.5         -19.6 to +17.9
==========  =====================  =====================

Sign-off's port skew of the clean build (whole runs at 3591e57), against
44.6 ps:

==========  =============  =============  =============  ==========================
revision    SS             TT             FF             worst register at SS
==========  =============  =============  =============  ==========================
A           21.0 ps        31.2 ps        35.5 ps        ``u_feature_bus.data_stage1[171]``,
                                                         21.0 ps after the mean
B           34.3 ps        26.0 ps        27.2 ps        ``u_tile.offsets[155]``,
                                                         34.3 ps before the mean
==========  =============  =============  =============  ==========================

Before, the whole runs at 5073dad and a53481b read 77.7 ps (A) and 53.3 ps
(B) at SS. The plan's own target of 30 ps from the mean is met in
revision A at SS and in revision B at TT and FF, and missed in A at TT
(31.2 ps) and FF (35.5 ps, ``u_feature_bus.credit_stage1``) and in B at SS
(34.3 ps): the trim works on the router's extraction, which differs from
sign-off's (run record "Flow timing against sign-off"), and on the slow and
fast corners alone.

The clean build at ``a7d121c`` added the partitions to the trim stage,
after the port registers (run record "Flat timing and clock skew across the
levels"); the port registers are trimmed first, as above, and the trim
stage read them from -27.6 to +26.5 ps of their mean (A) and from -21.0 to
+23.5 ps (B) at the slow corner once the partitions' rounds had run.
Sign-off's port skew of that build (whole runs at ``a7d121c``), against
44.6 ps:

==========  =============  =============  =============  ==========================
revision    SS             TT             FF             worst register
==========  =============  =============  =============  ==========================
A           21.6 ps        27.4 ps        32.5 ps        ``u_feature_bus.credit_stage1``,
                                                         32.5 ps after the mean at FF
B           28.3 ps        24.1 ps        26.4 ps        ``u_feature_bus.data_stage2[197]``,
                                                         28.3 ps after the mean at SS
==========  =============  =============  =============  ==========================

Revision B now meets the plan's 30 ps at every corner; revision A misses
it at FF by 2.5 ps, on the feature bus's credit register.
