# OSTIA-DDP

OSTIA-DDP is the adaptive background and defect detection subsystem of a web inspection chip. It keeps a running
16-bin histogram of the last 16 sampled lines for each of the 2,048 columns of a line-scan camera, scores every
pixel against its column's median and interquartile range, and turns the scores into a 4-bit defect map per pixel
and merged defect events. It is built in IHP SG13G2 at 125 MHz as the top level `ostia_ddp` with four copies of
the hardened partition `ddp_tap`, 30 SRAM macros in all.

![Placed top level: four partitions either side of the spine, the south strip with the two score-line macros](doc/ostia_ddp_placed.png)

The specification is `doc/spec.rst`, with the ports and registers in `doc/interface.rst`, the floorplan, power
and clocks in `doc/floorplan.rst`, the partition budgets in `doc/budgets.rst`, scan in `doc/scan.rst`, the pin
order in `doc/pin_order.rst`, the review table in `doc/design_review.rst` and the verification in
`doc/verification.rst`.

## Targets and results

The figures come from the layouts built at commit `14ffa25`, signed off and timed flat at commit `c81e218`; no
later commit changes a design input (RTL, constraints, layout scripts or tool settings). Runs are recorded in
`runs/runs.rst` (so2 for the partition, so4 for the top, f1 for flat timing), and the sign-off reports' summaries
are in `runs/signoff/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 240 ps setup uncertainty | 8.0 ns | setup slack +1.42 ns (`ddp_tap`), +1.22 ns (`ostia_ddp`) | sign-off of each level |
| hold at the fast corner, 50 ps uncertainty | 0 or more | +0.046 ns (`ddp_tap`), +0.084 ns (`ostia_ddp`) | sign-off of each level |
| flat timing across both levels, both corners and modes | no negative slack | setup met everywhere; hold -0.023 ns on eight `ev_data` outputs (pending, see below) | `make flat-timing`, `runs/signoff/flat.txt` |
| partition port budgets in all four copies | every budget holds | 96 of 104 rows; the `tap_*` hold budget misses on the top's side at the fast corner by up to 77 ps (pending) | `make flat-timing` |
| sustained line period | 320 cycles | 320 | bench `+test=workload` |
| pixel to map entry | at most 340 cycles | 336 | bench `+test=workload` |
| static IR drop, 1.5% per level | 1.5% | 0.04% (`ddp_tap`), 0.11% (`ostia_ddp`) | sign-off of each level |
| partition utilisation | 62% | 31% at synthesis, 41% placed (pending) | floorplan check |
| plain channels between partitions | at most 40 um | 39.9 um | floorplan check |
| die | 2:1, about 6.2 mm2 | 3,515.52 x 1,757.76 um, 6.18 mm2 | top floorplan |
| cells | about 113,000 | 38,029 at synthesis (4 x 7,500 + 8,029) | synthesis |
| DRC and LVS | clean | clean at both levels (the top without the kit's extra rules) | sign-off of each level |
| power on the workload | | 38.9 mW a partition, 174 mW at the top | sign-off of each level |

## Closed and open

Closed: the specification, the reference model and the RTL (frozen, `doc/spec.rst`); the self-checking bench
with eleven runs, 100% line and branch coverage in the partition and over 98% at the top, and the mutant bars
at both levels; synthesis, full scan, layout through GDS and equivalence at both levels; the partition's whole
sign-off, SIGNOFF PASS; the top's whole sign-off on that partition, SIGNOFF PASS; scan shift through every
chain, the four-state reset run and the TopMetal2 spacing check.

The design as a whole is not signed off yet: both levels give SIGNOFF PASS, but two of the project's own
checks, flat timing and the partition's floorplan check, have the misses listed below.

Open (`signoff/pending`):

- Partition utilisation is 41% placed against 62%. The RTL has a third of the cells that the 62% target was
  derived from, and the seven macros with their pin channels set the outline (`doc/floorplan.rst`).
- Flat timing: a 23 ps hold miss on eight `ev_data` outputs, caused by the output reference that flat timing
  takes over the partitions' registers too (the top's own sign-off passes these outputs), and the top's side of
  the `tap_*` hold budget, which misses by up to 77 ps at the fast corner while the flat paths hold by 0.12 ns.
- The top's DRC runs without the kit's extra rules, as a release above 10,000 cells does; they run and pass at
  the partition.
- At placement the resizer warned of crosstalk on the top's buffered `ring_rst_n` net ahead of reset pins
  (design review F7). No check measures crosstalk after routing.

## Building and testing

The project needs the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model checks, case files, pin order, the bench, coverage and mutants under sign-off at both levels, synthesis, equivalence of the synthesized and the final netlists, both layouts through GDS, the flow gate, the floorplan checks, early sign-off and scan shift; about 12 minutes |
| `make signoff` | rebuilds both levels from a clean checkout and runs the whole sign-off at each level, flat timing, the four-state run and the TopMetal2 check; about an hour |
| `make flat-timing` | flat timing across both levels and the budget report, from the sign-off runs' netlists and parasitics |
| `make sim TEST=name` | one bench run in the four-state simulator |

`build/` is a link to a folder outside the checkout on a workstation; `make` rebuilds everything in it from
committed files.
