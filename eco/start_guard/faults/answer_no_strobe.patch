deliberate test bug: (c) the START answer ignores axi_wstrb[0]: a CTRL write with START = 1 and without strobe 0 answers SLVERR while receiving
(a fault for the start_guard bench, never to be applied to the design)

--- a/build/gondomar_start_guard/source/rtl/config_registers.sv
+++ b/build/gondomar_start_guard/source/rtl/config_registers.sv
@@ -105,7 +105,7 @@
   assign write_memory = ((write_word == WORD_TABLE_WRITE) || (write_word == WORD_WIENER_WRITE)) && write_strobe[0];
 
   // a START while a symbol is being received, by the one copy that STATUS bit 3 reads, is refused
-  assign start_refused = (write_word == WORD_CTRL) & write_strobe[0] & write_data[0] & status_receiving;
+  assign start_refused = (write_word == WORD_CTRL) & write_data[0] & status_receiving;
 
   assign write_error = ~write_mapped | ((write_word == WORD_SYMBOL) & symbol_bad) | (write_command & core_in_reset) |
                        start_refused;
