Power by group and clock gate duty
==================================

Release 1.1 is to recover area and power at the same function, clock and
outlines. This record splits the workload power of release 1.0 by group of
cells at every level and for the whole block, and measures how often each
clock gate is enabled in the workload and how often the registers behind it
change while it is. The same two commands give the release 1.1 figures from
its own build folder.

Power by group
--------------

``make power-groups`` (``scripts/power_groups.py``) reads the whole sign-off
run of each level in ``$(BUILD)/signoff``: the power of every instance
(``power/instances.tsv``, at the typical corner, mode func, on the workload
``+test=workload`` with the run's extracted parasitics), the clocks of the
run (the ``CLOCK`` lines of ``power/clocks.log``) and the run's figures in
``report.json``. The netlist is the level's ``final.v`` beside the final DEF
that the run read, and the script stops unless that DEF has the SHA-256 that
the run recorded. It also stops when an instance of the netlist has no row
in the table, a row names a cell that the netlist lacks (other than fill,
tap and decap cells) or gives another master, the table does not add up to
the run's internal, switching and leakage figures, or a top counts other
partition runs than those in the same build folder.

Groups follow the master of each instance and its place in the netlist:

* Clock tree: every cell that a clock reaches on its way from a clock port
  to the clock pins of registers, SRAMs and partitions, found by following
  the nets of the final netlist from each clock of the run through every
  cell whose input the clock reaches. The clock ends at a register's
  ``CLK`` pin and at a macro or partition pin. Sub-rows are the clock gates
  (``ICG*`` on the clock network), the tree's buffers and inverters, and at
  the top the delay steps and trim buffers, which the top's clock scripts
  name ``clk_delay_*``, ``clk_gate_*``, ``clk_fine_*`` and ``clk_half_*``.
  No cell other than a buffer, an inverter or a clock gate was found on a
  clock network at any level.
* Registers: flip-flops and latches by master (``SDF*``, ``DFF*``,
  ``ASYNC_DFF*``, ``DHL*``, ``DLL*``), off the clock network. The top's eight
  reset synchronizer flip-flops are the only ones that are not scan
  flip-flops.
* SRAMs: the ``fakeram`` macros, with their Liberty power, and in a row of
  its own the specification's allowance (4 mW for each 64x256 and 6 mW for
  each 256x128) that sign-off adds to each macro through ``macro_mw``.
* Combinational: all other cells. Hold cells are the buffers that the hold
  repair inserts (``hold*``), repeaters are the port buffers and the buffers
  of the design and setup repair (``input*``, ``output*``, ``load_slew*``,
  ``max_length*``, ``max_cap*``, ``fanout*``, ``wire*``, ``rebuffer*``,
  ``split*``), as in the cell account. Fill, tap and decap cells draw only
  leakage.

The groups give dynamic power (internal and switching). Leakage of every
group is one row, with the SRAMs' share of it below. The block is the top's
own cells, the prefix partition and four lanes, each partition at its own
run's power, which is how the top's run counts them (``each rau_lane counts
with the 39.18 mW of its own run``). Its total is therefore the top's
``power_mw``.

Release 1.0
~~~~~~~~~~~

Whole sign-off runs of the clean checkout of ``make signoff`` at a7d121c
(its build folder, all five SIGNOFF PASS), read by ``make power-groups``
with that build folder as ``BUILD``. The workload is 59,980 ns (67,241
cycles of ``clk``). Power in mW:

================================  ======  ========  ========  =====  =====  =======  =======
group                             lane    prefix A  prefix B  top A  top B  block A  block B
================================  ======  ========  ========  =====  =====  =======  =======
clock tree                         3.088     1.169     1.203  5.047  4.108   18.566   17.662
   clock gates                     0.038     0.025     0.021  0.051  0.050    0.227    0.221
   tree buffers and inverters      3.050     1.144     1.183  2.617  2.261   15.960   15.643
   delay steps and trim buffers        0         0         0  2.379  1.798    2.379    1.798
registers                          9.361     2.423     2.394  2.063  2.030   41.931   41.869
   scan flip-flops                 9.361     2.423     2.394  2.053  2.021   41.921   41.859
   other flip-flops and latches        0         0         0  0.010  0.010    0.010    0.010
combinational                      5.273     0.779     0.911  1.264  1.150   23.137   23.154
   logic                           4.707     0.415     0.468  0.157  0.118   19.399   19.412
   repeaters                       0.487     0.345     0.417  0.960  0.932    3.253    3.296
   hold cells                      0.080     0.019     0.027  0.147  0.100    0.486    0.446
