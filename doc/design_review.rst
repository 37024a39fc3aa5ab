Design review
=============

The plan was reviewed before design work by reading it against the requirements with concrete cases. A second
reading of the plan added the cases C1 to C5, and the cases F1 to F3 came up while writing the specification.
Every fix is in the specification (``doc/spec.rst``) and the interface description. The last column names the
bench run (``+test=NAME``, cases in ``tests/cases/NAME``) or the flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Fixed bins ``pixel[7:4]``: a clean web at grey 129 puts all samples in bin 8, and every clean pixel scores
       -1 while the same web at 136 is clean. The score follows the grey level modulo 16.
     - serious
     - Bin = ``min(15, max(0, x - BASE) >> SHIFT)`` with ``BASE`` and ``SHIFT`` per tap on the ring; a write of
       either restarts the window when committed.
     - ``config``: a narrow web at several grey levels with ``BASE`` set for each gives the same map.
   * - R2
     - The score-line macros are not written before the first map lines, so power-up contents reach the map and
       ``ev_valid`` goes unknown.
     - serious
     - Each stored row has a length, set to 0 by the core reset; words at or beyond it read as zero.
     - Every run checks that no control output is unknown after reset (four-state simulator); gate-level runs from
       random and all-ones memories.
   * - R3
     - Reset stages towards the partitions are scan flops after the test bypass, so shifting pulses the
       partitions' resets.
     - serious
     - The bypass sits at each partition's reset pin, after the last stage.
     - Scan shift simulation through every chain (after scan insertion).
   * - R4
     - Each side of a ring-to-core crossing had its own reset, so a reset of one domain left ring reads and the
       core's settings apart.
     - serious
     - The ring side of every node is reset by either reset; the core side sees ``ring_rst_n`` through a
       synchroniser and applies the defaults, with a window restart, at the next line start.
     - ``core_reset``, ``ring_reset``, ``both_resets``, ``reset_sweep``: read back after each reset and compare
       the map with what the ring returns.
   * - R5
     - A short first sampled line leaves columns with power-up counts; 15 samples later the window counts as
       full and a removal wraps a bin.
     - serious
     - A short sampled line during the fill restarts the window; after the fill a part-written history group
       keeps the old indices of the columns not reached. Malformed lines are counted.
     - ``malformed``: short, long and early lines during and after the fill from undefined memories.
   * - R6
     - A 40 um central channel needs about 148 nets at its foot against about 111 usable tracks.
     - serious
     - A top spine of about 100 um between the partition columns holds the far copies' registers, repeaters and
       clock trunk.
     - Top global route with no overflow in the spine; the floorplan check measures channel widths.
   * - R7
     - Read as signoff's ``utilisation_pct`` (macros counted), the 62% target cannot hold the planned cells.
     - serious
     - 62% is standard-cell area over core area less macro area; the outline follows the measured cell area.
     - The floorplan check's utilisation figure.
   * - R8
     - SRAM input hold (1.03 ns data, 0.85 ns address at slow) is not met by an early macro clock alone.
     - moderate
     - Hold repair on every macro address and data input, with a hold margin in the flow; no early macro clock.
     - Hold at both corners in the partition's sign-off.
   * - R9
     - The top's grid did not cross the score-line macros' Metal4 supply pins.
     - moderate
     - Metal5 straps over both score-line macros, joined to TopMetal1.
     - Sign-off ``macros`` and ``grid`` checks at the top.
   * - R10
     - Settings written node by node take effect on different lines.
     - moderate
     - Shadow registers in every node, one commit applied at a line start and sent to the partitions in
       ``tap_ctrl``.
     - ``config``: commits at several offsets within a line; all taps switch on the same line.
   * - R11
     - Status sent as held data with a toggle can lose toggles and mix counter bytes.
     - moderate
     - Request and acknowledge; the core loads a snapshot only on request.
     - ``events``: lost-event count read during a flood and checked against the model.
   * - R12
     - The last map word of a line waits for a word 256 that never comes.
     - moderate
     - The kernel runs slot 256 on its own.
     - ``workload``: latency taken over every word, the last included.
   * - C1
     - A commit taken at the front node can overtake the last write to ``u_tap1``, and writes made while a commit
       waits for a line start apply half a set.
     - serious
     - The commit register is in the return node, after ``u_tap1``; the front node voids writes while a commit is
       pending and flags them.
     - ``config``: a write just before the commit and one while it is pending.
   * - C2
     - A ring reset alone changes the running core's settings asynchronously in mid-line.
     - serious
     - The core sees the ring reset only through a synchroniser and applies the defaults as a commit with a
       window restart at the next line start.
     - ``ring_reset``, ``reset_sweep``.
   * - C3
     - After a short line the rest of the previous map line never leaves, and old scores behind the short row
       are reported again.
     - serious
     - The slot sequence runs on to slot 256 with zero scores, which are stored; a line start cuts it, and the
       row keeps the length it reached.
     - ``malformed``: a short line with a run-on, and a line that cuts a run-on.
   * - C4
     - A window restart cleared the stored rows, so the map line formed across the restart lost its defects.
     - serious
     - Only the core reset clears the row lengths.
     - ``restart``.
   * - C5
     - A commit applied at the start of line ``n`` also gave its thresholds to map line ``n-1``, which is formed
       while line ``n`` arrives but whose scores were made with the old ``BASE`` and ``SHIFT``. A pixel of score 5
       in line ``n-1`` was judged against a ``HOLE_TH1`` raised from 3 to 6 and lost its hole.
     - moderate
     - The classifier keeps a second threshold set: the commit loads the next set at the apply line's slot 0,
       and every line's slot 0 moves it into the active set, so each map line is judged with the thresholds of
       its own line. A change after the RTL freeze, in the specification's list of changes.
     - ``threshold_commit``: ``HOLE_TH1`` goes from 3 to 6 by a commit that applies at line 17. A pixel of score 5
       in line 16 stays a hole of severity 1, and pixels of score 5 and 6 in line 17 give no code and a hole of
       severity 2. The model check ``test_threshold_commit_leaves_line_before_on_its_own_thresholds`` builds the
       same lines from the specification's rule; on the frozen RTL the run fails at cycle 4443 (map word 0
       where 0x50 is due).
   * - F1
     - A sampled line of fewer than 4 words followed at once by the next line start makes a count read meet its
       own pending write-back.
     - moderate
     - Such a line restarts the window, so the data read is not used until rewritten.
     - ``malformed``: lines of 1 to 3 words followed at once by a line start.
   * - F2
     - A line that follows a well-formed line with no idle cycle cuts slot 256, and the last map word of the
       previous map line is lost.
     - minor
     - None: the hub leaves at least 64 idle cycles; the specification states the loss.
     - ``malformed``: back-to-back lines.
   * - F3
     - A ring reset that falls in the cycle a partition copies its shadows can leave one line binned with mixed
       settings.
     - minor
     - The shadows have no reset. A ring reset withdraws the commit request at once, and the shadows take their
       defaults only after the ring side's release, on the edge that requests the default commit. The core copies
       the whole set on the edge that takes a commit, the thresholds and ``EV_MIN`` into registers of its own, and
       each partition two cycles later, so every copy meets held data and the apply line keeps the committed set.
     - tests ``ring_reset_commit`` and ``ring_reset_edge``
   * - F4
     - A write to the front node's own registers while a commit is pending cannot be voided in its header, which
       has left before the address is known.
     - minor
     - The front node drops the write and sets ``WRITE_DROPPED``; the frame leaves with ``V`` clear. The interface
       description states it.
     - Not covered by a test: the cases keep such writes out of the pending window.
   * - F5
     - After a ring reset, the core's synchronisers for the reset and for the commit request can resolve in
       different cycles; a line start between them applies the default commit twice.
     - minor
     - The core sees a ring reset only through the commit request's synchroniser: the reset withdraws the request,
       and the ring side raises it once for the default commit after its release. The core acknowledges no
       request that it no longer sees, so the default commit applies once.
     - tests ``ring_reset_commit`` and ``ring_reset_edge``
   * - F6
     - Flat timing shows the partitions' ``score_*`` pins loaded with 24 to 128 fF of top wiring, against the
       15 fF that the partition's own budget assumes, so its output stage is slower at the top than in its own
       sign-off.
     - moderate
     - A buffer of the top beside every partition signal pin, and a 0.5 ns slew limit on the top's nets, for
       which the partition's SDC takes a buf_2 with 0.5 ns input edges (item P2 below).
     - ``make flat-timing``: the pin rows, every input's slew and output's load against the partition's own.
   * - F7
     - At placement the resizer warned that switching neighbours could move the buffered ``ring_rst_n`` input
       net of the top by 0.67 of the supply ahead of the reset pins it feeds. A glitch there would reset the ring
       side.
     - moderate
     - Every reset net of the top longer than 100 um is routed at twice the width and spacing (item P3 below).
       No check simulates the coupled glitch after routing; the coupling share is reported.
     - ``flow/ostia_ddp/reset_ndr.tcl`` in the top's flow, which logs the nets it rules; the amplitude is not
       covered (``doc/floorplan.rst``).

