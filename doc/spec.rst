OSTIA-DDP specification
=======================

OSTIA-DDP is the adaptive background and defect detection subsystem of the web inspection processor. It takes
the pixels of one 2,048-pixel line-scan camera from the stream hub, keeps a running 16-bin histogram of the last
16 sampled lines for every column, scores each pixel against its column's median and interquartile range, and
turns the scores into a 4-bit defect map per pixel and merged defect events. It runs at 125 MHz in IHP SG13G2 as
the top level ``ostia_ddp`` with four copies of the hardened partition ``ddp_tap``.

The ports, registers and the ring frame are in the interface description (``doc/interface.rst``). The floorplan
and the partition port budgets are in ``doc/floorplan.rst`` and ``doc/budgets.rst``. The reference model
(``model/ddp_model.py``) implements this document bit-exactly at the map and event ports.

Data flow
---------

A line is 2,048 pixels, sent as 256 words of 64 bits on ``pix_data``. Pixel ``p`` (0 to 7) of word ``k`` is
column ``8k+p`` in bits ``8p+7:8p``. The camera has four taps, and tap ``t`` is pixels ``2t`` and ``2t+1`` of every
word. Partition ``u_tapt`` serves tap ``t``, and its sub-lane ``s`` (0 or 1) serves column ``8k+2t+s``, so each
partition holds 512 columns interleaved with the other three. Within a partition, column ``8k+2t+s`` is local
column ``c = 2k+s``.

.. code-block:: text

   pins -> input station -> distribution -> u_tap0..3: bin, count update, rank search, score
        -> score return -> kernel (two stored score lines + arriving line) -> classify -> map_*
                                                                              -> events -> ev_*

The nominal line is 256 words on consecutive cycles followed by at least 64 idle cycles, so one line every 320
cycles (390 kHz at 125 MHz). The map of line ``L`` needs line ``L+1`` for its 3-row kernels, so it leaves while
line ``L+1`` arrives.

Sub-lanes
~~~~~~~~~

``SUBLANES`` in ``ddp_pkg`` is 2: each partition takes two pixels per cycle. The design is built and signed off
at 2 only. At 1 the hub would send one word every second cycle; that variant is not built.

Line framing
------------

The input station registers ``pix_*`` at every clock edge and frames lines as follows.

* A word with ``pix_valid`` and ``pix_sol`` high starts a new line, word 0. Lines are numbered from 0 after a core
  reset.
* While a line is open at word ``k < 255``, a valid word without ``pix_sol`` in the next cycle is word ``k+1``.
* A cycle with ``pix_valid`` low before word 255 ends the line short. Valid words without ``pix_sol`` are then
  ignored until the next line start.
* After word 255, valid words without ``pix_sol`` are ignored, and the line is marked long.
* A line start before word 255 ends the previous line short.
* ``pix_sol`` with ``pix_valid`` low is ignored.

A line is well-formed when exactly 256 words arrive on consecutive cycles. A short or long line is malformed: the
malformed-line counter counts it once. The partitions receive exactly the accepted words of each line, word 0
with ``tap_sol``, on consecutive cycles, and nothing else.

Sampling and the window
-----------------------

The histogram window holds the last 16 sampled lines. The top decides at each line start, once for all
partitions, and sends the decision with ``tap_sol`` as ``tap_ctrl = {apply, full, first, sample}``. The top keeps:

* ``fill``, the number of sampled lines in the window, 0 to 16;
* ``phase``, the number of lines since the last sampled line, compared with ``PERIOD`` (a line is sampled every
  ``PERIOD+1`` lines, 1 to 256).

At the start of line ``n``, in this order:

1. ``apply`` is set if a commit is waiting (see `Configuration`_).
2. The window restarts (``fill = 0``) if the commit asks for it, or if line ``n-1`` was sampled and short and
   either had ``full`` clear or had fewer than 4 words.
3. If ``apply`` is set, ``phase`` returns to 0.
4. ``sample = (phase == 0)``; ``first = sample and fill == 0``; ``full = (fill == 16)``.
5. ``phase`` advances (to 0 after ``PERIOD``), and a sampled line increments ``fill`` up to 16.

A core reset sets ``fill`` and ``phase`` to 0. A short sampled line during the fill would leave the columns it
did not reach with a sample missing, so the window restarts. After the fill a short line is harmless: the
history keeps the old indices of the columns not reached, so their counts and history stay consistent. The rule
for lines of fewer than 4 words covers the count read-after-write hazard (see `Conflicts`_).

Partition processing
--------------------

Bins
~~~~

A pixel ``x`` (0 to 255) falls in bin

.. code-block:: text

   bin(x) = min(15, max(0, x - BASE) >> SHIFT)

with the partition's own ``BASE`` (0 to 255) and ``SHIFT`` (0 to 4). Each tap has its own pair because the
camera's taps have their own offset and gain. A bin is ``w = 2^SHIFT`` grey levels wide. A write of either one
restarts the window when it is applied.

Counts
~~~~~~

Each column has a count word of 16 bins of 5 bits (80 bits, bin ``b`` in bits ``5b+4:5b``), stored at address
``k`` (the word index) of its sub-lane's count memory. On a line that is sampled or has ``full`` set, the partition
reads the count word of every column the line delivers. On a sampled line it writes back:

* ``first``: a single count at the new bin, all other bins zero (the old contents are ignored, since the macros
  power up undefined);
* ``full``: the word read, plus one at the new bin, minus one at the bin index leaving the window;
* otherwise: the word read plus one at the new bin.

An unsampled line writes nothing. A count never exceeds 16.

From release 3.1 a write-back goes only to the macros whose slice of the word holds a count that changes: bins 0
to 6 for ``u_count_low`` (bits 31:0), 6 to 12 for ``u_count_mid`` (bits 63:32) and 12 to 15 for ``u_count_high``
(bits 79:64), bins 6 and 12 counting for both macros they straddle. A count changes where the new bin is added
and not removed, or removed and not added, so a full line whose new bin equals the leaving one writes nothing.
A ``first`` line writes all three macros, since their contents are undefined until then. A macro left unwritten
still holds the word as read, which needs that no write of the same word falls between its read and its
write-back (`Conflicts`_).

History
~~~~~~~

The single-port history memory keeps the bin index of each column for each of the 16 samples in the window. A
64-bit word holds 16 columns' 4-bit indices, local column ``c`` at bits ``4(c mod 16)+3 : 4(c mod 16)``, at address
``slot*32 + c/16``. Column group ``g = c/16`` covers words ``8g`` to ``8g+7``. The partition keeps ``slot``, the
slot the next sampled line writes; a ``first`` line uses slot 0, and each sampled line moves ``slot`` to the one
after the slot it used. On a sampled line, for each group that the line reaches, the partition replaces the
indices of the columns the line delivers and writes the group's word of the slot back once. With ``full`` set it
first reads that word (the indices of the sample 16 sampled lines ago, which are removed), and a group that the
line leaves part-way is written with the old indices of the columns not reached. Without ``full`` the columns not
reached are written with undefined indices; such a line restarts the window if it is short, so they are never used.

