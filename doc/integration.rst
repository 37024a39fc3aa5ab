Integration
===========

Open items of the block are listed in the README (``README.md``, Closed and open). These notes describe release
2.0, which the hand-off carries: the partition's release 1.1 layout (layout p5 after its spare ECO) four times in
a new, smaller top, laid out afresh from ``rtl/`` with the function of release 1.2 (see Release 2.0). The 2.0
figures come from the release 2.0 run, ``make signoff`` in a clean clone of commit ``7c9d2ec``: the sign-off of
``ddp_tap`` (so14), of ``ostia_ddp`` at 2.0 (so15) and flat timing across both levels (f8). That run also rebuilt
releases 1.0, 1.1 and 1.2 and found every listed file byte-identical to its release build. The sections on 1.2
and 1.1 below keep their own runs, and so does every figure that a later section marks as that of 1.x: the 1.2
figures come from the release 1.2 run at commit ``5cfeefb`` (so12, so13, f7), the 1.1 figures from the release
1.1 run at commit ``580fffa`` (so7, so8, f5), and a figure that neither ECO changed names the 1.0 run that gave it
(so5, so6 and f4 at commit ``e719932``, or the layouts p5 and t4). The 150 MHz grade is described in Release 3.1,
which replaces 3.0 there, with the figures of the release 3.1 run (``make signoff`` in a clean clone of commit
``831724b``), and in Release 3.0 with its own. The half-rate derivative on single-port memories is
described in Release 4.0. Run names are those of ``runs/runs.rst``.

Release 4.0, the half-rate derivative
-------------------------------------

Release 4.0 is a derivative for slower machines: ``ostia_ddp_sp`` with four ``ddp_tap_sp`` partitions, on
single-port count and score-line memories, at the main part's 125 MHz. It has the main part's ports, pin order on
each edge, clocks, resets, ring, registers and scan chains, in a smaller die: 2,714.88 x 1,357.44 um (3.69 mm2,
against 5.60 mm2 for release 2.0), with the 166 hub pins on the south edge in the hub's order, centred on the
die's centre line at 4.80 um, and the 54 west pins at 1.68 um (2.52 um in the main part). ``make handoff-4.0``
writes the pin file of this outline (``ostia_ddp_pins.csv``), held to the routed DEF.

At the pins (``doc/interface.rst``, *Half-rate derivative*): the hub sends a line's 256 words two cycles apart,
word 0 with ``pix_sol``, one line every 576 cycles at the nominal rate (217 kHz). A word one cycle after an
accepted word is not taken, and a gap of more than one idle cycle ends the line short. Between lines the hub
leaves at least two cycles after word 255, and three to keep the line's last map word. The map stream carries a
word every second cycle; map word ``k`` of line ``L`` leaves 17 cycles after pixel word ``k`` of line ``L+1``
(593 cycles at the nominal line). Events, ring and scan are as in the main part.

``make handoff-4.0`` builds the hand-off into ``build/handoff_4_0/`` with 3.1's set of files and the top's views
one a mode and corner, which agree with flat timing at every port (``make view-check-4.0``). The notes on the
views under Release 3.1 apply. The clock insertion that the chip supplies with the 4.0 views:

.. list-table:: Clock insertion that the chip supplies with the 4.0 views (ns, the flat run's reference)
   :header-rows: 1

   * - clock
     - slow corner, early / late
     - fast corner, early / late
   * - ``clk`` (``scan_clk`` in shift mode)
     - 2.180 / 2.409
     - 0.956 / 1.056
   * - ``ring_clk``
     - 0.963 / 1.064
     - 0.458 / 0.506

The figures are those of the release build's views (run v2, within 14 ps of flat timing at every port, setup and
hold, both modes and corners); the hand-off of that build is run h8. Sign-off's power figure for
the derivative leaves out about a third of the single-port macros' accesses (``doc/power.rst``): size the chip's
supply for the accesses' figure, about 19 mW a partition and 90 mW for the top with its partitions on the
half-rate workload.

Release 3.1
-----------

Release 3.1 replaces 3.0 in the 150 MHz grade. It has 3.0's function and cycle behaviour at every port, 3.0's
outlines, pins, power grid, constraints and partition budgets, and draws less power: on the workload at 6.667 ns,
37.2 mW a partition (so27) and 171.5 mW for the top with its four partitions (so28), against 46.8 and 210.2 mW in
3.0. The partition writes a count macro only when its slice of the count word changes (``doc/spec.rst``,
*Counts*), which leaves out 59.2% of those writes on the workload. How much it saves depends on the web: a count
changes where a column's new bin differs from the one leaving its window, so a web that changes under the camera
all the time draws more. The bound is release 3.0's figure, since 3.1 never writes more often than 3.0 did; the held
case with the most bin changes, ``reset_sweep``, leaves out 23.1% of the writes and draws 26.0 mW a partition
over its run, whose lines come every 508 cycles (``doc/power.rst``, from ``make case-power`` on the 3.1 netlist). The power grid
is 3.0's and sized for that bound; the static drops are 0.072% and 0.115% against 1.5% allowed.

