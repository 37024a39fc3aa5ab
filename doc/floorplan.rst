Floorplan, power and clocks
===========================

The layout follows the data flow. Pixels enter at the south edge, fan out to four partitions that sit two by
two either side of a central spine, and come back as scores to the kernel region in the south strip, right above
the map pins. The figures below are those of the layout built by ``make layout-ddp_tap`` and
``make layout-ostia_ddp``; the run that made them is named in the README.

Partition
---------

``ddp_tap`` is built once and placed four times. All its signal pins sit on its inner short edge (east at R0),
in a 128 um band at the end next to the row channel, so that every copy's pins end up where the spine crosses
the row channel.

.. code-block:: text

   north (R0)
   +---------------------------------------------------------------+
   | u_hist0.u_count_low          u_hist0.u_count_mid              |
   |      pins down                    pins down          logic  pins
   |   80 um channel                                    and       |
   |  [high0]  crossing  [ u_history.u_sram ]           ports     |
   |  [high1]  channel   [                  ]                     |
   |   80 um channel                                              |
   |      pins up                      pins up                    |
   | u_hist1.u_count_low          u_hist1.u_count_mid              |
   +---------------------------------------------------------------+
   outer end (west)                                 inner end (east)

Each sub-lane's two 256x32 count macros form a row along one long edge, from the outer end, with their pins
facing the middle. The two 256x16 count macros sit back to back at the outer end of the middle band, and the
history macro at its inner end, where the logic gathers. Each count row faces an 80 um channel (two 40 um
halos) that holds the macro registers and hold buffers of its 80-bit words. Only Metal5 crosses a macro, so two
40 um crossing channels, one each side of the 256x16 pair, are kept free of cells for wires between the
sub-lanes. The outline is computed by ``flow/ddp_tap/outline.py`` from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 1,469.76 x 725.76 um (1.067 mm2)
   * - core
     - 1,462.08 x 718.20 um
   * - macros
     - 0.650 mm2
   * - cells at synthesis
     - 7,500, 125,613 um2
   * - utilisation at synthesis (cells over core less macros)
     - 31.4%

Utilisation is the one floorplan target that is missed. The requirements fix it at 62%, which the plan
derived from its estimate of 22,000 cells a partition. The RTL synthesizes to 7,500 cells, a third of that,
with ``SUBLANES`` at its maximum of 2. At 62% these cells would leave 0.20 mm2 of core beside the 0.650 mm2 of
macros, while the pin channels that seven macros with 4,436 um of pin edge need take about 0.18 mm2 even when
two edges share each channel. Five macros are at least 703 um long, which puts a lower bound of about 1.0 mm2 on
any arrangement with routable channels. Three arrangements were placed and routed: the plan's (1.18 mm2, 24%),
the one above (1.05 mm2, 31%) and three macro rows (1.00 mm2, 35%, which overflowed in global routing). The
design is not padded to reach the target; the miss is listed as pending.

Power: Metal1 rails, TopMetal1 straps 2.2 um wide at a 37.8 um pitch as the supply pins, stacked down to the
rails, and Metal5 straps 2 um wide at a 20 um pitch across every macro, joined to their Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and up to TopMetal1. Signals route on Metal2 to Metal5.

The picture shows the routed partition of release 1.1 with its spare cells (run so7, commit ``580fffa``), the layout
that release 2.0 places four times, drawn by ``make doc-pictures`` from the final DEF of its ECO
(``build/ddp_tap_eco/final/ddp_tap.def``) with the standard cells coloured by unit and without the power grid. It is
shown at R0, as ``u_tap0`` is placed, with the outer end on the left and the pins on the right. The top's routed
picture, of release 2.0, heads the README.

.. image:: ddp_tap_routed.png
   :alt: Routed ddp_tap coloured by unit: a count row along each long edge, the 256x16 pair and the history macro in
         the middle band, each sub-lane's histogram and rank logic along its count row, scores, ingress and
         configuration at the inner end by the pins

Top
---

.. code-block:: text

   north (no pins)
   +------------------+----------------+------------------+
   | u_tap2 (MX)      |                | u_tap3 (R180)    |
   |             pins |     spine      | pins             |
   +------------------+  (top logic,   +------------------+  40 um row channel
   | u_tap0 (R0) pins |   repeaters,   | pins u_tap1 (MY) |
   |                  |   clock trunk) |                  |
   +------------------+----------------+------------------+
   | clock root, resets, ring | u_row0 | spine | u_row1 | |  south strip
   +------------------------------------------------------+
   south: pixel, map and event pins, centred       west: clock, resets, ring, scan

The die is kept at 2:1 around two columns of partitions, a 40 um row channel between the rows and a strip of
about 244 um along the south edge. The spare width falls into the spine, which holds the input station, the
distribution and return registers of all four copies beside their pins, and the clock trunk. The two
score-line macros sit in the strip either side of the spine's foot, above the map pins, with a 20 um channel
under the partitions for their pins. ``flow/ostia_ddp/floorplan.py`` writes the die and every slot from the
partition's LEF, and ``flow/ostia_ddp/pin_order.py`` the pins (``doc/pin_order.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,515.52 x 1,757.76 um (6.18 mm2; the plan's estimate was 6.2 mm2)
   * - spine
     - 555.84 um wide
   * - row channel
     - 39.90 um
   * - south strip
     - 243.60 um
   * - partitions
     - ``u_tap0`` R0 lower left, ``u_tap1`` MY lower right, ``u_tap2`` MX upper left, ``u_tap3`` R180 upper right

Power: TopMetal2 straps 10 um wide, running east to west over the whole die at a 90 um pitch with 6 um between
a VDD and a VSS strap, so that no two wide lines run closer than TM2.bR's 5 um. They join the partitions'
TopMetal1 pins by vias alone. The strip and spine have Metal1 rails and TopMetal1 straps (4 um at 75.6 um), and
Metal5 straps cross both score-line macros. The 3% static drop is shared as 1.5% for the top and 1.5% for each
partition. ``scripts/check_tm2_spacing.py`` measures TM2.bR on the layout, because the kit's deck does not
flag two wide lines side by side.