Findings of the first full pass
-------------------------------

Reading the first full pass (both levels at SIGNOFF PASS, flat timing open) gave these items. Each names the run
or check that shows its answer; the runs are in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 35 22

   * - id
     - finding
     - fix or answer
     - shown by
   * - P1
     - The top clocked its registers about 0.18 ns (slow) and 0.14 ns (fast) before the partitions' registers.
       That skew alone gave the -0.023 ns hold on eight ``ev_data`` outputs in flat timing and the top's side of
       the ``tap_*`` hold budget missing by 61 to 77 ps in every copy.
     - The partition's views are written on sign-off's extraction of each corner, and a stage after detailed
       routing balances the top's registers against the partitions' at both corners. Both levels' ports keep
       ``at_mean_arrival`` as their reference, which the balance makes one edge (``doc/budgets.rst``).
     - Flat timing in run f4: every hold check and all 104 budget rows pass in both modes at both
       corners; the lead table in ``doc/budgets.rst``.
   * - P2
     - The partition was closed for 15 fF at each output and a buf_2 at each input, while flat timing found 50
       to 285 fF and up to 0.85 ns of slew.
     - A top buffer beside each of the 232 signal pins and a 0.5 ns slew limit at the top; the partition's
       driver takes 0.5 ns input edges. Flat timing reports each pin's slew and load in all four copies
       against the partition's own figure.
     - Flat timing in run f4: the pin rows (run f0 shows the check failing on the earlier layouts).
   * - P3
     - The resizer's crosstalk warning on the top's buffered ``ring_rst_n`` (F7) had no measurement after
       routing.
     - The long reset nets get twice the width and spacing, which cut their mean coupling share from 0.33 to
       0.23 of their capacitance and the largest single neighbour from 0.35 to 0.29. The coupled glitch is still
       not simulated.
     - The top's global-route log (``FLW-9211``); ``make reset-coupling`` (run x1); ``doc/floorplan.rst``.
   * - P4
     - Review case C5: map line ``n-1`` was classified with the thresholds of a commit applied at line ``n``.
     - Fixed in the RTL, the model and the specification (C5 above).
     - ``threshold_commit`` and the model check.
   * - P5
     - The partition signed off with +0.046 ns of hold at the fast corner, which flat timing could eat.
     - The partition's flow repairs hold to 0.18 ns; it signs off with 0.137 ns, and flat timing leaves
       0.138 ns inside each copy.
     - Run so5 and flat timing in run f4 (``hold_inside_u_tapN``).
   * - P6
     - The top's DRC ran without the kit's extra rules.
     - Run once on the top's final GDS (equal to the release GDS apart from its dates): ERROR after 3 h 51 min.
       Extra deck 0 was killed for lack of memory and has not run; decks 1 to 5 and the well and front-end rules
       found nothing; the main deck reported ``metal1_pin_Offgrid`` only inside the kit's
       ``RM_IHPSG13_1P_512x64`` macro (its own Metal1 pin shapes), which needs no change in the design. Deck 0
       is still to be run alone.
     - Run d1 (``make drc-extra-ostia_ddp``).
   * - P7
     - CI stopped where numpy or KLayout's Python module was missing.
     - ``.ci/run`` installs them into a virtual environment from the package registry where the interpreter
       lacks them, with apt's ``python3-venv`` where that is missing.
     - Tried on an interpreter without either module: both installed and imported.


