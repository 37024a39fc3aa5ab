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