Top of release 2.0
------------------

Release 2.0 keeps the partition, the hub's pins and their sides, and puts the four copies into a die of at most
5.6 mm2. The 1.x outline gave the top 1.72 mm2 of its own beside the partitions and macros, of which its cells
took 15%; the spine's upper half held no logic (run so13). ``flow/ostia_ddp_2_0/floorplan.py`` derives the
outline from the partition's abstract and the score-line macro's LEF and stops if the die comes out above the
goal.

.. code-block:: text

   north (no pins)
   +------------------+----------------------+------------------+
   | u_tap2 (MX)      |  upper spine:        | u_tap3 (R180)    |
   |                  |  u_cfg, u_classify   |                  |
   |             pins |  crossing: station,  | pins             |
   +------------------+  distribution and    +------------------+  40 um row channel
   | u_tap0 (R0) pins |  return registers    | pins u_tap1 (MY) |
   |                  | +----+ kernel +----+ |                  |
   |                  | |row0| channel|row1| |                  |
   |                  | |R90 | 100 um |R270| |                  |
   |                  | |pins>        <pins| |                  |
   +------------------+ +----+        +----+ +------------------+
   | clock root, resets, ring | staging rows under the macros | u_events |  south strip
   +------------------------------------------------------------+
   south: pixel, map and event pins, centred            west: clock, resets, ring, scan

Where the macros go. The two score-line memories belong to the kernel: it writes the returned scores into one
and reads both stored rows two cycles ahead, and each map word needs the columns on both sides of every seam, so
the kernel sits where the four partitions' returns meet, at the spine's crossing with the row channel, and the
map leaves through the south pins below it. In the strip the macros (702.83 x 136.97 um) would need a strip of
at least 137 um plus a halo and a pin channel under them, about 200 um, and the die would grow to 5.86 mm2 at
2:1. Upright in the lower spine (``u_row0`` at R90, pins east; ``u_row1`` at R270, pins west) they face each
other across a kernel channel that runs from the staging rows at the foot to the crossing, so the scores come
down from the return registers, the rows are read and written across the channel, and the map goes on down to
its pins. Upright, their Metal4 supply bars run east to west, so TopMetal1, not Metal5, crosses them.

What each part must hold:

.. list-table::
   :header-rows: 1

   * - part
     - holds
     - size
   * - spine
     - the two upright macros (136.97 um each) with a 6 um halo each, and the kernel channel between their pin
       edges; above the macros the crossing and the upper spine take the input station, the distribution and
       return registers beside the partitions' pin bands, ``u_cfg``, ``u_classify`` and the clock trunk
     - 2 x (136.97 + 6) + 100 = 385.94 um least, 386.88 um as placed on the site grid
   * - kernel channel
     - the kernel's cells (42,500 um2 in 1.2, about 110 um x 700 um at the placement density of 0.55, part of
       them in the crossing), the macros' pin access on Metal2 to Metal4 and the spine's vertical wires between
       the strip and the crossing
     - 100 um least, 100.63 um as placed
   * - strip
     - 34 um of staging rows under the macros for the registers of the map and event pins and the wires along
       the south edge, the macros' 6 um halo at both ends, and the part of the macros that stands below the
       partitions: the macros end below the lower partitions' pin band, which starts 592.52 um above their
       south edge
     - 34 + 6 + 702.83 + 6 - 592.52 = 156.31 um least, 156.66 um on the row grid
   * - west pins
     - all 54 west pins inside the strip
     - 2.52 um pitch, up to 156.24 um (1.x: 3.36 um, up to 204.12 um)
   * - spares
     - 16 groups of nine, denser beside ``u_cfg`` (upper spine) and ``u_events`` (strip)
     - rows of the strip and spine

With the partitions (1,469.76 x 725.76 um) in two columns, the 39.90 um row channel and the 10 um edge margins,
the spine sets the width and the strip the height: 3,346.56 x 1,673.28 um, 2:1, 5,599,732 um2. The top's own
area (die less partitions and macros) falls from 1.72 to 1.14 mm2. Any wider kernel channel or taller staging
would take the die over the goal, so both are at their least.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 2.0
   * - die
     - 3,515.52 x 1,757.76 um (6.18 mm2)
     - 3,346.56 x 1,673.28 um (5.60 mm2)
   * - spine
     - 555.84 um
     - 386.88 um
   * - south strip
     - 243.60 um
     - 156.66 um
   * - score-line macros
     - in the strip either side of the spine's foot, R0, pins south
     - upright in the lower spine, R90 and R270, pins facing across the kernel channel
   * - top's own area (die less partitions and macros)
     - 1,720,135 um2
     - 1,140,427 um2

Judged at placement and global route before detailed routing. The first placement of this arrangement (run n1,
slack +0.47 ns in the flow) decided it, and its guides crossed the kernel channel's middle with 453 wires, 98% of
the derated Metal2, Metal4 and TopMetal1 tracks that the macros leave; detailed routing ended without a
violation. In the released layout (so15) the floorplan check (``make check-floorplan-ostia_ddp_2_0``) counts 446
wires there (97%), 301 at the spine's foot (65%) and 369 at the row channel (30%). The global route's tightest
spot is where the strip meets the spine under the west macro (design review W4). The picture below is the
released layout's placement before the clock tree (``build/ostia_ddp_2_0/layout/3_place.def``, which
``make def-ostia_ddp_2_0`` writes from the placed database), drawn by ``make doc-pictures`` with the top's standard
cells coloured by unit and without the power grid.

.. image:: ostia_ddp_2_0_placed.png
   :alt: Placed 2.0 top coloured by unit: the partitions in two columns, both score-line macros upright in the lower
         spine with the kernel in the channel between them, configuration, classifier and kernel in the crossing and
         the upper spine, the distribution and return registers beside the partitions' pins, the events in the strip

