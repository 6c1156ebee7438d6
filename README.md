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
release. The flow on `main` is that of release 1.1 (section Release 1.1):
outlines sized again from the recovered netlist, scan chains ordered on
the clock tree, hold repaired where the parasitics are known, the top's
clock trimmed by register group, the lane's sum unit behind clock gates of
its own, and hand-off constraints that stand alone. One `make signoff` from
a clean checkout at commit 1f4fe43 (build folder empty, 07:17 to 09:00 on
2026-12-26 for the layouts and the whole runs, 78 minutes of them whole
sign-off runs) gave:

| level | whole sign-off at 1f4fe43 | excerpt |
|---|---|---|
| `rau_lane` | SIGNOFF PASS, 28 checks | `runs/signoff_rau_lane.txt` |
| `rau_prefix` revision A | SIGNOFF PASS, 28 checks | `runs/signoff_rau_prefix_a.txt` |
| `rau_prefix` revision B | SIGNOFF PASS, 28 checks | `runs/signoff_rau_prefix_b.txt` |
| `rau` revision A | SIGNOFF PASS, 29 checks | `runs/signoff_rau_a.txt` |
| `rau` revision B | SIGNOFF PASS, 29 checks | `runs/signoff_rau_b.txt` |

The project's own checks were run in that checkout with the same make
targets, alongside the whole runs where they need none, since `make
signoff`'s own pass over them follows the whole runs and had not ended
when this was written: `make measure` and the scan and layout checks
passed in both revisions, and so did `make lane-identity` (with `make
handoff` and its 36 constraint files), `make flat-ir` and `make
clock-groups`. `make flat-timing` passed 21 of 22 items: revision
A's pair skew between levels misses 30 ps by 4.3 ps at SS (below). The
release runs (`signoff run --release`) of this checkout were not run in
this session. Figures of the whole runs are in `runs/signoff.csv` (the
sign-off command's record), and each stage of every layout is a row of
`runs/table.csv` (rows of commit 1f4fe43).

| target (specification) | measured at 1f4fe43 | source |
|---|---|---|
| 64 candidates against 512 rows within 35,000 cycles at 8 products, scaled by 8/P | 65,876 cycles at P = 4, 32,938 scaled | bench `workload`, goal in each whole run |
| products per lane per cycle, 4 to 16 | 4, the bottom of the range | implementation plan, section Sizing parameter |
| about 128,000 placed cells | 192,900 in revision A (lane 39,553 x 4, prefix 8,419, top 26,269), 192,119 in B | `make cell-account` |
| 20 SRAMs | 8 x 256x128 and 12 x 64x256 | RTL, layouts |
| core clock 892.8 ps at SS, 5% OCV, setup | lane +34.2 ps, prefix A +48.8 ps, prefix B +51.1 ps, top A +10.8 ps, top B +15.6 ps | whole runs |
| hold, SS and FF | lane +7.6 ps, prefix A +8.7 ps, prefix B +14.0 ps, top A +5.2 ps, top B +16.1 ps | whole runs |
| port registers within 5% of the period of their mean | top A 27.2 ps, top B 29.6 ps (worst corner), 44.6 ps allowed; the plan's own 30 ps is met at SS, TT and FF | whole runs, `make clock-groups` |
| utilization lanes 54%, prefix 50%, B at most 56% | lane 54.7%, prefix A 50.5%, prefix B 53.9% | `make measure` |
| outline about 3:1, channels at most 12 um | top 699.03 x 227.34 um (A), 218.16 um (B); widest channel 11.88 um | `make measure` |
| SLVT at most 28% of cells | lane 2.3%, prefix 0%, top under 0.1% | `make measure` |
| static drop, 1.0% in a partition | lane 0.84% VDD, prefix A 0.33%, prefix B 0.87% | whole runs |
| static drop, 1.5% in the top | A 1.27%, B 1.38% | whole runs |
| static drop, 2.5% flat, at the workload's power | A: 1.41% VDD, 1.49% VSS; B: 1.57% VDD, 1.74% VSS | `make flat-ir` |
| flat timing across the levels | paths between registers meet setup and hold in both revisions, modes and corners (16 items) | `make flat-timing` |
| flat skew between levels, 30 ps beside the offsets | **missed** in A at SS: 34.3 ps (`u_grant.pass_start_q[0]` into lane 0); A at FF 18.6 ps, B 23.6 ps (SS) and 24.2 ps (FF) | `make flat-timing` |
| revision B pins | 1,976 pins compared, 268 north pins in order, 0 problems | `make measure REVISION=b` |
| revision B lanes identical to revision A's | same lane views, hand-off files, GDS cell and orientations in both, each lane unmoved; B's top netlist proved equal to A's | `make lane-identity` |

Open at 1f4fe43:

- Flat pair skew in revision A at SS, 4.3 ps over: the top's registers
  that meet lane 0 span 31.9 ps, and the trim aims the lane at their
  middle without seeing the lane's own spread (run record "Top clock
  arrival by register group").
- The release runs of the clean checkout were not run.
- Hold cells of the tops and of revision B's prefix partition stay above
  half of release 1.0's, and the tops' scan-path hold cells above a
  quarter (section Release 1.1).
- Margins: top A hold +5.2 ps, top B port skew 29.6 ps, prefix A power
  0.047 mW under release 1.0's.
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

## Release 1.1 (not released)

Release 1.1 re-fits the outlines to the recovered netlist at the
specification's utilization, takes back at its cause the clock skew that
the candidate at commit 51edb5b spent, puts the lane's sum unit behind
clock gates of its own, and is to be the release. Its clean build is the
one above, at commit 1f4fe43. Every whole run passes and power is lower
than release 1.0's in every partition and for the block, but `make flat-timing`
misses revision A's pair skew by 4.3 ps and the release runs were not
run, so release 1.0 stays the release. The candidate at 51edb5b (scan
chains ordered on the clock tree, hold repaired where the parasitics are
known) passed every whole run and its release runs, and missed
utilization and the flat pair skew (`runs/signoff_release_51edb5b.txt`).

Release 1.0 (clean build at a7d121c) against release 1.1 (clean build at
1f4fe43), whole sign-off runs (the tops' power is that of the whole block):

| figure | rau_lane | rau_prefix-a | rau_prefix-b | rau-a | rau-b |
|---|---|---|---|---|---|
| die area, um2 | 17,254 -> 16,861 | 14,487 -> 14,352 | 14,396 -> 14,291 | 160,616 -> 158,917 | 154,010 -> 152,500 |
| cell area, um2 | 6646.4 -> 6517.4 | 1494.6 -> 1440.6 | 1524.6 -> 1501.9 | 4010.7 -> 3929.4 | 3608.4 -> 3563.1 |
| workload power, mW | 39.18 -> 38.34 | 77.55 -> 77.51 | 77.70 -> 77.47 | 242.67 -> 239.33 | 241.73 -> 238.73 |
| clock power, mW | 3.09 -> 2.78 | 1.17 -> 1.23 | 1.20 -> 1.18 | 5.05 -> 5.05 | 4.11 -> 4.60 |
| worst setup, SS, ps | +29.2 -> +34.2 | +51.8 -> +48.8 | +43.4 -> +51.1 | +12.5 -> +10.8 | +7.0 -> +15.6 |
| worst hold, ps | +11.1 -> +7.6 | +4.8 -> +8.7 | +10.7 -> +14.0 | +11.6 -> +5.2 | +16.3 -> +16.1 |
| port skew, ps | 10.9 -> 8.7 | 16.0 -> 20.3 | 20.1 -> 11.6 | 32.5 -> 27.2 | 28.3 -> 29.6 |
| static drop, % | 0.57 -> 0.84 | 0.32 -> 0.33 | 0.85 -> 0.87 | 1.31 -> 1.27 | 1.45 -> 1.38 |

| outline and cells | lane | prefix A | prefix B | top A | top B |
|---|---|---|---|---|---|
| outline, um | 161.784 x 106.65 -> 104.22 | 150.714 -> 149.31 x 96.12 | 166.104 x 86.67 -> 164.376 x 86.94 | 699.03 x 229.77 -> 227.34 | 699.03 x 220.32 -> 218.16 |
| utilization (`make measure`) | 54.0% -> 54.7% | 50.1% -> 50.5% | 52.8% -> 53.9% | | |
| placed (`make cell-account`) | 41,511 -> 39,553 | 8,977 -> 8,419 | 9,495 -> 9,345 | 28,962 -> 26,269 | 27,111 -> 24,562 |
| hold cells | 2,901 -> 1,115 | 927 -> 414 | 1,223 -> 953 | 9,132 -> 6,553 | 7,351 -> 4,813 |
| of them on scan paths | 2,384 -> 148 | 366 -> 42 | 328 -> 47 | 3,387 -> 1,162 | 3,368 -> 1,156 |
| setup repeaters | 1,429 -> 1,315 | 400 -> 359 | 566 -> 740 | 5,717 -> 6,198 | 6,300 -> 5,977 |
| slew and length repeaters | 2 -> 1 | 7 -> 1 | 50 -> 20 | 1,362 -> 1,002 | 982 -> 1,290 |
| clock tree buffers | 517 -> 449 | 138 -> 137 | 160 -> 135 | 630 -> 547 | 481 -> 511 |

Block: hold cells 21,663 -> 11,427 (A) and 20,178 -> 10,226 (B). Flat pair
skew beside the offsets at SS 25.2 -> 34.3 ps (A, missed) and 29.9 -> 23.6
ps (B); flat drop A 1.08/1.30% -> 1.41/1.49%, B 1.32/1.56% -> 1.57/1.74%
(VDD/VSS, against 2.5%).

Power by group is in `runs/power.rst`. Against release 1.0 in mW:

| group | lane | prefix A | prefix B | top A | top B | block A | block B |
|---|---|---|---|---|---|---|---|
| clock tree | 3.088 -> 2.775 | 1.169 -> 1.231 | 1.203 -> 1.181 | 5.047 -> 5.052 | 4.108 -> 4.598 | 18.566 -> 17.385 | 17.662 -> 16.881 |
| registers | 9.361 -> 8.859 | 2.423 -> 2.364 | 2.394 -> 2.349 | 2.063 -> 2.152 | 2.030 -> 2.111 | 41.931 -> 39.951 | 41.869 -> 39.895 |
| combinational | 5.273 -> 5.244 | 0.779 -> 0.730 | 0.911 -> 0.753 | 1.264 -> 1.235 | 1.150 -> 1.179 | 23.137 -> 22.941 | 23.154 -> 22.909 |
| SRAMs (est.) and leakage | 21.456 -> 21.459 | 73.181 -> 73.182 | 73.194 -> 73.186 | 0.027 -> 0.032 | 0.024 -> 0.026 | 159.033 -> 159.049 | 159.043 -> 159.048 |
| total | 39.178 -> 38.337 | 77.554 -> 77.507 | 77.703 -> 77.469 | 8.401 -> 8.470 | 7.312 -> 7.914 | 242.667 -> 239.326 | 241.728 -> 238.733 |

The aims, each with its run record:

| aim | result at 1f4fe43 | record |
|---|---|---|
| utilization at the specification's figures, outlines from the recovered netlist | met: lane 54.7%, prefix A 50.5%, prefix B 53.9%; every die smaller | `runs/rau_outline.rst` |
| flat pair skew within 30 ps at every corner | missed in A at SS: 34.3 ps (pass grant into lane 0); A at FF 18.6 ps, B 23.6 and 24.2 ps | `runs/rau_clock_groups.rst` |
| port registers within 30 ps of their mean | met: top A 27.2 ps, top B 29.6 ps at the worst corner (SS, TT and FF); 39.2 and 34.6 ps at 51edb5b | `runs/rau_clock_groups.rst` |
| revision B's feature bus first stage at its cause | met: the stage is trimmed to sign-off's mean; B's worst setup +15.6 ps (+2.1 at 51edb5b) | `runs/rau_clock_groups.rst` |
| hand-off constraints positive in the router too | met: worst router hold +5.69 ps (top A) with the hand-off files; the check fails on a negative figure | `runs/flow_correlation.rst` |
| sum unit behind its own clock gate | met: 8 gates, lane 39.10 -> 38.34 mW, proved equal to the frozen RTL (SymbiYosys; the equivalence checker was inconclusive) | `runs/rau_sum_gate.rst` |
| other gates over 0.2 mW a lane | none: the best single gate would save 0.16 mW | `runs/rau_sum_gate.rst` |
| chains to the nearest leaf | built in both partitions: lane chain steps 17.4 mm (30.9 mm at 51edb5b) | `runs/rau_scan_order.rst` |
| smaller delay steps | measured, not used: `BUFx12f` would save 7% and come 13 ps early at FF behind ten steps | `runs/rau_clock_groups.rst` |
| workload power lower than release 1.0's | met in the lane, the prefix partition and the block in both revisions; the tops' own power rose (8.40 -> 8.47 mW in A, 7.31 -> 7.91 mW in B, more delay steps) | `runs/power.rst` |
| hold cells at half of release 1.0's | met in the lane and prefix A; missed in prefix B (953 against 611) and the tops (6,553 against 4,566; 4,813 against 3,675) | `runs/rau_hold_cells.rst` |
| scan-path hold cells at a quarter | met in the partitions; missed at the tops (1,162 against 847; 1,156 against 842) | `runs/rau_scan_order.rst` |
| placed and hold cells at or below the candidate's | see below | this section |

Placed and hold cells against the candidate at 51edb5b rose in the lane
(39,133 -> 39,553, hold cells 376 -> 1,115): its chains step to the
nearest leaf, which needs more hold cells than the latest leaf but saves
more power in wire, and the sum unit adds 8 gates and 7 registers. In
revision B's prefix partition (8,925 -> 9,345, hold 764 -> 953) the
narrower outline at 53.9% and the power recovery at global route left
more setup and hold repair (setup repeaters 485 -> 740). At the tops
(26,131 -> 26,269 in A, 24,415 -> 24,562 in B; hold B 4,432 -> 4,813) the
candidate and result registers now sit at sign-off's mean arrival, about
10 ps later than before, and an input's hold counts from the reference
register's early arrival with no credit for the clock path they share.
Ordering the top's chains after the clock trim, so that the trim does not
move chains that the order had joined, was not made: the trim works on the
routed layout, where re-stitching the chains means rewiring every scan net
again.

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
| `make clock-groups` | the clock arrival of the top's register groups (port registers by interface, registers facing each partition) at SS, TT and FF from the whole runs; fails when a port register lies over 30 ps from the mean |
| `make equiv-rtl-rau_lane` | the lane's RTL proved equal to that of a frozen commit in the prefix partition's row stream (`tools/README.rst`) |
| `make hold-account` | hold cells by interface and the clock arrivals they pad against, setup repeaters by interface, length and layer |
| `make integration-figures` | the figures of the integration notes, from the whole runs (`doc/integration_figures.rst`) |

Builds go to `build/`, which may be a link to a cache folder.
