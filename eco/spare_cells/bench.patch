diff -ruN a/tb/acq_chip_tb.sv b/tb/acq_chip_tb.sv
--- a/tb/acq_chip_tb.sv
+++ b/tb/acq_chip_tb.sv
@@ -30,8 +30,8 @@
   localparam int  BIST_GUARD_CYCLES = 32;
   localparam real IDLE_NS = 20_000.0;
 
-  // Cases of the release 1.1 copy, whose expected words end in SEARCH_EXPONENT
-  localparam string CASE_FOLDER = "build/eco/search_exponent/tests/cases/";
+  // Cases of the release 1.2 copy, whose expected words end in SEARCH_EXPONENT
+  localparam string CASE_FOLDER = "build/eco/spare_cells/tests/cases/";
   localparam int    CASE_WORDS = 35;
   localparam int    EXPONENT_WORD = 34;
 
diff -ruN a/tb/acq_tb_pkg.sv b/tb/acq_tb_pkg.sv
--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -53,7 +53,7 @@
 
   parameter bit [31:0] ALL_BITS       = 32'hFFFF_FFFF;
   parameter bit [31:0] ID_FIXED       = 32'h4143_5100;
-  parameter bit [31:0] REVISION       = 32'h0000_0101;
+  parameter bit [31:0] REVISION       = 32'h0000_0102;
   parameter bit [31:0] PEAK_MAG_MASK  = 32'h001F_FFFF;
   parameter bit [31:0] PEAK_INFO_MASK = 32'h807F_F7FF;
 