``make handoff-3.1`` builds the hand-off into ``build/handoff_3_1/`` with 3.0's set of files, and the top's timing
views written one a mode and corner, ``ostia_ddp_func_slow.lib``, ``ostia_ddp_func_fast.lib``,
``ostia_ddp_shift_slow.lib`` and ``ostia_ddp_shift_fast.lib``. These agree with flat timing of both levels within
50 ps at every port, setup and hold, in each mode at both corners (``make view-check-3.1``: within 14 ps, run v1;
``make view-check-2.0`` checks the same for release 2.0's layouts). Use them, not the per-corner
``ostia_ddp_slow.lib`` and ``ostia_ddp_fast.lib`` that the hand-off also carries for continuity with 3.0, which
mix both modes (design review W7). With them:

- The port budgets count from the clock at the block's registers, not at its ``clk`` pin. The chip clocks the
  registers that face the block's ports later than the block's clock pin by the insertion below: a virtual clock
  with that source latency for the ports, or a tree that takes the pin as a sink with that insertion. The figures
  are the arrival of the flat run's reference register (the register nearest the mean arrival), early and late.
- The views are written without the block's 5% cell derates, which the chip's timing applies to their arcs, and
  the chip credits no clock reconvergence below the block's clock pin: the views' slacks are the block's
  boundary slacks, which flat timing reads up to 0.16 ns better on the outputs (design review W12).
- ``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency`` of one core period, as in
  the block's constraints. Their checks in the views count from the pin without clock latency and hold only
  under that bound.

.. list-table:: Clock insertion that the chip supplies with the 3.1 views (ns, the flat run's reference)
   :header-rows: 1

   * - clock
     - slow corner, early / late
     - fast corner, early / late
   * - ``clk`` (``scan_clk`` in shift mode)
     - 2.584 / 2.856
     - 1.114 / 1.231
   * - ``ring_clk``
     - 0.956 / 1.057
     - 0.462 / 0.511

Flat timing of 3.1 at 6.667 ns leaves +0.236 ns of setup (``ev_ready`` into the event FIFO) and +0.070 ns of hold
at the fast corner (f13), with every partition budget holding in all four copies. The 3.1 top's tree clocks the
partitions 0.222 ns (slow) and 0.120 ns (fast) before its own registers (3.0: 0.103 and 0.080 ns), inside the
clock check's port skew allowance: the partitions set most of the mean arrival from which the port budgets count,
and a later partition cost the top's port paths their margin (``doc/floorplan.rst``, Release 3.1).

Release 3.0
-----------

Release 3.0 is a second speed grade of the same block: ``clk`` at 6.667 ns (150 MHz) in place of 8.0 ns
(125 MHz). Both levels are synthesized and laid out afresh from ``rtl/`` for the shorter period, with the
function, the cycle behaviour, the outlines and the pins of release 2.0. At one line every 320 cycles the block
takes lines at 469 kHz, which gives 0.1 mm resolution on a machine of up to about 2,810 m/min (390 kHz and
2,300 m/min at 125 MHz). Map word ``k`` of line ``L`` still leaves 16 cycles after pixel word ``k`` of line
``L+1``, so the pixel-to-map latency stays at 336 cycles against the bound of 340. The sections after this one
describe release 2.0; where 3.0 differs, this section says so.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - grade
     - views
     - built by
     - sign-off configurations
   * - 8.0 ns, release 2.0
     - ``build/handoff``
     - ``make handoff``
     - ``signoff/ddp_tap.toml``, ``signoff/ostia_ddp_2_0.toml``
   * - 6.667 ns, release 3.0
     - ``build/handoff_3_0``
     - ``make handoff-3.0``
     - ``signoff/ddp_tap_3_0.toml``, ``signoff/ostia_ddp_3_0.toml``

The two sets hold the same files and must not be mixed: the 3.0 top is built on the 3.0 partition, the 2.0 top
on the partition of release 1.1. ``make handoff-3.0`` fails where a functional timing session or a view finds
``clk`` at another period. In the development build (run h5) it read every view back and ran 18 timing sessions
with ``clk`` at 6.667 ns in each, and all 220 pins of the hub's pin file matched the routed layout.

What did not change at the boundary:

- The ports, the pins, their edges and layers, the hub's pin order and the outline. The 3.0 top is laid out in
  2.0's floorplan with 2.0's pin placement, and the hub's pin file is 2.0's table. Both 3.0 configurations hold
  ports, pins, pin order and outline to the 2.0 layouts in sign-off's ``[frozen]`` table.
- The port delays, in ns: ``pix_*`` 3.6 in, ``map_*``, ``ev_data`` and ``ev_valid`` 3.2 out, ``ev_ready`` 4.0 in,
  the ring 18.0 in and 16.0 out of its 40 ns and the scan chains 10.0 of 40 ns (Hub and DMA). The hub and the DMA
  therefore keep their own share of the cycle, and the block takes the whole 1.333 ns that the period loses.
- The register ring and ``ring_clk``, the scan ports and shift at 40 ns, the resets and their minimum length of
  200 ns, and the memories' tied pins. Scan is inserted afresh in both 3.0 layouts, so the chains' lengths are
  those of the 3.0 scan reports, while each chain keeps its ports and its clock.

The grade is chosen in the constraints. ``constraints/ostia_ddp.sdc`` and ``constraints/ddp_tap.sdc`` take the
period from ``CLK_PERIOD_NS``, a Tcl variable ``::CLK_PERIOD_NS`` set before the file is read or else the
environment, and use 8.0 when neither is set. Any other value than 8.0 or 6.667 stops the file with an error. The
per-mode SDCs of the 3.0 hand-off are written resolved at 6.667 ns, and 2.0's at 8.0 ns (see Clocks). A chip flow
that reads ``constraints/ostia_ddp.sdc`` itself must set the variable for 3.0. At 6.667 ns the top's bounds on its
crossings, among them the reset pins' ``set_max_delay`` of one core period, tighten to 6.667 ns. No exception is
new, and no limit is eased.

One RTL unit changed. The event FIFO (``rtl/ddp_event_fifo.sv``) forms every enable and next value for both
levels of ``ev_ready``, which then selects between them late in the cycle. ``make equiv-unit-3.0`` proves it
equal to release 2.0's unit (``rtl/release_2.0/ddp_event_fifo.sv``, kept byte for byte for the 1.x and 2.0
builds) from reset, with ``scan_en`` free. The two differ only in states that no reset reaches, as
``doc/verification.rst`` (Release 3.0) explains.

The clock trees follow 2.0's plan, with one delay cell (``sg13g2_dlygate4sd2_1``) added after the tree at two
places:

- In the partition, in front of the clock pins of the 64 registers that take the history macro's read data. The
  macro gives its data 6.77 ns after its clock at the slow corner with derate, and the tree clocks the macro about
  0.7 ns before those registers; the cell moves them later still.
- At the top, in front of the clock pin of each of the event FIFO's 15 entry clock gates. Their enables take
  ``ev_ready``, whose 4.0 ns budget counts from the mean clock arrival at the registers, while the gates sat about
  1.1 ns early in the tree.

``doc/floorplan.rst`` (Release 3.0) gives the effect of each on setup and hold. The 3.0 layouts have trees of
their own, so the insertion figures under Clocks are 2.0's; the 3.0 figures are those of the 3.0 views and the
3.0 flat timing (run f11). On the workload at 6.667 ns the release run's sign-off gives 46.8 mW a partition (so22)
and 210.2 mW for the top with its four partitions (so23), against 38.9 and 174.6 mW at 8.0 ns, and static drops of
0.072% and 0.115% against 1.5% allowed at each level. Flat timing at 6.667 ns leaves +0.327 ns of setup and +0.015
ns of hold at the fast corner.

Note that the top's own Liberty views of the 3.0 and 2.0 hand-offs (``ostia_ddp_slow.lib``, ``ostia_ddp_fast.lib``)
are no timing sign-off of the block. Timed alone in a harness from the ideal edge (run h5), they showed -1.69 ns
of setup and -2.36 ns of hold for 3.0, and +0.20 and -1.88 ns for 2.0. Timed from the flat run's reference, as the
views must be, they still miss flat timing by up to 1.96 ns on 38 port checks and leave the ``scan_in`` ports
untimed: each mixes both modes with the test controls free, and counts the resets' checks through the tree
(design review W7). Release 3.1's views, one a mode and corner, cure that; ``make view-check-2.0`` writes and
checks such views for release 2.0's layouts. Otherwise time the block with the partitions' views and the netlists
and SPEF of both levels, or flat.

Release 2.0.1
-------------

Release 2.0.1 changes no view: the GDS, abstracts, timing views, netlists, SPEF, SDC, spare lists and pin file
of release 2.0 stand. A rebuild gives the layouts, netlists, abstract and timing views byte for byte (``make
release-2.0-check``; the GDS files carry their writing date). The specification now bounds the time until
``COMMIT_PENDING`` clears after a commit's line start (*Configuration*), so that software can wait that long
before its next front-node write instead of polling ``STATUS``: 19 ``clk`` and 8 ``ring_clk`` periods at most.

Release 2.0
-----------

Release 2.0 puts the 1.1 partition, unchanged, four times into a top of 5.60 mm2 instead of 6.18 mm2. The top is
synthesized and laid out afresh from ``rtl/``, which now holds the change of release 1.2 in its base layers, so
software sees exactly what it saw in 1.2 (see Release 1.2). For the chip's floorplan, everything that hangs on
the outline moves: the die's edges, the partitions, the score-line macros, every pin and the TopMetal2 straps.
``doc/floorplan.rst`` (Top of release 2.0) derives the new outline.

What did not change:

- The ports, their edges and the hub's pin order on each edge. Sign-off's frozen check compares the 2.0 layout
  with 1.2's and finds no change in either (so15).
- The function and the cycle behaviour at every port. The 2.0 synthesis is byte-identical to the 1.2 synthesis.
  It is proved equal to the 1.2 RTL and to the 2.0 RTL, and the final netlist to the 2.0 RTL, each with
  ``scan_en`` held at 0 as for 1.1 and 1.2. The bench passes the 1.2 cases on the RTL and on the final netlist
  (so15).
- The partition: its 1.1 layout, abstract, Liberty views, SPEF, spare list and scan chains. The release check
  found its layout database, DEF, abstract and Liberty views byte-identical to 1.1's, and so14 signs it off again.
- The budgets and constraints: ``constraints/ostia_ddp.sdc``, ``constraints/ddp_tap.sdc``, the partition port
  budgets of ``doc/budgets.rst`` and the limits of both levels. Every one of the 104 budget rows and 120 pin rows
  holds in all four copies in flat timing (f8).
- Resets, clock periods, the register ring and the memories' tied pins.

The top's own figures, 1.2 against 2.0 (coordinates in um from the die's south-west corner, which stays at the
origin; the core keeps its margins of 10.08 um at the sides and 11.34 um at the south edge):