Rank search and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scores use the count word as read, that is, the window of the previous 16 sampled lines without the current
pixel. With bin counts ``n[b]`` and cumulative counts ``C[b] = n[0] + ... + n[b]``, the value at rank ``r``
(4, 8 or 12 of 16) is found in bin ``q``, the lowest bin with ``C[q] >= r``. With ``F = C[q] - n[q]``:

.. code-block:: text

   frac(r) = floor(16 * (r - F) / n[q])                 1 to 16
   Q(r)    = 16*BASE + ((16*q + frac(r)) << SHIFT)       in 1/16 grey level, 13 bits

``Q(4)``, ``Q(8)`` and ``Q(12)`` are the quartiles and the median. For example, 16 samples all in bin 8 with
``BASE = 0`` and ``SHIFT = 4`` give frac 4, 8 and 12, so the quartiles are grey 132 and 140 and the median 136.

Score
~~~~~

.. code-block:: text

   d   = 16*x - Q(8)                                  signed
   iqr = Q(12) - Q(4)                                 at least 1 when the window is full
   m   = number of k in 1..7 with 4*|d| >= (2k-1)*iqr
   score = sign(d) * m                                4-bit two's complement, -7 to 7

That is ``2|d|/iqr`` rounded half up and clamped to 7: the deviation in steps of half the interquartile range.
The score is 0 on every line whose ``full`` is clear. For the example above, a pixel of 129 has
``d = -112`` and ``iqr = 128``, so ``m = 2`` (``448 >= 384`` but not ``>= 640``) and the score is -2.

The partition presents the scores of a word on ``score_data`` exactly 8 cycles after the word was at its
``tap_*`` ports, with ``score_valid`` and ``score_sol`` delayed alike.

Kernel
------

The kernel keeps two stored score lines in two score-line memories (one word = the 8 scores of one input word)
and forms, for each map pixel, the point score, the 3x3 sum and the 3x9 sum. Columns outside 0 to 2047 and rows
that do not exist count as zero scores.

Slots
~~~~~

For each line ``n`` the kernel runs a slot sequence ``m = 0, 1, ..., 256`` at one slot per cycle, starting with
the line's word 0. Slot ``m < 256`` carries the scores of word ``m`` if the line delivered it, else zero scores
(a short line runs on to the end with zeros). Slot ``m`` writes word ``m`` of row ``n`` to the score-line memory
that held row ``n-2``, and, for ``m >= 1``, produces map word ``m-1`` of line ``n-1`` from rows ``n-2``, ``n-1``
and ``n``. Slot 256 reads and writes nothing. The first line after a core reset produces no map line.

If a line starts while the previous sequence still runs, that sequence is cut at once: the map words it had not
produced are not sent, and the stored row keeps the words it wrote. Each stored row has a length (0 to 256), and
any word at or beyond it reads as zero scores. A core reset sets both lengths to 0; a window restart does not
change them, because the scores of lines before a restart are valid. A line that follows a well-formed line
with no idle cycle between them cuts slot 256, so the last map word of the previous map line is lost. One idle
cycle between lines avoids it.

Sums
~~~~

With ``s(r, c)`` the score of row ``r`` and column ``c``, the map of line ``L`` at column ``c`` uses:

.. code-block:: text

   P   = s(L, c)                                              -7 to 7
   S3  = sum of s(r, j) for r in L-1..L+1, j in c-1..c+1      -63 to 63
   S27 = sum of s(r, j) for r in L-1..L+1, j in c-4..c+4      -189 to 189

Classification
--------------

Each class has three thresholds, one per severity. A threshold of 0 disables its level. Map line ``L`` is
classified with the thresholds that were in force while line ``L`` was binned (see `Configuration`_).

.. list-table::
   :header-rows: 1

   * - class
     - code bits 3:2
     - severity counts thresholds ``i`` with
   * - hole (bright point)
     - 01
     - ``P >= HOLE_TH[i]``
   * - spot (dark cluster)
     - 10
     - ``-S3 >= SPOT_TH[i]``
   * - faint area
     - 11
     - ``|S27| >= FAINT_TH[i]``

The severity of a class is the number of its enabled thresholds that are met, 0 to 3. The map code of a pixel is
``{class, severity}`` of the first class with a severity above 0, in the order hole, spot, faint area, and 0 when
none has one. Map word ``k`` of line ``L`` carries column ``8k+p`` in ``map_data[4p+3:4p]``, with ``map_valid``,
and ``map_sol`` on word 0.

Latency
~~~~~~~

Map word ``k`` of line ``L`` leaves exactly 16 cycles after pixel word ``k`` of line ``L+1`` is sampled at the
pins. At the nominal 320-cycle line the pixel-to-map latency is therefore 336 cycles, within the required bound
of one line period plus 20 cycles (340).

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - pin register
     - 1
   * - distribution register
     - 1
   * - partition, ``tap_*`` to ``score_*``
     - 8
   * - score return register
     - 1
   * - wait for word ``k+1``
     - 1
   * - sums and thresholds
     - 3
   * - map output register
     - 1
   * - total
     - 16

Events
------

The event unit merges the defect pixels of each map line into events. Scanning a map line in column order, a
pixel with a non-zero code opens an event or joins the open one. An open event closes when 8 columns in a row
after its last defect pixel have code 0, or at the end of the map line (its last word, or the point where it is
cut). Gaps of up to 7 clean columns are merged, so at most one event closes per map word, and the end-of-line
close comes in the cycle after the last word. An event closes in the cycle after the map word that completes it is
on ``map_data``, an end-of-line close one cycle later. It enters the FIFO at the end of that cycle and, if the FIFO
was empty, is on ``ev_valid`` in the next.

.. list-table::
   :header-rows: 1

   * - ``ev_data`` bits
     - field
   * - 63:48
     - map line number, counted from 0 after a core reset, modulo 65,536
   * - 47:37
     - first column
   * - 36:26
     - last column
   * - 25:23
     - classes present: bit 23 hole, bit 24 spot, bit 25 faint area
   * - 22:21
     - highest severity, 1 to 3
   * - 20:9
     - number of defect pixels
   * - 8:0
     - peak: the ``S27`` of largest magnitude among the event's defect pixels (the first on a tie), signed

