diff --git a/tb/fakeram_256x128.sv b/tb/fakeram_256x128.sv
index cdf0723..09ac87a 100644
--- a/tb/fakeram_256x128.sv
+++ b/tb/fakeram_256x128.sv
@@ -3,6 +3,11 @@
 // Behavioural model of the 256 x 128 tap SRAM
 // ============================================================================
 
+// Folder of the vector files, ending in '/'
+`ifndef TXS_CASE_DIR
+`define TXS_CASE_DIR "tests/cases/"
+`endif
+
 module fakeram_256x128 (
   output logic [127:0] rd_out,
   input  logic [7:0]   addr_in,
@@ -22,8 +27,9 @@ module fakeram_256x128 (
   // Stuck bits
   // ==========================================================================
 
-  // A run with a file tests/cases/<run>.faults.hex gets its stuck bits, one
-  // word each of SRAM, address, bit and value. Every other run has none.
+  // A run with a file <run>.faults.hex beside its vectors gets its stuck
+  // bits, one word each of SRAM, address, bit and value. Every other run has
+  // none.
   initial begin
     logic [31:0] faults [FAULT_LIMIT];
     string       run;
@@ -37,7 +43,7 @@ module fakeram_256x128 (
     end
     sram_index = is_sram_b($sformatf("%m")) ? 1 : 0;
     if ($value$plusargs("test=%s", run)) begin
-      path   = {"tests/cases/", run, ".faults.hex"};
+      path   = {`TXS_CASE_DIR, run, ".faults.hex"};
       handle = $fopen(path, "r");
       if (handle != 0) begin
         $fclose(handle);
diff --git a/tb/txs_tb.sv b/tb/txs_tb.sv
index 50d4520..484395d 100644
--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -5,6 +5,11 @@
 
 `timescale 1ns/1fs
 
+// Folder of the vector files, ending in '/'
+`ifndef TXS_CASE_DIR
+`define TXS_CASE_DIR "tests/cases/"
+`endif
+
 module txs_tb;
 
   // ==========================================================================
@@ -35,11 +40,17 @@ module txs_tb;
   localparam logic [7:0] OP_WAIT_EXACT      = 8'h0C;
   localparam logic [7:0] OP_STATE_LENGTHS   = 8'h0D;
   localparam logic [7:0] OP_CLOCK_RATIO     = 8'h0E;
+  localparam logic [7:0] OP_WAKE_LENGTH     = 8'h0F;
 
   // Expected operations
   localparam logic [7:0] EXPECT_END    = 8'h00;
   localparam logic [7:0] EXPECT_SAMPLE = 8'h01;
 
+  // Sequencer states of STATUS.seq_state
+  localparam logic [3:0] STATE_REQ_ON  = 4'd6;
+  localparam logic [3:0] STATE_WAKE    = 4'd7;
+  localparam logic [3:0] STATE_UNRESET = 4'd8;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -163,7 +174,7 @@ module txs_tb;
     string path;
     int    handle;
 
