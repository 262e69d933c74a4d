--- a/rtl/scid.sv
+++ b/rtl/scid.sv
@@ -120,6 +120,7 @@
   logic        combine_enable;
   logic [7:0]  rv_sequence;
   logic [19:0] slot_length;
+  logic        flush;
   logic [15:0] open_entries;
   logic [2:0]  queued;
   logic        frontend_busy;
@@ -154,6 +155,7 @@
     .combine_enable         (combine_enable),
     .rv_sequence            (rv_sequence),
     .slot_length            (slot_length),
+    .flush                  (flush),
     .open_entries           (open_entries),
     .frontend_busy          (frontend_busy),
     .decoder_busy           (decoder_busy),
@@ -203,6 +205,7 @@
     .combine_enable    (combine_enable),
     .rv_sequence       (rv_sequence),
     .slot_length       (slot_length),
+    .flush             (flush),
     .descriptor_waiting(descriptor_waiting),
     .decide            (decide),
     .job_valid         (job_valid),
--- a/rtl/scid_core_regs.sv
+++ b/rtl/scid_core_regs.sv
@@ -18,6 +18,7 @@
   output logic        combine_enable,
   output logic [7:0]  rv_sequence,
   output logic [19:0] slot_length,
+  output logic        flush,
 
   input  logic [15:0] open_entries,
   input  logic        frontend_busy,
@@ -80,6 +81,9 @@
   assign write_rv_sequence = (state == STATE_EXECUTE) && captured_write && (captured_address == 10'h002);
   assign write_slot_length = (state == STATE_EXECUTE) && captured_write && (captured_address == 10'h003);
 
+  // CTRL bit 1 frees every entry at the edge that ends the execute cycle (release 1.2)
+  assign flush = write_ctrl && captured_strobe[0] && captured_data[1];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       combine_enable <= 1'b1;
--- a/rtl/scid_tracker.sv
+++ b/rtl/scid_tracker.sv
@@ -12,6 +12,7 @@
   input  logic        combine_enable,
   input  logic [7:0]  rv_sequence,
   input  logic [19:0] slot_length,
+  input  logic        flush,
 
   output logic        descriptor_waiting,
   input  logic        decide,
@@ -114,6 +115,28 @@
     end
   end
 
+  // Flush boundary (release 1.2): descriptors accepted up to the flush's edge are stale
+  // A handshake at the flush's own edge counts as before it, so the flush wins over the push.
+  logic [QUEUE_DEPTH-1:0] queue_stale;
+  logic                   job_stale;
+
+  always_ff @(posedge clk) begin
+    if (flush) begin
+      queue_stale <= '1;
+    end else if (queue_push) begin
+      queue_stale[queue_write_pointer] <= 1'b0;
+    end
+  end
+
+  // The descriptor under decision, then its job until the next load, is stale once a flush comes
+  always_ff @(posedge clk) begin
+    if (flush) begin
+      job_stale <= 1'b1;
+    end else if (queue_pop) begin
+      job_stale <= queue_stale[queue_read_pointer];
+    end
+  end
+
   assign descriptor_waiting = (queue_count != 3'd0);
   assign queued = queue_count;
 
@@ -456,7 +479,7 @@
     chosen_evict = 1'b0;
     if (!legal) begin
       chosen_kind = KIND_ILLEGAL;
-    end else if (!combine_enable) begin
+    end else if (!combine_enable || job_stale || flush) begin
       chosen_kind = KIND_ALONE;
     end else if (initial_transmission) begin
       if (any_reserved && free_found) begin
@@ -697,7 +720,8 @@
   logic [1:0] new_second_index;
   logic [5:0] new_timer;
 
-  assign write_entry = (state == STATE_HOLD) && commit && job_use_entry;
+  // A job decided before a flush keeps its decision, and only its entry update is dropped
+  assign write_entry = (state == STATE_HOLD) && commit && job_use_entry && !job_stale && !flush;
 
   always_ff @(posedge clk) begin
     if (state == STATE_OFFER) begin
@@ -737,6 +761,8 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         entry_open[number] <= 1'b0;
+      end else if (flush) begin
+        entry_open[number] <= 1'b0;
       end else if (selected) begin
         entry_open[number] <= new_open;
       end else if (apply_tick && entry_open[number] && !protect[number] && (entry_timer[number] == 6'd1)) begin
