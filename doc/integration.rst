Integration
===========

Open items of the block are listed in the README (``README.md``, Closed and open). These notes describe release
1.2, which the hand-off carries: the release 1.0 layouts p5 and t4 after the 1.1 ECO at both levels and, at the
top, the metal-only ECO of 1.2 (see Release 1.2 and Release 1.1). The 1.2 figures come from the release 1.2 run at
commit ``5cfeefb``: the sign-off of ``ddp_tap`` (so12), of ``ostia_ddp`` at 1.2 (so13) and flat timing across
both levels (f7). That run rebuilt p5 and t4 byte for byte, and the 1.1 ECOs byte for byte, before the 1.2 ECO.
The 1.1 figures come from the release 1.1 run at commit ``580fffa`` (so7, so8, f5). A figure that neither ECO
changed names the 1.0 run that gave it (so5, so6 and f4 at commit ``e719932``, or the layouts p5 and t4). Run
names are those of ``runs/runs.rst``.

Release 1.2
-----------

Release 1.2 makes a front-node write to an address without a writable register set ``WRITE_DROPPED``
(``doc/spec.rst``, Changes after the freeze; ``doc/interface.rst``). For software, a write to 0x00, 0x0C to
0x0F or 0x11 to 0xFF at the front node now leaves ``STATUS`` bit 2 set until a ``STATUS`` write with bit 2 clears
it; nothing else a driver sees changes.

The sources follow the masks. ``rtl/`` is the RTL of the base layers, that is of release 1.1, and
``rtl/release_1.0`` keeps the units that 1.1 changed as 1.0 had them. Release 1.2's RTL and test changes are the
patch ``eco/release_1.2.patch``, which ``make release-1.2-sources`` applies to a copy of the 1.1 sources in
``build/release_1.2/src``; ``designs/ostia_ddp_1_2.json`` describes that top, and its synthesis is what the 1.2
netlist is proved against.

The change is in metal alone. Every cell of the 1.1 top keeps its place, fill included, the partition is the
1.1 partition, and of the masks only Metal1 to Metal3 and Via1 and Via2 are redrawn; Metal4 and above, with their
vias, and the power grid are those of 1.1. Ports, pins, pin order, outline, the clock tree and the partitions'
abstracts are unchanged, and sign-off's frozen check finds all of them so (so13). The hub's pin file matches the
1.2 layout. The partition's views, budgets and Liberty are those of 1.1.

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

``build/handoff/ostia_ddp/ostia_ddp_spares.tsv`` now has three more columns: the release that used a spare
(``1.2``), its function in the patch, and the net it drives. Six of the top's 144 spares are used
(``doc/floorplan.rst``, Spares used in release 1.2); the partition's spare list is that of 1.1.

Release 1.1
-----------

Release 1.1 adds a minimum event size to the top (``doc/spec.rst``, Changes after the freeze) and spare cells to
both levels. For software there are two new registers of the front node (``doc/interface.rst``): ``EV_MIN`` at
0x0B (rw, bits 3:0) and the snapshot ``FILTERED_EVENTS`` at 0x18 (low byte) and 0x19 (high byte). ``EV_MIN``
takes effect with a commit, like the thresholds; its default of 0, like 1, keeps every event, as release 1.0 did.

Nothing at the block's boundary changed: ports, pins, pin order, outline and the partitions' abstract pins are
those of release 1.0, and so are the clock tree's buffers and the power grid (the 48 new flip-flops hang on
existing leaves). Sign-off's frozen check compares each level
with its 1.0 layout and finds none of them changed (so7, so8), and the hub's pin file matches the 1.1 layout on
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
   * - ``ostia_ddp``
     - 16
     - 144
     - 48 (32 low, 16 high)

Outline
-------

``ostia_ddp`` is a 2:1 rectangle whose long south edge abuts the stream hub. Its north and east edges face other
blocks. ``flow/ostia_ddp/floorplan.py`` derives every position below from the partition's abstract and the
score-line macro's LEF. All coordinates are in um from the block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - value
     - run
   * - die
     - 3,515.52 x 1,757.76 (6.18 mm2)
     - t4, unchanged in so8
   * - core
     - 10.08, 11.34 to 3,505.44, 1,746.36
     - t4, unchanged in so8
   * - partition outline (``ddp_tap``)
     - 1,469.76 x 725.76
     - p5, unchanged in so7
   * - spine
     - x 1,479.84 to 2,035.68 (555.84 wide)
     - t4
   * - row channel
     - y 980.70 to 1,020.60 (39.90 high)
     - t4
   * - south strip
     - y 11.34 to 254.94 (243.60 high)
     - t4

