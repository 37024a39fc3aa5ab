Verification
============

The design is checked against the specification by a self-checking top-level testbench
(``tb/ostia_ddp_tb.sv``), fed by cases that the reference model (``model/ddp_model.py``) writes. The model
and the bench were written from the specification alone, by other hands than the RTL's. The bench checks every
map word on its exact cycle, every event in order and every returned ring frame, and asserts in every run that
no control output is unknown after its reset and that the map, event and ring outputs stay low in reset. The
partition is tested where it stands, in all four copies, through the top's bench.

Runs
----

A run names one case of ``tests/cases`` in ``+test``, or several separated by commas, which then run one after
another in one simulation, each from its own resets and its own ring phase. Sign-off takes twelve runs at most, so
the cases of the changes after the freeze share the last run
(``+test=threshold_commit,ev_min_off,ev_min_edges,ev_min_commit,ev_min_full,filtered_saturate,status_pending,unmapped_writes,unmapped_reset``),
the six cases of release 2.0.1, ``history_short_group`` and ``kernel_row_forward`` join ``restart``
(``+test=restart,kernel_forward,history_partial,fifo_wrap,snapshot_again,core_release,ring_release,history_short_group,kernel_row_forward``,
without ``kernel_row_forward`` at half rate), ``ring_reset_edge``, ``ring_reset_commit``, ``ring_reset_line0``,
``ring_reset_early`` and ``ring_reset_switch`` join ``ring_reset``,
and ``core_reset_bins`` joins ``core_reset``. The
committed files are the cases at ``clk`` 8 ns and ``ring_clk`` 40 ns with ring seed 1; ``make clock-sweep`` writes
and runs them at other clocks (section Release 2.0.1).

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
   * - ``workload``
     - a sustained stream at one line every 320 cycles with defects of every class and severity; prints the line
       period and the pixel-to-map latency
   * - ``config``
     - every register, per-tap ``BASE`` and ``SHIFT``, commits at several offsets in a line, a write voided while a
       commit is pending, status snapshots, and a narrow web at four grey levels (R1, R10, C1); its write to 0x0B
       sets ``EV_MIN`` to 2 since release 1.1, which filters the single-pixel events of its last six map lines
   * - ``malformed``
     - short, long and early lines during and after the fill from undefined memories, run-on and cut kernel
       sequences, lines of 1 to 3 words and back-to-back lines (R5, C3, F1, F2)
   * - ``events``
     - an event flood with ``ev_ready`` low, the lost-event count read during it, then a toggling ready (R11)
   * - ``core_reset``, ``ring_reset``, ``both_resets``
     - each reset alone and both together at the minimum length, in mid-traffic and mid-frame, with an access
       right after each release (R4, C2)
   * - ``restart``
     - a window restart from a full window, whose map line across the restart keeps its defects (C4)
   * - ``sampling``
     - a sampling period above 1, so the fill counts sampled lines only
   * - ``reset_sweep``
     - both resets placed at successive offsets across the commit and status handshakes; ring reads afterwards
       return what the core uses
   * - ``scores``
     - every column spread over all 16 bins at several ``BASE`` and ``SHIFT`` settings, low thresholds, lines
       ending at every offset of a history group and a sampling period over more than 16 samples, so that a
       one-step change of a score reaches the map
   * - ``threshold_commit``
     - a commit that raises ``HOLE_TH1`` from 3 to 6, with a score of 5 in the line before the commit's line and
       scores of 5 and 6 after it: each map line keeps the thresholds of its own line (C5)
   * - ``ev_min_off``
     - the workload with ``EV_MIN`` committed at 1, then 0, then 1 again: map and events are the workload's, byte
       for byte, and ``FILTERED_EVENTS`` reads 0
   * - ``ev_min_edges``
     - events of N-1, N and N+1 pixels around ``EV_MIN`` = 1, 2, 4, 8 and 15, and with 15 events of 16 to 2048
       pixels, which set each higher bit of the pixel count alone; the register's mask; the filtered count in a
       snapshot
   * - ``ev_min_commit``
     - commits that lower ``EV_MIN`` from 5 to 2 and raise it back: events of 3 pixels in the map line before
       each apply line keep the old value and those in the apply line take the new one, also where they close
       after the commit has reached the core; after a ring reset alone ``EV_MIN`` reads 0 while the map line in
       flight is still filtered with the old value
   * - ``ev_min_full``
     - ``ev_ready`` low: events below ``EV_MIN`` and events at or above it close while the FIFO is full; only the
       second kind counts in ``LOST_EVENTS`` (5 lost and 6 filtered in a snapshot)
   * - ``filtered_saturate``
     - 66,284 filtered events: snapshots read 45,400, 65,376 and 0xFFFF, and 0 after a core reset, while one kept
       event a line passes; about 80,000 cycles, the shortest run that reaches the bound, since at most one event
       closes in 9 columns
   * - ``status_pending``
     - ``STATUS`` writes while a commit is pending, first the power-up's default commit held by the absence of
       line starts, then a commit sent in a pause between lines: snapshot requests (bit 0) are served and
       ``WRITE_DROPPED`` is cleared (bit 2), a write to ``PERIOD``, ``EV_MIN`` or ``HOLE_TH1`` is dropped with
       ``WRITE_DROPPED`` set and its header back with ``V`` clear, and a partition write is voided; 13 ``STATUS``
       reads and the settings read back; since release 2.0.1 also a write dropped before the bound on
       ``COMMIT_PENDING`` and one that lands after it
   * - ``unmapped_writes``, ``unmapped_reset``
     - release 1.2: front-node writes to addresses without a register set ``WRITE_DROPPED``, also while a commit
       is pending and on the first ring cycle after a ring reset
   * - ``kernel_forward``, ``history_partial``, ``fifo_wrap``, ``snapshot_again``
     - release 2.0.1, for mutant survivors: the kernel's forwarding of a two-word line, a history group written at
       a line end one word into it, the event FIFO's read pointer wrap, and a status request served again after a
       handshake, with return-node reads while a commit is pending
   * - ``core_release``, ``ring_release``
     - release 2.0.1: a line start on the 4th and on the 5th ``clk`` edge after ``rst_n`` rises, and ring frames
       whose bytes straddle the ring side's release, so that a side leaving reset an edge early fails
   * - ``history_short_group``, ``kernel_row_forward``
     - a short line's last whole history group written in the cycle of the next line's first read, and a one-word
       row read by the line two starts later in the cycle of its write; they join the run of ``restart``
   * - ``ring_reset_commit``, ``ring_reset_edge``
     - ``ring_rst_n`` 0 to 12 cycles after a commit's apply line starts, and 1 to 2 cycles before a line start:
       the apply line keeps its set and the default commit applies once; they join the run of ``ring_reset``, also
       at half rate
   * - ``ring_reset_line0``, ``ring_reset_early``
     - a ring reset alone after the ring side has left the power-up's reset, with line 0 starting while it is low,
       and with line 0 on the first edge that the core takes and the ring reset before the ring side's first
       request: line 1 applies the ring reset's default commit with a restart, so map line 16 carries no codes,
       and ``STATUS`` shows it pending until then; they join the run of ``ring_reset``, also at half rate
   * - ``ring_reset_switch``
     - the same checks, twice, once after the power-up and once after a core reset alone, with line 0 starting
       after the ring reset's release and the core seeing its default commit's request 7 and then 8 cycles after
       line 0's line start edge, inside the switch to the defaults that line 0 has taken without a request: that
       switch must not acknowledge it; it joins the run of ``ring_reset``, also at half rate
   * - ``core_reset_bins``
     - a line start on the first ``clk`` edge that the core takes after ``rst_n`` rises, while every tap's shadows
       still hold a ``BASE`` and ``SHIFT`` committed before the reset: that line and the ones after it are binned
       with the reset values; it joins the run of ``core_reset``, also at half rate