A closed event enters a 16-entry FIFO, which drives ``ev_data`` and ``ev_valid``. An entry leaves on a cycle with
``ev_valid`` and ``ev_ready`` high. When an event closes with the FIFO full, it is dropped, and the lost-event
counter (16 bits, saturating) counts it. The map stream never waits for the events.

Minimum event size
~~~~~~~~~~~~~~~~~~

A closed event whose number of defect pixels (bits 20:9) is below the setting ``EV_MIN`` (0 to 15) is filtered:
it is not written into the FIFO, and the filtered-event counter (16 bits, saturating) counts it. The filter acts
before the FIFO, so a filtered event is never counted as lost, also when it closes in a cycle in which the FIFO is
full. ``EV_MIN`` is 0 after reset, and a value of 0 or 1 keeps every event, as release 1.0 did. For example, with
``EV_MIN`` at 3 an event of 2 pixels is filtered and events of 3 and 4 pixels enter the FIFO. An event that a core
reset cuts before it closes is neither written nor counted. Each map line is filtered with the ``EV_MIN`` that was
in force when its own line was binned (see `Configuration`_).

Configuration
-------------

Settings arrive on the byte-wide register ring on ``ring_clk``. A frame passes the top's front node (hop 0), then
``u_tap0`` (hop 1), ``u_tap2`` (2), ``u_tap3`` (3), ``u_tap1`` (4), and the top's return node (hop 5) before
``ring_out_*``, one register per node. The frame format and the registers are in the interface description.

Every node writes shadow registers. A commit, written to the return node, makes the whole set take effect
together. Because the return node is the last on the ring, every frame sent before the commit has reached its node
when the commit arrives. From the moment the commit passes the front node until the set has been applied, the
commit is pending: the front node voids every write frame that enters with ``V`` clear, except writes to its own ``STATUS``
register, and sets the ``WRITE_DROPPED`` flag. This keeps the shadows stable while the core copies them.

From release 1.2 on, the front node also flags writes that it cannot store. A write frame that it acts on
(``HOP`` 0, ``V`` clear, all three bytes) at an address without a writable register there (0x00, 0x0C to 0x0F,
and 0x11 to 0xFF, the read-only snapshot addresses included) changes no register and sets ``WRITE_DROPPED``, as
a dropped write does. The frame leaves the node unchanged apart from its ``HOP``. A write to 0x01 to 0x0B or to
``STATUS`` does not set the flag, and a read never does. Releases 1.0 and 1.1 ignored such a write without a
trace. The partition and return nodes still ignore writes to addresses they do not have. While a commit is
pending, such a write is dropped and sets ``WRITE_DROPPED`` like any other front-node write except a ``STATUS``
write, so the outcome is the same in every release. A ring reset clears ``WRITE_DROPPED``. A frame that a ring
reset cuts before its data byte is not acted on and sets nothing. The first frame that the ring side accepts after
a ring reset meets the default commit, which stays pending until a line start has applied it, so a write in
that frame is dropped and flagged like any write during a commit.

The core applies a pending commit at the next line start, line ``n``: that line is binned with the new ``BASE``
and ``SHIFT`` in every partition, and its sampling uses the new ``PERIOD``. The commit restarts the window if it
asks for it, or if any ``BASE`` or ``SHIFT`` was written since the previous commit. With no line starts, a commit
stays pending. The core takes the whole set on one ``clk`` edge, the one after the line start edge. On that edge
the station copies ``PERIOD`` and the restart flag, and the top copies the thresholds and ``EV_MIN`` into
registers of its own, which the classifier takes over 14 cycles later. Each partition copies its ``BASE`` and
``SHIFT`` two cycles after that edge. No shadow changes until the last of these copies, because a pending commit
voids writes and a reset reloads the shadows only after its release (see `Resets`_).

The pending flag clears when the commit handshake has come to rest. The classifier acknowledges the commit once it
has copied the thresholds, and the acknowledge, the withdrawn request and the withdrawn acknowledge then cross
between the clocks in turn, each through a two-flop synchroniser. A synchroniser's output follows its input on the
second or third edge of its clock after the change, the second when an edge meets the change and takes it. Counted
from the line start edge, the rising ``clk`` edge at which the first word of line ``n`` is sampled at the pins:

.. list-table::
   :header-rows: 1

   * - step
     - signals
     - time after the line start edge
   * - the station takes the commit
     - ``commit_taken``, ``line_apply`` (``ddp_in_station``)
     - on that edge
   * - the classifier copies the thresholds and acknowledges
     - ``word_switch``, ``commit_switched``, ``commit_ack`` (``ddp_cfg``)
     - exactly 15 ``clk`` periods
   * - the ring side sees it and withdraws the request
     - ``u_ack_sync``, ``ack_seen[0]``, then ``commit_request`` low, ``commit_release`` high
     - 1 to 3 ``ring_clk`` periods, and 1 more
   * - the core sees the request withdrawn and withdraws the acknowledge
     - ``u_request_sync``, ``request_seen[0]``, then ``commit_ack`` low
     - 1 to 3 ``clk`` periods, and 1 more
   * - the ring side sees it and clears the flag
     - ``u_ack_sync``, ``ack_seen[0]``, then ``commit_lock`` low
     - 1 to 3 ``ring_clk`` periods, and 1 more

So ``COMMIT_PENDING`` clears on a ``ring_clk`` edge no earlier than 17 ``clk`` periods and 4 ``ring_clk`` periods,
and no later than 19 ``clk`` periods and 8 ``ring_clk`` periods, after the line start edge: 296 to 472 ns at 8 and
40 ns, that is, 7.4 to 11.8 ``ring_clk`` cycles. The front node looks at the flag on the edge at which it samples
a frame's header. A write whose header it samples after the line start edge and no later than the earliest end is
dropped and sets ``WRITE_DROPPED``. A write whose header it samples after the latest end lands. Between the two
ends the outcome is not specified. A ring reset withdraws the request at once and abandons the handshake. The core
withdraws its acknowledge as after any withdrawn request, and acknowledges no request that it no longer sees. A
commit that the core has taken, also in the cycles before it sees the request withdrawn, still applies wholly. The
ring side requests the default commit that the reset makes pending when it loads the defaults after its release
(see `Resets`_), and the default commit follows the same steps from the line start that applies it. After a core
reset the first line start applies the defaults without waiting for that request, and stands for the default
commit of the ring side's own reset, which every core reset includes. Where that request comes only after the
classifier has switched, the core acknowledges it as soon as it sees it, and the bound counts from the request
instead of the line start edge. A ring reset that falls after the ring side has left that reset makes a default
commit of its own, which applies like any other, also where line 0 has applied the defaults already.

