Power
=====

Power is sign-off's figure for the final layout with its parasitics, at the typical corner, on the held bench's
workload at the signed-off period: the workload case drives the top, and a partition's figure is that of
``u_tap0`` in the same run. The top's figure counts each of its four partitions with the power of the partition's
own run. Releases 3.0 and 3.1 run at 6.667 ns (150 MHz).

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