Findings from reading release 1.1
---------------------------------

Reading release 1.1 gave these items, which release 1.2 closes. The runs are in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 35 22

   * - id
     - finding
     - fix or answer
     - shown by
   * - R1
     - The model stopped on a ``STATUS`` write while a commit was pending, although the specification exempts
       such writes from the lock, so no case held one.
     - The model follows the specification: a ``STATUS`` write acts while a commit is pending, and a write to
       any other front-node address is dropped with ``WRITE_DROPPED`` set. The new case ``status_pending`` passes
       on the 1.1 RTL in both simulators, so the RTL was right and no defect is listed; the case runs in the
       1.1 and the 1.2 bench lists.
     - ``status_pending``; two model unit checks, each seen failing on wrong copies of the model.
   * - R2
     - ``doc/interface.rst`` gave ``LOST_EVENTS`` without "saturating", which the specification and the RTL
       (``ddp_event_fifo``) have.
     - The register table says "saturating".
     - ``doc/interface.rst``, front node table.
   * - R3
     - The 1.1 ECO took the top's setup slack from +1.595 to +0.380 ns (``ev_ready`` into the copied
       ``lost_events`` logic), so a later change must not lower it further.
     - The metal-only change touches ``ring_clk`` logic only, reroutes 18 nets below Metal4 and moves no cell.
       Sign-off gives the top +0.379952 ns of setup slack at the slow corner in 1.1 and in 1.2, on the same path.
       A first choice of one spare put a new wire beside a clock net and took 2 fs off that path (+0.379950 ns);
       the patch now names another spare (``doc/floorplan.rst``, Spares used in release 1.2).
     - Runs so8 and so13; so10 and m5 for the spare.

Findings from reading release 1.2
---------------------------------

