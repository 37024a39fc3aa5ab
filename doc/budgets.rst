Partition port budgets
======================

The four copies of ``ddp_tap`` share one layout and one timing view, so one set of port budgets has to hold for
the copy nearest to the top's registers and for the farthest one. The partition is closed against these budgets
in its own sign-off (``constraints/ddp_tap.sdc``, checked against the ``[[timing.port]]`` entries of
``signoff/ddp_tap.toml``), and the top has to keep its side of each budget for all four instances. Whether it
does is only seen in flat timing across both levels.

Every budget counts from the mean clock arrival at the registers of its level (the SDC takes its reference
from ``at_mean_arrival``). The top balances its tree against the insertion delay in the partition's timing view,
so the partition's mean arrival and the top's registers see the same edge, within the skew that the clock
check allows at port registers (300 ps). An input delay is the time after that edge by which the top must
have the data at the partition's pin. An output delay is the part of the cycle that the top keeps for
itself after the pin.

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

The top's placement puts the distribution registers of all four copies beside their pins. The return registers
lie farther: flat timing finds 60 to 125 fF of wire on the ``score_*`` pins, against the 15 fF load that the
partition's SDC assumes, and the partition's side of the score budget shrinks from 2.0 ns to 1.66 ns, which
still holds (design review F6). The setup figures below keep the planning distance of 2 mm for the pixel and
score wires, which bounds every copy.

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

Every input is driven by an ``sg13g2_buf_2`` in the partition's SDC, and every output sees 15 fF. The top must
therefore drive each partition input with a repeater at least that strong near the pin, and put its first
repeater on each partition output within about 50 um of the pin.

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
distribution register gives 0.20 x 0.95 = 0.19 ns of clock to output at the fast corner, so the top needs a
delay cell on a ``tap_*`` bit only where its register is clocked more than about 0.2 ns before the
partition's mean arrival. The partition's input path must cover the hold time, the 0.05 ns uncertainty and
the lateness of its own port registers, which its hold repair adds where needed. On ``score_*`` the partition's
registers give at least 0.19 ns after its edge. The return register may sit beside the pins, so no wire is
counted, and that covers a return register clocked up to about 0.1 ns after the partition. The top's hold
repair adds delay where its register is later. ``ring_clk``
between two copies must agree within the ring wire's fast delay plus 0.05 ns, which the top's balanced
``ring_clk`` tree gives.

Crossings
---------

Inside the partition, ``BASE`` and ``SHIFT`` are held on ``ring_clk`` while a commit is pending and copied into
the core on the apply flag of ``tap_ctrl``. They are the only paths between the two clocks in the partition, and
they are bounded to one ``clk`` period with ``set_max_delay -ignore_clock_latency`` and have no hold check.
``rst_n`` and ``ring_rst_n`` are not asynchronous at the partition, because both come from the top's reset stages.
The top bounds its own ``rst_n`` and ``ring_rst_n`` pins, which are asynchronous, to one core period.
