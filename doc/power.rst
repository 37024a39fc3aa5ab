Power
=====

Power is sign-off's figure for the final layout with its parasitics, at the typical corner, on the held bench's
workload at the signed-off period: the workload case drives the top, and a partition's figure is that of
``u_tap0`` in the same run. The top's figure counts each of its four partitions with the power of the partition's
own run. Releases 3.0 and 3.1 run at 6.667 ns (150 MHz).

The tables below break down the runs that each names, all before the function mends of 2.0, 3.1 and 4.0. The
mended builds add the history unit's waiting write and the top's held set of thresholds, and draw on the workload
39.05 mW a partition and 175.52 mW for the top with its partitions in 2.0 (runs so47, so48), 37.27 and 171.91 mW
in 3.1 (so49, so50, both goals met), and 14.60 and 70.21 mW in 4.0 (so51, so52), which are 19.17 and 90.36 mW with
every macro costed at its accesses (``make power-tables-4.0``, run pw5).

Where the power goes in release 3.0
-----------------------------------

``scripts/power_table.py`` breaks a sign-off power run down by class, by unit and by macro, and counts each macro
port's accesses from the activity that sign-off annotated. ``runs/power/so22.rst`` (the 3.0 partition) and
``runs/power/so23.rst`` (the 3.0 top) hold its tables for the release run of 3.0.

.. list-table:: Release 3.0 by class (mW, runs so22 and so23)
   :header-rows: 1

   * - class
     - ``ddp_tap``
     - ``ostia_ddp``, its own cells and macros
   * - macros
     - 35.600 (76.1%)
     - 9.79 (the two score-line macros)
   * - registers
     - 6.421
     - 7.27
   * - clock tree and clock gates
     - 3.261
     - 3.92
   * - combinational logic
     - 1.529
     - 1.94
   * - level
     - 46.811
     - 22.92; 210.16 with the four partitions

The count memory takes 18.25 mW of each sub-lane's partition share (``u_hist0``, ``u_hist1``), 78% of the
partition. Every count macro port is used on 236.8 cycles of a 320-cycle line on average over the workload run
(256 on a line of 256 words; the run also holds reset and the drain). The kit's Liberty at the typical corner gives
26.0 pJ for a read and 33.4 pJ for a write of a 256x32 macro, 14.2 and 18.5 pJ for a 256x16 macro, and 68.9 and
80.0 pJ for the 512x64 history macro; accesses times energy at 150 MHz explain 99.8% of the partition's macro power
and 98.1% of the top's. The history macro comes out at 1.71 mW against 1.60 mW measured: sign-off's timer takes its
``A_WEN`` and ``A_REN``, which the wrapper drives as complements, as independent pins.

Causes
------

``make power-causes`` (``scripts/power_causes.py``) sorts a partition's workload power by cause, from the value
dump of ``u_tap0`` in the gate-level workload run of ``make case-power`` and the sign-off power table;
``runs/power/causes.rst`` holds the table for 3.0 and 3.1 with how each row was measured.

.. list-table:: Partition power by cause on the workload (mW)
   :header-rows: 1

   * - cause
     - 3.0
     - 3.1
   * - count writes that leave the stored slice as it was
     - 10.877
     - 0.792
   * - count reads whose data the line does not use (a ``first`` line that is not ``full``)
     - 0.717
     - 0.717
   * - registers clocked while their output holds (an upper estimate; 1.47 mW of it whole registers)
     - 4.916
     - 4.934
   * - clock cells that feed only such edges
     - 1.595
     - 1.776
   * - scan-only repeaters (568 and 532 cells)
     - 0.046
     - 0.043
   * - partition
     - 46.811
     - 37.188

The largest cause was the count write that changes nothing. A count word of 16 bins is rewritten on every sampled
line, but at most two of its counts change, and on a full line whose new bin equals the leaving one none does; the
low macro (bins 0 to 6) and the high macro (bins 12 to 15) kept their slice on 70% and 97% of the workload's
writes. At the top, the 1,126 scan-only repeaters of design review P3 take 0.009 mW
(``scripts/scan_buffer_count.py --power``).

Release 3.1
-----------

Release 3.1 writes each count macro only when its slice holds a count that changes (``doc/spec.rst``, *Counts*).
Its release run wrote the same tables for both 3.1 levels (``runs/power/so27.rst``, ``runs/power/so28.rst``) and the
count writes of every held case (``runs/power/case_counts_3_1.rst``).
On the workload 59.2% of the count macros' writes are left out (25,663 of 62,976 in ``u_tap0``), against 63.3% that
leave the stored word unchanged: bins 6 and 12 straddle two macros and count for both, and a ``first`` line writes
all three. Nothing else changed in the RTL.

.. list-table:: Release 3.1 against 3.0 (workload, typical corner)
   :header-rows: 1

   * - figure
     - 3.0 (so22, so23)
     - 3.1
   * - partition power
     - 46.81 mW
     - 37.19 mW (-20.6%; goal at most 39.8)
   * - of it the count macros
     - 34.00 mW
     - 24.12 mW
   * - top with its four partitions
     - 210.2 mW
     - 171.5 mW (-18.4%; goal at most 178.7)
   * - top's own cells and macros
     - 22.92 mW
     - 22.78 mW

The partition's power depends on how often a count changes. ``make case-power`` runs a held case on the RTL and on
the partition's final netlist, counts the count writes against the write-back slots, and times the netlist's power
with the case's activity (OpenROAD's ``report_power``; on 3.0's workload it gives 46.786 mW against sign-off's
46.811). ``make case-counts`` lists every held case.

