diff -ruN a/model/ddp_model.py b/model/ddp_model.py
--- a/model/ddp_model.py
+++ b/model/ddp_model.py
@@ -714,6 +714,9 @@
                         self.launch_to_core(edge, "status", ring.request_id)
                     if data & 4:
                         ring.write_dropped = 0
+                else:
+                    # no writable register here
+                    ring.write_dropped = 1
             else:
                 result.data = self.front_read(address)
         elif node == RING_NODES - 1:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -389,6 +389,38 @@
     assert not any(result.void for result in outcome.frames)
 
 
+# Writes that the front node cannot store
+
+UNMAPPED = (0x00, 0x0C, 0x0D, 0x0E, 0x0F, 0x11, 0x17, 0x19, 0x1A, 0x80, 0xFF)
+
+
+def test_unmapped_front_write_sets_write_dropped():
+    # After the line start at 100 no commit is pending. Each write is followed by a STATUS read and a clear.
+    frames = []
+    for address in UNMAPPED:
+        frames += [(400, 0x80, address, 0xFF), (400, 0x00, model.STATUS, 0), (400, 0x80, model.STATUS, 0x04)]
+    outcome = pending_run(frames, line_start=100)
+    assert [result.data for result in outcome.frames[1::3]] == [0x04] * len(UNMAPPED)
+    assert [result.header for result in outcome.frames[0::3]] == [0x82] * len(UNMAPPED)
+
+
+def test_mapped_writes_reads_and_other_nodes_leave_write_dropped_clear():
+    frames = [(400, 0x80, address, 0x01) for address in range(0x01, 0x0C)]
+    frames += [(400, 0x80, model.STATUS, 0x00), (400, 0x00, 0x00, 0), (400, 0x00, 0x0C, 0), (400, 0x00, 0xFF, 0)]
+    frames += [(400, 0x81, 0x02, 0x55), (400, 0x84, 0xFF, 0x55), (400, 0x85, 0x01, 0x55), (400, 0xC0, 0x00, 0x55)]
+    frames += [(400, 0x00, model.STATUS, 0), (400, 0x80, 0x0C, 0x00), (400, 0x80, model.PERIOD, 0x09),
+               (400, 0x00, model.STATUS, 0), (400, 0x00, model.PERIOD, 0)]
+    outcome = pending_run(frames, line_start=100)
+    assert [result.data for result in outcome.frames[-5:]] == [0x00, 0x00, 0x09, 0x04, 0x09]
+
+
+def test_unmapped_write_while_pending_is_dropped_once():
+    outcome = pending_run([(60, 0x80, 0x00, 0x07), (60, 0x00, model.STATUS, 0), (60, 0x80, model.STATUS, 0x04),
+                           (60, 0x00, model.STATUS, 0)])
+    assert [result.data for result in outcome.frames] == [0x07, 0x06, 0x04, 0x02]
+    assert not any(result.void for result in outcome.frames)
+
+
 # Case files
 
 
@@ -396,7 +428,7 @@
     cases = Path(__file__).resolve().parents[1] / "tests" / "cases"
     widths = {"stim.hex": 18, "map.hex": 16, "events.hex": 16, "ring.hex": 16}
     folders = [folder for folder in sorted(cases.iterdir()) if folder.is_dir() and folder.name != "__pycache__"]
-    assert len(folders) == 18
+    assert len(folders) == 20
     for folder in folders:
         for name, width in widths.items():
             lines = (folder / name).read_text().split()
diff -ruN a/rtl/ddp_cfg.sv b/rtl/ddp_cfg.sv
--- a/rtl/ddp_cfg.sv
+++ b/rtl/ddp_cfg.sv
@@ -69,6 +69,7 @@
   logic [7:0]  front_read_data;
   logic        own_write;
   logic        status_write;
+  logic        unmapped_write;
   logic        commit_passes;
   logic        bin_write_passes;
 
@@ -165,6 +166,10 @@
   assign status_write = front_write && front_address == STATUS_ADDRESS;
   assign own_write = front_write && !frame_locked;
 
+  // Writes to an address that the front node does not have
+  assign unmapped_write = front_write && front_address != STATUS_ADDRESS
+                          && (front_address < PERIOD_ADDRESS || front_address > MINIMUM_ADDRESS);
+
   // Shadow registers
   for (genvar i = 0; i < SHADOWS; i++) begin : g_shadow
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
@@ -190,13 +195,13 @@
     end
   end
 
-  // Dropped writes, and BASE or SHIFT written since the last commit
+  // Dropped and unmapped writes, and BASE or SHIFT written since the last commit
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       write_dropped <= 1'b0;
       bins_written <= 1'b0;
     end else begin
-      if (data_in && (frame_dropped || (front_write && frame_locked && !status_write))) begin
+      if ((data_in && (frame_dropped || (front_write && frame_locked && !status_write))) || unmapped_write) begin
         write_dropped <= 1'b1;
       end else if (status_write && front_write_data[2]) begin
         write_dropped <= 1'b0;