The instances of layout t4, which the ECO did not move (so8):

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 36

   * - instance
     - orientation (DEF)
     - origin
     - covers
   * - ``u_tap0``
     - R0 (N)
     - 10.08, 254.94
     - x 10.08 to 1,479.84, y 254.94 to 980.70
   * - ``u_tap1``
     - MY (FN)
     - 2,035.68, 254.94
     - x 2,035.68 to 3,505.44, y 254.94 to 980.70
   * - ``u_tap2``
     - MX (FS)
     - 10.08, 1,020.60
     - x 10.08 to 1,479.84, y 1,020.60 to 1,746.36
   * - ``u_tap3``
     - R180 (S)
     - 2,035.68, 1,020.60
     - x 2,035.68 to 3,505.44, y 1,020.60 to 1,746.36
   * - ``u_kernel.u_row0.u_macro``
     - R0 (N)
     - 776.64, 97.97
     - x 776.64 to 1,479.47, y 97.97 to 234.94
   * - ``u_kernel.u_row1.u_macro``
     - R0 (N)
     - 2,035.68, 97.97
     - x 2,035.68 to 2,738.51, y 97.97 to 234.94

The orientations turn every partition's pins towards the spine, where it crosses the row channel. The two
score-line macros sit in the south strip either side of the spine's foot. The layout and the reasons behind it
are in ``doc/floorplan.rst``.

Pins
----

Every signal pin of the block is on the south or the west edge, 220 in all; the figures below are those of
layout t4, which the ECO did not change (so8). ``flow/ostia_ddp/pin_order.py`` places them and writes
``doc/pin_order.rst``, which lists each pin with its offset. The hand-off build (``make handoff``) writes the
same positions as ``build/handoff/ostia_ddp_pins.csv``, one line a pin: name, edge, offset from the south-west
corner, layer and width, and checks them against the routed DEF.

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
     - pixels, map and events in the hub's order, centred on the die's centre line (x 1,757.76)
   * - west
     - 54
     - Metal3
     - 3.36
     - scan, test controls, resets, clocks and the ring, at heights 12.60 to 204.12, within the south strip;
       the west ends of the TopMetal2 supply straps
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

South edge, west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - first pin, x (um)
     - last pin, x (um)
   * - ``pix_valid``, ``pix_sol``
     - 1,361.76
     - 1,366.56
   * - ``pix_data``, for each bit ``b`` from 0 to 15: ``[b]``, ``[16+b]``, ``[32+b]``, ``[48+b]``
     - 1,371.36 (``pix_data[0]``)
     - 1,673.76 (``pix_data[63]``)
   * - ``map_valid``, ``map_sol``
     - 1,678.56
     - 1,683.36
   * - ``map_data[0]`` to ``map_data[31]``
     - 1,688.16
     - 1,836.96
   * - ``ev_valid``, ``ev_ready``
     - 1,841.76
     - 1,846.56
   * - ``ev_data[0]`` to ``ev_data[63]``
     - 1,851.36
     - 2,153.76

West edge, south to north: ``scan_in[0..14]``, ``scan_out[0..14]``, ``scan_en``, ``test_mode``, ``rst_n``,
``clk``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0..7]``, ``ring_out_valid``,
``ring_out_data[0..7]``. An empty slot lies on either side of each clock and between ``test_mode`` and
``rst_n``.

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
     - 19 VDD and 19 VSS straps across the whole width, no signal
     - the bands between the strap pairs