The first eighteen cases were those of release 1.1; the text below this table up to Release 2.0.1 describes
releases 1.1 to 2.0. All twelve runs (eighteen cases) pass in Verilator, as sign-off runs them, and in the four-state simulator
(``make sim TEST=name``, with the run's whole ``+test`` list as the name). Together they take about 10 s in
Verilator, 4.6 s of it the last run, and about 40 s in the four-state simulator, compilation included.

The model used to stop on any front-node write while a commit was pending, although the specification exempts
``STATUS`` writes, so no case held one. It now follows the specification: a ``STATUS`` write acts, and a write
to any other front-node address is dropped with ``WRITE_DROPPED`` set, its header leaving with ``V`` clear
because the node knows the address only after the header has left. ``status_pending`` passes on the 1.1 RTL in
both simulators, so the RTL was right and only the model was wrong. The seventeen cases that were there before
are byte-identical.

Release 1.2
-----------

Release 1.2 makes a front-node write to an address without a writable register set ``WRITE_DROPPED``
(specification, Configuration). Its cases are written by the patched generator in the 1.2 copy of the sources
(``make release-1.2-sources``), and run in the same last run as the cases of release 1.1, whose list in
``designs/ostia_ddp_1_2.json`` ends in ``status_pending,unmapped_writes,unmapped_reset``.

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
   * - ``unmapped_writes``
     - writes to 0x00, 0x0C, 0x0F, 0x11, 0x19, 0x1A and 0xFF, each followed by a ``STATUS`` read, a clear and a
       further read; writes to a partition node's unused address (0x02 at ``u_tap0``) and to the return node's
       0x01, which leave the flag clear; a write to ``HOLE_TH1`` right behind one to 0x0C, which lands while the
       flag is set; reads of unmapped addresses and writes to ``EV_MIN``, ``PERIOD`` and ``STATUS`` that leave it
       clear; an unmapped write while a commit waits over a pause between lines, dropped with the flag set as in
       release 1.1; and the snapshot bytes read back undisturbed after writes to 0x11 and 0x19
   * - ``unmapped_reset``
     - a ring reset that starts between the header and the data byte of a write to 0xFF, with the flag already
       set: the frame is lost and the first read after the release finds the flag clear; a second ring reset
       followed by a write to 0x0C on the first ``ring_clk`` cycle that takes a frame, which meets the pending
       default commit and is dropped with the flag set; then the default commit applies at the next line start
       and a write to 0x00 sets the flag again

The first ``ring_clk`` cycle that takes a frame after a release depends on the phase of ``ring_clk``, which the
specification leaves free, so the generator cannot place a frame on it for every phase. The release cycles in
``unmapped_reset`` are chosen so that, at the bench's ring phase, both in a run of its own and in the last
sign-off run, the cut falls between header and data byte and the header of the write after the second reset
is the first byte that the ring side takes (at the third ``ring_clk`` edge after the release). At other phases
the write starts one ring cycle later, with the same expected files.

``config`` is the one 1.1 case whose expected outputs change. Its stimulus writes 0x77 to 0x15 (``LINES``, a
read-only snapshot address) during the fill, to show that the write changes nothing. From release 1.2 that
write sets ``WRITE_DROPPED``, so its next ``STATUS`` read, after the snapshot of line 9, returns 0x05 instead
of 0x01. Its stimulus, map and events are unchanged, and the flag is set and cleared later in the case as
before. The other seventeen 1.1 cases are byte-identical. ``eco/release_1.2.cases`` lists the changed and the
new cases.

The patch also points the copy's bench at the copy's cases (``build/release_1.2/src/tests/cases``), and
``designs/ostia_ddp_1_2.json`` names that bench, so that a 1.2 run from the project root, sign-off's included,
reads the 1.2 expected files. On the 1.2 RTL (``SIM_LEVEL=ostia_ddp_1_2``) the two new cases and all eighteen 1.1
cases pass in both simulators, ``config`` with its 1.2 expected outputs. The 1.1 RTL fails both new cases. Four hand-made mutants
of the 1.2 change in ``ddp_cfg`` are caught by ``unmapped_writes``: the ``STATUS`` exclusion dropped, the upper
bound moved to 0x0C, the lower bound taking in 0x01, and the new term left out of the flag's set condition.

Release 2.0
-----------

Release 2.0 changes no function: it is 1.2's behaviour at every port, laid out afresh in a smaller top. It was
signed off with 1.2's bench as ``make release-1.2-sources`` builds it, which was not changed for that release.
Release 2.0.1 rewrites the bench (below). Its RTL is ``rtl/`` with the 1.2 change merged into ``ddp_cfg``. What was
run on it:

- the twelve runs of twenty cases under sign-off (bench, coverage, mutants, gate simulation of the synthesized
  and the final netlist), in CI and in the release run;
- equivalence of the 2.0 synthesis with the 2.0 RTL and with the 1.2 RTL (the synthesis is also byte-identical to
  the 1.2 synthesis), and of the final netlist with the 2.0 RTL, each with ``scan_en`` held at 0, as in 1.1 and
  1.2, and since release 2.0.1 with ``scan_en`` free (below);
- scan shift through all 15 chains of the final netlist with the partitions' chains (``make
  scan-shift-ostia_ddp_2_0``), and the four-state runs ``core_reset`` and ``both_resets`` on the 2.0 RTL and on
  both levels' final netlists (``make four-state``).

The partition's own bench ran in the top's RTL with release 1.1's ``ddp_cfg`` and the 1.1 cases for release
2.0: with the 2.0 ``ddp_cfg`` its gate simulation of the 1.1 ``config`` read ``STATUS`` 05 for 01 (run t20).

Release 2.0.1
-------------

Release 2.0.1 changes the bench and nothing else. The RTL, constraints, flows and both levels' layouts are 2.0's,
and ``make release-2.0-check`` holds the rebuilt partition views and top to the 2.0 release build byte for byte.

Which bench signs which release:

.. list-table::
   :header-rows: 1

   * - release
     - bench
     - where
   * - 1.0 and 1.1
     - release 1.1's cases and model (1.0's twelve cases with the 1.1 expectations of ``config``)
     - ``bench/release_1.1``, copied by ``make release-1.1-sources`` with its folder of cases pointed at the copy
   * - 1.2
     - release 1.1's bench with ``eco/release_1.2.patch``
     - ``make release-1.2-sources``
   * - 2.0
     - 1.2's bench, unchanged
     - as 1.2
   * - 2.0.1, both levels
     - the mainline ``tb/``, ``model/`` and ``tests/cases/``: 1.2's function, schedules in time, 26 cases
     - the partition's description now takes the same bench and the 2.0 ``ddp_cfg`` as its context
   * - 3.0, both levels
     - 2.0.1's bench, held, with the cases of ``tests/cases/clk_6.667`` at 6.667 ns
     - ``+cases=tests/cases/clk_6.667 +period_ns=6.667`` in every plusargs entry of ``designs/ddp_tap_3_0.json``
       and ``designs/ostia_ddp_3_0.json``
   * - 3.1, both levels
     - as 3.0
     - the same plusargs in ``designs/ddp_tap_3_1.json`` and ``designs/ostia_ddp_3_1.json``

