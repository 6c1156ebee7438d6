Matsue-RAU implementation plan
==============================

Matsue-RAU is a candidate-aware jagged ranking attention unit for a
generative-recommendation inference accelerator. The keys and values of each
user's history prefix are computed once and held in the unit. Every candidate
query attends to its own user's prefix rows and to itself, and every other row
is masked. Several users are packed, jagged, into one tile under an offset
table. The accelerator carries 16 units. The unit is built in ASAP7 for a
1.12 GHz core clock and is hardened as one top level, one prefix partition and
four lane partitions.

Function
--------

A tile holds up to 512 prefix rows and up to 256 candidates. A row and each
candidate vector hold 32 elements of FP8 E4M3. User ``u`` owns the prefix rows
``OFFSET[u] <= r < OFFSET[u+1]`` for ``u`` from 0 to 15. A user whose upper
offset is not above its lower offset owns no rows, and offsets above 512 are
taken as 512.

A candidate carries a query ``q``, its own key ``k`` and value ``v``, and a
user number. Its result is

.. math::

   o = \frac{\sum_j e^{s_j} v_j}{\sum_j e^{s_j}}, \qquad s_j = \frac{q \cdot k_j}{\sqrt{32}}

over the user's rows ``j`` and the candidate's self term (``k`` and ``v``).
The result is 32 BF16 elements.

Numeric formats
---------------

Every operation below is defined exactly. The reference model
(``model/rau_model.py``) and the RTL give the same bits for every input.

FP8 E4M3 input
  Sign, 4 exponent bits ``e`` and 3 mantissa bits ``m``, bias 7. Code
  ``S.1111.111`` is NaN and there is no infinity. The magnitude is
  ``M * 2^(E-10)`` with ``M = m`` and ``E = 1`` for ``e = 0`` and
  ``M = 8 + m`` and ``E = e`` otherwise. Negative zero is zero. A NaN element
  decodes as zero and marks the candidate as NaN (see below). The largest
  magnitude is 448.

Dot product
  Each product is ``M_q * M_k * 2^(E_q + E_k - 2)`` in units of
  ``2^-18``, an exact integer below ``2^36``. The 32 products of a row are
  summed exactly as a signed integer ``D`` of 42 bits.

Score
  ``s = rne32(D * 0xB504F3 * 2^-44)``. The constant is ``sqrt(2)`` with 24
  significant bits, so ``2^-44 * 0xB504F3 * 2^18`` is ``1/sqrt(32)`` to
  FP32 precision. The product is exact (66 bits) and is rounded once.

FP32 rounding ``rne32``
  An exact value is rounded to 24 significant bits, to nearest with ties to
  even. A result whose magnitude after rounding is below ``2^-126`` is +0.
  Every zero result is +0. No operation in the unit can exceed the FP32 range.

FP32 multiply ``mul(a, b)`` and add ``add(a, b)``
  ``rne32`` of the exact product or sum. Subtraction ``sub(a, b)`` is
  ``add(a, -b)``.

Exponential ``ex(d)`` for ``d >= 0``
  1. ``T = floor(d * 2^16)``. If ``d >= 128`` the result is +0.
  2. ``U = floor(T * 24204406 / 2^24)``, so that ``U / 2^16`` is close to
     ``d * log2(e)`` and never above it (24204406 is ``log2(e) * 2^24``
     rounded down).
  3. ``n = floor(U / 2^16)`` and ``f = U mod 2^16``. If ``n >= 126`` the
     result is +0.
  4. ``i = floor(f / 2^9)`` and ``r = f mod 2^9``. The table entry
     ``X[i] = round(2^(24 - i/128))`` (ties away from zero, 128 entries,
     ``X[0] = 2^24``) is interpolated to
     ``g = X[i] - floor(X[i] * r * 45426 / 2^32)``, where 45426 is
     ``ln(2) * 2^16`` rounded.
  5. The result is ``g * 2^(-24-n)``, exact in FP32.

  ``g`` lies between 8,388,574 and ``2^24``, so it can fall just below
  ``2^23`` (``i = 127``, ``r = 511``) and the result needs a one-bit
  normalization. Such a ``g`` never meets ``n = 125``, so the result is
  never below ``2^-126``. A sweep over every ``T`` shows that, for every
  ``d`` below 87.3365, the result lies between ``1 - 1.5 * 10^-5`` and
  ``1 + 2.8 * 10^-5`` times ``e^-d``, well inside BF16 precision. For ``d``
  of 87.3366 and above the result is +0, and ``e^-d`` is below ``2^-126``
  there.

Online softmax
  Per candidate and pass the state is ``empty`` (set at pass start), the
  running maximum ``m``, the running sum ``l``, the accumulator ``o[0..31]``
  and the NaN flag. Rows that are not active for the candidate's lane leave
  the state unchanged. For each active row and then for the self term, with
  score ``s`` and value elements ``v_i`` (FP8 decoded, exact in FP32):

  ============================  ======================  ==========================================
  condition                     weight ``w``            update
  ============================  ======================  ==========================================
  ``empty``                     ``w = +0``              case A, then ``empty`` is cleared
  ``s > m``                     ``w = ex(sub(s, m))``   case A: ``m = s``, ``l = add(mul(l, w), 1)``,
                                                        ``o_i = add(mul(o_i, w), v_i)``
  otherwise (``s <= m``)        ``w = ex(sub(m, s))``   case B: ``l = add(l, w)``,
                                                        ``o_i = add(mul(v_i, w), o_i)``
  ============================  ======================  ==========================================

  One exponential is taken per row. Case A with ``w = +0`` gives ``l = 1``
  and ``o_i = v_i`` whatever the old state was. The comparison ``s > m`` is
  the ordinary FP32 order. ``l`` is at least 1 after the first row, so the
  reciprocal below is always defined.