The free TopMetal2 bands are 64 um high between two pairs, 31.84 um at the south edge (below the first VDD
strap) and 79.92 um at the north edge (above the last VSS strap). A chip line that runs beside a strap for more
than 50 um keeps 5 um from it, because the straps are 10 um wide (the kit's TM2.bR). A chip supply strap on
TopMetal2 must not cross the block: it would cross the straps of both nets.

Supply
------

The block's supply pins are its TopMetal2 straps. They run east to west over the whole die, 10 um wide, in
pairs of one VDD and one VSS strap 6 um apart, at a pitch of 90 um (``flow/ostia_ddp/pdn.tcl``, with the values
from ``flow/ostia_ddp/floorplan.py``). Each strap is a pin shape over its whole length and has a 2 um pin shape
at each end as well (57 shapes a net), so the chip joins them at the west or the east edge. They reach the
partitions' TopMetal1 pins by vias alone. The straps of layout t4, which the ECO did not change (so8):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - net
     - strap centres, y (um)
     - first strap, y (um)
     - last strap, y (um)
   * - VDD
     - 36.84 + 90k, k = 0 to 18
     - 31.84 to 41.84
     - 1,651.84 to 1,661.84
   * - VSS
     - 52.84 + 90k, k = 0 to 18
     - 47.84 to 57.84
     - 1,667.84 to 1,677.84

The static drop of 3% per rail is split inside the block into 1.5% in the top and 1.5% in each partition
(``signoff/ostia_ddp.limits.toml``, ``signoff/ddp_tap.limits.toml``). Both levels are checked with ideal
supplies at their pins, the top at its TopMetal2 straps. The chip's own drop up to the straps therefore comes on
top of the block's 3%.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - measured
     - run
   * - static drop, top (from the TopMetal2 straps)
     - 1.5%
     - 0.134% (VDD), 0.099% (VSS)
     - so8
   * - static drop, each partition (from its TopMetal1 pins)
     - 1.5%
     - 0.060% (VDD), 0.064% (VSS)
     - so7
   * - power on the workload, whole block
     -
     - 174.39 mW
     - so8
   * - power on the workload, one partition (included above)
     -
     - 38.88 mW
     - so7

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

Every port budget counts from the mean clock arrival at the top's registers (``at_mean_arrival`` in
``constraints/ostia_ddp.sdc``). The top's tree is balanced so that the partitions' registers and the top's are
clocked together (``doc/budgets.rst``, Clock balance). The balance was built on layout t4; the ECO kept the tree
and hung its new flip-flops on existing leaves. On ``clk`` each copy's mean lies 0.020 to 0.037 ns before the
top's at the slow corner and 0.009 to 0.016 ns before it at the fast corner (f5). The chip's clock tree
should therefore treat the ``clk`` and ``ring_clk`` pins as sinks with the insertion of the top's registers
below, so that the hub's and the DMA's registers see the same edge: on ``clk`` 2.235 ns at the slow corner and
0.958 ns at the fast corner, on ``ring_clk`` 0.963 ns and 0.440 ns. The balance covers ``clk`` only; on
``ring_clk`` the copies' registers are clocked from 0.223 ns before the top's to level with them, and every
ring budget of the partitions holds in flat timing (f5).

Insertion from the block's pin to the registers, mean over each group, in ns:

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
     - 2.235
     - 2.215
     - 2.198
     - 2.215
     - 2.199
     - 2.211
     - f5
   * - ``clk``
     - fast
     - 0.958
     - 0.942
     - 0.949
     - 0.942
     - 0.949
     - 0.947
     - f5
   * - ``ring_clk``
     - slow
     - 0.963
     - 0.740
     - 0.934
     - 0.894
     - 0.934
     - 0.932
     - f5
   * - ``ring_clk``
     - fast
     - 0.440
     - 0.356
     - 0.440
     - 0.418
     - 0.440
     - 0.435
     - f5

.. figure-source: build/flat/{func,shift}_{slow,fast}/summary.tsv (mean_arrival_*, reference_arrival_*)

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. ``scan_clk`` has the same insertion as
``clk`` (shift mode, same figures). The reference is the arrival at the register nearest the mean of every
register in the block, which flat timing takes over both levels. In the top's own sign-off the partitions are
macros, so the reference is taken over the top's registers alone, whose mean so8 gives as in the first column
(0.962 ns for ``ring_clk`` at the slow corner).