.. list-table::
   :header-rows: 1
   :widths: 24 28 32 16

   * - figure
     - 1.2
     - 2.0
     - runs
   * - die
     - 3,515.52 x 1,757.76 (6.18 mm2)
     - 3,346.56 x 1,673.28 (5,599,732 um2)
     - so13, so15
   * - core
     - 10.08, 11.34 to 3,505.44, 1,746.36
     - 10.08, 11.34 to 3,336.48, 1,659.42
     - so13, so15
   * - spine
     - x 1,479.84 to 2,035.68 (555.84 wide)
     - x 1,479.84 to 1,866.72 (386.88 wide)
     - t4, so15
   * - row channel (39.90 high)
     - y 980.70 to 1,020.60
     - y 893.76 to 933.66
     - t4, so15
   * - south strip
     - y 11.34 to 254.94 (243.60 high)
     - y 11.34 to 168.00 (156.66 high)
     - t4, so15
   * - ``u_tap0``, origin and orientation
     - 10.08, 254.94, R0
     - 10.08, 168.00, R0
     - t4, so15
   * - ``u_tap1``
     - 2,035.68, 254.94, MY
     - 1,866.72, 168.00, MY
     - t4, so15
   * - ``u_tap2``
     - 10.08, 1,020.60, MX
     - 10.08, 933.66, MX
     - t4, so15
   * - ``u_tap3``
     - 2,035.68, 1,020.60, R180
     - 1,866.72, 933.66, R180
     - t4, so15
   * - ``u_kernel.u_row0.u_macro``
     - 776.64, 97.97, R0, in the strip, pins south
     - 1,486.08, 51.34, R90, upright in the lower spine, pins east
     - t4, so15
   * - ``u_kernel.u_row1.u_macro``
     - 2,035.68, 97.97, R0, in the strip, pins south
     - 1,723.68, 51.34, R270, upright in the lower spine, pins west, 100.63 um from ``u_row0``
     - t4, so15
   * - south pins, centre line
     - x 1,757.76
     - x 1,673.28
     - so13, so15
   * - south pins, ``pix_valid`` to ``ev_data[63]``
     - x 1,361.76 to 2,153.76
     - x 1,277.28 to 2,069.28
     - so13, so15
   * - west pins, pitch and heights
     - 3.36 um, y 12.60 to 204.12
     - 2.52 um, y 12.60 to 156.24
     - so13, so15
   * - TopMetal2 straps
     - 19 pairs, VDD centred at y 36.84 + 90k
     - 18 pairs, VDD centred at y 39.84 + 90k
     - so13, so15
   * - TopMetal1 straps in strip and spine
     - 4 um wide, 4 um apart, 75.6 um pitch, with Metal5 over the score-line macros
     - 3 um wide, 3 um apart, 37.8 um pitch, no Metal5 straps
     - so13, so15
   * - static drop of the top, VDD and VSS (limit 1.5%)
     - 0.134%, 0.099%
     - 0.078%, 0.076%
     - so13, so15
   * - ``clk`` insertion to the top's registers, slow and fast
     - 2.235, 0.958 ns
     - 2.296, 1.006 ns
     - f7, f8
   * - copies' mean ``clk`` arrival against the top's, slow and fast
     - -0.037 to -0.020, -0.016 to -0.009 ns
     - +0.065 to +0.072, +0.035 to +0.038 ns
     - f7, f8
   * - setup slack of the top (slow), hold slack (fast)
     - +0.380, +0.085 ns
     - +1.140, +0.049 ns
     - so13, so15
   * - flat timing, setup and hold
     - +0.405, +0.083 ns
     - +1.096, +0.039 ns
     - f7, f8
   * - power on the workload, whole block
     - 174.39 mW
     - 174.63 mW
     - so13, so15
   * - reset nets on the wide rule
     - 38 of 419
     - 48 of 434
     - t4, so15
   * - top's spare cells
     - 16 groups, 144 cells and 48 ties, 6 used
     - 16 groups, 144 cells and 50 ties, none used
     - so13, so15
   * - top's scan chains 0, 1 and 2
     - 1,169, 1,212 and 151 flip-flops
     - 1,191, 1,190 and 151 flip-flops
     - so13, so15
   * - longest chain, load time at 40 ns
     - 1,212, 48.5 us
     - 1,191, 47.6 us
     - so13, so15

The outline. The die is narrower by 168.96 um and lower by 84.48 um. The partitions keep their orientations and
their 10.08 um margin to the die's west and east edges, and the spine between the two columns narrows from 555.84
to 386.88 um, so the east column moves 168.96 um west. Both rows of partitions move 86.94 um down with the lower
south strip, so the core's north margin grows from 11.40 to 13.86 um. The score-line macros no longer lie in the
strip: they stand upright in the lower spine with their pin edges facing each other across the 100.63 um kernel
channel, and their tops end 6.35 um below the lower partitions' pin band. Outline and Pins below give the 2.0
figures in full.

The pins. Every pin keeps its edge, layer, size and order. The south pins keep their 4.80 um pitch and their
offsets from the die's centre line, which ``doc/pin_order.rst`` lists, but the centre line moves from x 1,757.76 to
x 1,673.28 with the narrower die, so every south pin lies 84.48 um further west than in 1.x. The west pins stand
2.52 um apart instead of 3.36 um, so that all 54 stay within the south strip: the n-th slot from the south (n = 0
to 57, with the same four empty slots as in 1.x) is at y = 12.60 + 2.52 n um, from ``scan_in[0]`` at 12.60 um to
``ring_out_data[7]`` at 156.24 um (``clk`` at 100.80 um). ``flow/ostia_ddp/pin_order.py --release 2.0`` places
them. ``make handoff`` writes the hub's pin file ``build/handoff/ostia_ddp_pins.csv`` from the same script and the
2.0 floorplan, and checks it against the routed DEF with ``scripts/check_pin_order.py``.

