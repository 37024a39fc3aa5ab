Partition port budgets
======================

The four copies of ``ddp_tap`` share one layout and one timing view, so one set of port budgets has to hold for
the copy nearest to the top's registers and for the farthest one. The partition is closed against these budgets
in its own sign-off (``constraints/ddp_tap.sdc``, checked against the ``[[timing.port]]`` entries of
``signoff/ddp_tap.toml``), and the top has to keep its side of each budget for all four instances. Whether it
does is only seen in flat timing across both levels.

Every budget counts from the mean clock arrival at the registers of its level (the SDC takes its reference
from ``at_mean_arrival``). The top's tree is balanced so that its own registers and the partitions' registers
are clocked at the same mean time at both corners (see *Clock balance* below), so the partition's mean arrival
and the top's registers see the same edge, within the skew that the clock check allows at port registers
(300 ps). An input delay is the time after that edge by which the top must have the data at the partition's
pin. An output delay is the part of the cycle that the top keeps for itself after the pin.

The top's own ports (``pix_*``, ``map_*``, ``ev_*``, the ring and the scan chains) are referenced the same way in
the top's sign-off and in flat timing: to the register nearest the mean clock arrival of every register that the
clock reaches in the block. In the top's sign-off the partitions are macros, so that mean is over the top's own
registers; in flat timing it includes the partitions' registers. Balanced, the two means differ by 24 ps at the
slow corner and 11 ps at the fast one in release 1.1 (f5: the register nearest the mean of all registers against
the mean of the top's own), and by 17 and 8 ps in release 1.0 (f4). That reference is what the stream hub sees:
the chip's clock tree balances the hub's registers against the block's clock insertion, which the block's timing
view and the integration notes (``doc/integration.rst``) give as that mean, and every register of the block, in
the top or in a partition, is clocked at it within the skew above. Before the balance, flat timing took the
reference about 0.1 ns later than the top's sign-off did, and eight ``ev_data`` outputs missed hold by 23 ps there
while the top's own sign-off passed them; a pending row would only have hidden that the block's registers were not
clocked alike.

Distances
---------

The numbers come from the floorplan built on the routed partition (``doc/floorplan.rst``): a die of
3,516 x 1,758 um, partitions of 1,470 x 726 um and a spine of 556 um. Each partition's pins sit in a band of
128 um at the end of its inner short edge next to the row channel. The mirrored copies bring these ends together
where the spine crosses the row channel, about 730 um above the strip. Pixel and score pins come first in the
band, so they lie 30 to 95 um from that crossing, below it for the near copies and above it for the far ones.
The east copies' pins are one spine width (0.56 mm) further from the west edge.

.. list-table::
   :header-rows: 1

   * - path
     - near copy (``u_tap0``, ``u_tap1``)
     - far copy (``u_tap2``, ``u_tap3``)
   * - input station (strip) to ``tap_*`` pins
     - about 0.7 to 0.8 mm
     - about 0.8 to 0.9 mm
   * - ``score_*`` pins to the kernel region (strip)
     - about 0.7 to 0.8 mm
     - about 0.8 to 0.9 mm
   * - distribution or return register to its pins
     - beside the pins, at the crossing
     - beside the pins, at the crossing
   * - last core reset stage to ``rst_n``
     - beside the pins
     - beside the pins
   * - ring reset synchroniser (west end of the strip) to ``ring_rst_n``
     - about 2.4 mm (``u_tap0``) and 2.9 mm (``u_tap1``)
     - about 2.6 mm (``u_tap2``) and 3.1 mm (``u_tap3``)
   * - ring node to ring node
     - front node to ``u_tap0`` about 2.4 mm, ``u_tap1`` to the return node about 2.8 mm
     - ``u_tap0`` to ``u_tap2`` and ``u_tap3`` to ``u_tap1`` about 0.2 mm, across the spine about 0.56 mm
   * - west scan pins to the partition's scan pins
     - about 2.4 mm (``u_tap0``) and 2.9 mm (``u_tap1``)
     - about 2.7 mm (``u_tap2``) and 3.2 mm (``u_tap3``)

The top's placement puts the distribution registers of all four copies beside their pins, and a buffer of the
top stands just outside the partition's edge on every signal pin (see *Drivers and loads*). The setup figures
below keep the planning distance of 2 mm for the pixel and score wires, which bounds every copy.

Cell and wire figures
---------------------

We take the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold, with the flow's
average signal wire (2.07 ohm and 0.173 fF per um). Repeaters 400 um apart give 0.51 ns per mm with
``sg13g2_buf_8`` and 0.78 ns per mm with ``sg13g2_buf_4`` at the slow corner, and 0.26 to 0.37 ns per mm at the
fast one. We plan with 0.8 ns per mm, so 2 mm of buffered wire costs 1.6 ns. Every register is a scan flop after
insertion (``sg13g2_sdfrbp_1``): clock to output 0.46 ns, setup 0.30 ns and recovery 0.18 ns at the slow corner,
clock to output 0.20 ns and hold -0.07 ns at the fast one. The 5% late derate is added to every path below,
and the setup uncertainty (0.24 ns) is counted on the partition's side, where its SDC subtracts it.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 7 32 27

   * - ports
     - clock
     - delay max (ns)
     - min (ns)
     - what the top must provide
     - why
   * - ``tap_data``, ``tap_valid``, ``tap_sol``, ``tap_ctrl`` (input)
     - ``clk``
     - 5.0
     - 0.0
     - Every bit at the pin by 5.0 ns after the partition's mean clock edge, and no change before that edge.
       Far copies get their distribution registers in the spine within about 2 mm of their pins.
     - The partition registers these ports at once, so its side is short. The far copy's 2 mm sets the maximum,
       the near copy's short path the minimum.
   * - ``score_data``, ``score_valid``, ``score_sol`` (output)
     - ``clk``
     - 5.0
     - 0.0
     - From the pin to the return register, setup included, within 5.0 ns. Hold at the return register met for
       data that changes right after the partition's edge.
     - The partition drives these ports straight from registers. The far copy's wire to the kernel region sets
       the maximum.
   * - ``rst_n`` (input)
     - ``clk``
     - 3.5
     - 0.0
     - The last reset stage and the ``test_mode`` bypass beside each copy's pins, at the pin by 3.5 ns.
     - Timed as a synchronous release (recovery and removal). The partition spreads it to every core register
       and needs most of the cycle for that tree.
   * - ``ring_rst_n`` (input)
     - ``ring_clk``
     - 24.0
     - 0.0
     - The synchronised ring reset, with its bypass, at the pin by 24.0 ns.
     - Timed as a synchronous release on ``ring_clk``, like the other ring ports. Only the partition's ring side
       uses it, so no path from it reaches ``clk``.
   * - ``ring_in_data``, ``ring_in_valid`` (input)
     - ``ring_clk``
     - 24.0
     - 0.0
     - The byte at the pin by 24.0 ns, whether it comes from a top node or from the previous copy.
     - Between two copies the ring has no top register, so the two budgets together leave 8.2 ns for the wire.
   * - ``ring_out_data``, ``ring_out_valid`` (output)
     - ``ring_clk``
     - 24.0
     - 0.0
     - Pin to the next node's register, or to the next copy's pin by its 24.0 ns, within 24.0 ns.
     - The same split seen from the upstream copy, which drives the ring from its node register.
   * - ``scan_in`` (input, shift mode)
     - ``scan_clk``, ``ring_clk`` for bit 2
     - 16.0
     - 0.0
     - The tester's 10 ns and the top's route from the west pins, together within 16.0 ns.
     - The chains pass the top without a register. The first chain register can lie anywhere in the partition.
   * - ``scan_out`` (output)
     - ``scan_clk``, ``ring_clk`` for bit 2
     - 16.0
     - 0.0
     - The top's route to the west pins plus the tester's 10 ns within 16.0 ns.
     - As for ``scan_in``. In func mode only the hold check stays, because the tester reads the chains only
       in shift mode.

In shift mode the pixel, score, reset and ring ports keep the same budgets against the 40 ns clocks, which
leaves them trivial. ``scan_en`` and ``test_mode`` are held by case analysis in both modes, and ``scan_in`` is
held low in func mode, so they have no budget.

Drivers and loads
-----------------

The partition is closed for an ``sg13g2_buf_2`` at every input, whose own input turns in 0.5 ns, and for
15 fF outside every output. The first top layouts gave its pins far worse: up to 0.53 ns of slew on
``tap_*``, 0.42 ns on ``ring_in_*``, 0.48 ns on the reset pins and 0.85 ns on ``scan_in`` at the slow corner,
and 50 to 125 fF of top wire on ``score_*`` and ``ring_out_*`` (285 fF on ``scan_out``), because the top's long
wires ended at the pins. The top therefore puts an ``sg13g2_buf_4`` just outside the partition's edge on each of
the 232 signal pins of the four copies (``flow/ostia_ddp/partition_buffers.tcl``), and keeps all its nets
within 0.5 ns of slew (``set_max_transition`` in ``constraints/ostia_ddp.sdc``), so that the buffers' inputs
turn no slower than the partition assumes. ``clk`` and ``ring_clk`` belong to the top's tree, and ``scan_en``
and ``test_mode`` are static in each mode.

Flat timing holds each pin to the partition's own figure in every copy, mode and corner
(``make flat-timing``): an input passes where its flat slew is at most the slew of the same port in the
partition's own timing plus 10 ps, an output where the load on its net in the flat design is at most the load
of the same net in the partition's own timing (its wire and pins inside, and the 15 fF outside). On the layouts
without the buffers the check failed (2 of 120 rows held); on the layouts of releases 1.0 and 1.1 all 120 rows
hold (runs f4 and f5).

.. list-table::
   :header-rows: 1

   * - pins
     - own slew, slow (ns)
     - worst flat slew of four copies, slow (ns)
     - own load, slow (fF)
     - worst flat load of four copies, slow (fF)
   * - ``tap_*`` (input)
     - 0.198
     - 0.118
     - 
     - 
   * - ``rst_n`` (input)
     - 0.058
     - 0.044
     - 
     - 
   * - ``ring_rst_n`` (input)
     - 0.054
     - 0.042
     - 
     - 
   * - ``ring_in_*`` (input)
     - 0.063
     - 0.049
     - 
     - 
   * - ``scan_in`` (input, shift)
     - 0.058
     - 0.045
     - 
     - 
   * - ``score_*`` (output)
     - 
     - 
     - 80.8
     - 72.0
   * - ``ring_out_*`` (output)
     - 
     - 
     - 19.4
     - 10.2
   * - ``scan_out`` (output)
     - 
     - 
     - 16.6
     - 8.1

Each figure is the largest in its group from run f5, as in f4; the check itself compares every pin with the same
port of the partition. An output's own load is its wire inside the partition, its pins and the 15 fF outside.

Setup, far copy
---------------

The spare time of both sides is of the same order, with a little more on the top's side, whose wires through
the spine are the less certain part.

.. list-table::
   :header-rows: 1

   * - path
     - top's part (ns)
     - partition's part (ns)
     - budget split (ns)
     - spare, top and partition (ns)
   * - ``tap_*``
     - 0.46 + 1.60 + 0.10 derate + 0.30 skew = 2.46
     - 0.30 input wire + 0.30 setup + 0.30 skew + 0.24 = 1.14
     - 5.0 and 3.0
     - 2.5 and 1.9
   * - ``score_*``
     - 1.60 + 0.08 derate + 0.30 setup + 0.30 skew = 2.28
     - 0.30 skew + 0.46 + 0.20 output wire + 0.03 derate + 0.24 = 1.23
     - 5.0 and 3.0
     - 2.7 and 1.8
   * - ``rst_n``
     - 0.46 + 0.25 bypass + 0.80 for 1 mm + 0.08 derate + 0.30 skew = 1.89
     - 2.30 tree + 0.12 derate + 0.18 recovery + 0.30 skew + 0.24 = 3.14
     - 3.5 and 4.5
     - 1.6 and 1.4
   * - ``ring_rst_n``
     - 0.46 + 0.25 bypass + 2.56 for 3.2 mm + 0.16 derate + 0.30 skew = 3.73
     - tree, recovery, skew and uncertainty, about 2.5
     - 24.0 and 16.0
     - 20 and 13

The reset tree is sized for up to 5,000 core registers, five buffer levels at a fanout of 8 and the spread over
the 1,470 um outline from the pin at its corner. The RTL has 1,385 registers in the partition, so the tree is
shallower. If the last core reset stage of a far copy sat in the strip instead of the
spine, 2 mm more wire would use up the top's spare time, so the stage must stay beside the pins.

``tap_valid`` also enables the clock gate of the partition's port registers. The gate's clock pin leads the
registers by its own insertion delay, a few hundred ps, and its setup check moves earlier by as much, which the
partition's 1.9 ns of spare time covers.

On the ring, the front node reaches ``u_tap0`` with 0.46 + 1.92 + 0.12 derate + 0.30 skew = 2.8 ns of its
24.0 ns, and ``u_tap1`` reaches the return node with 2.24 + 0.11 + 0.30 + 0.30 = 3.0 ns. Between two copies,
the longest hop (0.56 mm across the spine) takes about 0.4 ns of the 8.2 ns left by the two budgets. On the scan
chains the top's route of 3.2 mm takes 2.6 ns, and the tester's 10 ns leaves 3.4 ns of the 16.0 ns.

Hold, near copy
---------------

With a minimum of 0.0 on both sides, each level fixes its own hold against its mean clock edge. A top
distribution register gives 0.20 x 0.95 = 0.19 ns of clock to output at the fast corner, and the pin buffer
adds about 0.05 ns, so the top's side of a ``tap_*`` budget holds as long as its register is clocked no more
than about 0.2 ns before the partition's mean arrival. The partition's input path must cover the hold time, the
0.05 ns uncertainty and the lateness of its own port registers, which its hold repair adds where needed. On
``score_*`` the partition's registers give at least 0.19 ns after its edge, which covers a return register
clocked up to about 0.1 ns after the partition. ``ring_clk`` between two copies must agree within the ring
wire's fast delay plus 0.05 ns, which the top's balanced ``ring_clk`` tree gives.

Clock balance
-------------

The top's tree is built on estimated wires against the partitions' clock insertion as their timing views give
it. Two errors put the top's registers early. The views were first written on the flow's single extraction,
which gave the partition's registers 0.10 to 0.16 ns less insertion than sign-off's extraction of each corner;
the views now read that extraction (``flow/ostia_ddp/top.mk``). And the estimates price the top's own clock wires
above what they are once routed. The mean clock arrival of each copy's registers against the top's own, from
flat timing:

.. list-table::
   :header-rows: 1

   * - layouts
     - partition lead, slow (ns)
     - partition lead, fast (ns)
     - source
   * - first full pass, views from the flow's extraction
     - +0.18
     - +0.14
     - run f1
   * - views from sign-off's extraction, no balance stage
     - +0.13
     - +0.12
     - run f2
   * - the same layout after the balance stage (one ``sg13g2_buf_1``)
     - -0.007
     - +0.046
     - run e1
   * - release 1.0 layouts
     - -0.026 to -0.009
     - -0.012 to -0.005
     - run f4
   * - release 1.1, the ECO on the same tree
     - -0.037 to -0.020
     - -0.016 to -0.009
     - run f5
   * - release 2.0, a new tree in the smaller top, one ``sg13g2_buf_1`` before each partition clock pin
     - +0.065 to +0.072
     - +0.035 to +0.038
     - run f8

The balance stage runs after detailed routing (``flow/ostia_ddp/clock_balance.tcl``). It extracts the routed
wires with the kit's rules, takes each copy's clock pin arrival plus the mean insertion that the partition's
views session measures (``ddp_tap_CORNER.insertion``), and compares it with the mean arrival of the top's own
registers at both corners. Where the partitions lead by more than 30 ps at either corner, it tries five delay
cells in front of every branch of the tree that reaches only the top's sinks, keeps the one that leaves the
smallest lead at the worse corner, places it and routes the touched nets again. A cell's delay grows about 2.2
times from the fast to the slow corner while the lead grew less, so the stage can level one corner and leave
some 0.05 ns at the other, as in e1. On the release 1.0 layouts the lead was already within the tolerance, and
the stage changed nothing (``reports/.../clock_balance.rpt``).

The ECO of release 1.1 keeps the tree, hangs its 48 flip-flops on existing leaves and does not run the stage. The
top's registers come 13 ps later on average at the slow corner and 5 ps at the fast one, the copies' within 2 ps
of 1.0, so at the slow corner the copies' registers now come up to 37 ps before the top's, a little more than the
stage's 30 ps tolerance. Every budget row still holds in flat timing (f5).

Release 1.2 changes no cell and no clock wire: its metal-only ECO reroutes 18 nets of ``ring_clk`` logic beside
``u_cfg``. Flat timing on it (f7) gives the same worst setup and hold as f5 (+0.405 and +0.083 ns), all 104 budget
rows and 120 pin rows holding; the ring groups' figures move by at most 1 ps, and the shift mode's setup margins,
17 to 20 ns, by up to 42 ps.

Release 2.0 builds a new tree in the smaller top. Routed, its own registers came after the partitions' (the
flow's extraction gave a lead of -0.143 ns slow and -0.085 ns fast in the release run), the reverse of 1.x, so the
balance stage now also puts one delay cell in front of each partition's clock pin when the top is late at both
corners; it chose ``sg13g2_buf_1`` and left -0.007 and -0.028 ns on the flow's extraction. Sign-off's extraction
prices the top's clock wires lower than that, and in flat timing the copies' registers come 65 to 72 ps after the
top's at the slow corner and 35 to 38 ps at the fast one (f8), a little over the stage's 30 ps tolerance and well
within the 0.5 ns that sign-off allows the top's port registers. All 104 budget rows and 120 pin rows hold, with
flat setup +1.096 ns and hold +0.039 ns; the worst hold check inside a copy is 0.138 ns in func mode and 0.149 ns
in shift mode at the fast corner, as in 1.x.

Partition hold margin
---------------------

The partition's flow repairs hold to a margin of 0.18 ns (``HOLD_SLACK_MARGIN``), which leaves it 0.137 ns of hold
at the fast corner in its own sign-off (runs so5 and so7), against 0.046 ns in the first pass. In flat timing the
worst hold check that ends inside a copy is 0.138 ns in func mode and 0.149 ns in shift mode at the fast corner
(runs f4 and f5), so the flat design, with the top's pin buffers and its wires at every pin, takes nothing from
that margin. Flat timing reports it for every copy (``hold_inside_u_tapN`` in each session's ``summary.tsv``).

Crossings
---------

Inside the partition, ``BASE`` and ``SHIFT`` are held on ``ring_clk`` while a commit is pending and through a
ring reset, and copied into the core on the apply flag of ``tap_ctrl``. They are the only paths between the two clocks in the partition, and
they are bounded to one ``clk`` period with ``set_max_delay -ignore_clock_latency`` and have no hold check.
``rst_n`` and ``ring_rst_n`` are not asynchronous at the partition, because both come from the top's reset stages.
The top bounds its own ``rst_n`` and ``ring_rst_n`` pins, which are asynchronous, to one core period.

Release 3.0
-----------

Release 3.0 runs ``clk`` at 6.667 ns (150 MHz), so the budgets of the pixel, score and reset ports are set again
for that period. The ring and scan budgets stay as above, because those ports belong to other clocks, and every
minimum stays 0.0. ``constraints/ddp_tap.sdc`` holds both sets and picks one by the grade, read from
``CLK_PERIOD_NS`` (8.0 unless it is set, and only 8.0 or 6.667 accepted), and the partition's 3.0 sign-off checks
them against ``signoff/ddp_tap_3_0.toml``.

We derived them from the flat timing of release 2.0 (run f9, slow corner). The part of the cycle that each side
used is its budget less its own slack in f9, the partition's part including its setup and uncertainty. The rest
of the 6.667 ns cycle is split about evenly between the two sides, rounded to the top's budget.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 10 14 22

   * - ports
     - 8.0 ns, top and partition (ns)
     - used in f9, top and partition (ns)
     - left at 6.667 ns (ns)
     - 6.667 ns, top and partition (ns)
     - spare if each part stays as in f9 (ns)
   * - ``tap_*`` (input)
     - 5.0 and 3.0
     - 5.0 - 2.875 = 2.125 and 3.0 - 1.606 = 1.394
     - 3.148
     - 3.6 and 3.067
     - 1.475 and 1.673
   * - ``score_*`` (output)
     - 5.0 and 3.0
     - 5.0 - 4.052 = 0.948 and 3.0 - 1.813 = 1.187
     - 4.532
     - 3.2 and 3.467
     - 2.25 and 2.28
   * - ``rst_n`` (input, recovery)
     - 3.5 and 4.5
     - 3.5 - 2.481 = 1.019 and 4.5 - 2.427 = 2.073
     - 3.575
     - 2.8 and 3.867
     - 1.78 and 1.79

The first figure of each pair is the top's budget, the input or output delay in the partition's SDC, and the
second is what the partition keeps of the cycle. No register station is added. Every path keeps its cycle, and
only the placement and the wire between the stations change. The flat rows of the 3.0 release run, every budget
in all four copies, are in ``runs/signoff/flat_3_0.txt`` (run f11).

Before that run, development runs of flat timing on the flow's own files gave the figures below. They were taken
on the q30 layouts before the top's entry-gate skew (``doc/floorplan.rst``, Release 3.0) and are not release
figures. Setup was +0.218 ns, limited by the partition's history read, hold +0.072 ns, and all 104 budget rows
held.

.. list-table::
   :header-rows: 1

   * - ports
     - top's slack, slow (ns)
     - partition's slack, slow (ns)
   * - ``tap_*``
     - 1.246
     - 1.609
   * - ``score_*``
     - 2.200
     - 2.181
   * - ``rst_n``
     - 1.667
     - 1.936

Release 3.1
-----------

Release 3.1 keeps 3.0's budgets, constraints and stations. Its top's clock balance leaves the partitions' registers
0.222 ns (slow) and 0.120 ns (fast) before the top's own, where the balance of the earlier releases aimed at equal
means (*Clock balance* above): a partition later than the top's registers moves the reference of the top's ports
late and takes hold from the top's side of the tap pins (``doc/floorplan.rst``, Release 3.1). The flat rows of the
3.1 release run, every budget in all four copies, were in ``runs/signoff/flat_3_1.txt`` (run f13); the file now
holds the latest run, f27, and git history keeps f13's.

Release 4.0
-----------

The derivative's partition is closed against the main part's 8.0 ns budgets (``constraints/ddp_tap.sdc`` at
``CLK_PERIOD_NS`` 8.0: 5.0 ns of the period for the top's side of ``tap_*`` and ``score_*``, 3.5 ns for
``rst_n``), one set for all four copies. Derived again from the derivative's flat timing (``make
flat-timing-4.0``), every side keeps at least 1.5 ns of setup at the slow corner, so the set stands. The worst of
the four copies in the release run (f14, func mode, slow corner):

.. list-table::
   :header-rows: 1

   * - port group
     - top's budget (ns)
     - top's slack (ns)
     - partition's share (ns)
     - partition's slack (ns)
   * - ``tap_*``
     - 5.0
     - 4.066
     - 3.0
     - 1.562
   * - ``score_*``
     - 5.0
     - 4.096
     - 3.0
     - 1.842
   * - ``rst_n``
     - 3.5
     - 2.343
     - 4.5
     - 1.552

The top's side keeps more than twice the partition's spare, so the budgets could move towards the partition; the
partition meets them as they stand, and the main part's set keeps one constraint file for every 8.0 ns build. Hold
at the fast corner is at least 0.097 ns on the top's side of the tap pins and 0.104 ns on the partition's side of
the score pins (f14). The latest flat rows of 4.0, every budget in all four copies, are in
``runs/signoff/flat_sp.txt`` (run f28).
