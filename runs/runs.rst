Runs
====

One row per run that decided something. Slack is at the slow corner (setup) and the fast corner (hold), from
the flow's own reports unless the stage is a sign-off run. Area is standard-cell area (macros aside) where a
layout exists. Each record below gives the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 13 10 10 9 9 9 10

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - s1
     - 1572a8a
     - ``ddp_tap``
     - synthesis
     - -0.39 (estimate)
     - -1.81
     - n/a
     - n/a
     - n/a
     - 125,426
   * - s1
     - 1572a8a
     - ``ostia_ddp``
     - synthesis
     - +0.20 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 173,702
   * - p1
     - efcdc6f
     - ``ddp_tap``
     - detailed route, plan's outline
     - +1.63 (global route)
     - 0
     - +0.10
     - 0
     - 0
     - 24% of free core
   * - p2
     - 21cc1f8
     - ``ddp_tap``
     - finish, GDS
     - +1.34
     - 0
     - +0.07
     - 0
     - 0
     - 38% of free core
   * - t1
     - 21cc1f8
     - ``ostia_ddp``
     - finish, GDS
     - +1.32 (global route)
     - 0
     - +0.09
     - 0
     - 0
     - n/a
   * - so1
     - 21cc1f8
     - ``ddp_tap``
     - whole sign-off, FAIL
     - +1.40
     - 0
     - -0.013 (shift)
     - 0
     - 0
     - 170,780
   * - p3
     - f941549
     - ``ddp_tap``
     - finish, GDS
     - +1.39
     - 0
     - +0.05
     - 0
     - 0
     - 41% of free core
   * - so2
     - 2581243
     - ``ddp_tap``
     - whole sign-off, PASS
     - +1.42
     - 0
     - +0.046
     - 0
     - 0
     - 171,631
   * - t2
     - 14ffa25
     - ``ostia_ddp``
     - finish, GDS
     - +1.22
     - 0
     - +0.10
     - 0
     - 0
     - n/a
   * - so3
     - 2581243
     - ``ostia_ddp``
     - whole sign-off, FAIL (crossings)
     - +1.22
     - 0
     - +0.084
     - 0
     - 0
     - 234,607
   * - so4
     - eac78fa
     - ``ostia_ddp``
     - whole sign-off, PASS
     - +1.22
     - 0
     - +0.084
     - 0
     - 0
     - 234,607
   * - f1
     - c81e218
     - both
     - flat timing on sign-off netlists
     - +1.09
     - 0
     - -0.023
     - n/a
     - n/a
     - n/a
   * - p4
     - b7720e2
     - ``ddp_tap``
     - finish, GDS; slack run
     - +1.38 (+1.40 slack run)
     - 0
     - +0.126 (+0.140 slack run)
     - 0
     - 0
     - n/a
   * - t3
     - b7720e2
     - ``ostia_ddp``
     - finish, GDS
     - +1.15
     - 0
     - +0.097
     - 0
     - 0
     - n/a
   * - f2
     - b7720e2
     - both
     - flat timing on sign-off's extraction of p4 and t3
     - +1.07
     - 0
     - -0.008
     - n/a
     - n/a
     - n/a
   * - e1
     - db59a82
     - ``ostia_ddp``
     - clock balance stage on the routed t3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - f0
     - 4ab2311
     - both
     - flat pin check on the first pass (so2, so4)
     - +1.09
     - 0
     - -0.023
     - n/a
     - n/a
     - n/a
   * - p5, t4
     - db59a82
     - both
     - finish, GDS
     - +1.39 (``ddp_tap``), +1.62 (``ostia_ddp``)
     - 0
     - +0.133, +0.099
     - 0
     - 0
     - n/a
   * - f3
     - db59a82
     - both
     - flat timing on sign-off's extraction of p5 and t4
     - +1.41
     - 0
     - +0.064
     - n/a
     - n/a
     - n/a
   * - so5
     - e719932
     - ``ddp_tap``
     - whole sign-off, PASS (clean clone, ``make signoff``)
     - +1.41
     - 0
     - +0.137
     - 0
     - 0
     - 177,468
   * - so6
     - e719932
     - ``ostia_ddp``
     - whole sign-off, PASS (same run)
     - +1.59
     - 0
     - +0.064
     - 0
     - 0
     - 253,294
   * - f4
     - e719932
     - both
     - flat timing on so5 and so6 (same run)
     - +1.41
     - 0
     - +0.064
     - n/a
     - n/a
     - n/a
   * - h1
     - 8a76565
     - both
     - ``make handoff`` in the clean clone, on the layouts of the closing run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - x1
     - 5353d46
     - ``ostia_ddp``
     - reset-net coupling, closing layout and a copy routed without the rule
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - d1
     - c414c0f
     - ``ostia_ddp``
     - DRC with the kit's extra rules on the top's final GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - ERROR (deck 0 not run)
     - n/a
   * - d2
     - 5a7a914
     - ``ostia_ddp``
     - DRC with the kit's extra rules on the release 1.0 GDS, first step of a session
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped (deck 0 killed again)
     - n/a
   * - sp1
     - 1e83a25
     - ``ddp_tap``
     - ECO of the spare cells on a copy of the 1.0 layout, sign-off's layout checks and ``frozen``
     - +1.41
     - 0
     - +0.137
     - n/a
     - 0
     - n/a
   * - e2
     - 2b06a3d
     - ``ostia_ddp``
     - functional ECO on a copy of the 1.0 layout, sign-off's ``frozen``, ``equiv``, layout, slack and electrical checks
     - +0.38
     - 0
     - +0.085
     - n/a
     - 0
     - n/a
   * - o1
     - 45ada64
     - ``ostia_ddp``
     - the kit's off-grid rules with the SRAM macros emptied, and the count by cell, on the 1.0 GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (design's own layout)
     - n/a
   * - so7
     - 580fffa
     - ``ddp_tap``
     - release 1.1: 1.0 rebuilt, spare-cell ECO, whole sign-off with ``[frozen]``, PASS (clean clone, ``make signoff``)
     - +1.41
     - 0
     - +0.137
     - 0
     - 0
     - 179,667
   * - so8
     - 580fffa
     - ``ostia_ddp``
     - release 1.1: 1.0 rebuilt, functional ECO, whole sign-off with ``[frozen]``, PASS (same run)
     - +0.38
     - 0
     - +0.085
     - 0
     - 0
     - 260,976
   * - f5
     - 580fffa
     - both
     - flat timing on so7 and so8 (same run)
     - +0.405
     - 0
     - +0.083
     - n/a
     - n/a
     - n/a
   * - o2
     - 580fffa
     - ``ostia_ddp``
     - the kit's off-grid rules with the SRAM macros emptied, and the count by cell, on the 1.1 GDS of so8
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (design's own layout)
     - n/a
   * - h2
     - 580fffa
     - both
     - ``make handoff`` of release 1.1 in the clone of so7 and so8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - d3
     - 1a3717c
     - ``ostia_ddp``
     - the kit's maximal rule set in hierarchical mode on the 1.1 GDS, as a stand-in for extra deck 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (272 rules)
     - n/a
   * - m1
     - b1e7c7e
     - ``ostia_ddp``
     - first metal-only ECO of 1.2; sign-off ``--only frozen,goals``
     - +0.411 (ECO's own timing, unchanged)
     - n/a
     - +0.098
     - n/a
     - n/a
     - 260,976
   * - m2
     - 7c5c2c3
     - ``ostia_ddp``
     - whole sign-off of the first 1.2 layout, on the development build
     - +0.380
     - 0.000
     - +0.085
     - n/a
     - stopped
     - 260,976
   * - m3
     - 94c9f5e
     - ``ostia_ddp``
     - sign-off's function checks on the 1.2 RTL and cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - m4
     - bc2a6c9
     - ``ostia_ddp``
     - second patch: sign-off ``--only slack,electrical,frozen``
     - +0.380
     - 0.000
     - +0.085
     - n/a
     - n/a
     - 260,976
   * - so9, so10, f6
     - bc2a6c9
     - both
     - ``make signoff`` in a clean clone: 1.0, 1.1 and 1.2 rebuilt, SIGNOFF PASS at both levels
     - +1.408 / +0.37995
     - 0.000
     - +0.137 / +0.085
     - 0
     - 0
     - 179,667 / 260,976
   * - m5
     - 5cfeefb
     - ``ostia_ddp``
     - second NAND from group 12: sign-off ``--only slack,electrical``
     - +0.379952
     - 0.000
     - +0.085
     - n/a
     - n/a
     - 260,976
   * - so11
     - bc2a6c9
     - ``ostia_ddp``
     - ``make signoff-1.1`` after so9 and so10: the 1.1 top, SIGNOFF PASS (32 checks)
     - +0.379952
     - 0.000
     - +0.085
     - 0
     - 0
     - 260,976
   * - so12, so13, f7
     - 5cfeefb
     - both
     - ``make signoff`` in a clean clone: 1.0, 1.1 and 1.2 rebuilt, SIGNOFF PASS at both levels
     - +1.408 / +0.379952
     - 0.000
     - +0.137 / +0.085
     - 0
     - 0
     - 179,667 / 260,976
   * - h3
     - 5cfeefb
     - both
     - ``make handoff`` of release 1.2, every view read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci14
     - 5cfeefb
     - both
     - ``.ci/run`` on a clean clone with an empty environment and HOME, 1,128 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records
-------

s1, first synthesis at full size
  Both levels were synthesized with ``SUBLANES = 2`` against the plan's estimate. The partition has 7,481 cells
  (1,385 registers) against 22,000, the top's own logic 8,039 (2,433 registers) against 25,000, so the whole
  design has about 38,000 cells against 113,000. ``SUBLANES`` is already at the top of its range, so the
  estimate is corrected to these figures rather than the design padded (``doc/floorplan.rst``). The partition's
  estimated worst path, -0.39 ns before placement, ran from the SHIFT pipeline into the score comparison; it met
  timing with 0.68 ns to spare once placed (p2).

p1, partition on the plan's outline
  The plan's arrangement at 62% utilisation did not fit: the count rows alone are 1,414 um long, and the core
  that 62% gives is 1,128 um wide. With the macros setting the width, the core was 1,570 x 756 um, and the cells
  filled 24% of it. The layout routed clean with 1.63 ns of setup slack at global route.

p2, partition on the tighter outline
  The two high count macros moved to the outer end of the middle band and the history macro to its inner end,
  where the logic gathers, and the pin channels narrowed to two 40 um halos. Three macro rows were tried as
  well: they came to 1.00 mm2 but overflowed at the crossings between the channels (593 tracks), because the
  middle row spans the whole width. The chosen outline is 1,462 x 718 um of core (1.05 mm2), 31% utilisation at
  synthesis and about 38% placed with scan. Routing is clean and setup has 1.34 ns to spare at the finish.

  ============================  =============  ==============
  figure                        p1             p2
  ============================  =============  ==============
  core (um)                     1,570 x 756    1,462 x 718
  utilisation at synthesis      24%            31%
  global route overflow         0              0
  WNS at global route (ns)      +1.63          +1.36
  ============================  =============  ==============

t1, top on the routed partition
  The first top runs overflowed global routing on 1 to 4 edges under the west score-line macro's pin edge and
  under the TopMetal1 straps, whose via stacks closed the Metal2 and Metal4 tracks below them. A 20 um channel
  between the score-line macros and the partitions, via stacks of two columns and a Metal2 derate of 0.5
  together gave no overflow. The first repair after the clock tree was made against ideal clocks and inserted
  331 hold buffers, about 3 ns of them on ``ev_ready``, which left -1.62 ns of setup; reading the SDC again
  after the tree cut that to 50 buffers and positive slack. The die is 3,516 x 1,758 um (6.18 mm2).

so1, first whole sign-off of the partition
  28 checks ran; three failed. ``structure`` found ``test_mode`` unread inside the partition, which the plan's
  scan interface carries but the top's reset bypass makes unused: it is listed under ``[[allow]]`` with that
  reason. ``electrical`` found the six scan ports without port buffers, because the flow buffers ports before
  the chains are stitched. ``slack`` found one hold miss in shift mode at the fast corner::

    fail hold/shift/fast_1p32V_m40C: -0.012759 ns (at least 0), scan_in[0] to u_ingress.pixels[8]$_DFF_P_/SCD

  The flow timed only the functional mode, with ``scan_en`` held at 0, so shift paths got no hold repair. The SDC
  now reads as a mode of its own in the flow with the test controls free (p3), and the stitching script buffers
  each chain's ports. DRC took 29 minutes with the kit's extra rules and passed.

so2, the partition signed off
  On the layout of p3 all 28 checks pass: SIGNOFF PASS, with 1.42 ns of setup and 0.046 ns of hold slack, a
  static drop of 0.04% and 38.9 mW on the workload (``runs/signoff/ddp_tap.txt``).

so3, first whole sign-off of the top
  29 checks passed, DRC and LVS among them, with the partition taken from so2. ``crossings`` failed because its
  list named the shadow registers by a generate block that synthesis flattens::

    fail unlisted/func: 123 crossings with no [[crossing]] entry: u_cfg.shadow[0][7] (ring_clk) to u_station.phase[7] (clk)

  With the netlist's name the check passes on its own (``--only crossings``), and the whole run was repeated.

f1, flat timing
  On both levels' sign-off netlists and parasitics, setup holds in every mode and corner (+1.09 ns at
  func/slow). Hold misses by 23 ps on eight ``ev_data`` outputs at the fast corner. The output delay there counts
  from the mean clock arrival, which flat timing takes over the partitions' registers as well, about 0.2 ns later
  than over the top's own; the top's sign-off, which counts from its own registers, passes those outputs. Of 104
  budget rows 96 hold: the ``tap_*`` hold budget misses on the top's side by 61 to 77 ps at the fast corner,
  because the top's distribution registers are clocked about 0.2 ns before the partitions' registers, and the
  partition's own margin at those pins (0.15 ns) covers it. Both are listed as pending. A tree that balances the
  top's registers against the partitions' insertion at the fast corner as well would close the budget row
  (``runs/signoff/flat.txt``).

so4, the top signed off
  With the crossing list mended, all 30 checks pass on the layout of t2 with the partition of so2: SIGNOFF
  PASS, with 1.22 ns of setup and 0.084 ns of hold slack, a static drop of 0.11% fed from the TopMetal2 straps,
  174 mW on the workload, and DRC and LVS clean. DRC ran without the kit's extra rules, as a release of over
  10,000 cells does; they ran and passed at the partition (``runs/signoff/ostia_ddp.txt``).

a1, antenna check of the top's GDS with diodes counted only when they are large enough
  The kit's antenna deck counts a driver that only a higher metal joins, so a net entering a partition can pass
  it while breaking the rule. A stricter run-time copy of the deck, made from the kit's with its diode test
  changed to an area test, was run on the top's final GDS at commit ``eac78fa``, partitions included. It
  reported no item in 18 minutes. The partition's abstract carries the gate area of every input that reaches a
  gate, so the top's own antenna repair sees them; only ``test_mode``, which reaches no gate, has none.

p4, partition views on sign-off's extraction, hold margin 0.18 ns
  The views of the first pass were written on the flow's single extraction. On sign-off's extraction of each
  corner the partition's registers have a mean clock insertion of 1.65 ns (slow) and 0.75 ns (fast) from the
  pin, 0.10 to 0.16 ns more than the views had said, so the top's tree had been balanced short of them. The
  views now read sign-off's SPEF of each corner. With the flow's hold margin raised from 0.1 to 0.18 ns, 630
  hold buffers went in and the partition's slack run (``--only slack,electrical,clocks``) gave +1.40 ns of
  setup and +0.140 ns of hold, against +0.046 ns before.

t3 and f2, the top with pin buffers on the new views
  The top put an ``sg13g2_buf_4`` beside each of the 232 partition signal pins and ruled 52 of 432 reset nets
  wide. Flat timing on sign-off's extraction of p4 and t3: the partitions' registers still led the top's by
  0.135 ns (slow) and 0.117 ns (fast), so eight ``ev_data`` outputs missed hold by 8 ps and one copy's
  ``tap_*`` budget by 6 ps. The pin slews fell from up to 0.53 ns to about 0.1 ns, but a few pins whose
  buffer's input turned in over 1 ns (``u_tap2/tap_ctrl[1]``: 1.16 ns into the buffer, 0.10 ns out, against
  0.055 ns in the partition's own timing) still exceeded the partition's figure. The top's estimate of its own
  clock wires had been high: on the placement estimate the lead was -0.07 and -0.02 ns.

e1, clock balance stage on the routed t3
  The stage extracted t3's routed wires with the kit's rules and measured the lead as +0.130 and +0.103 ns,
  close to flat timing's. The whole top tree hangs on one branch beside the partitions' clock buffers, so one
  cell sufficed. Of five cells tried on the timing graph, ``sg13g2_buf_1`` left the smallest lead at the worse
  corner::

    sg13g2_buf_1           slow -0.006 ns, fast +0.047 ns
    sg13g2_buf_2           slow +0.013 ns, fast +0.053 ns
    sg13g2_dlygate4sd1_1   slow -0.115 ns, fast +0.003 ns

  Placed and routed again (two nets), the lead was -0.007 and +0.046 ns. The first attempts failed in
  legalisation because the run read the database with fill cells in it; in the flow the stage runs before fill.

f0, the pin check on the first pass
  The flat pin check run on the first pass's sign-off netlists and parasitics (so2, so4) fails as it must:
  2 of 120 pin rows hold, for example 0.337 ns of slew at ``u_tap0/tap_sol`` against 0.147 ns and 94 fF at
  ``u_tap0/score_data[4]`` against 59 fF.

p5, t4 and f3, the balanced layouts
  The partition's driving cell took 0.5 ns input edges and the top a 0.5 ns slew limit; the top took the C5
  change. On t4 the balance stage measured a lead of -0.029 ns (slow) and -0.014 ns (fast), within its 30 ps
  tolerance, and inserted nothing. Flat timing on sign-off's extraction of p5 and t4: setup +1.41 ns, hold
  +0.064 ns (a top score-line macro input), 104 of 104 budget rows and 120 of 120 pin rows hold, and the worst
  hold inside each copy is 0.138 ns against 0.140 ns in the partition's own timing.

so5, so6 and f4, the closing run
  ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``e719932`` rebuilt both levels from the
  committed files in 50 minutes (8 threads): synthesis, layouts, equivalence of the synthesized and final
  netlists, scan shift, the whole sign-off of each level, flat timing, the four-state run and the TopMetal2
  check. The layouts equal those of p5 and t4: the DEFs are identical, and the GDS files differ only in their
  dates. ``ddp_tap``: SIGNOFF PASS, 29 checks, setup +1.41 ns, hold +0.137 ns, 0.064% static drop, 38.9 mW, DRC
  with the kit's extra rules. ``ostia_ddp``: SIGNOFF PASS, 30 checks, setup +1.59 ns, hold +0.064 ns, 0.13% static
  drop, 174.2 mW, DRC without the extra rules. Flat timing: setup +1.41 ns and hold +0.064 ns, all 104 budget rows and 120 pin
  rows hold in both modes at both corners; the partitions' registers lead the top's by -0.026 to -0.009 ns
  (slow) and -0.012 to -0.005 ns (fast), and the worst hold inside each copy is 0.138 ns (func) and 0.149 ns
  (shift) at the fast corner. The partition's placed utilisation is 41.06%, the one pending row. The run wrote
  ``runs/signoff.csv`` (``runs/signoff/ddp_tap_release_1.0.txt``, ``ostia_ddp_release_1.0.txt``, ``flat_release_1.0.txt``).

h1, the hand-off build
  ``make handoff`` in the clean clone, brought forward from ``e719932`` to ``8a76565`` (hand-off scripts, pin
  file and records only, no design input; ``runs/signoff.csv`` as renewed by the closing run, hence "dirty" in
  the manifest), built 45 files from the closing run's layouts and read each back: the GDS and LEF of both
  levels in KLayout and the layout tool, and every Liberty view with its netlist and SPEF in static timing at
  each corner and mode, 18 sessions. The hub's pin file matched the routed DEF on all 220 pins. The top's
  abstract has 222 pins and blocks Metal1 to TopMetal2; the partition's has 64 pins and blocks Metal1 to
  TopMetal1.

x1, coupling on the reset nets
  ``make reset-coupling`` on the closing layout (the same DEF as t4) and on a copy of the top routed without
  the wide rule, both extracted with the kit's rules and their couplings kept. The 38 ruled nets:

  ==============================  ==============  ==============
  figure                          with the rule   without it
  ==============================  ==============  ==============
  mean coupling share             0.23            0.33
  worst coupling share            0.55            0.72
  largest single neighbour        0.29            0.35
  ==============================  ==============  ==============

  The largest single neighbour is the reset synchroniser's own second stage next to its output net, a net that
  changes only with the reset itself. A few nets came out with more coupling than without the rule, where the
  router took another path; the shares are a report, with no bound and no glitch simulation behind them.

d1, the kit's extra DRC rules on the top
  ``make drc-extra-ostia_ddp`` runs the top's sign-off configuration with the extra rules switched on, DRC only,
  on the final GDS of t4, whose content equals the release GDS (dates aside). The decks run flat over the
  whole die, partitions included, one thread each, four at a time. The run ended after 3 h 51 min in ERROR::

    error run: klayout exited with -9: no output; see build/signoff/drc_extra/ostia_ddp/drc/extra0.log

  The kernel killed extra deck 0 at 14:34 for lack of memory (13 GB resident) while the closing run and the
  other decks shared the machine, so that deck has not run. Extra decks 1 to 5, the well rules and the
  front-end rules reported no item. The main deck in this mode reported ``metal1_pin_Offgrid`` (Metal1 pin
  shapes off the 5 nm drawing grid), 4,096 items, which is the report's limit; every one lies inside the
  footprint of the ``RM_IHPSG13_1P_512x64`` history macro of one of the four partitions (for ``u_tap0`` at
  x 516.0 to 1,297.6 um, y 556.9 to 557.5 um, within the macro at 514.6 to 1,299.0 um), so they come from the
  kit's own macro layout, which the sign-off configuration otherwise keeps as a black box. No change was made
  for them. Deck 0 is to be run again alone, with the machine otherwise idle
  (``runs/signoff/ostia_ddp_drc_extra.txt``).

d2, the extra rules again, at the start of a session
  ``make drc-extra-ostia_ddp`` ran on the release 1.0 GDS as the first run of a session, while only short
  simulation, synthesis and layout-script runs shared the 47 GB machine. The command runs the extra decks flat
  over the whole die, five at once. Memory in use rose from 2.9 GB to 47.6 GB in the six minutes after the decks
  started (a sample every 30 s), and the kernel killed extra deck 0 seven minutes in, at 12.2 GB resident,
  with extra deck 2 at 11.5 GB beside it. The run was stopped there, after 15 minutes, since it could only end
  in ERROR. The decks that ran to the end in d1 took 0.4 to 2.6 hours each on one thread.

  Deck 0 holds 181 of the kit's front-end rules (wells, active, gate poly, implants, salicide, contacts). Run
  alone it needs more than 12 GB and, from the other decks' times, three hours or more; with four other decks
  beside it the whole run does not fit in this machine's memory. It is still to be run, on a machine with more
  memory or in a session given to it.

  A second try on the 1.1 GDS of so8 gave the command one core (``-j 1``). It then runs the kit's maximal deck
  whole, flat on one thread, after the well, front-end and main decks, not split into decks 0 to 5; from d1's
  deck times that is over 15 hours, so the run was stopped after eight minutes, in the well rules.

sp1, spare cells in the partition
  ``make eco-ddp_tap`` starts from the routed 1.0 partition, removes the fill, places 13 groups of nine spare
  cells (117 cells, 1.2% of the 9,607 logic cells) with 43 tie cells, routes only the 43 tie nets, fills again and
  writes the flow variant ``eco``. With the router left free, it jogged Metal2 wires of 30 neighbouring nets to
  reach the new pins; with the spares' pins kept off existing Metal2 it still jogged 2. Holding every other net
  as a special net while the tie nets route brought that to 0 of 11,746 nets. Sign-off on the result, with
  ``[frozen]`` against the 1.0 DEF (the sign-off command cannot read the flow's newer database format)::

    PASS frozen 7 of 7   cells_added=160 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=43
    PASS placement, routing (0 violations), antenna, slack (42 of 42), electrical (19 of 19)

  Setup stayed at +1.408 ns and hold at +0.137 ns. The stage takes under half a minute.

e2, the functional ECO of the top
  ``make eco-ostia_ddp`` takes the 1.1 synthesis into the routed 1.0 top. A first version compared the two
  synthesized netlists' cones by structure; synthesis restructures globally, so 786 cone ends differed and
  4,185 cells (three quarters of the top's logic) would have been copied. The patch now counts a cone end as
  unchanged when it matches in structure, or when 4,096 random patterns agree and an SMT solver proves it equal:
  742 were proved equal and 44 proved different. A second problem was the 1.0 layout's own repair, which had
  rebuilt logic (``remap`` cells): reusing the layout's nets by driver name gave a netlist that failed
  equivalence, so a layout net is now reused only where the solver proves it equal to the new net. The result
  is 48 new registers and 49 changed cone ends, 247 copied cells, and 200 cells of the old cones swept.

  The first sign-off of the result failed ``electrical`` (84 pins over the slew limit, 2 over the fanout of 8)
  and setup by 0.146 ns on ``ev_ready`` into the copied ``lost_events`` incrementer, whose ripple structure the
  1.0 repair had rebuilt. The repair of the touched paths now runs ``repair_design`` between two setup repairs
  and may buffer the ECO's own nets, with every other cell and net held. After that::

    PASS frozen, equiv, placement, routing (0 violations), slack, electrical   (19 min, routing 1,145 s)
    cells_added 656, cells_removed 200, cells_moved 0, cells_resized 0, nets_rerouted 759 (the ECO's count)

  ============================  =========  =========
  slack                         1.0        after ECO
  ============================  =========  =========
  setup, sign-off (slow)        +1.595     +0.380
  hold, sign-off (fast)         +0.064     +0.085
  ============================  =========  =========

  Setup fell by 1.2 ns because the copied cones keep synthesis's structure; the worst path is the same input to
  the same counter, and synthesis's own estimate for it fell from +0.79 to +0.10 ns with the filter. The ECO is
  repeatable: a second run gave the same netlist, DEF and chains.

o1, off-grid Metal1 pins
  ``make offgrid-ostia_ddp`` empties every ``RM_IHPSG13_*`` cell in a copy of the top's GDS and runs the kit's
  ``offgrid`` rule table on it, then counts off-grid Metal1 pin shapes by cell over the whole hierarchy of the
  original GDS. On the 1.0 GDS the kit's rules found no item without the macros (1,560,655 pin shapes checked,
  7 min, 1.4 GB). The count by cell found one off-grid pin shape, 1 nm off at all four corners, in the kit's
  cell ``RM_IHPSG13_1P_BLDRV``, placed 256 times in each ``RM_IHPSG13_1P_512x64``: 1,024 shapes and 4,096
  vertices in all, which is exactly what d1 reported, so that report had all of them. Every other cell has none.
  The counter was seen to fail (exit 1) on a small GDS with one off-grid pin in a design cell, and on one with an
  on-grid cell placed 2 nm off.

so7, so8 and f5, release 1.1
  ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 580fffa, on 8 threads, 58 minutes in all. It
  rebuilt both 1.0 layouts from the committed files and ``make release-1.0-check`` found each synthesized
  netlist, routed database, final DEF and partition view byte-identical to the release 1.0 build. The ECOs then
  made release 1.1 from those layouts, and the sign-off of each level judged the result with ``[frozen]``
  against its 1.0 DEF (``runs/signoff/ddp_tap_release_1.1.txt``, ``runs/signoff/ostia_ddp_release_1.1.txt``)::

    SIGNOFF PASS ddp_tap: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ostia_ddp: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen  7 of 7 (ddp_tap)   cells_added 160, cells_removed 0, cells_moved 0, nets_rerouted 43
    PASS  frozen  6 of 6 (ostia_ddp) cells_added 656, cells_removed 200, cells_moved 0, nets_rerouted 1,084

  ==================================  ==========  ==========  ==========  ==========
  figure                              ddp_tap     ddp_tap     ostia_ddp   ostia_ddp
                                      1.0 (so5)   1.1 (so7)   1.0 (so6)   1.1 (so8)
  ==================================  ==========  ==========  ==========  ==========
  setup slack, slow (ns)              +1.408      +1.408      +1.595      +0.380
  hold slack, fast (ns)               +0.137      +0.137      +0.064      +0.085
  cell area (um2)                     177,468     179,667     253,294     260,976
  wire length (mm)                    514.4       515.7       936         987
  power on the workload (mW)          38.9        38.9        174.2       174.4
  static IR drop                      0.064%      0.064%      0.13%       0.13%
  ==================================  ==========  ==========  ==========  ==========

  Flat timing (``runs/signoff/flat_release_1.1.txt``) passed in both modes at both corners with setup +0.405 ns and hold
  +0.083 ns, all 104 budget rows and all 120 partition pin rows holding in all four copies. The top's setup
  margin is the ECO's: the worst path runs from ``ev_ready`` through the copied ``lost_events`` logic (e2). The
  ECO's own router count of rerouted nets is 759; sign-off counts 1,084, since the router also moves wires of
  neighbouring nets at the top, where no net is held.

o2, off-grid Metal1 pins of release 1.1
  ``make offgrid-ostia_ddp`` on the top's 1.1 GDS from so8, in the same clone: the kit's ``offgrid`` table found
  no item with the SRAM macros emptied, and the count by cell again found 1,024 off-grid pin shapes (4,096
  vertices), all in ``RM_IHPSG13_1P_BLDRV`` inside the four ``RM_IHPSG13_1P_512x64`` macros, and none among the
  1,561,480 placed pin shapes outside them (825 more than in 1.0: the ECO's and the spare cells')::

    off-grid shapes: 1024 placed in all (4096 vertices), 1024 inside exempt macros, 0 outside them
    offgrid: kit's offgrid table without the macros exited 0, count by cell exited 0

h2, the hand-off of release 1.1
  ``make handoff`` in the clone of so7 and so8 built 47 files from the 1.1 layouts after their ECOs, the partition's
  1.1 views and both spare lists, and read every view back: GDS and LEF in KLayout and the layout tool (57,135
  instances of the partition and 109,989 of the top, each equal to its layout's components), and each Liberty with
  its netlist, SPEF and SDC in static timing at every corner and mode. The first attempt stopped at the manifest,
  whose script had no description for the spare lists; with that added the run passed. The manifest names the
  commit as ``580fffa`` with local changes, which are that script's fix and the renewed ``runs/signoff.csv``.

d3, the kit's maximal rules in hierarchical mode
  Sign-off's extra deck 0 could not run here (d1, d2), so its rules were run outside sign-off as a stand-in: the
  kit's own script with its maximal rule set, in deep (hierarchical) mode on 4 threads, on the top's 1.1 GDS of a
  build whose layout equals so8's (same DEF checksum; the GDS compared equal in KLayout). This is the first part
  of ``make drc-frontend-ostia_ddp``, run with the same options. The kit's script runs its main deck's pin and
  forbidden tables first (4 min, 2.1 GB, no item) and then the maximal deck whole, whose 272 rules hold the 131
  front-end rules of deck 0's families (wells, buried layer, active, thick oxide, gate poly, implants,
  salicide, contacts, devices, latch-up) and the back-end extra rules that decks 1 to 5 ran in d1::

    KLayout DRC run for maximum ruleSet completed in 8443.41 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.
    Maximum resident set size (kbytes): 3641516      Elapsed (wall clock) time: 2:25:05

  Every one of the 272 rules reported 0 errors, the kit's SRAM macros included. The same rules that sign-off runs
  flat on one thread a deck needed over 12 GB for deck 0 alone; hierarchical mode took 3.6 GB for the whole set.
  The target's second part, the main set's 14 front-end tables, did not run here; sign-off's main deck holds
  them and passed in so8. This is the project's own run of the kit's deck, not a sign-off result: sign-off's
  deck 0 has still not run on the top.


m1, the first metal-only ECO of release 1.2
  ``make metal-eco-ostia_ddp`` on the routed 1.1 top of the release 1.1 build: six spares (five of group 10, the
  ``a21oi_1`` of group 11), 19 touched nets routed on Metal2 and Metal3 with every other net held, 25 s in all.
  Sign-off ``--only frozen,goals`` passed ``[frozen]`` on the first run, every one of the eight held layers
  included; the goals check had only the four cell figures to judge in a partial run. The first patch had put the
  register's whole next state inside the frame's data-byte term, which the new synthesis does not: the
  configuration node's own byte counter and the front node's are equal only by sequence, so the cone proof found a
  difference (a counterexample with the two counters apart). The RTL now ORs the unmapped write in beside that
  term, which changes no reachable behaviour, and the proof passed.

m2, whole sign-off of the first 1.2 layout
  On the development build, with the 1.1 cases still in the bench folder while the 1.2 cases were being written:
  bench, mutants and gatesim failed on ``config`` as expected (its 1.2 expected outputs did not yet exist), and the
  partition's LVS item needs the partition's own sign-off beside the top's folder, which this folder did not have.
  Decisive: ``electrical`` failed on the patch. The address register's bit 0 and the 7..2 decode went to nine loads
  against the library's 8, and the write strobe, a ``nor2b_1`` whose new branch ran 94 um to group 11, reached
  0.53 ns of slew against 0.5::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst spare_11_a21oi_1/A1 0.5295 ns (at most 0.5)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst _06201_/Y 9 (at most 8), u_cfg.u_front.reg_address[0]$_DFFE_PP0P_/Q 9 (at most 8)

  Slack, frozen, equiv, rtl, routing, antenna and IR passed. The run was stopped in DRC, since the patch had to
  change.

m3, function checks of 1.2
  Sign-off ``--only lock,design,bench,coverage,mutants,gatesim`` with the patched bench and the 1.2 cases: all
  passed, 99.7% of lines and 98.6% of branches, 28 of 30 and 19 of 20 mutants caught, the survivors those of 1.0.

m4, the second patch
  Taps chosen within the fanout limit (address 0 from the decodes of address 1 and bits 7 to 1, the 1..15 and
  12..15 terms from bit 3, an 8..11 decode and the 7..4 decode) and spares chosen by estimated wire length: 18
  touched nets. Sign-off ``--only slack,electrical,frozen`` passed all three; setup +0.37995 ns, hold +0.084896 ns.

so9, so10 and f6, the first release run of 1.2
  ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit bc2a6c9, on 8 threads, 53 minutes: both
  release checks found the 1.0 and 1.1 builds byte-identical to their releases (20 files), and SIGNOFF PASS came
  for ``ddp_tap`` (30 checks) and ``ostia_ddp`` at 1.2 (31 checks); flat timing, the four-state runs and the
  TopMetal2 check passed. Reading the top's worst setup path against 1.1's showed it 2 fs short: +0.379950 ns
  against +0.379952, the same path (``ev_ready`` into ``lost_events[14]``). The only change along it was the
  clock net of ``clkbuf_9_0_0_clk``, 143.6447 fF in 1.1 and 143.6735 fF in 1.2: a new wire of the patch's second
  NAND, in group 11, ran beside it. Since release 1.2 must not lower the top's setup slack, the patch now names
  group 12's NAND, and the figures of this run were not kept.

m5, the second NAND from group 12
  The same patch with ``spare_12_nand2_1``: sign-off ``--only slack,electrical`` passed, and the worst setup path
  is again +0.379952 ns, hold +0.084896 ns, as in 1.1 (so8).

so11, the 1.1 top signed off again
  ``make signoff-1.1`` in the clone of so9 and so10, on the build that run left: SIGNOFF PASS for the 1.1 top,
  32 checks with ``record`` now compared (17 figures within 2% of ``runs/signoff.csv``), setup +0.379952 ns,
  hold +0.084896 ns (``runs/signoff/ostia_ddp.txt``). Commit 5cfeefb changes no 1.1 input.

so12, so13 and f7, release 1.2
  ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 5cfeefb, on 8 threads, 49 minutes. It rebuilt
  release 1.0 at both levels and the 1.1 ECOs, and ``make release-1.0-check`` and ``make release-1.1-check``
  found all 20 listed files byte-identical to their release builds; the metal-only ECO then made release 1.2
  (``runs/signoff/ddp_tap.txt``, ``runs/signoff/ostia_ddp_1_2.txt``, ``runs/signoff/flat.txt``)::

    SIGNOFF PASS ddp_tap: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ostia_ddp_1_2: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen  15 of 15 (ostia_ddp_1_2): ports, placement, base_layers, pins, pin_order, outline, clock_tree,
                  layer/Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1, TopVia2: 0 changes each
    PASS  goals   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)

  ==================================  ==========  ==========  ==========
  figure                              ddp_tap     ostia_ddp   ostia_ddp
                                      (so12)      1.1 (so8)   1.2 (so13)
  ==================================  ==========  ==========  ==========
  setup slack, slow (ns)              +1.407705   +0.379952   +0.379952
  hold slack, fast (ns)               +0.137291   +0.084896   +0.084896
  cell area (um2)                     179,667     260,976     260,976
  wire length (mm)                    515.7       986.6       987.1
  power on the workload (mW)          38.9        174.39      174.39
  static IR drop                      0.064%      0.13%       0.13%
  lines, branches covered             100%, 100%  99.7%,      99.7%,
                                                  98.6%       98.6%
  mutants caught                      27/30,      28/30,      28/30,
                                      19/20       19/20       19/20
  ==================================  ==========  ==========  ==========

  The ECO's figures (``build/ostia_ddp_1_2/figures.txt``): 0 cells added, removed, moved or resized, 18 nets
  rerouted, 6 spares used. Flat timing passed in both modes at both corners with setup +0.405 ns and hold
  +0.083 ns, all 104 budget rows and 120 pin rows holding in all four copies, as in f5. The four-state runs of
  ``core_reset`` and ``both_resets`` passed on the 1.2 RTL and on the final netlists of both levels
  (``make four-state``), and the TopMetal2 spacing check passed on the 1.2 GDS.

h3, the hand-off of release 1.2
  ``make handoff`` in the clone of so12 and so13, 150 s on 4 threads: 47 files from the partition's 1.1 layout
  and views and the top's 1.2 layout, every view read back (GDS and LEF in KLayout and the layout tool, 57,135
  instances of the partition and 109,989 of the top, each equal to its layout's components; each Liberty with its
  netlist, SPEF and SDC in static timing at every corner and mode). ``ostia_ddp_spares.tsv`` marks the six spares
  that 1.2 used with the release, the function and the net each drives. The manifest names the commit as
  ``5cfeefb`` with local changes, which are the renewed ``runs/signoff.csv`` and the README picture redrawn from
  the 1.2 layout.

ci14, a dry run of CI for release 1.2
  ``.ci/run`` in a clean clone of commit 5cfeefb with an empty environment and HOME: passed in 1,128 s. Besides
  the 1.0 layouts and the 1.1 ECOs it ran sign-off's function checks on the 1.2 top (bench with the 1.2 cases,
  coverage, mutants), the 1.2 sources and case-list check, the 1.2 synthesis and its proof, the metal-only ECO with
  its next-state proof, the proof of the 1.2 final netlist, the scan shift through it and sign-off's ``[frozen]``
  check (15 of 15).
