# OSTIA-DDP

OSTIA-DDP is the adaptive background and defect detection subsystem of a web inspection chip. It keeps a running
16-bin histogram of the last 16 sampled lines for each of the 2,048 columns of a line-scan camera, scores every
pixel against its column's median and interquartile range, and turns the scores into a 4-bit defect map per pixel
and merged defect events. It is built in IHP SG13G2 as the top level `ostia_ddp` with four copies of the hardened
partition `ddp_tap`, 30 SRAM macros in all, in two speed grades: 125 MHz (release 2.0) and 150 MHz (release 3.1,
which draws 18% less power than 3.0 at the same speed). Release 4.0 is a derivative for slower machines:
`ostia_ddp_sp` with four `ddp_tap_sp`, a word every second cycle on single-port memories, in a 3.69 mm2 die.

![Routed top level of release 2.0: four partitions either side of the spine, the score-line macros upright in its lower half, the south strip, the top's cells coloured by unit](doc/ostia_ddp_routed.png)

*The 2.0 top as routed (run so48, commit `cc96b65`, `build/ostia_ddp_2_0/final/ostia_ddp.def`), drawn by `make doc-pictures` without the power grid: the top's standard cells coloured by unit, the partitions and macros outlined and named.*

## Function mends in 2.0, 3.1 and 4.0

The three grades that the hand-off carries (2.0 at 125 MHz, 3.1 at 150 MHz and the 4.0 half-rate derivative)
carry five mends of function and resolved hand-off constraints. Each mend is at its cause, in every grade that has
it, with a bench case that failed on the old RTL and passes now.

| defect | mend | grades | case |
|---|---|---|---|
| A short line that runs into a further group (8g+1 or 8g+2 words, then a line start one to three cycles later) lost a history write, and the counts of 64 columns drifted for good | `rtl/tap_history.sv`: a write that meets a read, or a waiting write, waits with its own word and address (at most two wait) | 2.0, 3.1; 4.0 reads the unit | `history_short_group` |
| Three line starts on consecutive cycles made the kernel read row `n-2`'s word in the cycle of its write | `rtl/ddp_kernel.sv`: that word is forwarded from the write data, and the memory is not read | 2.0, 3.1 | `kernel_row_forward` |
| A ring reset while the core copied a commit gave the apply line a mixed set | `rtl/ddp_cfg.sv`, `rtl/tap_cfg.sv`: the shadows no longer reset asynchronously and take their defaults after the release; the core copies the set on one edge into registers of its own | 2.0, 3.1, 4.0 | `ring_reset_commit` |
| A ring reset just before a line start applied the default commit twice | the core sees a ring reset only through the commit request's synchroniser | 2.0, 3.1, 4.0 | `ring_reset_edge` |
| A ring reset soon after a core reset, whose request the core saw after line 0, had its default commit acknowledged without being applied: no window restart, and `COMMIT_PENDING` cleared early | `rtl/ddp_cfg.sv`: the ring side's started flag crosses beside the commit request, and line 0 stands for the ring side's first request only until the core sees the ring side fall back into reset | 2.0, 3.1, 4.0 | `ring_reset_line0`, `ring_reset_early`, `ring_reset_switch` |
| The delivered SDCs sourced a file of the sign-off installation | each level's SDC of a mode is written resolved by a timing session and read back on its own (`scripts/handoff_sdc.tcl`) | 2.0, 3.1, 4.0 | the hand-off's SDC read-back |

`core_reset_bins` was added for a mutant of the partition's first apply after a core reset that survived the
mend. The specification, the interface description and the crossing reasons of `signoff/` state what holds now.
After a ring reset alone the default commit applies with its window restart at a line start after the core has
seen the ring side's request, which the ring side raises after its release, also where line 0 after a core reset
has applied the defaults already; the specification's *Resets* row for `ring_rst_n` low alone says which line
start, and which ring resets soon after a release count as part of the reset before (design review W25).

The three tops were laid out again from synthesis on the RTL of commit `af63e75`, the last change of RTL,
constraints or layout scripts (the partitions came out byte-identical to those of `b43d8ae`), and all six levels
were signed off in a clean clone of commit `cc96b65`, which adds the bench cases `ring_reset_line0` and
`ring_reset_early` (run rel51 in `runs/runs.rst`), then again on the same layouts in a clean clone of commit
`3ba7138`, which adds `ring_reset_switch` and the model's mend to the specification's *Resets* row (run rel53):

| figure | specification | 2.0 (so53, so54, f26) | 3.1 (so55, so56, f27) | 4.0 (so57, so58, f28) |
|---|---|---|---|---|
| `clk` period signed off | 8.0 ns; 6.667 ns for 3.1 | 8.0 ns | 6.667 ns | 8.0 ns |
| setup slack, slow corner, 5% OCV, 240 ps | 0 or more | +1.256 ns (`ddp_tap`), +0.974 ns (top) | +0.209 ns, +0.331 ns | +1.294 ns, +1.481 ns |
| hold slack, fast corner, 50 ps | 0 or more | +0.136 ns, +0.063 ns | +0.120 ns, +0.062 ns | +0.152 ns, +0.061 ns |
| flat timing, both corners and modes, four copies | no negative slack | setup +0.963 ns, hold +0.036 ns | setup +0.209 ns, hold +0.015 ns | setup +1.303 ns, hold +0.031 ns |
| partition budgets and pin figures, four copies | all hold | 104/104, 120/120 | 104/104, 120/120 | 104/104, 120/120 |
| line period, pixel to map (cycles) | 320, at most 340; 576, at most 596 for 4.0 | 320, 336 | 320, 336 | 576, 593 |
| power on the workload, sign-off's figure | for 3.1 at most 39.8 mW and 178.7 mW | 39.05 mW a partition, 175.52 mW the top with its partitions | 37.27 mW, 171.91 mW (goals met) | 14.60 mW, 70.21 mW (listed: sign-off counts about half the single-port macros' accesses; 19.17 and 90.36 mW with every macro at its accesses) |
| static IR drop, worst rail | 1.5% per level | 0.046%, 0.098% | 0.073%, 0.110% | 0.073%, 0.083% |
| cells at synthesis | ceilings 44,000 and 50,000 | 7,739 a partition, 8,451 top | 7,754, 8,492 | 7,804, 8,618 |
| partition utilisation, placed | 62% | 42.5% (listed) | 42.9% (listed) | 61.9% |
| coverage, lines and branches | 90% | 100%/100%, 100%/99.1% | 100%/100%, 100%/99.1% | 100%/100%, 100%/99.2% |
| mutants caught, all and control | 85%, 70% | 28/30, 19/20; 28/30, 20/20 | 28/30, 19/20; 29/30, 19/20 | 28/30, 18/20; 29/30, 19/20 |
| top's views against flat timing, every port | within 50 ps | within 15 ps (v5) | within 15 ps (v5) | within 14 ps (v5) |
| bench at other clock ratios | every case | 65/65 configurations, 2,210/2,210 case runs (s19) | 65/65, 2,210/2,210 (s20) | 65/65, 2,340/2,340 (s21) |

The three layout chains ran side by side on 4 threads (`make layout-test`, `layout-test-3.1`, `layout-test-4.0`,
byte-identical to CI's 8-thread build, ci30), then each level's whole sign-off with `SIGNOFF_ARGS=--record`, one
at a time, the steps of `make signoff` run one by one rather than as one command: **SIGNOFF PASS** for `ddp_tap`
(30 checks, so47), the 2.0 top (31, so48, its ports and pin order held to the 1.0 top placed from commit
`48e6c8d`), `ddp_tap` 3.1 (30, so49) and the 3.1 top (31, so50) with both power goals met, `ddp_tap_sp` (29, so51)
and the 4.0 top (31, so52, goals 4 of 4). Flat timing (f23 to f25), the four-state runs and gate simulation of each
grade, the TopMetal2 checks, every run of 3.1 and 4.0 in the four-state simulator, both planted-assertion faults,
the ECO guards, the views against flat timing with the planted fault (v5), the power tables and held-case power
(pw5) and the hand-offs (h13 to h15: 47, 51 and 51 files) passed, and 2.0 and 3.1 are held to renewed checksums
(`runs/release_2.0.sha256`, `release_3.1.sha256`). On the bench of `3ba7138`, with `ring_reset_switch`, the same
layouts passed again (rel53): **SIGNOFF PASS** for all six levels (so53 to so58) with every figure as in rel51
save the mutant counts, flat timing f26 to f28, the four-state runs, planted faults, ECO guards and both
checksums, the full sweeps s19 to s21 and the hand-offs h16 to h18. The views (v5), the power tables (pw5) and
the pictures were not run again, as their inputs did not change. The excerpts in `runs/signoff/` are rel53's,
written by `scripts/signoff_excerpt.py`; the records are in `runs/runs.rst` (rel51, ci30, q43, rel53, ci31).

Releases 1.0 to 1.2 and 3.0 are superseded. Their RTL shares units with 2.0 and 3.1, so this tree cannot rebuild
them as released; their scripts, ECOs, patches and configurations stay in the tree, outside `make signoff` and
CI, and `make signoff` at commit `48e6c8d` rebuilds them byte-identical. The sections below from *Release 4.0* on
describe each release as built before the mends, with the figures of those runs; the table above and
*Targets and results* give the current builds' figures.

## Release 4.0

Release 4.0 is a derivative for slower machines on single-port memories: `ostia_ddp_sp` with four `ddp_tap_sp`
partitions at the main part's 125 MHz, taking a line's 256 words one every second cycle (a line every 576 cycles,
217 kHz). At that rate every two-port access of the main part fits one port, so each count and score-line memory is
the kit's single-port macro of the same words and bits, and the die falls from 5.60 to 3.69 mm2. Function, ports,
pin order on each edge, clocks, resets, ring and scan are the main part's; the main part (releases 1.0 to 3.1)
stays as released and byte-identical.

- **Cadence** (design review D1, D2). No phase runs freely: a line's own start sets its cycles. Words come two
  cycles apart; a single-port memory is read in the words' cycles and written between them. A word one cycle
  after an accepted word is not taken (a start there loses its line and counts as malformed); a gap of more than
  one idle cycle ends the line short; a start two cycles after word 255 loses the last map word, three or more
  keep it. `doc/spec.rst` (*Half-rate derivative*) gives every rule that counts cycles, every single-port
  conflict and the outcome of every spacing from one cycle up.
- **RTL.** The cadence is one constant (`rtl/release_4.0/ddp_cadence_pkg.sv`) that only the derivative's
  descriptions (`designs/*_sp.json`) read, with copies in `rtl/release_4.0` of the units whose logic differs: the
  station's framing, the count unit on single-port wrappers (a write-back that meets a read follows one cycle
  later), the ingress's history group end, the partition top (the count unit's reset) and the kernel (one slot
  every two cycles, the score-line write a cycle after its slot through one more register, D6). Wrappers
  `rtl/ddp_sram_1p_256x32.sv` and `ddp_sram_1p_256x16.sv` assert one access a cycle in every bench run of both
  simulators; `make single-port-assert-fault` sees both stop on a planted copy. 3.1's count-write suppression and
  its assertion are kept, with a range check that no count leaves 0 to 16.
