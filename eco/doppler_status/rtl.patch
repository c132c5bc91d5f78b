--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -28,7 +28,10 @@
   input  logic         mem_accept,
 
   input  logic         started,
-  input  logic [15:0]  released
+  input  logic [15:0]  released,
+  input  logic [6:0]   doppler_index,
+  input  logic [11:0]  doppler_gain,
+  input  logic         doppler_updated
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4743_4531;
@@ -38,6 +41,7 @@
   localparam logic [13:0] WORD_SYMBOL = 14'd2;
   localparam logic [13:0] WORD_SEED = 14'd3;
   localparam logic [13:0] WORD_STATUS = 14'd4;
+  localparam logic [13:0] WORD_DOPPLER = 14'd5;
   localparam logic [13:0] WORD_TABLE_DATA0 = 14'd8;
   localparam logic [13:0] WORD_TABLE_DATA1 = 14'd9;
   localparam logic [13:0] WORD_TABLE_DATA2 = 14'd10;
@@ -58,6 +62,9 @@
   logic         status_in_reset;
   logic         status_started;
   logic [15:0]  status_released;
+  logic [6:0]   status_index;
+  logic [11:0]  status_gain;
+  logic         status_updated;
 
   logic [13:0]  write_word;
   logic [31:0]  write_mask;
@@ -84,7 +91,7 @@
 
   always_comb begin
     case (write_word)
-      WORD_ID, WORD_CTRL, WORD_SYMBOL, WORD_SEED, WORD_STATUS,
+      WORD_ID, WORD_CTRL, WORD_SYMBOL, WORD_SEED, WORD_STATUS, WORD_DOPPLER,
       WORD_TABLE_DATA0, WORD_TABLE_DATA1, WORD_TABLE_DATA2, WORD_TABLE_DATA3, WORD_TABLE_WRITE,
       WORD_WIENER_DATA0, WORD_WIENER_DATA1, WORD_WIENER_WRITE: write_mapped = 1'b1;
       default: write_mapped = 1'b0;
@@ -152,6 +159,9 @@
     status_in_reset <= core_in_reset;
     status_started <= started;
     status_released <= released;
+    status_index <= doppler_index;
+    status_gain <= doppler_gain;
+    status_updated <= doppler_updated;
   end
 
   // read mux
@@ -166,6 +176,7 @@
       WORD_SYMBOL: read_data = symbol_value;
       WORD_SEED: read_data = {1'b0, dmrs_seed};
       WORD_STATUS: read_data = {status_released, 13'd0, mem_pending, status_started, status_in_reset};
+      WORD_DOPPLER: read_data = {status_updated, 3'd0, status_gain, 9'd0, status_index};
       WORD_TABLE_DATA0: read_data = table_data[31:0];
       WORD_TABLE_DATA1: read_data = table_data[63:32];
       WORD_TABLE_DATA2: read_data = table_data[95:64];
--- a/rtl/doppler_estimator.sv
+++ b/rtl/doppler_estimator.sv
@@ -16,7 +16,11 @@
   output logic         lookup_start,
   output logic [6:0]   lookup_index,
   output logic [11:0]  lookup_gain,
-  input  logic         lookup_done
+  input  logic         lookup_done,
+
+  output logic [6:0]   last_index,
+  output logic [11:0]  last_gain,
+  output logic         updated
 );
 
   localparam int ACC = 48;
@@ -337,6 +341,19 @@
     end
   end
 
+  // index and gain of the last update, taken together as it ends
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_index <= 7'd0;
+      last_gain <= 12'd0;
+      updated <= 1'b0;
+    end else if (state == LOOKUP && lookup_done) begin
+      last_index <= lookup_index;
+      last_gain <= lookup_gain;
+      updated <= 1'b1;
+    end
+  end
+
   // restoring divider, one quotient bit per cycle after a saturation test
   always_ff @(posedge clk) begin
     if (snapshot) begin
--- a/rtl/gondomar.sv
+++ b/rtl/gondomar.sv
@@ -74,6 +74,9 @@
   logic         wiener_accept;
   logic         started;
   logic [15:0]  released;
+  logic [6:0]   doppler_index;
+  logic [11:0]  doppler_gain;
+  logic         doppler_updated;
 
   axi_lite_slave u_axi_lite_slave (
     .cfg_clk      (cfg_clk),
@@ -131,7 +134,10 @@
     .mem_data      (mem_data),
     .mem_accept    (table_accept | wiener_accept),
     .started       (started),
-    .released      (released)
+    .released      (released),
+    .doppler_index (doppler_index),
+    .doppler_gain  (doppler_gain),
+    .doppler_updated (doppler_updated)
   );
 
   // fft input
@@ -210,7 +216,10 @@
     .lookup_start   (lookup_start),
     .lookup_index   (lookup_index),
     .lookup_gain    (lookup_gain),
-    .lookup_done    (lookup_done)
+    .lookup_done    (lookup_done),
+    .last_index     (doppler_index),
+    .last_gain      (doppler_gain),
+    .updated        (doppler_updated)
   );
 
   sram_128x64 u_dmrs_corr (