A map line is judged wholly by the settings that were in force when its pixels were binned, because its scores
were made with them. The map line formed while line ``n`` arrives (map line ``n-1``) therefore keeps the old
thresholds and the old ``EV_MIN``, and map line ``n`` is the first classified and filtered with the new ones. For
example, if a commit applied at line ``n`` raises ``HOLE_TH1`` from 3 to 6, a point score of 5 in line ``n-1`` is
still compared with 3, and one in line ``n`` with 6. The core copies the thresholds and ``EV_MIN`` at line ``n``
and keeps the old ones in use for one more map line.

``EV_MIN`` takes effect with a commit on the same map line as the thresholds. If a commit applied at line ``n``
raises ``EV_MIN`` from 2 to 4, an event of 3 pixels in map line ``n-1`` is kept, although it closes after the
commit has been applied, and an event of 3 pixels in map line ``n`` is filtered. The events of map line ``n-2``
that close after the commit has reached the core, but before line ``n`` starts, are filtered with the old value
too.

After a core reset, line 0 applies the default commit and produces no map line, so map line 0, the first one sent,
is classified with the defaults. A ring reset alone applies the defaults like any other commit, at the first line
start after the core has seen their request, and the map line formed while that line arrives keeps the thresholds
and ``EV_MIN`` it was binned with. A window restart does not change the thresholds: with a commit that restarts
the window at line ``n``, map line ``n-1`` keeps both the scores of its own row and the old thresholds, and the new
thresholds apply from map line ``n``.

Status reaches the ring by request and acknowledge. A write of 1 to ``STATUS`` bit 0 asks the core for a snapshot
of its counters (lines, malformed lines, lost and filtered events) and window state. The core loads the snapshot
registers only on that request and holds them until the next one, while its counters go on. ``SNAP_READY`` is set
once the snapshot is loaded, and the snapshot registers read as 0 until then.

Resets
------

Each clock domain has one reset synchroniser in the top, with asynchronous assertion and synchronous release.
The ring side of every node is reset when either ``rst_n`` or ``ring_rst_n`` is low. The core side (every
``clk`` register of the top and the partitions) is reset by ``rst_n`` alone, and sees a ring reset only through
the synchroniser of the commit request, which also carries whether the ring side is out of reset. The reset
withdraws the request at once, and the ring side raises it again for the default commit.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - The core empties its pipelines, the event FIFO (its events are not counted as lost) and its counters; ``fill``,
       ``phase``, the slot, the line number and both stored-row lengths go to 0; the active settings return to their
       defaults; ``map_valid`` and ``ev_valid`` are low. The ring side is reset as below.
   * - ``ring_rst_n`` low, or ``rst_n`` low
     - Every node's ring side drops the frames in flight and accepts none; ``ring_out_valid`` is low; the commit
       request is withdrawn, and a commit of the defaults, with a window restart, is made pending. The shadows keep
       their values through the reset and take their defaults on the 4th rising edge of ``ring_clk`` after both
       resets are high, before any frame can read or write them. On that edge the ring side requests the default
       commit.
   * - ``ring_rst_n`` low alone
     - The core goes on with its active settings until the first line start after it has seen the default
       commit's request, where the default commit applies with its window restart. That holds for every ring reset
       that falls after the ring side has left the reset before it, also soon after a core reset and before or
       after its line 0. The ring side leaves reset on the 3rd rising edge of ``ring_clk`` after both resets are
       high, and a ring reset that falls after that edge and less than two ``clk`` periods after it, or after the
       core leaves reset where that is later, may go unseen by the core and then counts as part of the reset
       before it. A request that the core sees within the 15 cycles in which it switches to a set it has taken
       applies at the first line start whose line start edge is the switching edge (the 15th ``clk`` edge after
       the line start edge of the set taken) or a later one. Every line is binned, classified and filtered with
       the set in force at its start, also where the reset falls while the core copies a commit that the line
       applies. Map and events go on.
   * - release
     - The core's reset is released by the 4th rising edge of ``clk`` after ``rst_n`` rises (two synchroniser
       stages and two stages towards the partitions, so all four partitions and the top leave reset on the same
       edge), and the first word the core can take is the one sampled at the 5th. The ring side's reset is released
       by the 2nd rising edge of ``ring_clk`` after both resets are high, and the first byte it takes is the one
       sampled at the 3rd.

A word at the pins is accepted only on an edge where the core is out of reset; a line whose start was not
accepted is ignored. No ring byte is accepted while the ring side is in reset.

Each reset must be held low for at least 200 ns and at least 5 periods of the slower clock, with both clocks
running. That covers the ring-side synchroniser (2 ``ring_clk`` periods) and the core's view of a withdrawn request
(3 ``clk`` periods, and one more for its acknowledge), so that both sides of every crossing handshake are at rest
before the ring side is released.

In scan shift (``test_mode`` high) every reset synchroniser and each partition's reset pin passes the raw reset,
so shifting never pulses a reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``clk``
     - ``clk``
     - 8.0 ns
     - func
   * - ``scan_clk``
     - ``clk``
     - 40 ns
     - shift
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - func, shift

``clk`` and ``ring_clk`` are asynchronous. The crossings are two-flop synchronisers (``ddp_sync``) on the commit
request and acknowledge, the status request and acknowledge and the ring side's started flag, and held data
qualified by them: the shadow registers and the restart flag, copied by the core on the edge that takes a commit
and by the partitions two cycles later, and the status snapshot, read by the ring only while ``SNAP_READY`` is
set. Clock gates (``ddp_clock_gate``) are forced on by ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per
     - contents
   * - counts, bits 31:0 and 63:32
     - 2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - sub-lane
     - count word of column ``2k+s`` at address ``k``
   * - counts, bits 79:64
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - sub-lane
     - as above
   * - history
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - partition
     - bin indices, address ``slot*32 + group``
   * - score lines
     - 2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - top
     - one stored row each, word ``k`` at address ``k``

The macros power up undefined and are never cleared: ``first``, ``full`` and the row lengths decide which
contents are used. Every macro output is registered next to the macro. Port A of a two-port macro reads and port
B writes, whole words only (bit masks tied high).

Conflicts
---------

* Count word: a column is read in cycle 0 of its word (the cycle after the word is at the ``tap_*`` ports) and
  written back in cycle 3. A read can meet a pending write of the same address only when a sampled line of ``k`` < 4
  words is followed by a line start at most ``4 - k`` cycles after its last word. That restarts the window, so the
  data read is not used until rewritten.