SRAMs, Liberty (est.)              9.047    24.148    24.160      0      0   60.337   60.349
SRAMs, allowance (est.)           12.000    48.000    48.000      0      0   96.000   96.000
leakage, all cells                 0.409     1.033     1.034  0.027  0.024    2.696    2.694
   of which SRAMs (est.)           0.387     1.031     1.031      0      0    2.578    2.578
total                             39.178    77.554    77.703  8.401  7.312  242.667  241.728
================================  ======  ========  ========  =====  =====  =======  =======

Cells in each group (lane, prefix A, prefix B, top A, top B): clock tree
545, 151, 173, 1,057 and 770 (of which 28, 13, 13, 125 and 125 clock gate
cells, and 266 and 216 delay steps and trim buffers at the tops); registers
8,949, 2,252, 2,252, 4,374 and 4,374; hold cells 2,901, 927, 1,223, 9,132
and 7,351; repeaters 1,628, 1,048, 1,255, 8,443 and 8,647. The clock tree
found in the netlist holds exactly the cells that sign-off's own clock
report of each run lists, at every level, and every register is reached by
a clock. With their leakage added, the clock tree and the registers give the
runs' ``clock_power_mw`` and ``sequential_power_mw`` to 0.1 uW.

The SRAM rows rest on the fakeram Liberty (3.02 mW of internal power for
every macro, whatever its activity, and 0.129 mW of leakage) and on the
specification's allowance, so they are estimates. Together they are 158.9
mW of block A's 242.7 mW. Of the rest, 83.8 mW, the four lanes draw 71.0
mW, and in each lane the registers (9.36 mW) come first, then the
combinational logic (5.27 mW) and the clock tree (3.09 mW). The top's own
8.40 mW (A) is mostly clock: 2.38 mW of it are the delay steps and trim
buffers, of which the 112 delay steps (each a ``BUFx24`` trunk buffer, so
that it follows the trunk between corners) draw 2.04 mW. Revision B needs
85 delay steps (1.49 mW). Hold cells are under 0.5 mW in the block, and the
repeaters 3.3 mW.

Clock gate duty
---------------

``make gate-duty`` builds the testbench as ``make sim`` does, with two
files compiled in beside it and no change to the bench or its cases:

* ``scripts/gate_duty_monitor.sv`` binds a monitor to every instance of the
  clock gate wrapper ``rau_cg``. It counts the rising edges of the free and
  of the gated clock and prints both when the run ends.
* A module written by ``scripts/gate_duty.py probes`` from the final
  netlists reads the registers behind each clock gate. The registers are
  found by following the gate's output through the clock tree to the
  register clock pins, copies of a gate that the clock trim made count with
  the gate, and each register is read at its RTL name (``name[bit]`` without
  the synthesis suffix). At each falling edge of the free clock the probe
  compares the group with its value at the edge before. An enabled edge
  between the two counts as one that changed something if the group
  differs, and the number of bits that differ is added up. One probe reads
  the whole group and one reads each word (an RTL signal, or one element of
  an array).

The workload line of ``tb/runs.txt`` (``+test=workload``) runs once, the
whole run being counted as sign-off's power is: 67,242 edges of ``clk``,
of which the tile (first candidate to last result) takes 98%. The gates are
enabled during reset, as the RTL forces them to be, which is 35 edges.
Lane figures are ``u_lane0``'s. All four lanes gave the same counts.