Reading the test set of release 1.2 at other ratios of ``clk`` to ``ring_clk`` gave these items. The bench and
the cases are held for release 2.0, so each stands as a known limit of the 1.2 test set
(``doc/verification.rst``). None is a design defect. The runs are in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 35 22

   * - id
     - finding
     - fix or answer
     - shown by
   * - V1
     - With ``clk`` at 10 ns, ``scores`` fails from cycle 5,521 (2,356 errors). The settings sent at
       cycle 144 take 18 frames on the ring and reach the return node before line 1 starts instead of after it,
       so they apply one line earlier than the case expects. The case fails from 9.7 ns on.
     - No RTL change: the model at 10 ns applies the same lines, and the RTL passes against its files. The
       case's frames are timed in ``clk`` cycles and checked at 8 ns only. Recorded as a known limit; the next
       bench times commits against line starts with a margin in ``ring_clk`` time.
     - Runs k1 and k5.
   * - V2
     - ``config`` writes ``PERIOD`` 39 cycles after the line start that applies a commit and expects the write
       to land. ``COMMIT_PENDING`` clears about 350 ns after that line start in the RTL, and the write arrives
       one ``ring_clk`` cycle later at 8 ns. With ``clk`` at 7.143 or 6.667 ns, and at 8 of 41 periods within
       1% of 8 ns, it arrives on the clearing edge and is dropped, so frame ``0001a8`` reads 0x00.
     - No RTL change: the drop is what the specification asks for while a commit is pending. The
       specification leaves the pending time at "a few ring cycles", the model takes 2 to 3 and the RTL about
       9 (15 ``clk`` cycles to the classifier's copy, then the four-phase handshake). The specification of
       release 2.0 should state the bound, and the next generator should vary it.
     - Runs k3, k4 and k5; the RTL's handshake traced at 8, 7.144 and 6.668 ns in the four-state simulator.
   * - V3
     - ``ring_reset`` (7.143 and 6.667 ns) and ``reset_sweep`` (6.667 ns) lose frames to a ring reset placed a
       fixed number of ``clk`` cycles after them: 20 reads sent 360 cycles before the reset, and a commit sent
       72 cycles before it. At a faster ``clk`` the frames are still on the ring when the reset falls.
     - No RTL change: the model at 7.144 ns loses the same frame, and the RTL passes against its files. At
       6.668 ns the reset cuts a frame part-way, which the generator does not allow, so no expected files exist
       there. Recorded as a known limit; the next bench places resets in ``ring_clk`` time after the frames.
     - Runs k3, k4 and k5.
   * - V4
     - Resets in the cases are 25 ``clk`` cycles, which is 200 ns only at 8 ns. At 7.144 ns they are 178.6 ns
       and at 6.668 ns 166.7 ns, below the specification's minimum.
     - Recorded as a known limit: a run of the 1.2 cases with ``clk`` under 8 ns drives resets outside the
       specification. No failure of k1 to k4 comes from it. The next bench gives reset lengths in ns.
     - Runs k3 and k4.

Findings closed in release 2.0.1
--------------------------------

Release 2.0.1 rewrites the bench and leaves the design as it is. Each finding from reading release 1.2 is closed
by the new bench, and the sweep (run s2, in the release run) shows every case passing at every period and ring
period listed in ``doc/verification.rst``. No run at another ratio showed a fault of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - how it is closed
     - closed by
   * - V1
     - ``scores`` fixes its line starts first and sends every commit once the one before has applied; its first
       settings apply at line 1 at every period, and the generator refuses a run in which any of its 27 apply
       lines moves.
     - Runs s1 and s2: ``scores`` passes at all 65 configurations, 10 ns included.
   * - V2
     - The specification bounds ``COMMIT_PENDING`` from the RTL's handshake (17 ``clk`` and 4 ``ring_clk``
       periods to 19 and 8 after the line start edge). The model follows it, the generator varies both ends, and no
       case writes inside the bound. ``status_pending`` tests both sides.
     - Run p1 (the RTL cleared inside the bound in 144 probe writes at three ratios); runs s1 and s2 (``config``
       and ``status_pending`` pass at all 65, the 41 periods near 8 ns included).
   * - V3
     - Resets that must find the ring empty wait until it surely is, and ``reset_sweep``'s offsets are taken in
       ring periods from the frames they follow.
     - Runs s1 and s2: ``ring_reset`` and ``reset_sweep`` pass at all 65.
   * - V4
     - Every reset lasts 200 ns or 5 ``ring_clk`` periods, whichever is longer, plus one ``clk`` cycle, at every
       period.
     - The generator's reset length (26 cycles at 8 ns, 35 at 6 ns); runs s1 and s2.

Findings from building release 2.0
----------------------------------

Building and reading release 2.0 gave these items. None changes the function; each is either fixed in the 2.0
flow or stands as written. The runs are in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 35 22

   * - id
     - finding
     - fix or answer
     - shown by
   * - W1
     - The flow's parasitic table gives every Via1 to Via4 cut 2 Ohm, where the kit's technology LEF and
       sign-off's extraction give 20. Nets that change layer many times round the upright macros read 0.25 ns
       of slew in the flow and up to 0.71 ns in sign-off.
     - The 2.0 flow takes the kit's cut resistances (``flow/ostia_ddp_2_0/layer_rc.tcl``), and a scripted stage
       repairs the last pins over the limit on sign-off's extraction. The 1.x flows are left as released.
     - Runs n2 to n6.
   * - W2
     - Timing-driven placement buffered the net between a synchroniser's two stages, and once that was
       forbidden placed the stages 1.7 mm apart.
     - The 2.0 flow keeps those nets from repair and moves each first stage onto its second after global
       placement.
     - Run n1 and the first sign-off of n1.
   * - W3
     - The clock balance stage measures on the flow's extraction, which puts the top's registers 0.007 to
       0.028 ns after the copies'; flat timing on sign-off's extraction finds the copies 0.065 to 0.072 ns (slow)
       after the top's, over the stage's 30 ps tolerance.
     - Within the 0.5 ns that sign-off allows the port registers, and every budget and pin row holds (f8). A
       later release could balance on sign-off's extraction, as the partition's views are written.
     - Runs so15, f8.
   * - W4
     - Global routing relaxed the wide rule on 8 of the top's ruled reset nets where the strip meets the spine
       under the west macro (137% of what detailed routing can fill). Spreading the south pins wider removed
       that but left a net unrouted.
     - In the final DEF all 48 ruled reset nets carry the rule and are routed at its width except where a wire
       meets a pin, as in 1.x. On the 2.0 layout the rule takes the nets' mean coupling share from 0.43 to 0.30
       (``make reset-coupling-2.0``, run x2; 0.33 to 0.23 in 1.0): the denser top couples more, and the rule
       still cuts it by a third.
     - Runs n5, e1, x2.
   * - W5
     - ``flow/ostia_ddp/floorplan.py`` keeps a 2 um clearance between a TopMetal2 strap and a partition edge,
       taking the strap's offset as its lower edge, while the grid places the strap by its centre: the VDD
       strap at y 934.84 to 944.84 um stands 1.18 um from the upper partitions' edge at 933.66 um (1.24 um in
       1.x).
     - No strap crosses an edge, and the grid, IR and DRC checks pass (so13, so15). Left as built; the next
       change of the floorplan script should count the offset as the grid does.
     - Final DEF of so15.
   * - W6
     - The worst flat hold is +0.039 ns, on the output ``ev_data[35]``, where the top's own sign-off gives that
       output +0.135 ns: flat timing takes the output's reference from the partitions' registers, which now
       come after the top's.
     - Positive in both; the output budget holds (f8).
     - Runs so15, f8.