.. list-table:: Count writes and partition power of 3.1 by the project's script (``u_tap0``)
   :header-rows: 1

   * - case
     - write-back slots with a bin change
     - count writes made of all slots
     - writes left out
     - partition power
   * - workload
     - 18,417 of 20,992
     - 25,663 of 62,976
     - 59.2%
     - 37.16 mW
   * - reset_sweep, the case with the most bin changes
     - 39,960 of 39,960
     - 92,184 of 119,880
     - 23.1%
     - 26.00 mW

``reset_sweep`` changes a bin in every slot, but most of its lines are ``first`` lines, which write all three
macros; over its run it draws less than the workload because its 83 lines come every 508 cycles on average (42,128
cycles), against 320. The bound for a web whose
every count write changes the word is release 3.0's figure, 46.8 mW a partition and 210.2 mW at the top: the
partition writes no more often than 3.0 did, and the power grid is 3.0's, sized for that.

Release 4.0, the half-rate derivative
-------------------------------------

The derivative runs at the main part's 8.0 ns, but a line takes 576 cycles instead of 320, so it stands beside
release 2.0, which has the same clock and two-port count and score-line memories. ``make power-tables-4.0`` writes
the tables of ``scripts/power_table.py`` for both 4.0 levels and for 2.0, and ``scripts/power_compare.py`` sets them
side by side (``runs/power/so29.rst``, ``so30.rst``, ``so25.rst``, ``so26.rst`` and ``compare_4_0_2_0.rst``: 4.0 from
its release run so29 and so30, 2.0 from so25 and so26 of the 3.1 release run). Both scripts take the clock and
the line length from the run, so 2.0's accesses count per 320-cycle line and 4.0's per 576-cycle line. The two
workload cases carry the same 41 lines of the same pixel words, so the fair figure is the energy of a workload
line; power in mW also falls with the line rate alone (390.6 kHz against 217.0 kHz).

.. list-table:: Partition and top, 4.0 beside 2.0 (typical corner, workload, 125 MHz)
   :header-rows: 1

   * - figure
     - 2.0 (mW)
     - 4.0 (mW)
     - 2.0 (nJ a line)
     - 4.0 (nJ a line)
     - change a line
   * - partition, as sign-off reports it
     - 38.874
     - 14.572
     - 107.60
     - 70.17
     - -34.8%
   * - partition's macros, accesses x Liberty energy
     - 29.619
     - 12.123
     - 81.99
     - 58.38
     - -28.8%
   * - partition's clock tree and clock gates
     - 2.596
     - 2.180
     - 7.19
     - 10.50
     - +46.1%
   * - partition's registers
     - 5.368
     - 3.885
     - 14.86
     - 18.71
     - +25.9%
   * - partition, every macro at accesses x Liberty energy
     - 38.820
     - 19.138
     - 107.46
     - 92.17
     - -14.2%
   * - top with its partitions, as sign-off reports it
     - 174.623
     - 70.031
     - 483.36
     - 337.26
     - -30.2%
   * - top with its partitions, every macro at accesses x Liberty energy
     - 174.236
     - 90.178
     - 482.29
     - 434.28
     - -10.0%

Sign-off's figure for the single-port macros is too low (listed in ``signoff/pending`` as a tool item). Its power
step weighs each state of a macro's clock pin by the duties of ``A_MEN``, ``A_WEN`` and ``A_REN`` as if the three
were independent. The two-port wrappers tie ``A_WEN`` and ``A_REN`` of each port to constants, so there the
weighting is exact (99.8% of so25's macro power is explained by accesses). The single-port wrappers drive
``A_MEN`` as ``rd_en`` or ``wr_en``, never both, and the independent weighting then counts about half of the
accesses: a ``u_count_high`` read on 42.5% of the cycles gets 0.377 mW where its reads and writes at the Liberty's
energies give 0.819 mW. The history macro has shown the same since release 3.0 (design review W15). The second
figure of each level is the one to size a supply by: about 19.1 mW a partition and 90.2 mW for the top with its
partitions at 125 MHz. The static drops (0.040% and 0.084%) were read at the lower power and stay far inside 1.5%.

Where the energy of a line goes:

- Macro accesses. A single-port macro costs what one port of the two-port macro costs: the kit's typical Liberty
  gives both 26.0 pJ a read and 33.4 pJ a write at 256x32, and 14.2 and 18.5 pJ at 256x16. Every count macro is
  still read 256 times a line; 3.1's write suppression, which the derivative keeps, leaves 148.2 writes a line for
  a 256x32 and 16.5 for a 256x16, against 256 in 2.0. That is almost all of the 28.8% less macro energy a line.
- Idle cycles. A two-port macro clocks both ports on every cycle; a single-port macro with its enables low costs
  nothing, so the count macros' idle energy goes from 0.43 nJ a line to zero. The history macro idles with
  ``A_REN`` high and has 576 cycles a line to idle in (0.19 nJ a line against 0.10).
- Leakage. 99 nW for a 1P 256x32 against 159 nW for the 2P one at the typical corner, a few microwatts a
  partition even at the slow corner: the single-port macros save area (0.404 against 0.650 mm2), not leakage.
- Clock tree, registers and logic. Most are clocked on every cycle, whether a word arrives or not, and a line now
  has 576 cycles, so per line they take 26% to 46% more than in 2.0. Registers that hold in the cycle between
  words are where a next saving would be looked for.

Against release 3.1 (so27, the same writes a line at 150 MHz and 320 cycles; ``scripts/power_compare.py`` with
3.1's run as the base, by hand), the derivative's partition takes about 8% more energy a line (92.2 against 85.6
nJ with every macro at its accesses), all of it in the clock tree, registers and logic; per second it draws about
half, since its lines come at 217 kHz instead of 469 kHz.