Why it changed. The two clocks are asynchronous, but the 1.2 cases timed ring frames, commits and resets in
``clk`` cycles and had been checked at 8 ns only, so they failed at other periods from their schedules (design
review V1 to V4, runs k1 to k5, below under Known limits). The new bench places everything that crosses between
the clocks in time, and each run's expected files come from the model at that run's clocks.

- **Clocks.** The testbench takes ``+ring_ns`` (default 40.0), ``+ring_seed`` (default 1) and ``+cases`` (default
  ``tests/cases``) beside ``+period_ns``. The ring's phase is drawn from the seed by a fixed formula and printed
  (``RING period_ns=8.000 ring_ns=40.000 phase_ns=24.721 seed=1``). Both half periods are rounded to 1 ps, so
  7.143 ns runs at 7.144 ns. Each case restarts ``ring_clk`` so that its first rising edge lies exactly the phase
  after the case's ``clk`` edge 0, never with a short pulse. Stimulus bit 69 drives ``test_mode``.
- **Generator.** ``tests/cases/generate.py --period-ns P --ring-ns R --ring-seed N --out DIR`` writes every case
  for those clocks, and refuses a case whose own check fails there. The defaults write the committed files. Its
  variants of the timing that the specification leaves free run at the run's clocks: synchroniser depths, event
  and snapshot delays, the stimulus delay, a ring reset that falls after the ring side has left reset and less
  than two ``clk`` periods after it, or after the core has where that is later, seen as a reset of its own or as
  part of the one before (the specification allows both),
  ``COMMIT_PENDING`` cleared at either end of its bound, and seven further ring phases. The release edges (the
  5th ``clk`` edge and the 3rd ``ring_clk`` edge) are not among them, since the specification fixes them, nor is
  the ring edge on which the testbench starts a frame. Release 1.2's variants let the release edges move by one,
  which made the checks blind to a core or ring side leaving reset an edge early.
- **Schedules.** Frames are placed by ring edges and queueing, commits at least a ring period and 4 cycles away
  from every line start, and writes after an applying line start only after the latest end of ``COMMIT_PENDING``.
  Every reset lasts 200 ns or 5 ``ring_clk`` periods, whichever is longer, plus one ``clk`` cycle (26 cycles at
  8 ns, 35 at 6 ns, 21 at 10 ns). Each case lists the lines at which its commits apply, and the generator
  refuses a run in which one moves. Where the first settings cannot reach line 1 in time, line 0 is made longer;
  ``workload`` and ``events`` keep their 320-cycle lines at every period.
- **Commit pending time.** The specification now bounds ``COMMIT_PENDING`` from the RTL's handshake (*Configuration*:
  17 ``clk`` and 4 ``ring_clk`` periods to 19 and 8 after the line start edge). The model follows the handshake
  step by step. ``status_pending`` sends a write on the line start edge, which is dropped and sets
  ``WRITE_DROPPED``, and one after the latest end, which lands, and refuses itself if either header falls inside
  the bound at the run's clocks. A probe of 144 writes across the bound (not a committed case) found the RTL's
  clearing edge at 345 to 385 ns at 8 ns, inside the bound of 296 to 472 ns, and every write as the model said.

