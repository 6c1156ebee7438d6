Matsue-RAU verification
=======================

The top-level testbench ``tb/rau_tb.sv`` (module ``rau_tb``) drives the
``rau`` top level, instantiated as ``dut``, through its ports alone. It was
written from the interface manual and the implementation plan, and it compares
every result beat bit for bit with the cases that the reference model writes
into ``tests/cases``. The bench overrides no parameter, calls no foreign code,
writes no file and looks at no signal inside ``dut``.

Each run is one line of plusargs in ``tb/runs.txt``. A run prints a
``BENCH FAIL`` line for every failed check, and its last line is
``BENCH PASS`` only when every check passed. A failing run ends with an error
after its summary, so the simulator's exit code tells the verdict as well.

Release 1.2's sources
---------------------

Release 1.1's RTL and bench stay in ``rtl/`` and ``tb/``. Release 1.2
changes them by two patches, which ``make eco-sources`` applies in this order
to a copy in ``build/eco/src``, with ``build/eco/design.json`` naming the
copy's files. ``eco/tile_cycles.patch`` adds ``TILE_CYCLES`` and the new ``ID``
revision to the top's RTL, the bench and the tile control's unit bench.
``eco/fabric_reset.patch`` makes the AHB-Lite slave sample ``hresetn`` at each
``hclk`` edge, so that it holds only an address phase taken after
``hresetn`` rose, and adds the bench's test of transfers offered during
``hresetn``.
``make sim``, ``make unit``, the known-output check and sign-off's function
checks (``signoff/rau_eco.toml``) read that copy, so the paths below are
those of the copy in release 1.2.

Running the bench
-----------------

The bench is built once and run once for each line of ``tb/runs.txt``, from
the project root, so that the case paths resolve. With Verilator:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top-module rau_tb \
       RTL_FILES tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
       tb/models/ICGx1_ASAP7_75t_R.sv tb/rau_tb.sv
   obj_dir/Vrau_tb +test=workload +period_ns=0.8928

``RTL_FILES`` is the file list of ``design.json``. The same files and plusargs
run unchanged in the team's four-state simulator (see ``tools/``).

=================  ==========================================================
plusarg            meaning
=================  ==========================================================
``+test=NAME``     the run, one of the names in the table of runs below
``+seed=N``        seed of the random stalls, bursts and data on idle inputs
``+period_ns=P``   ``clk`` period in ns, 0.8928 by default
``+case_dir=D``    folder of the cases, ``tests/cases`` by default
=================  ==========================================================

``hclk`` runs at 2.0 ns in every run, with a start phase taken from the seed,
so the two clocks meet at a different phase in each run. Every reset is
changed at least 60 ps away from a rising edge of either clock.

Case files
----------

Each case is a folder of hex files read with ``$readmemh``. Every file starts
with a comment line.

===============  ============================================================
file             content
===============  ============================================================
``prefix.hex``   1,024 rows of 256 bits, key rows 0 to 511, then value rows
``offsets.hex``  the 17 offset words, 10 bits each
``cands.hex``    three lines a candidate: ``q``, ``k`` and ``v``
``users.hex``    the user number of each candidate, one hex digit
``expect.hex``   two lines a candidate: result beats 0 and 1
``meta.hex``     line 0 gives the number of candidates
===============  ============================================================

A candidate's result depends only on its own vectors, its user's window and
the prefix, so the bench may send any subset of a case's candidates as a tile
and still expect the case's results, renumbered in the order sent.

Checks
------

=============================  =================================================================
what                           check
=============================  =================================================================
result beats                   in id order, ``res_id`` the candidate's place in the tile,
                               ``res_data`` equal to ``expect.hex``, ``res_last`` on beat 1 of the
                               last result only, and no beat while no result is outstanding
result port protocol           an assertion that a beat with ``res_ready`` low is held unchanged
                               until it moves, outside a core reset
candidate port                 no beat moves before ``START`` completes with OKAY, nor after the
                               list has ended (``cand_last`` or the 256th candidate)
fill port                      no beat moves from the sixth ``clk`` edge after ``START`` completes
                               until the tile's last result beat
status                         ``BUSY`` set and ``DONE`` clear right after ``START``, and ``BUSY``
                               clear with ``DONE`` set within twelve reads after the last result