Power. The TopMetal2 straps keep their width, spacing and pitch (10 um, 6 um apart, 90 um) and the rule that places
them, the first offset from 20 um up that keeps them clear of the partitions' north and south edges. On the 2.0
outline that offset is 28.5 um from the core's south edge (25.5 um in 1.x), so every strap lies 3 um higher above
the die's south edge than in 1.x, and the lower die holds 18 pairs instead of 19 (Supply gives the positions, from
the build's ``ostia_ddp_2_0/floorplan/floorplan.tcl`` and the DEF). TopMetal1 in strip and spine has twice as many,
narrower straps, at a pitch that puts a VDD strap over every ``VDD!`` stub of the upright macros, and the macros'
Metal4 bars join TopMetal1 by via stacks, without the Metal5 straps of 1.x. The static drop stays shared as in 1.x,
1.5% in the top and 1.5% in each partition.

Clocks. The tree still runs from the west pin along the strip and up the spine to the four partition clock pins,
but as routed it clocked the copies' registers before the top's, the reverse of 1.x. The balance stage therefore
puts one ``sg13g2_buf_1`` in front of each partition's clock pin. In 1.x it would have delayed the top's own
branches, and on the 1.0 layout it found nothing to do. In flat timing (f8) the copies' registers now come 0.065 to
0.072 ns after the top's at the slow corner and 0.035 to 0.038 ns after them at the fast corner, and the top's
registers see ``clk`` 2.296 ns (slow) and 1.006 ns (fast) after the pin, against 2.235 and 0.958 ns in 1.x. Clocks
gives every figure.

Resets, spares and scan. The reset nets longer than 100 um are still routed at twice the width and spacing: 45 of
the 434 reset nets at global routing, 48 nets in the final layout. The top has new spare cells in the same 16
groups of nine (144 cells, 33 ``sg13g2_tielo`` and 17 ``sg13g2_tiehi``) at new positions, which
``ostia_ddp_spares.tsv`` lists in the 1.1 format of five columns; none is used. Groups 0 to 7 and 13 to 15 stand in
the strip, groups 8 to 12 in the spine above the macros. Scan was inserted afresh, so the top's chains have new
lengths (Scan). The scan shift simulation of the release run passed through all 15 chains of the 2.0 final netlist.

The sources that make each release:

- ``rtl/`` is the RTL of release 2.0 (``designs/ostia_ddp_2_0.json``, ``signoff/ostia_ddp_2_0.toml``).
- ``rtl/release_1.1`` keeps ``ddp_cfg.sv`` as release 1.1 had it; the 1.1 top (``designs/ostia_ddp.json``) reads
  it in place of ``rtl/ddp_cfg.sv``, and so does the partition's bench.
- ``rtl/release_1.0`` keeps the units that 1.1 changed as 1.0 had them.
- Release 1.2 is a copy of the 1.1 sources with ``eco/release_1.2.patch`` applied, made in
  ``build/release_1.2/src`` by ``make release-1.2-sources`` (``designs/ostia_ddp_1_2.json``).

Release 1.2
-----------

Release 1.2 makes a front-node write to an address without a writable register set ``WRITE_DROPPED``
(``doc/spec.rst``, Changes after the freeze; ``doc/interface.rst``). For software, a write to 0x00, 0x0C to
0x0F or 0x11 to 0xFF at the front node now leaves ``STATUS`` bit 2 set until a ``STATUS`` write with bit 2 clears
it; nothing else a driver sees changes.

The sources follow the masks. Release 1.2's RTL and test changes are the patch ``eco/release_1.2.patch``, which
``make release-1.2-sources`` applies to a copy of the 1.1 sources in ``build/release_1.2/src``;
``designs/ostia_ddp_1_2.json`` describes that top, and its synthesis is what the 1.2 netlist is proved against.
At 1.2, ``rtl/`` held the RTL of the base layers, that is of release 1.1. Release 2.0 says which sources make
each release now.

The change is in metal alone. Every cell of the 1.1 top keeps its place, fill included, the partition is the
1.1 partition, and of the masks only Metal1 to Metal3 and Via1 and Via2 are redrawn; Metal4 and above, with their
vias, and the power grid are those of 1.1. Ports, pins, pin order, outline, the clock tree and the partitions'
abstracts are unchanged, and sign-off's frozen check finds all of them so (so13). The hub's pin file of the 1.2
hand-off (run h3) matched the 1.2 layout. The partition's views, budgets and Liberty are those of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.1
     - 1.2
     - runs
   * - setup slack of the top, slow corner
     - +0.380 ns
     - +0.380 ns
     - so8, so13
   * - hold slack of the top, fast corner
     - +0.085 ns
     - +0.085 ns
     - so8, so13
   * - flat timing, setup and hold
     - +0.405, +0.083 ns
     - +0.405, +0.083 ns
     - f5, f7
   * - power on the workload, whole block
     - 174.39 mW
     - 174.39 mW
     - so8, so13
   * - longest scan chain, load time at 40 ns
     - 1,212, 48.5 us
     - 1,212, 48.5 us
     - so8, so13

In the 1.2 hand-off, ``ostia_ddp_spares.tsv`` had three more columns: the release that used a spare (``1.2``),
its function in the patch, and the net it drives. Six of the 1.1 top's 144 spares are used (``doc/floorplan.rst``,
Spares used in release 1.2); the partition's spare list is that of 1.1. The 2.0 top has spares of its own, none
used (see Release 2.0).

Release 1.1
-----------

Release 1.1 adds a minimum event size to the top (``doc/spec.rst``, Changes after the freeze) and spare cells to
both levels. For software there are two new registers of the front node (``doc/interface.rst``): ``EV_MIN`` at
0x0B (rw, bits 3:0) and the snapshot ``FILTERED_EVENTS`` at 0x18 (low byte) and 0x19 (high byte). ``EV_MIN``
takes effect with a commit, like the thresholds; its default of 0, like 1, keeps every event, as release 1.0 did.

Nothing at the block's boundary changed: ports, pins, pin order, outline and the partitions' abstract pins are
those of release 1.0, and so are the clock tree's buffers and the power grid (the 48 new flip-flops hang on
existing leaves). Sign-off's frozen check compares each level
with its 1.0 layout and finds none of them changed (so7, so8), and the hub's pin file matched the 1.1 layout on
all 220 pins. The partition keeps its logic as well. The top's ECO added 48 flip-flops and rebuilt the logic in
front of the registers that the change touches, with no existing cell moved.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0
     - 1.1
     - runs
   * - setup slack of the top, slow corner
     - +1.59 ns
     - +0.38 ns
     - so6, so8
   * - hold slack of the top, fast corner
     - +0.064 ns
     - +0.085 ns
     - so6, so8
   * - flat timing, setup and hold
     - +1.41, +0.064 ns
     - +0.405, +0.083 ns
     - f4, f5
   * - ``clk`` insertion to the top's registers, slow and fast
     - 2.222, 0.953 ns
     - 2.235, 0.958 ns
     - f4, f5
   * - power on the workload, whole block
     - 174.21 mW
     - 174.39 mW
     - so6, so8
   * - longest scan chain, load time at 40 ns
     - 1,169, 46.8 us
     - 1,212, 48.5 us
     - t4, so8

