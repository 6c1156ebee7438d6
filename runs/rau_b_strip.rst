Top revision B: cost of the north strip
=======================================

Revision B gives the north 9.45 um of the outline to the neighbour. The top
then holds the lower, wider prefix partition of revision B (166.104 um by
86.67 um) and the same lanes, with its west, south and east pins where
revision A has them and its fill pins in the same order. The project's pin
check compares 1,976 pins, finds the 268 north pins in order and the two
supply pins on the same M9 straps, which end at the lower north edge.

Both revisions ran the same scripts from synthesis on, against the
partitions' routed views of the resized outlines (lanes 106.65 um high, so
the top is 227.61 um high in revision A and 218.16 um in revision B):

===================================  ===============  ===============
after the final stage                revision A       revision B
===================================  ===============  ===============
setup, slow corner (flow)            +10.6 ps         +34.5 ps
hold, fast corner (flow)             +12.0 ps         +12.1 ps
setup, sign-off, worst mode, corner  +0.7 ps          +33.1 ps
hold, sign-off, worst mode, corner   +8.2 ps          +10.3 ps
router violations                    0                0
top cell area (um2)                  3,918            3,767
mean clock arrival, slow (flow)      495 ps           470 ps
widest channel                       11.88 um         11.88 um
===================================  ===============  ===============

The strip costs no slack that these runs show: revision B is better on
setup by 32 ps at sign-off. Its prefix partition has 30 ps less insertion
of its own (198 ps against 228 ps), so its clock arrives 25 ps earlier and
the first feature bus stage's inputs, which bind revision A (``fbw_data``
to ``u_feature_bus.data_stage1``, +0.7 ps), have that much more time. How
much of the difference is the outline and how much the placement was not
traced.

Not checked here: sign-off beyond slack, electrical and clocks, and the
static drop of revision B, whose top row of bumps (VDD at y = 211.5 to
221.5 um in the sign-off configuration) now lies partly outside its
218.16 um outline.

Final layouts
-------------

Both revisions were laid out again with the fill port's strip (each outline
2.16 um higher: 229.77 um in A, 220.32 um in B), the denser top grid and the
bump map of the integration notes, revision B once more after the south pin
fix. Whole sign-off runs:

===================================  ===============  ===============
                                     revision A       revision B
===================================  ===============  ===============
commit                               5073dad          a53481b
setup, sign-off, worst               +13.4 ps         -1.3 ps (one path)
hold, sign-off, worst                +9.7 ps          +3.4 ps
slew, pins over 0.32 ns at SS        7                18
===================================  ===============  ===============

Revision B's one setup miss is a candidate input path; its flow timing read
+10.5 ps. The runs do not separate a cost of the strip from the placement's
own spread.
