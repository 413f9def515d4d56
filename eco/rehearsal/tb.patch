diff --git a/tb/sacc_tb.sv b/tb/sacc_tb.sv
--- a/tb/sacc_tb.sv
+++ b/tb/sacc_tb.sv
@@ -572,7 +572,7 @@ module sacc_tb;
         victim = seed % 4;
         u_tiles.tiles_to_send = 1000;
         power_up();
-        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0001);
+        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0002);
         for (int ch = 0; ch < 4; ch++) configure_channel(ch, 0, workload_offsets[ch], 0);
         set_traces(2);
         set_interval(830);
@@ -603,12 +603,14 @@ module sacc_tb;
             end
         join
         expect_register(TRACES_PER_STEP, 32'hFF, 32'h2);
+        expect_register(SEQ_CONTROL, 32'h8, 32'h8);
 
         // core reset, with a read raised in the first cfg_clk cycle after it ends
         wait_step_request(1);
         wait_core($urandom_range(0, 1500));
         pulse_core_reset();
-        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0001);
+        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0002);
+        expect_register(SEQ_CONTROL, 32'h8, 32'h0);
         expect_register(TRACES_PER_STEP, 32'hFF, 32'h2);
         for (int ch = 0; ch < 4; ch++) configure_channel(ch, 0, workload_offsets[ch], 0);
         start_sweep(32'h3);
@@ -629,7 +631,7 @@ module sacc_tb;
             cfg_rst_n = 1;
             adc_rst_n = '1;
         join
-        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0001);
+        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0002);
         for (int ch = 0; ch < 4; ch++) configure_channel(ch, 0, workload_offsets[ch], 1);
         start_sweep(32'h1);
         wait_step_request(3);
@@ -860,7 +862,7 @@ module sacc_tb;
         logic [31:0] value;
         logic [15:0] unmapped [9] = '{16'h0007, 16'h00FF, 16'h1009, 16'h10FF, 16'h1400, 16'h2000, 16'h8001, 16'hFFFF, 16'h1F03};
         power_up();
-        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0001);
+        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0002);
         expect_register(SEQ_CONTROL, 32'hFFFFFFFF, 32'h0);
         expect_register(TRACES_PER_STEP, 32'hFFFFFFFF, 32'h2);
         expect_register(TRIGGER_INTERVAL, 32'hFFFFFFFF, 32'h400);
@@ -1040,7 +1042,7 @@ module sacc_tb;
         adc_rst_n = '1;
         wait_core(4);
 
-        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0001);
+        expect_register(BLOCK_ID, 32'hFFFFFFFF, 32'h5ACC0002);
         expect_register(TRACES_PER_STEP, 32'hFFFFFFFF, 32'h2);
         for (int ch = 0; ch < 4; ch++) begin
             configure_channel(ch, 0, 0, ch);
