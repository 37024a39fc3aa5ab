OSTIA-DDP interface
===================

This page gives what is seen at the ports and in the registers of ``ostia_ddp`` and ``ddp_tap``. The behaviour
behind it is in the specification (``doc/spec.rst``).

Top ports
---------

Every port is synchronous to ``clk`` except the ring ports (``ring_clk``), the resets and the scan ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 125 MHz (scan clock in shift mode)
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - west
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, active low, asynchronous
   * - ``pix_data``
     - in
     - 64
     - south
     - eight pixels, pixel ``p`` in bits ``8p+7:8p``
   * - ``pix_valid``
     - in
     - 1
     - south
     - word valid
   * - ``pix_sol``
     - in
     - 1
     - south
     - start of line, with word 0
   * - ``map_data``
     - out
     - 32
     - south
     - eight 4-bit map codes, pixel ``p`` in bits ``4p+3:4p``
   * - ``map_valid``
     - out
     - 1
     - south
     - map word valid
   * - ``map_sol``
     - out
     - 1
     - south
     - first word of a map line
   * - ``ev_data``
     - out
     - 64
     - south
     - defect event
   * - ``ev_valid``
     - out
     - 1
     - south
     - event valid
   * - ``ev_ready``
     - in
     - 1
     - south
     - the DMA takes the event
   * - ``ring_in_data``
     - in
     - 8
     - west
     - ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - west
     - ring byte out
   * - ``ring_out_valid``
     - out
     - 1
     - west
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - west
     - bypasses the reset synchronisers, 0 in functional mode
   * - ``scan_in``
     - in
     - 15
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 15
     - west
     - chain outputs

The pixel stream has no back-pressure: a word is taken in every cycle that ``pix_valid`` is high. The map stream
has none either. The event stream is valid/ready: an event is taken on a rising edge of ``clk`` with ``ev_valid``
and ``ev_ready`` high, and ``ev_data`` is held while ``ev_valid`` is high and ``ev_ready`` low. The order of the
south pins is in ``doc/pin_order.rst``.

Scan chains: ``scan_in[2:0]``/``scan_out[2:0]`` are the top's own chains, then three for each partition:
``[5:3]`` ``u_tap0``, ``[8:6]`` ``u_tap1``, ``[11:9]`` ``u_tap2``, ``[14:12]`` ``u_tap3``. Within each group of
three, chains 0 and 1 are on ``clk`` and chain 2 on ``ring_clk``. The RTL ties the chain outputs low; the chains
are stitched in the layout.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - as at the top
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's last reset stage (test bypass applied)
   * - ``ring_rst_n``
     - in
     - 1
     - ring-side reset from the top's ring reset synchroniser
   * - ``tap_data``
     - in
     - 16
     - two pixels, sub-lane ``s`` in bits ``8s+7:8s``
   * - ``tap_valid``, ``tap_sol``
     - in
     - 1
     - word valid, start of line
   * - ``tap_ctrl``
     - in
     - 4
     - ``{apply, full, first, sample}``, read with ``tap_sol``
   * - ``score_data``
     - out
     - 8
     - two scores, sub-lane ``s`` in bits ``4s+3:4s``
   * - ``score_valid``, ``score_sol``
     - out
     - 1
     - ``tap_valid`` and ``tap_sol`` delayed by 8 cycles
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - the partition's chains

Ring frames
-----------

A frame is three bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high: header, address, data.
Frames may follow each other without a gap. A cycle with ``ring_in_valid`` low ends any partial frame, which is
passed on but acted on by no node. It sets no flag. While a commit is pending, a partial write frame with ``HOP``
other than 0 still leaves with ``V`` set.

.. list-table::
   :header-rows: 1

   * - header bit
     - name
     - meaning
   * - 7
     - ``W``
     - 1 write, 0 read
   * - 6
     - ``V``
     - void: no node acts on the frame
   * - 5:3
     -
     - passed on unchanged
   * - 2:0
     - ``HOP``
     - the node the frame is for, counted from the front node (0)

Each node passes every byte on with one ``ring_clk`` cycle of delay. A node acts on a frame whose ``HOP`` is 0
when it arrives, and passes every header on with ``HOP`` decremented modulo 8, so a frame leaves
``ring_out_data`` with ``HOP`` 6 less than it entered. On a read the node replaces the data byte with the
register's value; on a write it loads the register from the data byte. The address byte passes unchanged.
Reads of an address that a node does not have return 0. A write to such an address, or to a read-only register,
changes nothing. From release 1.2 on, the front node flags such a write in ``WRITE_DROPPED``; the partition and
return nodes ignore it, as releases 1.0 and 1.1 did at every node.

