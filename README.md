# Matsue-RAU

Matsue-RAU is a candidate-aware jagged ranking attention unit for a
generative-recommendation inference accelerator, built in ASAP7 for a 1.12 GHz
core clock. It holds the keys and values of up to 512 user-history rows in
eight SRAMs and runs up to 256 candidates a tile through four lane
partitions, each with three SRAMs. Every candidate attends to its own user's
rows and to itself under an online softmax with FP32 state, and returns 32
BF16 results. The unit is hardened as one top level (`rau`), one prefix
partition (`rau_prefix`) and four copies of the lane partition (`rau_lane`),
in two outlines: revision A and revision B, which gives a north strip of 4% of
the height to the neighbouring block.

![Routed top level, revision A](runs/rau_route.png)

The design is described in `doc/`: the implementation plan (function,
numerics, floorplan, clocks and budgets), the interface manual (ports and
registers), the integration notes, the verification manual and the design
review table. `tools/README.rst` names the tools that run each step.

## Status

Release 1.0 (commit a7d121c, section Release 1.0) is the signed-off
release. The flow on `main` is that of the release 1.1 candidate: scan
chains ordered on the clock tree, hold repaired where the parasitics are
known, output hold timed as sign-off times it, and hand-off constraints
that stand alone (section Release 1.1). One `make signoff` from a clean
checkout at commit 51edb5b (build folder empty, 00:12 to 01:51 on
2026-12-26, 99 minutes, 74 of them whole sign-off runs) gave:

| level | whole sign-off at 51edb5b | excerpt |
|---|---|---|
| `rau_lane` | SIGNOFF PASS, 28 checks | `runs/signoff_rau_lane.txt` |
| `rau_prefix` revision A | SIGNOFF PASS, 28 checks | `runs/signoff_rau_prefix_a.txt` |
| `rau_prefix` revision B | SIGNOFF PASS, 28 checks | `runs/signoff_rau_prefix_b.txt` |
| `rau` revision A | SIGNOFF PASS, 29 checks | `runs/signoff_rau_a.txt` |
| `rau` revision B | SIGNOFF PASS, 29 checks | `runs/signoff_rau_b.txt` |

The project's own checks of that build did not all pass: the scan flush,
the known-output check, `make lane-identity` and `make flat-ir` passed in
both revisions; `make measure` and the layout check failed on utilization,
and `make flat-timing` on the pair skew (20 of 22 items). These stand in
`signoff/pending` with their figures. Figures of the whole runs are in
`runs/signoff.csv` (the sign-off command's record), and each stage of
every layout is a row of `runs/table.csv` (rows of commit 51edb5b).

| target (specification) | measured at 51edb5b | source |
|---|---|---|
| 64 candidates against 512 rows within 35,000 cycles at 8 products, scaled by 8/P | 65,876 cycles at P = 4, 32,938 scaled | bench `workload`, goal in each whole run |
| products per lane per cycle, 4 to 16 | 4, the bottom of the range | implementation plan, section Sizing parameter |
| about 128,000 placed cells | 191,195 in revision A (lane 39,133 x 4, prefix 8,532, top 26,131), 189,872 in B | `make cell-account`, implementation plan |
| 20 SRAMs | 8 x 256x128 and 12 x 64x256 | RTL, layouts |
| core clock 892.8 ps at SS, 5% OCV, setup | lane +33.5 ps, prefix A +57.6 ps, prefix B +57.1 ps, top A +7.2 ps, top B +2.1 ps | whole runs |
| hold, SS and FF | lane +9.1 ps, prefix A +8.7 ps, prefix B +11.8 ps, top A +5.8 ps, top B +16.2 ps | whole runs |
| port registers within 5% of the period of their mean | top A 39.2 ps at SS (34.9 at TT, 34.0 at FF), top B 34.6 ps at SS (32.9, 32.0), 44.6 ps allowed; the plan's own 30 ps is missed in both (candidate registers before the mean) | whole runs |
| slew 0.32 ns | top A worst 0.243 ns, top B worst 0.249 ns | whole runs |
| utilization lanes 54%, prefix 50%, B at most 56% | **missed**: lane 52.7%, prefix A 49.4%; prefix B 51.1% | `make measure` |
| channels at most 12 um | widest 11.88 um | `make measure` |
| SLVT at most 28% of cells | lane 1.5%, prefix 0%, top 9 cells in A and 11 in B | `make measure` |
| static drop, 1.0% in a partition | lane 0.59% VDD, prefix A 0.33%, prefix B 0.78% | whole runs |
| static drop, 1.5% in the top | A: 1.24% VDD, 1.31% VSS; B: 1.45% VDD, 1.35% VSS | whole runs |
| static drop, 2.5% flat, at the workload's power | A: 1.26% VDD, 1.40% VSS; B: 1.30% VDD, 1.50% VSS | `make flat-ir` |
| flat timing across the levels | paths between registers meet setup and hold in both revisions, modes and corners (16 items) | `make flat-timing` |
| flat skew between levels, 30 ps beside the offsets | **missed**: A 35.5 ps (`u_tile.offsets` into the prefix partition's mask table), B 31.9 ps (prefix west broadcast into the west stage), at SS | `make flat-timing` |
| revision B pins | 1,976 pins compared, 268 north pins in order, 0 problems | `make measure REVISION=b` |
| revision B lanes identical to revision A's | same lane views, hand-off files, GDS cell and orientations in both, each lane unmoved; B's top netlist proved equal to A's | `make lane-identity` |

Open, and thin, at 51edb5b:

- Utilization fell below the specification's 54% (lane) and 50% (prefix
  A) because the recovery took out cells and the outlines stay as they
  were; the two cannot both hold.
- Flat pair skew: the top's registers that meet the prefix partition now
  span 60 ps at SS, and the partition's tap sits at their middle, so the
  outermost pair lies 35.5 ps (A) beside its offset.
- Port skew: without the 12 ps capture lag the candidate input registers
  sit up to 39.2 ps (A) and 34.6 ps (B) before the mean, over the plan's
  30 ps; release 1.0 had 32.5 and 28.3 ps.
- Setup margin of top B is +2.1 ps (`fbw_data` into the feature bus's
  first stage), hold of top A +5.8 ps.
- Workload power rose by 0.19 mW (A) and 0.87 mW (B) in the block
  (`runs/power.rst`).
- Figures that rest on the typical-only SRAM views or on a partition's
  abstract are estimates (marked `est.` in the integration notes).

## Release 1.0

Release 1.0 is commit a7d121c, with the layouts of its clean build (its
runs, excerpts and figures are those of commit 8b59cf6). After
`make signoff`, the release runs (`signoff run --release`, which add the
comparison with `runs/signoff.csv` and fail on any open item) ran in the
same checkout, 20:02 to 21:13 (71 minutes, the three partitions side by
side, then both tops): all five levels end in SIGNOFF PASS, 29 checks for
each partition and 30 for each top (`runs/signoff_release.txt`). The
release is signed off at every level and in both revisions. What the list
of open items at that commit held the plan's own aims (port skew of 30 ps
in revision A at FF) and thin margins, none of them a sign-off item.