- **Bench** (D5). `+word_cycles=2` selects the half-rate mode; the main part's 26 folders and `clk_6.667` are
  byte-identical (`make cases-check`), and 2.0 and 3.1 sign off again with the changed bench. The generator and
  model write `tests/cases/half_rate` (the 34 scenarios and three cadence cases: starts 1 to 4 cycles after a
  last and a mid-line word, during the fill and after it, from earlier random contents, words one and three
  cycles apart, one-word lines).
- **Floorplans** (D4, D7, `doc/floorplan.rst`). The partition is set by its macros: two count rows of
  1,070 x 119 um, the history row and two 80 um pin channels, 1,141.44 x 597.24 um, 59.5% placed against 62%
  (listed). The die is the 2:1 rectangle around four flipped partitions with a 411.84 um spine and a 99.96 um
  south strip, the two score-line macros upright at the spine's foot. The top's TopMetal1 straps are at 35.70 um,
  so that every 38.83 um supply stub of a single-port macro lies under a whole strap; the floorplan check counts
  every bar and fails at the released 37.8 um pitch.

![Routed top level of release 4.0: four partitions either side of the spine, the single-port score-line macros upright at its foot, the south strip](doc/ostia_ddp_sp_routed.png)

*The 4.0 top as routed (run so52, `build/ostia_ddp_sp/final/ostia_ddp.def`), drawn by `make doc-pictures-4.0`; the
partition alone is `doc/ddp_tap_sp_routed.png`.*

| figure | specification | release 2.0 (125 MHz, so25, so26, f12) | release 4.0 (so35, so36, f17) |
|---|---|---|---|
| `clk` period signed off | 8.0 ns | 8.0 ns | 8.0 ns (goal `period_ns` at most 8.0 met) |
| line period, pixel to map (cycles) | at most 576 and 596 for 4.0 (320 and 340 for 2.0) | 320, 336 | **576, 593** |
| die | at most 4,500,000 um2 at 2:1 for 4.0 | 3,346.56 x 1,673.28 um, 5.60 mm2 | **2,714.88 x 1,357.44 um, 3.69 mm2** |
| partition outline | at most 850,000 um2 | 1,469.76 x 725.76 um | 1,141.44 x 597.24 um (681,710 um2) |
| partition utilisation | 62% | 41% placed (listed) | 59.5% placed (listed: the macros set the outline) |
| plain channels | at most 40 um | 39.9 um | 39.9 um (row channel), 10.1 and 11.8 um at the edges |
| setup slack, slow corner, 5% OCV, 240 ps | 0 or more | +1.41 ns, +1.140 ns | +1.303 ns (`ddp_tap_sp`), +1.311 ns (top) |
| hold slack, fast corner, 50 ps | 0 or more | +0.137 ns, +0.049 ns | +0.151 ns, +0.059 ns |
| flat timing, both corners and modes, four copies | no negative slack | setup +1.096 ns, hold +0.039 ns | setup +1.260 ns, hold +0.059 ns |
| partition budgets and pin figures, four copies | all hold | 104/104, 120/120 | 104/104, 120/120 (the 8.0 ns budgets stand) |
| static IR drop, 1.5% per level | 1.5% | 0.064%, 0.078% | 0.043%, 0.084% |
| cells at synthesis | ceilings 44,000 and 50,000 | 7,500 a partition, 8,249 top | 7,545 a partition, 8,481 top (3.1: 7,528 and 8,580) |
| power on the workload, sign-off's figure | | 38.9 mW a partition, 174.6 mW top with partitions | 14.6 mW, 70.0 mW (listed: sign-off counts about half the single-port macros' accesses) |
| the same with every macro at its accesses | | 38.8 mW, 174.2 mW (107.5 and 482.3 nJ a line) | 19.1 mW, 90.2 mW (92.2 and 434.3 nJ a line, -14% and -10%) |
| coverage, lines and branches | 90% | 100%/100%, 100%/99.0% | 100%/100% (221 and 89), 100%/99.1% (756 lines, 330 of 333 branches) |
| mutants caught, all and control | 85%, 70% | 27/30, 19/20; 28/30, 19/20 | 28/30, 18/20; 28/30, 19/20 |
| single-port accesses | at most one a cycle | | asserted in every bench run of both simulators; planted fault stops both |
| bench at other clock ratios | every case | 65/65 | 65/65 configurations, 1,885/1,885 case runs on the 4.0 RTL (s11) |