core reset window              ``pf_ready``, ``cand_ready`` and ``res_valid`` fall at the first
                               ``clk`` edge after ``rst_n`` falls and stay low to the fourth after
                               it rises
AHB-Lite responses             the outcome of every access against the access-outcomes table,
                               read data under the field mask, wait states exactly as stated
                               (none, one for a write to ``CTRL``, two for an access in the first
                               cycle after ``hresetn``), and an ERROR in exactly two cycles, the
                               first with ``ahb_readyout`` low (also as assertions)
fabric reset                   ``ahb_readyout`` high at every ``hclk`` edge from the second after
                               ``hresetn`` falls until it rises. Where ``rst_fabric`` offers
                               transfers during ``hresetn``, it is also high at the first edge
                               unless a data phase is open there, and each transfer ends with OKAY
                               and no effect: at once if it was sampled while ``hresetn`` was
                               low, at the edge after the reset's first edge if it was open
                               there. No offset word changes and ``cand_ready`` stays low, since
                               no tile starts.
``TILE_CYCLES``                the bench counts each tile's ``clk`` edges from its start edge (the
                               edge at which ``cand_ready`` first rises in the tile) to the edge at
                               which its final result beat moves; ``TILE_CYCLES`` is read in the
                               ``hclk`` cycles just before and just after each read of ``STATUS``,
                               and with ``DONE`` = 0 the read before must show the count of the
                               last tile that set ``DONE`` (0 after ``hresetn``), with ``DONE`` = 1
                               the read after must show the count of ``DONE``'s own tile; this
                               runs right after ``START``, once half the results have left and at
                               the end of every tile of every run
count crossing                 an assertion in the AHB-Lite slave, not in the bench, that the core's
                               count did not change at the two ``hclk`` edges before the done
                               event that loads ``TILE_CYCLES``
feature bus                    at every ``clk`` edge ``fbe_valid``, ``fbe_data`` and ``fbw_credit``
                               equal the inputs of two edges before, and fall to 0 at the first
                               edge after ``fb_rst_n`` falls and stay 0 to the fourth after it
                               rises
unknown values                 control outputs and valid result beats carry no X or Z once their
                               domain has been reset (meaningful in four-state simulation)
watchdog                       a clock-cycle limit for each run, which prints the step it stopped in
=============================  =================================================================

The result, candidate and fill checks apply at every ``clk`` edge, the first
after ``rst_n`` falls included, since the core's reset acts only from the
next edge and a beat there still belongs to the tile. Before both ``rst_n``
and ``hresetn`` have been through one reset, the ports can still show the
simulator's start state, so at the first edge after that first fall of
``rst_n`` a beat is counted and not judged.

Reserved register bits are not checked. The bench keeps the data of idle
inputs, ``cand_user`` outside beat 0 and ``cand_last`` outside beat 2 random,
so that a design that reads them is found.

Runs
----

All runs start with the three resets asserted together for 32 ``clk`` cycles,
read ``ID`` as the first access after ``hresetn`` and wait for ``CORE_RESET``
to clear, except ``rst_all``, which starts from whatever state the simulator
gives. Every run then reads ``TILE_CYCLES`` as 0. ``rst_all`` turns assertions
off until its first resets have ended, since the start state can show a done
event with any count.

==============  ========  ======================================================================
run             case      what it does
==============  ========  ======================================================================
``workload``    workload  Fills the 1,024 rows at full rate, writes the offsets, starts a tile
                          and sends 64 candidates of one user against 512 rows at full rate with
                          ``res_ready`` high. Prints ``FIGURE tile_cycles``, counted from the
                          first candidate beat accepted to the last result beat accepted, and
                          ``FIGURE lane_products`` from ``ID[7:0]``, with the tile's start and
                          end times (``tile_start_ns``, ``tile_end_ns``) for the power window.
``jagged``      jagged    40 candidates of a 300-row user, then zero-row and one-row users. The
                          first tile has candidate bursts and result stalls of up to 1,500
                          cycles, while the whole prefix is filled again across ``START``. The
                          second has full-rate candidates and a result port ready 20% of cycles.
