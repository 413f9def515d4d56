diff --git a/rtl/top_csr.sv b/rtl/top_csr.sv
--- a/rtl/top_csr.sv
+++ b/rtl/top_csr.sv
@@ -38,7 +38,7 @@ module top_csr (
 
     // Bits 7:0 of BLOCK_ID are the revision, which a metal-only change can set
     localparam logic [23:0] BLOCK_TYPE = 24'h5ACC00;
-    localparam logic [7:0] REVISION = 8'h01;
+    localparam logic [7:0] REVISION = 8'h02;
 
     localparam logic [7:0] REG_BLOCK_ID = 8'h00;
     localparam logic [7:0] REG_SEQ_CONTROL = 8'h01;
@@ -64,6 +64,7 @@ module top_csr (
     logic             top_hit;
     logic             channel_hit;
     logic             top_write;
+    logic             sweep_seen;
     logic [31:0]      top_read_value;
     logic [7:0]       revision;
     logic [7:0]       revision_high;
@@ -97,7 +98,7 @@ module top_csr (
         if (top_hit) begin
             case (number)
                 REG_BLOCK_ID: top_read_value = {BLOCK_TYPE, revision};
-                REG_SEQ_CONTROL: top_read_value = {30'd0, seq_continuous, sweep_active};
+                REG_SEQ_CONTROL: top_read_value = {28'd0, sweep_seen, 1'b0, seq_continuous, sweep_active};
                 REG_TRACES_PER_STEP: top_read_value = {24'd0, traces_per_step};
                 REG_TRIGGER_INTERVAL: top_read_value = {8'd0, trigger_interval};
                 REG_SEQ_STATUS: top_read_value = {completed_sweeps, 5'd0, waiting_channels, waiting_synth, sweep_active, 2'd0, step};
@@ -167,6 +168,7 @@ module top_csr (
             seq_continuous <= 1'b0;
             traces_per_step <= 8'd2;
             trigger_interval <= 24'h000400;
+            sweep_seen <= 1'b0;
         end else begin
             seq_start <= top_write && number == REG_SEQ_CONTROL && access_wdata[0];
             seq_stop <= top_write && number == REG_SEQ_CONTROL && access_wdata[2];
@@ -179,6 +181,8 @@ module top_csr (
             if (top_write && number == REG_TRIGGER_INTERVAL) begin
                 trigger_interval <= access_wdata[23:0];
             end
+            // sticky until the core reset
+            sweep_seen <= sweep_seen || sweep_active;
         end
     end
 