.. list-table::
   :header-rows: 1

   * - hop
     - node
   * - 0
     - top, front node
   * - 1
     - ``u_tap0``
   * - 2
     - ``u_tap2``
   * - 3
     - ``u_tap3``
   * - 4
     - ``u_tap1``
   * - 5
     - top, return node

Registers
---------

All registers are 8 bits. Settings are shadow registers: a read returns the value written, which is what the
core uses once a commit has been applied. Unused bits read 0.

Front node (hop 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - meaning
   * - 0x01
     - ``PERIOD``
     - rw
     - 0
     - a line is sampled every ``PERIOD+1`` lines
   * - 0x02, 0x03, 0x04
     - ``HOLE_TH1..3``
     - rw, bits 2:0
     - 5, 6, 7
     - hole thresholds on ``P``, severity 1 to 3
   * - 0x05, 0x06, 0x07
     - ``SPOT_TH1..3``
     - rw, bits 5:0
     - 20, 30, 40
     - spot thresholds on ``-S3``
   * - 0x08, 0x09, 0x0A
     - ``FAINT_TH1..3``
     - rw
     - 60, 90, 120
     - faint-area thresholds on ``|S27|``
   * - 0x0B
     - ``EV_MIN``
     - rw, bits 3:0
     - 0
     - minimum event size: an event with fewer defect pixels is not written into the event FIFO; 0 and 1 keep
       every event
   * - 0x10
     - ``STATUS``
     - see below
     - 0x02
     - bit 0 ``SNAP_READY``, bit 1 ``COMMIT_PENDING``, bit 2 ``WRITE_DROPPED``: a write was dropped while a commit
       was pending or, from release 1.2 on, went to an address without a writable register (0x00, 0x0C to 0x0F,
       0x11 to 0xFF)
   * - 0x11, 0x12
     - ``LOST_EVENTS``
     - r
     - 0
     - snapshot, events dropped at a full FIFO since the core reset, low and high byte, saturating
   * - 0x13, 0x14
     - ``MALFORMED_LINES``
     - r
     - 0
     - snapshot, low and high byte, saturating
   * - 0x15, 0x16
     - ``LINES``
     - r
     - 0
     - snapshot, lines started since the core reset, low and high byte, wrapping
   * - 0x17
     - ``WINDOW``
     - r, bits 4:0
     - 0
     - snapshot of ``fill``
   * - 0x18, 0x19
     - ``FILTERED_EVENTS``
     - r
     - 0
     - snapshot, events filtered by ``EV_MIN`` since the core reset, low and high byte, saturating

``STATUS`` reads ``SNAP_READY``, ``COMMIT_PENDING`` and ``WRITE_DROPPED``. A write with bit 0 set requests a
snapshot and clears ``SNAP_READY`` until the snapshot is loaded. A write with bit 2 set clears
``WRITE_DROPPED``, and either reset clears it. Writes to ``STATUS`` are never voided. The snapshot registers read 0
while ``SNAP_READY`` is clear. After a reset ``COMMIT_PENDING`` is set until the default commit has been applied
and its handshake has ended, within the bound that the specification gives (*Configuration*).

With no snapshot handshake in progress, ``SNAP_READY`` is set no later than 4 ``clk`` periods and 4 ``ring_clk``
periods after the ``ring_clk`` edge that samples the request's data byte on ``ring_in_data``. A request made
during a handshake is served within three times that.

Partition node (hops 1 to 4):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - default
     - meaning
   * - 0x00
     - ``BASE``
     - rw
     - 0
     - lowest grey level of bin 0
   * - 0x01
     - ``SHIFT``
     - rw, bits 2:0
     - 4
     - bin width ``2^SHIFT``; a data byte above 4 stores 4

Return node (hop 5):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x00
     - ``COMMIT``
     - w, r bit 0
     - a write with bit 0 set commits the shadows; bit 1 set also restarts the window. Reads return
       ``COMMIT_PENDING`` in bit 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write frame enters while a commit is pending
     - voided by the front node (``V`` set), ``WRITE_DROPPED`` set; no node acts on it. A write to the front node
       itself (``HOP`` 0) is dropped with ``WRITE_DROPPED`` set but leaves with ``V`` clear, because its header
       has left before its address is known. ``STATUS`` writes are exempt. A frame that enters with ``V`` set
       passes with only its ``HOP`` changed and sets nothing.
   * - a write frame just ahead of the commit frame
     - lands in its node before the commit reaches the return node, so it is part of the committed set
   * - a commit frame while a commit is pending
     - voided like any other write
   * - a front-node write to an address without a writable register while a commit is pending
     - dropped with ``WRITE_DROPPED`` set and ``V`` clear, like a write to a setting; the same in every release
   * - a front-node write to an address without a writable register and a ring reset
     - a frame that the reset cuts before its data byte sets nothing, and the reset clears ``WRITE_DROPPED``. The
       first frame accepted after the release meets the pending default commit, so its write is dropped and
       flagged like any write during a commit
   * - a commit and a line start
     - the commit reaches the return node on the ``ring_clk`` edge five edges after the one that samples its data
       byte on ``ring_in_data``. A line whose word 0 is sampled on the first ``clk`` edge after that edge does not
       apply it, one sampled on the third edge or later does, and the second edge is free
   * - the apply line and the thresholds
     - the partitions bin the apply line ``n`` with the new settings; the classifier copies the new thresholds at
       that line's slot 0 and uses them from map line ``n`` on, so map line ``n-1``, formed while line ``n``
       arrives, keeps the thresholds its own line was binned with
   * - a status request while a counter moves
     - the snapshot is one coherent copy of all counters at one ``clk`` edge; counts after it appear in the
       next snapshot
   * - a status request while one is in progress
     - served by a snapshot taken after the latest request; ``SNAP_READY`` stays clear until then
   * - the event FIFO is full with ``ev_ready`` low
     - the closing event is dropped and ``LOST_EVENTS`` counts it; events in the FIFO keep their order
   * - an event closes in the cycle an event leaves a full FIFO
     - the closing event is kept (the FIFO has room at the end of that cycle)
   * - an event below ``EV_MIN`` closes while the FIFO is full
     - the event is filtered, not lost: ``FILTERED_EVENTS`` counts it and ``LOST_EVENTS`` does not. In the same
       state an event of ``EV_MIN`` pixels or more is dropped and counted in ``LOST_EVENTS``
   * - an ``EV_MIN`` commit and the map lines around its apply line ``n``
     - map line ``n`` is the first filtered with the new value. Map line ``n-1``, whose events close while line
       ``n`` arrives, keeps the value its own line was binned with, and so does map line ``n-2``, also where its
       events close after the commit has reached the core
   * - a ring reset alone and ``EV_MIN``
     - reads of ``EV_MIN`` return 0 from the release on; the core filters with the old value up to the map line
       formed while the line that applies the default commit arrives, and with 0 from that line's own map line on
   * - a count read while its write-back is pending
     - only after a sampled line of ``k`` < 4 words followed by a line start at most ``4 - k`` cycles after its
       last word; the window restarts and the data is not used
   * - history read and write in one cycle
     - only at the first read of a line that starts one to three cycles after a sampled line's last word, with
       one of that line's last two group writes. The read goes first. A write that meets it, or meets a write
       already waiting, lands one cycle later with its own word and address, so every write lands within two
       cycles of the read
   * - score-line read and write of one address
     - never meet. The read address leads within a line, and a word that a new line would read in or before the
       cycle of its write is taken from the write data instead. That happens to a row whose line lasted one or
       two cycles and to the only word of the first of three lines that start on consecutive cycles
   * - ``rst_n`` during a ring frame
     - the frame is lost at every node, and the ring side resets as for ``ring_rst_n``
   * - ``ring_rst_n`` during a line
     - the line goes on with the settings in force at its start, also where the reset falls while the core copies
       the commit that the line applies; the ring side requests the default commit after its release, also where
       line 0 after a core reset has applied the defaults already, and the line start that applies it is the one
       given in the specification, *Resets*, row ``ring_rst_n`` low alone

Half-rate derivative (release 4.0)
----------------------------------

``ostia_ddp_sp`` and ``ddp_tap_sp`` have the ports, widths, edges, pin order, registers and ring frames above.
What the ports show differs only in the timing of the pixel and map streams (``doc/spec.rst``, *Half-rate
derivative*):

* ``pix_*``: a line is 256 words, each exactly two cycles after the one before, word 0 with ``pix_sol``. A valid
  word one cycle after an accepted word is not taken; a gap of more than one idle cycle ends the line short. The
  nominal line is 576 cycles: 512 of words and 64 idle.
* A line that starts at least three cycles after the previous line's word 255 keeps that line's last map word; a
  start two cycles after it loses the word, and a start one cycle after it is lost itself and counted as a
  malformed line.
* ``map_*``: a map word every second cycle, with ``map_valid`` low between the words of a map line. Map word
  ``k`` of line ``L`` leaves exactly 17 cycles after pixel word ``k`` of line ``L+1`` is sampled (593 cycles at
  the nominal line, against the bound of 596).
* ``ev_*``, ``ring_*``, ``scan_*``, the resets and the registers behave as in the main part.

Inside the partition the ``tap_*`` ports carry a word every second cycle and ``score_*`` follows each word by
exactly 8 cycles, as in the main part.
