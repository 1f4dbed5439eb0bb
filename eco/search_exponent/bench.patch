--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -5,19 +5,21 @@
 package acq_tb_pkg;
 
   // Register map
-  parameter bit [6:0] ADDR_ID            = 7'h00;
-  parameter bit [6:0] ADDR_COMMAND       = 7'h01;
-  parameter bit [6:0] ADDR_RESET         = 7'h02;
-  parameter bit [6:0] ADDR_STATUS        = 7'h03;
-  parameter bit [6:0] ADDR_IRQ_STATUS    = 7'h04;
-  parameter bit [6:0] ADDR_IRQ_ENABLE    = 7'h05;
-  parameter bit [6:0] ADDR_ERROR         = 7'h06;
-  parameter bit [6:0] ADDR_SEARCH_CONFIG = 7'h07;
-  parameter bit [6:0] ADDR_NCO_WORD      = 7'h08;
-  parameter bit [6:0] ADDR_BIST_RESULT   = 7'h09;
-  parameter bit [6:0] ADDR_SEARCH_CYCLES = 7'h0A;
-  parameter bit [6:0] ADDR_PERIOD_CYCLES = 7'h0B;
-  parameter bit [6:0] ADDR_PEAK_BASE     = 7'h10;
+  parameter bit [6:0] ADDR_ID              = 7'h00;
+  parameter bit [6:0] ADDR_COMMAND         = 7'h01;
+  parameter bit [6:0] ADDR_RESET           = 7'h02;
+  parameter bit [6:0] ADDR_STATUS          = 7'h03;
+  parameter bit [6:0] ADDR_IRQ_STATUS      = 7'h04;
+  parameter bit [6:0] ADDR_IRQ_ENABLE      = 7'h05;
+  parameter bit [6:0] ADDR_ERROR           = 7'h06;
+  parameter bit [6:0] ADDR_SEARCH_CONFIG   = 7'h07;
+  parameter bit [6:0] ADDR_NCO_WORD        = 7'h08;
+  parameter bit [6:0] ADDR_BIST_RESULT     = 7'h09;
+  parameter bit [6:0] ADDR_SEARCH_CYCLES   = 7'h0A;
+  parameter bit [6:0] ADDR_PERIOD_CYCLES   = 7'h0B;
+  parameter bit [6:0] ADDR_SEARCH_EXPONENT = 7'h0C;
+  parameter bit [6:0] ADDR_REVISION        = 7'h0D;
+  parameter bit [6:0] ADDR_PEAK_BASE       = 7'h10;
 
   // Register fields
   parameter bit [31:0] COMMAND_CAPTURE = 32'h1;
@@ -51,6 +53,7 @@
 
   parameter bit [31:0] ALL_BITS       = 32'hFFFF_FFFF;
   parameter bit [31:0] ID_FIXED       = 32'h4143_5100;
+  parameter bit [31:0] REVISION       = 32'h0000_0101;
   parameter bit [31:0] PEAK_MAG_MASK  = 32'h001F_FFFF;
   parameter bit [31:0] PEAK_INFO_MASK = 32'h807F_F7FF;
 
@@ -71,19 +74,21 @@
     if (address >= ADDR_PEAK_BASE && address < ADDR_PEAK_BASE + 16)
       return address[0] ? PEAK_INFO_MASK : PEAK_MAG_MASK;
     case (address)
-      ADDR_ID:            return 32'hFFFF_FFFF;
-      ADDR_COMMAND:       return 32'h0;
-      ADDR_RESET:         return 32'h3;
-      ADDR_STATUS:        return 32'h000F_077F;
-      ADDR_IRQ_STATUS:    return 32'hF;
-      ADDR_IRQ_ENABLE:    return 32'hF;
-      ADDR_ERROR:         return 32'h1F;
-      ADDR_SEARCH_CONFIG: return 32'h3F01;
-      ADDR_NCO_WORD:      return 32'hFFFF_FFFF;
-      ADDR_BIST_RESULT:   return 32'h1FFF;
-      ADDR_SEARCH_CYCLES: return 32'hF_FFFF;
-      ADDR_PERIOD_CYCLES: return 32'hFFFF;
-      default:            return 32'h0;
+      ADDR_ID:              return 32'hFFFF_FFFF;
+      ADDR_COMMAND:         return 32'h0;
+      ADDR_RESET:           return 32'h3;
+      ADDR_STATUS:          return 32'h000F_077F;
+      ADDR_IRQ_STATUS:      return 32'hF;
+      ADDR_IRQ_ENABLE:      return 32'hF;
+      ADDR_ERROR:           return 32'h1F;
+      ADDR_SEARCH_CONFIG:   return 32'h3F01;
+      ADDR_NCO_WORD:        return 32'hFFFF_FFFF;
+      ADDR_BIST_RESULT:     return 32'h1FFF;
+      ADDR_SEARCH_CYCLES:   return 32'hF_FFFF;
+      ADDR_PERIOD_CYCLES:   return 32'hFFFF;
+      ADDR_SEARCH_EXPONENT: return 32'h3F;
+      ADDR_REVISION:        return 32'hFFFF;
+      default:              return 32'h0;
     endcase
   endfunction
 