## Release 1.1 (candidate, not released)

Release 1.1 was to recover area and power at the same function, clock,
outlines and pins, with every level still SIGNOFF PASS. Its candidate is
the clean build at 51edb5b above (one `make signoff` from an empty build
folder, 99 minutes): every whole run passes, but the
project's checks fail on utilization and flat pair skew, so release 1.0
stays the release. The release runs (`signoff run --release`) followed in
the same checkout, 01:51 to 03:11 (80 minutes, the three partitions side by
side, then both tops): all five levels end in SIGNOFF PASS, 29 checks for
each partition and 30 for each top, the record compared in each
(`runs/signoff_release_51edb5b.txt`).

Release 1.0 (clean build at a7d121c) against the candidate (clean build at
51edb5b), whole sign-off runs (`scripts/signoff_figures.py`; the tops'
power is that of the whole block, with each partition at its own run's
power):

| figure | rau_lane | rau_prefix-a | rau_prefix-b | rau-a | rau-b |
|---|---|---|---|---|---|
| placed cells | 41511 -> 39133 | 8977 -> 8532 | 9495 -> 8925 | 28962 -> 26131 | 27111 -> 24415 |
| cell area, um2 | 6646.4 -> 6479.5 | 1494.6 -> 1474.6 | 1524.6 -> 1476.1 | 4010.7 -> 3721.6 | 3608.4 -> 3640.2 |
| workload power, mW | 39.18 -> 39.32 | 77.55 -> 77.63 | 77.70 -> 77.61 | 242.67 -> 242.86 | 241.73 -> 242.59 |
| clock power, mW | 3.09 -> 3.11 | 1.17 -> 1.20 | 1.20 -> 1.20 | 5.05 -> 4.43 | 4.11 -> 4.35 |
| worst setup, ps | +29.2 -> +33.5 | +51.8 -> +57.6 | +43.4 -> +57.1 | +12.5 -> +7.2 | +7.0 -> +2.1 |
| worst hold, ps | +11.1 -> +9.1 | +4.8 -> +8.7 | +10.7 -> +11.8 | +11.6 -> +5.8 | +16.3 -> +16.2 |
| port skew, ps | 10.9 -> 11.2 | 16.0 -> 5.4 | 20.1 -> 6.2 | 32.5 -> 39.2 | 28.3 -> 34.6 |
| static drop, % | 0.57 -> 0.59 | 0.32 -> 0.33 | 0.85 -> 0.78 | 1.31 -> 1.31 | 1.45 -> 1.45 |

