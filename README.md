# OSTIA-DDP

OSTIA-DDP is the adaptive background and defect detection subsystem of a web inspection chip. It keeps a running
16-bin histogram of the last 16 sampled lines for each of the 2,048 columns of a line-scan camera, scores every
pixel against its column's median and interquartile range, and turns the scores into a 4-bit defect map per pixel
and merged defect events. It is built in IHP SG13G2 at 125 MHz as the top level `ostia_ddp` with four copies of
the hardened partition `ddp_tap`, 30 SRAM macros in all.

![Routed top level: four partitions either side of the spine, the south strip with the two score-line macros](doc/ostia_ddp_routed.png)

## Release 1.2

Release 1.2 makes the front node flag writes that it cannot store: a front-node write to an address without a
writable register (0x00, 0x0C to 0x0F, 0x11 to 0xFF) now sets `WRITE_DROPPED` in `STATUS`, as a dropped write
does, and still changes no register (`doc/spec.rst`, *Configuration* and *Changes after the freeze*;
`doc/interface.rst`). Reads, the ring frames, the partition and return nodes, the core, the map and the events
are unchanged. The change was made the way a block takes one after its base layers are on silicon: in metal
alone on the routed 1.1 top, from its spare cells.

- The RTL and test changes are the patch `eco/release_1.2.patch`, which `make release-1.2-sources` applies to a
  copy of the 1.1 sources under `build/release_1.2/src`; `designs/ostia_ddp_1_2.json` describes the patched top.
  `rtl/` stays the RTL of the current base layers (1.1), with `rtl/release_1.0` keeping 1.0's units.
- The gate patch (`flow/ostia_ddp/metal_eco_1_2.json`) uses six spare cells of the top: `spare_10_nor2_1`,
  `spare_10_o21ai_1`, `spare_10_nand2_1`, `spare_10_a21oi_1` and `spare_10_inv_2` beside `u_cfg`, and
  `spare_12_nand2_1` (`doc/floorplan.rst`, *Spares used in release 1.2*). `scripts/metal_eco.py` proves the new
  next state of `u_cfg.write_dropped` equal to the 1.2 synthesis's before the layout is touched.
- Masks: only Metal1 to Metal3 and Via1 and Via2 change. Metal4, Metal5, TopMetal1, TopMetal2 and their vias
  (Via3, Via4, TopVia1, TopVia2) are held, and sign-off's `[frozen]` finds them, the ports, placement, base
  layers (fill included), pins, pin order, outline and clock tree unchanged against the 1.1 DEF.
- The partition does not change: its 1.1 layout, views and sign-off serve 1.2. Scan chains are unchanged.

| metal-only ECO of `ostia_ddp` (`make metal-eco-ostia_ddp`) | 1.2 |
|---|---|
| cells_added, cells_removed, cells_moved, cells_resized | 0, 0, 0, 0 (goals in `signoff/ostia_ddp_1_2.toml`, met) |
| spare cells used | 6 of the top's 144 |
| nets_rerouted | 18: 6 new, 8 existing nets that gain a load or lose the register's pin, 4 tie nets |
| masks changed | Metal1, Metal2, Metal3, Via1, Via2; Metal4 to TopMetal2 and Via3 to TopVia2 held |
| setup slack, slow corner, 1.1 and 1.2 | +0.379952 and +0.379952 ns, the same path (sign-off so8 and so13) |
| hold slack, fast corner, 1.1 and 1.2 | +0.084896 and +0.084896 ns (so8 and so13) |

One `make signoff` in a clean clone of commit `5cfeefb` rebuilt release 1.0 at both levels, found it and the 1.1
ECOs byte-identical to their release builds (`make release-1.0-check`, `make release-1.1-check`), made release 1.2
by the metal-only ECO, and gave **SIGNOFF PASS** for `ddp_tap` at 1.1 (30 checks, run so12) and for `ostia_ddp`
at 1.2 (31 checks with `[frozen]` and the four cell goals, run so13); flat timing passed in both modes at both
corners with every budget and pin row holding in all four copies (f7), and the four-state runs on the 1.2 RTL
and on both levels' final netlists passed. The 1.1 top still signs off as released (`make signoff-1.1`, run
so11). The figures in this README come from those runs unless a row names another; later commits change
documents and run records only.

## Release 1.1

Release 1.1 adds a minimum event size: the front-node setting `EV_MIN` (0x0B) keeps events with fewer defect
pixels than it out of the event FIFO, and the snapshot `FILTERED_EVENTS` (0x18, 0x19) counts them
(`doc/interface.rst`, and *Changes after the freeze* in `doc/spec.rst`). At its default of 0 the block behaves
as release 1.0 did. Ports, pins, the partition's logic, the map stream and the latency are unchanged. The change
went into the routed 1.0 layouts as a scripted ECO, and both levels gained spare cells in their base layers for
later metal-only changes (`doc/floorplan.rst`, *Spare cells*).