``short``       short     Windows of 0 to 4 rows, so passes run back to back. One tile at full
                          rate with ``res_ready`` high, one with random stalls. Then one
                          candidate of a user with no rows, waiting on the port before
                          ``START``, with ``res_ready`` high, whose ``TILE_CYCLES`` must be 137
                          at four lane products (the interface manual's figure).
``mixed``       mixed     Random stalls. The first candidate waits on the port before ``START``.
                          A changed copy of a row in a user's window is offered while the tile
                          runs and must wait for its end. The next tile's first candidate waits
                          while the first tile ends, then runs as the second tile.
``full``        full      256 candidates, the last without ``cand_last``. The next beat waits on
                          the port until the tile ends, then runs as a one-candidate tile.
``special``     special   NaN, 448 and subnormal inputs, random stalls.
``rst_core``    small     ``rst_n`` alone in each beat of a candidate, in a key row and a value
                          row of a fill, in each beat of a result and 0 to 3 ``hclk`` cycles after
                          ``START``, each at its minimum length and each followed by ``STATUS``,
                          the offset words and an exact tile. A fill beat held through the reset
                          moves after it. ``START`` in the first ``hclk`` cycle after ``rst_n``
                          rises is accepted or refused as ``CORE_RESET`` shows. ``rst_n`` in
                          mid-tile with ``TILE_CYCLES`` read in the first ``hclk`` cycle after
                          it (unchanged). ``rst_n`` at a quarter and at two thirds of each
                          cycle from the one before a one-candidate tile's final beat to eight
                          cycles after it, with ``STATUS`` and ``TILE_CYCLES`` read from the
                          final beat to the end of the reset: ``DONE`` = 1 only with the tile's
                          own count, and set whenever the reset falls from the second cycle
                          on. Feature bus
                          traffic runs throughout and loses nothing.
``rst_fabric``  small     ``hresetn`` alone with a read, and with a write followed by a read, in
                          the first cycle after it. An offset write ending at the first edge
                          after ``hresetn`` falls takes effect, a ``START`` held by its wait state
                          has none. ``hresetn`` at its minimum length while a ``STATUS`` read,
                          an ``OFFSET0`` write and ``START`` are offered at every edge from the
                          third after the fall, with a candidate waiting on the port, and a
                          read of ``OFFSET0`` in the first cycle after the rise (two wait
                          states, old value). ``hresetn`` falling again between the second and
                          third edges after it rose, with an ``OFFSET0`` write and ``START``
                          sampled at the first edge of the second reset, and with an
                          ``OFFSET0`` write sampled at the first edge after the rise and
                          ``START`` at the second, each still in its wait states when
                          ``hresetn`` falls again. A tile with exact results follows.
                          ``hresetn`` 0, 2 and 4
                          ``hclk`` cycles after ``START``, with the tile run or started again as
                          ``BUSY`` tells. Offsets written while the core is in reset, after a
                          tile under another table was aborted, and ``START`` refused then.
                          ``hresetn`` during a running tile, which finishes with exact results.
                          ``hresetn`` in mid-tile with ``TILE_CYCLES`` read in the first cycle
                          after it (0), and the tile's full count at its end.
``rst_all``     small     From the simulator's start state (random in Verilator through the
                          run's plusargs, X in four-state simulation), ``rst_n`` and ``hresetn``
                          together at their minimum lengths, with an ``ID`` read in the first
                          cycle after ``hresetn``. Then ``hresetn`` alone in each of the first ten
                          ``hclk`` cycles after ``START``, and both resets together in four of
                          them, each followed by an exact tile.
``ahb``         small     Every row of the access-outcomes table: mapped reads, offset writes and
                          read-back, a write and a read of one word back to back, writes of 0 to
                          ``CTRL``, writes to ``ID``, ``STATUS`` and ``TILE_CYCLES``, eight
                          unmapped addresses,
                          every size other than word, unaligned addresses, IDLE and BUSY
                          transfers, another slave's transfers stretched by wait states, a
                          transfer right behind an ERROR, ``START`` and offset writes while busy
                          (results unchanged), ``TILE_CYCLES`` written while busy and, after a
                          tile, written and read back in the next cycle, and ``START`` in a
                          core reset.
``fbus``        small     Feature bus traffic at 70% and then 100% load, ``fb_rst_n`` alone at
                          its minimum length with flits sent while it is low, once during a tile,
                          once long and quiet, and at another phase. The bench keeps the quiet
                          time and sends its first flit and credit at the earliest allowed edge
                          (the fifth after the rise, and the fourth once). ``fb_rst_n`` in
                          mid-tile with ``TILE_CYCLES`` read in the first ``hclk`` cycle after
                          it (unchanged).
``corner``      corner    Seven tiles of 5 to 11 candidates, whose last passes hold one to three
                          lanes, alternately at full rate and with random stalls, then all 64
                          candidates as the last tile, with ``res_ready`` high. In the last
                          tile each candidate's first beat waits 14 cycles after the
                          previous candidate's last beat, and the passes of 16 rows are granted
                          while the candidate link still writes the following candidates.
                          Candidate 3 meets an ``l`` that ties in rounding, candidate 7 a
                          weight from the low end of the exponential's table (see Mutant
                          survivors).