Normalization
  ``rl = rne32(1 / l)`` is the correctly rounded reciprocal, and each result
  element is ``bf16(o_i * rl)``, the exact product rounded once to 8
  significant bits, to nearest with ties to even. As in ``rne32``, a result
  whose magnitude after rounding is below ``2^-126`` is +0, and a zero result
  is +0. A candidate with a NaN element in ``q``, ``k``, ``v`` or in an active
  prefix row's key or value gives the BF16 NaN ``0x7FC0`` in all 32 elements.

Pass schedule
-------------

Candidates are dealt to lanes in arrival order, round robin: candidate ``n``
goes to lane ``n mod 4`` and gets result id ``n``. A pass gives each lane its
next candidate. Lanes without a candidate in a tile's last pass sit out of it.

The prefix partition streams, for each pass, the prefix rows from the lowest
window start to the highest window end of the lanes in the pass whose windows
hold rows (offsets above 512 taken as 512), then one self slot. A pass in
which no window holds rows streams the self slot alone. Each streamed row carries one active bit for each lane (the row lies in
that lane's window), and the self slot is active for every lane in the pass.
A row takes ``32/P`` cycles (``P`` key elements and ``P`` value elements a
cycle, one beat), so a full pass of 512 rows takes ``513 * 32/P`` cycles. In
the self slot each lane uses its own candidate's key and value.

The value stream follows the key stream by exactly ``VALUE_LAG = 32`` cycles.
The key side of pass ``g+1`` may therefore run while the value side of pass
``g`` ends. A pass starts only on a grant from the top, which the top gives
when every lane in the pass holds its next candidate and has taken the
previous one into its working registers, and the prefix partition has no pass
waiting. Each lane loads its next ``q``, ``k`` and ``v`` from its SRAMs when
the grant arrives, and moves them into its working registers when the pass's
first key beat arrives.

Each lane holds one capture credit. The prefix partition takes it when it
issues a pass's self slot and the lane returns it when the normalizer has
finished with that pass's captured ``o`` and ``l``. The self slot of a pass
waits until every lane in the pass holds its credit, so back-to-back short
passes never overwrite a capture that is still being normalized, and results
that the output cannot take stall the schedule and are never dropped.

Throughput
  ``tile_cycles`` counts the ``clk`` edges after the one at which the first
  candidate beat moves, up to and including the one at which the last result
  beat moves, with the prefix already filled, the
  offset table written and ``res_ready`` held high. For 64 candidates of one
  user against 512 rows it is at most ``35,000 * 8/P``. The 1,024-cycle prefix
  fill does not scale with ``P`` and is not counted. The register
  ``TILE_CYCLES`` counts from the copy of the offset table instead, so it
  also holds the cycles before the first candidate beat.

Sizing parameter
  ``P`` (``LANE_PRODUCTS`` in ``rau_pkg``) is the number of FP8 products a
  lane forms each cycle. The specification accepts 4 to 16. The RTL is
  built for 4, and its multiply-add unit needs a ring of at least 8 stages,
  so a larger ``P`` needs a shorter unit.

  The first synthesis of every level at ``P = 8`` gave 48,531 cells a lane,
  6,677 in the prefix partition and 10,628 in the top, 211,429 in all. Most
  of a lane is its nine FP32 multiply-add units (about 32,000 cells). At
  ``P = 4`` a lane has five of them and synthesizes to 33,896 cells. The
  design is built at ``P = 4``, the bottom of the accepted range, so no
  smaller datapath is open to it. The throughput bound becomes 70,000 cycles
  for the workload tile, and the multiply-add ring turns every 8 cycles.

  ==========  ==========  ============  ==========  ===========
  ``P``       lane        prefix        top (own)   total
  ==========  ==========  ============  ==========  ===========
  8           48,531      6,677         10,628      211,429
  4           33,896      6,498         10,299      152,381
  ==========  ==========  ============  ==========  ===========

  The specification estimates about 128,000 placed cells (25,000 a lane,
  19,000 in the prefix partition and 9,000 of the top's own). The design
  measures its placed total against that figure as built, with every
  function in place and no cell added for size. The final layouts of
  release 1.1 (``4e5a780``) hold 193,613 placed cells in revision A (four
  lanes of 39,553, 8,419 in the prefix partition, 26,982 in the top), 1.51
  times the estimate, and 191,956 in revision B. Release 1.0 (``a7d121c``)
  held 203,983 and 202,650, and the candidate at ``51edb5b`` 191,195 and
  189,872.

  Placed cells exclude fill, tap cells and macros. The table counts them by
  kind on the final layouts of the clean build at ``4e5a780``, which the
  levels' whole sign-off runs read, from ``make cell-account``. That target
  lists each stage's database (placement, clock tree, global route,
  detailed route, final; the top's final stage follows its clock trim) and
  sorts the cells by master and by the names that each step gives them, so
  it also tells the stage that added each cell. The layouts hold no decap
  cells.

  ==================================  =========  =========  =========  ==========  ==========
  cells                               lane       prefix A   prefix B   top A       top B
  ==================================  =========  =========  =========  ==========  ==========
  synthesized logic                   26,278     4,565      4,565      5,647       5,736
  synthesized registers               8,956      2,252      2,252      4,374       4,374
  clock gates                         36         13         13         285         280
  logic restructured by repair        1,201      38         28         286         201
  tie cells                           10         0          0          9           9
  clock tree buffers and inverters    449        137        135        543         507
  port buffers                        192        640        639        1,368       1,371
  repeaters, slew and length repair   1          1          20         1,003       1,290
  repeaters, setup repair             1,315      359        740        6,402       5,977
  hold cells                          1,115      414        953        7,065       4,654
  placed                              39,553     8,419      9,345      26,982      24,399
  synthesized netlist                 36,454     6,886      6,886      10,390      10,390
  tap cells                           1,916      2,688      2,538      10,295      9,819
  fill cells                          178,134    28,475     24,509     2,337,394   2,136,156
  ==================================  =========  =========  =========  ==========  ==========

  The top's clock gates include the copies that its clock tree step makes
  of a gate with many loads (211 in A, 206 in B). Restructured logic
  replaces synthesized gates that the repair removes (293 at the top of
  revision A).

  The top of revision A grows by 16,592 cells from its synthesized
  netlist. Hold repair adds 7,065 of them: 4 at the clock tree stage,
  3,847 on the global routes, 2,702 on the routed wires and 512 in the
  clock trim's repair. Setup repair adds 8,449 repeaters at placement and
  1,607 at the clock tree stage, removes 3,859 of them and adds 205 in the
  trim, which leaves 6,402. Port buffers add 1,368, slew and length repair
  1,003, the clock tree 543 buffers and 211 gate copies, and tie cells 7,
  while 286 restructured gates stand in place of 293 synthesized ones.

  Against release 1.0 the top holds 2,067 fewer hold cells. The scan
  chains, ordered on the clock tree, hold 1,261 of them (3,387 before), and
  the partitions 148 (lane) and 42 (prefix A) on their chains (2,384 and
  366 before). What remains at the top pads the feature bus and candidate
  inputs, whose minimum delay counts from the mean arrival with no credit
  for a shared clock path (run record "Hold cells by interface and unit").

RTL freeze
  The RTL was frozen at commit ``5beade5``. A later change needs a reason
  from a sign-off report, a review finding or a failing test, named in its
  commit message.

Partitions and units
--------------------

===============  =============  =====================================================  ===================================
level            instances      units                                                  memories
===============  =============  =====================================================  ===================================
``rau``          1              AHB-Lite slave and registers, configuration copy,      none
                                candidate input and distribution, pass grant,
                                broadcast stage, result merge and output, feature
                                bus pipeline, reset synchronizers
``rau_prefix``   ``u_prefix``   fill port, bank writes, read sequencer, mask           8 x ``fakeram_256x128``
                                generator, bank read mux, broadcast output registers
``rau_lane``     ``u_lane0``    candidate link and SRAM writes, score unit, softmax    3 x ``fakeram7_64x256`` (Q, K, V)
                 to             unit, value accumulators, normalizer, result link,
                 ``u_lane3``    lane sequencer
===============  =============  =====================================================  ===================================

Prefix memory map
  Key row ``r``, half ``h`` (elements ``16h`` to ``16h+15``) is word
  ``r[7:0]`` of bank ``2*r[8] + h``; value rows use banks 4 to 7 the same way.
  Element ``i`` of a half sits at bits ``8i+7:8i`` of the word.

Lane memory map
  Candidate slot ``t`` (0 to 63) holds ``q`` at word ``t`` of the Q SRAM,
  ``k`` in the K SRAM and ``v`` in the V SRAM. Element ``i`` sits at bits
  ``8i+7:8i``. Slots are written and read in order, modulo 64.

Pipeline
--------

Broadcast latency, from the prefix SRAM read edge to a lane's multiplier
operand register, is 6 cycles for every lane: SRAM read (0), prefix mux
register (1), prefix output register (2), top stage register (3), lane input
register (4), lane operand register (5).

The running-maximum compare and select is a one-cycle loop: the ``m``
register, an FP32 compare against a registered score, and the select. Each
``o`` element is updated once every ``32/P`` cycles, so its multiply-add is
pipelined over ``32/P`` stages, and ``l`` likewise.

Every partition port is driven by a flip-flop or captured by one next to the
port, so every path between levels runs register to register.

Partition interfaces
--------------------

All partition ports are on ``clk``. ``rst_n`` of a partition is a synchronous,
active-low reset that the top has already synchronized and registered.

Broadcast (prefix to top to lane)
  Two copies leave the prefix partition, one on its west edge for lanes 0 and
  1 and one on its east edge for lanes 2 and 3. The top registers each copy
  once and gives each lane its own active bit.

  ===============  =====  ==============================================================
  signal           width  meaning
  ===============  =====  ==============================================================
  ``bk_valid``     1      a key beat is on ``bk_data``
  ``bk_data``      8P     key elements ``P*beat`` to ``P*beat+P-1`` of the row
  ``bk_beat``      log2   beat of the row, 0 to ``32/P - 1``
  ``bk_active``    4 / 1  the row is in the lane's window (one bit a lane at the lane)
  ``bk_self``      1      the self slot: the lane uses its own key
  ``bk_first``     1      first beat of a pass
  ``bv_*``         same   the value stream, ``VALUE_LAG`` cycles behind
  ===============  =====  ==============================================================

Pass control
  ==================  =========  ===================================================
  signal              direction  meaning
  ==================  =========  ===================================================
  ``pass_valid``      top>pfx    one-cycle grant of a pass
  ``pass_lanes``      top>pfx    4 bits, lanes in the pass
  ``pass_users``      top>pfx    16 bits, user of each lane's candidate
  ``pass_ready``      pfx>top    the prefix partition can take a grant
  ``cap_return``      top>pfx    4 bits, one-cycle capture credit from each lane
  ``tile_busy``       top>pfx    a tile runs, so the fill port is closed
  ``offsets``         top>pfx    17 x 10 bits, the offset table, static in a tile
  ``pass_start``      top>lane   one-cycle grant: load the next candidate
  ``next_free``       lane>top   the next-candidate registers are free
  ``cap_return``      lane>top   one-cycle capture credit
  ==================  =========  ===================================================

  The top ignores ``next_free`` and ``pass_ready`` for four cycles after a
  grant, so each must fall by the third ``clk`` edge after the ``pass_start``
  or ``pass_valid`` that it answers. A lane that sits out a tile's last pass
  still sees that pass's first key beat, and must leave its next and working
  registers as they are.

Candidate link (top to lane)
  ``cl_valid`` and ``cl_data[63:0]``. A candidate is 12 beats: ``q``, ``k``
  and ``v`` in that order, low bits first. The lane writes each 256-bit word
  to its SRAM at its write slot, and the top sends no candidate to a lane that
  holds 64. The top sends one candidate at a time, and ``pass_start`` for a
  candidate comes no earlier than the third ``clk`` edge after the edge that
  takes its last link beat.

Result link (lane to top)
  ``rl_valid`` and ``rl_data[63:0]``, with ``rl_credit`` from the top. A
  result is 8 beats, elements 0 to 3 first. The lane sends one beat for each
  credit that it has received. The top gives credits only to the lane whose
  result is next in id order, and may give them before that result is ready.
  It gives at most 8 credits for a result and turns to the next lane only
  when all 8 beats have arrived.

Floorplan and power grid
------------------------

Each partition is sized from its routed cell area. The lane keeps the
width that the top's 3:1 outline gives it (core 160.704 um) and takes the
height in whole rows at which its cells fill 54.5% of the core beside its
three SRAMs. The prefix partition keeps the top's north band as its height
(core 95.04 um, less the north strip in revision B) and takes the width in
whole sites at 50.5% in revision A, half a point above the specification's
50%, since the repairs' area moves by up to 4% between widths a few sites
apart. Revision B's prefix partition is wider and stays under 56%. The top
follows from the partitions, the channels and the fill strip, and revision
B's north strip is the smallest number of rows that reaches 4% of revision
A's height.

==============  ======================  ======================
level           release 1.0, um         release 1.1, um
==============  ======================  ======================
lane            161.784 x 106.65        161.784 x 104.22
prefix, A       150.714 x 96.12         149.31 x 96.12
prefix, B       166.104 x 86.67         164.376 x 86.94
top, A          699.03 x 229.77         699.03 x 227.34
top, B          699.03 x 220.32         699.03 x 218.16
==============  ======================  ======================

Release 1.0 sized the outlines at RTL freeze. Release 1.1 recovered cells
(hold cells and repeaters), and cells recovered at an unchanged outline
give the chip no area back and leave the lane and the prefix partition
below their utilization, so the outlines were sized again from the
recovered netlist by the rule above. Pins keep their edge and their order
on every edge, and their coordinates follow the new outlines through the
same pin scripts.

The top is 699.03 um wide and 227.34 um high in revision A (218.16 um in
revision B, a north strip of 9.18 um), with rows 1.08 um inside the die. The four lanes stand in a row
above a 10.8 um south channel, with four gaps of 9.95 um between and beside
them, and lanes 2 and 3 are mirrored so that their broadcast pins face the
middle. The prefix partition is centred on the north edge, 11.84 um above the
lanes. Between it and the north edge lies a strip of four rows that holds the
fill port's buffers, one under each ``pf_*`` pin, each over the partition pin
it drives. The strip's other sites are blocked. Since the global router
exceeds an adjusted capacity wherever tracks are free, five walls of routing
obstruction cross the strip on M2, M4 and M6, each 0.16 um wide and placed
under an M5 strap between the fill port's nets, so that no east-west net can
run along the strip, where no repeater can stand. The feature bus stages are
fenced at 12 to 22% and 78 to 88% of the width, from the lanes up to 6 um
above the prefix partition's lower edge, level with the middle channel that
their bus takes past the partition. The broadcast stages stand beside the
prefix partition.

==========  ==================================  ===============================
layer       top                                 partitions
==========  ==================================  ===============================
M1, M2      rails on every row                  rails on every row
M5          0.12 um, 5.4 um pitch               0.12 um, 5.4 um pitch
M6          0.288 um, 5.4 um pitch              0.288 um, 5.4 um pitch (pins)
M7          0.544 um, 10.8 um pitch; over       none
            each partition a band of four
            straps on its centre line
M8          2.0 um, 6.0 um pitch                none
M9          2.0 um, 10 um pitch, under the      none
            bumps
==========  ==================================  ===============================

The drop analysis draws a hardened partition's whole current at the middle
of its M6 pin straps. The M7 band over each partition's centre line and the
densest M8 that the rule deck allows (2 um straps, 1 um apart) carry it
there, and two extra ``VDD`` bumps over the prefix partition's centre line
feed its 111 mA, which lies 25 um from the nearest ``VDD`` bump columns. The
integration notes give the bump map.

Clocks, resets and modes
------------------------

=========  ===========  ===========  ===========  ========================
clock      port         func         shift        uncertainty setup / hold
=========  ===========  ===========  ===========  ========================
core       ``clk``      892.8 ps     10 ns        27 / 8 ps
fabric     ``hclk``     2.0 ns       10 ns        60 / 8 ps
=========  ===========  ===========  ===========  ========================

``hclk`` is asynchronous to ``clk``. Only the top has ``hclk``.

Clock trees
  ``clk`` enters at the south centre. A trunk of large buffers, at most
  100 um apart on M6 and M7 at twice the width and spacing, runs from a root
  beside the pin along the south channel to a hub midway between each pair
  of lanes, and up the gap between lanes 1 and 2 to a hub at the top of that
  gap, under the prefix partition. The fenced regions of both feature bus
  stages have lines of their own from the root, and the broadcast stages'
  regions are fed from the middle hub. Each partition's ``clk`` pin has a tap
  of its own. The top's registers are grouped by their nearest hub, by tier
  and by whether they sit behind a clock gate, and each group has a tap with
  a leaf tree below it. A clock gate with 64 registers or more is copied,
  one copy for each band of about 32 registers, so that each copy checks its
  enable against a clock nearly as late as its registers', and the gate
  itself moves to the middle of the first band, which it keeps.

  The partitions' own insertion delay is the mean clock arrival at their
  registers, measured from the ``clk`` pin on each routed partition at a
  pin slew of 30 ps (lane 199.9 ps, prefix 208.2 ps at the slow corner in
  revision A). The views' longest clock path, 11 and 20 ps more, is not
  used, since the top balanced to it left the partitions early. Delay
  steps in front of the taps, each a trunk buffer and 40 um of wire so that
  it changes between corners as the trunk does, bring every partition's
  registers and every group of the top's registers to one arrival, which
  the latest branch sets: the first feature bus stage, whose
  gate trees in the west fence lie about 400 um of trunk from the root. The
  port registers and both feature bus stages are on the shortest branches
  that reach them, and the rest of the top is delayed to them. At the slow
  corner the arrival is about 500 ps in revision A and 480 ps in revision B
  (320 ps and 300 ps at the fast corner), against the estimate of 300 ps in
  the section Budgets, and a chip that times the top's ports from its ``clk`` pin sees
  that much in every port arc of its timing view. Three offsets are designed
  in:

  * Registers that face a partition and no port meet the partitions'
    arrival. The top's other registers may come up to 10 ps earlier.
  * A group of registers that only captures from input ports, the first
    feature bus stage, may be given a lag behind the mean. It has none
    since release 1.1: an input's minimum delay counts from the mean
    arrival, so each ps of lag asked for a ps of hold buffers at the fast
    corner, and these cost about twice their delay in setup at the slow
    corner (release 1.0 had 12 ps). Groups of clock gates keep their aim,
    since the registers behind them spread over up to 70 ps within one
    tap.
  * The prefix partition, whose fill pins stand right under the top's pins
    with only the port buffers' strip of rows between them, is clocked
    20 ps early, out of the setup time that its short wires leave.

  The clock gates of one tap are balanced against each other before the
  taps are. The trees behind them differ, and the candidate buffer's
  registers came 74 to 135 ps after their gates' clock pins, so a gate
  whose registers come early against the tap's upper quartile gets small
  delay steps (a ``BUFx2``, about 24 ps) in front of its clock pin.

  After global routing, a tap whose registers drift later than the mean
  drift of the top's registers loses delay steps. The partitions' arrival
  is reported there and not trimmed: a step in front of them turned about
  1,500 paths into their pins into hold misses, whose buffers crowded
  revision B's global routes. They are trimmed on the routed layout
  instead (below).

  The estimates leave port registers up to 105 ps from their mean once
  routed, so a trim stage on the routed and extracted layout follows
  detailed routing. Clock nets are bounded in length, and any that detoured
  are routed again first. Then, in up to four rounds, each tap of port
  registers, and once the taps hold still each clock gate below them, loses
  delay steps or gains a small buffer in front of its clock input until
  every port register lies within 26 ps (20 ps behind a clock gate, which
  may also take half steps) of the mean arrival of all the top's
  registers at both corners, as sign-off measures port skew, and each tap
  of registers that face a partition is brought within 10 ps of that
  partition's registers. What changed is routed and extracted again.

  The partitions come next, with the registers of the top that face
  them, in up to eight more rounds. Flat timing pairs a register of the
  top with a partition's register through one partition pin, and the
  target stands on each pair. Each round measures every such pair on the
  routed layout: the top's register from the extracted wires, and the
  partition's from its ``clk`` pin's arrival plus that pin's earliest and
  latest register arrival inside the partition, which the insertion step
  writes for every port at each corner with the insertion's change for
  each ps of slew at the pin, so that the slew that the top actually
  drives (20.5 ps at the lanes, 34.2 ps at the prefix partition at the
  slow corner) is allowed for. The prefix partition's pairs count beside
  its 20 ps lead. The partitions' taps and the taps of the top's
  registers that face partitions are then solved together: each in turn
  takes the choice that brings its own worst pair at the slow corner
  nearest its offset, the others held, until none changes, and the choices
  are made on the layout at once. A choice is at most one structural
  change in front of the tap (a delay step off, a small buffer ``BUFx2``
  of about 31 ps, or a half step ``BUFx3`` in SLVT of about 18 ps) and up
  to three flavour moves of its delay steps: a ``BUFx24`` step in RVT is
  about 9.6 ps later than in LVT, in SLVT about 5.5 ps earlier, with the
  same outline, pins and wires. A partition's mean arrival stays under
  the bound that flat timing sets (the arrival stated above, plus 10%,
  less a margin of 2 ps), since in revision B the lanes that followed the
  top's late candidate registers came to 333.4 ps at the fast corner
  against 330. A group within 20 ps of its offset and centred within 12 ps
  keeps its clock. The clock gates under the interface taps then first meet
  their tap's latest gate: in revision B one copy of the tile's offset
  gate, with two levels of buffers below it, came 42 ps after the others.
  Setup and hold are then repaired once more on the routes, which covers
  the paths that the moved clocks shorten.

  ``hclk`` has a tree of its own from its pin on the west edge to the
  AHB-Lite registers. It crosses to ``clk`` only under bounded delays, so
  the two trees are not balanced against each other.

  =======================================================  =========================
  target at the slow corner                                value
  =======================================================  =========================
  flat skew between communicating registers of two levels  30 ps beside the offsets
  port registers from the mean arrival of the top's own    30 ps (sign-off: 44.6 ps)
  skew within a leaf tree                                  20 ps
  slew at a register clock pin                             50 ps
  =======================================================  =========================

Resets
  ``rst_n`` (core), ``hresetn`` (fabric) and ``fb_rst_n`` (feature bus) are
  asynchronous inputs. Each goes through a two-stage reset synchronizer with
  asynchronous assertion, and then through one ordinary flip-flop, so that
  both edges of the internal reset leave a clock edge and are timed. The core
  reset reaches the partitions as that registered signal, and each partition
  registers it once more at its port. All logic flip-flops use synchronous
  reset. The synchronizers' flip-flops are the only flip-flops without scan.

  Every valid and ready output is the AND of its flip-flop and the registered
  reset-released signal, so a port stops from the first core edge after its
  reset is seen and never changes between edges. Every clock gate's enable is
  forced on while its domain is in reset.

  ==============  =============================  ============================================
  reset           minimum length                 what it alone does
  ==============  =============================  ============================================
  ``rst_n``       32 ``clk`` cycles and          clears the core, the partitions and any
                  8 ``hclk`` cycles              tile, but not the count of a tile that has
                                                 ended; the registers keep their values,
                                                 ``TILE_CYCLES`` included, the prefix rows
                                                 keep their values, and START during it
                                                 answers ERROR
  ``hresetn``     8 ``hclk`` cycles and          clears the AHB-Lite slave and its control
                  8 ``clk`` cycles               state, ``DONE`` and ``TILE_CYCLES``; the
                                                 configuration words keep their values, and
                                                 a running tile goes on and is counted in full
  ``fb_rst_n``    8 ``clk`` cycles               clears the feature bus stages; nothing else
  ==============  =============================  ============================================

Crossings
  Every signal between ``clk`` and ``hclk`` crosses under one of these
  schemes, and the top's sign-off configuration lists each one.

  ==================  ============  ===================================================
  signal              scheme        rule
  ==================  ============  ===================================================
  offset words        qualified     unchanged while the copy request is open; the
                                    core's copy loads only at the start edge, after
                                    the synchronized request
  control levels      synchronizer  copy request and acknowledge, tile busy and done,
                                    core reset released: levels held until the other
                                    side has seen them, through a two-stage
                                    ``rau_sync``
  tile cycle count    qualified     held in the core from the end edge to the next
                                    start edge; ``TILE_CYCLES`` loads only at the
                                    done event
  resets              reset         ``rst_n``, ``hresetn`` and ``fb_rst_n``: asserted
                                    at once, released through the reset synchronizer
                                    of their own clock
  ``hresetn`` level   other         sampled by one register (``rau_level_sample``) at
                                    each ``hclk`` edge and read in the next cycle by
                                    the AHB-Lite slave alone, whose reset wait state
                                    holds an address phase only while the sample is
                                    high; a change within the register's setup and
                                    hold window shows at that edge or the next
  ==================  ============  ===================================================

  The core counts a tile's cycles in a 32-bit register behind its own clock
  gate, from the start edge to the end edge (interface manual, section
  Registers), and then holds the count until the next start edge. The edge
  that stops the count also raises the core's done level, which reaches
  ``hclk`` through a two-stage synchronizer. ``TILE_CYCLES`` loads the count at
  the done event, the ``hclk`` edge after the synchronized level first shows
  the rise, which also sets ``DONE``. The count has then been still for at
  least two ``hclk`` cycles. It cannot move before the done event, because the
  next start needs a ``START``, which the slave refuses until the done event
  or a core reset has cleared ``BUSY``, and a core reset (32 ``clk`` and 8
  ``hclk`` cycles at least) lasts longer than the done event takes to arrive
  (at most 4 ``hclk`` cycles). The counter has no reset, so that a core reset
  in that window does not clear the count on its way. The core reset clears
  the done level, so a reset that falls within a cycle of the end edge can
  cut it below one ``hclk`` cycle, and ``DONE`` is then lost together with
  the count. An assertion in the slave checks at every done event that the count
  did not change at the two ``hclk`` edges before it.

Modes
  ``func`` and ``shift``. Full scan with ``scan_en``, ``scan_mode``,
  ``scan_in`` and ``scan_out`` at every level. Clock gates take ``scan_en``
  on their test enable. In ``scan_mode`` each reset synchronizer's output is
  taken from its input port. In ``shift`` both clocks run at 10 ns.

Scan chains
  Each clock has chains of its own, so no chain needs a lockup latch. The top
  has four chains of its own: 0 to 2 on ``clk`` (1,389 registers each in
  release 1.1; 1,400, 1,400 and 1,399 with the 32 that the ECO of release
  1.2 adds) and 3 on ``hclk`` (199, and 233 in release 1.2). Each partition has four chains on ``clk``
  (2,239 registers in a lane, 525 in the prefix partition). The chains are
  stitched by location after the first global placement, and ordered again
  once each level's clock tree is built (``flow/scan_order.tcl``, run
  record "Scan chains ordered on the clock tree"): each chain keeps its
  ports, ends and members, so its length and clock stay, and takes its
  members leaf by leaf of the tree, so that neighbours share their clock
  path and their shift paths need no hold buffer. A chain steps on to the
  nearest leaf within 30 um, since a longer step to a later leaf loads a
  register's output with wire that switches with every functional toggle.
  The only flip-flops without scan are those of the four reset
  synchronizers.

Budgets
-------

Port budgets are written as external delays, counted from the mean clock
arrival at the level's registers. The clock insertion delay of the port
registers is therefore not charged to a budget: the neighbour's registers are
taken to be clocked at the same mean arrival, and what a port loses is only
its own register's distance from that mean, which sign-off bounds (in
ASAP7, 5% of the period or 30 ps). The top's insertion delay is about 300 ps (estimate), and its trunk is
balanced to the partitions' own insertion delay so that registers of every
level see the same mean arrival. Every minimum delay is 0, so hold at a port
is met with the neighbour launching at the mean arrival.