-    path   = {"tests/cases/", test_name, ".", kind, ".hex"};
+    path   = {`TXS_CASE_DIR, test_name, ".", kind, ".hex"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -195,7 +206,7 @@ module txs_tb;
         fail($sformatf("the stimulus file ends at record %0d without an END record", i));
         return;
       end
-      if (stimulus[i][1023:1016] > OP_CLOCK_RATIO) begin
+      if (stimulus[i][1023:1016] > OP_WAKE_LENGTH) begin
         fail($sformatf("stimulus record %0d has the unknown op 0x%02h", i, stimulus[i][1023:1016]));
         return;
       end
@@ -403,10 +414,12 @@ module txs_tb;
 
   int unsigned mgmt_low             = 0;
   int unsigned mgmt_high            = 0;
+  int unsigned mgmt_edges           = 0;
   bit          mgmt_checks          = 1'b0;
   bit          mgmt_release_pending = 1'b0;
 
   always @(posedge mgmt_clk) begin
+    mgmt_edges++;
     if (mgmt_checks && $isunknown(mgmt_rd_data)) begin
       fail($sformatf("mgmt_rd_data is unknown at %0.3f ns", $realtime));
     end
@@ -698,7 +711,8 @@ module txs_tb;
       $display("FIGURE latency_cycles %0d", value);
     end
 
-    $display("run %s: %0d sample words compared, %0d status reads", test_name, seen_words, status_reads);
+    $display("run %s: %0d sample words compared, %0d status reads, ended at %0.3f us",
+             test_name, seen_words, status_reads, $realtime / 1000.0);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -790,6 +804,80 @@ module txs_tb;
     end
   endtask
 
+  // ==========================================================================
+  // WAKE at the ports
+  // ==========================================================================
+
+  // The regulator moves the acknowledge between two mgmt_clk rising edges,
+  // so the edge count at its fall names the last edge that saw it high.
+  int unsigned ack_fall_edge = 0;
+  bit          ack_fell      = 1'b0;
+
+  always @(negedge mgmt_sw_off_ack) begin
+    ack_fall_edge = mgmt_edges;
+    ack_fell      = 1'b1;
+  end
+
+  // STATUS is read in every mgmt_clk cycle until the sequencer shows
+  // UNRESET, and WAKE is counted from the acknowledge falling at the port.
+  // After edge F, the last to see the acknowledge high, two synchronizer
+  // flops take it at F+1 and F+2, WAKE starts at F+3, and a read registered
+  // at edge E shows the state that edge E-1 left. UNRESET first read at edge E
+  // thus gives a WAKE of E-4-F cycles.
+  task automatic wake_length(input logic [1023:0] record);
+    logic [3:0]  state;
+    int unsigned limit;
+    int unsigned elapsed;
+    int unsigned cycles;
+    bit          seen_req_on;
+    bit          seen_wake;
+
+    limit       = record[983:952];
+    elapsed     = 0;
+    seen_req_on = 1'b0;
+    seen_wake   = 1'b0;
+
+    idle_cycle();
+    @(negedge mgmt_clk);
+    ack_fell   = 1'b0;
+    mgmt_rd_en = 1'b1;
+    mgmt_addr  = 6'h01;
+    forever begin
+      @(negedge mgmt_clk);
+      elapsed++;
+      status_reads++;
+      state = mgmt_rd_data[11:8];
+      if (state === STATE_UNRESET) begin
+        break;
+      end
+      if (state === STATE_REQ_ON && !seen_wake) begin
+        seen_req_on = 1'b1;
+      end
+      if (state === STATE_WAKE && seen_req_on) begin
+        seen_wake = 1'b1;
+      end
+      if (elapsed >= limit) begin
+        mgmt_rd_en = 1'b0;
+        fail($sformatf("WAKE_LENGTH at stimulus record %0d: UNRESET not read after %0d mgmt cycles (state %0d)",
+                       current_record, elapsed, state));
+        return;
+      end
+    end
+    mgmt_rd_en = 1'b0;
+
+    if (!seen_wake || !ack_fell) begin
+      fail($sformatf("WAKE_LENGTH at stimulus record %0d: the trace did not see REQ_ON, the acknowledge fall and WAKE in turn",
+                     current_record));
+      return;
+    end
+    cycles = mgmt_edges - 4 - ack_fall_edge;
+    $display("FIGURE wake_cycles %0d", cycles);
+    if (cycles != record[1015:984]) begin
+      fail($sformatf("WAKE_LENGTH at stimulus record %0d: WAKE lasted %0d mgmt cycles from the acknowledge, not %0d",
+                     current_record, cycles, record[1015:984]));
+    end
+  endtask
+
   initial begin
     logic [1023:0] record;
 
@@ -862,6 +950,9 @@ module txs_tb;
         OP_CLOCK_RATIO: begin
           clock_ratio(record);
         end
+        OP_WAKE_LENGTH: begin
+          wake_length(record);
+        end
         default: begin
           fail($sformatf("stimulus record %0d has the unknown op 0x%02h", i, record[1023:1016]));
         end
