diff -ruN a/rtl/acq_capture.sv b/rtl/acq_capture.sv
--- a/rtl/acq_capture.sv
+++ b/rtl/acq_capture.sv
@@ -8,6 +8,7 @@
 
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_core_n,
   input  logic        run,
 
   output logic        buf_men,
@@ -29,12 +30,19 @@
   logic [3:0]  nibble;
   logic        word_toggle;
   logic        request_sample;
+  logic        request_toggle_sample;
+  logic        request_toggle_seen;
+  logic        restart;
 
   // Core domain
   logic        run_seen;
   logic        active;
   logic        request;
   logic        request_ack;
+  logic        request_toggle;
+  logic        run_seen_kept;
+  logic        request_toggle_ack;
+  logic        word_taken;
   logic        word_toggle_core;
   logic        word_toggle_seen;
   logic        word_arrived;
@@ -56,18 +64,41 @@
     .q     (request_sample)
   );
 
+  // Bring the start toggle into the sample domain
+  // It flips one cycle before the request rises, so it is never seen after the
+  // request. A restart is then found even when clk_sample was held and the
+  // request never fell in this domain between two captures.
+  acq_sync #(.WIDTH(1)) u_request_toggle_sync (
+    .clk   (clk_sample),
+    .rst_n (rst_sample_n),
+    .d     (request_toggle),
+    .q     (request_toggle_sample)
+  );
+
+  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
+    if (!rst_sample_n) begin
+      request_toggle_seen <= 1'b0;
+    end else begin
+      request_toggle_seen <= request_toggle_sample;
+    end
+  end
+
+  assign restart = request_toggle_sample ^ request_toggle_seen;
+
   // Shift every sample in from the top, so nibble 0 ends in bits 3:0
   always_ff @(posedge clk_sample) begin
     packed_samples <= {sample, packed_samples[59:4]};
   end
 
-  // Count nibbles while requested and restart at nibble 0 when the request rises
+  // Count nibbles while requested and restart at nibble 0 on each start
   always_ff @(posedge clk_sample or negedge rst_sample_n) begin
     if (!rst_sample_n) begin
       nibble <= '0;
       word_toggle <= 1'b0;
     end else if (!request_sample) begin
       nibble <= '0;
+    end else if (restart) begin
+      nibble <= 4'd1;
     end else begin
       nibble <= nibble + 4'd1;
       if (nibble == 4'd15) begin
@@ -100,16 +131,29 @@
     .q     (request_ack)
   );
 
+  // Return the start toggle once the packer has restarted on it
+  // The synchronizer's output can change at the edge that completes a word of
+  // the aborted capture, so the toggle is returned one edge later. The toggle
+  // and its return keep their state through CAPTURE_RESET, so a capture
+  // started after an abort is told apart from the aborted one.
+  acq_sync #(.WIDTH(1)) u_ack_toggle_sync (
+    .clk   (clk),
+    .rst_n (rst_core_n),
+    .d     (request_toggle_seen),
+    .q     (request_toggle_ack)
+  );
+
   assign word_arrived = word_toggle_core ^ word_toggle_seen;
   assign last_write = buf_men & (word_count == LAST_WORD);
 
-  // Take a word only while the request is up and acknowledged. The request
-  // rises only after the acknowledge of the last one has fallen, so neither
-  // an old word nor the synchronizer contents left from before the clock
-  // gate closed can pass. The word edge is taken one cycle late because a
-  // reset of the sample domain alone clears the toggle and the acknowledge
-  // at once, and its false edge must find the acknowledge already low.
-  assign accept = word_arrived_late & request_ack & request;
+  // Take a word only while the request is up and acknowledged, and the sample
+  // domain returns this capture's start toggle, so neither an old word nor
+  // the synchronizer contents left from before the clock gate closed can
+  // pass. The word edge is taken one cycle late because a reset of the sample
+  // domain alone clears the toggle and the acknowledge at once, and its false
+  // edge must find the acknowledge already low.
+  assign word_taken = word_arrived_late & request_ack & request;
+  assign accept = word_taken & (request_toggle_ack == request_toggle);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -139,7 +183,7 @@
       // may close right after it
       if (~active | ~run | last_write) begin
         request <= 1'b0;
-      end else if (~request_ack) begin
+      end else begin
         request <= 1'b1;
       end
 
@@ -151,13 +195,29 @@
     end
   end
 
-  // Copy the held word when it is accepted
+  // Copy the held word as it arrives
+  // Only an accepted word is written, one cycle later.
   always_ff @(posedge clk) begin
-    if (accept) begin
+    if (word_taken) begin
       buf_din <= held_word;
     end
   end
 
+  // Flip the start toggle as active rises
+  // It keeps its own copy of run, because CAPTURE_RESET clears run_seen while
+  // run is still high for a cycle, which would look like a start.
+  always_ff @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      run_seen_kept <= 1'b0;
+      request_toggle <= 1'b0;
+    end else begin
+      run_seen_kept <= run;
+      if (run & ~run_seen_kept) begin
+        request_toggle <= ~request_toggle;
+      end
+    end
+  end
+
   assign buf_wen = buf_men;
   assign buf_addr = word_count[9:0];
   assign buf_select = word_count[10];