Partitions
  Every partition port is registered next to its pin, and the top registers
  the other end, so each path between levels runs from a register of one level
  to a register of the other. Of the 892.8 ps core period less the 27 ps setup
  uncertainty, 300.8 ps stay inside the partition for its port register, the
  buffers at the pin and its setup time, and 565 ps are given to the top for
  the far register's clock-to-output, the top's wires and its buffers. The
  budget is the same for inputs and outputs, ``rst_n`` included, since the
  partition's reset is a registered, synchronous signal. The prefix fill port
  comes straight from the top's pins: their 400 ps outside leave 165 ps for
  the wire from the north pins to the prefix partition.

  In ``shift`` every partition port has 3 ns (30% of the period) outside.

Top level
  The external delays are the specification's. The budget inside the top is
  what remains of the period after the external delay and the setup
  uncertainty.

  ====================  ============  ======  ===============  ============
  interface             ports         clock   outside, in/out  inside
  ====================  ============  ======  ===============  ============
  prefix fill           ``pf_*``      clk     400 ps           465.8 ps
  candidate input       ``cand_*``    clk     360 ps           505.8 ps
  results               ``res_*``     clk     450 ps           415.8 ps
  feature bus, west     ``fbw_*``     clk     490 ps           375.8 ps
  feature bus, east     ``fbe_*``     clk     490 ps           375.8 ps
  AHB-Lite              ``ahb_*``     hclk    900 ps           1,040 ps
  scan chains           ``scan_*``    clk     268 ps           597.8 ps
  ====================  ============  ======  ===============  ============

  The scan ports are idle in ``func`` and get 30% of the period outside, as in
  ``shift``, where every port of the top has 3 ns outside on its own clock.