Inside a partition, the mean insertion from its own clock pin to its registers is 1.507 ns (slow), 0.947 ns
(typical, 1.20 V and 25 C) and 0.633 ns (fast) on ``clk``, and 0.134, 0.087 and 0.061 ns on ``ring_clk``
(the 1.1 partition's views from the run of so7, ``ddp_tap_CORNER.insertion``). The views of p5, which the top's
tree was built against, give the same but for 1.506 ns at the slow corner. The top's tree reaches each copy's
clock pin about that much ahead of its own registers.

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
     - the ring side of every node; the core sees it through a two-stage synchroniser on ``clk``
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
     - 200 ns (5 ``ring_clk`` periods), both clocks running
     - 200 ns (5 ``ring_clk`` periods), both clocks running
   * - effect on traffic
     - pipelines, event FIFO and counters emptied; ``map_valid``, ``ev_valid`` and ``ring_out_valid`` low
     - map and events go on with the active settings; the default settings apply, with a window restart, at
       the next line start

The block needs no order between the two releases. ``rst_n`` alone also resets the ring side, so a chip without
a separate ring reset can hold ``ring_rst_n`` high. A line whose start is sampled while the core is in reset is
ignored whole. After either reset a commit of the defaults is pending until the next line start (see Register
ring). In scan shift (``test_mode`` high) both resets pass their synchronisers unchanged, and the tester holds
them high. The resets are specified in ``doc/spec.rst`` (Resets) and built in ``rtl/ddp_reset_ctrl.sv`` and
``rtl/ddp_reset_sync.sv``. Inside the block, the reset nets longer than 100 um (38 of 419 in layout t4) are
routed at twice the width and spacing against coupled glitches (``doc/floorplan.rst``, Partition pins and reset
nets). The ECO kept the rule on the same nets.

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

While a commit is pending, the front node voids every write frame that enters with ``HOP`` other than 0, frames
for nodes past the block included, and sets ``WRITE_DROPPED``. A commit is pending after every reset until the
default commit is applied at the first line start, so settings can be written only once the hub has started a
line. The registers, the commit and the status snapshot are in ``doc/interface.rst``.

Scan
----

In shift mode the tester holds ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` high and drives ``clk``
and ``ring_clk`` at 40 ns. A chain holds flip-flops of one clock only, so the two clocks may run at any phase to
each other. In functional mode ``scan_en``, ``test_mode`` and every ``scan_in`` bit are held low, as the
block's functional timing assumes.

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
     - 1,169
     - so8
   * - ``scan_in[1]``, ``scan_out[1]``
     - top
     - ``clk``
     - 1,212
     - so8
   * - ``scan_in[2]``, ``scan_out[2]``
     - top
     - ``ring_clk``
     - 151
     - so8
   * - bits 3, 4 / 6, 7 / 9, 10 / 12, 13
     - ``u_tap0`` / ``u_tap1`` / ``u_tap2`` / ``u_tap3``, chains 0 and 1
     - ``clk``
     - 676 and 677
     - p5, unchanged by the ECO
   * - bits 5 / 8 / 11 / 14
     - ``u_tap0`` / ``u_tap1`` / ``u_tap2`` / ``u_tap3``, chain 2
     - ``ring_clk``
     - 32
     - p5, unchanged by the ECO

The ECO put its 48 new flip-flops into the top's chains 1 and 2 (1,168 and 147 in 1.0); the spare flip-flops
are in no chain. The longest chain (1,212) takes 48.5 us to load at 40 ns.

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

The budgets are set in ``constraints/ostia_ddp.sdc`` and checked against ``signoff/ostia_ddp.limits.toml`` and
``signoff/ostia_ddp.toml``. In shift mode the hub, DMA and ring ports keep the same budgets against the 40 ns
clocks. In functional mode ``scan_out`` has only its hold check. The top's sign-off (so8) meets every budget at
both corners, with +0.38 ns of setup at the slow corner and +0.085 ns of hold at the fast one; flat timing
across both levels (f5) gives +0.405 ns and +0.083 ns, and the partition's own sign-off (so7) gives +1.41 ns
and +0.137 ns. The worst setup path runs from ``ev_ready`` into the lost-event counter, as in 1.0, and the
logic of release 1.1 lies on it: it leaves 0.38 ns beyond the 4.0 ns budget of ``ev_ready``, against 1.59 ns
in 1.0 (so6). The pins are registered on the block's side: the input station registers ``pix_*`` at every
edge, ``map_*``, ``ev_data`` and ``ev_valid`` leave from registers, and ``ev_ready`` reaches no output without
a register. Every signal pin of the four partitions has a buffer of the top beside it (``doc/budgets.rst``,
Drivers and loads); the buffers stay inside the block and leave the budgets above as they were.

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
     - bench ``+test=workload`` in so7 and so8
   * - pixel to map entry, at that period
     - at most 340 cycles
     - 336 cycles
     - bench ``+test=workload`` in so7 and so8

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
