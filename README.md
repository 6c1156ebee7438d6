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

Release 1.2 adds the read-only register `TILE_CYCLES` at `0x00C` (the clk
cycles of the last tile that set `DONE`), sets `ID` bits 15:8 to `0x02`
(interface manual, section Registers) and mends the AHB-Lite slave's wait
state after `hresetn`: a transfer offered while `hresetn` is low, or open
at the first edge of a reset, completes at once with no effect (interface
manual, section First access after `hresetn`). Both are made as one ECO on
release 1.1's routed tops: `make base` rebuilds release 1.1's layouts from
commit 4e5a780 in a work tree and checks them against the release's DEF
checksums, and `eco/` holds the RTL changes as two patches and the ECO
stage (implementation plan, section Late changes by ECO; run record
`runs/rau_eco.rst`). The top's whole flow from the new RTL is not run in
this release, and the partitions are built as before. Release 1.1 (commit
4e5a780, section Release 1.1) stays the signed-off release until release
1.2's release runs have passed; it builds from its commit.

## Release 1.2

Release 1.2's tops were built and signed off at commit 2961813, in the
checkout of the clean build at 8e48781 (run record "ECO of release 1.2"),
whose build folder was kept: `git pull` to 2961813, then `make signoff`
from 11:47 on 2026-12-27. The partitions and the base were up to date by
content and not rebuilt (`make partitions-check` and the base check
compare their DEF checksums with release 1.1's); both ECO tops were made
again (11:47 to 12:07). `make signoff`'s whole runs took 185 minutes, to
the end of revision A's top run. Revision B's top
run in `make signoff` was stopped by the machine's memory limit at about
13:09, while development runs used the same machine, so `make signoff` ended
with exit status 2; that run was made again by hand with `make signoff`'s
own command in the same checkout (13:18 to 15:23). The project checks
ran by their own make targets from 15:12 to 15:36, the flat drop after
revision B's run. The release runs
(`signoff run --release`) were not run, and a clean `make signoff` from an
empty build folder has not run at this commit.

| level | whole sign-off at 2961813 | excerpt |
|---|---|---|
| `rau_lane` | SIGNOFF PASS, 28 checks | `runs/signoff_rau_lane.txt` |
| `rau_prefix` revision A | SIGNOFF PASS, 28 checks | `runs/signoff_rau_prefix_a.txt` |
| `rau_prefix` revision B | SIGNOFF PASS, 28 checks | `runs/signoff_rau_prefix_b.txt` |
| `rau` revision A (ECO) | SIGNOFF PASS, 30 checks | `runs/signoff_rau_a.txt` |
| `rau` revision B (ECO) | SIGNOFF PASS, 30 checks (run again by hand, above) | `runs/signoff_rau_b.txt` |

Project checks of that checkout, all passed: the base equal to release 1.1
(five DEF checksums and the stage rows), the partitions equal to release
1.1's (`make partitions-check`), `make measure` and the scan flush,
known-output and layout checks in both revisions (chains of 1,399, 1,400,
1,400 on clk and 233 on hclk), the lane identity with the hand-off of both
revisions, flat timing 22 of 22, the flat drop and the clock groups.
Figures of the whole runs are in `runs/signoff.csv` (the sign-off
command's record of this build) and the stage rows of commit 2961813 in
`runs/table.csv`. `signoff/pending` holds no row.

| bar (release 1.2) | result at 2961813 | source |
|---|---|---|
| tops made only as base plus ECO | base equal to release 1.1; no top stage run from the RTL | base check, log of `make signoff` |
| frozen against the base: ports, pins, pin order, outline, placement, clock tree | met in both: cells added 710 / 635, removed 174 / 158 (listed), resized 0, moved 0; nets rerouted 3,928 / 3,329 | whole runs |
| equivalence with the new netlist and the new RTL | met in both | whole runs |
| setup no more than 2 ps below release 1.1's | A +13.9 ps (+12.3); B +21.1 ps (+17.7) | whole runs |
| hold no more than 2 ps below release 1.1's, none below zero | A +15.7 ps (+15.7); B +0.1 ps (+1.6), a base scan path into `u_core_reset.released` | whole runs |
| port registers within 30 ps of their mean | A 23.9 ps, B 26.7 ps (worst corner); the hclk port registers within 67.5 ps (A) and 30.9 ps (B) of their mean at SS, against sign-off's 100 ps | `make clock-groups`, whole runs |
| workload power up by no more than the new logic's share | missed by 0.041 and 0.037 mW: A +0.191 mW against 0.150 mW, B +0.165 mW against 0.128 mW | `make eco-power` |
| flat timing 22 of 22 | 22 of 22; revision B's lanes at FF 328.5 ps at most against 330 ps | `make flat-timing` |
| new scan chains within their planned length | clk 1,399, 1,400, 1,400; hclk 233 (ceil(N/C)) | scan flush, layout check |
| AHB-Lite slave: no transfer taken while `hresetn` is low | met: bench `rst_fabric` on the RTL and on both netlists (gatesim); the sampling register's crossing listed with its reason | whole runs |

| figure | release 1.1 (4e5a780) | release 1.2 (2961813) |
|---|---|---|
| register map | `ID` bits 15:8 `0x01`, `0x00C` unmapped | `ID` bits 15:8 `0x02`, `TILE_CYCLES` at `0x00C` |
| top A: cell area | 4,017.8 um2 | 4,082.4 um2 |
| top B: cell area | 3,552.7 um2 | 3,611.3 um2 |
| top A / B wire length, um | 684,257 / 673,769 | 708,317 / 694,724 |
| block power A / B, mW | 239.503 / 238.834 | 239.694 / 238.999 |
| top A setup / hold, ps | +12.3 / +15.7 | +13.9 / +15.7 |
| top B setup / hold, ps | +17.7 / +1.6 | +21.1 / +0.1 |
| flat drop A / B, % VDD | 1.41 / 1.57 | 1.41 / 1.57 |
| partitions | | equal to release 1.1 (DEF checksums) |

Open at release 1.2:

- The release runs and a clean `make signoff` from an empty build folder
  have not run at 2961813, so release 1.1 stays the signed-off release.
- Revision B's worst hold is +0.1 ps at FF, on a base scan path into
  `u_core_reset.released` (release 1.1: +1.6 ps); the bar holds, with
  nothing to spare.
- Both tops' workload power rose by more than the added cells' own power
  (0.041 and 0.037 mW over).
- `doc/integration_figures.rst` still gives release 1.1's runs. `make
  integration-figures` stopped on the ECO tops' runs at 2961813, which read
  two files that end in `rau/final.def` (the base's and the top's); the
  script now tells them apart by content (a later commit, with a test
  case), and the release build is to write the file again.
- The AHB-Lite slave reads `hresetn` through one sampling register, since
  the decision falls in the cycle after the address edge; sign-off lists
  that crossing as scheme other, on its reason, and does not verify its
  structure (implementation plan, section Crossings).
- No level holds spare cells, so a change after the base layers are fixed
  needs an all-layer ECO as this one.
- `make ci` does not run `make equiv-rtl-rau_lane` (section Release 1.1).

## Release 1.1

Release 1.1 is commit 4e5a780 and builds from its commit (`make base`
rebuilds its layouts in a work tree). It re-fits the outlines to the
recovered netlist at the specification's utilization, orders scan chains
on the clock tree, repairs hold where the parasitics are known, trims the
top's clock by register group and on the pairs that flat timing forms,
puts the lane's sum unit behind clock gates of its own, and writes
hand-off constraints that stand alone. Release 1.0 (commit a7d121c) is the
one before.

One `make signoff` from a clean checkout at commit 4e5a780 (build folder
empty) ran from 10:53 to 12:46 on 2026-12-26: 112 minutes, exit status 0,
of them 79 minutes of whole sign-off runs. The release runs (`signoff run
--release`) followed in the same checkout, from 12:46 to 14:14 (88
minutes, the three partitions side by side, then both tops), and `make
handoff` of both revisions ran inside `make signoff` from the same build:

| level | whole sign-off at 4e5a780 | release run | excerpt |
|---|---|---|---|
| `rau_lane` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | `runs/signoff_rau_lane.txt` at 81d7b6e |
| `rau_prefix` revision A | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | `runs/signoff_rau_prefix_a.txt` at 81d7b6e |
| `rau_prefix` revision B | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | `runs/signoff_rau_prefix_b.txt` at 81d7b6e |
| `rau` revision A | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | `runs/signoff_rau_a.txt` at 81d7b6e |
| `rau` revision B | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | `runs/signoff_rau_b.txt` at 81d7b6e |

The release runs' lines are in `runs/signoff_release_1.1.txt`. The
project's own checks ran in the same `make signoff` and all passed:
`make measure` with utilization, channels, SLVT share and revision B's
pins, the scan flush, the known-output check and the layout check in both
revisions, `make lane-identity` (with `make handoff` of both revisions and
its 36 constraint files), `make flat-timing` (22 of 22 items), `make
flat-ir` and `make clock-groups`. Figures of the whole runs are in
`runs/signoff.csv` at 81d7b6e (the sign-off command's record of that
build), and each stage of every layout is a row of `runs/table.csv` (rows
of commit 4e5a780).
`signoff/pending` holds no row.

| target (specification) | release 1.1, clean build at 4e5a780 | source |
|---|---|---|
| 64 candidates against 512 rows within 35,000 cycles at 8 products, scaled by 8/P | 65,876 cycles at P = 4, 32,938 scaled | bench `workload`, goal in each whole run |
| products per lane per cycle, 4 to 16 | 4, the bottom of the range | implementation plan, section Sizing parameter |
| about 128,000 placed cells | 193,613 in revision A (lane 39,553 x 4, prefix 8,419, top 26,982), 191,956 in B | `make cell-account` |
| 20 SRAMs | 8 x 256x128 and 12 x 64x256 | RTL, layouts |
| core clock 892.8 ps at SS, 5% OCV, setup | lane +34.2 ps, prefix A +48.8 ps, prefix B +51.1 ps, top A +12.3 ps, top B +17.7 ps | whole runs |
| hold, SS and FF | lane +7.6 ps, prefix A +8.7 ps, prefix B +14.0 ps, top A +15.7 ps, top B +1.6 ps | whole runs |
| port registers within 5% of the period of their mean | top A 26.8 ps, top B 29.1 ps (worst corner), 44.6 ps allowed; the plan's own 30 ps is met at SS, TT and FF | whole runs, `make clock-groups` |
| utilization lanes 54%, prefix 50%, B at most 56% | lane 54.7%, prefix A 50.5%, prefix B 53.9% | `make measure` |
| outline about 3:1, channels at most 12 um | top 699.03 x 227.34 um (A), 218.16 um (B); widest channel 11.88 um | `make measure` |
| SLVT at most 28% of cells | lane 2.3%, prefix 0%, top 0.2% | `make measure` |
| static drop, 1.0% in a partition | lane 0.84% VDD, prefix A 0.33%, prefix B 0.87% | whole runs |
| static drop, 1.5% in the top | A 1.27%, B 1.38% | whole runs |
| static drop, 2.5% flat, at the workload's power | A: 1.41% VDD, 1.49% VSS; B: 1.57% VDD, 1.74% VSS | `make flat-ir` |
| flat timing across the levels | paths between registers meet setup and hold in both revisions, modes and corners (16 items) | `make flat-timing` |
| flat skew between levels, 30 ps beside the offsets (SS) | A 21.7 ps (`cap_return_q[1]` into the prefix partition), B 25.2 ps (candidate buffer into lane 1); each level's mean arrival within 10% of the plan's | `make flat-timing` |
| revision B pins | 1,976 pins compared, 268 north pins in order, 0 problems | `make measure REVISION=b` |
| revision B lanes identical to revision A's | same lane views, hand-off files, GDS cell and orientations in both, each lane unmoved; B's top netlist proved equal to A's | `make lane-identity` |

Open at release 1.1:

- Margins that the release spends: top B hold +1.6 ps at FF (a scan path
  from the candidate buffer into `u_core_reset.released`; the router read
  it at 16.8 ps or more, and the hand-off constraints give +1.92 ps in the
  router), top B port registers 29.1 ps from their mean against the plan's
  30 ps, revision B's lane 0 at 328.3 ps at FF against the flat arrival
  bound of 330 ps, and prefix A's workload power 0.047 mW under release
  1.0's.
- Hold cells of the tops (7,065 in A, 4,654 in B) and of revision B's
  prefix partition (953) stay above half of release 1.0's, and the tops'
  scan-path hold cells (1,261 and 1,131) above a quarter (section Release
  1.1).
- At FF, which flat timing reports and does not judge, the worst pair
  between levels lies 41.1 ps (A) and 41.0 ps (B) beside the offset; the
  pass grant's registers for all four lanes share one tap (run record
  "Top clock arrival by register group").
- `make ci` does not run `make equiv-rtl-rau_lane`; it last ran at
  33b2cde (release 1.1's RTL) on 2026-12-26 and passed (verification
  manual, section Equivalence of the lane's RTL).
- Figures that rest on the typical-only SRAM views or on a partition's
  abstract are estimates (marked `est.` in the integration notes).

### Release 1.1 against release 1.0

Release 1.1 is commit 4e5a780, with the layouts of its clean build above;
later commits change records, documents and the equivalence job's writer
only. Against release 1.0 (clean build at a7d121c), whole sign-off runs of both
clean builds (the tops' power is that of the whole block):

| figure | rau_lane | rau_prefix-a | rau_prefix-b | rau-a | rau-b |
|---|---|---|---|---|---|
| die area, um2 | 17,254 -> 16,861 | 14,487 -> 14,352 | 14,396 -> 14,291 | 160,616 -> 158,917 | 154,010 -> 152,500 |
| cell area, um2 | 6646.4 -> 6517.4 | 1494.6 -> 1440.6 | 1524.6 -> 1501.9 | 4010.7 -> 4017.8 | 3608.4 -> 3552.7 |
| workload power, mW | 39.18 -> 38.34 | 77.55 -> 77.51 | 77.70 -> 77.47 | 242.67 -> 239.50 | 241.73 -> 238.83 |
| clock power, mW | 3.09 -> 2.78 | 1.17 -> 1.23 | 1.20 -> 1.18 | 5.05 -> 5.22 | 4.11 -> 4.70 |
| worst setup, SS, ps | +29.2 -> +34.2 | +51.8 -> +48.8 | +43.4 -> +51.1 | +12.5 -> +12.3 | +7.0 -> +17.7 |
| worst hold, ps | +11.1 -> +7.6 | +4.8 -> +8.7 | +10.7 -> +14.0 | +11.6 -> +15.7 | +16.3 -> +1.6 |
| port skew, ps | 10.9 -> 8.7 | 16.0 -> 20.3 | 20.1 -> 11.6 | 32.5 -> 26.8 | 28.3 -> 29.1 |
| static drop, % | 0.57 -> 0.84 | 0.32 -> 0.33 | 0.85 -> 0.87 | 1.31 -> 1.27 | 1.45 -> 1.38 |

| outline and cells | lane | prefix A | prefix B | top A | top B |
|---|---|---|---|---|---|
| outline, um | 161.784 x 106.65 -> 104.22 | 150.714 -> 149.31 x 96.12 | 166.104 x 86.67 -> 164.376 x 86.94 | 699.03 x 229.77 -> 227.34 | 699.03 x 220.32 -> 218.16 |
| utilization (`make measure`) | 54.0% -> 54.7% | 50.1% -> 50.5% | 52.8% -> 53.9% | | |
| placed (`make cell-account`) | 41,511 -> 39,553 | 8,977 -> 8,419 | 9,495 -> 9,345 | 28,962 -> 26,982 | 27,111 -> 24,399 |
| hold cells | 2,901 -> 1,115 | 927 -> 414 | 1,223 -> 953 | 9,132 -> 7,065 | 7,351 -> 4,654 |
| of them on scan paths | 2,384 -> 148 | 366 -> 42 | 328 -> 47 | 3,387 -> 1,261 | 3,368 -> 1,131 |
| setup repeaters | 1,429 -> 1,315 | 400 -> 359 | 566 -> 740 | 5,717 -> 6,402 | 6,300 -> 5,977 |
| slew and length repeaters | 2 -> 1 | 7 -> 1 | 50 -> 20 | 1,362 -> 1,003 | 982 -> 1,290 |
| clock tree buffers | 517 -> 449 | 138 -> 137 | 160 -> 135 | 630 -> 543 | 481 -> 507 |

Block: placed cells 203,983 -> 193,613 (A) and 202,650 -> 191,956 (B);
hold cells 21,663 -> 11,939 (A) and 20,178 -> 10,067 (B). Flat pair skew
beside the offsets at SS 25.2 -> 21.7 ps (A) and 29.9 -> 25.2 ps (B); flat
drop A 1.08/1.30% -> 1.41/1.49%, B 1.32/1.56% -> 1.57/1.74% (VDD/VSS,
against 2.5%).

Power by group is in `runs/power.rst`. Against release 1.0 in mW:

| group | lane | prefix A | prefix B | top A | top B | block A | block B |
|---|---|---|---|---|---|---|---|
| clock tree | 3.088 -> 2.775 | 1.169 -> 1.231 | 1.203 -> 1.181 | 5.047 -> 5.213 | 4.108 -> 4.699 | 18.566 -> 17.546 | 17.662 -> 16.982 |
| registers | 9.361 -> 8.859 | 2.423 -> 2.364 | 2.394 -> 2.349 | 2.063 -> 2.152 | 2.030 -> 2.111 | 41.931 -> 39.951 | 41.869 -> 39.895 |
| combinational | 5.273 -> 5.244 | 0.779 -> 0.730 | 0.911 -> 0.753 | 1.264 -> 1.248 | 1.150 -> 1.178 | 23.137 -> 22.955 | 23.154 -> 22.908 |
| SRAMs (est.) and leakage | 21.456 -> 21.459 | 73.181 -> 73.182 | 73.194 -> 73.186 | 0.027 -> 0.034 | 0.024 -> 0.027 | 159.033 -> 159.051 | 159.043 -> 159.048 |
| total | 39.178 -> 38.337 | 77.554 -> 77.507 | 77.703 -> 77.469 | 8.401 -> 8.648 | 7.312 -> 8.015 | 242.667 -> 239.503 | 241.728 -> 238.834 |

The aims of release 1.1, each with its run record:

| aim | result at 4e5a780 | record |
|---|---|---|
| utilization at the specification's figures, outlines from the recovered netlist | met: lane 54.7%, prefix A 50.5%, prefix B 53.9%; every die smaller | `runs/rau_outline.rst` |
| flat pair skew within 30 ps at SS | met: A 21.7 ps, B 25.2 ps (34.3 and 23.6 ps at 1f4fe43); two attempts | `runs/rau_clock_groups.rst` |
| port registers within 30 ps of their mean | met: top A 26.8 ps, top B 29.1 ps at the worst corner (SS, TT and FF) | `runs/rau_clock_groups.rst` |
| revision B's feature bus first stage at its cause | met: the stage is trimmed to sign-off's mean; B's worst setup +17.7 ps (+2.1 at 51edb5b) | `runs/rau_clock_groups.rst` |
| hand-off constraints positive in the router too | met: worst router hold with the hand-off files +17.08 ps (top A), +1.92 ps (top B); the check fails on a negative figure | `runs/flow_correlation.rst` |
| sum unit behind its own clock gate | met: 8 gates, lane 39.10 -> 38.34 mW, proved equal to the frozen RTL (SymbiYosys; the equivalence checker was inconclusive) | `runs/rau_sum_gate.rst` |
| other gates over 0.2 mW a lane | none: the best single gate would save 0.16 mW | `runs/rau_sum_gate.rst` |
| chains to the nearest leaf | built in both partitions: lane chain steps 17.4 mm (30.9 mm at 51edb5b) | `runs/rau_scan_order.rst` |
| smaller delay steps | measured, not used: `BUFx12f` would save 7% and come 13 ps early at FF behind ten steps | `runs/rau_clock_groups.rst` |
| workload power lower than release 1.0's | met in the lane, the prefix partition and the block in both revisions; the tops' own power rose (8.40 -> 8.65 mW in A, 7.31 -> 8.02 mW in B, more delay steps and trim buffers) | `runs/power.rst` |
| hold cells at half of release 1.0's | met in the lane and prefix A; missed in prefix B (953 against 611) and the tops (7,065 against 4,566; 4,654 against 3,675) | `runs/rau_hold_cells.rst` |
| scan-path hold cells at a quarter | met in the partitions; missed at the tops (1,261 against 847; 1,131 against 842) | `runs/rau_scan_order.rst` |

The trim on pairs (second attempt at the pair skew) raised top A's hold
cells from 6,553 at 1f4fe43 to 7,065 and setup repeaters from 6,198 to
6,402. The repair after the trim's clock moves added the 512 hold cells
(`make hold-account`): 201 on the result merge, 136 on the feature bus
inputs, 100 on scan paths and 67 on the candidate distribution, whose
registers the trim moved against the partitions they face. Top B's hold
cells fell (4,813 -> 4,654).
Ordering the top's chains after the clock trim, so that the trim does not
move chains that the order had joined, was not made: the trim works on
the routed layout, where re-stitching the chains means rewiring every
scan net again.

Earlier clean builds of release 1.1's flow:

- 1f4fe43: every whole run passed, but `make flat-timing` missed revision
  A's pair skew (34.3 ps at SS, the pass grant into lane 0), so its release
  runs were not run (run record "Top clock arrival by register group").
- 51edb5b (the candidate): every whole run and its release runs passed;
  it missed utilization and the flat pair skew
  (`runs/signoff_release_51edb5b.txt`).

## Release 1.0

Release 1.0 is commit a7d121c, with the layouts of its clean build (its
runs, excerpts and figures are those of commit 8b59cf6). After
`make signoff`, the release runs (`signoff run --release`, which add the
comparison with `runs/signoff.csv` and fail on any open item) ran in the
same checkout, 20:02 to 21:13 (71 minutes, the three partitions side by
side, then both tops): all five levels end in SIGNOFF PASS, 29 checks for
each partition and 30 for each top (`runs/signoff_release.txt`). It was
signed off at every level and in both revisions. Its list of open items
held the plan's own aims (port skew of 30 ps in revision A at FF) and thin
margins, none of them a sign-off item.

## Use

The tools needed are the team's synthesis, layout, simulation and equivalence
tools (`tools/README.rst`), OpenROAD, Verilator, KLayout, Python 3 and the
installed sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench groups, the lane through global placement and its equivalence proof, the early sign-off of every level, the known-output check, the scan flush, the layout check, and the checks of the flat drop's power tables, the integration figures, the power table by group and the hand-off constraints on their own cases |
| `make sim` | the top-level testbench on release 1.2's sources (the patched copy), every run of its `tb/runs.txt` |
| `make unit` | unit, lane, prefix and top smoke testbenches |
| `make model` | the reference model against float64 and its own vectors |
| `make layouts` | the partitions from synthesis to GDS and hand-off views, release 1.1's tops rebuilt from 4e5a780 (`make base`), and both tops of release 1.2 as base plus ECO (`eco/eco.mk`) |
| `make base` | release 1.1's layouts in a work tree of commit 4e5a780 with that commit's scripts, checked against the release's DEF checksums; stops where the checkout lacks the commit |
| `make eco-cones`, `make eco-power`, `make eco-new-paths`, `make eco-picture` | the ECO's changed points and cones, the tops' power against release 1.1's and the new cells' share, the worst slack through the new cells, and the picture of the region that holds the patch |
| `make handoff` | `make layouts`, then each revision's GDS, netlists (final, and with physical cells and supply pins), SPEF, LEF, Liberty at slow, typical and fast, and constraints of each mode and corner written from the final layout and checked to stand alone, in `build/handoff/a` and `build/handoff/b`, each with a `MANIFEST.tsv` of sizes, checksums and the commit |
| `make signoff` | `make layouts`, then the whole sign-off of every level (partitions side by side, then both tops) and the project's own checks: `make measure` and the scan and layout checks of both revisions, `make lane-identity`, `make flat-timing`, `make flat-ir` and `make clock-groups`; it exits non-zero when any of them fails |
| `make lane-identity` | `make handoff`, then revision B's lanes against revision A's (views, hand-off files, GDS cell, orientation) and the equivalence of B's top netlist with A's |
| `make flat-timing`, `make flat-ir` | flat timing and skew across the levels, and the flat drop at each level's workload power |
| `make cell-account` | placed cells of every level by kind and by the stage that added them |
| `make power-groups`, `make gate-duty` | workload power of every level and the block by group, from the whole runs, and each clock gate's enable duty in the workload |
| `make clock-groups` | the clock arrival of the top's register groups (port registers by interface, registers facing each partition) at SS, TT and FF from the whole runs; fails when a port register lies over 30 ps from the mean |
| `make equiv-rtl-rau_lane` | the lane's RTL proved equal to that of a frozen commit in the prefix partition's row stream (`tools/README.rst`); not part of `make ci` (verification manual, section Equivalence of the lane's RTL) |
| `make hold-account` | hold cells by interface and the clock arrivals they pad against, setup repeaters by interface, length and layer |
| `make integration-figures` | the figures of the integration notes, from the whole runs (`doc/integration_figures.rst`) |

Builds go to `build/`, which may be a link to a cache folder.