What changed in each case. Every case takes the reset length above, holds both resets 240 ns at power-up, and
sends its first settings once the power-up's default commit has surely cleared. A read's random data byte is drawn
as before, so a case's web noise is the same at every period but differs from 1.2's where frames moved.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - change and reason
   * - ``workload``
     - Settings sent once the default commit has cleared and kept away from line starts; they arrive within line 0
       at every period from 6 to 10 ns, so every line keeps 320 cycles. The status snapshot is placed where no
       counter moves at the run's clocks.
   * - ``config``
     - The register tests go out six frames a line (twelve before), each group after the latest end of the line's
       commit: in 1.2 the write of 0xFF to ``PERIOD`` reached the front node 39 cycles after an applying line start,
       inside the RTL's handshake (V2). The four threshold commits are each sent once the one before has cleared,
       and arrive at 250, 75, 150 and 280 cycles into their lines. Features, frames and comparisons are 1.2's. The
       last map lines now filter 47 single-pixel events (50 before), because the frame order moved the web noise.
   * - ``malformed``
     - Settings and snapshot placed in time.
   * - ``events``
     - The snapshot during the flood is placed between the last event of map line 20 and the first word of map line
       21, where ``LOST_EVENTS`` stands still.
   * - ``core_reset``
     - Commits once the one before has cleared (in 1.2 the second was 60 cycles after the first one's line start,
       inside the handshake at 6 ns). The reads of ``HOLE_TH1``, ``STATUS`` and ``BASE`` follow the second commit in
       the queue, so that ``STATUS`` shows it pending at every period. Frames meant to be in flight at a reset are
       sent four ring periods before it. The line start on the 5th edge after ``rst_n`` rises stays in cycles, as
       the specification counts it.
   * - ``ring_reset``
     - The settings reads are back before the reset at every period (at 7.144 and 6.668 ns the last one was still on
       the ring, V3). The read and the voided write after the release are timed so that their header is taken on
       the first or second cycle that takes a byte, at any phase.
   * - ``both_resets``
     - The frame in flight is sent four ring periods before the reset; the next line waits for the ring side's
       release, since the default commit may be taken then.
   * - ``restart``, ``sampling``, ``threshold_commit``
     - Commits placed in time; line 0 longer where the first settings would otherwise apply a line late (at 6 ns in
       ``sampling`` the window would have filled a line late).
   * - ``reset_sweep``
     - 49 trials of the same kinds. Against a commit or status request, the reset falls 3.5 to 6.5 ring periods
       after the frames are sent (in the ring with their headers taken) or 12.5 to 19.5 (surely back); in 1.2 the
       offsets were cycles, and at 6.668 ns a reset cut the commit frame (V3). Against an applied commit's
       acknowledge, the ring reset now falls at eighths of the whole handshake up to the bound's latest end (the old
       offsets covered its first 112 ns). The core reset keeps 0 to 12 cycles before the first map word. 35,065
       cycles at 8 ns (32,641 before).
   * - ``scores``
     - Line starts are fixed first, and every commit is sent once the one before has applied. The first 18 settings
       frames apply at line 1 at every period; in 1.2 they applied at line 2 at 8 ns and line 1 at 10 ns (V1). Line
       0 is 378 cycles at 8 ns. The 27 apply lines are checked.
   * - ``ev_min_off``, ``ev_min_edges``, ``ev_min_commit``, ``ev_min_full``, ``filtered_saturate``
     - Commits of ``EV_MIN`` and ``PERIOD`` placed in time, counter reads ten ring periods after their request, reads
       after a ring reset three ring periods after its release, and in ``filtered_saturate`` the line after the core
       reset after the ring side's release. ``ev_min_off`` still equals the workload byte for byte.
   * - ``status_pending``
     - Line 0 waits for the frames before it. New: both sides of the pending bound, as above.
   * - ``unmapped_writes``
     - Frames after an applying line start wait for the latest end.
   * - ``unmapped_reset``
     - Placed by the run's ring edges: the write to 0xFF is cut by a ring reset after its header is taken, and the
       write to 0x0C starts on the first ring cycle that the ring side takes after the next release, at any phase
       (the 1.2 case met it at the 1.2 bench's phase only). The case checks both at the run's clocks.

Six cases were added for mutant survivors (below, Coverage and mutants): ``kernel_forward``, ``history_partial``,
``fifo_wrap``, ``snapshot_again``, ``core_release`` and ``ring_release``.

The sweep (``make clock-sweep``, in ``make signoff``; table in ``runs/clock_sweep.rst``) writes and runs every case
at ``clk`` periods of 6.0, 6.25, 6.667, 7.143, 8.0, 8.4, 9.0 and 10.0 ns with ``ring_clk`` at 40.0, 39.6 and
40.4 ns, and at the 41 periods from 7.920 to 8.080 ns in 4 ps steps with ``ring_clk`` at 40.0 ns, each with a
seed of its own, eight side by side. A configuration fails a case whose generator refuses it, whose run crashes or
times out, or whose log lacks its summary. CI runs five of them (6.667, 8.0 and 10.0 ns at 40.0 ns, 8.0 ns at
39.6 ns and 6.0 ns at 40.4 ns). Run against the 1.2 cases, the new testbench at 6.668 ns finds 1.2's failures
(``config`` and ``ring_reset``), and cases written for 8 ns fail ``scores`` at 10 ns, so the sweep depends on
per-configuration files as intended.

Release 3.0
-----------

Release 3.0 runs ``clk`` at 6.667 ns with 2.0's function and cycles, so it is signed off with release 2.0.1's
bench, held as it was. ``tb/``, ``model/`` and every case folder of 2.0.1 under ``tests/cases/`` must equal the
locked copy, which sign-off's lock check compares, and none of them changes for 3.0.

The committed cases are written for 8 ns. Run at 6.668 ns, their reset pulses of 26 cycles would last 173 ns,
under the specified 200 ns, so the held generator writes every case again for ``clk`` 6.667 ns, ``ring_clk``
40 ns and ring seed 1 into ``tests/cases/clk_6.667/`` (``make cases`` writes both folders). ``make cases-check``
compares both folders with what the generator writes from the committed model; it failed on a copy of the
6.667 ns folder with an edited ``map.hex``. The model's own test still counts the 26 folders of the 8 ns bench,
so ``make model-test`` runs it on a copy without the 3.0 folder. Every plusargs entry of both 3.0 descriptions
(``designs/ddp_tap_3_0.json``, ``designs/ostia_ddp_3_0.json``) adds
``+cases=tests/cases/clk_6.667 +period_ns=6.667`` to the run's ``+test``, so that sign-off's bench, coverage,
mutants and gate simulations of both 3.0 levels read these files at that period.

One RTL unit changed, the event FIFO. ``make equiv-unit-3.0`` synthesizes the 3.0 unit (``rtl/ddp_event_fifo.sv``)
alone with the levels' synthesis script on a 6.667 ns clock and without port budgets, and compares it with 2.0's
unit (``rtl/release_2.0/ddp_event_fifo.sv``, kept byte for byte) from reset. One reset cycle clears every register
that has a reset, and the stored entries and ``ev_data`` start from any value. ``scan_en`` stays free, because it
only forces the same clock gates open in both units. With one clock the checker's control rule stays on, so a
pulse on a gated clock that 2.0 does not give would also fail the proof. The proof passes, and it failed on two
planted faults: a lost-event count that ignores ``ev_ready``, and a store that also waits on the full flag.
The 1.x, 2.0 and partition descriptions and ``make release-1.2-sources`` read the kept unit, and release 2.0
rebuilt byte-identical with it (run c30).

What else runs on release 3.0:

- the proofs of each level's synthesis and final netlist against the 3.0 RTL with ``scan_en`` held at 0, and the
  proofs with ``scan_en`` free that pair the registers one to one (``make equiv-scan-ddp_tap_3_0``, ``make
  equiv-scan-ostia_ddp_3_0``), which cover both 3.0 levels' syntheses and their final netlists with the chains in
  the order of the stitch's report;
- scan shift through every chain of both 3.0 final netlists (``make scan-shift-ddp_tap_3_0``, ``make
  scan-shift-ostia_ddp_3_0``), and the four-state runs ``core_reset`` and ``both_resets`` on the 3.0 RTL and on
  both final netlists at 6.667 ns (``make four-state-3.0``);
- the sweep of the 3.0 RTL (``make clock-sweep CLOCK_SWEEP_LEVEL=ostia_ddp_3_0``), with the configurations of the
  2.0.1 sweep and its table in ``runs/clock_sweep_3_0.rst`` (run s4 of the release run). CI runs its five
  configurations.

In the release run (so22, so23, s4) the bench passed at 6.667 ns at both levels, coverage of the 3.0 top is 715 of
715 lines and 304 of 307 branches (the three test_mode branches of 2.0), and every one of the 65 sweep
configurations passed all 26 cases on the 3.0 RTL. The mutant draws of the 3.0 top catch 28 of 30 and 18 of 20,
against 19 of 20 in 2.0: the control draw's new survivor 105 holds bit 15 of the lost-event count at 0 in the arm
that ``ev_ready`` high selects. A port shows it only after 32,768 lost events; no held case loses that many, and
while the bench is held no case can be added. It is listed as a miss of 3.0's test set, not of the design.

The limits of release 3.0 are listed under Known limits.

Release 3.1
-----------

Release 3.1 changes one unit, the count memory of a sub-lane (``rtl/release_3.1/tap_hist.sv``, read by the 3.1
descriptions alone), and with it no port's behaviour: the contents of every count macro after each write-back slot
are those of 3.0, where a write that would leave a macro's slice as it was is left out. It is signed off with the
held bench as 3.0 was; ``signoff lock`` compares the bench with its locked copy in every run.

A left-out write keeps the word right only if nothing wrote that word between its read in cycle 0 and its
write-back in cycle 3. Within a line the three writes in between are of the three words before it; the one
sequence that breaks this, a sampled line of ``k`` < 4 words followed by a line start at most ``4 - k`` cycles after
its last word, makes the next line a ``first`` line by the specification's restart rule, and a ``first`` line writes every macro. An
immediate assertion in ``tap_hist`` checks it at every left-out write: the last three write-back slots must not
have held the same word. It runs wherever the RTL is simulated:

- in sign-off's bench check of both 3.1 levels (the two-state simulator stops on a failed assertion), and in every
  held run in the four-state simulator (``make sim-runs-3.1``, 12 of 12 runs passed, which CI runs), the
  ``malformed`` case with its two-word line among them;
- ``make suppress-assert-fault`` runs a copy whose ``first`` lines leave the unchanged macros unwritten on the
  ``malformed`` case: both simulators stop on the assertion in ``tap_hist`` (CI runs it).

What else runs on release 3.1: the proofs of both levels' syntheses and final netlists against the 3.1 RTL, with
``scan_en`` held and free, the chain traces and scan shift (``make layout-test-3.1``); the four-state runs on the 3.1
RTL and final netlists (``make four-state-3.1``); the sweep of the 3.1 RTL (``make clock-sweep
CLOCK_SWEEP_LEVEL=ostia_ddp_3_1``, run s6); the count writes of every held case (``make case-counts``) and the
partition's power on a held case (``make case-power``, ``doc/power.rst``). A fault that only writes a macro more
often than needed changes no port, so neither the bench nor the mutant draws can see it (design review W18); the
case counts show it, as a report.

Coverage and mutants
--------------------

The figures are from the sign-off runs named in the README. Both levels reach 90% of lines and branches: the
partition reaches all of them, the top 99.7% of lines and 98.6% of branches. The mutant draws are caught at 27 of
30 and 19 of 20 (control) in the partition, and 28 of 30 and 19 of 20 at the top.

With the minimum event size of release 1.1 the top reaches 99.7% of its lines (709 of 711) and 98.6% of its
branches (291 of 295), and every line and branch of the new logic. The draw catches 28 of 30 and 19 of 20, with
the survivors of release 1.0 below, but it holds no mutant in the new logic. Four further draws (``--seed`` 2 to
5) caught 28, 28, 27 and 28 of 30 and 19, 16, 16 and 18 of 20. One of their mutants lay in the new logic (the
write enable of ``EV_MIN`` stuck at 0), and ``config`` caught it. Their survivors all lie in release 1.0's logic:
reset stages and synchronisers never reset or bypassed in test mode, a ring node's ownership and write flags,
the kernel's forward gate, the ingress's line end and bin clamp, the history's waiting write, the event FIFO's
read pointer wrap and the snapshot's repeat flag. Release 2.0.1 studied them (below).

Twenty mutants of the new logic were also made by hand on a copy of the RTL: the ``EV_MIN`` register's data,
address, read-back and reset, the snapshot bytes of ``FILTERED_EVENTS``, the staging of the minimum in the
classifier and the event unit, the comparison (above instead of at least, 4 bits of the count, bit 10 or 11 of it
ignored), the counter's saturation, reset and enable, and a filtered event written into the FIFO. The runs catch
19 of them. The survivor drops the reset of the event unit's copy of the minimum, which no port can show: the copy
is loaded at the start of every map line, before any event of that line can close.

On the 1.2 RTL with the 1.2 cases the top's sign-off (run so13, and m3 before it) gives 99.7% of lines and 98.6%
of branches again and catches 28 of 30 and 19 of 20; the survivors are release 1.0's (the station's
``tap_valid`` and the acknowledge synchroniser's output not reset, below). The one-term change of 1.2 holds no
mutant of that draw; the four hand mutants of it above are all caught by ``unmapped_writes``.

Release 2.0.1 ran the draws again on the 2.0 top (the default and ``--seed`` 2 to 5) and on the partition, first
with the twenty cases and then with the new bench (run u2), and studied every survivor against the RTL on a
hand-made copy. Six new cases catch the nine survivors that a port can show, each failing on its mutant at all 65
configurations of the sweep and passing on the RTL. Two of them, the core's reset stage not reset and the ring
reset synchroniser's bypass inverted, show only at the specified release edges, which the generator's variants
had let move by one; with the variants fixed they are caught by ``core_release`` and ``ring_release``. The bars
are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught of 30 and of 20, release 2.0's cases
     - caught of 30 and of 20, release 2.0.1
     - caught by the new cases
   * - top
     - default
     - 28, 19
     - 28, 19
     - none; the draw's survivors are all of the kind no port can show
   * - top
     - ``--seed 2``
     - 28, 18
     - 29, 19
     - the core's reset stage (``core_release``), the history's byte 7 load (``history_partial``)
   * - top
     - ``--seed 3``
     - 28, 17
     - 29, 19
     - the ring reset bypass (``ring_release``), the kernel's forward gate (``kernel_forward``), the snapshot's
       repeat flag (``snapshot_again``)
   * - top
     - ``--seed 4``
     - 27, 16
     - 27, 18
     - the FIFO's read pointer wrap (``fifo_wrap``), the kernel's slot start (``kernel_forward``)
   * - top
     - ``--seed 5``
     - 28, 18
     - 29, 18
     - the return node's address compare (``snapshot_again``)
   * - ``ddp_tap``
     - default
     - 27, 19
     - 27, 19
     - none

With the new bench the top covers 711 of 711 lines and 292 of 295 branches (709 and 291 before), and the partition
all of its 193 lines and 75 branches. The three branches left are the ``test_mode`` sides of the reset control and
the reset synchroniser, which no case in function mode takes. The survivors that remain, and why no port can
show them:

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 30 40

   * - level
     - draw
     - module
     - mutant
     - verdict
   * - top
     - default
     - ``ddp_in_station``
     - 6: ``u_station.tap_valid`` never reset
     - No port can show it. It reloads every edge from framing logic held in reset, and the partitions are in
       reset in that edge too.
   * - top
     - default
     - ``ddp_sync`` (``u_cfg.u_ack_sync``)
     - 16: ``q`` never reset
     - No port can show it. It reloads on each ``ring_clk`` edge from the first stage, held at 0, and a reset
       spans at least four ring edges.
   * - top
     - default
     - ``tap_ingress`` (``u_tap3``)
     - 103: ``!(valid_pipe[0] && !sol)`` stuck at 1 in ``last_1``
     - No port can show it. The group's history word is written after every word, each write holding the indices
       merged so far, and the last write is the RTL's.
   * - top
     - 2
     - ``ddp_ring_node`` (``u_tap2``)
     - 1: ``frame_owned`` inverted (reset value 1)
     - No port can show it. A data byte needs ``byte_index`` 2, reached after any reset only through a header,
       which loads the flag. It passes all seven cases of run 8 in sign-off's own build.
   * - top
     - 2
     - ``ddp_kernel``
     - 95: ``u_kernel.column_valid`` never reset
     - No port can show it. It reloads from the reset ``slot_valid``. In the first reset cycle it can only
       clock data registers that are reloaded before a map word uses them.
   * - top
     - 3
     - ``ddp_sync`` (``u_cfg.u_request_sync``)
     - 16: ``q`` never reset
     - No port can show it. It reloads from the first stage, held at its reset value, one edge into any core
       reset.
   * - top
     - 3
     - ``tap_ingress`` (``u_tap2``)
     - 106: ``word_1[2:0] == 3'd7`` stuck at 1 in ``last_1``
     - No port can show it, as 103 of the default draw.
   * - top
     - 4
     - ``tap_ingress`` (``u_tap1``)
     - 5: the bin clamp's constant 15 made 14 (``scaled > 8'd15``, bit 0 inverted)
     - No port can show it. It is equivalent, because ``scaled`` of 15 gives bin 15 through either branch.
   * - top
     - 4
     - ``ddp_reset_ctrl``
     - 10: ``rst_n`` stuck at 1 in the test-mode bypass, bit 2 (``u_tap2``)
     - No port can show it. In test mode a core reset leaves ``u_tap2`` running, but the station sends it
       nothing, and line 0 after the reset is a first line that reloads every count.
   * - top
     - 4
     - ``ddp_cfg``
     - 101: ``u_cfg.snapshot_ack`` never reset
     - No port can show it. It reloads from ``request_seen[1]``, reset to 0, and the ring side that reads it is
       in reset too.
   * - top
     - 4
     - ``tap_history`` (``u_tap2``)
     - 105: ``write_request && history_read`` inverted in ``write_waiting``
     - No port can show it. Every write goes to the group being assembled at its own address, and the last one is
       the RTL's.
   * - top
     - 5
     - ``ddp_reset_ctrl``
     - 16: ``test_mode`` stuck at 1 as the condition of the partitions' bypass
     - No port can show it. The partitions leave reset 4 edges before the station, which sends them nothing in
       those edges.
   * - top
     - 5
     - ``ddp_kernel``
     - 97: ``u_kernel.column_newline`` never reset
     - No port can show it, as 95 of seed 2.
   * - top
     - 5
     - ``ddp_ring_node`` (``u_return``)
     - 103: ``frame_write`` inverted (reset value 1)
     - No port can show it, as 1 of seed 2.
   * - partition
     - default
     - ``tap_ingress``
     - 14: bit 4 of ``word + 1`` inverted
     - No port can show it. The word sequence becomes a permutation that keeps each group's address the same on
       every line.
   * - partition
     - default
     - ``tap_ingress``
     - 20: ``valid_pipe[7]`` stuck at 1 in ``rank_enable[7]``
     - No port can show it. ``score_data`` changes only in cycles without ``score_valid``, which the kernel's
       return register zeroes.
   * - partition
     - default
     - ``tap_ingress``
     - 24: ``last_1`` stuck at 1
     - No port can show it, as 103 of the top's default draw.
   * - partition
     - default
     - ``tap_history``
     - 107: ``write_waiting`` never reset
     - No port can show it. A write left waiting by a core reset lands in its first edge, and removals need 16
       well-formed sampled lines that rewrite every group first.


