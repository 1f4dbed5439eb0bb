--- a/rtl/acq_combiner.sv
+++ b/rtl/acq_combiner.sv
@@ -15,7 +15,8 @@
   output logic [9:0]   bank_addr,
   input  logic [511:0] bank_dout,
   output logic [167:0] peak_mag,
-  output logic [255:0] peak_info
+  output logic [255:0] peak_info,
+  output logic [5:0]   exponent_max
 );
 
   localparam logic LAST_PHASE = (DOPPLER_OUTPUTS == 8);
@@ -33,7 +34,6 @@
   state_t      state;
   logic        beidou;
   logic [5:0]  prepare_count;
-  logic [5:0]  exponent_max;
   logic [2:0]  alignment_shift [16];
   logic [10:0] delay;
   logic [4:0]  alignment;
--- a/rtl/acq_core.sv
+++ b/rtl/acq_core.sv
@@ -93,6 +93,7 @@
   logic [15:0]  period_cycles;
   logic [167:0] peak_mag;
   logic [255:0] peak_info;
+  logic [5:0]   search_exponent;
 
   // Capture requests
   logic         capture_buf_men;
@@ -273,6 +274,7 @@
     .bist_fail           (bist_fail),
     .peak_mag            (peak_mag),
     .peak_info           (peak_info),
+    .search_exponent     (search_exponent),
     .irq                 (irq)
   );
 
@@ -403,7 +405,8 @@
     .bank_addr (combiner_bank_addr),
     .bank_dout (bank_dout),
     .peak_mag  (peak_mag),
-    .peak_info (peak_info)
+    .peak_info (peak_info),
+    .exponent_max (search_exponent)
   );
 
   // Memory BIST
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -44,6 +44,7 @@
   input  logic [12:0]  bist_fail,
   input  logic [167:0] peak_mag,
   input  logic [255:0] peak_info,
+  input  logic [5:0]   search_exponent,
 
   output logic         irq
 );
@@ -60,6 +61,9 @@
   localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h09;
   localparam logic [6:0] ADDRESS_SEARCH_CYCLES = 7'h0A;
   localparam logic [6:0] ADDRESS_PERIOD_CYCLES = 7'h0B;
+  localparam logic [6:0] ADDRESS_SEARCH_EXPONENT = 7'h0C;
+  localparam logic [6:0] ADDRESS_REVISION = 7'h0D;
+  localparam logic [15:0] REVISION = 16'h0101;
 
   logic         write_valid;
   logic [6:0]   write_address_core;
@@ -80,6 +84,7 @@
   logic         search_done;
   logic [19:0]  search_cycles_last;
   logic [15:0]  period_cycles_last;
+  logic [5:0]   search_exponent_last;
   logic [3:0]   irq_set;
   logic [3:0]   irq_clear;
   logic [4:0]   error_clear;
@@ -186,12 +191,15 @@
       search_done <= 1'b0;
       search_cycles_last <= '0;
       period_cycles_last <= '0;
+      search_exponent_last <= '0;
     end else if (search_start_event) begin
       search_done <= 1'b0;
+      search_exponent_last <= '0;
     end else if (search_done_event) begin
       search_done <= 1'b1;
       search_cycles_last <= search_cycles;
       period_cycles_last <= period_cycles;
+      search_exponent_last <= search_exponent;
     end
   end
 
@@ -229,6 +237,8 @@
       ADDRESS_BIST_RESULT: read_value = {19'd0, bist_result};
       ADDRESS_SEARCH_CYCLES: read_value = {12'd0, search_cycles_last};
       ADDRESS_PERIOD_CYCLES: read_value = {16'd0, period_cycles_last};
+      ADDRESS_SEARCH_EXPONENT: read_value = {26'd0, search_exponent_last};
+      ADDRESS_REVISION: read_value = {16'd0, REVISION};
       default: begin
         // Hide the peak list while a search runs
         if (read_address_core[6:4] == 3'b001 && !search_busy) begin