* Suppressed count write (release 3.1): a macro that is not written keeps the word it gave in cycle 0 only if no
  write of that word falls in cycles 0 to 2. Within a line the words written in those cycles are the three
  before it; the one exception, a sampled line of ``k`` < 4 words followed by a line start at most ``4 - k`` cycles
  after its last word, makes the next line a ``first`` line, which writes every macro. ``rtl/release_3.1/tap_hist.sv`` asserts the
  condition at each suppressed write, in every run of the held bench in either simulator, and ``make
  suppress-assert-fault`` shows it stopping both on a copy whose ``first`` lines no longer write every macro.
* History word: a group is read in cycle 0 of its first word and written in cycle 3 of the last word the line
  delivers in it. Within a line the two never fall in the same cycle. A line start one to three cycles after a
  sampled line's last word can put the new line's first read in the cycle of one of that line's last two group
  writes. The read goes first. A write that meets the read, or meets a write already waiting, waits one cycle with
  its own word and address, so at most two writes wait in turn, and each lands in cycle 1 or 2 of the new line's
  word 0, before its first write and its next read. A waiting write is never of the word read, since a line with
  ``full`` set reads the slot after the one the previous sampled line wrote. ``rtl/tap_history.sv`` asserts that
  no read meets a waiting write.
* Score lines: word ``m`` of a row is read two cycles before slot ``m`` and written at slot ``m``, so within a
  line the read address leads the write address. Across line starts a word's read can fall in or before the
  cycle of its write in two cases, and the kernel then does not read the word but takes it from the write data.
  In the first, a line starts one or two cycles after the previous one, whose row of one or two words is still
  being written. In the second, three lines start on consecutive cycles, and the first line's only word is
  written in the cycle in which the third line reads it. Every other word is written at least one cycle before
  it is read, so a read and a write of one address never meet, as ``rtl/ddp_kernel.sv`` asserts.
* Ring and commit: see the interface description.

Floorplan and port budgets
--------------------------

The floorplan, the power grid and the clock plan are described in ``doc/floorplan.rst``, and the partition port
budgets, one set for all four copies, in ``doc/budgets.rst``.

RTL freeze
----------

The RTL is frozen at the commit that first routed both levels with this specification. Later changes need a
reason from a report, a review or a failing test, and are listed under `Changes after the freeze`_.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - frozen design
     - release 1.0
     - release 1.1
     - release 1.2
     - release 2.0
   * - partition cells at synthesis
     - 22,000
     - 7,500 (125,613 um2)
     - 7,500 (125,613 um2)
     - 7,500; the layout adds 117 spare cells and 43 ties by ECO
     - unchanged (the 1.1 partition)
     - unchanged (the 1.1 partition)
   * - top's own cells at synthesis
     - 25,000
     - 8,029
     - 8,096 standard cells, with the C5 change (the frozen figure counted the six macro instances too)
     - 8,304 standard cells (2,532 registers, 48 more); the ECO copies only the changed cones and adds spare cells
     - 8,249 standard cells at the synthesis of the patched RTL, against which the layout is proved; the layout is
       1.1's with 6 of its 144 spare cells wired in metal, no cell added
     - 8,249 standard cells, the 1.2 synthesis byte for byte, laid out afresh with 144 spare cells
   * - whole design
     - 113,000 cells, 30 macros
     - 38,029 cells, 30 macros
     - 38,096 cells, 30 macros
     - 38,304 cells at synthesis, 30 macros
     - 1.1's cells, 30 macros
     - 38,249 cells at synthesis, 30 macros
   * - partition outline
     - 1,730 x 750 um at 62%
     - 1,469.76 x 725.76 um, set by the macros; 31% at synthesis, 41% placed with scan
     - unchanged; 41% placed with scan
     - unchanged
     - unchanged
     - unchanged
   * - die
     - 6.2 mm2, 2:1
     - 3,515.52 x 1,757.76 um, 6.18 mm2, 2:1 (0.3% under the estimate)
     - unchanged
     - unchanged
     - unchanged
     - 3,346.56 x 1,673.28 um, 5.60 mm2, 2:1: a smaller top around the same four partitions
       (``doc/floorplan.rst``, Top of release 2.0)

``SUBLANES`` stays at 2, the top of its range, which is nearest the estimate. The estimate is corrected to the
figures above rather than the design padded. The partition misses the 62% utilisation target because the macros
set its outline (``doc/floorplan.rst``).

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - release
   * - Each map line is classified with the thresholds in force when its own line was binned. Before, a commit
       applied at line ``n`` already classified map line ``n-1`` with its new thresholds. The classifier copies a
       commit's thresholds into a second register set at the apply line's slot 0 and makes them active at the next
       line's slot 0 (51 registers and one clock gate more in ``ddp_classify``). The partitions are unchanged.
     - Design review, case C5: the scores of line ``n-1`` were made with the old ``BASE`` and ``SHIFT``, so the
       new thresholds judged them by settings they were not made with.
     - 1.0
   * - Minimum event size (`Minimum event size`_): the setting ``EV_MIN`` at 0x0B of the front node, committed
       and applied with the thresholds, and the snapshot ``FILTERED_EVENTS`` at 0x18 and 0x19. Events with fewer
       defect pixels than ``EV_MIN`` are not written into the event FIFO. Ports, the partition, the map stream
       and the latency are unchanged, and at the default of 0 the block behaves as release 1.0 did. The change is
       taken into the released 1.0 layouts as an ECO.
     - Requirement of release 1.1: isolated defect pixels from sensor noise and dust can make most of the event
       stream at low thresholds, and they cost DMA bandwidth and host time.
     - 1.1
   * - A front-node write to an address without a writable register (0x00, 0x0C to 0x0F, 0x11 to 0xFF) sets
       ``WRITE_DROPPED`` and still changes no register (`Configuration`_). Reads, the frame on the ring, the
       partition and return nodes, the core, the map and the events are unchanged. The change is one term more in
       the flag's set condition in ``ddp_cfg``, and it is made in metal alone on the 1.1 layout, from the top's
       spare cells.
     - Requirement of release 1.2: bring-up software wrote settings to wrong front-node addresses, and the block
       ignored those writes without a trace.
     - 1.2
   * - None to the function: release 2.0 takes the 1.2 change into the base layers (``rtl/ddp_cfg.sv``) and lays
       the top out afresh in a smaller outline. Every port keeps 1.2's function and cycle behaviour.
     - Requirement of release 2.0: recover the top's unused area (about 85% of it held no cells in 1.x).
     - 2.0
   * - None to the function or the layouts: the time until ``COMMIT_PENDING`` clears is now bounded from the RTL's
       handshake (`Configuration`_), where it read "a few ring cycles". The RTL, whose behaviour the bound
       describes, is 2.0's.
     - Requirement of release 2.0.1: a bench that holds at any ratio of ``clk`` to ``ring_clk``, for which a write
       after a commit needs a stated bound.
     - 2.0.1
   * - None to the function or the cycle behaviour: release 3.0 is a speed grade with ``clk`` at 6.667 ns
       (150 MHz), both levels synthesized and laid out afresh for it in 2.0's outlines and with 2.0's pins. One RTL
       unit is restructured: the event FIFO forms its enables and next values for both levels of ``ev_ready``,
       which selects between them late. It is proved equal to release 2.0's unit from reset.
     - Requirement of release 3.0: a 150 MHz grade. With a line every 320 cycles it takes 469 kHz lines, which is
       0.1 mm resolution on a machine of up to about 2,810 m/min.
     - 3.0
   * - None to the function or the cycle behaviour: release 3.1 writes a count word back only to the count macros
       whose slice holds a count that changes (`Counts`_, `Conflicts`_). The contents of every count macro after
       each write-back slot are those of release 3.0. The RTL of the changed unit is
       ``rtl/release_3.1/tap_hist.sv``, which only the 3.1 descriptions read.
     - Requirement of release 3.1: at least 15% less power at both levels on the workload at 150 MHz. The count
       macros' writes were about a third of the partition's power, and on a steady web most leave the word as it
       was.
     - 3.1