@@ -205,15 +210,18 @@
 
     function void check_reset_values(string what);
       check_field(ADDR_ID, 32'hFFFF_FF00, ID_FIXED, {"ID ", what});
-      for (int address = 1; address < 12; address++)
+      for (int address = 1; address <= ADDR_SEARCH_EXPONENT; address++)
         check_reg(7'(address), 32'h0, $sformatf("register 0x%02h %s", address, what));
+      check_reg(ADDR_REVISION, REVISION, {"REVISION ", what});
       for (int address = ADDR_PEAK_BASE; address < ADDR_PEAK_BASE + 16; address++)
         check_reg(7'(address), 32'h0, $sformatf("register 0x%02h %s", address, what));
     endfunction
 
+    // SEARCH_EXPONENT clears with the peak list
     function void check_peaks_clear(string what);
       for (int address = ADDR_PEAK_BASE; address < ADDR_PEAK_BASE + 16; address++)
         check_reg(7'(address), 32'h0, $sformatf("register 0x%02h %s", address, what));
+      check_reg(ADDR_SEARCH_EXPONENT, 32'h0, {"SEARCH_EXPONENT ", what});
     endfunction
 
     // Walking one and zero through the RW bits of one register
--- a/tb/acq_chip_tb.sv
+++ b/tb/acq_chip_tb.sv
@@ -30,6 +30,11 @@
   localparam int  BIST_GUARD_CYCLES = 32;
   localparam real IDLE_NS = 20_000.0;
 
+  // Cases of the release 1.1 copy, whose expected words end in SEARCH_EXPONENT
+  localparam string CASE_FOLDER = "build/eco/search_exponent/tests/cases/";
+  localparam int    CASE_WORDS = 35;
+  localparam int    EXPONENT_WORD = 34;
+
   // Pins
   logic        clk_core = 1'b0;
   logic        clk_sample = 1'b0;
@@ -79,17 +84,17 @@
   bit      irq_seen = 1'b0;
 
   logic [3:0]  case_samples [SAMPLES];
-  logic [31:0] case_expected [34];
+  logic [31:0] case_expected [CASE_WORDS];
   string       case_name;
 
   // GPS PRN 0, 33, 63 and BeiDou PRN 0, 1, 3, 5, 59, 63
   bit [31:0] bad_prn_configs [9] = '{32'h0000, 32'h2100, 32'h3F00, 32'h0001, 32'h0101,
                                      32'h0301, 32'h0501, 32'h3B01, 32'h3F01};
-  bit [6:0]  read_only_addresses [21] = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_RESULT, ADDR_SEARCH_CYCLES,
-                                          ADDR_PERIOD_CYCLES, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15,
-                                          7'h16, 7'h17, 7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E,
-                                          7'h1F};
-  bit [6:0]  unmapped_addresses [9] = '{7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h20, 7'h21, 7'h40, 7'h55, 7'h7F};
+  bit [6:0]  read_only_addresses [23] = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_RESULT, ADDR_SEARCH_CYCLES,
+                                          ADDR_PERIOD_CYCLES, ADDR_SEARCH_EXPONENT, ADDR_REVISION, 7'h10,
+                                          7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18, 7'h19,
+                                          7'h1A, 7'h1B, 7'h1C, 7'h1D, 7'h1E, 7'h1F};
+  bit [6:0]  unmapped_addresses [9] = '{7'h0E, 7'h0F, 7'h20, 7'h21, 7'h30, 7'h40, 7'h55, 7'h60, 7'h7F};
   int        abort_lengths [6] = '{3, 8, 9, 20, 38, 39};
 
   // Core clock