Findings from the floorplan pictures of release 2.0.1
-----------------------------------------------------

Drawing the 2.0 layouts with the cells coloured by unit (``make doc-pictures``) showed these. None is a fault; the
2.0 layouts are kept as released.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - finding
     - answer
   * - P1
     - Above y = 1,372 um the spine holds only spare group 9 and fill, about 290 x 387 um (0.11 mm2). ``u_cfg``
       and ``u_classify`` sit lower, at the crossing with the row channel.
     - The partitions' columns set the outline, so the space costs no die area. It is room for ECO cells.
   * - P2
     - ``u_events.u_fifo`` spreads along about 2 mm of the strip (x = 500 to 2,500 um) on both sides of the spine's
       foot, where the floorplan drawing puts the event unit at the east end. The strip's west third holds scan,
       reset and ring buffers and the clock root, and east of about 2,200 um it holds only fill.
     - Timing holds with margin (flat setup +1.096 ns). A later layout could give the event unit a placement
       region near the event pins.
   * - P3
     - About 1,150 of the routed top's cells are scan and test buffers, twice the 555 cells of ``u_station``,
       most of them repeaters that carry the partitions' chains down the spine to the west pins.
     - Shift timing holds (flat shift hold +0.039 ns). Shorter chain routes would need the partitions' chains
       re-ordered, which changes their layout.

Release 3.0: the pictures' findings and the review of the 150 MHz plan
-----------------------------------------------------------------------

Release 3.0 builds both levels again at 6.667 ns. What it did about each finding from the 2.0 pictures, with the
run that measured it (``runs/runs.rst``; q30 are the development layouts, so22, so23 and f11 the release run):

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - what 3.0 did
     - run
   * - P1
     - Left as room for ECO cells. The spine above about y = 1,380 um lies 1.2 mm or more from the south pins and
       from the crossing where the partitions' pins meet; every unit that could move there talks to one of the
       two, and 3.0's worst paths (``ev_ready`` into the event FIFO, the history read in the partition) do not
       pass near it. The 3.0 placement leaves it empty again (``doc/ostia_ddp_3_0_placed.png``).
     - q30 top_j; the 3.0 pictures of the release run.
   * - P2
     - The paths that the spread hurt were ``ev_ready`` into the FIFO's entry gates and counters (+0.160 ns in the
       first 3.0 layout). A placement region for the whole event unit packed the strip and missed by 22 ns at
       placement, and was dropped. A region of 31 x 151 um beside the event pins for the 15 entry gates, the
       output gate and the counters gave +0.227 ns alone. The late select of ``ev_ready`` in the RTL gave +0.422
       ns alone and +0.324 ns with the region, and a delay cell in front of each entry gate's clock pin took the
       top to +0.430 ns. The release keeps all three; the entries' data registers still spread along the strip
       with their read multiplexer, which costs no path.
     - q30 top_a, top_b, top_e, top_g, top_j; g1, g2; so23.
   * - P3
     - Not cut; open. The top's own chains were already stitched by placement, and the partitions' chains reach
       their own west pins through the RTL's ports, which 3.0 keeps. Counted by ``scripts/scan_buffer_count.py``
       (repeaters whose every load is a scan pin), the 2.0 top has 961 such cells (244 hold cells) and the 3.0 top
       1,126 (340 hold cells); the pictures' count, spares included, goes from 1,154 to 1,282. The entry gates'
       skew adds hold cells where a chain enters an entry's registers. A stitch that keeps each clock gate's
       registers together took the hold cells from 340 to 4 and the count to 965, but stretched chain 0 from 22 to
       86 mm and raised the spine's middle crossing to 121%, so it was not kept. Of the rest, 468 cells are the
       ``scan_en`` tree, which Liberty's fanout limit of 8 over 2,562 loads sets at about 370 at least.
     - q30 top_j, t30 (trial); the release run's 3.0 top (so23) and its pictures.

One reviewer read the plan of release 3.0 against the requirements, the locked limits and the released 2.0 and
2.0.1 records. Each finding was fixed in the plan before work began; how the release meets it:

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - how release 3.0 meets it
     - run
   * - S1
     - ``rtl/release_2.0/ddp_event_fifo.sv`` keeps 2.0's unit byte for byte; the 1.x, 2.0 and partition
       descriptions and ``release-1.2-sources`` read it. ``make equiv-unit-3.0`` proves the 3.0 unit equal to it
       from reset, and failed on two planted faults.
     - c30 and the release run: ``release-1.0-check`` to ``release-2.0-check``, 41 of 41 files byte-identical; e30 and the release
       run's ``equiv-unit-3.0``.
   * - S2
     - ``tests/cases/clk_6.667`` is written by the held generator and model and compared by ``make cases-check``
       in CI; every plusargs entry of both 3.0 descriptions names it with ``+period_ns=6.667``, and their ``data``
       lists it.
     - so22 and so23 (bench at 6.667 ns); ci18.
   * - S3
     - No register station was added or moved by a cycle; the 3.0 top keeps 2.0's floorplan and stations, and the
       latency stays 336 cycles.
     - so22, so23 (bench, latency); f11 (104 budget rows at 6.667 ns).
   * - S4
     - No false or multicycle path was added; the crossing bounds tighten with the period, and the record check
       compares what the exceptions cover.
     - so22, so23 (exceptions, record).
   * - S5
     - Only ``signoff/ostia_ddp_3_0.toml`` gives ``scan_out*`` its modes, ``func`` and ``shift``, so the
       functional hold check stays; the released configurations are as they were.
     - so23 (timing in both modes).
   * - S6
     - No held file had to be listed: the held model test, which counts 26 case folders, runs unchanged on a copy
       of ``tests/cases`` without the 3.0 folder (``make model-test``), and sign-off never reads it.
     - The verdict lines of so22 and so23.