Where the whole sign-off runs are in the build folder, the report sets the
gate-level run of the same workload beside each gate (the toggles of the
gate's ``GCLK`` pin and of the outputs of the registers behind it, from the
run's activity) and stops if they differ by more than 0.5% of the enabled
edges or 0.5 points of the share of bits that changed. At a7d121c every one
of the 115 gates agreed: enabled edges within 1, bits changed within 0.012
points.

Columns: ``enabled`` is the share of clock edges that pass the gate,
``any changed`` the share of enabled edges after which some register of
the group holds a new value, ``word changed`` the same for each word,
weighted by its registers, and ``bit changed`` the share of enabled
register edges at which the register changes. ``registers and tree`` is
the power of the registers behind the gate and of the gate and the tree
below it, from the same level's whole run. Revision A's netlists, build
folder of the clean checkout at a7d121c:

================================  =====  =========  =======  =============  =============  =============  ======================
clock gate                        gates  registers  enabled  any changed    word changed   bit changed    registers and tree, mW
================================  =====  =========  =======  =============  =============  =============  ======================
**rau_lane**
u_value.u_ring_cg                     1       2895    97.7%          99.9%          76.1%          26.3%                   6.822
u_key.u_key_cg                        1       1513    97.7%         100.0%          85.7%          30.8%                   3.742
u_normalizer.g_capture[*].u_cg        8       1056     0.1%          30.8%  30.6 to 30.8%  13.6 to 14.9%                   0.271
u_candidate.u_next_cg                 1        768     0.1%          30.8%          30.8%          14.1%                   0.002
u_candidate.u_work_cg                 1        768     0.1%          30.8%          30.8%          14.1%                   0.002
u_normalizer.g_stage[*].u_cg          8        512     0.1%          30.8%          30.8%  10.3 to 11.4%                   0.006
u_normalizer.u_norm_cg                1        471     1.3%          96.0%          41.1%          17.3%                   0.015
u_candidate.u_self_cg                 1        256     0.1%          30.8%          30.8%          14.9%                   0.001
u_candidate.g_word[*].u_cg            3        192     0.1%          57.1%          57.1%  26.1 to 27.4%                   0.003
u_value.u_operand_cg                  1        139    97.7%          99.9%          39.3%          18.5%                   0.365
u_normalizer.u_link_cg                1         64     0.2%          78.0%          78.0%          27.5%                   0.001
u_value.u_element_cg                  1         38    97.7%          99.9%          92.1%          45.0%                   0.138
**rau_prefix**
u_sequencer.u_lag_cg                  1        608    97.8%          99.9%          99.9%          10.5%                   1.213
u_fill.u_port_cg                      1        266     2.0%          75.3%          75.1%          33.7%                   0.016
u_fill.u_wdata_cg                     1        256     1.6%          96.6%          96.6%          44.1%                   0.014
u_key_mux.u_word_cg                   1        128    24.4%          99.8%          99.8%          42.4%                   0.105
u_value_mux.u_word_cg                 1        128    24.4%          99.8%          99.8%          48.1%                   0.106
gen_bank[*].u_bank.u_cg               8         80    12.6%          99.6%          50.7%          19.9%                   0.031
**rau**
u_grant.u_record.g_entry[*].u_cg     64       1024     0.1%           0.0%           0.0%           0.0%                   0.026
u_candidate.g_region[*].u_cg          3        768     1.2%  39.7 to 95.6%  27.8 to 87.6%  13.3 to 40.0%                   0.055
u_feature_bus.u_stage2_cg             1        512     0.1%           0.0%           0.0%           0.0%                   0.009
u_result.u_out_cg                     1        265     0.2%          78.5%          77.0%          26.4%                   0.006
u_result.g_slot[*].u_cg               4        256     0.2%          78.5%          78.5%  25.4 to 28.5%                   0.006
u_tile.u_copy_cg                      1        170     0.1%           2.8%           2.8%           0.3%                   0.002
================================  =====  =========  =======  =============  =============  =============  ======================

Revision B's netlists (``make gate-duty REVISION=b`` on the same build
folder) gave the same registers behind every gate and the same counts,
and agreed with revision B's gate-level runs in the same way. Only the power
of the registers and trees differs, by up to 0.04 mW a gate.