@@ -314,14 +319,15 @@
     string       path;
     int          file;
     int          count;
+    logic [31:0] largest;
 
     foreach (words[index])
       words[index] = 36'hF_0000_0000;
     foreach (nibbles[index])
       nibbles[index] = 8'hFF;
 
-    // Expected words, exactly 34
-    path = {"tests/cases/", name, "_expected.hex"};
+    // Expected words, exactly 35
+    path = {CASE_FOLDER, name, "_expected.hex"};
     file = $fopen(path, "r");
     if (file == 0)
       host.abort($sformatf("cannot open %s", path));
@@ -331,15 +337,24 @@
     foreach (words[index])
       if (words[index][35:32] == 0)
         count++;
-    if (count != 34 || words[33][35:32] != 0)
-      host.abort($sformatf("%s holds %0d words, expected 34", path, count));
+    if (count != CASE_WORDS || words[CASE_WORDS - 1][35:32] != 0)
+      host.abort($sformatf("%s holds %0d words, expected %0d", path, count, CASE_WORDS));
     foreach (case_expected[index])
       case_expected[index] = words[index][31:0];
     if (case_expected[0][0] != system)
       host.abort($sformatf("%s is for the wrong system (SEARCH_CONFIG 0x%08h)", path, case_expected[0]));
 
+    // SEARCH_EXPONENT word is the largest of E_0 to E_15
+    largest = 0;
+    for (int period = 0; period < 16; period++)
+      if (case_expected[18 + period] > largest)
+        largest = case_expected[18 + period];
+    if (case_expected[EXPONENT_WORD] != largest)
+      host.abort($sformatf("%s gives SEARCH_EXPONENT %0d, but its largest period exponent is %0d", path,
+                           case_expected[EXPONENT_WORD], largest));
+
     // Samples, exactly 32768 nibbles
-    path = {"tests/cases/", name, "_samples.hex"};
+    path = {CASE_FOLDER, name, "_samples.hex"};
     file = $fopen(path, "r");
     if (file == 0)
       host.abort($sformatf("cannot open %s", path));
@@ -353,8 +368,8 @@
       host.abort($sformatf("%s holds %0d samples, expected %0d", path, count, SAMPLES));
     foreach (case_samples[index])
       case_samples[index] = nibbles[index][3:0];
-    host.note($sformatf("loaded case %s: SEARCH_CONFIG 0x%08h, NCO_WORD 0x%08h",
-                        name, case_expected[0], case_expected[1]));
+    host.note($sformatf("loaded case %s: SEARCH_CONFIG 0x%08h, NCO_WORD 0x%08h, E_max %0d",
+                        name, case_expected[0], case_expected[1], case_expected[EXPONENT_WORD]));
   endfunction
 
   //--------------------------------------------------------------------------
@@ -440,13 +455,18 @@
     return 1.15 * (SEARCH_LIMIT_16 + SEARCH_LIMIT_STEP * 8) * core_period_ns;
   endfunction
 
-  // Peak list against the model
+  // Peak list and SEARCH_EXPONENT against the model
   task automatic check_peaks(input string what);
     bit [31:0] magnitude;
     bit [31:0] info;
+    bit [31:0] exponent;
     bit [10:0] delays [8];
     bit        valid [8];
 