Power of 2.0: the same TopMetal2 straps (10 um, 6 um apart, 90 um pitch) across the die, and TopMetal1 at a 37.8 um
pitch (3 um straps, 3 um apart) in strip and spine: the upright macros' ``VDD!`` stubs lie in a 47 um band along
their pin edge, and a pitch under 47 um minus the strap's width puts a VDD strap over every stub. The macros' grid
joins their Metal4 bars to TopMetal1 by via stacks.

Clocks of 2.0: the same tree from the west pin along the strip and up the spine to the four partition clock pins at
the crossing. Routed, the top's registers came 0.143 ns (slow) and 0.085 ns (fast) after the partitions' registers
on the flow's extraction (release run), the reverse of 1.x, so the clock balance stage puts one cell in front of
each partition's clock pin instead of the top-only branches (``doc/budgets.rst``, Clock balance, for the figures
of flat timing).

Release 3.0
-----------

Release 3.0 lays both levels out again at 6.667 ns in the floorplans of release 2.0. The partition keeps its
outline, with the core width fixed at 1,462.08 um, and its pins; the top keeps the 2.0 outline, slots, macros,
pins and power grid (``flow/ddp_tap_3_0``, ``flow/ostia_ddp_3_0``). Besides the event FIFO's RTL change, the
shorter cycle is met in placement and in the clock trees. Each figure below is its level's sign-off at the slow
corner on a development layout.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - change
     - effect (ns)
     - runs
   * - Partition: a delay cell after the tree in front of the clock pins of the 64 read registers of the 512x64
       history macro, whose data come 6.77 ns after its clock (slow corner with derate) while the tree clocks the
       macro about 0.7 ns early
     - setup +0.085 without a cell, +0.248 with ``sg13g2_dlygate4sd1_1`` and +0.328 with
       ``sg13g2_dlygate4sd2_1``, hold +0.108
     - q30 tap_a, tap_c, tap_d
   * - Top: a region of 31 x 151 um just east of the spine's foot, beside the event pins, for the event FIFO's
       15 entry clock gates, its output gate and its counters
     - setup +0.160 without it and +0.227 with it, +0.324 together with the late ``ev_ready`` select of the
       RTL, which alone gives +0.422
     - q30 top_a, g1, q30 top_e, g2
   * - Top: a delay cell (``sg13g2_dlygate4sd2_1``) in front of each entry gate's clock pin, since the gates sat
       about 1.1 ns early in the tree while the budget of ``ev_ready`` counts from the mean register arrival
     - setup +0.218 before and +0.430 after, hold +0.071; the entries' own paths keep over 2 ns
     - q30 top_g, top_j
   * - Top: long nets that timing repair made cut at 400 um again, and its repeaters moved off the upright
       score-line macros into the kernel channel
     - three slew misses of 0.76 to 0.86 ns before, none after
     - q30 top_h, top_i, top_j

A region for the whole event unit packed the strip and missed by 22 ns at placement (q30 top_b), so only the
FIFO's gates and counters are held beside the pins. The repair after the tree could also take out the buffer
beside an input port and leave the port driving logic (``ring_rst_n`` in the first layout with the region), so
the top's flow puts a buffer back at every such port, as sign-off's port buffer check requires. In the
partition the next paths, from the rank to the score logic and from the reads of the 256x16 count macros, stand
at about +0.6 ns.

The global route of every 3.0 top crosses the kernel channel's middle with 101% to 115% of the derated vertical
tracks (runs q30 top_c to top_j; 97% in 2.0, so15). Every such layout routed without a violation, and the
floorplan check's miss is listed in ``signoff/pending``. As in 2.0, the spine holds no logic above about
y = 1,380 um (design review, findings from the floorplan pictures of release 2.0.1, P1).

``make doc-pictures`` draws the 3.0 layouts from the 3.0 build: the routed top from its final DEF, the top after
placement and before the clock tree from its placed DEF, and the routed partition at R0.

.. image:: ostia_ddp_3_0_routed.png
   :alt: Routed 3.0 top coloured by unit, in the floorplan of release 2.0

.. image:: ostia_ddp_3_0_placed.png
   :alt: Placed 3.0 top coloured by unit, with the event FIFO's gates and counters in their region just east of
         the spine's foot

.. image:: ddp_tap_3_0_routed.png
   :alt: Routed 3.0 partition coloured by unit, at R0 as u_tap0 is placed

Release 3.1
-----------

Release 3.1 lays both levels out again at 6.667 ns in 3.0's floorplans and flows (``flow/ddp_tap_3_1`` and
``flow/ostia_ddp_3_1`` include 3.0's configurations). The partition's RTL writes fewer count words, which costs no
path: its sign-off keeps +0.330 ns of setup and +0.107 ns of hold, limited as in 3.0 by the history macro's reads
(q31 tap_a). The top's own RTL is 3.0's, synthesized against the 3.1 partition's views, and two of 3.0's stages
needed a rule more:

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - change
     - effect (ns)
     - runs
   * - Top, slew stage: a repeater half-way along each net that repair leaves over the limit. Sign-off's
       extraction put two 720 um spine nets, driven by ``sg13g2_buf_16``, at 0.53 and 0.50 ns at their far pins,
       while ``repair_design`` kept them under the limit on its own estimate of routed nets; the repeaters land
       in the kernel channel beside the upright macros
     - two pins over the 0.5 ns limit before, none after; setup +0.210, hold +0.070 in the top's sign-off
     - q31 top_a, top_b
   * - Top, clock balance after detailed routing: no delay cell that leaves the partitions' registers later than
       the top's by more than the 30 ps tolerance. The cell of the smallest lead (``sg13g2_dlygate4sd3_1``) left
       them 0.071 ns late at the slow corner; the partitions hold most of the block's registers, so they moved the
       mean arrival from which the top's port budgets count, and flat timing missed hold by 0.057 ns on the event
       outputs and by 0.018 ns on the top's side of the tap pins, with 0.016 ns of setup left from ``ev_ready``
     - with ``sg13g2_dlygate4sd2_1`` the partitions lead by 0.222 ns (slow) and 0.120 ns (fast); flat timing
       +0.236 ns setup and +0.070 ns hold, 104 of 104 budget rows
     - q31 top_b, top_c; f13

