deliberate test bug: (a) the START answer uses the receiving copy through one more cfg_clk register, so SLVERR comes one cfg_clk edge late while STATUS bit 3 keeps the copy sampled at the accepting edge
(a fault for the start_guard bench, never to be applied to the design)

--- a/build/gondomar_start_guard/source/rtl/config_registers.sv
+++ b/build/gondomar_start_guard/source/rtl/config_registers.sv
@@ -63,6 +63,7 @@
   logic         status_in_reset;
   logic         status_started;
   logic         status_receiving;
+  logic         status_receiving_late;
   logic [15:0]  status_released;
   logic [6:0]   status_index;
   logic [11:0]  status_gain;
@@ -105,7 +106,7 @@
   assign write_memory = ((write_word == WORD_TABLE_WRITE) || (write_word == WORD_WIENER_WRITE)) && write_strobe[0];
 
   // a START while a symbol is being received, by the one copy that STATUS bit 3 reads, is refused
-  assign start_refused = (write_word == WORD_CTRL) & write_strobe[0] & write_data[0] & status_receiving;
+  assign start_refused = (write_word == WORD_CTRL) & write_strobe[0] & write_data[0] & status_receiving_late;
 
   assign write_error = ~write_mapped | ((write_word == WORD_SYMBOL) & symbol_bad) | (write_command & core_in_reset) |
                        start_refused;
@@ -166,6 +167,7 @@
     status_in_reset <= core_in_reset;
     status_started <= started;
     status_receiving <= receiving;
+    status_receiving_late <= status_receiving;
     status_released <= released;
     status_index <= doppler_index;
     status_gain <= doppler_gain;