The new logic sits on the path from ``ev_ready`` into the lost-event counter, which was already the worst in
1.0 (see Hub and DMA). The partition's timing, power and static drop are those of 1.0 (so5 and so7 agree).

Each level leaves spare cells in its base layers for later metal-only changes: groups of nine (a scan flop,
``mux2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``nand2_1``, ``nor2_1``, ``buf_2``, ``inv_2``) with their inputs
tied and their outputs open; the spare flops are in no scan chain. ``doc/floorplan.rst`` (Spare cells) gives
the mix and the placement. The hand-off lists every spare and tie cell in
``build/handoff/ddp_tap/ddp_tap_spares.tsv`` and ``build/handoff/ostia_ddp/ostia_ddp_spares.tsv``, one line a
cell, tab-separated, after a header line: instance, cell, x and y of the lower left corner in um from the level's
south-west corner, and orientation. The partition's list is in the partition's own coordinates and holds for
each of the four copies; the top's list holds the top's own cells only.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - groups
     - spare cells
     - tie cells
   * - ``ddp_tap`` (each copy)
     - 13
     - 117
     - 43 (28 low, 15 high)
   * - ``ostia_ddp``, 1.1 and 1.2
     - 16
     - 144
     - 48 (32 low, 16 high)
   * - ``ostia_ddp``, 2.0 (so15)
     - 16
     - 144
     - 50 (33 low, 17 high)

Outline
-------

``ostia_ddp`` is a 2:1 rectangle whose long south edge abuts the stream hub. Its north and east edges face other
blocks. In release 2.0, ``flow/ostia_ddp_2_0/floorplan.py`` derives every position below from the partition's
abstract and the score-line macro's LEF and writes them to the build's ``ostia_ddp_2_0/floorplan/floorplan.tcl``.
All coordinates are in um from the block's south-west corner. The figures are those of the 2.0 layout that so15
signs off; Release 2.0 gives the 1.x outline beside them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - value
     - run
   * - die
     - 3,346.56 x 1,673.28 (5,599,732 um2, 5.60 mm2)
     - so15
   * - core
     - 10.08, 11.34 to 3,336.48, 1,659.42
     - so15
   * - partition outline (``ddp_tap``)
     - 1,469.76 x 725.76
     - p5, unchanged in so7 and so14
   * - spine
     - x 1,479.84 to 1,866.72 (386.88 wide)
     - so15
   * - kernel channel, between the score-line macros' pin edges
     - x 1,623.05 to 1,723.68 (100.63 wide)
     - so15
   * - row channel
     - y 893.76 to 933.66 (39.90 high)
     - so15
   * - south strip
     - y 11.34 to 168.00 (156.66 high)
     - so15

The instances of the 2.0 layout:

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 36

   * - instance
     - orientation (DEF)
     - origin
     - covers
   * - ``u_tap0``
     - R0 (N)
     - 10.08, 168.00
     - x 10.08 to 1,479.84, y 168.00 to 893.76
   * - ``u_tap1``
     - MY (FN)
     - 1,866.72, 168.00
     - x 1,866.72 to 3,336.48, y 168.00 to 893.76
   * - ``u_tap2``
     - MX (FS)
     - 10.08, 933.66
     - x 10.08 to 1,479.84, y 933.66 to 1,659.42
   * - ``u_tap3``
     - R180 (S)
     - 1,866.72, 933.66
     - x 1,866.72 to 3,336.48, y 933.66 to 1,659.42
   * - ``u_kernel.u_row0.u_macro``
     - R90 (W)
     - 1,486.08, 51.34
     - x 1,486.08 to 1,623.05, y 51.34 to 754.17
   * - ``u_kernel.u_row1.u_macro``
     - R270 (E)
     - 1,723.68, 51.34
     - x 1,723.68 to 1,860.65, y 51.34 to 754.17

The orientations turn every partition's pins towards the spine, where it crosses the row channel. The two
score-line macros stand upright in the lower spine, ``u_row0`` with its pins to the east and ``u_row1`` with its
pins to the west, facing each other across the kernel channel. Their tops end 6.35 um below the lower partitions'
pin band. The layout and the reasons behind it are in ``doc/floorplan.rst`` (Top of release 2.0).

Pins
----

Every signal pin of the block is on the south or the west edge, 220 in all, in the order and on the edges of 1.x;
the figures below are those of the 2.0 layout (so15). ``flow/ostia_ddp/pin_order.py --release 2.0`` places them
and writes ``doc/pin_order.rst``, which lists each pin with its offset. The hand-off build (``make handoff``)
writes the same positions as ``build/handoff/ostia_ddp_pins.csv``, one line a pin: name, edge, offset from the
south-west corner, layer and width, and checks them against the routed DEF (``scripts/check_pin_order.py``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - edge
     - pins
     - layer
     - pitch (um)
     - contents
   * - south
     - 166
     - Metal2
     - 4.80
     - pixels, map and events in the hub's order, centred on the die's centre line (x 1,673.28; 1,757.76 in 1.x)
   * - west
     - 54
     - Metal3
     - 2.52 (3.36 in 1.x)
     - scan, test controls, resets, clocks and the ring, at heights 12.60 to 156.24 (12.60 to 204.12 in 1.x),
       within the south strip; the west ends of the TopMetal2 supply straps
   * - north
     - none
     -
     -
     -
   * - east
     - none
     -
     -
     - only the east ends of the TopMetal2 supply straps (see Supply)

South pins are 0.2 um wide and 1.0 um deep from the die edge; west pins are 1.0 um deep and 0.2 um high.

South edge, west to east (each pin 84.48 um west of its 1.x position):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - first pin, x (um)
     - last pin, x (um)
   * - ``pix_valid``, ``pix_sol``
     - 1,277.28
     - 1,282.08
   * - ``pix_data``, for each bit ``b`` from 0 to 15: ``[b]``, ``[16+b]``, ``[32+b]``, ``[48+b]``
     - 1,286.88 (``pix_data[0]``)
     - 1,589.28 (``pix_data[63]``)
   * - ``map_valid``, ``map_sol``
     - 1,594.08
     - 1,598.88
   * - ``map_data[0]`` to ``map_data[31]``
     - 1,603.68
     - 1,752.48
   * - ``ev_valid``, ``ev_ready``
     - 1,757.28
     - 1,762.08
   * - ``ev_data[0]`` to ``ev_data[63]``
     - 1,766.88
     - 2,069.28

West edge, south to north: ``scan_in[0..14]``, ``scan_out[0..14]``, ``scan_en``, ``test_mode``, ``rst_n``,
``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0..7]``, ``ring_out_valid``,
``ring_out_data[0..7]``. An empty slot lies on either side of each clock and between ``test_mode`` and
``rst_n``. Slot n from the south is at y = 12.60 + 2.52 n um: ``scan_in[0]`` at 12.60, ``rst_n`` at 95.76,
``clk`` at 100.80, ``ring_clk`` at 105.84, ``ring_rst_n`` at 110.88 and ``ring_out_data[7]`` at 156.24.