+    reg_read(ADDR_SEARCH_EXPONENT, exponent);
+    host.note($sformatf("%s SEARCH_EXPONENT %0d, model E_max %0d", what, exponent, case_expected[EXPONENT_WORD]));
+    host.expect_equal({what, " SEARCH_EXPONENT"}, exponent, case_expected[EXPONENT_WORD]);
+
     for (int entry = 0; entry < 8; entry++) begin
       reg_read(7'(ADDR_PEAK_BASE + 2 * entry), magnitude);
       reg_read(7'(ADDR_PEAK_BASE + 2 * entry + 1), info);
@@ -585,6 +605,7 @@
     int        last_phase;
     int        last_period;
     bit        requests_done_once;
+    bit [7:0]  exponent_phases;
     realtime   deadline;
     realtime   poll_time;
 
@@ -602,6 +623,7 @@
       wait_for_period(1);
       host.reg_write(ADDR_RESET, RESET_ENGINE);
       host.check_status(STATUS_FLAGS | STATUS_PHASE, STATUS_CAPTURE_VALID, "with ENGINE_RESET in mid-search");
+      host.check_reg(ADDR_SEARCH_EXPONENT, 32'h0, "SEARCH_EXPONENT with ENGINE_RESET in mid-search");
       host.reg_write(ADDR_RESET, 32'h0);
     end
     host.reg_write(ADDR_COMMAND, COMMAND_SEARCH);
@@ -616,6 +638,7 @@
     last_phase = 0;
     last_period = 0;
     requests_done_once = 1'b0;
+    exponent_phases = '0;
     combine_start_ns = 0.0;
     combine_end_ns = 0.0;
     period_one_earliest_ns = 0.0;
@@ -648,6 +671,12 @@
       phase_seen[status[10:8]]++;
       last_phase = status[10:8];
 
+      // SEARCH_EXPONENT reads 0 in every phase of the search
+      if (status[10:8] != 0 && !exponent_phases[status[10:8]]) begin
+        exponent_phases[status[10:8]] = 1'b1;
+        host.check_reg(ADDR_SEARCH_EXPONENT, 32'h0, $sformatf("SEARCH_EXPONENT in PHASE %0d of the search", status[10:8]));
+      end
+
       // Peak list reads as cleared while the search runs
       if (status[10:8] == 2 && !requests_done_once) begin
         requests_done_once = 1'b1;
@@ -714,9 +743,9 @@
 
   //--------------------------------------------------------------------------
   // test=workload, beidou, no_edge and strong_period: capture a case, search
-  // it and compare the peak list with the model. The workload runs at the
-  // sample rate. The others capture at eight times the rate, which stores the
-  // same samples in an eighth of the time. test=beidou also makes the requests
+  // it and compare the peak list and SEARCH_EXPONENT with the model. The
+  // workload runs at the sample rate. The others capture at eight times the
+  // rate, which stores the same samples in an eighth of the time. test=beidou also makes the requests
   // that meet a capture and a search, and the peak list shows that they
   // disturbed neither. Its capture and its search each start in the first
   // frame after a CAPTURE_RESET or ENGINE_RESET that aborted a first one.
@@ -810,6 +839,7 @@
       host.check_reg(ADDR_SEARCH_CYCLES, 32'h0, "SEARCH_CYCLES with ENGINE_RESET");
       host.check_reg(ADDR_PERIOD_CYCLES, 32'h0, "PERIOD_CYCLES with ENGINE_RESET");
       host.reg_write(ADDR_RESET, 32'h0);
+      host.check_reg(ADDR_SEARCH_EXPONENT, 32'h0, "SEARCH_EXPONENT after ENGINE_RESET");
       host.check_status(STATUS_FLAGS | STATUS_PHASE, 32'h0, "after ENGINE_RESET");
       host.check_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after ENGINE_RESET");
     end
@@ -870,10 +900,13 @@
     host.check_status(ALL_BITS, 32'h0, "after ignored writes");
     host.check_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after ignored writes");
     host.check_reg(ADDR_ERROR, 32'h0, "ERROR after ignored writes");
-    for (int address = ADDR_BIST_RESULT; address < 12; address++)
+    for (int address = ADDR_BIST_RESULT; address <= ADDR_SEARCH_EXPONENT; address++)
       host.check_reg(7'(address), 32'h0, $sformatf("register 0x%02h after ignored writes", address));
     host.check_peaks_clear("after ignored writes");
     host.check_reg(ADDR_ID, ID_FIXED | doppler_outputs, "ID after a write");
+    host.check_reg(ADDR_REVISION, REVISION, "REVISION after a write of all ones");
+    host.reg_write(ADDR_REVISION, 32'h0);
+    host.check_reg(ADDR_REVISION, REVISION, "REVISION after a write of 0");
 
     // The ERROR event through IRQ_ENABLE to the pin
     host.step("IRQ_STATUS, IRQ_ENABLE, ERROR and irq");
@@ -1250,6 +1283,83 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // test=two_searches: gps_workload and then gps_strong_period, captured at
+  // eight times the sample rate and searched back to back, so that
+  // SEARCH_EXPONENT goes from 15 to 0 while the second search runs and then
+  // to 16. Then rst_n with the search finished and rst_n in mid-search, each
+  // followed by a read of SEARCH_EXPONENT as the first frame.
+  task automatic test_two_searches();
+    real       sample_ns;
+    bit [31:0] first_exponent;
+
+    sample_ns = SAMPLE_PERIOD_NS / 8.0;
+    case_name = "gps_workload";
+    load_case(case_name, 1'b0);
+    start_chip(sample_ns);
+    host.reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
+    host.check_reg(ADDR_SEARCH_EXPONENT, 32'h0, "SEARCH_EXPONENT after reset");
+    host.check_reg(ADDR_REVISION, REVISION, "REVISION after reset");
+
+    // First search
+    host.step("first search, gps_workload");
+    start_aligned_capture(sample_ns);
+    wait_event(IRQ_CAPTURE_DONE, capture_timeout_ns(), "CAPTURE_DONE");
+    run_search(1'b0);
+    check_search_cycles(1'b0);
+    check_peaks(case_name);
+    first_exponent = case_expected[EXPONENT_WORD];
+
+    // Writes to both read-only registers are ignored
+    host.reg_write(ADDR_SEARCH_EXPONENT, 32'h0);
+    host.reg_write(ADDR_REVISION, 32'h0);
+    host.check_reg(ADDR_SEARCH_EXPONENT, first_exponent, "SEARCH_EXPONENT after a write of 0");
+    host.check_reg(ADDR_REVISION, REVISION, "REVISION after a write of 0");
+
+    // Second search, with the other exponent
+    host.step("second search, gps_strong_period");
+    case_name = "gps_strong_period";
+    load_case(case_name, 1'b0);
+    if (case_expected[EXPONENT_WORD] == first_exponent)
+      host.abort($sformatf("both cases have E_max %0d", first_exponent));
+    start_aligned_capture(sample_ns);
+    wait_event(IRQ_CAPTURE_DONE, capture_timeout_ns(), "CAPTURE_DONE");
+    host.check_reg(ADDR_SEARCH_EXPONENT, first_exponent, "SEARCH_EXPONENT after a capture");
+    run_search(1'b0);
+    check_search_cycles(1'b0);
+    check_peaks(case_name);
+
+    // rst_n with the search finished
+    host.step("rst_n after the second search");
+    wait_spi();
+    rst_n = 1'b0;
+    #(600.0);
+    rst_n = 1'b1;
+    #(100.0);
+    host.check_reg(ADDR_SEARCH_EXPONENT, 32'h0, "SEARCH_EXPONENT in the first frame after rst_n");
+    host.check_reset_values("after rst_n with a finished search");
+
+    // rst_n in mid-search, on a capture of noise
+    host.step("rst_n in mid-search");
+    host.reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
+    host.expect_started(COMMAND_CAPTURE, STATUS_CAPTURE_BUSY, "CAPTURE");
+    wait_event(IRQ_CAPTURE_DONE, capture_timeout_ns(), "CAPTURE_DONE");
+    host.reg_write(ADDR_SEARCH_CONFIG, case_expected[0]);
+    host.expect_started(COMMAND_SEARCH, STATUS_SEARCH_BUSY, "SEARCH");
+    wait_for_period(0);
+    rst_n = 1'b0;
+    #(800.0);
+    rst_n = 1'b1;
+    #(100.0);
+    host.check_reg(ADDR_SEARCH_EXPONENT, 32'h0, "SEARCH_EXPONENT in the first frame after rst_n in mid-search");
+    host.check_status(ALL_BITS, 32'h0, "after rst_n in mid-search");
+    host.check_reset_values("after rst_n in mid-search");
+    wait_ns(50_000.0);
+    host.check_reg(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the search was reset");
+    host.check_reg(ADDR_SEARCH_EXPONENT, 32'h0, "SEARCH_EXPONENT after the search was reset");
+    wait_spi();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Test selection and watchdog
   initial begin
     real limit_ms;
@@ -1265,6 +1375,7 @@
       "part_reset":    limit_ms = 6.0;
       "bist":          limit_ms = 6.0;
       "strong_period": limit_ms = 9.0;
+      "two_searches":  limit_ms = 24.0;
       default:         limit_ms = 0.0;
     endcase
     if (limit_ms == 0.0) begin
@@ -1317,5 +1428,13 @@
       host.finish();
     end
   end
+
+  initial begin
+    #1;
+    if (host.test_name == "two_searches") begin
+      test_two_searches();
+      host.finish();
+    end
+  end
 
 endmodule