One `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit `fdb1a91` on 8 threads ran to its end in
4 h 34 min (exit 0). It rebuilt the partition and the 2.0 top, both 3.0 levels, the ECO guard faults and both 3.1
levels, then built both 4.0 levels from synthesis with their proofs (synthesis and final netlists with `scan_en`
held and free, chains traced, scan shift, path tables, spares, views, the slew stage, the TopMetal2 check and the
pin file) and gave **SIGNOFF PASS** for `ddp_tap_sp` (29 checks, so35) and `ostia_ddp_sp` (31 checks, so36, goals
4 of 4), with flat timing at 8.0 ns (f17), the four-state runs of the 4.0 RTL and netlists, all twelve half-rate
runs in the four-state simulator and the planted single-port fault stopping both simulators. It went on to rebuild
1.0 to 3.0 byte-identical to their release builds (58 of 58 files), and, with the changed bench, gave SIGNOFF PASS
again for `ddp_tap` 1.1 and the 2.0 top (so37, so38), 2.0's flat timing as before (f18), the 2.0 sweep 65 of 65
(s9), SIGNOFF PASS for `ddp_tap` 3.1 (30 checks, so39) and `ostia_ddp` 3.1 (31 checks, so40), 3.1's flat timing as
before (f19), 3.1 byte-identical (17 of 17), 3.1's power tables, held-case power, counts and causes as recorded
(pw3), the views of 2.0, 3.1 and 4.0 within 50 ps of flat timing with the planted view failing (v3), the 3.1 sweep
(s10), the 4.0 power tables and the 4.0 sweep, 65 of 65 configurations and 1,885 of 1,885 case runs (s11). Every
figure of `runs/signoff.csv` equals that of the earlier release run at `b7ab5b3` (so29 to f16), which had been
stopped before its last steps; fdb1a91 adds to b7ab5b3's code the generator's half-rate `ring_reset` fix, the
4.0 power tables and pictures, and the two-state build's messages. `make handoff-4.0` in the same clone gave the 4.0 hand-off (h9). Excerpts
with each level's worst paths were `runs/signoff/ddp_tap_sp.txt`, `ostia_ddp_sp.txt` and `flat_sp.txt` (the files now hold the latest run, rel53; git history keeps this run's), the path
tables `runs/paths_sp/`, the power tables `runs/power/so29.rst`, `so30.rst` and `compare_4_0_2_0.rst` (written from
so29 and so30; so35 and so36 give the same figures). The figures of this section come from those runs unless a row
names another.

Open in 4.0, beside the items of *Closed and open*: sign-off's power counts about half the single-port macros'
accesses (a `tool:` row of `signoff/pending`; `doc/power.rst` gives the accesses' figure), the partition's
utilisation (59.5% against 62%) and the top's extra DRC rules (rows of `signoff/pending`), and the weaknesses W20
to W24 of `doc/design_review.rst` (among them the surviving mutants, W22, and the single-port assertion's
four-state start, W23).

## Release 3.1

Release 3.1 is the 150 MHz grade with less power: 3.0's function and cycles at every port, 3.0's outlines, pins,
power grid, constraints and partition budgets, and 20.6% less power for a partition and 18.4% less for the top with
its four partitions on the workload. It replaces 3.0 in that grade; 3.0 stays buildable (`make signoff-3.0`), and
2.0 stays the 125 MHz grade. The bench (`tb/`, `model/`, the 26 case folders and `tests/cases/clk_6.667`) is held
unchanged, and `signoff lock` passes.

- **Measured first.** `scripts/power_table.py` breaks 3.0's sign-off power down by class, unit and macro and
  counts each macro port's accesses (`runs/power/so22.rst`, `so23.rst`): the count macros drew 34.0 of the
  partition's 46.8 mW, and the top's two score-line macros 9.8 of its own 22.9 mW. `make power-causes` sorts the
  partition's power by cause from the gate-level workload run (`runs/power/causes.rst`): count writes that leave the
  stored slice as it was cost 10.9 mW, registers clocked while they hold up to 4.9 mW, their clock cells 1.6 mW,
  reads that a `first` line ignores 0.7 mW, the scan-only repeaters 0.05 mW (0.009 mW for the top's 1,126, design
  review P3). `doc/power.rst` has the tables.
- **The fix.** A count word is written back only to the macros whose slice holds a count that changes; a window's
  `first` line writes all three (`rtl/release_3.1/tap_hist.sv`, `doc/spec.rst`, *Counts*). On the workload 59.2%
  of the count writes are left out. An assertion in the RTL checks at each left-out write that no write of the same
  word came between its read and its write-back; the held bench runs it at the top in every case, and `make
  suppress-assert-fault` shows both simulators stopping on it when `first` lines no longer write every macro.
  Only the 3.1 descriptions (`designs/*_3_1.json`) read the new unit, so `rtl/` and every earlier build are as
  released.
- **Layouts.** Both levels from synthesis at 6.667 ns in 3.0's floorplans (`flow/ddp_tap_3_1`, `flow/ostia_ddp_3_1`).
  The partition's timing is 3.0's (its history macro's reads bind). The top's slew stage now puts a repeater
  half-way on a net that repair leaves over the limit (two 720 um spine nets at 0.53 and 0.50 ns), and its clock
  balance refuses a delay cell that leaves the partitions later than the top's registers: the cell of the smallest
  lead left them 0.071 ns late, and flat timing then missed hold by 0.057 ns on the event outputs (`doc/floorplan.rst`,
  Release 3.1).
- **Views that agree with flat timing** (design review W7). Timed from the flat run's reference, the top's
  released views still missed flat timing by up to 1.96 ns: each mixed both modes with the test controls free and
  counted the resets' checks through the tree. The 3.1 hand-off's views are written one a mode and corner, through
  both levels' netlists and parasitics, with the resets' checks on ideal clocks, and `make view-check-3.1`
  finds every port's setup and hold within 14 ps of flat timing; `make view-check-2.0` writes and checks such views
  for 2.0 (within 25 ps), and `make view-check-fault` fails on a view with one arc 0.2 ns late. The integration
  notes give the clock insertion the chip supplies with them.
- **ECO guards.** `make eco-guard-faults` plants an antenna spur, a short, an open or a supply overlap in copies of
  routed layouts and sees each ECO stage's routing and antenna guard stop with its own message (14 cases), which
  closes that open item.

![Routed top level of release 3.1](doc/ostia_ddp_3_1_routed.png)

*The 3.1 top as routed (run so50, `build/ostia_ddp_3_1/final/ostia_ddp.def`), drawn by `make doc-pictures`.*

| figure | specification | release 3.0 (so22, so23, f11) | release 3.1 (so27, so28, f13) |
|---|---|---|---|
| `clk` period signed off | 6.667 ns | 6.667 ns | 6.667 ns (goal `period_ns` at most 6.667 met) |
| power on the workload, partition | goal at most 39.8 mW for 3.1 | 46.81 mW | **37.19 mW** (-20.6%, goal met) |
| power on the workload, top with its partitions | goal at most 178.7 mW for 3.1 | 210.2 mW | **171.5 mW** (-18.4%, goal met) |
| count writes left out on the workload, and on the case with the most bin changes | | none | 59.2%; 23.1% on `reset_sweep` (26.0 mW) |
| setup slack, slow corner, 5% OCV, 240 ps | 0 or more | +0.328 ns (`ddp_tap`), +0.430 ns (top) | +0.330 ns, +0.210 ns |
| hold slack, fast corner, 50 ps | 0 or more | +0.108 ns, +0.071 ns | +0.107 ns, +0.070 ns |
| flat timing, both corners and modes | no negative slack | setup +0.327 ns, hold +0.015 ns | setup +0.236 ns, hold +0.070 ns |
| partition budgets and pin figures, four copies | all hold | 104/104, 120/120 | 104/104, 120/120 |
| top's views against flat timing, every port | within 50 ps | -1.69/-2.36 ns from the ideal edge | within 14 ps (v1) |
| line period, pixel to map | 320 cycles, at most 340 | 320, 336 | 320, 336 |
| static IR drop, 1.5% per level | 1.5% | 0.072%, 0.115% | 0.060%, 0.142% (the grid is 3.0's; the top's worst point, 1.71 mV, is a clock buffer of its tree in the spine, as in 3.0 with 1.27 mV) |
| die | 5,600,000 um2 | 2.0's outlines and pins | the same (`[frozen]` against 2.0) |
| coverage, lines and branches | 90% | 100%/100%, 100%/99.0% | 100%/100% (200 and 77), 100%/99.0% (722 lines, 306 of 309 branches) |
| mutants caught, all and control | 85%, 70% | 27/30, 19/20; 28/30, 18/20 | 27/30, 19/20; 28/30, 18/20 (the same survivors as 3.0; four drawn mutants of the new write flags caught) |
| bench at other clock ratios | every case | 65/65 on the 3.0 RTL (s4) | 65/65 configurations, 1,690/1,690 case runs on the 3.1 RTL (s6) |

One `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit `831724b` (2 h 12 min on 8 threads) rebuilt
every release, found 1.0, 1.1, 1.2, 2.0 and 3.0 byte-identical to their release builds (58 of 58 files), saw every
ECO guard stop on its planted fault, gave SIGNOFF PASS for `ddp_tap` 1.1 and the 2.0 top as before (so25, so26),
then built both 3.1 levels from synthesis with their proofs and gave **SIGNOFF PASS** for `ddp_tap` 3.1 (30 checks,
so27) and `ostia_ddp` 3.1 (31 checks, so28), each at 6.667 ns with its power goal met, with flat timing at 6.667 ns
(f13), the four-state runs and gate simulation of the 3.1 netlists and the TopMetal2 check on the 3.1 GDS. It then
stopped where `scripts/power_table.py` refused the 3.1 top's antenna diode and slew repeaters as cells of no unit;
commit `15ae3bf` gives them a group, and the same clone at that commit ran the target's remaining steps: the power
tables (`runs/power/so27.rst`, `so28.rst`), the held-case power and counts (pw2), the top's views against flat
timing for 2.0 and 3.1 with the planted fault (v1), and the sweep on the 3.1 RTL (s6, `runs/clock_sweep_3_1.rst`).
`signoff lock` passed in every run. Excerpts with each level's worst paths were `runs/signoff/ddp_tap_3_1.txt`,
`ostia_ddp_3_1.txt` and `flat_3_1.txt` (the files now hold the latest run, rel53; git history keeps this run's), the path tables at placement and after routing `runs/paths_3_1/`. `make
handoff-3.1` in the same clone built and read back the 3.1 views (h7), and `make doc-pictures` drew the 3.1
pictures (the 2.0 and 3.0 ones byte for byte as committed). A dry run of `.ci/run` on a clean clone of `831724b` with
an empty environment and HOME passed in 2,203 s beside the release run (ci20), and one of `bddc0cf` in 3,304 s
(ci21). Later commits change only documents, run records and the power table's groups. The figures of this section come from those runs unless a row names
another.

Open in 3.1, beside the items of *Closed and open*: what is left of the partition's power by cause (0.79 mW of
writes that change nothing, 0.72 mW of reads that a `first` line ignores, up to 4.9 mW of registers clocked while
they hold, design review W17), which the goals did not need; a fault that only writes a count macro more often than
needed shows at no port (W18); the partition's own Liberty views lack its `scan_in` setup arcs (W13); the spine's
middle crossing reads 109% on the 3.1 top (listed in `signoff/pending`); the control mutant of the lost-event count
bit 15 survives as in 3.0.

## Release 3.0

Release 3.0 is a faster grade of the same block: `clk` at 6.667 ns (150 MHz) in place of 8.0 ns, a line every 320
cycles as before, so lines at 469 kHz, 0.1 mm resolution up to about 2,810 m/min (390 kHz and 2,300 m/min at
125 MHz). Both levels are synthesized and laid out again from `rtl/` at the new period, in 2.0's outlines with
2.0's pins. Function and cycles are 2.0's at every port; the bench (`tb/`, `model/`, `tests/cases/`) is 2.0.1's,
held unchanged. Release 2.0 stays buildable and signed off as before.

- **Constraints.** Both SDCs take the period from `CLK_PERIOD_NS` (8.0 unless set; sign-off's `[[mode]]` `vars`
  set 6.667 in the 3.0 configurations, make sets it for the 3.0 synthesis and flows), not from a second copy.
  Uncertainty, derates, the hub's and the DMA's port delays in ns, the ring, scan and electrical limits are
  unchanged; the top's crossing bounds of one core period tighten to 6.667 ns. The partition's budgets for the top's
  share of the pixel, score and reset paths are re-derived from 2.0's flat timing (f9): 3.6, 3.2 and 2.8 ns at
  6.667 ns, against 5.0, 5.0 and 3.5 at 8.0 (`doc/budgets.rst`, *Release 3.0*). No exception, false or multicycle
  path was added.
- **Cases at 6.667 ns.** `tests/cases/clk_6.667` is written by the held generator and model (`make cases`, compared
  by `make cases-check` in CI): the 8 ns files' reset pulses fall under 200 ns at 6.667 ns. Both 3.0 descriptions
  (`designs/*_3_0.json`) name it with `+cases` and `+period_ns=6.667` in every plusargs entry and list it under
  `data`. The held model test counts the 26 folders of the 8 ns bench, so `make model-test` runs it unchanged on a
  copy of `tests/cases` without the new folder.
- **Read before changing.** At placement and after routing, `make paths-ddp_tap_3_0` and `paths-ostia_ddp_3_0` list
  the worst 20 setup paths with their cause (wire, logic depth, macro access, clock gate enable, port); the tables
  of the release run are in `runs/paths_3_0/`. The partition's worst paths were the 512x64 history macro's reads
  (6.77 ns after its clock with derate), the top's `ev_ready` into the event FIFO's entry gates and counters.
- **Partition** (`flow/ddp_tap_3_0`): 2.0's flow in the same outline; a delay cell in front of the history read
  registers' clock pins after the tree (the tree clocks the macro about 0.7 ns early already), setup +0.085 ->
  +0.328 ns in development; a 15% capacitance margin.
- **RTL.** One unit changed, where the path report asked: `rtl/ddp_event_fifo.sv` forms each entry enable and next
  value for both levels of `ev_ready` and selects late. `rtl/release_2.0/ddp_event_fifo.sv` keeps 2.0's unit, which
  the 1.x, 2.0 and partition descriptions read; `make equiv-unit-3.0` proves the two equal from reset. Alone it took
  the top from +0.160 to +0.422 ns (g2).
- **Top** (`flow/ostia_ddp_3_0`): 2.0's floorplan and flow at 6.667 ns on the 3.0 partition, with a region of
  31 x 151 um beside the event pins for the FIFO's gates and counters (P2), a delay cell in front of each entry
  gate's clock pin (their enables take `ev_ready`, whose budget counts from the mean register arrival, while the
  gates sat about 1.1 ns early in the tree): +0.218 -> +0.430 ns, input buffers restored where repair had left a
  port driving logic, long nets cut and repeaters kept off the upright macros after the tree. The upper spine
  stays ECO room (P1); a stitch that keeps each clock gate's registers together cut the chains' hold cells from
  340 to 4 but stretched them to 86 mm and was not kept, so the top's scan-only repeaters rose from 961 to 1,126
  with the entry-gate skew (P3 stays open). `doc/design_review.rst` has what each did, and
  `doc/floorplan.rst` the runs.
- **Stations.** Every register station keeps its place in the pipeline; flat timing at 6.667 ns shows each
  budget row holding (104 of 104 rows in all four copies, f11): on the pixel path the top keeps 0.791 ns and the
  partition 1.518 ns at the slow corner, on the score path 1.857 and 2.139 ns, so no station had to move.

![Routed top level of release 3.0](doc/ostia_ddp_3_0_routed.png)

*The 3.0 top as routed (run so23, `build/ostia_ddp_3_0/final/ostia_ddp.def`), drawn by `make doc-pictures` at commit `48e6c8d`.*

| figure | specification | release 2.0 (so20, so21, f10) | release 3.0 (so22, so23, f11) |
|---|---|---|---|
| `clk` period signed off | 8.0 ns; 6.667 ns for 3.0 | 8.0 ns | 6.667 ns (goal `period_ns` at most 6.667 met) |
| setup slack, slow corner, 5% OCV, 240 ps | 0 or more | +1.408 ns (`ddp_tap`), +1.140 ns (top) | +0.328 ns (`ddp_tap`), +0.430 ns (top) |
| hold slack, fast corner, 50 ps | 0 or more | +0.137 ns, +0.049 ns | +0.108 ns, +0.071 ns |
| flat timing, both corners and modes | no negative slack | setup +1.096 ns, hold +0.039 ns | setup +0.327 ns, hold +0.015 ns |
| partition budgets and pin figures, four copies | all hold | 104/104, 120/120 | 104/104, 120/120 |
| line period, pixel to map | 320 cycles, at most 340 | 320, 336 | 320, 336 |
| lines per second at 0.1 mm | | 390 kHz, 2,300 m/min | 469 kHz, 2,810 m/min |
| power on the workload | | 38.9 mW a partition, 174.6 mW top | 46.8 mW a partition, 210.2 mW top |
| static IR drop, 1.5% per level | 1.5% | 0.064%, 0.078% | 0.072%, 0.115% |
| die | 1,066,693 and at most 5,600,000 um2 | 1,469.76 x 725.76 um, 3,346.56 x 1,673.28 um | the same outlines and pins (`[frozen]` against 2.0) |
| standard cells at synthesis | | 7,500 a partition, 8,249 top | 7,485, 8,258 |
| coverage, lines and branches | 90% | 100%/100%, 100%/99.0% | 100%/100%, 100%/99.0% (715 lines, 304 of 307 branches) |
| mutants caught, all and control | 85%, 70% | 27/30, 19/20; 28/30, 19/20 | 27/30, 19/20; 28/30, 18/20 |
| bench at other clock ratios | every case | 65/65 configurations (s3) | 65/65 configurations on the 3.0 RTL (s4) |

One `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit `a2e5c46` (2 h 19 min on 8 threads) rebuilt
every release, found 1.0, 1.1, 1.2 and 2.0 byte-identical to their release builds (41 of 41 files), gave SIGNOFF
PASS for `ddp_tap` 1.1 and the 2.0 top as before (so20, so21, 30 and 31 checks), then built both 3.0 levels from
synthesis with their proofs (synthesis and final netlists with `scan_en` held and free, chains traced, scan shift,
`equiv-unit-3.0`) and gave **SIGNOFF PASS** for `ddp_tap` 3.0 (30 checks, so22) and `ostia_ddp` 3.0 (31 checks,
so23), each at 6.667 ns, with flat timing at 6.667 ns (f11), the four-state runs and gate simulation of the 3.0
netlists, the TopMetal2 check on the 3.0 GDS, and the sweep on the 3.0 RTL (s4, `runs/clock_sweep_3_0.rst`).
`signoff lock` passed in every run: the bench is 2.0.1's, unchanged. Excerpts with each level's worst paths are
`runs/signoff/ddp_tap_3_0.txt`, `ostia_ddp_3_0.txt` and `flat_3_0.txt`; the path tables at placement and after
routing are in `runs/paths_3_0/`. `make handoff-3.0` in the same clone built and read back the 3.0 views (run
h6). `make signoff-1.2` in the same clone gave SIGNOFF PASS for the 1.2 top as released (32 checks, so24). A dry run of `.ci/run` on a clean clone of `7934036` with an empty environment and HOME passed in 2,614 s
beside the release run (ci19); its code differs from the release run's only in `make model-test`'s copy of the
case folders and in the path table's columns for reports without input pins. Later commits change documents and
run records. The figures of this section come from those runs unless a row names another.

Open in 3.0, beside the items of *Closed and open*: the scan-only repeaters of P3 are not cut (1,126 against
2.0's 961); the own check of the spine's middle crossing fails on the 3.0 top (112% of the derated tracks,
listed in `signoff/pending`; routed clean); one new control mutant survives in the top (lost-event count bit 15
with `ev_ready` high, which needs 32,768 lost events and the held bench cannot gain a case); flat hold at the fast
corner is +0.015 ns; the 3.0 event FIFO equals 2.0's from reset only; the top's own Liberty view is no timing
sign-off (design review W7).

## Release 2.0.1

Release 2.0.1 is test work: the bench is rewritten so that it holds at any ratio of `clk` to `ring_clk`, and the
design is not changed. `rtl/`, constraints, flows and both levels' layouts are 2.0's, and the release run rebuilt
the 2.0 partition views and top byte-identical to the 2.0 release build (`make release-2.0-check`, 16 files).

- **Why.** The two clocks are asynchronous, but the 1.2 cases timed ring frames, commits and resets in `clk` cycles
  and held at 8 ns only: at 10 ns `scores` failed, at 7.143 ns `config` and `ring_reset`, at 6.667 ns also
  `reset_sweep`, and `config` failed at 8 of 41 periods within 1% of 8 ns; resets of 25 cycles fell below the
  specified 200 ns under 8 ns (design review V1 to V4). A slower part, a faster grade or a ring at another phase
  could not be signed off with that bench.
- **Bench.** `tb/`, `model/` and `tests/cases/` are now the current release's bench, 1.2's function included;
  release 1.1's bench is kept as released in `bench/release_1.1`, and 1.2's is still made by its patch
  (`doc/verification.rst`, *Release 2.0.1*, says which bench signs which release). Both levels are signed off with
  the new bench; the partition's bench context is now the 2.0 RTL. The testbench takes the ring's period and seed
  (`+ring_ns`, `+ring_seed`, phase drawn and printed) and restarts `ring_clk` at the drawn phase for each case. The
  generator writes every case for a run's clocks (`--period-ns`, `--ring-ns`, `--ring-seed`), with frames, commits
  and resets placed in time, resets of at least 200 ns and 5 ring periods, and refuses a case whose own check fails
  at those clocks. Each case keeps what it checks; `doc/verification.rst` lists what changed in each.
- **Commit pending time.** The specification now bounds `COMMIT_PENDING` from the RTL's handshake: it clears between
  17 `clk` and 4 `ring_clk` periods and 19 `clk` and 8 `ring_clk` periods after the line start edge (296 to 472 ns
  at 8 and 40 ns; "a few ring cycles" before). The model follows the handshake, and `status_pending` tests a write
  dropped before the bound and one that lands after it. A probe of 144 writes found the RTL's clearing edge inside
  the bound at three ratios (run p1).
- **Sweep.** `make clock-sweep` writes and runs every case at `clk` 6.0, 6.25, 6.667, 7.143, 8.0, 8.4, 9.0 and 10.0
  ns with `ring_clk` at 40.0, 39.6 and 40.4 ns, and at the 41 periods from 7.920 to 8.080 ns, each with a seed of
  its own, eight side by side. In the release run all 65 configurations passed with every case, 1,690 of 1,690 case
  runs (run s2); the table is `runs/clock_sweep.rst`. CI runs five configurations (6.667, 8.0 and 10.0 ns at 40.0
  ns, 8.0 at 39.6 and 6.0 at 40.4 ns).
- **Mutant survivors.** The survivors of the top's draws (default and seeds 2 to 5) and the partition's were studied
  on the new bench. Six new cases catch nine of them (top draws with seeds 2 to 5 now catch 29, 29, 27 and 29 of 30
  and 19, 19, 18 and 18 of 20, against 28, 28, 27 and 28 and 18, 17, 16 and 18 with the twenty cases; runs u1 and
  u2); the rest cannot be shown at any port, each for a reason given in `doc/verification.rst`.
- **Equivalence with `scan_en` free.** Proofs that pair the registers one to one and leave `scan_en` and `test_mode`
  free now prove the partition's synthesis and 1.1 netlist, the top's 1.1, 1.2 and 2.0 syntheses and the 1.2 and 2.0
  final netlists with their chains equal to their RTL, in seconds each (run q1, `make equiv-scan-ostia_ddp_2_0`);
  they hold in every state a scan load can reach. The event FIFO's unknown read of entry 15 stays outside them.
- **Pictures.** The layout pictures are redrawn without the power grid, with partitions and macros outlined and the
  cells coloured by unit (`make doc-pictures`).

One `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit `94e4435` (74 minutes on 8 threads) rebuilt
every release, found 1.0, 1.1, 1.2 and 2.0 byte-identical to their release builds, and gave **SIGNOFF PASS** with
the new bench for `ddp_tap` (30 checks, run so17) and the 2.0 `ostia_ddp` (31 checks, run so18): coverage of the top
711 of 711 lines and 292 of 295 branches (709 and 291 with 2.0's bench), mutants 28 of 30 and 19 of 20 at the top
and 27 of 30 and 19 of 20 in the partition, gate simulation of every run on both netlists. Flat timing (f9), the
four-state runs and the TopMetal2 check passed as in 2.0, and the sweep as above (s2). `make signoff-1.2` in the
same clone gave SIGNOFF PASS for the 1.2 top with its released bench (32 checks, run so19). A dry run of `.ci/run`
on a clean clone of commit `c5c7969` with an empty environment and HOME passed in 1,151 s (run ci17). The figures in
this README come from those runs unless a row names another; later commits change documents and run records, and add a
make option that no build step uses (`DRC_EXTRA_PATIENCE`).

Closed in 2.0.1: the bench at any ratio of the clocks (`signoff/pending` rows `bench.ostia_ddp.clock_ratio` and
`bench.ostia_ddp.unmapped_reset_phase`), design review V1 to V4 (`doc/design_review.rst`, *Findings closed in
release 2.0.1*), the survivors of the top's further draws, and the proof with `scan_en` free
(`equiv.ostia_ddp.scan_en_free`). Still open: see *Closed and open*.


## Release 2.0

Release 2.0 recovers the top's unused area. The four partitions filled 4.27 mm2 of the 6.18 mm2 die, and the top's
own cells took 15% of the 1.72 mm2 that the partitions and the two score-line macros left (run so13, measured by
`scripts/top_area.py`). Release 2.0 places the same signed-off partition four times in a new top of at most
5.6 mm2, with all of the top's masks new and the 1.2 function in the base layers. Function, cycle behaviour,
ports, pin order and sides, clocks, modes, constraints, budgets and the locked limits are 1.2's.

- **Sources.** `rtl/` is 2.0's RTL, the 1.1 RTL with the 1.2 change merged into `rtl/ddp_cfg.sv`;
  `rtl/release_1.1` keeps 1.1's `ddp_cfg.sv` and `rtl/release_1.0` the units that 1.1 changed. Release 1.2 is
  still the 1.1 sources with `eco/release_1.2.patch` (`make release-1.2-sources`). The 2.0 synthesis is
  byte-identical to the 1.2 synthesis and is proved equal to the 2.0 RTL and to the 1.2 RTL before any layout
  (`make layout-test-2.0`). Release 2.0 was signed off with 1.2's bench, unchanged; release 2.0.1 rewrites it.
- **The partition does not change.** Its 1.1 layout, views and sign-off serve 2.0.
- **Outline.** 3,346.56 x 1,673.28 um (5,599,732 um2), still 2:1 with the long south edge on the hub, the
  partitions in two columns either side of a 386.88 um spine with the 39.90 um row channel, and a 156.66 um strip.
  `flow/ostia_ddp_2_0/floorplan.py` derives both from what they hold and stops above 5.6 mm2
  (`doc/floorplan.rst`, *Top of release 2.0*, with the drawing and the placed picture).
- **Score-line macros** stand upright in the lower spine, `u_row0` at R90 with its pins east and `u_row1` at R270
  with its pins west, facing each other across a 100.63 um kernel channel: the kernel, which needs the columns on
  both sides of every seam, sits where the partitions' returns meet, and the map goes down to its pins. In the
  strip they would have needed a strip of about 200 um and a die of 5.86 mm2.
- **Pins** keep the hub's order and sides. The south pins keep their 4.80 um pitch about the die's centre line;
  the west pins stand 2.52 um apart (3.36 um in 1.x) so that all 54 stay in the lower strip
  (`doc/pin_order.rst`). `doc/integration.rst` (*Release 2.0*) says what moved.
- **Power, clock, resets, spares.** TopMetal2 straps as in 1.x, measured under TM2.bR; TopMetal1 at a 37.8 um
  pitch to cross the upright macros' Metal4 supply bars. The same tree to the four partition clock pins; routed,
  the top's registers came after the partitions', so the balance stage can now put a cell before each partition
  clock pin. Reset nets keep the wide rule. 144 spare cells in 16 groups, denser beside `u_cfg` and `u_events`,
  listed in the hand-off.
- **Repair on the real parasitics.** The flow takes the kit's cut resistances (20 Ohm on Via1 to Via4; the
  platform's table has 2), cuts every net at 400 um and keeps repeaters off the macros; a scripted stage after the
  spares (`make slew-eco-ostia_ddp_2_0`) reads sign-off's extraction and mends the last pins over the slew limit
  (2 in the release run). The 1.1 ECO's copied cones, which had cost the top its setup margin, are gone: the
  worst setup slack goes from +1.595 ns (1.0, so6) to +0.380 ns (1.1 and 1.2, so8 and so13) to
  +1.140 ns in 2.0 (so15).

| `ostia_ddp` | release 1.2 (so13) | release 2.0 (so15) |
|---|---|---|
| die | 3,515.52 x 1,757.76 um, 6,179,440 um2 | 3,346.56 x 1,673.28 um, 5,599,732 um2 (goal at most 5,600,000) |
| top's own area (die less partitions and macros) | 1,720,135 um2 | 1,140,427 um2 |
| top's cell area (standard cells without fill, decap, tap and antenna cells) | 260,976 um2 | 266,599 um2 |
| utilisation of the top's own area (`scripts/top_area.py`) | 15.2% | 23.4% |
| wire length (sign-off) | 987.1 mm | 1,016.1 mm |
| setup slack, slow corner | +0.380 ns | +1.140 ns |
| hold slack, fast corner | +0.085 ns | +0.049 ns |
| power on the workload (top and four partitions) | 174.4 mW | 174.6 mW |
| static IR drop (1.5% allowed) | 0.13% | 0.078% |
| standard cells at synthesis | 8,249 | 8,249 (the same netlist) |

One `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit `7c9d2ec` (61 minutes on 8 threads) rebuilt
the partition and its 1.1 ECO, the 2.0 top, and the 1.0, 1.1 and 1.2 tops, found 1.0, 1.1 and 1.2 byte-identical
to their release builds (`make release-1.0-check`, `release-1.1-check`, `release-1.2-check`), and gave
**SIGNOFF PASS** for `ddp_tap` at 1.1 (30 checks, run so14) and for the 2.0 `ostia_ddp` (31 checks with the die goal
and `[frozen]` ports and pin order against 1.2, run so15, whose excerpt `runs/signoff/ostia_ddp_2_0.txt` held; it now holds rel53's so54). Flat timing
across both levels passed in both modes at both corners with all 104 budget rows and 120 pin rows holding in all
four copies (f8), the four-state runs passed on the 2.0 RTL and on both levels' final netlists, and the TopMetal2
check passed on the 2.0 GDS. The figures in this README come from those runs unless a row names another; later
commits change documents, run records, `runs/signoff.csv` (the record of so15) and the options of the extra-rules
DRC target only. Release 1.2 still signs off as released: `make signoff-1.2` in the same clone gave SIGNOFF PASS
with 32 checks (run so16).

## Release 1.2

Release 1.2 makes the front node flag writes that it cannot store: a front-node write to an address without a
writable register (0x00, 0x0C to 0x0F, 0x11 to 0xFF) now sets `WRITE_DROPPED` in `STATUS`, as a dropped write
does, and still changes no register (`doc/spec.rst`, *Configuration* and *Changes after the freeze*;
`doc/interface.rst`). Reads, the ring frames, the partition and return nodes, the core, the map and the events
are unchanged. The change was made the way a block takes one after its base layers are on silicon: in metal
alone on the routed 1.1 top, from its spare cells.

- The RTL and test changes are the patch `eco/release_1.2.patch`, which `make release-1.2-sources` applies to a
  copy of the 1.1 sources under `build/release_1.2/src`; `designs/ostia_ddp_1_2.json` describes the patched top.
  At 1.2, `rtl/` was the RTL of the base layers (1.1); since 2.0, the unit that 1.2 changes is kept as 1.1 had it
  in `rtl/release_1.1`, which `make release-1.2-sources` lays over its copy before patching.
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
so11). The figures of this section come from those runs unless a row names another.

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

The 125 MHz grade, release 2.0: the partition with its spare cells and the 2.0 top, runs so41, so42 and f20 in a
clean clone of commit `b43d8ae`, unless named. The partition of `cc96b65` is byte-identical to that build; the
top was laid out again for the last mend, and its figures (so48, f23) stand with those of the 150 MHz grade and the
derivative in *Function mends in 2.0, 3.1 and 4.0*.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 240 ps setup uncertainty | 8.0 ns | setup slack +1.256 ns (`ddp_tap`), +1.340 ns (`ostia_ddp`) | so41, so42 |
| hold at the fast corner, 50 ps uncertainty | 0 or more | +0.136 ns (`ddp_tap`), +0.065 ns (`ostia_ddp`) | so41, so42 |
| flat timing across both levels, both corners and modes | no negative slack | setup +1.256 ns, hold +0.065 ns | f20 (`runs/signoff/flat.txt` now holds f26 of the relaid top) |
| partition port budgets in all four copies | every budget holds | 104 of 104 rows | f20 |
| partition pin slew and load in all four copies | within the partition's own figures | 120 of 120 rows | f20 |
| clock balance between the top's and the partitions' registers | within the port skew allowance (0.5 ns for `clk`) | the balance stage put one `sg13g2_buf_2` before each partition clock pin, which leaves the copies' registers 0.031 ns after the top's (slow) and 0.037 ns before (fast) as routed; every budget holds | layout of so42, f20 |
| sustained line period | 320 cycles | 320 | bench `+test=workload`, so41 and so42 |
| pixel to map entry | at most 340 cycles | 336 | bench `+test=workload`, so41 and so42 |
| bench at other ratios of `clk` to `ring_clk` | every case passes at `clk` 6.0 to 10.0 ns with `ring_clk` 39.6 to 40.4 ns | 65 of 65 configurations, 2,015 of 2,015 case runs | s13 (`runs/clock_sweep.rst`) |
| static IR drop, 1.5% per level | 1.5% | 0.046% (`ddp_tap`), 0.089% (`ostia_ddp`) | so41, so42 |
| partition utilisation | 62% | 32.7% at synthesis, 42.5% placed (listed miss) | floorplan check of the same layout |
| plain channels between partitions | at most 40 um | 39.9 um | floorplan check of the same layout |
| die | 2:1; outline goals 1,067,000 um2 (`ddp_tap`), 6,180,000 um2 (`ostia_ddp`, locked) and 5,600,000 um2 (release 2.0) | 1,469.76 x 725.76 um (1,066,693 um2) and 3,346.56 x 1,673.28 um (5,599,732 um2) | so41, so42 (`goals`) |
| cells | about 113,000 | 39,403 standard cells at synthesis (4 x 7,739 + 8,447), with the spare cells of `ddp_tap_spares.tsv` and `ostia_ddp_spares.tsv` in the layouts | so41, so42 |
| DRC and LVS | clean | clean at both levels; the top without the kit's extra rules, whose deck 0 has no verdict: see *Closed and open* | so41, so42 |
| coverage (lines and branches) | 90% | 100% and 100% (`ddp_tap`), 100% and 99.1% (`ostia_ddp`) | so41, so42 |
| mutants caught | 85% of 30, 70% of 20 in control | 28/30 and 19/20 (`ddp_tap`, at the final bench; 18/20 in so41), 29/30 and 20/20 (`ostia_ddp`) | ci27, so42 |
| power on the workload | | 39.05 mW a partition, 175.07 mW at the top | so41, so42 |

## Closed and open

Closed by the function mends of 2.0, 3.1 and 4.0: the lost history write of a short line that runs into a
further group, the kernel's read of row `n-2` in the cycle of its write, the mixed set of an apply line under a
ring reset, the double default commit of a ring reset before a line start and the lost default commit of a ring
reset soon after a core reset (design review W25), each mended at its cause in every grade that has it, with a
bench case that failed before and passes now; the hand-off's SDCs, written resolved and read back on their own;
the specification's *Resets* row saying where a ring reset soon after a release may go unseen (counted from the
later of the two releases) and which line start applies a request seen inside a switch (one on the switching
edge or later), with the reference model following it; the case `ring_reset_switch`, which catches the two
mutants of the mended commit logic that had survived the tops' control draws (q43);
all six levels signed off again (SIGNOFF PASS, so47 to so52 with the tops laid out again, and so53 to so58 on the
bench of `3ba7138`) with flat timing and every partition budget and pin figure in all four copies at each grade's
period (f23 to f28), 2.0 and 3.1 held to
renewed checksums; and the 4.0 partition's utilisation, 61.9% placed within the 62% target. The release
sections below say what closed before. Open: sign-off's power of the single-port macros (a `tool:` row, tried
again in so51, so52, pw6, so57 and so58 with sign-off 1.6d and the same result), the main partition's
utilisation (42.5% and 42.9% placed), the tops' extra DRC rules, the reset-net glitch, the spine's middle crossing (110% on the 2.0 top and 115% on the 3.1
top of `cc96b65`), each a row of `signoff/pending`, and the weaknesses W20 to W24 of `doc/design_review.rst`.
The tops' remaining survivors are the station's `tap_valid` without reset (all three), the ring acknowledge
synchroniser without reset (2.0) and the lost-event count's bit 15 (3.1, 4.0), as W22 lists them. No bench case places a ring reset within two `clk` periods of a core release that comes after the ring
side's, or a line start on a switching edge with a request seen inside the switch: the model and its tests cover
both, the bench does not. The figures in this README come from the runs of `3ba7138` (rel53) and, for layouts,
views and power, of `cc96b65` (rel51) named above, unless a run says otherwise.

Closed in release 4.0: the half-rate derivative on single-port memories, with SIGNOFF PASS for `ddp_tap_sp` and
`ostia_ddp_sp` and every goal met (so35, so36), flat timing at 8.0 ns in all four copies (f17), the four-state runs,
gate simulation, scan shift, the TopMetal2 and floorplan checks, the twelve half-rate runs and the planted
single-port fault, the sweep on the 4.0 RTL (s11), the views within 50 ps of flat timing (v3), the power beside
2.0's; 3.1's hashes recorded before any change and 1.0 to 3.1 byte-identical (75 of 75 files); 2.0 and 3.1 signed
off again with the changed bench (so37 to so40, f18, f19, s9, s10); all of it in one `make signoff` from a clean
clone that ran to its end (commit fdb1a91); the review items D1 to D7 (`doc/design_review.rst`). Open in 4.0:
sign-off's power of the single-port macros (a `tool:` row, tried again in so35 and so36 with the same command and
the same result), the partition's utilisation, the top's extra DRC rules, and the weaknesses W20 to W24.

Closed in release 3.1: the 150 MHz grade at 37.2 mW a partition and 171.5 mW for the top with its partitions on
the workload, 20.6% and 18.4% under 3.0, with SIGNOFF PASS for `ddp_tap` 3.1 and `ostia_ddp` 3.1 and both power
goals met (so27, so28), flat timing at 6.667 ns (f13), the four-state runs, gate simulation, the TopMetal2 check and
the sweep on the 3.1 RTL (s6), the bench held (`signoff lock`), 1.0 to 3.0 rebuilt byte-identical and 2.0 signed off
again (so25, so26); the power breakdown and causes (`doc/power.rst`); design review W7 (the top's views agree with
flat timing within 50 ps, run v1), P3 (measured at 0.009 mW and left), R1 to R5; and the ECO stages' routing and
antenna guards, each seen stopping on a planted fault (eg1), which was an open item. Open in 3.1: the weaknesses
W12 to W19 of `doc/design_review.rst` (among them what is left of the partition's power by cause, W17, and a fault
that only writes more often than needed, which no port shows, W18), beside the items below.

Closed in release 3.0: the 150 MHz grade of both levels, signed off at 6.667 ns (SIGNOFF PASS for `ddp_tap` 3.0 and
`ostia_ddp` 3.0, so22 and so23) in 2.0's outlines and pins, with flat timing (f11), the four-state runs, gate
simulation, the TopMetal2 check and the sweep on the 3.0 RTL (s4), the bench held (`signoff lock`), 2.0 and 1.x
rebuilt byte-identical and 2.0 signed off again (so20, so21); design review P1 (answered, the upper spine stays
ECO room) and P2 (the `ev_ready` paths mended by the late select, a region and useful skew), and S1 to S6. Open in
3.0: P3 (scan-only repeaters 1,126 against 961), the own check of the spine's middle crossing (112%, a row of
`signoff/pending`), the control mutant 105 that the held bench cannot catch, and the weaknesses W7 to W9 of
`doc/design_review.rst`.

Closed before 3.0: the specification, the reference model and the RTL (frozen, with three listed changes after the freeze:
design review C5 in 1.0, the minimum event size in 1.1 and the flag for unmapped front-node writes in 1.2, which
2.0 carries in its base layers); the self-checking bench, rewritten in 2.0.1 to hold at any ratio of `clk` to
`ring_clk`, with twelve runs of 26 cases, which signs 2.0 off at both levels (the sweep of 65 clock
configurations, the commit pending bound, the survivors of the top's further mutant draws); synthesis, full scan,
layout through GDS and equivalence at both levels, with `scan_en` held at 0 and with it free; release 1.1 by ECO
on the 1.0 layouts and release 1.2 by a metal-only ECO on the 1.1 top, each rebuilt exactly (`make
release-1.0-check`, `release-1.1-check`, `release-1.2-check`); release 2.0, the same partition in a 5.60 mm2 top,
rebuilt exactly (`make release-2.0-check`), with **SIGNOFF PASS** for the partition at 1.1 and the top at 2.0,
with 2.0's bench and again with 2.0.1's; flat timing with all partition budgets and pin figures; scan shift
through every chain of the 2.0 netlist; the four-state reset runs on the 2.0 RTL and netlists, and the TopMetal2
check; the hand-off views of 2.0 and their read-back; the findings from reading 1.1 (`doc/design_review.rst`, R1 to
R3) and from reading 1.2's test set (V1 to V4: every failure at another `clk` period came from the cases'
schedule, none from the RTL; closed by 2.0.1's bench). The off-grid Metal1 pins that the top's extra DRC rules
reported lie all in the kit's `RM_IHPSG13_1P_512x64` macro (runs o1 and o2 on the 1.0 and 1.1 GDS, and o3 on the
2.0 GDS: 1,024 shapes, all inside those macros, none among the 1,472,931 pin shapes outside them, and the kit's
off-grid table finds nothing with the macros left out).

Open, each a row of `signoff/pending`, the one list of open items:

- The kit's extra DRC rules have no verdict on the top. The top's sign-off runs DRC without them, as a release
  above 10,000 cells does; they pass at the partition. With them switched on for the top
  (`make drc-extra-ostia_ddp`) the command runs five decks at once, flat over the whole die, and deck 0 was killed
  by the kernel for lack of memory twice on the 1.0 GDS (runs d1 and d2 on the 47 GB machine). As a stand-in, the
  kit's own maximal rule set in hierarchical mode found nothing on the 1.1 GDS (run d3); that is not a sign-off
  result. On the 2.0 GDS two runs with one core (`DRC_EXTRA_ARGS="-j 1"`, runs d4 and d5) saw the maximal deck end
  after exactly 3 h without a report, which matches the command's time-out (`DRC_EXTRA_PATIENCE` now raises it),
  and the well and front-end tables mark nothing (d5: 41 front-end rules, 0 items). d5 was stopped in the
  back-end tables after 5 h 06 min to land the session, without a verdict.
- Partition utilisation is 42.5% placed against 62% (42.9% in 3.1; 41% before the mends). The RTL has a third of the cells that the 62% target was
  derived from, and the seven macros with their pin channels set the outline; three arrangements were tried
  (runs p1, p2 and the three-row trial, `doc/floorplan.rst`). The design is not padded to reach it.
- No check simulates the glitch that a neighbour can couple onto the top's long reset nets after routing. Those
  nets are routed at twice the width and spacing, which cut their mean coupling share from 0.33 to 0.23 of their
  capacitance on the 1.0 layout (`make reset-coupling`, run x1) and from 0.43 to 0.30 on the 2.0 layout
  (`make reset-coupling-2.0`, run x2); sign-off has no noise analysis and no limit asks for one.
- The own floorplan check of the 3.0 top's spine crossing between the upright score-line macros reads 112% of the
  derated vertical tracks (101% to 121% over the development layouts, 97% in 2.0); every such layout routed with
  no violation and passed sign-off's routing check, and the die is at its 5.6 mm2 goal, so the channel cannot
  widen. The 3.1 top, in the same floorplan, read 109%; on the mended RTL the 2.0 top reads 106% and the 3.1 top
  116%, both routed with no violation and signed off (so42, so44). The extra-rules row above names the 3.0 and 3.1
  GDS too: they have had no run.

## Hand-off

Every delivered SDC, one a level and mode in each grade's hand-off, is written resolved by a timing session on the
delivered netlist and its extraction at three corners, which reads the project's SDC: every clock, port delay,
load, driver, exception and case setting is a number, and the budgets' reference register is named. A second
session reads each file with no file of the sign-off installation in reach and fails on any error or warning, on
fewer ports with a delay than the project's SDC gives, or on any port delay that differs (`scripts/handoff_sdc.tcl`;
seen failing on the copied SDC of the earlier hand-offs). The hand-offs of the mended build: 2.0 (h10, 47 files),
3.1 (h11) and 4.0 (h12), each with its four SDCs read back on their own and the pin file matching its DEF.

`make handoff-4.0` builds release 4.0 into `build/handoff_4_0/` as `make handoff-3.1` builds 3.1, with the top's
views one a mode and corner from `make view-check-4.0` (within 14 ps of flat timing at every port, runs v2 and v3)
and the hub's pin file of the 4.0 outline. In the clone of the release run at fdb1a91 (run h9): 51 files, every
view read back (the netlists' 26,372 and 48,121 instances equal to their layouts' components, the LEFs' 64 and 222
pins), and the 220 pins of the pin file matching the 4.0 DEF. The integration notes give the cadence at the pins and the clock
insertion that the chip supplies.

`make handoff-3.1` builds release 3.1 into `build/handoff_3_1/` from the 3.1 finals, views and flat timing, as
`make handoff-3.0` builds 3.0, and adds the top's timing views of `make view-check-3.1`, one a mode and corner
(`ostia_ddp_func_slow.lib`, `_func_fast`, `_shift_slow`, `_shift_fast`), which agree with flat timing at every
port within 50 ps; the integration notes give the clock insertion that the chip supplies with them. In the clone
of the release run (run h7): 51 files, every view read back (the netlists' 56,869 and 65,128 instances equal to
their layouts' components), every timing session and view with `clk` at 6.667 ns, and the 220 pins of the pin
file matching the 3.1 DEF.

`make handoff-3.0` builds release 3.0 the same way into `build/handoff_3_0/`, from the 3.0 finals, views and flat
timing, with `set ::CLK_PERIOD_NS 6.667` in each delivered SDC, and fails unless every view and timing session
reads `clk` at 6.667 ns. In the clone of the release run (run h6): 47 files, every view read back, 18 timing sessions passing with `clk` at 6.667 ns, 57,060 and 65,303 instances equal to their layouts' components, and the 220 pins of the pin file matching the 3.0 DEF. The top's own Liberty is no timing sign-off at either grade (design review W7,
`doc/integration.rst`).

`make handoff` builds release 2.0 into `build/handoff/` from the final layouts (the partition after its 1.1 ECO,
the 2.0 top), and reads every view back (the layout tool and KLayout for LEF and GDS, static timing for each
Liberty with its netlist and SPEF at every corner and mode): for `ddp_tap` its GDS, LEF abstract, Liberty at slow,
typical and fast, final netlist with and without physical cells, SPEF at both extraction corners and an SDC for
each mode; for `ostia_ddp` the merged GDS, its LEF abstract, Liberty at slow and fast, the netlists, SPEF for the
top and each partition copy and an SDC for each mode; each level's list of spare cells and ties with cell, place
and orientation (`ddp_tap_spares.tsv`, `ostia_ddp_spares.tsv`); the hub's pin file `ostia_ddp_pins.csv` for the
2.0 outline (held to the routed DEF), the budgets and the flat timing reports; and `MANIFEST.tsv` with each file's
size, checksum and the commit that built it. Nothing built is committed. `make pin-order-selftest`, which CI runs,
shows the pin file check failing on a swapped pair. Run h4, in the clone of so14 and so15: 47 files in 131 s on 4 threads, every view read back (57,135 instances of
the partition and 64,909 of the top, each equal to its layout's components), and the 220 pins of the 2.0 pin file
matching the routed DEF.

## Building and testing

The project needs the tools named in `tools/README.rst` (synthesis, place and route, simulation, equivalence),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS signs a level off.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model checks (on a copy of the 34 case folders and the 37 half-rate ones), case files of both grades and of the half-rate derivative, pin order, sign-off's lock, design, bench, coverage and mutants on the partition and the 2.0 top, on both 3.1 levels at 6.667 ns and on both 4.0 levels, the partition's layout with its spare cells and the 2.0 top (`make layout-test`), both 3.1 levels from synthesis with their proofs, path tables, scan shift and slew stage (`make layout-test-3.1`), the ECO guards on planted faults in the 3.1 and 2.0 layouts (`make eco-guard-faults`), the clock sweep's five CI configurations on the 2.0 and the 3.1 description, `equiv-unit-3.0`, every run on the 3.1 RTL in the four-state simulator (`make sim-runs-3.1`), the suppressed-write assertion's fault (`make suppress-assert-fault`), the pin file check, then both 4.0 levels to GDS with their proofs (`make layout-test-4.0`) and sign-off's early checks on each (`make early-4.0`), the CI sweep on the 4.0 description, the twelve half-rate runs in the four-state simulator and the single-port fault; 3,649 s in a dry run of `.ci/run` on a clean clone of commit `3ba7138`, the last change of what it runs, with an empty environment and HOME, beside the sign-offs (ci31) |
| `make signoff` | rebuilds the three current grades from a clean checkout: the partition with its spare cells and the 2.0 top, both 3.1 levels, both 4.0 levels with their whole sign-off, flat timing, four-state and bench runs and the single-port fault (`make signoff-4.0`), the ECO guard faults, 2.0 held to its checksums, the whole sign-off of the partition and the 2.0 top (its ports and pin order held to 1.0 to 1.2 through `make release-1.x-ports`, which places the 1.0 top from commit `48e6c8d`) with flat timing, the four-state runs, the TopMetal2 check and the full sweep, then the same for both 3.1 levels at 6.667 ns (`make signoff-3.1`) held to 3.1's checksums, the 3.1 power tables, the held-case power and counts and the causes, the top's views against flat timing for 2.0 and 3.1 with the planted fault, the 3.1 sweep, and the 4.0 views, power tables and sweep (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` and the sweep tables). At commit `48e6c8d` it also rebuilds releases 1.0 to 1.2 and 3.0 and holds them to their checksums |
| `make layout-test-4.0`, `make signoff-4.0` | release 4.0, the half-rate derivative, from synthesis at 8.0 ns: the partition (`make layout-test-ddp_tap_sp`: synthesis proved, layout, flow gate, floorplan check with every single-port macro's supply bars, path tables, spares, views, final netlist proved with `scan_en` held and free, chains traced, scan shift), then the top on its views (`make layout-test-sp-top`, with the slew stage, the TopMetal2 check and the pin file); the whole sign-off of both levels with flat timing and the four-state runs (`flat-timing-4.0`, `four-state-4.0`) |
| `make early-4.0`, `make sim-runs-4.0`, `make single-port-assert-fault` | sign-off's early checks on both placed derivative levels; every half-rate bench run in the four-state simulator; the one-access assertion seen stopping both simulators on a planted count unit |
| `make view-check-4.0`, `make handoff-4.0`, `make power-tables-4.0`, `make doc-pictures-4.0` | the derivative top's views against flat timing; its hand-off in `build/handoff_4_0`; its power tables beside release 2.0's; its pictures in `doc/` |
| `make clock-sweep CLOCK_SWEEP_LEVEL=ostia_ddp_sp` | the sweep on the derivative's RTL with half-rate cases at every configuration (`runs/clock_sweep_sp.rst` with `CLOCK_SWEEP_RECORD=1`) |
| `make layout-test-3.1`, `make signoff-3.1` | release 3.1 from synthesis at 6.667 ns, as `layout-test-3.0` builds 3.0; its whole sign-off with flat timing, the four-state runs and the TopMetal2 check (`flat-timing-3.1`, `four-state-3.1`, `check-tm2-ostia_ddp_3_1`) |
| `make view-check-3.1`, `make view-check-2.0`, `make view-check-fault` | the top's views written one a mode and corner and compared port by port with flat timing (within 50 ps), from the sign-off runs and flat timing in the build; the planted fault must fail |
| `make case-power CASE=name CASE_POWER_BUILD=ddp_tap_3_1`, `make case-counts`, `make power-causes` | the partition's power on a held case from its final netlist, the count writes of every held case, the partition's power by cause (`doc/power.rst`) |
| `make sim-runs-3.1`, `make suppress-assert-fault` | every held run on the 3.1 RTL in the four-state simulator; the suppressed-write assertion seen stopping both simulators on a planted copy |
| `make eco-guard-faults` | each ECO stage's routing and antenna guard on a clean and a planted copy of a routed layout |
| `make handoff-3.1` | the 3.1 hand-off in `build/handoff_3_1`, with the top's views of `view-check-3.1` |
| `make layout-test-3.0` | release 3.0 from synthesis at 6.667 ns: the partition (synthesis proved, layout, flow gate, floorplan check, path tables, spares, views, final netlist proved with `scan_en` held and free, chains traced, scan shift), then the top on its views in the same way, with the slew stage (superseded release: run at commit `48e6c8d`) |
| `make signoff-3.0` | the whole sign-off of both 3.0 levels, then flat timing, the four-state runs and the TopMetal2 check at 6.667 ns (`flat-timing-3.0`, `four-state-3.0`, `check-tm2-ostia_ddp_3_0`) (superseded release: run at commit `48e6c8d`) |
| `make paths-ddp_tap_3_0`, `make paths-ostia_ddp_3_0` | the worst 20 setup paths of a 3.0 level at placement and after routing, each with its cause (superseded release: run at commit `48e6c8d`) |
| `make equiv-unit-3.0` | the 3.0 event FIFO proved equal to release 2.0's (`rtl/release_2.0`) from reset |
| `make handoff-3.0` | the 3.0 hand-off in `build/handoff_3_0`, read back as `make handoff` reads 2.0's (superseded release: run at commit `48e6c8d`) |
| `make clock-sweep CLOCK_SWEEP_LEVEL=ostia_ddp_3_0` | the sweep on the 3.0 RTL (`runs/clock_sweep_3_0.rst` with `CLOCK_SWEEP_RECORD=1`) (superseded release: run at commit `48e6c8d`) |
| `make cases` | the case files of the 8 ns bench, of `tests/cases/clk_6.667` and of the half-rate `tests/cases/half_rate` from the generator and model (`make cases-check` compares all three) |
| `make signoff-1.2`, `make signoff-1.1` | the whole sign-off of the 1.2 or the 1.1 top, on the build that `make signoff` leaves (superseded release: run at commit `48e6c8d`) |
| `make layout-test-2.0`, `make layout-ostia_ddp_2_0` | the 2.0 top's synthesis, proofs and layout (`TOP20_STAGE=place`, `grt` or `finish` stops the flow there) |
| `make spares-ostia_ddp_2_0`, `make slew-eco-ostia_ddp_2_0` | the 2.0 top's spare cells on the routed layout, then the slew repair on sign-off's extraction, into `build/ostia_ddp_2_0/final/` |
| `make check-floorplan-ostia_ddp_2_0` | the floorplan checks of the 2.0 outline |
| `make doc-pictures` | the floorplan pictures in `doc/` (routed and placed top and routed partition of 2.0 and of 3.1), without the power grid, cells coloured by unit; the 3.0 pictures were drawn at commit `48e6c8d` |
| `make eco-ddp_tap`, `make eco-ostia_ddp` | the partition's spare cells and ties on its routed layout, into the flow variant `eco` and `build/ddp_tap_eco/final/` (the 2.0 partition); the top's 1.1 ECO on its routed 1.0 layout (superseded release: run at commit `48e6c8d`) |
| `make release-1.2-sources`, `make release-1.2-cases-check` | the 1.1 sources with `eco/release_1.2.patch` applied, in `build/release_1.2/src`, and the cases it changes held to `eco/release_1.2.cases` (superseded release: run at commit `48e6c8d`) |
| `make metal-eco-ostia_ddp` | the metal-only ECO of 1.2 on the routed 1.1 top, into the flow variant `eco12` and `build/ostia_ddp_1_2/final/` (superseded release: run at commit `48e6c8d`) |
| `make release-2.0-check`, `make release-3.1-check` | the 2.0 and 3.1 builds against `runs/release_2.0.sha256` and `runs/release_3.1.sha256`, renewed from the mended build; `release-1.0-check` to `release-1.2-check` and `release-3.0-check` hold the superseded releases at commit `48e6c8d` |
| `make release-1.1-sources`, `make release-1.1-cases-check` | release 1.1's bench from `bench/release_1.1` in `build/release_1.1/src`, for the 1.1 description, and its cases held to its model (superseded release: run at commit `48e6c8d`) |
| `make reset-coupling`, `make reset-coupling-2.0` | the coupling share of the top's ruled reset nets, on the 1.0 layout (superseded release: run at commit `48e6c8d`) or the 2.0 layout, against a copy routed without the rule (a report, not a check) |
| `make clock-sweep` | every case written by the generator and run in the four-state simulator at the 65 configurations of `clk` and `ring_clk` (`CLOCK_SWEEP_SET=full`, `ci` or a list; `CLOCK_SWEEP_RECORD=1` writes `runs/clock_sweep.rst`) |
| `make clock-ratio` | sign-off's design and bench checks on the 1.2 description at other `clk` periods (`CLOCK_RATIO_PERIODS`), a probe that records the known limit of the 1.2 cases (superseded release: run at commit `48e6c8d`) |
| `make equiv-scan-ostia_ddp_2_0`, `equiv-scan-ddp_tap_eco`, `equiv-scan-ostia_ddp_1_2` | the proofs with `scan_en` free and registers paired, and the trace of every chain |
| `make offgrid-ostia_ddp` | the kit's off-grid rules on the top's GDS with the kit's SRAM macros emptied, and off-grid Metal1 pins counted by cell |
| `make flat-timing` | flat timing across both levels, the budget table and the partition pin figures, from the sign-off runs' netlists and parasitics |
| `make handoff` | the 2.0 hand-off views, read back, with their manifest |
| `make drc-extra-ostia_ddp` | the kit's extra DRC rules on the top's final GDS, with its own output folder |
| `make sim TEST=name` | one bench run in the four-state simulator (`SIM_LEVEL=ostia_ddp_2_0` for the 2.0 RTL and the current bench; `SIM_EXTRA_PLUSARGS="+period_ns=P +ring_ns=R +ring_seed=N +cases=DIR"` for other clocks) |
| `make sim-netlist TEST=name` | one bench run in the four-state simulator on the final netlists of both levels |

`build/` is a link to a folder outside the checkout on a workstation; `make` rebuilds everything in it from
committed files.

The specification is `doc/spec.rst`, with the ports and registers in `doc/interface.rst`, the floorplan, power
and clocks in `doc/floorplan.rst`, the partition budgets in `doc/budgets.rst`, scan in `doc/scan.rst`, the pin
order in `doc/pin_order.rst`, the integration notes in `doc/integration.rst`, the review table in
`doc/design_review.rst`, the verification in `doc/verification.rst` and the power by class, unit, macro and cause
in `doc/power.rst`.