==============  ========  ======================================================================

Review findings
---------------

==========================================  ==========================================================
finding                                     runs
==========================================  ==========================================================
O1, results faster than the links           ``jagged`` (zero-row and one-row users, long result
                                            stalls), ``short``
O2, capture overwritten                     ``short`` (back-to-back short passes)
O3, ``tile_cycles`` definition              ``workload`` (``FIGURE tile_cycles`` and
                                            ``FIGURE lane_products``)
O4, next ``q`` timing                       ``short``, ``jagged``, ``mixed`` (windows of 0 to 512 rows)
L1, feature bus on its own reset            ``rst_core``, ``rst_fabric``, ``rst_all`` (no flit or
                                            credit lost), ``fbus``
L2, first AHB access after ``hresetn``      ``rst_fabric`` (also transfers offered while ``hresetn``
                                            is low and at the first edge of an ``hresetn`` that
                                            falls again before the slave has left the last),
                                            ``rst_all``, and the start of every run
L3, no beat at the edge after reset         ``rst_core`` (each beat of a candidate, a fill and a
                                            result, with the port checks also at the first edge
                                            after ``rst_n`` falls)
L4, configuration handshake under one       ``rst_core``, ``rst_fabric``, ``rst_all``, ``ahb``
reset
L5, gated registers reset                   ``rst_all`` from a random or unknown start, and the start
                                            of every run in four-state simulation