The survivors of release 1.0's sign-off draws:

Every survivor of the sign-off draws of release 1.0 got a better test where a port could show it. These remain, all still of the kind above:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no test at the ports reaches it
   * - ``ddp_tap``
     - bit 4 of the word counter inverted
     - it reorders the count memory's addresses the same way on every line, so each column still reads and
       writes its own word
   * - ``ddp_tap``
     - rank stage 7 enabled without a valid word
     - it changes ``score_data`` only in cycles without ``score_valid``, which the kernel never reads
   * - ``ddp_tap``
     - the line-end flag stuck at 1 in the ingress
     - the history word of a group is written after every word instead of once; each write holds the indices
       merged so far, so the memory ends the same
   * - ``ddp_tap``
     - the history's waiting write not reset
     - a write left waiting by a core reset lands after it, but removals need 16 well-formed sampled lines, which
       rewrite every group of that slot first
   * - ``ostia_ddp``
     - the station's ``tap_valid`` and the acknowledge synchroniser's output not reset
     - both reload from logic that is held in reset on every edge, so a reset of the specified 200 ns clears them
       long before release; only a reset shorter than one cycle could show them
   * - ``ostia_ddp``
     - the line-end flag stuck at 1 in ``u_tap3``'s ingress (control draw)
     - the partition's own survivor above, drawn in one copy

