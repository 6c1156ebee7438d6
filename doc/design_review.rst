Design review
=============

The plan was reviewed against the specification before design work began, and
again after a second reading of the plan. Each row gives a case that failed,
its severity, the fix, and the run or test that covers it. Bench runs are
described in the verification manual.

Plan review
-----------

====  ============================================  ========  =====================================================  =================================
id    failing case                                  severity  fix                                                    covered by
====  ============================================  ========  =====================================================  =================================
O1    results of short passes come faster than      serious   capture credit per lane: the self slot of a pass       bench ``jagged``, ``short``
      the links and the port drain them; a                    waits for every lane's credit, so a full output
      stalled output loses results                            stalls the schedule
O2    pass g+1 overwrites o and l of pass g         minor     normalizer captures o and l into its own registers     bench ``short``
      before the reciprocal is ready
O3    prefix fill counted in ``tile_cycles``        serious   ``tile_cycles`` starts at the first candidate beat     bench ``workload``, goal
      leaves almost no margin at P = 16                       with the prefix already filled                         ``tile_cycles_per_8_products``
O4    self key and next query arrive a cycle late   minor     next q, k and v loaded at the grant, moved into the    bench ``short``, ``jagged``
                                                              working registers at the pass's first key beat
L1    core reset drops feature bus flits and        serious   feature bus stages on ``fb_rst_n`` alone               bench ``fbus``, ``rst_core``
      credits
L2    first AHB access after ``hresetn`` is lost    serious   ``ahb_readyout`` high in reset, address phase taken    bench ``rst_fabric``
                                                              whenever ``ahb_ready`` is high
L3    a beat moves at the edge after reset          serious   valid and ready outputs ANDed with the registered      bench ``rst_core``
      asserts                                                 reset-released signal
L4    configuration handshake breaks under one      serious   copy only at START from words that cannot change       bench ``rst_fabric``,
      reset                                                   while the request is open; ERROR while busy or in      ``rst_all``
                                                              core reset; the open request is dropped when the
                                                              core is seen in reset
L5    a gated register misses its reset             serious   clock gate enables forced on in reset                  four-state run, gate-level runs
                                                                                                                     from random starts
L6    offset write during a tile                    minor     ERROR while busy                                       bench ``ahb``
L7    reset synchronizers cannot be scanned; kit    minor     synchronizer flops listed as the only non-scan flops;  scan flush test, non-scan count
      bars scan flops and clock gates                         synthesis frees SDF and ICG cells
B1    prefix at 38% utilization with wide columns   serious   logic columns sized from the target                    utilization script on both
                                                                                                                     revisions
B2    hold buffers on SRAM inputs missing from      minor     counted in the estimates; outlines from routed area    hold at FF at each level
      the area budget
B3    lane SRAM pin field needs more tracks than a  minor     escape over the macro on M5 and M6; N or FN only       lane global route
      10 um gap has
B4    cell ceiling of twice the estimate            rejected  the ceiling is deliberate                              none
B5    drop along partition M6 pins between M7       minor     M7 connections at most 20 um apart; one flat drop      flat drop analysis
      vias                                                    analysis
====  ============================================  ========  =====================================================  =================================

Second reading
--------------

====  ============================================  ========  =====================================================  =================================
id    failing case                                  severity  fix                                                    covered by
====  ============================================  ========  =====================================================  =================================
R1    back-to-back one-slot passes overwrite the    serious   capture credit per lane, taken at the self slot and    bench ``short``
      capture registers while the normalizer                  returned when normalization ends
      still reads them
R2    ``hresetn`` during START clears the           serious   offset words not reset by ``hresetn``; only the        bench ``rst_fabric``,
      configuration words while the core copies               handshake's control flops reset                        ``rst_all``
      them
R3    asynchronous reset assertion reaches ready    serious   every reset synchronized on both edges and             bench ``rst_core``; timing of
      and valid outputs between clock edges                   registered; partitions take it as a timed signal       the reset paths
R4    port budgets leave out the insertion delay    serious   budgets count from the mean clock arrival (plan,       top sign-off slack and clocks;
      of port registers and hold padding at                   section Budgets); port and input-capture registers     port skew against the plan's
      inputs                                                  on taps of their own, inputs 25 ps late                30 ps: 32.5 ps (A) in release
                                                                                                                     1.0, 39.2 (A) and 34.6 ps (B)
                                                                                                                     at 51edb5b, met in release
                                                                                                                     1.1: 26.8 (A), 29.1 ps (B)
R5    AHB write in the first cycle after            serious   wait state until the slave's internal reset ends       bench ``rst_fabric``
      ``hresetn`` is answered OKAY and lost
R6    feature bus flit or credit lost when blocks   serious   4-cycle quiet time after ``fb_rst_n``, stated in the   bench ``fbus``
      leave reset a cycle apart                               integration notes and kept by the bench
====  ============================================  ========  =====================================================  =================================

Register ``TILE_CYCLES``
------------------------

Release 1.2 adds the read-only register ``TILE_CYCLES`` and sets ``ID`` bits
15:8 to ``0x02``, carried into release 1.1's routed tops by an ECO
(implementation plan, section Late changes by ECO). Rows E1 to E5 come from
the review of that plan, E6 from the flat timing of its first clean build,
the others are the cases that the change must survive; each names the test
or run that covers it.