The floorplan check of the 3.1 top reads 109% of the derated vertical tracks at the spine's middle crossing, which
the 3.0 row of ``signoff/pending`` covers. ``make doc-pictures`` draws the 3.1 layouts as it draws 3.0's.

.. image:: ostia_ddp_3_1_routed.png
   :alt: Routed 3.1 top coloured by unit, in the floorplan of release 2.0

.. image:: ddp_tap_3_1_routed.png
   :alt: Routed 3.1 partition coloured by unit, at R0 as u_tap0 is placed

Clocks
------

``clk`` enters on the west edge at the strip's height, runs along the strip and up the spine to the four
partition clock pins, which lie together at the spine's crossing with the row channel. The top's tree is
balanced against the partitions' own insertion delay as their timing views give it, and a stage after detailed
routing measures the balance on the routed wires at both corners and puts a delay cell in front of the top's
branches where the partitions' registers still come late (``doc/budgets.rst``, *Clock balance*). Inside a
partition the tree
builder clocks the macros about 1 ns ahead of the registers. That adds read margin to the macro output
registers and hold margin at the macro inputs, costs setup on the address paths, which have several ns to spare,
and is timed at both corners by the partition's sign-off. ``ring_clk`` has a tree of its own at each level.
Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``ddp_clock_gate``, with ``scan_en`` on their test enable.
Scan is described in ``doc/scan.rst``.

Partition pins and reset nets
-----------------------------

Every signal pin of the four partitions has a buffer of the top just outside the partition's edge, 232 in all,
so that the partition's pins see the drive and the load that its own sign-off assumes (``doc/budgets.rst``,
*Drivers and loads*). They stand in the spine and the row channel beside the pin bands and are kept from
later repairs.

The reset trees of the top run up to 3 mm from the west edge: ``ring_rst_n`` from its synchroniser at the west
end of the strip to the four partitions' ``ring_rst_n`` pins, and both resets to the top's registers. A glitch
coupled onto one of them would reset registers asynchronously, and at placement the resizer warned that
switching neighbours could move the buffered ``ring_rst_n`` by 0.67 of the supply (design review F7). Before
global routing, every net of the reset trees longer than 100 um (38 of the 419 reset nets in the closing layout) gets a non-default rule of twice the
width and twice the spacing on every layer (``flow/ostia_ddp/reset_ndr.tcl``), which roughly halves its
coupling to each neighbour; the router keeps to it except where a wire meets a pin. The asynchronous paths
themselves stay: the partitions' reset pins are timed as synchronous releases from the top's reset stages, and
the top's own reset pins are bounded to one core period.

``make reset-coupling`` extracts the routed top with its couplings kept, and the same top routed without the
rule, and reports the coupling share of each ruled net's capacitance (run x1, on the closing layout):

.. list-table::
   :header-rows: 1

   * - layout
     - nets
     - mean coupling share
     - worst coupling share
     - largest single neighbour
   * - with the wide rule
     - 38
     - 0.23
     - 0.55
     - 0.29
   * - routed without it
     - 38
     - 0.33
     - 0.72
     - 0.35
   * - release 2.0, with the wide rule (run x2)
     - 48
     - 0.30
     - 0.62
     - 0.29
   * - release 2.0, routed without it
     - 48
     - 0.43
     - 0.83
     - 0.53

The largest single neighbour with the rule is the reset synchroniser's own second stage beside its output net.
Not measured: the glitch itself. No check simulates what a switching neighbour couples onto a driven reset net
after routing; sign-off has no noise analysis, no limit asks for one, and the coupling shares above are a report
that no bound is set against.


Spare cells
-----------

Release 1.1 leaves spare cells in both levels, so that a later change of the logic needs new metal only. They
come in groups of nine cells, one of each: a scan flop with reset (``sg13g2_sdfrbpq_1``), ``mux2_1``,
``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``nand2_1``, ``nor2_1``, ``buf_2`` and ``inv_2``. A level gets 1.2% of its
logic cells (placed core cells without ties, fill and antenna cells) in spares, rounded to whole groups. Six
groups in ten are spread over the standard-cell rows on a square grid. The other four stand on a grid over the
control logic, where a late change is most likely: ``u_cfg`` with the ring node in the partition, and ``u_cfg``
(front and return ring nodes) and ``u_events`` at the top, which share them evenly. The grid covers the middle
80% of the control logic's named instances, so that one far register does not stretch it.