Own checks
----------

Each project check below was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - bad input it failed on
   * - model unit checks
     - ``make model-test``
     - a defect moved one column, so a gap of 8 became 9; for the minimum event size, copies of the model that
       keep only events above ``EV_MIN``, filter a map line with the ``EV_MIN`` of the line that forms it, count
       a filtered event as lost when the FIFO is full, let the filtered count wrap, swap its two snapshot bytes
       or store 3 bits of ``EV_MIN``; for writes while a commit is pending, copies that drop ``STATUS`` writes
       too, do not set ``WRITE_DROPPED`` for a dropped write, store the dropped write, set ``V`` on the front
       node's own header, or stop as before; for release 1.2, copies that do not flag an unmapped write, flag a
       mapped write or a read, treat 0x0C as mapped, flag a partition write to an unused address, or do not flag
       a write dropped while pending
   * - case checks in the generator
     - ``make cases``, ``make cases-check``
     - copies of the model that filter with the ``EV_MIN`` of the line that forms the map line, keep only events
       above ``EV_MIN``, or filter nothing: ``ev_min_edges``, ``ev_min_commit`` and ``ev_min_full`` are refused,
       and ``ev_min_off`` with the second
   * - case files
     - ``make cases-check``
     - a committed map file with one digit changed
   * - four-state reset run (no control output unknown after reset)
     - ``make four-state``
     - an unknown value forced on ``map_valid`` after reset
   * - scan shift, every chain
     - ``make scan-shift-ddp_tap``, ``make scan-shift-ostia_ddp``
     - a broken chain; ``test_mode`` held low (R3)
   * - flow gate
     - ``make gate-ddp_tap``, ``make gate-ostia_ddp``
     - a copy with negative slack; a DEF with one net's routing removed; a report without the VSS connection
   * - floorplan checks
     - ``make check-floorplan-ddp_tap``, ``make check-floorplan-ostia_ddp``
     - a deliberately broken copy of the top's layout (5 failures)
   * - TopMetal2 spacing (TM2.bR)
     - ``make check-tm2-ostia_ddp``
     - two 10 um lines 3 um apart, and a wide line next to a narrow one
   * - flat timing and budgets
     - ``make flat-timing``
     - the period cut to 4 ns; a missing or wrong SPEF; a net's parasitics removed
   * - partition pin slews and loads in flat timing
     - ``make flat-timing``
     - the first pass's layouts, which have no buffer at the partition pins (run f0: 2 of 120 pin rows hold)
   * - hub pin file against the routed DEF
     - ``make pin-order-selftest`` (in CI)
     - the pin file with ``pix_data[0]`` and ``pix_data[16]`` swapped
   * - hand-off read-back
     - ``make handoff``
     - a partition netlist read with the SPEF of another layout (a loaded net without parasitics); a GDS with one
       shape deleted from the partition inside the top
   * - scan shift, spare flip-flops left out of the chain count
     - ``make scan-shift-ddp_tap_eco``, ``make scan-shift-ostia_ddp_eco``, ``make scan-shift-ostia_ddp_1_2``
     - the 1.1 top's netlist with one spare flip-flop clocked from ``clk`` instead of its tie
   * - release 1.0 and 1.1 rebuilt as released
     - ``make release-1.0-check``, ``make release-1.1-check``
     - a build folder whose 1.0 partition netlist has one line added; one whose 1.1 top netlist has one line added
   * - the 1.2 cases that differ from 1.1
     - ``make release-1.2-cases-check``
     - ``eco/release_1.2.cases`` naming ``workload`` in place of ``config``
   * - taps and next state of the metal-only ECO
     - ``make metal-eco-patch-ostia_ddp``
     - copies of ``flow/ostia_ddp/metal_eco_1_2.json`` with the ``nand2`` made a ``nor2`` (random patterns
       differ), a tap on a net whose cone holds an address bit that its stated function leaves out, a tap on a net
       with a Metal4 wire, the ``o21ai``'s ``B1`` on the write strobe in place of the inverted ``STATUS`` write
       (random patterns agree, and the solver finds the difference), and the first patch, whose address bit 0
       tap already had eight loads
   * - the top's ``[frozen]`` exceptions against the ECO
     - ``make eco-frozen-check``
     - the ECO's list of removed cells with one name left out
   * - off-grid Metal1 pins by cell
     - ``make offgrid-ostia_ddp``
     - a small GDS with one off-grid pin in a design cell, and one with an on-grid cell placed 2 nm off
   * - the kit's maximal and front-end DRC rules in hierarchical mode
     - ``make drc-frontend-ostia_ddp``
     - a small GDS with an Activ shape 0.10 um wide and an NWell 0.30 um wide; a file of random bytes
   * - the 2.0 outline's derivation and die goal
     - ``make floorplan-ostia_ddp_2_0``
     - 36 um of staging rows under the macros, which gives a 5,612,590 um2 die: the script stops above 5.6 mm2
   * - floorplan checks of the 2.0 outline (die area, upright macros below the pin band, kernel channel)
     - ``make check-floorplan-ostia_ddp_2_0``
     - the 1.x top's placed layout checked as 2.0: die area and both macros fail
   * - the top's own area and its cells' share
     - ``scripts/top_area.py``
     - a missing DEF; a layout without ``ddp_tap``
   * - 1.2 at other ``clk`` periods
     - ``make clock-ratio``
     - a missing configuration, and ``SIGNOFF=false``: the probe fails where a period's run did not run
   * - the testbench's clock and case settings
     - ``make sim`` with ``SIM_EXTRA_PLUSARGS``
     - ``+ring_seed=abc``, ``+ring_ns=0``, ``+period_ns=-8``, a missing ``+cases`` folder and stimulus bits 71:70
       set: each run ends with BENCH FAIL
   * - the clock sweep's verdict per case
     - ``make clock-sweep``
     - the generator of release 2.0 (no clock options), a generator stopped by the time-out, a log without a
       case's ``SUMMARY`` line, one with ``errors=1`` and one without the final BENCH PASS: each fails its cases
   * - the commit pending bound in the model and the generator
     - ``make model-test``, ``make cases-check``
     - model copies that acknowledge after 2 cycles, clear one edge early, one edge late or at the line start, or
       state the latest end as 19 ``clk`` and 7 ``ring_clk`` periods; generator copies that send the dropped write
       before the line start or the landing write 12 cycles early: each fails a model check or is refused
   * - the cases for mutant survivors and the release edges
     - ``make cases-check``
     - copies with words 0 and 1 equal, probes that score alike on either median, 15 holes, requests sent 60
       cycles early, a line on the 5th edge after the first reset or the 6th after the second, reads only before
       the ring release, a header on the 3rd edge after it: each case is refused
   * - the proofs with ``scan_en`` free and the chain trace
     - ``make equiv-scan-ostia_ddp_2_0``
     - two chain elements swapped in the report, a flip-flop looped to its own scan input, an inverter before
       ``scan_out[3]`` made a buffer (the proof and the trace fail), a NOR2 made a NAND2 (the proof fails); the
       guard stops a run at its time limit and refuses to start below 10 GB available
   * - the floorplan pictures' inputs
     - ``make doc-pictures``
     - a missing DEF or LEF, and no KLayout: the target fails
   * - the hand-off's layout read-back
     - ``make handoff``
     - a DEF without a PINS section, which passed before release 2.0.1 because KLayout ends a message-carrying
       exit with status 0; it now fails
   * - the cases at 6.667 ns
     - ``make cases-check``
     - a ``map.hex`` of ``tests/cases/clk_6.667`` edited
   * - release 3.0's event FIFO against 2.0's
     - ``make equiv-unit-3.0``
     - copies of the 3.0 unit whose lost-event count ignores ``ev_ready``, or whose store also waits on the full
       flag
   * - the suppressed-write assertion of release 3.1
     - ``make suppress-assert-fault``
     - a copy whose ``first`` lines leave unchanged macros unwritten, on the ``malformed`` case: both simulators
       stop on the assertion
   * - the ECO stages' routing and antenna guards
     - ``make eco-guard-faults``
     - 14 planted copies of routed layouts: an antenna spur on a net from an input port, a short, an open, or a
       supply stripe over a pin, for each guard of the partition and top spare stages, the 1.1 top ECO, the 1.2
       metal-only ECO and the 2.0 and 3.0 slew stages; each guard passes its clean copy and stops on its fault
       with its own message. With a guard's test reversed in a scratch copy, the driver reports the planted run
       as not stopped, and with its message reworded it fails to find the guard
   * - the top's views against flat timing
     - ``make view-check-fault``
     - the 3.1 functional view at the slow corner with the arc from ``clk`` to ``map_data[0]`` 0.2 ns late: the
       check fails on that port's setup alone
   * - the power tables and the case power
     - ``scripts/power_table.py``, ``make case-power``, ``make power-causes``
     - a missing report or Liberty file, a corrupted table, log or activity line, a top without its partition's
       run, a changed access count, an extra counts line, under 99% of pins annotated, a truncated value dump:
       each fails