Half-rate derivative (release 4.0)
----------------------------------

The derivative (levels ``ddp_tap_sp`` and ``ostia_ddp_sp``) takes the same lines of 256 words, but one word every
second cycle, and keeps every count and score-line memory in a single-port macro of the same size. Its function,
ports, pins and clocks are the main part's. This section restates every rule that counts cycles for the input
station and the partition. The word spacing is ``WORD_CYCLES = 2`` in ``ddp_cadence_pkg``, which only the
derivative's copied units read.

Cycles are pin cycles: pin cycle ``i`` is the cycle in which a word is on the ``pix_*`` pins, and the design
samples it at the following edge. In the rules below, ``a`` is the pin cycle of the last accepted word. The
cycles of a line's words are set by its own start and nothing else, so every outcome follows from the pins
alone.

Line framing at half rate
~~~~~~~~~~~~~~~~~~~~~~~~~

The input station registers ``pix_*`` at every clock edge and frames lines as follows.

* A valid word with ``pix_sol`` starts a new line, word 0, unless it comes at ``a+1``. A line start ends an open
  line short if that line is before word 255.
* A valid word at ``a+1`` is not taken. With ``pix_sol`` its line is lost: the malformed-line counter counts it
  once, and the open line is not affected. Without ``pix_sol`` it ends the open line short if the line is before
  word 255 and marks it long if word 255 has been taken. Either way the line is malformed and counted once.
* While a line is open at word ``k < 255``, a valid word without ``pix_sol`` at ``a+2`` is word ``k+1``.
* ``pix_valid`` low at ``a+2`` ends an open line short, so a gap of more than one idle cycle ends the line. Valid
  words without ``pix_sol`` are then ignored until the next line start.
* After word 255, valid words without ``pix_sol`` are ignored, and the line is marked long (counted once).
* ``pix_sol`` with ``pix_valid`` low is ignored, like any cycle with ``pix_valid`` low.

A line is well-formed when exactly 256 words arrive, each two cycles after the one before. The nominal line is
256 words over 512 cycles followed by 64 idle cycles, 576 cycles in all. The partitions receive exactly the
accepted words, two cycles apart within a line, word 0 with ``tap_sol``, and a new line's word 0 at least two
cycles after the previous accepted word. The decisions at a line start (`Sampling and the window`_) are the main
part's, the restart rule included.

A line lost at ``a+1`` is not taken in any part. Its later words carry no ``pix_sol`` and are treated like any
other such word. After a complete line they mark that line long, so a start one cycle after word 255 followed by
the rest of its line counts two malformed lines. After a mid-line word the open line ends short at ``a+2``
unless its own next word comes exactly then, which again makes two.

Line spacing
~~~~~~~~~~~~

The tables give the outcome of a line start ``d`` cycles after the previous line's last accepted word, for a
previous line that took word 255 and for one that stopped at word ``k < 255``. The count and history columns
count in partition cycles, with ``c`` cycle 0 of the previous line's last word; a spacing in pin cycles is the
same spacing there. Both tables assume the pins idle between the two lines.

.. list-table:: Start after word 255
   :header-rows: 1

   * - ``d``
     - framing
     - count memories
     - history memory
     - last map word
   * - 1
     - The start is not taken and its line is lost (malformed, +1). If the rest of the lost line follows, its
       next word marks the previous line long (+1 more).
     - Nothing reaches the partition.
     - Nothing reaches the partition.
     - Kept: no start reaches the kernel.
   * - 2
     - New line taken. The previous line is well-formed.
     - Reads fall in cycles ``c+2, c+4, ...`` and the previous line's write-backs in ``c+1`` and ``c+3``. They
       never meet.
     - The first group read (full sampled line) is in ``c+2``, the last group write in ``c+3``. They never meet.
     - Lost: the start cuts slot 256.
   * - 3
     - New line taken.
     - Word 0's read and word 255's write-back fall in ``c+3``. The read goes first and the write follows in
       ``c+4``, which is always free. The addresses differ (0 and 255).
     - The first group read and the last group write fall in ``c+3``. The read goes first and the write
       follows in ``c+4``. The addresses differ (slots ``s+1`` and ``s``).
     - Kept.
   * - 4 or more
     - New line taken.
     - Never meet.
     - Never meet.
     - Kept.

.. list-table:: Start after word ``k < 255``
   :header-rows: 1

   * - ``d``
     - framing
     - count memories
     - history memory
     - map line of the previous line's row
   * - 1
     - The start is not taken (malformed, +1). The previous line ends short at ``a+2`` (+1) unless its word
       ``k+1`` comes exactly then.
     - Nothing of the lost line reaches the partition.
     - As for the counts.
     - No start cuts the previous sequence.
   * - 2
     - New line taken. The previous line ends short (+1).
     - Never meet. After a one-word sampled line (``k = 0``), word 0 is read in ``c+2`` before its write-back
       in ``c+3`` (see `Restart rule at half rate`_).
     - Never meet.
     - Cut at the start, as every start cuts a running sequence.
   * - 3
     - The previous line ends short at ``a+2`` (+1). New line taken.
     - Word 0's read and word ``k``'s write-back fall in ``c+3``. The read goes first and the write follows in
       ``c+4``. After a one-word sampled line both are word 0, and the read returns the word before the write.
     - As after word 255.
     - Cut at the start.
   * - 4 or more
     - The previous line ends short at ``a+2`` (+1). New line taken.
     - Never meet.
     - Never meet.
     - Cut unless ``d >= 513 - 2k``: the short line's sequence runs on with zero scores, one slot every two
       cycles, and slot 256 falls ``2(256 - k)`` cycles after word ``k``.