``flow/common/spare_cells.tcl`` places each cell on the free sites nearest its group's grid point, where none of
its pins lies under a Metal2 wire or via of the layout, so that a later change can reach every pin without moving
a wire. Every existing cell is locked while the spares are legalised. The inputs are tied: both inputs of the
NAND2, all three of the OAI and the flop's ``RESET_B`` high, all others low, the flop's ``CLK``, ``D``, ``SCD``
and ``SCE`` included, so no spare ever switches. At most eight inputs within 40 um share one ``sg13g2_tielo``
or ``sg13g2_tiehi``, which is the library's fanout limit. The outputs stay open. Spares, ties and tie nets are
named ``spare_NN_*`` (NN is the group). All of them are set dont_touch, the flops included, because neither ECO
builds a clock tree. A later run that does must first clear the mark on the spare flops, or the tree builder
stops on them (the script's ``flop_dont_touch`` setting leaves them free). The hand-off gets
``ddp_tap_spares.tsv`` and ``ostia_ddp_spares.tsv``, which list every spare and tie with its cell, the lower
left corner of its place in um and its orientation.

The partition's ECO (``make eco-ddp_tap``, ``flow/ddp_tap/eco.tcl``) starts from the routed 1.0 database. It
removes the fill, places the spares, routes only the tie nets, fills again and writes the flow variant ``eco``,
whose final report and GDS the flow's own steps make. While the router runs, every other net is held as a
special net, so that its wires stay as released. Left free, the router jogged Metal2 wires of neighbouring nets
to reach the new pins: 30 nets while the spares could still lie under wires, and 2 once their pins were kept clear.
The partition's figures are those of the release run (so7, the same as sp1); the top places its spares in its
own ECO stage after the functional patch (so8). There the tie nets are routed together with the ECO's nets and
no other net is held, so the router may move neighbouring wires; sign-off's count of rerouted nets at the top
(1,084) includes those.

.. list-table::
   :header-rows: 1

   * - item
     - ``ddp_tap``
     - ``ostia_ddp``
   * - groups (even, beside control logic)
     - 13 (8, 5)
     - 16 (10, 6)
   * - spare cells
     - 117 (1.22% of 9,607 logic cells, 1.56% of 7,500 synthesized)
     - 144 (1.7% of 8,304 synthesized)
   * - tie cells
     - 43 (28 low, 15 high)
     - 48 (32 low, 16 high)
   * - cells moved, removed or resized
     - 0
     - 0 moved or resized; the 200 removed cells are the functional patch's
   * - nets of 1.0 with changed wires
     - 0 of 11,746
     - part of the ECO's 1,084
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - setup and hold slack, sign-off (1.0 / 1.1)
     - +1.408 / +1.408 ns, +0.137 / +0.137 ns
     - +1.595 / +0.380 ns, +0.064 / +0.085 ns (with the functional patch)

Spares used in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 takes its change in metal alone (``make metal-eco-ostia_ddp``, ``flow/ostia_ddp/metal_eco.tcl``):
every cell of the 1.1 top stays where it was, fill included, and the patch is six spare cells of the top, five of
group 10, which stands 5 to 18 um from ``u_cfg.write_dropped``, and the ``nand2_1`` of group 12 (95 um north),
since each group has one cell of a kind. The gate patch is written in ``flow/ostia_ddp/metal_eco_1_2.json``;
``scripts/metal_eco.py`` takes, of the four nearest free spares of each kind, the set with the shortest estimated
wire unless the patch names the spare, undoes their tie connections, and proves the register's new next state equal to the 1.2 synthesis's with
the SMT solver.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - drives
   * - ``spare_10_nor2_1``
     - address 0
     - ``eco12_address_zero``
   * - ``spare_12_nand2_1``
     - address bits 3 and 2 not both set (not 12 to 15 in the low nibble)
     - ``eco12_not_12_to_15``
   * - ``spare_10_o21ai_1``
     - address 1 to 15, or a ``STATUS`` write
     - ``eco12_range_1_to_15_or_status``
   * - ``spare_10_nand2_1``
     - none of the writable addresses
     - ``eco12_unmapped``
   * - ``spare_10_a21oi_1``
     - inverted next state: dropped, or an unmapped write
     - ``eco12_dropped_next_n``
   * - ``spare_10_inv_2``
     - next state of ``write_dropped``
     - ``eco12_dropped_next``

The taps are existing nets whose wires lie on Metal1 to Metal3 only, with room under the library's fanout limit
of 8 for the new load, and each one's function is checked over its whole cone before it is used. The most direct
sources of address bit 2 (the register's output and its buffer) and of "bits 1 and 0 both low" run on Metal4,
and the address register's bit 0 and the decode of "bits 7 to 2 not all low" already drive eight loads, so the
patch takes those terms from neighbouring decodes of the read and write selects instead. A first patch that used
two of those full nets, and put the gate on the write strobe in group 11, failed sign-off's fanout limit on both
nets and its 0.5 ns slew limit on the write strobe (0.53 ns, run m2); the second passed both (run m4). With its
second NAND in group 11 (the nearest by wire), one new wire ran beside the clock net of ``clkbuf_9_0_0_clk`` and
added 0.03 fF to it, which moved the top's worst setup path (``ev_ready`` into ``lost_events``) from +0.379952 to
+0.379950 ns in sign-off (run so10). The patch names group 12's NAND instead, and the path is then exactly as in
1.1 (run m5). The 18
touched nets (the six new ones, eight existing nets that gain a load or, for the register's old next state, change
it, and four tie nets that lose loads) are routed on Metal2 and Metal3 with every other net held; Metal4 to
TopMetal2 and their vias are unchanged. The spare mix served: no kind ran short. ``ostia_ddp_spares.tsv`` in the
hand-off marks the six with the release, the function and the net each drives.

Release 4.0: the half-rate derivative
-------------------------------------

Release 4.0 builds the half-rate derivative on single-port memories, ``ddp_tap_sp`` and ``ostia_ddp_sp``, in
floorplans designed anew from its macros. The figures below are those of the development layouts that decided the
floorplans; the release run's are in ``runs/runs.rst`` and the README.

Partition of the half-rate derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ddp_tap_sp`` is the derivative's partition, built once and placed four times in ``ostia_ddp_sp``. It has the
main part's ports and pins, so the four copies sit in the top as the main part's do, flipped so that every copy's
pins face the spine. Inside, each sub-lane's three single-port count macros make one row along a long edge, and the
512x64 history macro lies between the two rows near the outer end. ``flow/ddp_tap_sp/outline.py`` computes the
outline and the macro places from the synthesized netlist, and the flow takes the main part's pin, track, row and
clock tree scripts unchanged.

.. code-block:: text

   north (R0)
   +------------------------------------------------------------------------+
   | u_hist0.u_count_low      u_hist0.u_count_mid      u_hist0.u_count_high |  pins
   |      pins down                pins down                pins down    band|  here
   |   80 um channel (sub-lane 0 registers and logic)                       |
   | c | u_history.u_sram (512x64)                  |  logic: ingress, rank, |
   | r |                                            |  score, configuration  |
   | o |            pins down                       |                        |
   |   80 um channel (sub-lane 1 and history registers and logic)          |
   |      pins up                  pins up                  pins up         |
   | u_hist1.u_count_low      u_hist1.u_count_mid      u_hist1.u_count_high |
   +------------------------------------------------------------------------+
   outer end (west)                                            inner end (east)

A count word is read from all three macros of a row at one address and written back to them two cycles later, so
the three sit side by side with their pins toward one channel, and the registers and hold cells of the 80-bit word
line that channel. The history macro's pins face the sub-lane 1 channel, which therefore also holds the 64 read
registers of the history word. The history's back faces the sub-lane 0 channel. East of the history the middle
band joins both channels and holds the logic that both sub-lanes share, beside the pins at the inner end.

Outline
^^^^^^^

The macros set the outline, not the cells. The height is two count rows (118.78 um), the history (191.34 um) and
two pin channels of 80 um, the main part's channel for a macro edge with its registers and hold cells, which
comes to 589.68 um of core (156 rows). The width is one count row (416.64, 416.64 and 236.80 um with two 7.68 um
gaps, 1,085.44 um) and a 48 um band at the inner end, through which the ports at the north end of the edge reach
the sub-lane 0 channel, as in the main part.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 1,141.44 x 597.24 um (0.682 mm2, goal at most 0.85 mm2)
   * - core
     - 1,133.76 x 589.68 um
   * - macros
     - 4 x 1P 256x32, 2 x 1P 256x16, 1 x 1P 512x64, 0.404 mm2
   * - cells at synthesis
     - 7,804 cells, 131,589 um2 (release 2.0: 7,739 cells)
   * - width at 62% of the cells at synthesis
     - 1,031.04 um, less than the 1,133.76 um that the count rows need
   * - utilisation (cells over core less macros)
     - 49.8% at synthesis, 61.9% placed (run rel50), within the 62% target

The count rows set the width. Pin channels of 76 um would give the placed cells more room, but on the earlier
RTL, whose cells reached 59.5% placed, such a trial filled the global route's tightest spot to 104% of what
detailed routing can take (94% with 80 um), so the partition keeps the main part's channel.

Channels
^^^^^^^^

Only Metal5 crosses a macro, and over the macros it carries the supply straps. Wires between the two channels
therefore pass either east of the history, through the middle band, or west of it. In the first layout the history
stood flush with the core edge, and the clock tree's branches and a few signals to the outer ends of both channels
took the 3.84 um die margin instead: the global route put 8 wires on its 7 tracks along the whole height of the
history, 30 gcell edges over capacity. The history now stands 39.84 um in from the core edge, and that crossing
channel is kept free of cells by a placement blockage. The global route then ends with no overflow, and the
tightest spot, in the middle band just east of the history's south-west corner, is at 94%. The crossing channel
is the partition's only plain channel and stays under 40 um.

Pins
^^^^

All 62 signal pins sit on the inner short edge (east at R0) exactly as in the main part: on Metal3, 2.1 um apart
(five tracks), from 5.04 um below the north edge down over a 128 um band, in the main part's order. The top's
routing and pin order therefore see the same pins at the same distance from the row channel.

Power
^^^^^

Metal1 rails run under TopMetal1 straps 2.2 um wide at a 37.8 um pitch, the partition's supply pins, at the main
part's width, pitch and offset, so that the top's TopMetal2 straps reach them as before. The macros' supply pins
are upright Metal4 bars, and Metal5 straps 2 um wide cross them and rise to TopMetal1. On a single-port macro the
``VDD!`` bars reach only 38.83 um in from the pin edge (47.05 um on the two-port macros), and ``VDDARRAY!`` takes
the rest of each bar. A VDD strap must therefore lie wholly within every stretch of 38.83 um, which any pitch up
to 38.83 - 2 = 36.8 um for each net guarantees wherever the macro stands. The partition keeps the main part's 20 um pitch, so
each ``VDD!`` bar carries one or two VDD straps, and the mirrored south row needs no other offset.
``scripts/check_floorplan_tap_sp.py`` checks on the layout that every supply bar of every macro lies under a whole
Metal5 strap of its net (all 728 bars of the seven macros).

Results
^^^^^^^

The layout is built by ``make layout-ddp_tap_sp TAPSP_STAGE=finish`` and the spares by ``make spares-ddp_tap_sp``.
The figures are those of sign-off's slack check on the final layout with spares.

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow, func
     - +1.385
     - +0.421
   * - typical, func
     - +1.928
     - +0.264
   * - fast, func
     - +2.210
     - +0.152
   * - slow, shift
     - +13.356
     - +0.466
   * - fast, shift
     - +14.785
     - +0.152

As in the main part the worst setup paths are the history macro's reads into its 64 read registers (6.77 ns after
its clock at the slow corner with derate). At 8.0 ns they keep about 1.4 ns, so the 3.0 partition's delay cells
in front of those registers are not needed here. Global routing ends with no overflow and detailed routing with no
violation, and the single-port macros' 256x32 and 256x16 reads are no longer near the worst paths.

Top of the half-rate derivative (release 4.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's top, ``ostia_ddp_sp``, places four ``ddp_tap_sp`` partitions and the kernel's two single-port
score-line macros (``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um) in the arrangement of release 2.0:
two columns of flipped partitions either side of a spine, the macros upright at the spine's foot with their pins
facing each other across the kernel channel, and a strip along the south edge over the hub's pins.
``flow/ostia_ddp_sp/floorplan.py`` derives the die and every slot from the partition's abstract and the macro's LEF
and stops above the goal of 4,500,000 um2. ``flow/ostia_ddp_sp/pins.py`` places the pins in the hub's order of
``flow/ostia_ddp/pin_order.py``. The flow is release 2.0's with the hooks of 3.0 and 3.1 that still apply
(``flow/ostia_ddp_sp/config.mk``), at 8.0 ns.

.. code-block:: text

   north (no pins)
   +-------------------+-----------------------+-------------------+
   | u_tap2 (MX)       |  upper spine:         | u_tap3 (R180)     |
   |              pins |  station, u_cfg,      | pins              |
   +-------------------+  u_classify, returns  +-------------------+  39.90 um row channel
   | u_tap0 (R0)  pins |  +---+ kernel  +---+  | pins  u_tap1 (MY) |
   |                   |  |r0 | channel |r1 |  |                   |
   |                   |  |R90| 162 um  |270|  |                   |
   +-------------------+  +---+         +---+  +-------------------+
   | clock root, resets, ring | staging rows under the macros | events |  strip, 99.96 um
   +---------------------------------------------------------------+
   south: pixel, map and event pins, centred          west: clock, resets, ring, scan

How the die is derived
^^^^^^^^^^^^^^^^^^^^^^

The partition's abstract is 1,141.44 x 597.24 um with its 62 pins in a 128 um band at the north end of its inner
short edge (east at R0), as in the main part. ``u_tap0`` is placed at R0, ``u_tap1`` at MY, ``u_tap2`` at MX and
``u_tap3`` at R180, so every copy's pins face the spine and sit beside the row channel. Two partitions side by side
are 2,282.88 um wide and two above each other with the 39.90 um row channel 1,234.38 um high. With the edge margins
(10.08 um east and west, 11.34 um north and south, whole sites and rows) a 2:1 die then needs a spine 211.08 um wider
than twice the strip. A partition is a little less than 2:1 itself, so the spine gets the larger share of any
growth. Two needs set the least spine and the least strip:

.. list-table::
   :header-rows: 1

   * - part
     - holds
     - least size
   * - spine
     - the two upright macros (118.78 um each) with their 6 um halos, and between their pin edges the kernel channel.
       Every wire between the strip and the partitions' pins crosses the channel's middle: release 3.0's global
       routes put up to 519 wires there (101% to 115% of the derated vertical tracks of a 100 um channel). At 85%
       of the derated Metal2, Metal4 and TopMetal1 tracks, 520 wires need 612 tracks. Metal2 and Metal4 count only
       between the macros (2.81 tracks a micron after derating), TopMetal1 over the whole spine (0.37 a micron)
     - (612 + 2 x 118.78 x 2.81) / (2.81 + 0.37) = 401.81 um
   * - strip
     - the staging rows under the macros (54 um, see below) for the map and event pins' registers; every west
       pin below the partitions. The 58 west slots of the pin order (54 pins and an empty slot either side of
       each clock) at 1.68 um, four Metal3 tracks, reach 108.36 um above the die's edge, and 2 um more keeps them
       clear of the partitions. The macros end 87 um below the lower partitions' pin band, so they do not set
       the strip
     - 12.60 + 57 x 1.68 + 2.0 - 11.34 = 99.02 um
   * - plain channels
     - the row channel and the gaps at the die's edges
     - at most 40 um

The strip binds: at 99.02 um the 2:1 rule already asks for a spine of 409.1 um, more than the crossing needs.
Stepping the die up on the site and row grids until both fit gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,714.88 x 1,357.44 um, 2:1, 3,685,287 um2 (goal at most 4,500,000)
   * - spine
     - 411.84 um
   * - kernel channel (between the macros' pin edges)
     - 162.02 um
   * - south strip
     - 99.96 um
   * - row channel, edge channels
     - 39.90 um; 10.08 um east and west, 11.76 um north
   * - score-line macros
     - ``u_kernel.u_row0`` R90 (pins east), ``u_kernel.u_row1`` R270 (pins west), 71.34 um above the die's edge
       (54 um of staging rows and the 6 um halo above the core's edge), tops at 487.98 um against the pin band
       at 575.30 um
   * - top's own area (die less partitions and macros)
     - 859,455 um2 (release 2.0: 1,140,427)

Two other arrangements were worked through the same script (``flow/ostia_ddp/floorplan.py``'s plan with their
least spine and strip); both hold the same logic in a larger die:

.. list-table::
   :header-rows: 1

   * - arrangement
     - what sets it
     - die
   * - chosen: macros upright at the spine's foot, west pins at 1.68 um
     - spine 401.81 um (kernel channel), strip 99.02 um (west pins)
     - 2,714.88 x 1,357.44 um, 3.69 mm2
   * - the same with release 2.0's west pitch of 2.52 um
     - strip 146.9 um
     - 2,812.80 x 1,406.40 um, 3.96 mm2
   * - macros in the strip at R0, pins south, with a 20 um pin channel under the partitions (release 1.x)
     - strip 34 + 6 + 118.78 + 20 = 178.78 um; the spine (192 um for the same crossing) then follows from 2:1
     - 2,874.24 x 1,437.12 um, 4.13 mm2

A west pitch of three tracks (1.26 um) would let the spine bind instead and save 0.7% of the die, which is not
worth pins that close. The release 2.0 die is 5.60 mm2, so the derivative's is 34% smaller; the four partitions'
outlines (2.727 mm2) take 74% of it.

Staging rows. Release 2.0 kept 34 um of rows under the upright macros. In the first derivative layout (run q40 top_a)
about 160 wires along the south edge, from the west pins and the pixel pins under ``u_tap0`` and from the event
unit's western half, passed under the west macro on Metal3 and Metal5: 125% of the derated tracks of those 40 um
(rows and halo). The global route put 1,039 tracks of overflow there (772 on Metal3), with the tightest spot at
(1,209.6, 115.2) um at 132%. Raising the macros to 54 um of staging rows gives the same wires about 85%; the die
does not change, since the west pins set the strip, and the macros still end 87 um below the pin band. The
second layout (run q40 top_b) has 254 tracks of overflow, 116% at its tightest spot and no part of the die above 100%.

Pins
^^^^

The south edge is the main part's: the 166 pins in the hub's order on Metal2 at 4.80 um, centred on the die's
centre line, so ``map_*`` lies between the score-line macros and the pixel and event groups to either side. The
west edge keeps the order of ``doc/pin_order.rst`` at 1.68 um instead of 2.52 um, from 12.60 to 108.36 um above the
die's south edge, so that all 54 pins lie in the strip. ``pins.py`` writes the placement script and the hub's pin
table of this outline (``build/ostia_ddp_sp/floorplan/pins.csv``), which ``make pin-order-ostia_ddp_sp`` holds to the
final layout. Sign-off's ``frozen`` check keeps the ports and the pin order of each edge as released (3.1); the
places of the pins are new, since the die is.

Power
^^^^^

TopMetal2 carries the supply across the die as in the main part: straps 10 um wide running east to west at a
90 um pitch, a VDD and a VSS strap 6 um apart, so no two wide lines come closer than TM2.bR's 5 um. They join the
partitions' TopMetal1 straps by vias alone, and their offset keeps them clear of the partitions' north and south
edges. ``scripts/check_tm2_spacing.py`` measures TM2.bR on the placed layout and on the final GDS.

The strip and spine have Metal1 rails and TopMetal1 straps (3 um wide, 3 um apart). Upright, the score-line
macros' Metal4 supply bars run east to west and TopMetal1 crosses them. The single-port macro's shortest bars are
its 32 ``VDD!`` stubs, 38.825 um long from the pin edge (the two-port macro's are 47.05 um). A strap lies whole on
every stub wherever the pattern falls if the pitch plus the strap's width is at most the stub's length, so the
pitch is the largest multiple of 0.42 um within 38.825 - 3 = 35.825 um: 35.70 um. Release 2.0's 37.8 um pitch
misses that bound by 1.975 um. ``scripts/check_floorplan_top_sp.py`` counts, for each macro and supply pin, the
bars under a whole TopMetal1 strap of their own net: 36 of 36 ``VDD!``, 32 of 32 ``VDDARRAY!`` and 36 of 36 ``VSS!``
on both macros. With the 37.8 um pitch and an offset 3.4 um to the west, ``u_row0`` got 4 of 36 ``VDD!`` bars
(only the four full-height bars in its decoder column) and the check failed, as it must.

The 3% static drop is shared as 1.5% for the top and 1.5% for each partition. Sign-off's ``ir`` check on run q40 top_b,
at the half-rate workload's power (69.68 mW with the four partitions at 14.48 mW each; the top's own cells 11.75 mW
and its two macros 2.57 mW), finds 0.07% on VDD and 0.05% on VSS. That figure feeds the grid over every one of the
45 TopMetal2 pin shapes of each net as an ideal source, so it shows the top's own grid only; the drop from the
chip's bumps or pads to these straps is not in it, since the chip's feed points are not known yet.

Layout
^^^^^^

Figures of run q40 top_b, the layout that sign-off read (``make layout-ostia_ddp_sp TOPSP_STAGE=finish``, then the
spares and slew stages). Timing is sign-off's, on its own extraction, with the partitions by their Liberty views.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells at synthesis (top's own)
     - 8,451 (2,582 registers, 32 clock gates), 183,974 um2; release 3.1: 8,580 (2,532 registers, 30 clock
       gates), 181,772 um2
   * - cells placed, without fill
     - 12,786 (264,712 um2): 148 hold buffers, 232 partition pin buffers, 144 spares and 52 ties among them
   * - global route
     - 254 tracks of overflow (Metal3 178, Metal5 48), tightest 116%
   * - detailed route, antennas
     - 0 violations, 0 antenna violations
   * - spine crossings of the global route (floorplan check)
     - foot 284 wires (44%), kernel channel's middle 456 (71%), row channel 405 (31%) of the derated tracks
   * - setup slack, func (slow / typical / fast)
     - +1.002 / +2.040 / +2.611 ns
   * - hold slack, func (slow / typical / fast)
     - +0.218 / +0.115 / +0.050 ns
   * - setup and hold slack, shift (slow / typical / fast)
     - +16.614 / +18.670 / +19.796 ns; +0.329 / +0.184 / +0.092 ns
   * - clock (sign-off, slow corner)
     - latency 2.050 ns, skew 0.135 ns, port skew 0.054 ns, clock slew 61 ps (typical)
   * - clock balance after routing
     - a ``sg13g2_buf_2`` in front of each partition clock pin: partition lead +0.024 ns (slow), -0.033 ns (fast)
   * - slew stage
     - sign-off's extraction put ``ev_data[20]`` at 0.519 ns (limit 0.5): the event FIFO's output register and its
       ``buf_1`` port buffer stand 340 um west of the pin; the buffer was sized up, and nothing else changed
   * - sign-off ``slack`` and ``electrical``
     - both pass (45 and 19 items)
   * - TM2.bR (``scripts/check_tm2_spacing.py``), placed DEF and final GDS
     - 30 TopMetal2 polygons, all wider than 5 um, none closer than 5 um to a neighbour over 50 um
   * - pins against the hub's table of this outline (``make pin-order-ostia_ddp_sp``)
     - all 220 match; sign-off's ``frozen`` keeps the released ports and pin order

The worst paths at the slow corner run from ``ev_ready`` to the event FIFO's lost-event counter and entry gates,
with about 1 ns to spare. The placed top shows the event unit spread along the whole strip, the west half of it
under ``u_tap0`` while its pins lie east of the centre line; the input station sits in the upper spine by the
partitions' pins, far from the pixel pins. Neither costs timing at 8.0 ns, but both lengthen wires, and the
event unit's western half adds to the wires under the west macro.