diff -ruN a/tb/ostia_ddp_tb.sv b/tb/ostia_ddp_tb.sv
--- a/tb/ostia_ddp_tb.sv
+++ b/tb/ostia_ddp_tb.sv
@@ -438,7 +438,7 @@
     foreach (names[i]) begin
       clear_case();
       test_name = names[i];
-      case_path = {"tests/cases/", test_name, "/"};
+      case_path = {"build/release_1.2/src/tests/cases/", test_name, "/"};
       load_case();
       if (stim.size() == 0)
         fail("the case has no stimulus");
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -207,3 +207,15 @@
        with ``WRITE_DROPPED`` set and come back with ``V`` clear; a ``BASE`` write to ``u_tap2`` is voided.
        ``STATUS`` is read after each step, and the settings read back unchanged. The generator refuses to write
        the case unless the model shows this.
+   * - ``unmapped_writes``
+     - Release 1.2. Writes to 0x00, 0x0C, 0x0F, 0x11, 0x19, 0x1A and 0xFF, each followed by a ``STATUS`` read, a
+       clear and a further read; writes to a partition node's unused address (0x02 at ``u_tap0``) and to the
+       return node's 0x01, which leave ``WRITE_DROPPED`` clear; a write to ``HOLE_TH1`` right behind one to 0x0C;
+       reads of unmapped addresses and writes to ``EV_MIN``, ``PERIOD`` and ``STATUS`` that leave the flag clear;
+       an unmapped write while a commit waits, dropped with the flag set; the snapshot bytes read back after
+       writes to 0x11 and 0x19.
+   * - ``unmapped_reset``
+     - Release 1.2. A ring reset between the header and the data byte of a write to 0xFF, with the flag set: the
+       frame is lost and the first read after the release finds the flag clear. A second ring reset and a write
+       to 0x0C on the first ``ring_clk`` cycle that takes a frame, which meets the pending default commit and
+       sets the flag; after the default commit applies, a write to 0x00 sets it again.
diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -1214,6 +1214,119 @@
         raise SystemExit(f"status_pending: voided headers {voided}; only the partition write is voided")
 
 
