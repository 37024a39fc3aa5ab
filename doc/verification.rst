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

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - a sustained stream at one line every 320 cycles with defects of every class and severity; prints the line
       period and the pixel-to-map latency
   * - ``config``
     - every register, per-tap ``BASE`` and ``SHIFT``, commits at several offsets in a line, a write voided while a
       commit is pending, status snapshots, and a narrow web at four grey levels (R1, R10, C1)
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

All twelve runs pass in Verilator, as sign-off runs them, and in the four-state simulator (``make sim
TEST=name``). Together they take about 5 s in Verilator.

Coverage and mutants
--------------------

The figures are from the sign-off runs named in the README. Both levels reach 90% of lines and branches: the
partition reaches all of them, the top 99.7% of lines and 98.6% of branches. The mutant draws are caught at 27 of
30 and 19 of 20 (control) in the partition, and 28 of 30 and 19 of 20 at the top.

Every survivor got a better test where a port could show it. These remain:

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
     - a defect moved one column, so a gap of 8 became 9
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