| cells (`make cell-account`) | lane | prefix A | prefix B | top A | top B |
|---|---|---|---|---|---|
| placed | 41,511 -> 39,133 | 8,977 -> 8,532 | 9,495 -> 8,925 | 28,962 -> 26,131 | 27,111 -> 24,415 |
| hold cells | 2,901 -> 376 | 927 -> 492 | 1,223 -> 764 | 9,132 -> 6,583 | 7,351 -> 4,432 |
| of them on scan paths | 2,384 -> 27 | 366 -> 5 | 328 -> 15 | 3,387 -> 1,252 | 3,368 -> 1,082 |
| setup repeaters | 1,429 -> 1,582 | 400 -> 392 | 566 -> 485 | 5,717 -> 6,021 | 6,300 -> 6,358 |
| slew and length repeaters | 2 -> 5 | 7 -> 6 | 50 -> 17 | 1,362 -> 1,109 | 982 -> 1,187 |
| clock tree buffers | 517 -> 517 | 138 -> 138 | 160 -> 160 | 630 -> 474 | 481 -> 478 |

Block: placed cells 203,983 -> 191,195 (A) and 202,650 -> 189,872 (B);
hold cells 21,663 -> 8,579 (A) and 20,178 -> 6,700 (B). Flat pair skew
25.2 -> 35.5 ps (A) and 29.9 -> 31.9 ps (B) beside the offsets at SS;
flat drop A 1.08/1.30% -> 1.26/1.40%, B 1.32/1.56% -> 1.30/1.50% (VDD/VSS).

The aims, each with its run record:

| aim | result at 51edb5b | record |
|---|---|---|
| scan-path hold cells at most a quarter of release 1.0's | met in the partitions (lane 27 of 2,384); missed at the tops (1,252 of 3,387 in A, 1,082 of 3,368 in B) | `runs/rau_scan_order.rst` |
| hold cells at most half of release 1.0's | met in the lane (376); missed in the prefix partition (492 against 463 in A, 764 against 611 in B) and the tops (6,583 against 4,566, 4,432 against 3,675) | `runs/rau_hold_cells.rst` |
| the top's insertion built where branches share it | not built: sign-off credits no shared clock path to a port's reference register, so a shared trunk returns none of the ports' OCV | `runs/rau_hold_cells.rst` |
| port registers within 30 ps of their mean | missed: 39.2 ps (A), 34.6 ps (B) at SS | section Status |
| flat pair skew within 30 ps | missed: 35.5 ps (A), 31.9 ps (B) | section Status |
| planned repeaters where they need fewer cells | counted, not built; a lower price of area gave smaller cells, not fewer | `runs/rau_repeaters.rst` |
| power by group, and clock gate duty | measured for both builds; a finer gate for the lane's sum unit is supported by the duty (about 0.95 mW a lane, estimate) and was not made | `runs/power.rst` |
| workload power no higher than release 1.0's | missed: lane +0.14 mW, block A +0.19 mW, block B +0.87 mW | `runs/power.rst` |
| a hand-off SDC that stands alone | met: 36 files, checked against the project's constraints within 0.1 ps | integration notes, section Constraints |

## Use

The tools needed are the team's synthesis, layout, simulation and equivalence
tools (`tools/README.rst`), OpenROAD, Verilator, KLayout, Python 3 and the
installed sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench groups, the lane through global placement and its equivalence proof, the early sign-off of every level, the known-output check, the scan flush, the layout check, and the checks of the flat drop's power tables, the integration figures, the power table by group and the hand-off constraints on their own cases |
| `make sim` | the top-level testbench, every run of `tb/runs.txt` |
| `make unit` | unit, lane, prefix and top smoke testbenches |
| `make model` | the reference model against float64 and its own vectors |
| `make layouts` | every level from synthesis to GDS and hand-off views, both revisions |
| `make handoff` | `make layouts`, then each revision's GDS, netlists (final, and with physical cells and supply pins), SPEF, LEF, Liberty at slow, typical and fast, and constraints of each mode and corner written from the final layout and checked to stand alone, in `build/handoff/a` and `build/handoff/b`, each with a `MANIFEST.tsv` of sizes, checksums and the commit |
| `make signoff` | `make layouts`, then the whole sign-off of every level (partitions side by side, then both tops) and the project's own checks: `make measure` and the scan and layout checks of both revisions, `make lane-identity`, `make flat-timing` and `make flat-ir` |
| `make lane-identity` | `make handoff`, then revision B's lanes against revision A's (views, hand-off files, GDS cell, orientation) and the equivalence of B's top netlist with A's |
| `make flat-timing`, `make flat-ir` | flat timing and skew across the levels, and the flat drop at each level's workload power |
| `make cell-account` | placed cells of every level by kind and by the stage that added them |
| `make power-groups`, `make gate-duty` | workload power of every level and the block by group, from the whole runs, and each clock gate's enable duty in the workload |
| `make hold-account` | hold cells by interface and the clock arrivals they pad against, setup repeaters by interface, length and layer |
| `make integration-figures` | the figures of the integration notes, from the whole runs (`doc/integration_figures.rst`) |

Builds go to `build/`, which may be a link to a cache folder.
