--- a/model/gondomar_model.sv
+++ b/model/gondomar_model.sv
@@ -97,8 +97,18 @@
     // outcome of the last symbol, for the bench
     logic last_updated;
     int last_u;
+    int last_g0;
     int updates;
 
+    // DOPPLER after each symbol since the core reset, with the first and last clk edge
+    // after the symbol's release that may end its update (0 for a symbol without one)
+    logic [31:0] doppler_word;
+    logic [31:0] doppler_words [$];
+    int end_edge_earliest [$];
+    int end_edge_latest [$];
+    int edge_earliest;
+    int edge_latest;
+
     function new();
       int n;
       logic x1_full [GOLD_SKIP + GOLD_LENGTH + 31];
@@ -148,6 +158,11 @@
       expected_symbols.delete();
       last_updated = 0;
       last_u = 0;
+      last_g0 = 0;
+      doppler_word = '0;
+      doppler_words.delete();
+      end_edge_earliest.delete();
+      end_edge_latest.delete();
     endfunction
 
     function void write_table(int address, logic [127:0] data);
@@ -317,6 +332,9 @@
       last_updated = 0;
       if (settings.dmrs)
         doppler_update(num_rb);
+      doppler_words.push_back(doppler_word);
+      end_edge_earliest.push_back(last_updated ? edge_earliest : 0);
+      end_edge_latest.push_back(last_updated ? edge_latest : 0);
 
       // state into the set of this buffer, for symbol + 2
       for (int j = 0; j < 6; j++) begin
@@ -328,6 +346,17 @@
       symbol_index++;
     endfunction
 
+    // a division that saturates at its first step ends the update early
+    function int end_edge(logic u_saturated, logic g0_saturated);
+      if (u_saturated && g0_saturated)
+        return 24;
+      if (u_saturated)
+        return 36;
+      if (g0_saturated)
+        return 32;
+      return 44;
+    endfunction
+
     function void doppler_update(int num_rb);
       longint corr_re;
       longint corr_im;
@@ -365,11 +394,15 @@
         logic [127:0] profile_1;
         logic [63:0] taps_low;
         logic [63:0] taps_high;
+        logic u_saturated;
+        logic g0_saturated;
 
         u = (corr_re < power) ? (128 * (power - corr_re)) / power : 0;
+        u_saturated = u > 255;
         if (u > 255)
           u = 255;
         g0 = (corr_im > -power) ? (2048 * (power + corr_im)) / power : 0;
+        g0_saturated = g0 > 4095;
         if (g0 > 4095)
           g0 = 4095;
         g1 = 4095 - g0;
@@ -388,7 +421,13 @@
         end
         last_updated = 1;
         last_u = int'(u);
+        last_g0 = int'(g0);
         updates++;
+
+        // an unsaturated u of 255 or g0 of 4095 may also end early, so both edges stay allowed
+        doppler_word = {1'b1, 3'b000, 12'(g0), 9'd0, 7'(u >>> 1)};
+        edge_earliest = end_edge(u == 255, g0 == 4095);
+        edge_latest = end_edge(u_saturated, g0_saturated);
       end
     endfunction
 
