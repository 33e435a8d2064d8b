diff --git a/rtl/txs_power_seq.sv b/rtl/txs_power_seq.sv
index bb3a421..f2334b3 100644
--- a/rtl/txs_power_seq.sv
+++ b/rtl/txs_power_seq.sv
@@ -39,7 +39,7 @@ module txs_power_seq (
 
   // Last cycle of each timed state
   localparam logic [9:0] SHORT_LAST    = 10'd3;
-  localparam logic [9:0] WAKE_LAST     = 10'd15;
+  localparam logic [9:0] WAKE_LAST     = 10'd255;
   localparam logic [9:0] TIMEOUT_LAST  = 10'd1023;
 
   logic       core_reset_synced_n;
diff --git a/rtl/txs_status.sv b/rtl/txs_status.sv
index 63f186f..8c11d91 100644
--- a/rtl/txs_status.sv
+++ b/rtl/txs_status.sv
@@ -43,7 +43,7 @@ module txs_status (
 );
 
   localparam logic [23:0] ID_NAME  = 24'h545853;
-  localparam logic [7:0]  REVISION = 8'h12;
+  localparam logic [7:0]  REVISION = 8'h13;
 
   typedef struct packed {
     logic [1:0][127:0] bist_syndrome;
