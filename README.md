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

The design was built and judged by one `make signoff` from a clean checkout
at commit a7d121c (build folder empty, 18:33 to 20:01 on 2026-12-25, 88
minutes): every layout of both revisions, then 66 minutes of whole sign-off
runs, the three partitions side by side and then both tops side by side,
then the project's own checks, which all passed. The release runs followed
in the same checkout (section Release 1.0).

| level | whole sign-off at a7d121c | excerpt |
|---|---|---|
| `rau_lane` | SIGNOFF PASS, 28 checks | `runs/signoff_rau_lane.txt` |
| `rau_prefix` revision A | SIGNOFF PASS, 28 checks | `runs/signoff_rau_prefix_a.txt` |
| `rau_prefix` revision B | SIGNOFF PASS, 28 checks | `runs/signoff_rau_prefix_b.txt` |
| `rau` revision A | SIGNOFF PASS, 29 checks | `runs/signoff_rau_a.txt` |
| `rau` revision B | SIGNOFF PASS, 29 checks | `runs/signoff_rau_b.txt` |

`signoff/pending` is empty. Figures of the whole runs are in
`runs/signoff.csv`, and each stage of every layout is a row of
`runs/table.csv` (rows of commit a7d121c).

| target (specification) | measured | source |
|---|---|---|
| 64 candidates against 512 rows within 35,000 cycles at 8 products, scaled by 8/P | 65,876 cycles at P = 4, 32,938 scaled | bench `workload`, goal in each whole run |
| products per lane per cycle, 4 to 16 | 4, the bottom of the range | implementation plan, section Sizing parameter |
| about 128,000 placed cells | 203,983 in revision A (lane 41,511 x 4, prefix 8,977, top 28,962), 202,650 in B | `make cell-account`, implementation plan |
| 20 SRAMs | 8 x 256x128 and 12 x 64x256 | RTL, layouts |
| core clock 892.8 ps at SS, 5% OCV, setup | lane +29.2 ps, prefix A +51.8 ps, prefix B +43.4 ps, top A +12.5 ps, top B +7.0 ps | whole runs |
| hold, SS and FF | lane +11.1 ps, prefix A +4.8 ps, prefix B +10.7 ps, top A +11.6 ps, top B +16.3 ps | whole runs |
| port registers within 5% of the period of their mean | top A 32.5 ps at FF (21.6 ps at SS, 27.4 ps at TT), top B 28.3 ps at SS (24.1 at TT, 26.4 at FF), 44.6 ps allowed; the plan's own 30 ps is missed in A at FF | whole runs, `runs/rau_port_skew.rst` |
| slew 0.32 ns | top A worst 0.304 ns, top B worst 0.259 ns | whole runs, `runs/rau_slew.rst` |
| utilization lanes 54%, prefix 50%, B at most 56% | lane 54.0%, prefix A 50.1%, prefix B 52.8% | `make measure` |
| channels at most 12 um | widest 11.88 um | `make measure` |
| SLVT at most 28% of cells | lane 1.7%, prefix 0%, top 0.1% in both (15 cells: the clock trim's half steps, 14 in A and 15 in B, and one gate in A) | `make measure` |
| static drop, 1.0% in a partition | lane 0.57% VDD, prefix A 0.32%, prefix B 0.85% | whole runs |
| static drop, 1.5% in the top | A: 1.24% VDD, 1.31% VSS; B: 1.45% VDD, 1.35% VSS | whole runs, `runs/rau_power_grid.rst` |
| static drop, 2.5% flat, at the workload's power | A: 1.08% VDD, 1.30% VSS; B: 1.32% VDD, 1.56% VSS, each cell at its own level's workload power from the whole runs | `make flat-ir`, `runs/flat_ir.rst` |
| flat timing across the levels | paths between registers meet setup and hold in both revisions, modes and corners (worst setup +22.3 ps, worst hold +10.4 ps at FF) | `make flat-timing`, `runs/flat_timing.rst` |
| flat skew between levels, 30 ps beside the offsets | A 25.2 ps, B 29.9 ps at SS | `make flat-timing`, `runs/flat_timing.rst` |
| revision B pins | 1,976 pins compared, 268 north pins in order, 0 problems | `make measure REVISION=b` |
| what revision B's strip cost, by interface and level | the broadcast interfaces lose more than the spread of their mirrored copies at the top (setup 56.2 ps west and 32.2 ps east, hold 5.1 and 7.8 ps) and the prefix partition's broadcast setup (17.9 and 15.8 ps), and both tops still pass; the rest lies within that spread or has no copy to compare | integration notes, section Revision B: what the strip cost |
| revision B lanes identical to revision A's | same lane views, hand-off files, GDS cell and orientations in both, each lane unmoved; B's top netlist proved equal to A's | `make lane-identity` |

The project's checks on the clean build all pass: `make measure` for both
revisions; the scan flush, the known-output check and the layout check of
both revisions; `make lane-identity`; `make flat-timing` (22 of 22 items)
and `make flat-ir` (2 of 2 in each revision).

Open, and thin:

- Port registers of revision A lie up to 32.5 ps from their mean at FF:
  within sign-off's 44.6 ps, over the plan's own 30 ps (feature bus credit
  register). Revision B meets 30 ps at every corner.
- Revision B's flat pair skew meets the 30 ps by 0.1 ps, and its top's
  setup slack is +7.0 ps (`fbw_data[182]` into the feature bus's first
  stage). What is left of the pair skew is the registers' spread inside
  each level, which the trim of the taps does not reach.
- The plan's stated clock arrival of revision B changed from 440 to 480 ps,
  and of revision A at the fast corner from 300 to 320 ps, when the
  partitions were brought to the top's port registers; the specification
  sets no insertion target (`runs/flat_timing.rst`).
- Figures that rest on the typical-only SRAM views or on a partition's
  abstract are estimates (marked `est.` in the integration notes).

## Release 1.0

Release 1.0 is commit a7d121c with the layouts and runs above. After
`make signoff`, the release runs (`signoff run --release`, which add the
comparison with `runs/signoff.csv` and fail on any open item) ran in the
same checkout, 20:02 to 21:13 (71 minutes, the three partitions side by
side, then both tops): all five levels end in SIGNOFF PASS, 29 checks for
each partition and 30 for each top (`runs/signoff_release.txt`). The
release is signed off at every level and in both revisions. What the list
above leaves open are the plan's own aims (port skew of 30 ps in revision
A at FF) and thin margins, none of them a sign-off item.