diff -ruN a/rtl/acq_core.sv b/rtl/acq_core.sv
--- a/rtl/acq_core.sv
+++ b/rtl/acq_core.sv
@@ -335,6 +335,7 @@
     .fe_q         (fe_q),
     .clk          (capture_clk),
     .rst_n        (capture_rst_n),
+    .rst_core_n   (core_rst_n),
     .run          (capture_run),
     .buf_men      (capture_buf_men),
     .buf_wen      (capture_buf_wen),
diff -ruN a/rtl/acq_regs.sv b/rtl/acq_regs.sv
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -221,7 +221,7 @@
 
   // Read the revision number from tie cells
   // Synthesis keeps the ties, so a metal-only change can set another number.
-  acq_revision_tie #(.VALUE(16'h0102)) u_revision (
+  acq_revision_tie #(.VALUE(16'h0103)) u_revision (
     .value (revision)
   );
 
diff -ruN a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -91,6 +91,10 @@
   logic        capture_states;
   logic        search_states;
   logic        bist_states;
+  logic        capture_end;
+  logic        search_end;
+  logic        bist_end;
+  logic        ending;
   logic        events;
 
   // Synchronize the SPI toggles
@@ -143,11 +147,15 @@
   assign prn_ok = system ? (prn >= 6'd6 && prn <= 6'd58) : (prn >= 6'd1 && prn <= 6'd32);
 
   // Flag every condition that the requested starts meet
+  // In the cycle after an end the state is idle already, but the busy bits
+  // and the done events still mark the operation as running.
+  assign ending = capture_done_event | search_done_event | bist_done_event;
+
   always_comb begin
     refusal = '0;
     if (command_valid) begin
       refusal[ERROR_COMMAND] = (command != 3'b000) & ~single_command;
-      refusal[ERROR_BUSY] = (command != 3'b000) & (state != IDLE);
+      refusal[ERROR_BUSY] = (command != 3'b000) & ((state != IDLE) | ending);
       refusal[ERROR_IN_RESET] = (command[0] & capture_reset) | (command[1] & engine_reset);
       refusal[ERROR_PRN] = command[1] & ~prn_ok;
       refusal[ERROR_NO_CAPTURE] = command[1] & ~capture_valid;
@@ -210,6 +218,13 @@
     end
   end
 
+  // Hold each busy bit one cycle past the end, until the done bits are set
+  // Otherwise a start or a STATUS read in that cycle finds the operation
+  // neither running nor done.
+  assign capture_end = (state == CAPTURE_RUN) & (state_next == IDLE) & ~capture_hold;
+  assign search_end = (state == COMBINE) & (state_next == IDLE) & ~engine_hold;
+  assign bist_end = (state == BIST_RUN) & (state_next == IDLE);
+
   assign capture_states = (state_next == CAPTURE_PREP) | (state_next == CAPTURE_RUN);
   assign search_states = (state_next == SEARCH_PREP) | (state_next == CODE) | (state_next == PERIODS) | (state_next == COMBINE_PREP) | (state_next == COMBINE);
   assign bist_states = (state_next == BIST_PREP) | (state_next == BIST_RUN);
@@ -254,14 +269,14 @@
       buf_user <= search_states;
       bank_user <= (state_next == COMBINE_PREP) | (state_next == COMBINE);
 
-      capture_busy <= capture_states;
-      search_busy <= search_states;
-      bist_busy <= bist_states;
+      capture_busy <= capture_states | capture_end;
+      search_busy <= search_states | search_end;
+      bist_busy <= bist_states | bist_end;
       if (state_next == SEARCH_PREP || state_next == CODE) begin
         phase <= 3'd1;
       end else if (state_next == PERIODS) begin
         phase <= 3'd2;
-      end else if (state_next == COMBINE_PREP || state_next == COMBINE) begin
+      end else if (state_next == COMBINE_PREP || state_next == COMBINE || search_end) begin
         phase <= 3'd3;
       end else begin
         phase <= 3'd0;
@@ -272,11 +287,13 @@
   assign status_period = (phase == 3'd2) ? period : 4'd0;
 
   // Count the cycles of a search
+  // The count starts at 1, because the done event takes it in the last busy
+  // cycle, before that cycle has been counted.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       search_cycles <= '0;
     end else if (state == IDLE && state_next == SEARCH_PREP) begin
-      search_cycles <= '0;
+      search_cycles <= 20'd1;
     end else if (search_busy && search_cycles != 20'hFFFFF) begin
       search_cycles <= search_cycles + 20'd1;
     end
@@ -294,11 +311,11 @@
       error_event <= '0;
     end else begin
       capture_start_event <= (state == IDLE) & (state_next == CAPTURE_PREP);
-      capture_done_event <= (state == CAPTURE_RUN) & (state_next == IDLE) & ~capture_hold;
+      capture_done_event <= capture_end;
       search_start_event <= (state == IDLE) & (state_next == SEARCH_PREP);
-      search_done_event <= (state == COMBINE) & (state_next == IDLE) & ~engine_hold;
+      search_done_event <= search_end;
       bist_start_event <= (state == IDLE) & (state_next == BIST_PREP);
-      bist_done_event <= (state == BIST_RUN) & (state_next == IDLE);
+      bist_done_event <= bist_end;
       error_event <= refusal;
     end
   end