Repair margins
  The flow repairs on its own extraction, with both corners in one session,
  and sign-off extracts the written layout afresh and times one corner a
  session. On the final layouts of 5073dad (top A), a53481b (top B) and
  228af55 (partitions), the flow read these endpoints better than sign-off
  did, at most, among those that sign-off read under 60 ps (the run record
  "Flow timing against sign-off" has the method):

  ===============  ==============  ==============  ==============
  level            setup, slow     hold, slow      hold, fast
  ===============  ==============  ==============  ==============
  lane             -2.6 ps         +4.6 ps         +4.6 ps
  prefix, A        -10.6 ps        +15.0 ps        +8.6 ps
  prefix, B        +0.2 ps         +4.3 ps         +5.3 ps
  top, A           +6.6 ps         +7.2 ps         +13.0 ps
  top, B           +14.6 ps        +9.4 ps         +16.9 ps
  ===============  ==============  ==============  ==============

  The top therefore repairs setup to 15 ps and hold on the routed wires to
  17 ps. Most of the difference comes from the extraction (the router's own
  against sign-off's, 10 ps of mean clock arrival at the top) and from the
  register that the port budgets count from, which a session with both
  corners picks differently.

  Since release 1.1 hold is repaired where the parasitics are known. No
  level repairs hold at its clock tree stage, where the buffers that the
  placement's estimates asked for stayed once the wires showed them
  unneeded. The global routes are repaired to no hold margin; the routed
  wires to 17 ps at the top and to 6 ps in the partitions, which now read
  their port budgets again after each stage's parasitics, as the top does:
  with that, no partition endpoint near failing read more than 5.9 ps
  better in the flow than at sign-off. The partitions keep 10 ps of setup.

  Output ports are timed in the flow as sign-off times them. The router
  takes an output's hold against the late arrival of the register that the
  budget counts from, less the clock path that it shares with the
  launching register; sign-off takes that register's early arrival. The
  flow's sessions raise each output's minimum delay by the difference at
  the fast corner (``flow/output_hold.tcl``; up to 42 ps at the top and
  15 ps at the partitions), which sign-off never reads: in release 1.0 the
  result outputs carried 1,047 hold buffers for a check that sign-off
  passed with about 40 ps to spare. Where the routes are repaired, the
  raise stops at that repair's hold margin (6 ps in the partitions, 17 ps
  at the top), so that the router, reading the constraints as written,
  finds no output below zero either, as a neighbour's timer will.

  The partitions give their spare setup slack to power at global route:
  cells off the critical paths are sized down and take a slower Vt until
  paths reach twice the setup margin (20 ps).