L6, configuration write during a tile       ``ahb`` (ERROR, table and results unchanged)
back-to-back short passes                   ``short``
``hresetn`` during ``START``                ``rst_fabric``, ``rst_all``
asynchronous reset on ports                 ``rst_core``, ``fbus``
first write after ``hresetn``               ``rst_fabric``
feature bus quiet time                      ``fbus``
E5, ``rst_n`` between end and ``DONE``      ``rst_core`` (``rst_n`` in each cycle from the one before a
                                            one-candidate tile's final beat to eight cycles after it)
==========================================  ==========================================================

Unit bench of the tile control
------------------------------

``tests/unit/run_tile_control.sh`` runs ``rau_tile_control`` alone
(``make unit``). It checks the count of tiles of 1 to 6 cycles from the
start edge, at which the offset table is copied, its hold after the tile and
through a core reset, a tile aborted by the core reset, and saturation: the
count is forced to ``0xFFFFFFF0`` in a running tile and must reach
``0xFFFFFFFF`` after 15 cycles and stay there, also after the final beat. A
copy of the RTL without the saturation compare fails 51 of its 264 checks.

Run time
--------

The twelve runs take 19 to 23 s together in Verilator on the RTL at four lane
products, of which ``full`` takes 4 s, ``jagged`` and ``workload`` 3 s each
and ``corner`` 0.5 s. The build takes about 80 s with four jobs. Sign-off's
bench check took 46 s for the twelve runs in the clean build at 8e48781,
over the 40 s beyond which, by its note, gatesim and mutants slow. The workload tile takes 65,876 ``clk`` cycles at
four products, which is 32,938 cycles when scaled to eight against the
35,000-cycle bound.

Equivalence of the lane's RTL
-----------------------------

``make equiv-rtl-rau_lane`` proves the lane's RTL equal to that of commit
``e02f1ae``, from before the sum unit had clock gates of its own, in the
row stream that the prefix partition sends: the gated stages compute the
frozen unit's next values, and the rest of the lane is unchanged, by
induction over the stages and the stream (``tools/README.rst``). It last
ran on 2026-12-26 at commit ``33b2cde``, whose RTL is that of release 1.1
(``4e5a780``), in 8 min 57 s beside the release runs: ``value.sby prove``,
``value.sby cover`` and ``lane.sby`` each ended ``DONE (PASS, rc=0)``, 579
register bits of the gated unit matched to their frozen partners, and the
lane proof ended in a successful k-induction. At ``4e5a780`` itself the
target stopped in its model step, whose file list named the generated
sources relative to the checkout; ``33b2cde`` passes them as absolute
paths.

``make ci`` does not run it: it reads the frozen RTL with ``git archive``,
which a checkout without the project's history cannot do, and it needs
SymbiYosys with Yices and Z3, which the CI script does not install.

Mutant survivors
----------------

Five mutants survived the eleven earlier runs. Four of them now have a test in
``corner``, whose case is built by ``model/gen_cases.py`` from the reference
model's own functions, and one cannot be seen at the ports. With ``corner``
the sign-off mutant check catches 29 of the 30 mutants drawn over all modules
and all 20 drawn in control logic.

Sticky bit of the ``l`` sum (lane 3)
  Forcing the sticky bit of the aligned operand changes an FP32 add only at an
  exact tie. User 0 owns eight rows with zero keys, so each row scores 0 and
  takes the weight 1, and ``l`` reaches 8. Candidate 3 (lane 3) has a self key
  that puts its score exactly as far below 0 as gives the weight ``2^-21``,
  half a unit in the last place of 8, so ``l`` stays 8 by ties to even. The
  rows' values sum to 8 + 3/32 in every element, which divided by 8 is a BF16
  tie. A sum ``l`` one unit higher moves every element to the other side of
  that tie.

Exponent of a weight below ``2^23`` (lane 3)
  The interpolated ``g`` falls below ``2^23`` only at table index 127 with
  rest 511. Candidate 7 (lane 3) has a self score whose distance below 0 gives
  that index and rest with ``n = 31``, where bit 5 of the exponent field
  ``125 - n`` is 0, so a weight of about ``2^-32`` would grow by ``2^32``
  and outweigh the eight rows.

Last pass of a tile with fewer lanes
  The mutant inverts the flag that marks the last recorded pass as partial in
  every cycle without a new record, so a partial last pass is given every lane
  when it is granted at one phase and is correct at the other. Tiles of 5 to
  11 candidates end with passes of one to three lanes at varied times. A lane
  given a pass without a candidate reads a slot too early and keeps a result
  that no id asks for, so the next tile's results on that lane differ. Under
  the mutant the tile of six candidates is granted at the wrong phase, and
  the tile of seven fails.

Pass start meeting a candidate word write (lane 2)
  A lane loads its next candidate at the grant, and a read that meets the
  write of a candidate word must wait a cycle. The grant comes while the link
  writes the next candidates only when the passes are longer than the link's
  period and the two keep a fixed phase. In the last ``corner`` tile the
  link brings the four candidates of a pass every 68 cycles, each pass of 16
  rows takes 136 cycles,
  and the lengths of the two first passes (users 0 and 1) put six grants on
  lane 2 at the cycle of a word write. This depends on the pass and link
  timing of this RTL, so a change of either needs the case checked again.

Write select of the V memory (lane 1), not observable
  With the word select forced, every word of a candidate is also written to
  the V memory at the candidate's slot, so the slot holds ``q`` and then ``k``
  before it takes ``v``. The slot is read only after ``pass_start`` for that
  candidate, which comes at least three cycles after its last link beat, when
  ``v`` is in place. A slot is not written again before its candidate has been
  read, because a tile gives a lane at most 64 candidates and the next tile
  starts after every result has left. A read and a write never share a cycle,
  and the next registers take the data of a read cycle. The contents at every
  read, and so every port, are the same as without the mutant.

Failures found and fixed
------------------------

``pf_ready`` at the second edge after ``rst_n`` falls
  ``pf_ready`` was still high at the second ``clk`` edge after ``rst_n`` fell,
  because the prefix partition registers the core reset once more. This
  failed ``rst_core``, ``rst_all`` and ``ahb``. The top now cuts the fill
  handshake with its own registered reset.

Write cut by ``hresetn``
  An offset write whose data phase ended at the first ``hclk`` edge after
  ``hresetn`` fell took effect, against the first text of the interface
  manual. The slave's reset is retimed so that both of its edges leave a clock
  edge, so its internal reset begins only at that edge. The interface manual
  now states that such a data phase completes, and ``rst_fabric`` checks it.
