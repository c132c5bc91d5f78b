deliberate test bug: (b) STATUS bit 3 reads a second copy, sampled from the receiving state delayed by one clk edge, instead of the copy that decides the START answer
(a fault for the start_guard bench, never to be applied to the design)

--- a/build/gondomar_start_guard/source/rtl/config_registers.sv
+++ b/build/gondomar_start_guard/source/rtl/config_registers.sv
@@ -63,6 +63,8 @@
   logic         status_in_reset;
   logic         status_started;
   logic         status_receiving;
+  logic         receiving_delayed;
+  logic         status_receiving_read;
   logic [15:0]  status_released;
   logic [6:0]   status_index;
   logic [11:0]  status_gain;
@@ -166,6 +168,7 @@
     status_in_reset <= core_in_reset;
     status_started <= started;
     status_receiving <= receiving;
+    status_receiving_read <= receiving_delayed;
     status_released <= released;
     status_index <= doppler_index;
     status_gain <= doppler_gain;
@@ -183,7 +186,7 @@
       WORD_CTRL: read_data = 32'd0;
       WORD_SYMBOL: read_data = symbol_value;
       WORD_SEED: read_data = {1'b0, dmrs_seed};
-      WORD_STATUS: read_data = {status_released, 12'd0, status_receiving, mem_pending, status_started, status_in_reset};
+      WORD_STATUS: read_data = {status_released, 12'd0, status_receiving_read, mem_pending, status_started, status_in_reset};
       WORD_DOPPLER: read_data = {status_updated, 3'd0, status_gain, 9'd0, status_index};
       WORD_TABLE_DATA0: read_data = table_data[31:0];
       WORD_TABLE_DATA1: read_data = table_data[63:32];
@@ -204,6 +207,7 @@
   logic mem_capture;
 
   always_ff @(posedge clk) begin
+    receiving_delayed <= receiving;
     start_seen <= start_launch;
     mem_seen <= mem_launch;
   end