One `make signoff` in a clean clone of commit `580fffa` rebuilt both 1.0 layouts from the committed files, found
them byte-identical to the 1.0 release build (`make release-1.0-check`), made release 1.1 from them by ECO, and
gave **SIGNOFF PASS** for `ddp_tap` (30 checks) and `ostia_ddp` (31 checks), each with `[frozen]` passing against
its 1.0 layout (the 1.0 DEF, since the sign-off command cannot read the flow's newer database format). Flat
timing across both levels passed in both modes at both corners, with every partition budget and pin row holding
in all four copies (runs so7, so8 and f5 in `runs/runs.rst`, excerpts in `runs/signoff/*_release_1.1.txt`). The
figures of this section come from that run; the 1.2 run rebuilt the 1.1 layouts byte for byte.

| ECO | `ddp_tap` | `ostia_ddp` |
|---|---|---|
| what it adds | 117 spare cells (13 groups of nine kinds) and 43 tie cells | the changed and new registers' cones (48 new scan flip-flops, 247 copied cells), 144 spare cells, ties and repair buffers |
| cells_added | 160 | 656 |
| cells_removed | 0 | 200 (cells of the 1.0 cones left without a load) |
| cells_moved, cells_resized | 0, 0 | 0, 0 |
| nets_rerouted | 43 (the tie nets; every other net held) | 1,084 (759 touched by the ECO, the rest neighbours that the router moved) |
| setup slack, slow corner, before and after | +1.408 and +1.408 ns | +1.595 and +0.380 ns |
| hold slack, fast corner, before and after | +0.137 and +0.137 ns | +0.064 and +0.085 ns |

The top's setup margin fell because the copied cones keep synthesis's structure, which the 1.0 repair had
rebuilt; the worst path is the same as in 1.0, from `ev_ready` into the lost-event counter (run e2).

Release 1.0 is the design at commit `e719932` (runs so5, so6 and f4). It stays buildable: the units that 1.1
changed are kept as released in `rtl/release_1.0`, from which `make layout-test` builds the 1.0 layouts before
the ECOs.

The chip integrator's notes are `doc/integration.rst`, and `make handoff` builds the views that integration
takes (see *Hand-off*).

## Targets and results

Release 1.2: the partition as in 1.1 and the top after the metal-only ECO, runs so12, so13 and f7 unless named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 240 ps setup uncertainty | 8.0 ns | setup slack +1.41 ns (`ddp_tap`), +0.38 ns (`ostia_ddp`, +0.379952 ns as in 1.1) | so12, so13 |
| hold at the fast corner, 50 ps uncertainty | 0 or more | +0.137 ns (`ddp_tap`), +0.085 ns (`ostia_ddp`) | so12, so13 |
| flat timing across both levels, both corners and modes | no negative slack | setup +0.405 ns, hold +0.083 ns | f7 (`runs/signoff/flat.txt`) |
| partition port budgets in all four copies | every budget holds | 104 of 104 rows | f7 |
| partition pin slew and load in all four copies | within the partition's own figures | 120 of 120 rows | f7 |
| clock balance between the top's and the partitions' registers | within the port skew allowance | partitions' mean -0.037 to -0.020 ns (slow), -0.016 to -0.009 ns (fast) against the top's (1.0: -0.026 to -0.009 and -0.012 to -0.005); the ECOs kept the tree, and every budget holds | f5, f4 |
| sustained line period | 320 cycles | 320 | bench `+test=workload`, so12 and so13 |
| pixel to map entry | at most 340 cycles | 336 | bench `+test=workload`, so12 and so13 |
| static IR drop, 1.5% per level | 1.5% | 0.064% (`ddp_tap`), 0.13% (`ostia_ddp`) | so12, so13 |
| partition utilisation | 62% | 31% at synthesis, 41% placed (listed miss) | floorplan check in the same run |
| plain channels between partitions | at most 40 um | 39.9 um | floorplan check in the same run |
| die | 2:1, about 6.2 mm2; outline goals 1,067,000 um2 (`ddp_tap`) and 6,180,000 um2 (`ostia_ddp`) | 1,469.76 x 725.76 um (1,066,693 um2) and 3,515.52 x 1,757.76 um (6,179,440 um2, 6.18 mm2) | so12, so13 (`goals`) |
| cells | about 113,000 | 38,304 standard cells at the 1.0 synthesis (4 x 7,500 + 8,304), and 612 spare cells in the layouts (4 x 117 + 144), 6 of the top's used by 1.2 | so7, so8, so13 |
| DRC and LVS | clean | clean at both levels; the top without the kit's extra rules, whose deck 0 has not run: see *Open* | so12, so13, d2 |
| coverage (lines and branches) | 90% | 100% (`ddp_tap`), 99.7% and 98.6% (`ostia_ddp`) | so12, so13 |
| mutants caught | 85% of 30, 70% of 20 in control | 27/30 and 19/20 (`ddp_tap`), 28/30 and 19/20 (`ostia_ddp`) | so12, so13 |
| power on the workload | | 38.9 mW a partition, 174.4 mW at the top | so12, so13 |

## Closed and open

Closed: the specification, the reference model and the RTL (frozen, with three listed changes after the freeze:
design review C5 in 1.0, the minimum event size in 1.1 and the flag for unmapped front-node writes in 1.2); the
self-checking bench with twelve runs of twenty cases at 1.2 (eighteen at 1.1); synthesis, full scan, layout
through GDS and equivalence at both levels; release 1.1 by ECO on the 1.0 layouts and release 1.2 by a metal-only
ECO on the 1.1 top, each rebuilt exactly, with spare cells at both levels; the whole sign-off of the partition at
1.1 and of the top at 1.2 with `[frozen]` (and of the 1.1 top, so11); flat timing with all partition budgets and
pin figures; scan shift through every chain of the 1.2 netlist; the four-state reset runs on the 1.2 RTL and
netlists, and the TopMetal2 check; the hand-off views and their read-back; the three findings from reading 1.1
(`doc/design_review.rst`, R1 to R3). The off-grid Metal1 pins that the top's extra DRC rules reported lie all in
the kit's `RM_IHPSG13_1P_512x64` macro: runs o1 (1.0 GDS) and o2 (1.1 GDS) counted 1,024 shapes (4,096
vertices), all in its cell `RM_IHPSG13_1P_BLDRV`, and none elsewhere, and the kit's off-grid rules found nothing
in the design's own layout with the macros left out (`make offgrid-ostia_ddp`); 1.2 changes no shape on Metal4
and above and adds only routing on Metal1 to Metal3, and that run was not repeated on the 1.2 GDS.