Crossings and resets
  Paths between ``clk`` and ``hclk`` and from the three asynchronous resets
  are bounded to one core period (892.8 ps), clock latency left out, and have
  no hold check. Each such path ends in a synchronizer, in a configuration
  word that is read only after a synchronized request, or in ``TILE_CYCLES``,
  which loads only at the done event.

Late changes by ECO
-------------------

Release 1.2 adds one register to the top (``TILE_CYCLES``, interface manual,
section Registers), mends the AHB-Lite slave's wait state after ``hresetn``
(interface manual, section First access after ``hresetn``) and changes
nothing in the partitions. The change is made
on release 1.1's routed tops, not by a new run from RTL, since a block this
close to tapeout keeps what has been signed off.

What is frozen
  Release 1.1's RTL and scripts stay as they are. The RTL changes, with
  their bench and model, are two patches (``eco/tile_cycles.patch``, then
  ``eco/fabric_reset.patch``) that the build applies to a copy of the sources (``build/eco/src``); ``build/eco/design.json``
  names that copy, and the simulator, synthesis and sign-off read it. The
  base of each top is release 1.1's final layout, rebuilt by ``make base``
  in a work tree of the release commit (4e5a780) with that commit's own
  scripts; the final DEF of every level must equal the release build's
  checksum (``runs/release_1.1_layouts.md5``). The partitions are built in
  the checkout from their unchanged inputs, and the tops of release 1.2 are
  made only as base plus ECO: ``make signoff``, ``make handoff`` and
  ``make lane-identity`` never run the top's stages from the RTL
  (``TOP_FLOW=full`` alone does). Sign-off judges each ECO top with its own
  configuration (``signoff/rau_eco.toml``, the same limits) and a
  ``[frozen]`` table against the base: ports, pins, pin order, outline,
  placement and clock tree.

