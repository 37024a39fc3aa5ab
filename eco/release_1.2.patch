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