Open:

- Extra DRC deck 0 on the top has not run. The top's sign-off runs DRC without the kit's extra rules, as a
  release above 10,000 cells does; they pass at the partition. With them switched on for the top
  (`make drc-extra-ostia_ddp`) the command runs five decks at once, flat over the whole die, and deck 0 (181
  front-end rules) was killed by the kernel for lack of memory twice: in d1 while other runs shared the machine,
  and in d2 at the start of a session, when the decks alone took the 47 GB machine's memory (deck 0 at 12.2 GB
  beside deck 2 at 11.5 GB). It needs a machine with more memory, or a session given to it alone; it was not
  run on the 1.1 GDS. Extra decks 1 to 5 and the well and front-end rules passed on the 1.0 GDS in d1. As a
  stand-in, the kit's own maximal rule set, which holds deck 0's front-end rules, ran in hierarchical mode on
  the 1.1 GDS and found nothing in any of its 272 rules (run d3, 2 h 25 min, 3.6 GB; the first part of
  `make drc-frontend-ostia_ddp`); that is not a sign-off result. Release 1.2 changes no base layer, so deck 0's
  front-end rules meet the same shapes; neither deck 0 nor the stand-in ran on the 1.2 GDS.
- Partition utilisation is 41% placed against 62% (`signoff/pending`). The RTL has a third of the cells that the
  62% target was derived from, and the seven macros with their pin channels set the outline; three arrangements
  were tried (runs p1, p2 and the three-row trial, `doc/floorplan.rst`). The design is not padded to reach it.
- No check simulates the glitch that a neighbour can couple onto the top's long reset nets after routing. Those
  nets are routed at twice the width and spacing, which cut their mean coupling share from 0.33 to 0.23 of their
  capacitance (`make reset-coupling`, run x1 on the 1.0 layout, `doc/floorplan.rst`); sign-off has no noise
  analysis and no limit asks for one.
- The known limits of verification are listed in `doc/verification.rst`: the top's 1.1 and 1.2 syntheses are
  proved equal to the RTL with `scan_en` held at 0 only; `config` is the one 1.0 case whose expected outputs
  changed in 1.1 (its write to 0x0B, unused in 1.0, sets `EV_MIN`) and the one 1.1 case whose expected outputs
  change in 1.2 (its write to the read-only 0x15 now sets `WRITE_DROPPED`); the ECO stages' guards against
  routing and antenna violations have not yet been seen to fail (the 1.2 stage's guard against a changed cell
  has).