How the cones are found
  The changed RTL is synthesized with the release's settings. Both netlists
  are cut at every register, clock gate and partition, and each output of
  the cut netlists (a port, or an input pin of a register, gate or
  partition) is proved equal or found changed, pair by pair
  (``eco/cones.py``). Each output leaves its cut module through two
  inverters of its own, since the proof takes the gold value at every
  matched point and an output that only renamed an inner net would make
  the points behind a changed one read as equal. Random patterns on the
  same cuts must agree with every point that the proof passes. Synthesis
  maps the whole top again, so names and gates differ throughout;
  registers keep their names, and 37 points changed: the 32 read data
  bits, ``ahb_readyout``, ``ahb_resp`` and the inputs of ``phase_bad`` and
  ``state``. The new registers and clock gate must match a declared
  pattern, and any other register that the base lacks stops the step. The
  fan-in cones of the changed and new points are copied into the routed
  database back to the cuts, or to a net of the base that carries the same
  function: random patterns propose such nets, the proof confirms them
  against the new netlist, and a second proof on each base layout's own
  netlist confirms that the layout holds that function under that name,
  since the base flow's repairs rebuild logic and can keep a net's name
  while it carries the complement. Cells of the old cones that then drive
  nothing are removed.

Where new cells go
  Each new cell starts at the mean of the pins it connects to, repeated
  until chains of new cells settle between their ends, and takes the
  nearest free sites outside the fences, largest cell first, with every
  kept cell fixed. The router's legalizer, run on the routed database with
  the kept cells locked, left new cells over kept ones, so the ECO searches
  the sites itself. Port buffers stand at their pins. Most of the patch
  then lies between the register block and the tile control, from x = 62
  to 290 um and y = 97 to 191 um in revision A (run record "ECO of release
  1.2", picture ``runs/rau_eco_region.png``).

Clock and scan of the new registers
  Of the 34 new ``hclk`` registers, 33 hang on three new leaf buffers of 11
  loads, fed through one BUFx12f from the tap of the nearest ``hclk`` leaf
  buffer. The ``hresetn`` sample has no other new register within 40 um: it
  joins the leaf net of the base register nearest it (``u_ahb.phase_write``
  in revision A, ``u_ahb.phase_valid`` in B) and stands beside it, so that
  leaf takes one load more and the sample comes with the registers there,
  with no long wire of its own. The counter's 32
  registers sit behind their own clock gate (``u_tile.u_count_cg``, enabled
  while a tile starts or runs and in reset, with ``scan_en`` on its test
  enable) and three new leaf buffers below it. The gate adds a stage to the
  tree, so it is fed from the tree ahead of the nearest tap and moved up
  one buffer at a time until its registers arrive within a few ps of the
  ``clk`` registers within 60 um. The new flip-flops join the chains of
  their clock nearest them, each ``clk`` chain filled up to ``ceil(N / 3)``
  of the new total (1,400, 1,400 and 1,399) and the ``hclk`` chain to 233.
  Each chain's share goes in front of the chain register where it adds the
  least scan wire, in order of x or against it; no port is added, and the
  scan flush reads the new order from the final netlist.

Repair and routing
  Every base cell and every net that touches no new cell is held while the
  patch is repaired, so repairs size and buffer the new logic alone, and no
  start cell is resized or moved. Fill is taken out and placed again, the
  router's incremental mode routes the nets whose pins changed after their
  old wires are removed, and the stock detailed router finishes. The clock
  tree's wide nets (those with a non-default rule) that touch no new cell
  are fixed while the router runs, since it moved revision B's clock root
  otherwise. New nets whose pins lie over 50 um apart are routed at twice
  the layers' spacing (rule ``eco_long``), so that none runs for long on the
  track beside a clock trunk. Other wires may move where the router needs
  the room, and the run record lists the nets rerouted and the paths whose
  slack moved.

A metal-only change
  No level holds spare cells, so a change after the base layers are fixed
  needs an all-layer ECO as this one. A metal-only change would need spare
  gates and flip-flops placed and tied off before release, and their
  inputs rewired by the ECO with the base layers kept (``base_layers`` in
  the frozen table).