## Use

The tools needed are the team's synthesis, layout, simulation and equivalence
tools (`tools/README.rst`), OpenROAD, Verilator, KLayout, Python 3 and the
installed sign-off command `signoff`, which judges every level.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench groups, the lane through global placement and its equivalence proof, the early sign-off of every level, the known-output check, the scan flush, the layout check, and the checks of the flat drop's power tables and of the integration figures on their own cases |
| `make sim` | the top-level testbench, every run of `tb/runs.txt` |
| `make unit` | unit, lane, prefix and top smoke testbenches |
| `make model` | the reference model against float64 and its own vectors |
| `make layouts` | every level from synthesis to GDS and hand-off views, both revisions |
| `make handoff` | `make layouts`, then each revision's GDS, netlists (final, and with physical cells and supply pins), SPEF, LEF, Liberty at slow, typical and fast, and the SDC of each mode, in `build/handoff/a` and `build/handoff/b`, each with a `MANIFEST.tsv` of sizes, checksums and the commit |
| `make signoff` | `make layouts`, then the whole sign-off of every level (partitions side by side, then both tops) and the project's own checks: `make measure` and the scan and layout checks of both revisions, `make lane-identity`, `make flat-timing` and `make flat-ir` |
| `make lane-identity` | `make handoff`, then revision B's lanes against revision A's (views, hand-off files, GDS cell, orientation) and the equivalence of B's top netlist with A's |
| `make flat-timing`, `make flat-ir` | flat timing and skew across the levels, and the flat drop at each level's workload power |
| `make cell-account` | placed cells of every level by kind and by the stage that added them |
| `make integration-figures` | the figures of the integration notes, from the whole runs (`doc/integration_figures.rst`) |

Builds go to `build/`, which may be a link to a cache folder.
