--- a/tb/gondomar_tb.sv
+++ b/tb/gondomar_tb.sv
@@ -212,6 +212,16 @@
   longint last_ar_cycle = 0;
   int memory_writes = 0;
 
+  // receiving state of release 1.4, rebuilt from the fft port: F and L of every symbol as clk edge
+  // numbers (the value of cycle just before the edge), L = -1 while the symbol is open, and a symbol
+  // cut by a core reset ends, for the rule, at the edge before the one that takes the reset values
+  longint rx_first [$];
+  longint rx_last [$];
+  bit rx_cut [$];
+  // core_held after each clk edge, by edge number mod 64; a write's answer is judged within a few
+  // cfg_clk cycles of its edge, well inside that history
+  logic held_ring [64];
+
   // symbol plan shared by the source and the settings writer
   typedef struct packed {
     logic [8:0] num_rb;
@@ -344,6 +354,9 @@
       monitor_settings = mirror_settings();
       monitor_tones = 12 * int'(monitor_settings.num_rb);
       symbols_begun++;
+      rx_first.push_back(cycle);
+      rx_last.push_back(-1);
+      rx_cut.push_back(1'b0);
       while (pending_symbol.size() > 0 && pending_symbol[0] + 2 < symbols_begun) begin
         void'(pending_symbol.pop_front());
         void'(pending_half.pop_front());
@@ -352,6 +365,7 @@
     model.put_tone(monitor_tone, fft_data);
     monitor_tone++;
     if (monitor_tone == monitor_tones) begin
+      rx_last[rx_last.size() - 1] = cycle;
       monitor_tone = 0;
       complete_pending = 1'b1;
       complete_settings = monitor_settings;
@@ -446,6 +460,10 @@
         model.reset_core();
         core_resets++;
         core_reset_cycle = cycle;
+        if (rx_last.size() > 0 && rx_last[rx_last.size() - 1] < 0) begin
+          rx_last[rx_last.size() - 1] = cycle - 1;
+          rx_cut[rx_cut.size() - 1] = 1'b1;
+        end
         started = 1'b0;
         monitor_tone = 0;
         current_output_symbol = -1;
@@ -460,6 +478,7 @@
     if (core_first_cycle)
       core_release_cycle = cycle;
     core_held = next_held;
+    held_ring[int'(cycle % 64)] = next_held;
     core_sync = {core_sync[0], rst_n};
   end
 
@@ -590,12 +609,60 @@
     while (cfg_clk !== 1'b0);
   endtask
 
+  // the copy of the receiving state sampled at cfg_clk edge t (release 1.4): 1 exactly when
+  // F + 2 <= t <= L + 1 for some symbol, and only the latest symbol with F + 2 <= t can give it
+  function automatic logic receiving_copy(longint t);
+    for (int i = rx_first.size() - 1; i >= 0; i--)
+      if (rx_first[i] + 2 <= t)
+        return rx_last[i] < 0 || t <= rx_last[i] + 1;
+    return 1'b0;
+  endfunction
+
+  // the symbols next to edge t, for messages
+  function automatic string receiving_context(longint t);
+    string text;
+    text = "no symbol";
+    for (int i = rx_first.size() - 1; i >= 0; i--)
+      if (rx_first[i] <= t + 4) begin
+        text = $sformatf("symbol F %0d L %s%s", rx_first[i], edge_text(rx_last[i]), rx_cut[i] ? " (cut by a core reset)" : "");
+        if (i > 0)
+          text = $sformatf("%s, previous F %0d L %s", text, rx_first[i - 1], edge_text(rx_last[i - 1]));
+        break;
+      end
+    return text;
+  endfunction
+
+  function automatic string edge_text(longint e);
+    return (e < 0) ? "not yet" : $sformatf("%0d", e);
+  endfunction
+
+  // 0 when the core is out of reset at every clk edge from t - 2 to t + 2, 1 when it is in reset at
+  // all of them, 2 next to an edge where it enters or leaves reset
+  function automatic int reset_near(longint t);
+    int count;
+    count = 0;
+    for (longint e = t - 2; e <= t + 2; e++)
+      if (held_ring[int'(e % 64)])
+        count++;
+    return (count == 0) ? 0 : ((count == 5) ? 1 : 2);
+  endfunction
+
+  // a miss of a rule that release 1.4 names (START answer, STATUS bit 3)
+  task automatic change_fail(input string message);
+    fail(message);
+    $error("%s", message);
+  endtask
+
+  // a write's answer; accepted is the clk edge that takes the later of its address and data beats,
+  // asked for once its response is in, so that the core's reset state is known around that edge
   function automatic logic [1:0] expected_write_response(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
-                                                        output logic either);
+                                                        input longint accepted, output logic either);
     logic [15:0] word;
     logic [31:0] merged;
+    logic held;
     word = {address[15:2], 2'b00};
     either = 1'b0;
+    held = held_ring[int'(accepted % 64)];
     case (word)
       ADDR_ID, ADDR_STATUS: begin
         either = 1'b1;
@@ -604,9 +671,17 @@
       ADDR_DOPPLER:
         return OKAY;
       ADDR_CTRL, ADDR_TABLE_WRITE, ADDR_WIENER_WRITE: begin
-        if (core_held && !strobe[0])
+        if (held && !strobe[0])
+          either = 1'b1;
+        // release 1.4: a START accepted while the copy of the receiving state is 1 is refused; the
+        // specification fixes no edge for a START next to the core entering or leaving reset
+        if (word == ADDR_CTRL && strobe[0] && data[0] && receiving_copy(accepted)) begin
+          either = 1'b0;
+          return SLVERR;
+        end
+        if (word == ADDR_CTRL && reset_near(accepted) == 2)
           either = 1'b1;
-        return core_held ? SLVERR : OKAY;
+        return held ? SLVERR : OKAY;
       end
       ADDR_SYMBOL: begin
         merged = strobe_merge(mirror_symbol, data, strobe);
@@ -628,7 +703,8 @@
       return;
     case (word)
       ADDR_CTRL:
-        if (strobe[0] && data[0]) begin
+        // release 1.4: a START arms the input once and changes nothing while it is started
+        if (strobe[0] && data[0] && !started) begin
           started = 1'b1;
           monitor_tone = 0;
         end
@@ -663,6 +739,9 @@
     logic either;
     logic [15:0] word;
     int resets;
+    int core_before;
+    logic start_window;
+    longint accepted;
     word = {address[15:2], 2'b00};
     while (write_busy)
       @(posedge cfg_clk);
@@ -670,9 +749,12 @@
     drive_edge();
     dropped = 1'b0;
     resets = cfg_resets;
+    core_before = core_resets;
     if (word == ADDR_SYMBOL || word == ADDR_SEED)
       settings_busy = 1'b1;
-    if (word == ADDR_CTRL)
+    // release 1.4: only a CTRL write that may arm the input keeps the source's beats away
+    start_window = word == ADDR_CTRL && !started;
+    if (start_window)
       start_busy = 1'b1;
     fork
       begin
@@ -704,7 +786,7 @@
         axi_wstrb = 4'(draw(bus_lcg));
       end
     join
-    expected = expected_write_response(address, data, strobe, either);
+    accepted = (last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle;
     for (int i = 0; i < b_delay && resets == cfg_resets; i++)
       cfg_drive_edge();
     if (resets == cfg_resets) begin
@@ -714,6 +796,7 @@
       while (axi_bvalid !== 1'b1 && resets == cfg_resets);
     end
     response = axi_bresp;
+    expected = expected_write_response(address, data, strobe, accepted, either);
     cfg_drive_edge();
     axi_bready = 1'b0;
     if (resets != cfg_resets) begin
@@ -722,16 +805,24 @@
       axi_wvalid = 1'b0;
     end
     else begin
-      if (response !== expected && !(either && (response === OKAY || response === SLVERR)))
-        fail($sformatf("write %h data %h strobe %b answered %b, expected %b", address, data, strobe, response, expected));
-      else
+      if (response !== expected && !(either && (response === OKAY || response === SLVERR))) begin
+        if (word == ADDR_CTRL)
+          change_fail($sformatf("CTRL write data %h strobe %b accepted at edge %0d answered %b, expected %b: receiving copy %b, core reset %0d, %s",
+                                data, strobe, accepted, response, expected, receiving_copy(accepted), reset_near(accepted),
+                                receiving_context(accepted)));
+        else
+          fail($sformatf("write %h data %h strobe %b answered %b, expected %b", address, data, strobe, response, expected));
+      end
+      // a CTRL write across the edge where a core reset acts leaves the input as the reset does
+      else if (!(word == ADDR_CTRL && core_resets != core_before)) begin
         apply_write(address, data, strobe, response);
+      end
     end
     if (word == ADDR_SYMBOL || word == ADDR_SEED) begin
       settings_busy = 1'b0;
       settings_window_until = cycle + 4;
     end
-    if (word == ADDR_CTRL) begin
+    if (start_window) begin
       start_busy = 1'b0;
       start_window_until = cycle + 4;
     end
@@ -744,7 +835,8 @@
     axi_write_timed(address, data, strobe, 0, 0, 0, response, dropped);
   endtask
 
-  function automatic logic [31:0] expected_read(logic [15:0] address, output logic [1:0] response, output logic [31:0] mask);
+  function automatic logic [31:0] expected_read(logic [15:0] address, input longint accepted, output logic [1:0] response,
+                                                output logic [31:0] mask);
     logic [15:0] word;
     word = {address[15:2], 2'b00};
     response = OKAY;
@@ -755,8 +847,9 @@
       ADDR_SYMBOL: return mirror_symbol;
       ADDR_SEED: return mirror_seed;
       ADDR_STATUS: begin
+        // bit 3 (release 1.4) shows the copy of the receiving state sampled at the read's edge
         mask = 32'h0000_FFF8;
-        return '0;
+        return {28'd0, receiving_copy(accepted), 3'd0};
       end
       ADDR_DOPPLER: begin
         // known here only until the first symbol after a core reset, the DOPPLER checks cover the rest
@@ -793,7 +886,7 @@
       cfg_sample();
     while (axi_arready !== 1'b1 && resets == cfg_resets);
     last_ar_cycle = cycle;
-    expected = expected_read(address, expected_response, mask);
+    expected = expected_read(address, last_ar_cycle, expected_response, mask);
     cfg_drive_edge();
     axi_arvalid = 1'b0;
     axi_araddr = 16'(draw(bus_lcg));
@@ -813,6 +906,10 @@
       dropped = 1'b1;
       axi_arvalid = 1'b0;
     end
+    else if (response === expected_response && ((data ^ expected) & mask) === 32'h0000_0008) begin
+      change_fail($sformatf("STATUS read accepted at edge %0d shows bit 3 (receiving) %b, expected %b: %s",
+                            last_ar_cycle, data[3], expected[3], receiving_context(last_ar_cycle)));
+    end
     else if (response !== expected_response || (data & mask) !== (expected & mask)) begin
       fail($sformatf("read %h gave %h resp %b, expected %h resp %b", address, data, response, expected, expected_response));
     end
@@ -828,7 +925,7 @@
   task automatic check_status(input logic in_reset, input logic expect_started, input logic idle = 1'b1);
     logic [31:0] value;
     axi_read(ADDR_STATUS, value);
-    if (value[0] !== in_reset || value[1] !== expect_started || (idle && value[2] !== 1'b0) || value[15:3] !== '0)
+    if (value[0] !== in_reset || value[1] !== expect_started || (idle && value[2] !== 1'b0) || value[15:4] !== '0)
       fail($sformatf("STATUS %h, expected reset %b started %b", value, in_reset, expect_started));
     if (idle && !in_reset && value[31:16] !== 16'(model.symbol_index))
       fail($sformatf("STATUS released count %0d, expected %0d", value[31:16], model.symbol_index));
@@ -2076,6 +2173,330 @@
         bench_fault($sformatf("no DOPPLER read %0d cycles from a core reset", offset));
   endtask
 
+  // START guard (release 1.4): while symbols stream, with and without gaps and back to back, one
+  // process writes CTRL and another reads STATUS as fast as the one write and one read at a time
+  // allow, at random phases, so that over the run the accepting edges cover every cfg_clk edge from
+  // two cycles before a symbol's first beat to two after its last; each answer and each bit 3 is
+  // checked against the copy rebuilt from the F and L edges seen on the fft port, and every output
+  // tone against the model
+  logic [63:0] guard_write_lcg = 64'd7;
+  logic [63:0] guard_read_lcg = 64'd8;
+  logic hammer_on = 1'b0;
+  logic hammer_pause = 1'b0;
+  logic hammer_writing = 1'b0;
+  longint guard_write_edge [$];
+  int guard_write_kind [$];
+  int guard_write_reset [$];
+  logic [1:0] guard_write_response [$];
+  longint guard_read_edge [$];
+  int guard_read_reset [$];
+  logic guard_read_bit [$];
+  logic [1:0] pair_write [longint];
+  logic pair_read [longint];
+  int pairs_agreed [2];
+  longint guard_arm_edge [$];
+
+  // a START and a STATUS read accepted at the same edge agree, out of reset
+  task automatic pair_check(input longint t);
+    if (pair_write.exists(t) && pair_read.exists(t)) begin
+      if (pair_read[t] !== (pair_write[t] === SLVERR))
+        change_fail($sformatf("STATUS bit 3 %b and START answer %b accepted at the same edge %0d disagree: %s",
+                              pair_read[t], pair_write[t], t, receiving_context(t)));
+      else
+        pairs_agreed[pair_read[t] ? 1 : 0]++;
+      pair_write.delete(t);
+      pair_read.delete(t);
+    end
+  endtask
+
+  task automatic guard_writer();
+    logic [1:0] response;
+    logic dropped;
+    logic [31:0] data;
+    logic [3:0] strobe;
+    logic was_started;
+    int kind;
+    int pick;
+    longint accepted;
+    while (hammer_on) begin
+      if (hammer_pause) begin
+        @(posedge cfg_clk);
+      end
+      else begin
+        // kind 0 START, 1 START = 0, 2 START = 1 without axi_wstrb[0]; the other bits are ignored
+        pick = draw_range(guard_write_lcg, 0, 9);
+        data = draw(guard_write_lcg);
+        strobe = 4'(draw(guard_write_lcg));
+        kind = (pick < 7) ? 0 : ((pick < 8) ? 1 : 2);
+        data[0] = kind != 1;
+        strobe[0] = kind != 2;
+        was_started = started;
+        hammer_writing = 1'b1;
+        axi_write_timed(ADDR_CTRL + 16'(draw_range(guard_write_lcg, 0, 3)), data, strobe,
+                        draw_range(guard_write_lcg, 0, 3) / 2, draw_range(guard_write_lcg, 0, 3) / 2, 0, response, dropped);
+        hammer_writing = 1'b0;
+        accepted = (last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle;
+        guard_write_edge.push_back(accepted);
+        guard_write_kind.push_back(kind);
+        guard_write_reset.push_back(reset_near(accepted));
+        guard_write_response.push_back(response);
+        if (kind == 0 && !was_started && started)
+          guard_arm_edge.push_back(accepted);
+        if (kind == 0 && reset_near(accepted) == 0) begin
+          pair_write[accepted] = response;
+          pair_check(accepted);
+        end
+        // the bus is left for a cycle to the settings writer when it has a symbol to prepare
+        if (settings_index < plan.size() && source_first_beats >= settings_index) begin
+          @(posedge cfg_clk);
+          #(period_ns / 8.0);
+        end
+        repeat (draw_range(guard_write_lcg, 0, 3) / 2)
+          @(posedge cfg_clk);
+      end
+    end
+  endtask
+
+  task automatic guard_reader();
+    logic [31:0] value;
+    logic [1:0] response;
+    logic dropped;
+    while (hammer_on) begin
+      axi_read_timed(ADDR_STATUS + 16'(draw_range(guard_read_lcg, 0, 3)), 0, value, response, dropped);
+      guard_read_edge.push_back(last_ar_cycle);
+      guard_read_bit.push_back(value[3]);
+      guard_read_reset.push_back(reset_near(last_ar_cycle));
+      if (reset_near(last_ar_cycle) == 0) begin
+        pair_read[last_ar_cycle] = value[3];
+        pair_check(last_ar_cycle);
+      end
+      repeat (draw_range(guard_read_lcg, 0, 3) / 2)
+        @(posedge cfg_clk);
+    end
+  endtask
+
+  // symbols in runs of equal settings, so that the source goes on to the next symbol at once
+  task automatic add_guard_run(input int num_rb, input int count, input int duty);
+    plan_entry_t entry;
+    entry = make_entry(num_rb, draw_range(plan_lcg, 0, 3) != 0, duty);
+    for (int i = 0; i < count; i++)
+      plan.push_back(entry);
+  endtask
+
+  // edges L + 1 to L + 3 of the last two symbols, when they were back to back, met by a START or a read
+  bit gapless_write [int];
+  bit gapless_read [int];
+
+  function automatic void gapless_mark();
+    int n;
+    longint last;
+    n = rx_first.size();
+    if (n < 2 || rx_cut[n - 2] || rx_first[n - 1] != rx_last[n - 2] + 1)
+      return;
+    last = rx_last[n - 2];
+    for (int w = guard_write_edge.size() - 1; w >= 0 && guard_write_edge[w] >= last - 8; w--)
+      if (guard_write_kind[w] == 0 && guard_write_edge[w] - last >= 1 && guard_write_edge[w] - last <= 3)
+        gapless_write[int'(guard_write_edge[w] - last)] = 1'b1;
+    for (int r = guard_read_edge.size() - 1; r >= 0 && guard_read_edge[r] >= last - 8; r--)
+      if (guard_read_edge[r] - last >= 1 && guard_read_edge[r] - last <= 3)
+        gapless_read[int'(guard_read_edge[r] - last)] = 1'b1;
+  endfunction
+
+  function automatic logic gapless_covered();
+    return gapless_write.size() == 3 && gapless_read.size() == 3;
+  endfunction
+
+  task automatic wait_armed();
+    while (!started || start_busy || cycle < start_window_until)
+      @(posedge clk);
+  endtask
+
+  task automatic guard_sequence();
+    int sizes [8];
+    longint release_edge;
+    sizes = '{1, 2, 3, 1, 2, 4, 1, 3};
+
+    step("STARTs and STATUS reads around symbols");
+    for (int r = 0; r < 8; r++)
+      add_guard_run(sizes[r], 3, (r % 4 == 3) ? 11 : 16);
+    release_source();
+    wait_source_idle();
+
+    // two symbols back to back need both grid buffers free when the first begins, and a release at
+    // either clk edge of a cfg_clk cycle puts their F and L at either phase of cfg_clk
+    step("back-to-back pairs");
+    for (int p = 0; p < 120 && (p < 24 || !gapless_covered()); p++) begin
+      add_guard_run(1 + p % 3, 2, 16);
+      plan[plan.size() - 1].hold_after = 1'b1;
+      while (settings_done < plan.size() - 1 || settings_busy || cycle < settings_window_until)
+        @(posedge clk);
+      wait_cycles(draw_range(plan_lcg, 0, 1));
+      release_source();
+      wait_drained(8);
+      wait_cycles(40);
+      gapless_mark();
+    end
+
+    step("core reset in the middle of a symbol, STARTs during it");
+    add_guard_run(4, 1, 16);
+    plan[plan.size() - 1].hold_after = 1'b1;
+    release_source();
+    while (!(source_first_beats == plan.size() && fft_tag >= 20))
+      @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(40);
+    hammer_pause = 1'b1;
+    while (hammer_writing)
+      @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // the source ends the cut symbol, whose beats are discarded, and the next START arms the input
+    wait_source_idle();
+    hammer_pause = 1'b0;
+    wait_armed();
+    for (int r = 0; r < 3; r++)
+      add_guard_run(sizes[(r + 2) % 8], 3, 16);
+    plan[plan.size() - 1].hold_after = 1'b1;
+    release_source();
+    wait_source_idle();
+
+    step("core reset while the source is idle, STARTs through it and just after it");
+    wait_cycles(draw_range(plan_lcg, 0, 30));
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(40 + draw_range(plan_lcg, 0, 3));
+    @(negedge clk);
+    rst_n = 1'b1;
+    while (core_held)
+      @(posedge clk);
+    release_edge = core_release_cycle;
+    wait_armed();
+    if (guard_arm_edge.size() != 2 || guard_arm_edge[1] > release_edge + 40)
+      change_fail($sformatf("no START armed the input within 40 edges of the core leaving reset at edge %0d", release_edge));
+    else
+      $display("start_guard: the START at edge %0d armed the input, %0d edges after the core left reset",
+               guard_arm_edge[1], guard_arm_edge[1] - release_edge);
+    for (int r = 0; r < 3; r++)
+      add_guard_run(sizes[(r + 5) % 8], 3, (r == 1) ? 11 : 16);
+    release_source();
+    wait_source_idle();
+    hammer_on = 1'b0;
+  endtask
+
+  // every offset of an accepting edge from F and from L, both readings of back-to-back symbols,
+  // and the START answers that the change names
+  task automatic guard_coverage();
+    int write_first [int];
+    int write_last [int];
+    int write_gapless [int];
+    int read_first [int];
+    int read_last [int];
+    int read_gapless [int];
+    string text;
+    int in_reset;
+    int kinds_receiving [3];
+    int refused;
+    int gapless;
+    for (int k = 0; k < 3; k++)
+      kinds_receiving[k] = 0;
+    in_reset = 0;
+    refused = 0;
+    gapless = 0;
+    for (int i = 0; i + 1 < rx_first.size(); i++)
+      if (!rx_cut[i] && rx_first[i + 1] == rx_last[i] + 1)
+        gapless++;
+    foreach (guard_write_edge[w]) begin
+      longint t;
+      t = guard_write_edge[w];
+      if (guard_write_reset[w] == 1 && guard_write_kind[w] == 0)
+        in_reset++;
+      if (guard_write_reset[w] != 0)
+        continue;
+      if (receiving_copy(t))
+        kinds_receiving[guard_write_kind[w]]++;
+      if (guard_write_kind[w] != 0)
+        continue;
+      if (guard_write_response[w] === SLVERR)
+        refused++;
+      foreach (rx_first[i]) begin
+        if (t - rx_first[i] >= -4 && t - rx_first[i] <= 4)
+          write_first[int'(t - rx_first[i])]++;
+        if (!rx_cut[i] && t - rx_last[i] >= -4 && t - rx_last[i] <= 4)
+          write_last[int'(t - rx_last[i])]++;
+        if (!rx_cut[i] && i + 1 < rx_first.size() && rx_first[i + 1] == rx_last[i] + 1 && t - rx_last[i] >= 1 &&
+            t - rx_last[i] <= 3)
+          write_gapless[int'(t - rx_last[i])]++;
+      end
+    end
+    foreach (guard_read_edge[r]) begin
+      longint t;
+      t = guard_read_edge[r];
+      if (guard_read_reset[r] != 0)
+        continue;
+      foreach (rx_first[i]) begin
+        if (t - rx_first[i] >= -4 && t - rx_first[i] <= 4)
+          read_first[int'(t - rx_first[i])]++;
+        if (!rx_cut[i] && t - rx_last[i] >= -4 && t - rx_last[i] <= 4)
+          read_last[int'(t - rx_last[i])]++;
+        if (!rx_cut[i] && i + 1 < rx_first.size() && rx_first[i + 1] == rx_last[i] + 1 && t - rx_last[i] >= 1 &&
+            t - rx_last[i] <= 3)
+          read_gapless[int'(t - rx_last[i])]++;
+      end
+    end
+    $display("start_guard: %0d CTRL writes (%0d STARTs refused, %0d in reset), %0d STATUS reads, %0d symbols (%0d back to back), %0d and %0d pairs agreed at bit 3 = 0 and 1",
+             guard_write_edge.size(), refused, in_reset, guard_read_edge.size(), rx_first.size(), gapless,
+             pairs_agreed[0], pairs_agreed[1]);
+    text = "start_guard: STARTs and reads by edge from F, from L, and from L of back-to-back symbols:";
+    for (int d = -4; d <= 4; d++)
+      text = $sformatf("%s F%0d %0d/%0d", text, d, write_first.exists(d) ? write_first[d] : 0, read_first.exists(d) ? read_first[d] : 0);
+    for (int d = -4; d <= 4; d++)
+      text = $sformatf("%s L%0d %0d/%0d", text, d, write_last.exists(d) ? write_last[d] : 0, read_last.exists(d) ? read_last[d] : 0);
+    for (int d = 1; d <= 3; d++)
+      text = $sformatf("%s B%0d %0d/%0d", text, d, write_gapless.exists(d) ? write_gapless[d] : 0, read_gapless.exists(d) ? read_gapless[d] : 0);
+    $display("%s", text);
+    for (int d = -4; d <= 4; d++) begin
+      if (!write_first.exists(d))
+        change_fail($sformatf("coverage: no START accepted at edge F %0d", d));
+      if (!write_last.exists(d))
+        change_fail($sformatf("coverage: no START accepted at edge L %0d", d));
+      if (!read_first.exists(d))
+        change_fail($sformatf("coverage: no STATUS read accepted at edge F %0d", d));
+      if (!read_last.exists(d))
+        change_fail($sformatf("coverage: no STATUS read accepted at edge L %0d", d));
+    end
+    for (int d = 1; d <= 3; d++) begin
+      if (!write_gapless.exists(d))
+        change_fail($sformatf("coverage: no START accepted at edge L + %0d of back-to-back symbols", d));
+      if (!read_gapless.exists(d))
+        change_fail($sformatf("coverage: no STATUS read accepted at edge L + %0d of back-to-back symbols", d));
+    end
+    if (kinds_receiving[1] == 0 || kinds_receiving[2] == 0)
+      change_fail("coverage: no CTRL write with START = 0 or without axi_wstrb[0] while receiving");
+    if (in_reset < 2)
+      change_fail("coverage: fewer than two STARTs inside a core reset");
+    if (pairs_agreed[0] == 0 || pairs_agreed[1] == 0)
+      change_fail("coverage: no STATUS read and START accepted at the same edge on both values of bit 3");
+  endtask
+
+  task automatic run_start_guard();
+    set_channel(0.5);
+    load_memories(0, 127);
+    start_input();
+    guard_write_lcg = lcg_step(64'(seed) ^ 64'h3131_0000_0000_0007);
+    guard_read_lcg = lcg_step(64'(seed) ^ 64'h5757_0000_0000_0008);
+    hammer_on = 1'b1;
+    fork
+      guard_writer();
+      guard_reader();
+      guard_sequence();
+    join
+    wait_drained();
+    guard_coverage();
+    check_status(1'b0, 1'b1);
+  endtask
+
   // main sequence
   initial begin : main
     int cycles_between;
@@ -2089,6 +2510,8 @@
     mirror_wiener[1] = '0;
     for (int i = 0; i < 128; i++)
       rewritten[i] = 1'b0;
+    for (int i = 0; i < 64; i++)
+      held_ring[i] = 1'b0;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
@@ -2106,6 +2529,7 @@
       "reset_cfg": watchdog_cycles = 120000;
       "reset_core": watchdog_cycles = 200000;
       "doppler": watchdog_cycles = 160000;
+      "start_guard": watchdog_cycles = 150000;
       default: watchdog_cycles = 110000;
     endcase
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
@@ -2123,6 +2547,7 @@
       "axi": run_axi();
       "random": run_random();
       "doppler": run_doppler();
+      "start_guard": run_start_guard();
       default: fail({"unknown test ", test_name});
     endcase
 