Findings from building release 3.0 (weaknesses, listed; none changes the function):

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - finding
     - answer
   * - W7
     - The top's own Liberty views, timed alone in a harness, show -1.69 ns setup and -2.36 ns hold (3.0) and
       +0.20 and -1.88 ns (2.0): the timing-model writer drops exceptions given with ``-to`` or ``-through``.
     - The integration notes say to time the block with the partition views and netlists, or flat (run h5).
   * - W8
     - The own check of the spine's middle crossing fails on every 3.0 top: 101% to 121% of the derated vertical
       tracks in the kernel channel, against 97% in 2.0. Each such layout routed with no violation.
     - Listed in ``signoff/pending``; the die is at its 5.6 mm2 goal, so the channel cannot widen (q30).
   * - W9
     - The 3.0 event FIFO equals 2.0's only in the states a reset reaches: with ``ev_ready`` low it relies on
       ``ev_valid`` being high whenever an entry is stored.
     - The bench reaches only such states; a scan load can set others, where the two units differ (e30).
   * - W10
     - The 3.0 top's control mutant draw leaves survivor 105: bit 15 of the lost-event count held at 0 in the arm
       that ``ev_ready`` high selects. Only 32,768 lost events show it, and no held case loses that many.
     - A case needs the bench, which 3.0 holds; listed for the next release that may change it (so23).
   * - W11
     - Flat hold at the fast corner is +0.015 ns at 6.667 ns, against +0.071 ns for the top alone and +0.108 ns for
       the partition alone.
     - Positive. The path is the output ``ev_data[6]``, as in 2.0's W6: flat timing takes the output's reference
       from the mean arrival of all registers, the partitions' included, which the top's own sign-off leaves out
       (f11).

Release 3.1: the power-recovery plan, W7 and P3
-----------------------------------------------

