Lane sum unit behind clock gates of its own
===========================================

The clock gate duty of release 1.0 (``make gate-duty`` on the clean build
at ``a7d121c``, run record "Power by group and clock gate duty") found the
lane's ring gate enabled in almost every cycle while part of what it clocks
rarely changes::

  u_value.u_ring_cg   2,895 registers   enabled 97.7%
    u_value.u_sum       579 registers   any changed after at most 12.5% of the enabled edges

Only the first beat of a row carries a sum, so the sum unit's stages hold
nothing of use on the other seven beats. The record estimated 0.81 mW a
lane from the sum unit's clock-driven power, and 0.14 mW for the four
weight operands (``g_ring[*].u_fma.operand_w``, 96 registers), which stays
under the 0.2 mW at which a change after RTL freeze was to be made.

Change
------

``rau_sum_unit`` takes the place of the sum unit's ``rau_fma_unit``. It
holds the same eight stages and arithmetic, each stage clocked through the
gate wrapper ``rau_cg`` on ``clk``, with scan enable as on every gate and
the enable forced on in reset. A shift register of seven bits, advanced
with the ring, marks the stage that holds a row's first beat, and a stage
is enabled only at the ring edge that moves that beat into it. The latency
stays eight ring edges, so the first beat of a row still takes back the
sum of the row before, and capture group 0 still reads the self slot's
sum. The other stages hold stale values, which nothing reads. The value
unit's simulation checks assert that no sum is fed back from a row that
left no first beat in the ring and that capture group 0 never reads a stage
that the first beat did not reach. A unit testbench (``tb_sum_unit``) puts
the multiply-add vectors in at the first beat of a row, random operands on
the other beats, and checks each result and that it holds.

Checks
------

* ``make unit``: 4 of 4 scripts pass, the new unit test with them.
* Sign-off's lock, design, bench, coverage and mutants groups on the new
  RTL: all pass.
* Gate-level simulation and power of the lane alone (sign-off
  ``--only gatesim,power``) on the re-fitted outline: 22 of 22 bench items
  pass, and the lane's workload power fell from 39.099 mW to 38.337 mW.
* Synthesis of the lane: 36,533 to 36,457 cells, 8,949 to 8,956 registers,
  28 to 36 clock gates. The eight new gates keep their enables and clock
  91, 163, 91, 64, 61, 37, 40 and 32 registers (579 in all).

Equivalence with the frozen RTL
-------------------------------

The equivalence checker could not decide it. On the bare lane, the frozen
RTL against the new lane synthesized, it reported::

  Verdict: NOT-EQUIVALENT (exit 1)

with a difference at ``rl_data[48]`` in frame 394, after 790 s. Its trace
sends beats out of order and pulses the reset, which the prefix partition
never does, since the stale stages are unobservable only in legal streams.
With a model of the stream that issues rows as the prefix partition does
(``make equiv-rtl-rau_lane-lec``) it ended::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found

after 1,298 s. ``make equiv-rtl-rau_lane`` proves the change with
SymbiYosys instead (tools/README.rst), in 5 min 25 s:

* every other lane file is the same as at ``e02f1ae``, and the value unit
  differs only in its sum section and its simulation checks;
* each of the 579 gated register bits computes the frozen unit's next
  value from the same stage inputs;
* by induction, each capture and each feedback of the sum reads the frozen
  unit's value (``value.sby``; its cover task reaches a capture and a
  feedback at step 27), given that the first active row after a capture or
  a reset takes back no sum, which ``lane.sby`` proves by induction over
  the whole lane. Each proof assumes the other's property.

The stream model allows back-to-back passes, a free wait before the self
slot and resets of at least 32 cycles, and leaves the score, the NaN flag
and the weight of the key side free. The target fails on a wrong enable
(the first beat taken at beat 1: induction fails), on an edit outside the
sum section, and on a changed stage function. CI does not run it.

Other gates with the same pattern
---------------------------------

By the method of the duty record, with the per-register power of the
clean build at ``51edb5b``, no other single gate would reach 0.2 mW a lane:
the ring's weight operands 0.15 mW (96 registers), ``u_operand_cg``'s
weight and second field 0.16 mW, and the best group of ``u_key``'s words
(the softmax maximum and above, 64 registers) 0.09 mW. All of ``u_key``'s
words that change after fewer than half of the enabled edges come to 0.31
mW, but only with about 90 separate gates. None was changed.
