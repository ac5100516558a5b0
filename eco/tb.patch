Revision B0: the bench holds the expectations of B0

--- a/tb/tlb_tb_pkg.sv	2026-12-20 23:12:26.911281420 +0000
+++ b/tb/tlb_tb_pkg.sv	2026-12-20 23:12:26.914991315 +0000
@@ -45,7 +45,7 @@
   localparam bit [31:0] ID_B0 = 32'h5453_00B0;
 
   // Revision whose expectations this bench holds
-  localparam bit [31:0] BENCH_ID = ID_A0;
+  localparam bit [31:0] BENCH_ID = ID_B0;
 
   // Quiet window after a core reset
   localparam int L2_QUIET_CYCLES = 256;
