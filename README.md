# OSTIA-DDP

OSTIA-DDP is the adaptive background and defect detection subsystem of a web inspection chip. It keeps a running
16-bin histogram of the last 16 sampled lines for each of the 2,048 columns of a line-scan camera, scores every
pixel against its column's median and interquartile range, and turns the scores into a 4-bit defect map per pixel
and merged defect events. It is built in IHP SG13G2 at 125 MHz as the top level `ostia_ddp` with four copies of
the hardened partition `ddp_tap`, 30 SRAM macros in all.

![Routed top level: four partitions either side of the spine, the south strip with the two score-line macros](doc/ostia_ddp_routed.png)

## Release 1.0

Release 1.0 is the design at commit `e719932`. One `make signoff` in a clean clone of that commit rebuilt both
levels from the committed files and gave **SIGNOFF PASS** for `ddp_tap` (29 checks) and for `ostia_ddp`
(30 checks, with the four partitions), and the project's flat timing across both levels passed in both modes at
both corners, with every partition budget and every partition pin holding in all four copies (runs so5, so6 and
f4 in `runs/runs.rst`; report excerpts in `runs/signoff/`). One target of the plan is missed and listed: the
partition's utilisation (see *Open*). The figures below come from that run; later commits change documents,
records and make targets (the hand-off build, the reset-net coupling report, CI's pin file check) only, and no
design input (RTL, constraints, layout scripts or tool settings).

The chip integrator's notes are `doc/integration.rst`, and `make handoff` builds the views that integration
takes (see *Hand-off*).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 240 ps setup uncertainty | 8.0 ns | setup slack +1.41 ns (`ddp_tap`), +1.59 ns (`ostia_ddp`) | so5, so6 |
| hold at the fast corner, 50 ps uncertainty | 0 or more | +0.137 ns (`ddp_tap`), +0.064 ns (`ostia_ddp`) | so5, so6 |
| flat timing across both levels, both corners and modes | no negative slack | setup +1.41 ns, hold +0.064 ns; worst hold inside a partition copy +0.138 ns | f4 (`runs/signoff/flat.txt`) |
| partition port budgets in all four copies | every budget holds | 104 of 104 rows | f4 |
| partition pin slew and load in all four copies | within the partition's own figures | 120 of 120 rows | f4 |
| clock balance between the top's and the partitions' registers | within the port skew allowance | partitions' mean -0.026 to -0.009 ns (slow), -0.012 to -0.005 ns (fast) against the top's | f4 |
| sustained line period | 320 cycles | 320 | bench `+test=workload`, so5 and so6 |
| pixel to map entry | at most 340 cycles | 336 | bench `+test=workload`, so5 and so6 |
| static IR drop, 1.5% per level | 1.5% | 0.064% (`ddp_tap`), 0.13% (`ostia_ddp`) | so5, so6 |
| partition utilisation | 62% | 31% at synthesis, 41% placed (listed miss) | floorplan check in the closing run |
| plain channels between partitions | at most 40 um | 39.9 um | floorplan check in the closing run |
| die | 2:1, about 6.2 mm2; outline goals 1,067,000 um2 (`ddp_tap`) and 6,180,000 um2 (`ostia_ddp`) | 1,469.76 x 725.76 um (1,066,693 um2) and 3,515.52 x 1,757.76 um (6,179,440 um2, 6.18 mm2) | so5, so6 (`goals`) |
| cells | about 113,000 | 38,096 standard cells at synthesis (4 x 7,500 + 8,096) | so5, so6 |
| DRC and LVS | clean | clean at both levels; the top without the kit's extra rules, run once on its own: see *Open* | so5, so6, d1 |
| coverage (lines and branches) | 90% | 100% (`ddp_tap`), 99.7% and 98.6% (`ostia_ddp`) | so5, so6 |
| mutants caught | 85% of 30, 70% of 20 in control | 27/30 and 19/20 (`ddp_tap`), 28/30 and 19/20 (`ostia_ddp`) | so5, so6 |
| power on the workload | | 38.9 mW a partition, 174.2 mW at the top | so5, so6 |

## Closed and open

Closed: the specification, the reference model and the RTL (frozen, with one listed change after the freeze,
design review C5); the self-checking bench with twelve runs; synthesis, full scan, layout through GDS and
equivalence at both levels; the whole sign-off of both levels; flat timing with all partition budgets and pin
figures; scan shift through every chain, the four-state reset run and the TopMetal2 spacing check; the hand-off
views and their read-back. The findings of the first full pass (P1 to P7 in `doc/design_review.rst`) are each
fixed or answered there.

Open:

- Partition utilisation is 41% placed against 62% (`signoff/pending`). The RTL has a third of the cells that the
  62% target was derived from, and the seven macros with their pin channels set the outline; three arrangements
  were tried (runs p1, p2 and the three-row trial, `doc/floorplan.rst`). The design is not padded to reach it.
- The top's sign-off runs DRC without the kit's extra rules, as a release above 10,000 cells does; they run and
  pass at the partition. One run of them on the top's final GDS (run d1, `make drc-extra-ostia_ddp`, on a GDS
  equal to the release GDS apart from its dates, 3 h 51 min) ended in ERROR, not a pass: extra deck 0 was killed
  by the kernel for lack of memory (13 GB, while the closing run shared the machine) and has not run. Extra decks
  1 to 5 and the well and front-end rules found nothing. The main deck in that mode reported
  `metal1_pin_Offgrid` (Metal1 pin shapes off the 5 nm grid; 4,096 items, the report's limit), every one inside
  the kit's `RM_IHPSG13_1P_512x64` macro of each partition, whose GDS the normal sign-off keeps as a black box.
  The cause is in the kit's macro, not in the design's own layout, so no change was made; deck 0 is still to be
  run alone (`runs/signoff/ostia_ddp_drc_extra.txt`).
- No check simulates the glitch that a neighbour can couple onto the top's long reset nets after routing. Those
  nets are routed at twice the width and spacing, which cut their mean coupling share from 0.33 to 0.23 of their
  capacitance (`make reset-coupling`, run x1, `doc/floorplan.rst`); sign-off has no noise analysis and no limit
  asks for one.

## Hand-off

`make handoff` builds into `build/handoff/` from the final layouts, and reads every view back (the layout tool
and KLayout for LEF and GDS, static timing for each Liberty with its netlist and SPEF at every corner and mode):
for `ddp_tap` its GDS, LEF abstract, Liberty at slow, typical and fast, final netlist with and without physical
cells, SPEF at both extraction corners and an SDC for each mode; for `ostia_ddp` the merged GDS, its LEF
abstract, Liberty at slow and fast, the netlists, SPEF for the top and each partition copy and an SDC for each
mode; the hub's pin file `ostia_ddp_pins.csv` (held to the routed DEF), the budgets and the flat timing
reports; and `MANIFEST.tsv` with each file's size, checksum and the commit that built it. Nothing built is
committed. `make pin-order-selftest`, which CI runs, shows the pin file check failing on a swapped pair.

## Building and testing

The project needs the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model checks, case files, pin order, the bench, coverage and mutants under sign-off at both levels, synthesis, equivalence of the synthesized and the final netlists, both layouts through GDS, the flow gate, the floorplan checks, early sign-off, scan shift and the pin file check; about 10 minutes (9.5 in a dry run of `.ci/run` on a clean clone with an empty HOME) |
| `make signoff` | rebuilds both levels from a clean checkout and runs the whole sign-off at each level, flat timing, the four-state run and the TopMetal2 check; about 50 minutes on 8 threads (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make flat-timing` | flat timing across both levels, the budget table and the partition pin figures, from the sign-off runs' netlists and parasitics |
| `make handoff` | the hand-off views, read back, with their manifest |
| `make drc-extra-ostia_ddp` | the kit's extra DRC rules on the top's final GDS, with its own output folder |
| `make sim TEST=name` | one bench run in the four-state simulator |

`build/` is a link to a folder outside the checkout on a workstation; `make` rebuilds everything in it from
committed files.

The specification is `doc/spec.rst`, with the ports and registers in `doc/interface.rst`, the floorplan, power
and clocks in `doc/floorplan.rst`, the partition budgets in `doc/budgets.rst`, scan in `doc/scan.rst`, the pin
order in `doc/pin_order.rst`, the integration notes in `doc/integration.rst`, the review table in
`doc/design_review.rst` and the verification in `doc/verification.rst`.
