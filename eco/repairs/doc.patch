diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -195,7 +195,7 @@
    * - 0x0D
      - REVISION (release 1.1)
      - R
-     - 0x0102
+     - 0x0103
      - 15:8 major, 7:0 minor release number
    * - 0x10 + 2e
      - PEAK_MAG (e = 0 to 7)
@@ -226,9 +226,9 @@
 
 SEARCH_EXPONENT and REVISION are present from release 1.1. Release 1.0 reads 0
 at both addresses, so a REVISION of 0 tells you that the chip is release 1.0.
-REVISION reads 0x0101 in release 1.1 and 0x0102 in release 1.2. From release
-1.2 the number is set by wiring to tie cells, so a metal-only revision can
-change it.
+REVISION reads 0x0101 in release 1.1, 0x0102 in release 1.2 and 0x0103 in
+release 1.3. From release 1.2 the number is set by wiring to tie cells, so a
+metal-only revision can change it.
 SEARCH_EXPONENT behaves as the peak list does: it reads 0 from the start of a
 search until its end, takes ``E_max`` in the cycle in which SEARCH_DONE is set,
 and is cleared by ``rst_n`` and ENGINE_RESET, so an aborted search leaves 0.
