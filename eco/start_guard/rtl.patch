diff -ru a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -28,6 +28,7 @@
   input  logic         mem_accept,
 
   input  logic         started,
+  input  logic         receiving,
   input  logic [15:0]  released,
   input  logic [6:0]   doppler_index,
   input  logic [11:0]  doppler_gain,
@@ -61,6 +62,7 @@
   logic         core_in_reset;
   logic         status_in_reset;
   logic         status_started;
+  logic         status_receiving;
   logic [15:0]  status_released;
   logic [6:0]   status_index;
   logic [11:0]  status_gain;
@@ -75,6 +77,7 @@
   logic         write_command;
   logic         write_memory;
   logic         symbol_bad;
+  logic         start_refused;
   logic         write_done;
   logic [13:0]  read_word;
 
@@ -101,7 +104,11 @@
   assign write_command = (write_word == WORD_CTRL) || (write_word == WORD_TABLE_WRITE) || (write_word == WORD_WIENER_WRITE);
   assign write_memory = ((write_word == WORD_TABLE_WRITE) || (write_word == WORD_WIENER_WRITE)) && write_strobe[0];
 
-  assign write_error = ~write_mapped | ((write_word == WORD_SYMBOL) & symbol_bad) | (write_command & core_in_reset);
+  // a START while a symbol is being received, by the one copy that STATUS bit 3 reads, is refused
+  assign start_refused = (write_word == WORD_CTRL) & write_strobe[0] & write_data[0] & status_receiving;
+
+  assign write_error = ~write_mapped | ((write_word == WORD_SYMBOL) & symbol_bad) | (write_command & core_in_reset) |
+                       start_refused;
 
   // a second memory write holds its response until the first is written
   assign write_ready = ~(write_memory & ~core_in_reset & mem_pending);
@@ -158,6 +165,7 @@
   always_ff @(posedge cfg_clk) begin
     status_in_reset <= core_in_reset;
     status_started <= started;
+    status_receiving <= receiving;
     status_released <= released;
     status_index <= doppler_index;
     status_gain <= doppler_gain;
@@ -175,7 +183,7 @@
       WORD_CTRL: read_data = 32'd0;
       WORD_SYMBOL: read_data = symbol_value;
       WORD_SEED: read_data = {1'b0, dmrs_seed};
-      WORD_STATUS: read_data = {status_released, 13'd0, mem_pending, status_started, status_in_reset};
+      WORD_STATUS: read_data = {status_released, 12'd0, status_receiving, mem_pending, status_started, status_in_reset};
       WORD_DOPPLER: read_data = {status_updated, 3'd0, status_gain, 9'd0, status_index};
       WORD_TABLE_DATA0: read_data = table_data[31:0];
       WORD_TABLE_DATA1: read_data = table_data[63:32];
diff -ru a/rtl/gondomar.sv b/rtl/gondomar.sv
--- a/rtl/gondomar.sv
+++ b/rtl/gondomar.sv
@@ -73,6 +73,7 @@
   logic         table_accept;
   logic         wiener_accept;
   logic         started;
+  logic         receiving;
   logic [15:0]  released;
   logic [6:0]   doppler_index;
   logic [11:0]  doppler_gain;
@@ -134,6 +135,7 @@
     .mem_data      (mem_data),
     .mem_accept    (table_accept | wiener_accept),
     .started       (started),
+    .receiving     (receiving),
     .released      (released),
     .doppler_index (doppler_index),
     .doppler_gain  (doppler_gain),
@@ -171,7 +173,8 @@
     .out_comb      (slice_comb),
     .out_seed      (slice_seed),
     .out_buffer    (slice_buffer),
-    .started       (started)
+    .started       (started),
+    .receiving     (receiving)
   );
 
   // doppler update and memories
diff -ru a/rtl/input_slice.sv b/rtl/input_slice.sv
--- a/rtl/input_slice.sv
+++ b/rtl/input_slice.sv
@@ -21,7 +21,8 @@
   output logic        out_comb,
   output logic [30:0] out_seed,
   output logic        out_buffer,
-  output logic        started
+  output logic        started,
+  output logic        receiving
 );
 
   logic        beat_valid;
@@ -32,6 +33,7 @@
 
   logic        take;
   logic        first;
+  logic        arm;
   logic [11:0] symbol_tones;
   logic [11:0] left_next;
   logic [1:0]  free_next;
@@ -56,9 +58,16 @@
   assign first = take & (left == 12'd0);
   assign symbol_tones = {cfg_num_rb, 3'd0} + {1'b0, cfg_num_rb, 2'd0};
 
+  // START arms the input once: once started, a START changes nothing here
+  assign arm = start & ~started;
+
+  // a symbol is being received while tones of it are left to count, from the edge after its
+  // first beat is accepted to the edge after its last
+  assign receiving = left != 12'd0;
+
   always_comb begin
     left_next = left;
-    if (start) begin
+    if (arm) begin
       left_next = 12'd0;
     end else if (first) begin
       left_next = symbol_tones - 12'd1;
@@ -68,7 +77,7 @@
   end
 
   assign free_next = free - {1'b0, first} + {1'b0, buffer_return};
-  assign started_next = started | start;
+  assign started_next = started | arm;
 
   // fft_valid selects the next fft_ready, so the beat that ends a symbol
   // drops ready in the same edge when no buffer is free and no beat is ever