Routing over the block
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - layers
     - used by the block
     - open to the chip
   * - Metal1 to TopMetal1
     - the whole die: partitions (Metal1 to Metal5 signals, TopMetal1 grid, obstructed over their outlines in
       their abstract), the top's signals on Metal2 to TopMetal1, its Metal1 rails and TopMetal1 straps
     - nothing
   * - TopMetal2
     - 18 VDD and 18 VSS straps across the whole width (19 of each in 1.x), no signal
     - the bands between the strap pairs

The free TopMetal2 bands of 2.0 are 64 um high between two pairs, 34.84 um at the south edge (below the first VDD
strap) and 82.44 um at the north edge (above the last VSS strap); in 1.x they were 64, 31.84 and 79.92 um. A chip
line that runs beside a strap for more than 50 um keeps 5 um from it, because the straps are 10 um wide (the kit's
TM2.bR). The release run's check of the 2.0 GDS found no TopMetal2 line under 5 um from a wide line over more than
50 um. A chip supply strap on TopMetal2 must not cross the block: it would cross the straps of both nets.

Supply
------

The block's supply pins are its TopMetal2 straps. They run east to west over the whole die, 10 um wide, in
pairs of one VDD and one VSS strap 6 um apart, at a pitch of 90 um (``flow/ostia_ddp_2_0/pdn.tcl``, with the
values that ``flow/ostia_ddp_2_0/floorplan.py`` writes to ``floorplan.tcl``). Each strap is a pin shape over its
whole length and has a 2 um pin shape at each end as well (54 shapes a net; 57 in 1.x), so the chip joins them at
the west or the east edge. They reach the partitions' TopMetal1 pins by vias alone. In strip and spine the top's
TopMetal1 straps are 3 um wide, 3 um apart, at a pitch of 37.8 um (4 um, 4 um and 75.6 um in 1.x). The straps of
the 2.0 layout (so15):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - net
     - strap centres, y (um)
     - first strap, y (um)
     - last strap, y (um)
   * - VDD
     - 39.84 + 90k, k = 0 to 17
     - 34.84 to 44.84
     - 1,564.84 to 1,574.84
   * - VSS
     - 55.84 + 90k, k = 0 to 17
     - 50.84 to 60.84
     - 1,580.84 to 1,590.84

In 1.x the centres were 36.84 + 90k (VDD) and 52.84 + 90k (VSS), k = 0 to 18.

The static drop of 3% per rail is split inside the block into 1.5% in the top and 1.5% in each partition
(``signoff/ostia_ddp.limits.toml``, which the 2.0 configuration includes, and ``signoff/ddp_tap.limits.toml``).
Both levels are checked with ideal supplies at their pins, the top at its TopMetal2 straps. The chip's own drop up
to the straps therefore comes on top of the block's 3%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - measured
     - run
   * - static drop, top (from the TopMetal2 straps)
     - 1.5%
     - 0.078% (VDD), 0.076% (VSS)
     - so15
   * - static drop, each partition (from its TopMetal1 pins)
     - 1.5%
     - 0.060% (VDD), 0.064% (VSS)
     - so14
   * - power on the workload, whole block
     -
     - 174.63 mW
     - so15
   * - power on the workload, one partition (included above)
     -
     - 38.88 mW
     - so14

The power counts the workload's activity from a simulation without cell delays, so glitch power is left out.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 8.0 ns
     - core, functional mode
   * - ``scan_clk``
     - ``clk``
     - 40 ns
     - scan shift
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - register ring, both modes; asynchronous to ``clk``

Every port budget counts from the mean clock arrival at the top's registers. ``constraints/ostia_ddp.sdc`` takes
that reference from sign-off's ``at_mean_arrival``, which names the register whose clock arrival lies nearest the
mean as the ``-reference_pin`` of each port delay. The hand-off's SDCs are resolved, one a level and mode, so a
chip's timer reads them without sign-off's files. A timing session on the delivered netlist and its extraction at
the slow, typical and fast corners writes each with every clock, delay, load, driver, exception and case setting
as a number, and with the register nearest the mean at all three corners as reference. The top's tree is
balanced so that the partitions' registers and the top's are clocked together (``doc/budgets.rst``, Clock
balance). In 2.0 the tree runs from the west pin along the strip and
up the spine to the four partition clock pins at the spine's crossing with the row channel. As routed, it clocked
the copies' registers 0.143 ns (slow corner) and 0.085 ns (fast corner) before the top's, the reverse of 1.x, so
the balance stage put one ``sg13g2_buf_1`` in front of each partition's clock pin, which left the copies 0.007 and
0.028 ns ahead (``clock_balance.rpt`` of the layout that so15 signs off). The stage measures on the flow's own
extraction. Flat timing on sign-off's extraction (f8) finds the copies later instead: on ``clk`` each copy's mean
lies 0.065 to 0.072 ns after the top's at the slow corner and 0.035 to 0.038 ns after it at the fast corner, more
than the stage's tolerance of 30 ps. Every budget row still holds there. The chip's clock tree should therefore
treat the ``clk`` and ``ring_clk`` pins as sinks with the insertion of the top's registers below, so that the hub's
and the DMA's registers see the same edge: on ``clk`` 2.296 ns at the slow corner and 1.006 ns at the fast corner,
on ``ring_clk`` 1.188 ns and 0.547 ns (f8). The balance covers ``clk`` only; on ``ring_clk`` the copies' registers
are clocked from 0.299 ns to 0.020 ns before the top's at the slow corner, and every ring budget of the partitions
holds in flat timing (f8).

Insertion from the block's pin to the registers in release 2.0, mean over each group, in ns:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 10 10 10 14 10

   * - clock
     - corner
     - top's registers
     - ``u_tap0``
     - ``u_tap1``
     - ``u_tap2``
     - ``u_tap3``
     - reference
     - run
   * - ``clk``
     - slow
     - 2.296
     - 2.368
     - 2.361
     - 2.363
     - 2.363
     - 2.338
     - f8
   * - ``clk``
     - fast
     - 1.006
     - 1.044
     - 1.041
     - 1.042
     - 1.042
     - 1.030
     - f8
   * - ``ring_clk``
     - slow
     - 1.188
     - 0.908
     - 1.039
     - 1.168
     - 0.889
     - 1.041
     - f8
   * - ``ring_clk``
     - fast
     - 0.547
     - 0.435
     - 0.483
     - 0.543
     - 0.425
     - 0.485
     - f8