A short sampled line restarts the window at the next line start when it had ``full`` clear or fewer than 4 words
(`Sampling and the window`_), whatever ``d`` is.

Partition cadence
~~~~~~~~~~~~~~~~~

Cycle 0 of a word is the cycle after the word is at the ``tap_*`` ports. Words of a line are two cycles apart, so
a line's word ``k`` has its cycle 0 in cycle ``2k`` of the line, and the cycles between are free of reads.

.. list-table::
   :header-rows: 1

   * - access
     - cycle of the word
   * - count word read (sampled line or ``full`` set)
     - 0
   * - count word on the macro's read register
     - 2, and only then
   * - count word written back (sampled line)
     - 3, or 4 if a read holds cycle 3
   * - history group read (sampled line with ``full`` set)
     - 0 of the group's first word
   * - history group written (sampled line)
     - 3 of the last word the line delivers in the group, or 4 if a read holds cycle 3
   * - scores on ``score_*``
     - 8 cycles after the word was at ``tap_*``

A single-port macro's output may change after any access, so its read data is used only in cycle 2, two cycles
after the read. The partition finds the last word of a history group in cycle 2 of each word, where the line's
next word, two cycles later, has reached the port registers. It writes each group once per line, as the main part
does.

Conflicts at half rate
~~~~~~~~~~~~~~~~~~~~~~

Every single-port macro takes at most one access a cycle. The wrapper of each 256-word single-port macro, for the
counts and the score lines, asserts that its read and write enables are never high together, in every run of the
bench in either simulator.

* Count word, read and write-back: a line's reads fall in even cycles from its word 0 and its write-backs in odd
  ones, so within a line they never meet. Across a line start they meet only when the start comes three cycles
  after the previous line's last word, in cycle ``c+3``. The read goes first and the write-back follows in
  ``c+4`` with the word, data and slices it had. That cycle is always free, because the new line's next read is
  in ``c+5`` and its first write-back in ``c+6``.
* Count word, read before write of the same word: the new line reads word ``i`` before the previous line has
  written it only when the previous line was one word long and the start came two or three cycles after it. Word
  0 is then read in ``c+2`` or ``c+3`` and written in ``c+3`` or ``c+4``.
* Suppressed count write (from release 3.1): a macro that is not written keeps the word it gave in cycle 0 only
  if no write of that word lands between that read and the write-back. Write-backs come at least two cycles
  apart, so only those issued in cycles 0 and 1 of the read can land there, two and three cycles before the
  write-back. Within a line that is the previous word's, of another address. Across a line start it is the
  previous line's last word (issued in cycle 1 at a spacing of 2, in cycle 0 and landing in cycle 1 at a spacing
  of 3), and it is the same word only after a one-word line. If that line was sampled, the restart rule makes the
  next sampled line a ``first`` line, which writes every macro. ``rtl/release_4.0/tap_hist.sv`` asserts the
  condition at each suppressed write-back.
* Count range: ``rtl/release_4.0/tap_hist.sv`` also asserts at each write-back of a sampled line that no count of
  the word is above 16. A count taken below 0 wraps to 31 and fails the same check.
* History word: reads fall in even cycles and writes in odd ones within a line. Across a line start a group read
  meets the previous line's last group write only at a spacing of 3, in ``c+3``: the read goes first and the
  write follows in ``c+4``, which is always free, because the new line's first group write comes in ``c+6`` at
  the earliest and its next read 16 cycles after its first. The two are never the same word, since a line with
  ``full`` set reads the slot after the one the previous sampled line wrote.

Restart rule at half rate
~~~~~~~~~~~~~~~~~~~~~~~~~

The restart rule is the main part's: a sampled line that ends short restarts the window at the next line start
if it had ``full`` clear or fewer than 4 words. At full rate the part for fewer than 4 words covers the count
read-after-write hazard of lines of one to three words. At half rate only a one-word line leaves the hazard. Its
word 0 is written back in cycle 3, and a line that starts two cycles after it reads word 0 in that line's cycle 2,
one cycle before the write. A line that starts three cycles after it reads word 0 in cycle 3, before the write
that waits for that read and lands in cycle 4. In both cases the data read is stale, and the rule makes the
next line start a restart. The next line then reads nothing if it is not sampled (``full`` is clear), or is a
``first`` line that ignores the data read and writes all three macros. Lines of two or three words no longer
need the rule, but it is kept unchanged, so the window decisions and the model are those of the main part.

Memories at half rate
~~~~~~~~~~~~~~~~~~~~~

Each count and score-line memory is the kit's single-port macro of the same words and bits, behind a wrapper with
the two-port wrapper's ports: ``ddp_sram_1p_256x32`` (``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um) for
``u_count_low``, ``u_count_mid`` and the kernel's ``u_row0`` and ``u_row1``, and ``ddp_sram_1p_256x16``
(``RM_IHPSG13_1P_256x16_c2_bm_bist``, 236.8 x 118.78 um) for ``u_count_high``. The history memory is the main
part's single-port 512x64 macro. The kit gives the single-port macros the two-port macros' energy per access.

Kernel at half rate
~~~~~~~~~~~~~~~~~~~

The derivative's kernel forms the same sums as the main part's (`Sums`_) from the same three rows, but it takes
one word every two cycles and keeps its two stored score lines in single-port memories
(``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind ``ddp_sram_1p_256x32``). Each memory can take one read or one write
in a cycle. The kernel is ``rtl/release_4.0/ddp_kernel.sv``, and only the derivative's descriptions read it.
Cycles below are counted from the cycle of slot 0 of line ``n``, called ``T``.

For each line ``n`` the kernel runs a slot sequence ``m = 0, 1, ..., 256`` at one slot every two cycles, starting
with the line's word 0. Slot ``m`` falls in the cycle in which the scores of word ``m`` stand in the score return
register, that is, cycle ``T + 2m``, and slot 256 comes two cycles after slot 255. Slot ``m < 256`` carries the
scores of word ``m`` if the line delivered it, else zero scores, so a short line runs on to slot 256 with zero
slots two cycles apart. As in the main part, slot ``m`` produces map word ``m-1`` of line ``n-1`` for ``m >= 1``,
and the first line after a core reset produces no map line.