The ECO stages, the 2.0 slew repair among them, stop on routing violations or antenna violations left after their
last route, and each such guard stops on a planted fault (``make eco-guard-faults``, run eg1). Two of them, of
the 1.1 top ECO and of the slew stages, read only the last route's report, so a fault that the router mends does
not reach them, and the 2.0 slew stage returns before its guards when nothing is over the limit (design review
W14). The metal-only stage also stops on any cell of the start, fill included, with
another place, orientation or master: it failed (``FLW-9233``, naming the cell) on a copy of its patch with one
more line that moved ``spare_10_xor2_1`` by one site.

Release 4.0: the half-rate derivative
-------------------------------------

The bench takes ``+word_cycles=2`` for the derivative and behaves as before without it; the function checks of
2.0 and 3.1 pass with it (bench, coverage and mutants, q40), and ``make cases-check`` holds every main-part folder
byte-identical. The generator and model write ``tests/cases/half_rate``: the 34 scenarios at half rate and three
cadence cases. ``cadence_fill`` and ``cadence_full`` start lines 1, 2, 3 and 4 cycles after a line's word 255 and
after a mid-line word, during the window's fill and after it, on a web spread over all 16 bins after earlier random
lines; ``cadence_words`` sends words one and three cycles apart and one-word lines. Each reads the malformed-line
count, the line count and ``fill`` back through the ring, and the generator refuses to write a case whose model
snapshots differ from what the case states by hand. A count that wraps shows at the ports only as wrong codes from
the line that removes its sample 16 sampled lines later; the count unit's range assertion shows it at once. Model
mutations that drop word 255 at a one-cycle start or take that start as a line both fail the cadence cases, and two
hand-made station mutants (the one-cycle start taken, a gap not ending the line) fail them on the RTL.

Assertions in the derivative's RTL, each run in every bench run of both simulators:

.. list-table::
   :header-rows: 1

   * - assertion
     - where
     - seen failing on
   * - one access a cycle
     - ``rtl/ddp_sram_1p_256x32.sv``, ``ddp_sram_1p_256x16.sv``
     - ``make single-port-assert-fault``: a count unit whose write-back no longer waits for a read, on
       ``cadence_full``, in both simulators (CI); a kernel whose write keeps the released slot timing (q40 unit
       bench)
   * - a waiting count write-back has its cycle free; suppressed write-back; no count above 16
     - ``rtl/release_4.0/tap_hist.sv``
     - development unit benches (q40): a write in a read cycle, a one-word line followed two or three cycles later
       by a line that is not ``first``, a planted count of 16 with an add and a 0 with a removal
   * - a waiting score-line write is never overwritten and never read
     - ``rtl/release_4.0/ddp_kernel.sv``
     - the q40 kernel bench: a kernel without forwarding stops on the read check

The unit benches of the development runs are not in the repository; ``make single-port-assert-fault`` is the
committed check of the first row. The derivative's own floorplan checks were seen failing: the partition's with
Metal5 straps taken off a macro, the top's at the released 37.8 um strap pitch (4 of 36 ``VDD!`` bars covered).
Sign-off's mutants at both derivative levels leave the survivors of design review W22.

Known limits
------------

The first four items are limits of release 1.2's cases, which still sign off releases 1.2 and 2.0 as released.
Release 2.0.1's bench closes them (section Release 2.0.1, design review V1 to V4).