.. figure-source: build/flat/{func,shift}_{slow,fast}/summary.tsv (mean_arrival_*, reference_arrival_*)

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. ``scan_clk`` has the same insertion as
``clk`` (shift mode, same figures). The reference is the arrival at the register nearest the mean of every register
in the block, which flat timing takes over both levels. In the top's own sign-off the partitions are macros, so the
reference is taken over the top's registers alone, whose mean so15 gives as 2.295 and 1.006 ns on ``clk`` and 1.188
and 0.547 ns on ``ring_clk``, within 1 ps of the first column. The 1.x figures (f5, the same in f7) were 2.235 and
0.958 ns on ``clk`` and 0.963 and 0.440 ns on ``ring_clk`` for the top's registers, with the copies 0.020 to 0.037
ns (slow) and 0.009 to 0.016 ns (fast) ahead on ``clk``.

Inside a partition, the mean insertion from its own clock pin to its registers is 1.507 ns (slow), 0.947 ns
(typical, 1.20 V and 25 C) and 0.633 ns (fast) on ``clk``, and 0.134, 0.087 and 0.061 ns on ``ring_clk``
(the 1.1 partition's views, ``ddp_tap_CORNER.insertion``, from the run of so7 and the same from the release 2.0
run). The views of p5, which the 1.0 top's tree was built against, give the same but for 1.506 ns at the slow
corner. The top's tree reaches each copy's clock pin about that much ahead of its own registers.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to both clocks. The block's SDC bounds each pin to
its synchronisers within one core period and needs no timing relation between the pins and either clock.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - ``rst_n``
     - ``ring_rst_n``
   * - resets
     - the core (every ``clk`` register of the top and the partitions) and the ring side of every node
     - the ring side of every node; the core sees it only through the synchroniser of the commit request, which
       the reset withdraws at once and the ring side raises again for the default commit after the release
   * - assertion
     - asynchronous, through the core and ring synchronisers and the stages towards the partitions
     - asynchronous on the ring side
   * - release
     - synchronised: the core leaves reset at the 4th rising edge of ``clk`` after ``rst_n`` rises (two
       synchroniser stages, two stages towards the partitions), all four partitions and the top on the same
       edge; the first pixel word taken is the one sampled at the 5th
     - synchronised: the ring side leaves reset at the 2nd rising edge of ``ring_clk`` after both resets are
       high; the first ring byte taken is the one sampled at the 3rd
   * - least length
     - at least 200 ns and at least 5 periods of the slower clock, with both clocks running
     - at least 200 ns and at least 5 periods of the slower clock, with both clocks running
   * - effect on traffic
     - pipelines, event FIFO and counters emptied; ``map_valid``, ``ev_valid`` and ``ring_out_valid`` low
     - map and events go on with the active settings; the default settings apply, with a window restart, at a
       line start after the ring side has left the reset and requested them, the one that the specification
       gives (*Resets*, row ``ring_rst_n`` low alone)

The block needs no order between the two releases. ``rst_n`` alone also resets the ring side, so a chip without
a separate ring reset can hold ``ring_rst_n`` high. A line whose start is sampled while the core is in reset is
ignored whole. After either reset a commit of the defaults is pending until a line start has applied it (see
Register ring). In scan shift (``test_mode`` high) both resets pass their synchronisers unchanged, and the tester
holds them high. The resets are specified in ``doc/spec.rst`` (Resets) and built in ``rtl/ddp_reset_ctrl.sv`` and
``rtl/ddp_reset_sync.sv``. Inside the block, the reset nets longer than 100 um are routed at twice the width and
spacing against coupled glitches (``doc/floorplan.rst``, Partition pins and reset nets). In the 2.0 layout the rule
is on 48 of its 434 reset nets (45 at global routing); in 1.x it was on 38 of 419 (layout t4, kept by both ECOs).
No check measures the glitch itself (``signoff/pending``).

Register ring
-------------

The block is one segment of the chip's byte-wide register ring on ``ring_clk``. A frame is three bytes on
consecutive ``ring_clk`` cycles with ``ring_in_valid`` high: header, address, data. Frames may follow each other
without a gap; a cycle with ``ring_in_valid`` low ends a partial frame, which is passed on and acted on by no
node.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - header bit
     - meaning
   * - 7 (``W``)
     - 1 write, 0 read
   * - 6 (``V``)
     - void: no node acts on the frame
   * - 5:3
     - passed on unchanged
   * - 2:0 (``HOP``)
     - node the frame is for, counted from the block's front node (0)

Inside the block a frame passes six nodes, one register each: the top's front node (hop 0), ``u_tap0`` (1),
``u_tap2`` (2), ``u_tap3`` (3), ``u_tap1`` (4) and the top's return node (5). A byte on ``ring_in_*`` in one
``ring_clk`` cycle is on ``ring_out_*`` six cycles later, from a register. Every header leaves with ``HOP``
decremented by 6 modulo 8, so a frame that enters with ``HOP`` 6 or 7 is for a node past the block and leaves
with ``HOP`` 0 or 1, untouched otherwise. ``ring_out_data`` is 0 while ``ring_out_valid`` is low.

While a commit is pending, the front node voids every write frame that enters with ``V`` clear and ``HOP`` other than 0, frames
for nodes past the block included, and sets ``WRITE_DROPPED``. A commit is pending after every reset until a
line start has applied the default commit, so settings can be written only once the hub has started a line. The
registers, the commit and the status snapshot are in ``doc/interface.rst``.

Scan
----