Both memories are read for slot ``m`` two cycles ahead of it, in cycle ``T + 2m - 2``: word ``m`` of row ``n-2``
from the memory that line ``n`` overwrites, and word ``m`` of row ``n-1`` from the other. Within a line these are
the cycles of the slots themselves, slot ``m-1`` reading for slot ``m``. A word at or beyond a row's length is not
read. Slot ``m < 256`` writes word ``m`` of row ``n`` in the cycle after the slot, ``T + 2m + 1``, from a write
register of that memory, which the reads leave free. Slot 256 reads and writes nothing.

A line start cuts the running sequence at once. When the new line's slot 0 falls in cycle ``T``, the cut sequence
runs only its slots before ``T``, so its last slot falls in ``T - 1`` or ``T - 2``, and the map words it had not
produced are not sent. Its row length is the number of slots it ran, at most 256. A line of ``k`` words whose
last word is sampled at the pins in cycle ``a``, followed by a line start at ``a + d``, therefore runs
``s = min(257, k - 1 + ceil(d/2))`` slots, keeps a row of ``min(s, 256)`` words and sends ``s - 1`` map words. For
example, a line of 5 words followed by a start at ``a + 3`` runs slots 0 to 5, keeps a row of 6 words (the last one
zero scores) and sends map words 0 to 4 of the line before it. A core reset sets both lengths to 0, and a window
restart leaves them as they are.

Score-line conflicts at half rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within one line the reads fall in the even cycles ``T - 2, T, T + 2, ...`` and the writes in the odd cycles
``T + 1, T + 3, ...``, so a memory never sees both in one cycle. A new line starts its reads in ``T - 2``, and the
cut line's last writes are still pending then. Whether they meet depends on the cycle of the cut line's last slot.

.. list-table::
   :header-rows: 1

   * - last slot of the cut line
     - its last writes
     - outcome
   * - ``T - 2`` (an even number of cycles before ``T``)
     - ``T - 3`` and ``T - 1``
     - Never meet the new reads in ``T - 2`` and ``T``.
   * - ``T - 1`` (an odd number of cycles before ``T``)
     - ``T - 2`` and ``T``, in the memory that holds row ``n-1``
     - Each falls in a read cycle of the new line. The read goes first, and the write follows in ``T - 1`` or
       ``T + 1``, where no line reads. If another line starts with its slot 0 in ``T + 3``, its first read in
       ``T + 1`` moves the second write once more, to ``T + 2``.

So a write waits at most two cycles. It always lands before the next word for its memory arrives, and before any
read of its own word. The words written late are the last two of row ``n-1``. For a row of ``R`` words, line ``n``
reads them in ``T + 2R - 6`` and ``T + 2R - 4``, which is no earlier than ``T`` and ``T + 2`` when ``R`` is 3 or
more. When the second write waits twice, line ``n`` is cut before it reads that word, and line ``n+1`` reads it no
earlier than ``T + 5``. A row of one or two words is not read as row ``n-1`` at all (below).

The memory wrapper asserts that a memory never has a read and a write in the same cycle, and the kernel asserts
that no read addresses a word still waiting in a write register and that no waiting write is overwritten. All
three are checked in every run of the testbench in either simulator.

A row of one or two words can still be on its way when the next line reads it. A row of one word has its slot in
``T - 2`` (a one-word line followed by a start two cycles after its word), so it is written in ``T - 1``, after
its read in ``T - 2``. A row of two words cut one cycle after its slot 1 (slots in ``T - 3`` and ``T - 1``, a
one-word line followed by a start three cycles after its word) would be written in ``T - 2`` and ``T``, the
cycles of its reads, and its writes wait until ``T - 1`` and ``T + 1``. The kernel therefore reads no stored row
of one or two words as row ``n-1``. It takes word 0 from a register that keeps the first word of every sequence,
and word 1 from the write register of that row's memory, which keeps it until the line after next writes that
memory. The rule depends on the length alone, so a two-word row cut two cycles after its slot 1, which the memory
would already hold, is taken from the registers as well. With the station's framing, word 1 of a row cut one cycle
after its slot 1 is always zero scores, since a word one cycle before a line start is not taken.

Latency at half rate
~~~~~~~~~~~~~~~~~~~~

Map word ``k`` of line ``L`` leaves exactly 17 cycles after pixel word ``k`` of line ``L+1`` is sampled at the
pins. The stages are the main part's, and the wait for word ``k+1`` grows to two cycles because the words come two
cycles apart. The write register is on the memory's write side only, so it adds no cycle. At the nominal line of
576 cycles (256 words two cycles apart and 64 idle cycles) the pixel-to-map latency is 593 cycles, within the
bound of one line period plus 20 cycles (596).

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - pin register
     - 1
   * - distribution register
     - 1
   * - partition, ``tap_*`` to ``score_*``
     - 8
   * - score return register
     - 1
   * - wait for word ``k+1``
     - 2
   * - sums and thresholds
     - 3
   * - map output register
     - 1
   * - total
     - 17

In the case files, the map word whose pixel word of line ``L+1`` is on stimulus line ``i`` is expected in cycle
``j = i + 18``.

Map and event ports at half rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``map_valid`` is high in every second cycle while a map line is sent, with ``map_sol`` on word 0, so a complete map
line takes 512 cycles, words two cycles apart. Between the words of a map line ``map_valid`` is low. The codes,
thresholds and the line they are taken from are the main part's.

The event unit is the main part's. It merges each map word with the open event as the word arrives, so an event
closes relative to its map word exactly as at full rate: with the word that completes 8 clean columns after its
last defect pixel, or at the end of the map line. The end-of-line close comes in the cycle after the line's last
map word. At most one event closes per map word, and the end-of-line close can follow a close in the last word's
own cycle, as at full rate. ``ev_data``, the event FIFO, the minimum event size, the ring, status and commit are
unchanged in function, and a commit's thresholds are copied 15 cycles after the line start edge as in the main
part, because slot 0 keeps its cycle relative to the pins.

Line spacing and the last map word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Map word 255 of line ``n-1`` comes from slot 256 of line ``n``, two cycles after its slot 255. A start of line
``n+1`` at pin cycle ``a + d``, after word 255 of line ``n`` in ``a``, decides whether slot 256 runs.

.. list-table::
   :header-rows: 1

   * - ``d``
     - line ``n+1``
     - slot 256 of line ``n``
     - map line ``n-1``
   * - 1
     - not taken: the start is lost and counted as a malformed line
     - runs in its cycle
     - all 256 words
   * - 2
     - starts, its slot 0 in the cycle of slot 256
     - cut
     - words 0 to 254; word 255 is lost, and the end-of-line close comes after word 254
   * - 3 or more
     - starts, its slot 0 one cycle or more after slot 256
     - runs
     - all 256 words

At full rate one idle cycle between lines keeps the last map word. At half rate the well-formed spacing of two
cycles loses it, and one more cycle keeps it.