+# Front-node writes to addresses without a writable register set WRITE_DROPPED. After the default commit of line
+# 0, each class of address is written, STATUS read and the flag cleared; then a mapped write right behind an
+# unmapped one, reads and writes that leave the flag alone, and an unmapped write while a commit waits over a pause.
+UNMAPPED_ADDRESSES = (0x00, 0x0C, 0x0F, 0x11, 0x19, 0x1A, 0xFF)
+UNMAPPED_LINES = (0, 1, 2, 3, 6, 7)
+
+
+def unmapped_starts():
+    return [FIRST_LINE + LINE_CYCLES * line for line in UNMAPPED_LINES]
+
+
+def case_unmapped_writes():
+    case = Case("unmapped_writes", 1818)
+    web = Web(case.rng, (128, 128, 128, 128), column_spread=1.0, noise=1.0)
+    power_up(case)
+    starts = unmapped_starts()
+    for index, start in enumerate(starts):
+        case.line(start, web.pixels(index))
+
+    # each class of address, and the other nodes' unused addresses
+    cycle = status_request(case, starts[0] + 100)
+    frames = []
+    for address in UNMAPPED_ADDRESSES:
+        frames += [write_frame(FRONT, address, 0xA5), read_frame(FRONT, model.STATUS),
+                   write_frame(FRONT, model.STATUS, 0x04), read_frame(FRONT, model.STATUS)]
+    frames += [write_frame(HOP_OF_TAP[0], 0x02, 0xA5), write_frame(RETURN, 0x01, 0xA5), read_frame(FRONT, model.STATUS)]
+    frames += [read_frame(FRONT, a) for a in (0x11, LINES_LOW, 0x19)]
+    cycle = case.send(cycle, frames)
+
+    # a mapped write right behind an unmapped one; reads and mapped writes alone
+    case.send(starts[2] + 60, [write_frame(FRONT, 0x0C, 0x03), write_frame(FRONT, HOLE[0], 0x03),
+                               read_frame(FRONT, model.STATUS), read_frame(FRONT, HOLE[0]),
+                               read_frame(FRONT, 0x0C), write_frame(FRONT, model.STATUS, 0x04),
+                               read_frame(FRONT, 0x00), read_frame(FRONT, 0xFF), write_frame(FRONT, model.EV_MIN, 0x00),
+                               write_frame(FRONT, model.PERIOD, 0x00), write_frame(FRONT, model.STATUS, 0x00),
+                               read_frame(FRONT, model.STATUS)])
+
+    # an unmapped write while a commit waits for the line start after the pause
+    pause = starts[3] + model.WORDS + 40
+    case.send(pause, [write_frame(RETURN, model.COMMIT, 0x01), write_frame(FRONT, 0x1A, 0x01),
+                      read_frame(FRONT, model.STATUS), write_frame(FRONT, model.STATUS, 0x04),
+                      read_frame(FRONT, model.STATUS)])
+    case.send(starts[4] + 100, [read_frame(FRONT, model.STATUS), write_frame(FRONT, 0x0D, 0x01),
+                                read_frame(FRONT, model.STATUS), read_frame(FRONT, HOLE[0])])
+    return case
+
+
+def check_unmapped_writes(case, files, outcome):
+    applied = [line.number for line in outcome.lines if line.ctrl["apply"]]
+    if applied != [0, 4]:
+        raise SystemExit(f"unmapped_writes: commits applied at lines {applied}, not at 0 and 4")
+    expected = [0x05, 0x01] * len(UNMAPPED_ADDRESSES) + [0x01, 0x05, 0x01, 0x07, 0x03, 0x01, 0x05]
+    if read_results(case, outcome, model.STATUS) != expected:
+        raise SystemExit(f"unmapped_writes: STATUS reads {read_results(case, outcome, model.STATUS)}, "
+                         f"expected {expected}")
+    if read_results(case, outcome, HOLE[0]) != [3, 3] or read_results(case, outcome, LINES_LOW) != [1]:
+        raise SystemExit("unmapped_writes: the mapped write or the snapshot was disturbed")
+    check_no_voids(case, outcome)
+
+
+# Ring resets around unmapped writes, in a pause between lines 1 and 2. Reset A starts between the header and the
+# data byte of an unmapped write, which is lost; the first read after it finds WRITE_DROPPED clear. Reset B is
+# followed by an unmapped write on the first ring_clk cycle that takes a frame, which meets the pending default
+# commit and is dropped. The release cycles are chosen so that, at the bench's ring phase in a run of its own and
+# in the last sign-off run, the frames fall as stated; at other phases they fall one ring cycle later, with the
+# same expected files.
+RESET_CUT_FRAME = 800
+RESET_CUT_DELAY = 12
+RESET_SECOND = 1103
+RESET_LINES = (0, 1, 8, 9)
+
+
+def case_unmapped_reset():
+    case = Case("unmapped_reset", 1919)
+    web = Web(case.rng, (128, 128, 128, 128), column_spread=1.0, noise=1.0)
+    power_up(case)
+    starts = [FIRST_LINE + LINE_CYCLES * line for line in RESET_LINES]
+    for index, start in enumerate(starts):
+        case.line(start, web.pixels(index))
+    case.send(starts[1] + 300, [write_frame(FRONT, 0x00, 0x01), read_frame(FRONT, model.STATUS)])
+
+    # reset A in mid-frame
+    case.send(RESET_CUT_FRAME, [write_frame(FRONT, 0xFF, 0x01)])
+    case.low("ring_rst_n", RESET_CUT_FRAME + RESET_CUT_DELAY)
+    release = RESET_CUT_FRAME + RESET_CUT_DELAY + RESET_CYCLES
+    case.send(release + 6, [read_frame(FRONT, model.STATUS)])
+
+    # reset B, then an unmapped write on the first cycle that takes a frame
+    case.low("ring_rst_n", RESET_SECOND)
+    release = RESET_SECOND + RESET_CYCLES
+    case.send(release + 6, [write_frame(FRONT, 0x0C, 0x01), read_frame(FRONT, model.STATUS),
+                            write_frame(FRONT, model.STATUS, 0x04), read_frame(FRONT, model.STATUS)])
+
+    # the default commit applies at line 8
+    case.send(starts[2] + 100, [read_frame(FRONT, model.STATUS), write_frame(FRONT, 0x00, 0x01),
+                                read_frame(FRONT, model.STATUS)])
+    return case
+
+
+def check_unmapped_reset(case, files, outcome):
+    applied = [line.number for line in outcome.lines if line.ctrl["apply"]]
+    if applied != [0, 2]:
+        raise SystemExit(f"unmapped_reset: commits applied at lines {applied}, not at 0 and 2")
+    expected = [0x04, 0x02, 0x06, 0x02, 0x00, 0x04]
+    if read_results(case, outcome, model.STATUS) != expected:
+        raise SystemExit(f"unmapped_reset: STATUS reads {read_results(case, outcome, model.STATUS)}, "
+                         f"expected {expected}")
+    lost = [frame.address for frame, result in zip(case.frames, outcome.frames) if result.lost]
+    if lost != [0xFF]:
+        raise SystemExit(f"unmapped_reset: frames lost to the resets {lost}; only the cut write is lost")
+    check_no_voids(case, outcome)
+
+
 CASES = {
     "workload": case_workload,
     "config": case_config,
@@ -1233,6 +1346,8 @@
     "ev_min_full": case_ev_min_full,
     "filtered_saturate": case_filtered_saturate,
     "status_pending": case_status_pending,
+    "unmapped_writes": case_unmapped_writes,
+    "unmapped_reset": case_unmapped_reset,
 }
 
 # Checks that refuse to write a case unless the model's outcome shows what the case is for
@@ -1243,6 +1358,8 @@
     "ev_min_full": check_ev_min_full,
     "filtered_saturate": check_filtered_saturate,
     "status_pending": check_status_pending,
+    "unmapped_writes": check_unmapped_writes,
+    "unmapped_reset": check_unmapped_reset,
 }
 
 