A lane has 28 gates over 8,672 of its 8,949 flip-flops (the three SRAMs
are clocked directly), the prefix partition 13 over 1,466 of 2,252 and the
top 74 gates (125 cells with the trim's copies) over 2,995 of 4,374.

What the duty implies
~~~~~~~~~~~~~~~~~~~~~

Four lane gates, over 4,585 registers, are enabled in 97.7% of cycles, and
so are the prefix partition's sequencer gate (608 registers) and, in a
quarter to an eighth of cycles, its read and bank gates. Their registers
are the lane's and the prefix partition's main register power (lane: 8.6
of 9.4 mW). Every one of these groups changes after at least 99.6% of its
enabled edges, so a better enable for the same group gains nothing. What a
finer gate can gain is where words of a group hold while the group moves:

* ``u_value.u_ring_cg`` (2,895 registers): the sum unit ``u_value.u_sum``
  (579 registers) changes after at most 12.5% of the ring's enabled edges,
  since only the first beat of a row carries a sum, and the weight operands
  of the four value units (``g_ring[*].u_fma.operand_w``, 96 registers)
  after 12.5%. The other 2,220 registers change after 88 to 99.9%. A gate of
  their own, enabled one cycle in eight, would remove 87.5% of the clock
  edges of these 675 registers. Taking their clock-driven power as their
  power less that of the lane's capture registers, which are clocked in
  0.1% of cycles (0.26 uW a register), and their share of the ring's tree
  (1.52 mW for 2,895 registers), that is about 0.81 mW for the sum unit and
  0.14 mW for the weights, near 0.95 mW a lane and 3.8 mW in the block
  (1.6%), est. A gate for every word that holds, with an enable that knew
  in advance, could save at most 1.45 mW a lane by the same estimate. This
  is the one group where the measurement supports a finer gate in the RTL.
* ``u_key.u_key_cg`` (1,513 registers): the words that change after fewer
  than half of the enabled edges hold 213 registers, the softmax maximum and
  its compare register (64 registers, 0.2% and 0.8%), the exponent unit's
  integer parts (21, 35%) and the valid, tag, flag and sign bits of the
  stages (128 registers in 93 words, 0 to 49%). The zero counts of the
  score rounding (30 registers) change after 58%, the data words after 89.7
  to 99.9%. Every word gated alone could save at most 0.48 mW a lane.
* ``u_value.u_operand_cg`` (139 registers, 0.37 mW with its tree): the
  second element field and the weight (80 registers) change after 1.3% and
  12.5%, at most 0.2 mW a lane.
* ``u_sequencer.u_lag_cg`` in the prefix partition (608 registers): every
  word changes after 99.9% of enabled edges. No gain.
* The bank, read and fill gates of the prefix partition and every gate of
  the top are enabled in at most 24% of cycles and draw 0.4 mW together.
  No gain. The top's register power is in registers without a gate, first
  the feature bus (516 registers, 0.89 mW while the bus carries nothing in
  the workload). Its first stage runs ungated because a gate enabled by
  ``fbw_valid``, which arrives 490 ps into the cycle, missed setup at the
  gate. The result merge's ungated registers follow (300, 0.41 mW).

The bit shares of the groups that run most of the time (10 to 48%) are the
ordinary activity of data registers, which no gate short of one for every
register removes.


Power by group, clean build at 51edb5b
--------------------------------------

The flow of release 1.1 (scan chains ordered on the clock tree, hold
repaired where the parasitics are known, output hold timed as sign-off
times it), whole sign-off runs of the clean checkout of ``make signoff`` at
``51edb5b`` (all five SIGNOFF PASS), same commands. Power in mW:

================================  ======  ========  ========  =====  =====  =======  =======
group                             lane    prefix A  prefix B  top A  top B  block A  block B
================================  ======  ========  ========  =====  =====  =======  =======
clock tree                         3.111     1.196     1.198  4.429  4.347   18.070   17.990
   clock gates                     0.038     0.025     0.021  0.051  0.050    0.227    0.222
   tree buffers and inverters      3.073     1.170     1.178  2.251  2.249   15.716   15.721
   delay steps and trim buffers        0         0         0  2.127  2.048    2.127    2.048
registers                          9.525     2.497     2.446  2.107  2.122   42.705   42.669
   scan flip-flops                 9.525     2.497     2.446  2.097  2.112   42.695   42.660
   other flip-flops and latches        0         0         0  0.010  0.010    0.010    0.010
combinational                      5.230     0.760     0.768  1.378  1.205   23.059   22.894
   logic                           4.686     0.433     0.480  0.151  0.170   19.327   19.392
   repeaters                       0.531     0.325     0.284  0.887  0.853    3.336    3.261
   hold cells                      0.014     0.002     0.004  0.339  0.183    0.396    0.241
SRAMs, Liberty (est.)              9.047    24.148    24.160      0      0   60.337   60.348
SRAMs, allowance (est.)           12.000    48.000    48.000      0      0   96.000   96.000
leakage, all cells                 0.407     1.033     1.034  0.027  0.030    2.689    2.693
   of which SRAMs (est.)           0.387     1.031     1.031      0      0    2.578    2.578
total                             39.321    77.634    77.606  7.941  7.705  242.859  242.595
================================  ======  ========  ========  =====  =====  =======  =======

Against release 1.0, in mW:

==========  ===========  ===========  =========================================
level       a7d121c      51edb5b      by group
==========  ===========  ===========  =========================================
lane        39.178       39.321       registers +0.164, clock tree +0.023,
                                      combinational -0.043 (hold cells -0.066)
prefix A    77.554       77.634       registers +0.074, clock tree +0.027
prefix B    77.703       77.606       combinational -0.143, registers +0.052
top A       8.401        7.941        clock tree -0.618 (tree buffers -0.366,
                                      delay steps -0.252), hold cells +0.192
top B       7.312        7.705        clock tree +0.239 (delay steps +0.250),
                                      registers +0.092
block A     242.667      242.859      +0.192
block B     241.728      242.595      +0.867
==========  ===========  ===========  =========================================

The aim, no level and no block above release 1.0, is missed. The lane
lost 2,525 hold cells (-0.066 mW), but its registers now drive 12.5 mm
more scan wire, which switches with every functional toggle (run record
"Scan chains ordered on the clock tree"): +0.164 mW, four times over in
the block. Revision B's top holds 18 more delay steps, which the top's
trunk needs to meet the partitions' later insertion. The top's remaining
hold cells sit on the feature bus and candidate inputs, which toggle more
than the scan paths whose cells went: 0.339 mW in top A against 0.147 mW
in release 1.0, with 2,549 fewer cells.

Checks seen failing
-------------------

``tests/power_groups/run.sh`` (``make power-groups-test``, about 1.3 s)
runs the script on five small whole runs in
``tests/cases/power_groups/good`` and checks the block total, the hold
cells, the top's delay steps and the SRAM allowance, then spoils one input
at a time. With the lane's table replaced by
``tests/cases/power_groups/bad/instances.tsv``, whose row ``hold1`` has lost
its total, it stops with::

    power_groups: .../signoff/rau_lane/power/instances.tsv:7: 5 fields, not 6

and writes no table. A netlist cell without a row, a changed DEF, a prefix
run that the top did not count, a clock report without clocks and a missing
run stop it too. ``gate_duty.py report`` was seen to stop on a workload log
in which the ring gate's enabled edges were changed from 65,707 to 65,000::

    gate_duty: rau_tb.dut.u_lane0.u_value.u_ring_cg: 65000 enabled edges and 26.63% of bits changed here, 65707 and 26.34% in the gate-level run ...

Not covered
-----------

* Glitch power is left out, as in sign-off, whose workload runs without
  cell delays.
* The SRAM rows are models. The fakeram Liberty gives every macro the same
  internal power whatever it does, so no SRAM figure here changes with the
  workload.
* The savings above are estimates from the power table's shares. They
  leave out the cost of the added gates and their enables.

Commands
--------

With ``include scripts/power.mk`` in the Makefile::

    make power-groups BUILD=<build folder>       # writes $(BUILD)/power
    make gate-duty BUILD=<build folder>          # revision A netlists; REVISION=b for B's
    make power-groups-test


Release 1.1, clean build at 1f4fe43
-----------------------------------

The flow of release 1.1 (outlines re-fitted, chains to the nearest leaf
within 30 um in the partitions, power recovery at the partitions' global
route, the top's clock trimmed by register group, the lane's sum unit
behind gates of its own), whole sign-off runs of the clean checkout at
``1f4fe43`` (all five SIGNOFF PASS), table of ``make power-groups``:

================================  ======  ========  ========  =====  =====  =======  =======
group (mW)                        lane    prefix A  prefix B  top A  top B  block A  block B
================================  ======  ========  ========  =====  =====  =======  =======
clock tree                         2.775     1.231     1.181  5.052  4.598   17.385   16.881
   clock gates                     0.049     0.033     0.025  0.050  0.050    0.280    0.271
   tree buffers and inverters      2.726     1.198     1.156  2.245  2.193   14.348   14.255
   delay steps and trim buffers        0         0         0  2.757  2.354    2.757    2.354
registers                          8.859     2.364     2.349  2.152  2.111   39.951   39.895
   scan flip-flops                 8.859     2.364     2.349  2.142  2.102   39.942   39.885
   other flip-flops and latches        0         0         0  0.010  0.010    0.010    0.010
combinational                      5.244     0.730     0.753  1.235  1.179   22.941   22.909
   logic                           4.753     0.462     0.446  0.203  0.129   19.676   19.585
   repeaters                       0.445     0.262     0.299  0.837  0.992    2.881    3.072
   hold cells                      0.046     0.005     0.008  0.195  0.058    0.385    0.251
SRAMs, Liberty                     9.047    24.148    24.152      0      0   60.337   60.341
SRAMs, specification's allowance  12.000    48.000    48.000      0      0   96.000   96.000
leakage, all cells                 0.412     1.034     1.034  0.032  0.026    2.712    2.707
   of which SRAMs                  0.387     1.031     1.031      0      0    2.578    2.578
total                             38.337    77.507    77.469  8.470  7.914  239.326  238.733
================================  ======  ========  ========  =====  =====  =======  =======

Against release 1.0 and the candidate, in mW:

==========  ===========  ===========  ===========  ==========================================
level       a7d121c      51edb5b      1f4fe43      against release 1.0, by group
==========  ===========  ===========  ===========  ==========================================
lane        39.178       39.321       38.337       registers -0.508, clock tree -0.313,
                                                   hold cells -0.034
prefix A    77.554       77.634       77.507       registers -0.059, repeaters -0.083,
                                                   clock tree +0.062
prefix B    77.703       77.606       77.469       repeaters -0.118, registers -0.045
top A       8.401        7.941        8.470        delay steps and trim buffers +0.378,
                                                   tree buffers -0.372
top B       7.312        7.705        7.914        clock tree +0.490 (delay steps +0.556)
block A     242.667      242.859      239.326      -3.341
block B     241.728      242.595      238.733      -2.995
==========  ===========  ===========  ===========  ==========================================

Workload power is lower than release 1.0's at every partition and for the
block in both revisions. Most of it is the lane's: the sum unit's gates
(about 0.76 mW a lane, from the lane's gatesim and power runs before and
after the change on the same outline, 39.099 and 38.337 mW) and a smaller
clock tree on the lower outline. The prefix partition's margin is thin in
revision A (0.047 mW): its power recovery at global route sized cells down
(prefix A, partial runs on the first re-fitted width: 77.699 mW without,
77.417 mW with), and the narrower outline gave some of it back. The tops'
own power rose: they hold more delay steps and trim buffers, which bring
the port registers to sign-off's mean arrival (run record "Top clock
arrival by register group"). The top's delay steps stay ``BUFx24``.

Release 1.1, clean build at 4e5a780
-----------------------------------

The release build: the flow of ``1f4fe43`` with the top's clock trimmed on
the pairs that flat timing forms (run record "Top clock arrival by register
group", second attempt). The partitions are the same layouts as at
``1f4fe43``; the tops changed. Whole sign-off runs of the clean checkout at
``4e5a780`` (all five SIGNOFF PASS), table of ``make power-groups``:

================================  ======  ========  ========  =====  =====  =======  =======
group (mW)                        lane    prefix A  prefix B  top A  top B  block A  block B
================================  ======  ========  ========  =====  =====  =======  =======
clock tree                         2.775     1.231     1.181  5.213  4.699   17.546   16.982
   clock gates                     0.049     0.033     0.025  0.050  0.050    0.280    0.271
   tree buffers and inverters      2.726     1.198     1.156  2.244  2.194   14.347   14.255
   delay steps and trim buffers        0         0         0  2.920  2.455    2.920    2.455
registers                          8.859     2.364     2.349  2.152  2.111   39.951   39.895
   scan flip-flops                 8.859     2.364     2.349  2.143  2.102   39.942   39.885
   other flip-flops and latches        0         0         0  0.010  0.010    0.010    0.010
combinational                      5.244     0.730     0.753  1.248  1.178   22.955   22.908
   logic                           4.753     0.462     0.446  0.203  0.129   19.676   19.585
   repeaters                       0.445     0.262     0.299  0.849  0.992    2.893    3.072
   hold cells                      0.046     0.005     0.008  0.197  0.058    0.387    0.251
SRAMs, Liberty                     9.047    24.148    24.152      0      0   60.337   60.341
SRAMs, specification's allowance  12.000    48.000    48.000      0      0   96.000   96.000
leakage, all cells                 0.412     1.034     1.034  0.034  0.027    2.714    2.707
   of which SRAMs                  0.387     1.031     1.031      0      0    2.578    2.578
total                             38.337    77.507    77.469  8.648  8.015  239.503  238.834
================================  ======  ========  ========  =====  =====  =======  =======

Against ``1f4fe43`` the tops' delay steps and trim buffers take 0.163 mW
more in revision A and 0.101 mW more in revision B: the trim left more
``BUFx24`` delay steps in place (142 against 134 in A, 119 against 113 in
B), fewer small buffers and half steps (45 against 57, 36 against 46), and
24 steps (A) and 14 (B) in RVT or SLVT (final layouts of both builds). The block stays under release
1.0's by 3.164 mW (A) and 2.894 mW (B). The partitions' figures are those
of ``1f4fe43``, including prefix A's thin 0.047 mW under release 1.0.