Release 3.1 cuts the power of both 150 MHz levels on the workload. One reviewer read its plan against the
requirements, the locked limits, the kit's macro energies and the released 3.0 project; each finding was fixed in
the plan before work began. How the release meets each, and what it did about W7 and P3 (runs in
``runs/runs.rst``: q31 are the development layouts, so27, so28, f13 and v1 the release run):

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - how release 3.1 meets it
     - run
   * - R1
     - ``make view-check-2.0``, ``view-check-3.1`` (``flow/view_check.mk``) time the top's views in a harness whose
       port delays count from the flat run's reference register at each corner, early arrival for hold and late
       for setup, and compare every port's setup and hold slack with flat timing at the block's boundary (flat's
       slack without the clock reconvergence credit of the block's own tree, which a chip's registers do not
       share). Measured so, the released writer's views missed by up to 1.96 ns on 38 port checks a release,
       which the dropped exceptions did not explain: see W7 below. ``doc/integration.rst`` gives the clock
       insertion the chip supplies with the views.
     - v1; the W7 runs w1 and w2 on the released 2.0 and 3.0 layouts.
   * - R2
     - ``rtl/`` is left as released. The one unit 3.1 changes is ``rtl/release_3.1/tap_hist.sv``, which only the
       3.1 descriptions (``designs/*_3_1.json``) read; every earlier build reads the files it read before.
     - The release run: ``release-1.0-check`` to ``release-3.0-check`` byte-identical, 2.0 signed off (so25,
       so26).
   * - R3
     - Not needed: both goals were met at the first attempt, so no power row stands in ``signoff/pending``.
     - so27, so28 (goals).
   * - R4
     - The top's share was taken from the measured breakdown: its two score-line macros draw 9.79 mW of its own
       22.92 mW in 3.0, matching the corrected estimate of about 10 mW. 3.1 leaves the top's RTL as 3.0's.
     - ``runs/power/so23.rst``.
   * - R5
     - The assertion in ``tap_hist`` checks suppressed write-backs only: a write-back that leaves a macro unwritten
       must have no write of its word in the three cycles since the word's read. It runs in the held bench at the
       top, in every run of both simulators, where the restart rule holds; the ``malformed`` case passes with it.
       ``make suppress-assert-fault`` runs a copy whose ``first`` lines do not write every macro on that case, and
       both simulators stop on the assertion.
     - so28 (bench), ``make sim-runs-3.1`` (12 of 12), ``suppress-assert-fault``.
   * - W7
     - Measured again from the flat reference, the released views differ from flat timing by up to 1.25 ns (2.0)
       and 1.96 ns (3.0) on 38 port checks each, and leave all 15 ``scan_in`` ports untimed in shift mode. The
       causes: one view a corner was written in the flow's mode with the test controls free, which no cell can
       hold at the chip's constants; the resets are bounded by ``set_max_delay -ignore_clock_latency``, while a
       view counts their checks net of the tree; and the views were written on the partition's views, which lack
       its ``scan_in`` setup arcs. The cure writes one view a mode and corner, from that mode's constraints,
       through both levels' signed-off netlists and parasitics, and merges in the resets' checks written with
       ideal clocks (``scripts/view_write.tcl``, ``scripts/view_merge.py``). Every port then agrees with flat timing
       within 25 ps in 2.0 and 3.0 and within 14 ps in 3.1; ``make view-check-fault`` fails on a view whose arc from
       ``clk`` to ``map_data[0]`` is 0.2 ns late, on that port alone. ``make handoff-3.1`` ships the four views.
     - w1, w2 (2.0, 3.0); v1 (2.0, 3.1 and the planted fault).
   * - P3
     - Measured and left: the 1,126 scan-only repeaters of the 3.0 top draw 0.009 mW on the workload, and the 1,096
       of the 3.1 top as much (``scripts/scan_buffer_count.py --power``); the partition's 532 draw 0.043 mW. Cutting
       them would re-stitch the chains for nothing a power goal could see.
     - so23, so28; ``runs/power/causes.rst``.

Findings from building release 3.1 (weaknesses, listed; none changes the function):

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - finding
     - answer
   * - W12
     - Flat timing credits the clock reconvergence of the block's own tree, which a chip's registers do not share.
       At the boundary, 3.0's ``ev_data[6]`` holds by -0.019 ns at the fast corner where flat timing reads +0.015 ns
       (2.0: +0.010 against +0.039); the top's sign-off takes its port references the same way.
     - 3.1 holds at the boundary: ``ev_data[16]`` +0.009 ns at the fast corner (flat +0.078 ns), since its
       partitions lead the top's registers (W16). ``make view-check-3.1`` reports both figures (v1).
   * - W13
     - The partition's own Liberty views lack its ``scan_in`` setup arcs, and their reset arcs are net of the
       partition's tree, as the top's views were before the W7 cure.
     - Not cured: the top is signed off on them with flat timing beside it, which reads the netlists (f13).
   * - W14
     - Two ECO routing guards, of the 1.1 top ECO and of the slew stages, read only the last route's report, so
       only a fault the router cannot mend reaches them; the 2.0 slew stage returns before its guards when nothing
       is over the limit; the partition's abstract gives ``test_mode``, which nothing inside reads, no antenna
       area.
     - Each guard was seen to stop on a planted fault it can see (``make eco-guard-faults``, 14 cases, eg1).
   * - W15
     - Sign-off's power takes the history macro's ``A_WEN`` and ``A_REN``, which its wrapper drives as complements,
       as independent, and puts it about 0.22 mW under what its accesses cost.
     - Listed; the partition keeps 2.6 mW to its goal.
   * - W16
     - The 3.1 top's clock balance leaves the partitions' registers 0.222 ns (slow) and 0.120 ns (fast) before
       the top's, where 3.0's left them 0.103 and 0.080 ns before: the stage now refuses a cell that makes them
       late, after the first 3.1 top missed flat hold by 0.057 ns that way.
     - Within the clock check's port skew allowance; flat timing +0.236 ns setup and +0.070 ns hold, the score
       paths' hold at the top 0.225 ns (q31 top_b and top_c, f13).
   * - W17
     - What 3.1 leaves of the partition's power by cause: writes that change nothing 0.79 mW (0.50 mW of it from
       bins 6 and 12, which straddle two macros and write both), reads that a ``first`` line ignores 0.72 mW,
       registers clocked while they hold up to 4.9 mW (1.5 mW of it whole registers), their clock cells 1.8 mW.
       The 3.1 partition's tree has 564 cells against 3.0's 481 (3.49 against 3.26 mW).
     - Not cut: both goals are met, and each cut changes RTL or a flow that the release would have to prove
       again (``runs/power/causes.rst``).
   * - W18
     - A fault that writes a count macro more often than needed changes no port, so the held bench and sign-off's
       mutants cannot see it: a stuck-at-1 slice flag only costs power.
     - ``make case-counts`` tabulates the writes of every held case against the slots with a changing slice; it
       is a report, not a check.
   * - W19
     - The 3.1 top's slew stage met two 720 um spine nets that sign-off's extraction put at 0.50 and 0.53 ns
       (limit 0.5) and that ``repair_design``, on its own estimate of routed nets, left alone.
     - The 3.1 stage puts a repeater half-way on each such net; sign-off's electrical check passes (q31 top_a,
       top_b).

Release 4.0: the half-rate derivative plan
------------------------------------------

Release 4.0 builds the half-rate derivative on single-port memories (``ddp_tap_sp``, ``ostia_ddp_sp``). One
reviewer read its plan against the requirements, the released 3.1 project and the kit's single-port macro views;
each finding was fixed in the plan before work began. How the release meets each (runs in ``runs/runs.rst``: q40
are the development layouts and runs, the release run's ids are in the README):

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - how release 4.0 meets it
     - run
   * - D1
     - No free-running phase: the derivative's station (``rtl/release_4.0/ddp_in_station.sv``) frames every line
       from its own start, takes a word only two cycles after the one before, and loses a start one cycle after an
       accepted word, counting it as a malformed line. The specification's *Line spacing* tables give the outcome
       of every spacing after a last and a mid-line word. The three cadence cases (``cadence_fill``,
       ``cadence_full``, ``cadence_words``) start lines 1 to 4 cycles after a last and a mid-line word, during the
       fill and after it, from the contents of earlier random lines, and check the map, events, malformed count and
       ``fill``; the count unit asserts that no count leaves 0 to 16. Each single-port wrapper asserts one access a
       cycle in every bench run of both simulators; ``make single-port-assert-fault`` runs a count unit whose
       write-back no longer waits for a read, and both simulators stop on the wrapper's assertion.
     - q40 bench runs; ``make sim-runs-4.0`` (12 of 12); the release run's sign-off of both levels.
   * - D2
     - The phase follows the pins: a start at least three cycles after word 255 keeps the last map word, two
       cycles loses it, one cycle is not taken (specification, *Line spacing and the last map word*). The model
       predicts each case from the same rules, and the kernel's cut rule matches it in every case folder.
     - The cadence cases; model tests of each framing rule (``make model-test``).
   * - D3
     - ``runs/release_3.1.sha256`` was recorded from the 3.1 release build before any change, and
       ``make release-3.1-check`` compares a rebuild with it. The derivative reads copies in ``rtl/release_4.0``
       and its own descriptions, flows and sign-off configurations; every earlier build reads what it read.
     - The release run: ``release-1.0-check`` to ``release-3.1-check``, 2.0 and 3.1 signed off again.
   * - D4
     - The partition's outline is set by the macros: two count rows, the history row and two 80 um pin channels,
       1,141.44 x 597.24 um (0.682 mm2). The partition of the mended RTL is placed at 61.9%, within the 62% target
       (59.5% before the mends, when a trial with 76 um channels reached 61.4% but filled the global route's
       tightest spot to 104%).
     - q40 tap_a; ``make check-floorplan-ddp_tap_sp``.
   * - D5
     - The bench gains ``+word_cycles=2``; at 1 it behaves as before. Every main-part case folder is byte-identical
       (``make cases-check``), and the function checks of 2.0 and 3.1 (bench, coverage, mutants) pass with the
       changed bench.
     - q40 function runs; the release run's 2.0 and 3.1 sign-off.
   * - D6
     - The kernel writes each new word in the cycle after its slot from a write register per memory; a write that
       meets a read waits, at most two cycles, and the kernel asserts that a waiting write is never overwritten and
       never read. Rows of one or two words are taken from registers, never from the memory (specification,
       *Score-line conflicts at half rate*).
     - The wrapper's and the kernel's assertions in every bench run.
   * - D7
     - The top's TopMetal1 straps are at 35.70 um, so a 3 um strap lies whole on every 38.83 um ``VDD!`` stub of an
       upright single-port macro; ``scripts/check_floorplan_top_sp.py`` counts every supply bar of both macros
       under a strap of its net and failed at the released 37.8 um pitch (4 of 36 ``VDD!`` bars). In the partition
       Metal5 straps at 20 um cover every bar (``scripts/check_floorplan_tap_sp.py``, 728 bars).
     - q40 top_b; ``make check-floorplan-ostia_ddp_sp``.

Findings from building release 4.0 (weaknesses, listed; none changes the function):

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - finding
     - answer
   * - W20
     - The released ``tap_ingress`` decides a history group's end from the next cycle, which at half rate is the
       idle cycle between words, so it would write the history memory on every word (256 writes a sampled line in
       place of 32; final contents right).
     - The derivative's copy decides it in cycle 2, where the next word arrives; 3.1's control mutant of that test
       (``last_1`` stuck at 1) is killed in the derivative.
   * - W21
     - In simulation a register with an asynchronous reset that is low from the start keeps its random starting
       value until the first clock edge. Sign-off's gate simulation of the top (seed 3) stopped there on the count
       unit's waiting-write check.
     - The derivative's count unit resets the waiting write and its checks act only out of reset
       (``rtl/release_4.0/ddp_tap.sv`` passes ``rst_n`` to it).
   * - W22
     - Surviving mutants of the derivative: in the partition, ``next_word`` bit 4 inverted (the word-to-address map
       is permuted alike for every line) and ``valid_pipe[7]`` stuck at 1 in the rank enable (the stage takes the
       value it holds in the idle cycles), as in 3.1; the control mutant ``u_history.write_request`` inverted,
       which writes the group under assembly in idle cycles and the finished group a cycle late: the kit's model
       holds a single-port macro's output through a write, so no port shows it; and, as in the main part's
       partitions, the control mutant ``u_history.write_waiting`` without reset. In the top, as in 3.1, the
       station's ``tap_valid`` without reset, the ring acknowledge synchroniser without reset and the lost-event
       count bit 15.
     - Listed; sign-off's mutant check passes at both levels. A macro model that disturbs the output on a write
       would see the third.
   * - W23
     - The single-port wrappers' assertion fails in four-state simulation while the enables are unknown, before a
       reset has acted; every case lowers ``rst_n`` before the first edge.
     - Listed.
   * - W24
     - Flat hold at the fast corner is +0.050 ns, on the kernel's new write register into a score-line macro.
     - Met; sign-off's own figure is the same.

Findings from the function mends of 2.0, 3.1 and 4.0:

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - finding
     - answer
   * - W25
     - After a core reset the first line start applies the defaults and stands for the ring side's first request,
       which the core acknowledges without a second application. A ring reset alone that falls after the ring
       side has left reset, before that acknowledge, makes a default commit of its own, and by the request alone
       the core cannot tell its request from the first one. Taken as the first one, it would be acknowledged
       without being applied, and the window would not restart.
     - The request's synchroniser also carries the ring side's started flag. Once the core sees the ring side
       fall back into reset, line 0 no longer stands for a request, and the later request is taken at a line
       start with its restart. A request counts only while the flag is seen, so the two bits of one reset
       resolving on different edges give no extra apply. The specification's *Resets* row for ``ring_rst_n``
       low alone gives the limits around a release and a switch. Tests ``ring_reset_line0``,
       ``ring_reset_early`` and ``ring_reset_switch``. No bench case has a ring reset within two ``clk``
       periods of a core release later than the ring side's, or a line start on the switching edge with a
       request seen inside the switch; the reference model's tests cover both.