====  ============================================  ========  =====================================================  =================================
id    failing case                                  severity  fix                                                    covered by
====  ============================================  ========  =====================================================  =================================
E1    the base cannot be built from history in a    serious   ``make base`` stops with a message where the           a clean ``make signoff`` whose
      shallow clone, and a full clone would run               release commit is missing; the tops of release         log shows the base, its checksum
      the top's flow from the new RTL, whose                  1.2 are made only as base plus ECO, the RTL change     check and the ECO stage, and no
      synthesis stamp changed                                 is a patch to a copy, and ``TOP_FLOW=full`` alone      top stage from the RTL
                                                              runs the top's stages
E2    17 ``ahb_rdata`` bits are constants behind    serious   the ECO gives them port buffers, and their             sign-off of both ECO tops
      tie cells with no port buffer; once they                constant-output allowances leave the configuration     (structure, electrical)
      switch, the port buffer check fails
E3    32 counter flip-flops on one gate and 34      serious   a gate of its own and three new leaf buffers for the   sign-off of both ECO tops (clock
      ``hclk`` flip-flops on an existing leaf                 counter; three new leaf buffers fed through one        slew, clocks), ``make
      break the clock slew limit and move that                BUFx12f for 33 ``hclk`` registers; the ``hresetn``     clock-groups``
      leaf's registers                                        sample, with no other new register within 40 um,
                                                              joins the leaf net of the base register nearest it
                                                              (one load more on that leaf)
E4    revision B's hold (+1.6 ps) and port          serious   wires of nets that only gain pins are kept and the     whole runs of both ECO tops, the
      registers (29.1 ps) have no room for a                  clock tree's wide nets fixed while the router runs,    goals of no slack more than 2 ps
      router that moves untouched wires or a                  base cells are locked and held in every repair, new    below release 1.1's, ``make
      resized start cell                                      branches leave the tree through a buffer of their      clock-groups`` and ``make
                                                              own, and base paths that the patch takes below the     flat-timing``
                                                              base's own worst slack get buffers only
E5    ``rst_n`` falls between a tile's final beat   serious   the core's count has no reset and is held until the    bench ``rst_core`` (``rst_n`` in
      and ``DONE``: the core reset clears the                 next start edge, so ``DONE`` = 1 always comes with     each cycle from the one before
      held count before the fabric side takes it,             its own tile's count; a reset within a cycle of the    the final beat to eight after
      and ``DONE`` = 1 reads 0 or a mix of bits               end edge may lose ``DONE`` and the count together      it)
E6    a new net on the track beside a clock trunk   serious   new nets whose pins lie over 50 um apart are routed    ``make flat-timing`` (mean
      adds coupling: a scan link of revision B                at twice the layers' spacing                           arrival of each level at each
      brought two lanes' clock 2 to 4 ps later,                                                                      corner)
      past the plan's arrival band at FF
T1    the count is a cycle off the edges that the   serious   cleared at the start edge (the offset table copy),     bench, every tile of every run
      manual defines                                          one more at every later edge up to the final beat's    against its own edge count; unit
                                                                                                                     bench ``run_tile_control``
T2    a read right after the first ``DONE`` = 1     serious   ``TILE_CYCLES`` loads at the same ``hclk`` edge that   bench, ``STATUS`` then
      shows the previous tile's count                         sets ``DONE``                                          ``TILE_CYCLES`` in consecutive
                                                                                                                     cycles at every tile's end
T3    a read while a tile runs shows a moving or    serious   the fabric register loads only at the done event;      bench, ``TILE_CYCLES`` before
      partial count                                           the count crosses as held data (qualified)             each ``STATUS`` with ``DONE`` = 0,
                                                                                                                     after ``START`` and in mid-tile;
                                                                                                                     assertion in the slave
T4    one reset alone changes ``TILE_CYCLES``       serious   only ``hresetn`` clears the fabric register; the       bench ``rst_core``,
      against the manual                                      core count has no reset; ``fb_rst_n`` reaches only     ``rst_fabric``, ``fbus``: each
                                                              the feature bus                                        reset in mid-tile, a read in the
                                                                                                                     first ``hclk`` cycle after it
T5    a write to ``TILE_CYCLES`` changes it or      minor     decoded as read-only, ERROR as for ``STATUS``          bench ``ahb``
      answers OKAY
T6    a very long tile wraps the count to a small   minor     the count stops at ``0xFFFFFFFF``                      unit bench ``run_tile_control``
      value                                                                                                          (count forced near the top)
====  ============================================  ========  =====================================================  =================================

Wait state after ``hresetn``
----------------------------

Release 1.2 also mends the AHB-Lite slave's wait state after ``hresetn``
(interface manual, section First access after ``hresetn``), in the same ECO.

====  ============================================  ========  =====================================================  =================================
id    failing case                                  severity  fix                                                    covered by
====  ============================================  ========  =====================================================  =================================
H1    an address phase sampled while ``hresetn``    serious   ``hresetn`` sampled at each ``hclk`` edge by one       bench ``rst_fabric`` (a read, an
      is low, or open at the first edge of a                  register (``rau_level_sample``); the reset wait        offset write and ``START`` at
      reset that falls again before the slave has             state holds an address phase only while that sample    every edge of a minimum-length
      left the previous one, holds                            is high, so such a transfer completes at once with     ``hresetn``; ``hresetn`` again
      ``ahb_readyout`` low through the reset and              no effect and the first access after a rise keeps      before the third edge after a
      takes effect after it, starting a tile                  its two wait states                                    rise, with an access at its first
                                                                                                                     edge and one held from the first
                                                                                                                     or second edge after the rise);
                                                                                                                     crossings of both ECO tops
====  ============================================  ========  =====================================================  =================================
