Scan
====

Both levels have full scan. Every flip-flop becomes a scan flip-flop with an asynchronous reset
(``sg13g2_sdfrbpq``), and every clock gate (``ddp_clock_gate``) is forced on by ``scan_en``. The RTL has only
the scan ports, with ``scan_out`` tied low. The flip-flops are swapped and the chains stitched in the layout flow.

Shift mode
----------

In shift mode the tester holds ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` high and drives
``clk`` as ``scan_clk`` and ``ring_clk``, both at 40 ns. ``test_mode`` passes the raw resets past every reset
synchroniser and to each partition's reset pin, so the reset stages shift like any other flip-flop and no reset
pulses while a pattern goes through.

A chain of ``N`` flip-flops takes ``scan_in`` at each rising edge of its clock, and the bit taken at edge ``k``
is on ``scan_out`` from edge ``k+N-1`` to edge ``k+N``. A chain holds flip-flops of one clock only, so the
``clk`` and ``ring_clk`` chains can be shifted at any phase to each other. All flip-flops take the rising edge,
so no chain needs a lockup latch.

Chains
------

The partition has three chains. The top has three of its own and passes each partition's three to its own pins.
The lengths below are those of the current netlists. They follow the RTL, and every layout run writes them to
``scan_chains.rpt`` in its reports folder.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - ports
     - clock
     - flip-flops
   * - ``ddp_tap``
     - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 676
   * - ``ddp_tap``
     - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 677
   * - ``ddp_tap``
     - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``ring_clk``
     - 32
   * - ``ostia_ddp``
     - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 1,169
   * - ``ostia_ddp``
     - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 1,168
   * - ``ostia_ddp``
     - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``ring_clk``
     - 147
   * - ``ostia_ddp``
     - 3 to 14
     - ``[5:3]`` ``u_tap0``, ``[8:6]`` ``u_tap1``, ``[11:9]`` ``u_tap2``, ``[14:12]`` ``u_tap3``
     - as in the partition
     - 676, 677, 32 each

That is 1,385 flip-flops in each partition and 2,484 in the top, 8,024 in all (layouts of the closing run,
so5 and so6). The longest chain (1,169) takes 46.8 us to load at 40 ns.

Insertion
---------

After the floorplan and before the power grid, ``flow/common/scan_swap.tcl`` replaces every flip-flop by its
scan twin with the same connections. Its scan enable goes to ``scan_en``, and its scan input holds the
flip-flop's own output until the chains are stitched, so the placer sees no extra net. A register cell that has
no scan twin stops the flow.

After the first global placement, ``flow/common/scan_stitch.tcl`` forms the chains by location. It traces the
clock of every flip-flop through buffers and clock gates back to ``clk`` or ``ring_clk``. The ``clk``
flip-flops are split across the edge that holds the scan pins into two halves of equal count, and the one nearer
each chain's pins becomes that chain. Every ``ring_clk`` flip-flop goes into chain 2. Each chain is then ordered
as a serpentine over an even number of bands, so that it starts and ends on the side of its pins. A band height
of ``sqrt(3A/N)`` for ``N`` flip-flops over an area ``A`` keeps the wire close to its shortest. The partition's
chains came to about 15.6 mm of wire each for the ``clk`` chains and 0.7 mm for the ring chain.

The first stage of every ``ddp_sync`` and ``ddp_reset_sync`` is followed in its chain by its own second stage.
The first stage then feeds nothing but the second, as the clock-domain crossing check wants, and never ends a
chain. The stages are found by the wrappers' register names (``first_stage``, ``stages[0]``), and the stitch
stops if such a stage does not feed exactly one flip-flop of its own clock.

The tie cell that held each ``scan_out`` low is removed, and the port is driven by the last flip-flop of its
chain. Each chain's ``scan_in`` and ``scan_out`` get a port buffer here, because the flow buffers the ports
before global placement, when these had no loads yet. The flow's repair after placement then buffers
``scan_en`` and the long links, such as the top's, whose pins are about 1.3 mm west of its logic.

Flip-flops added by the ECO
---------------------------

Release 1.1 takes its change into the routed 1.0 top by ECO (``make eco-ostia_ddp``,
``flow/ostia_ddp/eco.tcl``), so the chains are not stitched again. Each new register becomes a scan
flip-flop of the same twin as the swap uses, with its scan enable on the nearest branch of the existing
``scan_en`` tree and its clock on the nearest leaf of its own clock's tree (behind the same clock gate where the
RTL puts it behind one). It is then inserted into a chain of its clock, right after the nearest flip-flop of
that chain: its scan input takes that flip-flop's link to the next one, and the next one takes the new
flip-flop's output. Of the two ``clk`` chains the shorter one takes it where its nearest flip-flop is at most
100 um farther. A flip-flop is never inserted after the first stage of a synchroniser, which must feed its
second stage alone, nor after the last flip-flop of a chain, so the port buffers stay as they are.

The ECO writes the chains in the stitch's format to ``scan_chains.rpt`` in the reports folder of the flow
variant ``eco``, and ``make scan-shift-ostia_ddp_eco`` shifts through the ECO's netlist with that report. The
1.1 change adds 48 flip-flops in ``u_cfg``, ``u_classify`` and ``u_events``:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - 1.0
     - 1.1
   * - 0
     - ``clk``
     - 1,169
     - 1,169
   * - 1
     - ``clk``
     - 1,168
     - 1,212
   * - 2
     - ``ring_clk``
     - 147
     - 151

The 44 new ``clk`` flip-flops all lie next to flip-flops of chain 1, so chain 0 gets none and the two ``clk``
chains now differ by 43. The longest chain (1,212) takes 48.5 us to load at 40 ns. The wire figures
in the report stay those of the 1.0 stitch.

The spare flip-flops are in no chain: their clock, data, scan input and scan enable are tied until a metal
change uses them.

Shift simulation
----------------

``scripts/scan_shift.py`` checks a level's netlist as written from its placed database
(``make scan-shift-ddp_tap``, ``make scan-shift-ostia_ddp``). It first checks that every register cell is a
scan flip-flop and that the chain lengths in ``scan_chains.rpt`` add up to their number. The testbench
``tb/scan/scan_shift_tb.sv`` then runs in Verilator, with the standard cells built from their Liberty
functions, the clock gate from its own model in ``tb/scan``, and the SRAMs from the kit's models. With the
resets released, it shifts an alternating pattern and then a random one, each as long as the chain, through
every chain at once, and compares each bit at ``scan_out`` with the bit shifted in exactly ``N`` cycles
earlier. The ``clk`` chains run at 40 ns and the ``ring_clk`` chains at 40.2 ns, so the two clocks drift
against each other. The top runs with the partition's netlist in all four instances, so its fifteen chains are
checked through the top's own wiring.

A broken chain fails the test. With one scan input tied back to its own flip-flop, that chain showed 691
mismatches. With ``test_mode`` held low, the reset stages shift the pattern into the reset nets and 11 of the 15
chains of the top fail, so the run covers the reset bypass of the design review's finding R3.

Not covered
-----------

The layout flow reads the SDC in a mode of its own in which ``scan_en`` and ``test_mode`` are free, so hold
repair covers the shift paths at the functional period; sign-off then times the shift mode at its own period.
Capture and pattern generation (ATPG) are not run, and the shift simulation is two-state.

Release 1.2
-----------

The metal-only change of release 1.2 adds no state, so the chains stay those of 1.1: the same flip-flops in the
same order, with the 16 spare flip-flops of the top still outside them. ``make scan-shift-ostia_ddp_1_2`` writes
the netlist of the 1.2 layout and shifts through every chain with the 1.1 report; it passes with 2,532 scan
flip-flops at the top, all in the chains, and the partition's 1,385.

Release 2.0
-----------

The 2.0 top is laid out afresh, so its chains are stitched again by location in the new floorplan, from the same
2,532 flip-flops (the 1.1 top's 2,484 and the ECO's 48): chain 0 holds 1,191 and chain 1 1,190 on ``clk``, chain 2
151 on ``ring_clk`` (the 2.0 layout's ``scan_chains.rpt``); the longest takes 47.6 us to load at 40 ns. The table
above gives the 1.0 lengths. Each
synchroniser's first stage is still followed at once by its second stage: the 2.0 flow keeps the net between them
from repair and moves the first stage onto the second after global placement, since placement had first put a
buffer between them and then 1.7 mm of wire. ``make scan-shift-ostia_ddp_2_0`` writes the netlist of the final
2.0 layout and shifts through all 15 chains with the partitions' chains; it passes with every flip-flop in its
chain and the 16 spare flip-flops outside them.