- The 1.2 cases hold the ring to one ratio of ``clk`` to ``ring_clk`` (8 ns to the bench's 40.2 ns), although the
  two clocks are asynchronous. The generator places frames, commits and resets in ``clk`` cycles, while a frame
  takes a fixed time on ``ring_clk``, and it checks that its expected files do not depend on the timing that the
  specification leaves free at an 8 ns ``clk`` only. Sign-off's design and bench checks on copies of
  ``designs/ostia_ddp_1_2.json`` with only the ``clk`` period changed (``make clock-ratio``, commit 85e1304)
  pass at 8.4 ns (run k2) and fail in the runs below. The bench rounds the half period to 1 ps, so 7.143 ns
  runs at 7.144 ns and 6.667 ns at 6.668 ns. Each failure comes from the case's schedule, and none is a design
  defect. Where the model can still write the case at the other period, the RTL passes against its files.

  .. list-table::
     :header-rows: 1
     :widths: 8 10 22 60

     * - run
       - ``clk``
       - failing run
       - cause
     * - k1
       - 10 ns
       - ``scores``: map word at cycle 5,521 is ``bbb9ffdf``, expected 0
       - The settings sent at cycle 144 (18 frames) reach the return node at cycle 382 instead of 442, before
         line 1 starts at edge 385, so they apply at line 1 instead of line 2. The second settings likewise
         apply at line 51 instead of 52. The window fills one line earlier. The model at 10 ns gives the same
         lines, and the RTL passes against its files.
     * - k3, k4
       - 7.143 ns, 6.667 ns
       - ``config``: frame ``0001a8`` returns 0x00, expected 0xFF
       - The write of 0xFF to ``PERIOD`` is sent 39 cycles after the line start that applies a commit.
         ``COMMIT_PENDING`` clears about 350 ns after that line start in the RTL (15 cycles until the
         classifier has copied the thresholds, then the four-phase handshake through both synchronisers). At
         8 ns the write's header reaches the front node one ``ring_clk`` cycle after the flag clears. At 7.144
         and 6.668 ns it arrives on the edge where the flag clears, so the write is dropped with
         ``WRITE_DROPPED`` set, as the specification says for a write during a commit, and the read after it
         returns the old value.
     * - k3, k4
       - 7.143 ns, 6.667 ns
       - ``ring_reset``: frames lost to the ring reset at cycle 6,564
       - The 20 settings reads sent at cycle 6,204 take 60 ``ring_clk`` cycles, which is 302 ``clk`` cycles at
         8 ns and 338 at 7.144 ns. At 8 ns the last one is back 27 cycles before the reset. At 7.144 ns it is
         still on the ring, and the model at that period loses it too, and the RTL passes against the model's
         files. At 6.668 ns the reset takes three frames and cuts one of them part-way, which the generator does
         not allow, so the model writes no case at that period.
     * - k4
       - 6.667 ns
       - ``reset_sweep``: frame ``850001`` lost to a reset
       - In the trial with the ring reset 72 cycles after a commit is sent (cycles 4,584 and 4,656), the 72
         cycles are 14.3 ``ring_clk`` cycles at 8 ns and the commit frame is back first. At 6.668 ns they are
         11.9, and the reset cuts the frame on the ring. The sweep's offsets were chosen for outcomes that do not
         depend on the ring phase at 8 ns only.

- ``config`` passes at 8 ns only at some phases of ``ring_clk``. Its write to ``PERIOD`` above lands with one
  ``ring_clk`` cycle to spare at the bench's phase. A change of the ``clk`` period of less than 1% moves that
  phase, and 8 of 41 periods from 7.920 to 8.080 ns in 4 ps steps fail ``config`` on the same frame (7.992 and
  7.996 ns among them, run k5), while ``ring_reset``, ``reset_sweep`` and ``scores`` pass at all 41. The specification gives no bound for
  ``COMMIT_PENDING`` beyond "a few ring cycles after that line start", and the model clears it 2 to 3 ring
  cycles after the line start, against about 9 in the RTL. At the model's timing the write lands at every
  period tried, so the generator's check could not see that the case depends on it.
- A reset in the cases is 25 ``clk`` cycles long, which is the specified minimum of 200 ns at 8 ns only. Below
  8 ns every such pulse in ``core_reset``, ``ring_reset``, ``both_resets``, ``reset_sweep``, ``ev_min_commit``,
  ``filtered_saturate`` and ``unmapped_reset`` is shorter than the specification allows (178.6 ns at 7.144 ns,
  166.7 ns at 6.668 ns), even where the run passes. None of the failures above comes from the length.
- Release 2.0.1's bench places frames, commits and resets in time, gives reset lengths in ns, writes its expected
  files for each run's clocks, and varies the RTL's pending time, which the specification now bounds.

- The proofs that start from a reset hold ``scan_en`` at 0. With ``scan_en`` free the 1.1 synthesis's proof did
  not end within 30 minutes. Such a proof would also cover only the states that follow a reset, while the chains
  can load any state. Since release 2.0.1 a second set of proofs pairs the registers one to one and leaves
  ``scan_en`` free, so it holds in every state (``make equiv-scan-ostia_ddp_2_0``, ``equiv-scan-ostia_ddp_1_2``, ``equiv-scan-ddp_tap_eco``, see
  ``tools/README.rst``). It proves the partition's synthesis and 1.1 final netlist, the top's 1.1, 1.2 and 2.0
  syntheses and the 1.2 and 2.0 final netlists equal to their RTL, the final netlists with their chains in the
  order of the stitch's report, each in a few seconds. The 1.1 final netlist of the top is not in the build and
  was not proved. Two things stay outside these proofs: the word that the event FIFO's output register loads
  when its read pointer holds 15 with entries stored, which the RTL leaves unknown and only a scan load can
  reach, and glitches and crossings, as in every equivalence check here.
- The 47 register bits of the top and the 2 of the partition that reset to 1 sit complemented in their
  flip-flops, because the scan flip-flop only clears. In the chains those bits carry the complement of the RTL
  register: 27 bits of ``u_cfg.shadow``, ``commit_lock``, ``commit_request``, ``restart_request``, the commit
  request synchroniser's two stages and ``u_events.line_number[15:1]`` at the top, and ``u_cfg.shift[2]`` and
  ``u_cfg.shadow_shift[2]`` in the partition.
- ``config`` is the one 1.0 case whose expected outputs changed with release 1.1: its stimulus writes
  ``0x12`` to ``0x0B``, an unused address in 1.0, which is now ``EV_MIN``. Its stimulus is unchanged; the read
  back of ``0x0B`` and the 50 single-pixel events of its 86 that ``EV_MIN`` = 2 now filters differ. The other
  eleven 1.0 cases are byte-identical.
- A hand-made mutant that drops the reset of the event unit's ``line_minimum`` survives. No port can show it,
  because the register is loaded at every map line start before an event of that line can close.
- Release 3.0's event FIFO equals 2.0's from reset only (``make equiv-unit-3.0``). The two differ in states that
  no reset reaches, where ``ev_valid`` is low while entries are stored, which only a scan load can make. The
  proofs with ``scan_en`` free hold each 3.0 netlist to the 3.0 RTL in every state, not to 2.0's unit.
- The floorplan check of the 3.0 top fails at the spine's middle crossing, the kernel channel between the upright
  score-line macros (``make check-floorplan-ostia_ddp_3_0``). The global route puts 101% to 115% of the derated
  vertical tracks across it on every 3.0 layout (runs q30 top_c to top_j), against 97% in 2.0 (so15). The die is
  at its 5.6 mm2 goal, so the channel cannot widen. Every such layout routed without a violation and passed
  sign-off's routing check, and the miss is listed in ``signoff/pending``.
