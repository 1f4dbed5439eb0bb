diff -ruN a/tests/unit/control/models/acq_capture.sv b/tests/unit/control/models/acq_capture.sv
--- a/tests/unit/control/models/acq_capture.sv
+++ b/tests/unit/control/models/acq_capture.sv
@@ -7,6 +7,7 @@
   input  logic [1:0]  fe_q,
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_core_n,
   input  logic        run,
   output logic        buf_men,
   output logic        buf_wen,
diff -ruN a/tests/unit/control/models/acq_combiner.sv b/tests/unit/control/models/acq_combiner.sv
--- a/tests/unit/control/models/acq_combiner.sv
+++ b/tests/unit/control/models/acq_combiner.sv
@@ -15,12 +15,14 @@
   output logic [9:0]   bank_addr,
   input  logic [511:0] bank_dout,
   output logic [167:0] peak_mag,
-  output logic [255:0] peak_info
+  output logic [255:0] peak_info,
+  output logic [5:0]   exponent_max
 );
 
   localparam int RUN_CYCLES = 50;
 
   logic [15:0] count;
+  logic [5:0]  exponent_largest;
   int          edges;
   int          errors;
 
@@ -28,6 +30,16 @@
     edges <= edges + 1;
   end
 
+  // Find the largest period exponent
+  always_comb begin
+    exponent_largest = '0;
+    for (int p = 0; p < 16; p++) begin
+      if (exponents[6 * p +: 6] > exponent_largest) begin
+        exponent_largest = exponents[6 * p +: 6];
+      end
+    end
+  end
+
   // Read word 0 of every bank, then post a fixed peak list
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -39,6 +51,7 @@
       bank_addr <= '0;
       peak_mag <= '0;
       peak_info <= '0;
+      exponent_max <= '0;
     end else begin
       done <= 1'b0;
       bank_men <= 1'b0;
@@ -48,6 +61,7 @@
         count <= '0;
         peak_mag <= '0;
         peak_info <= '0;
+        exponent_max <= exponent_largest;
       end else if (busy) begin
         count <= count + 16'd1;
         if (count == 16'd1) begin
diff -ruN a/tests/unit/control/run.sh b/tests/unit/control/run.sh
--- a/tests/unit/control/run.sh
+++ b/tests/unit/control/run.sh
@@ -27,6 +27,7 @@
   "$rtl/acq_core.sv"
   "$rtl/acq_spi.sv"
   "$rtl/acq_regs.sv"
+  "$rtl/acq_revision_tie.sv"
   "$rtl/acq_sequencer.sv"
   "$rtl/acq_mbist.sv"
   "$rtl/acq_sram_1024x64.sv"
diff -ruN a/tests/unit/front/run.sh b/tests/unit/front/run.sh
--- a/tests/unit/front/run.sh
+++ b/tests/unit/front/run.sh
@@ -5,7 +5,8 @@
 
 root=$(cd "$(dirname "$0")/../../.." && pwd)
 here=$root/tests/unit/front
-out=$root/build/front
+tools=${TOOLS_DIR:-$root/tools}
+out=${BUILD_DIR:-$root/build/front}
 python=${PYTHON:-python3}
 failures=0
 
@@ -42,7 +43,7 @@
 
 # Check the lane B start states against their generator
 echo "front: lane B states of acq_codegen"
-if ! "$python" "$root/tools/codegen_states.py" > "$out/codegen_states.txt"; then
+if ! "$python" "$tools/codegen_states.py" > "$out/codegen_states.txt"; then
   fail "codegen_states.py"
 fi
 while read -r name equals value rest; do
diff -ruN a/tests/unit/front/tb_acq_capture.sv b/tests/unit/front/tb_acq_capture.sv
--- a/tests/unit/front/tb_acq_capture.sv
+++ b/tests/unit/front/tb_acq_capture.sv
@@ -14,6 +14,7 @@
   logic        clk_core = 1'b0;
   logic        clk_sample = 1'b0;
   logic        rst_n = 1'b1;
+  logic        rst_core_n = 1'b1;
   logic        rst_sample_n = 1'b1;
   logic        run = 1'b0;
   logic        clock_enable = 1'b0;
@@ -64,6 +65,7 @@
     .fe_q         (fe_q),
     .clk          (clk),
     .rst_n        (rst_n),
+    .rst_core_n   (rst_core_n),
     .run          (run),
     .buf_men      (buf_men),
     .buf_wen      (buf_wen),
@@ -130,6 +132,28 @@
     end
   end
 
+  // The start toggle flips one cycle before the request rises
+  // Both are read before the edge updates them, so the first edge after the
+  // flip must find the request low and the next one must find it high.
+  logic        toggle_before = 1'b0;
+  logic        request_due = 1'b0;
+  int          toggle_flips = 0;
+
+  always @(posedge clk) begin
+    if (request_due && dut.request !== 1'b1) begin
+      fail("request not raised one cycle after the start toggle flipped");
+    end
+    request_due = 1'b0;
+    if (dut.request_toggle !== toggle_before) begin
+      toggle_flips++;
+      if (dut.request !== 1'b0) begin
+        fail("request already high as the start toggle flipped");
+      end
+      request_due = (run === 1'b1);
+    end
+    toggle_before = dut.request_toggle;
+  end
+
   // Nothing is written or busy in reset
   always @(posedge clk_core) begin
     if (!rst_n && (buf_men !== 1'b0 || busy !== 1'b0 || done !== 1'b0)) begin
@@ -274,6 +298,7 @@
     // Reset both domains, then release them
     #1;
     rst_n = 1'b0;
+    rst_core_n = 1'b0;
     rst_sample_n = 1'b0;
     repeat (3) @(posedge clk_sample);
     #1;
@@ -281,10 +306,11 @@
     @(posedge clk_core);
     #1;
     rst_n = 1'b1;
+    rst_core_n = 1'b1;
 
     // One capture, then the next as soon as the sequencer can start it. Run
     // is low for two cycles, which the sample domain would miss without the
-    // request handshake.
+    // start toggle.
     $display("tb_acq_capture: two captures");
     start_capture();
     finish_capture("capture 1", 1'b1);
@@ -295,7 +321,8 @@
 
     // Capture reset in mid-capture, just before a word is full, so that the
     // sample domain completes one more word while the core is in reset. The
-    // sequencer drops run with the reset.
+    // sequencer drops run with the reset. The core-domain reset stays high,
+    // because CAPTURE_RESET keeps the start toggle and its return.
     $display("tb_acq_capture: capture reset in mid-capture");
     start_capture();
     wait (write_count == 700);
@@ -384,6 +411,9 @@
     if (words_checked != 6 * WORDS) begin
       fail($sformatf("only %0d words checked", words_checked));
     end
+    if (toggle_flips != 9) begin
+      fail($sformatf("start toggle flipped %0d times at 9 starts", toggle_flips));
+    end
     if (errors == 0) begin
       $display("PASS tb_acq_capture: %0d stored words checked against the front-end samples", words_checked);
     end else begin