In shift mode the tester holds ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` high and drives ``clk``
and ``ring_clk`` at 40 ns. A chain holds flip-flops of one clock only, so the two clocks may run at any phase to
each other. In functional mode ``scan_en``, ``test_mode`` and every ``scan_in`` bit are held low, as the
block's functional timing assumes.

The top's chains are stitched afresh in the 2.0 layout, so their lengths differ from 1.x. The ports, the clock of
each chain and the partitions' chains are as before. Lengths from the scan report of the 2.0 layout that so15 signs
off (``scan_chains.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 26 22 18 16 18

   * - ports
     - chains of
     - clock
     - flip-flops
     - run
   * - ``scan_in[0]``, ``scan_out[0]``
     - top
     - ``clk``
     - 1,191 (1,169 in 1.x)
     - so15
   * - ``scan_in[1]``, ``scan_out[1]``
     - top
     - ``clk``
     - 1,190 (1,212 in 1.x)
     - so15
   * - ``scan_in[2]``, ``scan_out[2]``
     - top
     - ``ring_clk``
     - 151 (151 in 1.x)
     - so15
   * - bits 3, 4 / 6, 7 / 9, 10 / 12, 13
     - ``u_tap0`` / ``u_tap1`` / ``u_tap2`` / ``u_tap3``, chains 0 and 1
     - ``clk``
     - 676 and 677
     - p5, unchanged in 1.1 (so14)
   * - bits 5 / 8 / 11 / 14
     - ``u_tap0`` / ``u_tap1`` / ``u_tap2`` / ``u_tap3``, chain 2
     - ``ring_clk``
     - 32
     - p5, unchanged in 1.1 (so14)

The longest chain (1,191) takes 47.6 us to load at 40 ns (48.5 us for 1,212 in 1.x). The spare flip-flops are in
no chain. The scan shift simulation of the release run passed through all 15 chains of the 2.0 final netlist,
with the partition's 1.1 netlist in each copy (``SCAN PASS``, 0 mismatches on every chain). In 1.x the 1.1 ECO had
put its 48 new flip-flops into the top's chains 1 and 2 (1,168 and 147 in 1.0).

Chain timing, the insertion and the shift simulation are in ``doc/scan.rst``.

Memories
--------

The 30 SRAM macros (seven in each partition, two in the top) have no test access from the block's ports. Their
wrappers (``rtl/ddp_sram_2p_256x32.sv``, ``rtl/ddp_sram_2p_256x16.sv``, ``rtl/ddp_sram_1p_512x64.sv``) tie the
test and control pins as follows; the layout holds them with tie cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - pins
     - tied
     - note
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - built-in self test off
   * - ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``,
       ``*_BIST_BM``
     - 0
     -
   * - ``A_DLY``, ``B_DLY``
     - 1
     -
   * - ``A_BM``, ``B_BM``
     - all 1
     - whole words only
   * - ``A_WEN``, ``A_REN``, ``A_DIN`` (two-port)
     - 0, 1, 0
     - port A only reads
   * - ``B_WEN``, ``B_REN`` (two-port)
     - 1, 0
     - port B only writes; ``B_DOUT`` unused
   * - ``A_REN`` (single-port)
     - not ``A_WEN``
     - from the wrapper's ``wr_en``

The macros' read registers are scan flip-flops in the chains; the macros themselves are not tested by scan.

Hub and DMA
-----------

Budgets
~~~~~~~

Every delay counts from the mean clock arrival at the top's registers (see Clocks). An input delay is the time
after that edge by which the neighbour's data is at the pin, and its minimum of 0 means no change before the
edge. An output delay is the part of the cycle that the receiver takes after the pin, its setup included, and
its minimum of 0 means the receiver needs no hold beyond the edge. The block's sign-off assumes an
``sg13g2_buf_2`` driving each input and 15 fF on each output; its Liberty views are written without that
driver, which the chip's own wiring to the pins would otherwise count twice. Setup uncertainty is 0.24 ns,
hold uncertainty 0.05 ns, with 5% derating of cells and wires. The top keeps all its nets within 0.5 ns of
slew (``set_max_transition`` in the SDC).

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 12 12 24

   * - ports
     - dir
     - clock
     - max (ns)
     - min (ns)
     - neighbour
   * - ``pix_data``, ``pix_valid``, ``pix_sol``
     - in
     - ``clk``
     - 3.6
     - 0.0
     - stream hub
   * - ``map_data``, ``map_valid``, ``map_sol``
     - out
     - ``clk``
     - 3.2
     - 0.0
     - stream hub
   * - ``ev_data``, ``ev_valid``
     - out
     - ``clk``
     - 3.2
     - 0.0
     - DMA
   * - ``ev_ready``
     - in
     - ``clk``
     - 4.0
     - 0.0
     - DMA
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - 18.0
     - 0.0
     - previous ring node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - 16.0
     - 0.0
     - next ring node
   * - ``scan_in`` (shift mode)
     - in
     - ``scan_clk``; ``ring_clk`` for bits 2, 5, 8, 11, 14
     - 10.0
     - 0.0
     - tester
   * - ``scan_out``
     - out
     - as ``scan_in``
     - 10.0
     - 0.0
     - tester
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     -
     -
     - asynchronous (see Resets)
   * - ``scan_en``, ``test_mode``
     - in
     - none
     -
     -
     - static in each mode

The budgets are set in ``constraints/ostia_ddp.sdc`` and checked against ``signoff/ostia_ddp.limits.toml`` and the
release's configuration, ``signoff/ostia_ddp_2_0.toml`` for 2.0 (``signoff/ostia_ddp.toml`` and
``signoff/ostia_ddp_1_2.toml`` for 1.1 and 1.2). In shift mode the hub, DMA and ring ports keep the same budgets
against the 40 ns clocks. In functional mode ``scan_out`` has only its hold check. The top's sign-off (so15) meets
every budget at both corners, with +1.140 ns of setup at the slow corner and +0.049 ns of hold at the fast one;
flat timing across both levels (f8) gives +1.096 ns and +0.039 ns, and the partition's own sign-off (so14) gives
+1.41 ns and +0.137 ns, as in 1.1. The worst setup path still starts at ``ev_ready``, now into the clock gate of
event FIFO entry 10 (``u_events.u_fifo.g_entry[10].u_entry_gate``). It leaves 1.140 ns beyond the 4.0 ns budget of
``ev_ready``, against 0.38 ns into the lost-event counter in 1.1 and 1.2 (so8, so13) and 1.59 ns in 1.0 (so6). The
worst hold check of the top's sign-off lies inside the block, at the write data of the score-line macro ``u_row1``.
Flat timing, whose reference register now lies in a partition (see Clocks), finds its worst hold at the output
``ev_data[35]``: +0.039 ns at the fast corner, where the top's own sign-off gives that output +0.135 ns. In 1.x the
flat figures were +0.405 ns and +0.083 ns (f5, f7). The pins are registered on the block's side: the input station
registers ``pix_*`` at every edge, ``map_*``, ``ev_data`` and ``ev_valid`` leave from registers, and ``ev_ready``
reaches no output without a register. Every signal pin of the four partitions has a buffer of the top beside it
(``doc/budgets.rst``, Drivers and loads); the buffers stay inside the block and leave the budgets above as they
were.

Pixel and map streams
~~~~~~~~~~~~~~~~~~~~~

Neither stream has back-pressure. The block takes a word in every cycle that ``pix_valid`` is high, and the hub
takes a map word in every cycle that ``map_valid`` is high. A line is 256 words on consecutive cycles, word 0
with ``pix_sol``, followed by at least 64 idle cycles, so one line every 320 cycles. A line of other than 256
consecutive words is malformed and counted (``doc/spec.rst``, Line framing). A line that follows a well-formed
line with no idle cycle between them loses the last map word of the line before.
The map of line ``L`` needs line ``L+1``: map word ``k`` of line ``L`` leaves exactly 16 cycles after pixel word
``k`` of line ``L+1`` is sampled, so the map of the last line before a pause leaves only when the next line
arrives.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - figure
     - required
     - measured
     - run
   * - sustained line period
     - 320 cycles
     - 320 cycles
     - bench ``+test=workload`` in so14 and so15 (so7 and so8 for 1.1)
   * - pixel to map entry, at that period
     - at most 340 cycles
     - 336 cycles
     - bench ``+test=workload`` in so14 and so15 (so7 and so8 for 1.1)

Events
~~~~~~

``ev_data`` and ``ev_valid`` are valid/ready with ``ev_ready``. An event is taken at a rising edge of ``clk``
with ``ev_valid`` and ``ev_ready`` high, and ``ev_data`` is held while ``ev_valid`` is high and ``ev_ready``
low. The DMA may hold ``ev_ready`` high without waiting for ``ev_valid``, and the block can present a new event
in the cycle after each take. Events wait in a 16-entry FIFO; an event that closes while it is full is dropped
and counted in ``LOST_EVENTS``, and the map stream never waits for the events. An event of fewer defect pixels
than ``EV_MIN`` never enters the FIFO and is counted in ``FILTERED_EVENTS`` instead, also while the FIFO is
full. At most one event closes per map word, plus one in the cycle after a map line ends. The event format is
in ``doc/spec.rst`` (Events).
