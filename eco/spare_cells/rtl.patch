diff -ruN a/rtl/acq_regs.sv b/rtl/acq_regs.sv
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -63,7 +63,6 @@
   localparam logic [6:0] ADDRESS_PERIOD_CYCLES = 7'h0B;
   localparam logic [6:0] ADDRESS_SEARCH_EXPONENT = 7'h0C;
   localparam logic [6:0] ADDRESS_REVISION = 7'h0D;
-  localparam logic [15:0] REVISION = 16'h0101;
 
   logic         write_valid;
   logic [6:0]   write_address_core;
@@ -71,6 +70,7 @@
   logic         read_valid;
   logic [6:0]   read_address_core;
   logic [31:0]  read_value;
+  logic [15:0]  revision;
   logic [31:0]  status_value;
   logic [2:0]   peak_entry;
 
@@ -219,6 +219,12 @@
     end
   end
 
+  // Read the revision number from tie cells
+  // Synthesis keeps the ties, so a metal-only change can set another number.
+  acq_revision_tie #(.VALUE(16'h0102)) u_revision (
+    .value (revision)
+  );
+
   // Select the read value
   assign status_value = {12'd0, status_period, 5'd0, phase, 1'b0, bist_pass, bist_done, bist_busy, search_done, search_busy, capture_valid, capture_busy};
   assign peak_entry = read_address_core[3:1];
@@ -238,7 +244,7 @@
       ADDRESS_SEARCH_CYCLES: read_value = {12'd0, search_cycles_last};
       ADDRESS_PERIOD_CYCLES: read_value = {16'd0, period_cycles_last};
       ADDRESS_SEARCH_EXPONENT: read_value = {26'd0, search_exponent_last};
-      ADDRESS_REVISION: read_value = {16'd0, REVISION};
+      ADDRESS_REVISION: read_value = {16'd0, revision};
       default: begin
         // Hide the peak list while a search runs
         if (read_address_core[6:4] == 3'b001 && !search_busy) begin
diff -ruN a/rtl/acq_revision_tie.sv b/rtl/acq_revision_tie.sv
--- a/rtl/acq_revision_tie.sv
+++ b/rtl/acq_revision_tie.sv
@@ -0,0 +1,23 @@
+// Revision tie cells
+
+module acq_revision_tie #(
+  parameter logic [15:0] VALUE = 16'h0000
+) (
+  output logic [15:0] value
+);
+
+  logic [1:0] high;
+  logic [1:0] low;
+
+  (* keep *) sg13g2_tiehi tie_high_0 (.L_HI (high[0]));
+  (* keep *) sg13g2_tiehi tie_high_1 (.L_HI (high[1]));
+  (* keep *) sg13g2_tielo tie_low_0 (.L_LO (low[0]));
+  (* keep *) sg13g2_tielo tie_low_1 (.L_LO (low[1]));
+
+  // Wire even bits to the ties of index 0 and odd bits to those of index 1
+  // No tie then drives more than eight bits, whatever the value.
+  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_bit
+    assign value[bit_index] = VALUE[bit_index] ? high[bit_index % 2] : low[bit_index % 2];
+  end
+
+endmodule