- The first ring cycle that takes a frame after a ring reset depends on the phase of `ring_clk`, which the
  specification leaves free; `unmapped_reset` hits it at the bench's phase only (`doc/verification.rst`).

## Hand-off

`make handoff` builds release 1.2 into `build/handoff/` from the final layouts (the partition after its 1.1 ECO, the top after the 1.2 ECO), and reads every view back (the layout tool
and KLayout for LEF and GDS, static timing for each Liberty with its netlist and SPEF at every corner and mode):
for `ddp_tap` its GDS, LEF abstract, Liberty at slow, typical and fast, final netlist with and without physical
cells, SPEF at both extraction corners and an SDC for each mode; for `ostia_ddp` the merged GDS, its LEF
abstract, Liberty at slow and fast, the netlists, SPEF for the top and each partition copy and an SDC for each
mode; each level's list of spare cells and ties with cell, place and orientation (`ddp_tap_spares.tsv`,
`ostia_ddp_spares.tsv`, where the top's list marks the six spares that 1.2 used with the release, the function and
the net each drives); the hub's pin file `ostia_ddp_pins.csv` (held to the routed DEF), the budgets and the
flat timing reports; and `MANIFEST.tsv` with each file's size, checksum and the commit that built it. Nothing built is
committed. `make pin-order-selftest`, which CI runs, shows the pin file check failing on a swapped pair.

## Building and testing

The project needs the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model checks, case files, pin order, the bench, coverage and mutants under sign-off at both levels and on the 1.2 top, synthesis, equivalence of the synthesized and the final netlists, both 1.0 layouts through GDS with the flow gate, the floorplan checks, early sign-off and scan shift, then both 1.1 ECOs with equivalence, scan shift and the `[frozen]` list check, the 1.2 sources and case list, the metal-only ECO with equivalence, scan shift and sign-off's `[frozen]` check, and the pin file check; about 19 minutes (1,128 s in a dry run of `.ci/run` on a clean clone of commit 5cfeefb with an empty environment and HOME) |
| `make signoff` | rebuilds both levels from a clean checkout, holds the 1.0 and 1.1 builds to their release checksums, makes release 1.2 by the metal-only ECO and runs the whole sign-off of the partition (1.1) and the top (1.2), flat timing, the four-state runs and the TopMetal2 check; about an hour on 8 threads (49 minutes in runs so12 and so13 at 5cfeefb; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make signoff-1.1` | the whole sign-off of the 1.1 top, on the build that `make signoff` leaves |
| `make eco-ddp_tap`, `make eco-ostia_ddp` | the ECO of a level on its routed 1.0 layout, into the flow variant `eco` and `build/LEVEL_eco/final/` |
| `make release-1.2-sources`, `make release-1.2-cases-check` | the 1.1 sources with `eco/release_1.2.patch` applied, in `build/release_1.2/src`, and the cases it changes held to `eco/release_1.2.cases` |
| `make metal-eco-ostia_ddp` | the metal-only ECO of 1.2 on the routed 1.1 top, into the flow variant `eco12` and `build/ostia_ddp_1_2/final/` |
| `make release-1.0-check`, `make release-1.1-check` | the 1.0 and 1.1 builds against `runs/release_1.0.sha256` and `runs/release_1.1.sha256` |
| `make offgrid-ostia_ddp` | the kit's off-grid rules on the top's GDS with the kit's SRAM macros emptied, and off-grid Metal1 pins counted by cell |
| `make flat-timing` | flat timing across both levels, the budget table and the partition pin figures, from the sign-off runs' netlists and parasitics |
| `make handoff` | the hand-off views, read back, with their manifest |
| `make drc-extra-ostia_ddp` | the kit's extra DRC rules on the top's final GDS, with its own output folder |
| `make sim TEST=name` | one bench run in the four-state simulator (`SIM_LEVEL=ostia_ddp_1_2` for the 1.2 RTL and cases) |
| `make sim-netlist TEST=name` | one bench run of 1.2 in the four-state simulator on the final netlists of both levels |

`build/` is a link to a folder outside the checkout on a workstation; `make` rebuilds everything in it from
committed files.

The specification is `doc/spec.rst`, with the ports and registers in `doc/interface.rst`, the floorplan, power
and clocks in `doc/floorplan.rst`, the partition budgets in `doc/budgets.rst`, scan in `doc/scan.rst`, the pin
order in `doc/pin_order.rst`, the integration notes in `doc/integration.rst`, the review table in
`doc/design_review.rst` and the verification in `doc/verification.rst`.
