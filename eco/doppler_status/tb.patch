--- a/tb/gondomar_tb.sv
+++ b/tb/gondomar_tb.sv
@@ -8,6 +8,7 @@
   localparam logic [15:0] ADDR_SYMBOL = 16'h008;
   localparam logic [15:0] ADDR_SEED = 16'h00C;
   localparam logic [15:0] ADDR_STATUS = 16'h010;
+  localparam logic [15:0] ADDR_DOPPLER = 16'h014;
   localparam logic [15:0] ADDR_TABLE_DATA = 16'h020;
   localparam logic [15:0] ADDR_TABLE_WRITE = 16'h030;
   localparam logic [15:0] ADDR_WIENER_DATA = 16'h040;
@@ -23,6 +24,16 @@
   // one-cycle core resets in the reset_core run, one per cycle of offset
   localparam int RESET_SWEEP = 300;
 
+  // clk edges from the count of a release to the end of its update, at most
+  localparam int UPDATE_LENGTH = 44;
+
+  // symbols of the doppler run, and its read window each side of an update's end, in cfg_clk cycles
+  localparam int DOPPLER_SYMBOLS = 96;
+  localparam int DOPPLER_WINDOW = 6;
+
+  // cycles between STATUS reads of the background DOPPLER check
+  localparam int WATCH_INTERVAL = 32;
+
   // clocks and resets
   logic clk = 1'b0;
   logic cfg_clk = 1'b0;
@@ -173,6 +184,8 @@
   logic core_reset_seen = 1'b0;
   logic core_first_cycle = 1'b0;
   longint core_release_cycle = 0;
+  int core_resets = 0;
+  longint core_reset_cycle = 0;
 
   // configuration reset as seen by the cfg_clk domain's registers
   logic [1:0] cfg_sync = 2'b11;
@@ -211,6 +224,7 @@
     logic record;
     logic replay;
     logic [1:0] turn;
+    logic [1:0] level;
   } plan_entry_t;
 
   plan_entry_t plan [$];
@@ -430,6 +444,8 @@
     if (next_held) begin
       if (!core_held) begin
         model.reset_core();
+        core_resets++;
+        core_reset_cycle = cycle;
         started = 1'b0;
         monitor_tone = 0;
         current_output_symbol = -1;
@@ -585,6 +601,8 @@
         either = 1'b1;
         return OKAY;
       end
+      ADDR_DOPPLER:
+        return OKAY;
       ADDR_CTRL, ADDR_TABLE_WRITE, ADDR_WIENER_WRITE: begin
         if (core_held && !strobe[0])
           either = 1'b1;
@@ -740,6 +758,12 @@
         mask = 32'h0000_FFF8;
         return '0;
       end
+      ADDR_DOPPLER: begin
+        // known here only until the first symbol after a core reset, the DOPPLER checks cover the rest
+        if (model.symbol_index != 0)
+          mask = '0;
+        return '0;
+      end
       ADDR_TABLE_DATA, ADDR_TABLE_DATA + 4, ADDR_TABLE_DATA + 8, ADDR_TABLE_DATA + 12:
         return mirror_table[(word - ADDR_TABLE_DATA) / 4];
       ADDR_WIENER_DATA, ADDR_WIENER_DATA + 4:
@@ -810,6 +834,91 @@
       fail($sformatf("STATUS released count %0d, expected %0d", value[31:16], model.symbol_index));
   endtask
 
+  function automatic logic [31:0] doppler_after(int count);
+    return (count == 0) ? 32'd0 : model.doppler_words[count - 1];
+  endfunction
+
+  // DOPPLER read at least UPDATE_LENGTH cycles after a STATUS read, and compared only when
+  // a second STATUS read shows the same count, so that exactly those releases have updated it
+  task automatic check_doppler(output logic compared, output int count);
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    logic [31:0] value;
+    logic [31:0] expected;
+    longint status_cycle;
+    longint doppler_cycle;
+    int resets;
+    int cfg_before;
+    compared = 1'b0;
+    resets = core_resets;
+    cfg_before = cfg_resets;
+    axi_read(ADDR_STATUS, status_before);
+    status_cycle = last_ar_cycle;
+    count = int'(status_before[31:16]);
+    while (cycle < status_cycle + UPDATE_LENGTH)
+      @(posedge clk);
+    axi_read(ADDR_DOPPLER, value);
+    doppler_cycle = last_ar_cycle;
+    axi_read(ADDR_STATUS, status_after);
+    if (core_resets != resets || cfg_resets != cfg_before || status_after[31:16] != status_before[31:16] ||
+        doppler_cycle < status_cycle + UPDATE_LENGTH)
+      return;
+    if (count > model.doppler_words.size()) begin
+      fail($sformatf("STATUS counts %0d released symbols, %0d received", count, model.doppler_words.size()));
+      return;
+    end
+    expected = doppler_after(count);
+    if (value !== expected)
+      fail($sformatf("DOPPLER %h after %0d released symbols, expected %h", value, count, expected));
+    compared = 1'b1;
+  endtask
+
+  // background DOPPLER check after each release, in runs whose own reads leave room for it
+  logic doppler_watch = 1'b0;
+  int doppler_seen = -1;
+  int doppler_checks = 0;
+  bit doppler_checked [int];
+
+  initial begin : doppler_watcher
+    logic [31:0] status;
+    logic compared;
+    int count;
+    int resets;
+    resets = 0;
+    forever begin
+      @(posedge cfg_clk);
+      if (resets != core_resets) begin
+        resets = core_resets;
+        doppler_seen = -1;
+      end
+      if (doppler_watch && !core_held && !cfg_held && model.symbol_index != doppler_seen) begin
+        axi_read(ADDR_STATUS, status);
+        if (int'(status[31:16]) != doppler_seen) begin
+          check_doppler(compared, count);
+          if (compared) begin
+            doppler_seen = count;
+            doppler_checks++;
+            doppler_checked[count] = 1'b1;
+          end
+        end
+        else begin
+          wait_cycles(WATCH_INTERVAL);
+        end
+      end
+    end
+  end
+
+  task automatic stop_doppler_watch();
+    int waited;
+    waited = 0;
+    while (doppler_seen != model.symbol_index && waited < 4000) begin
+      @(posedge clk);
+      waited++;
+    end
+    doppler_watch = 1'b0;
+    $display("DOPPLER compared after %0d releases", doppler_checks);
+  endtask
+
   // second write and read offered while the first responses wait for their readies
   task automatic overlap_access(input logic [31:0] first_seed, input logic [31:0] second_seed, input int hold);
     logic [2:0] taken;
@@ -975,6 +1084,7 @@
     entry.record = 1'b0;
     entry.replay = 1'b0;
     entry.turn = 2'd0;
+    entry.level = 2'd0;
     return entry;
   endfunction
 
@@ -1010,6 +1120,16 @@
     return turned;
   endfunction
 
+  // level 1 doubles every antenna's tone and level 2 makes the symbol silent
+  function automatic logic [95:0] level_beat(logic [95:0] beat, logic [1:0] level);
+    logic [95:0] leveled;
+    if (level == 2'd0)
+      return beat;
+    for (int p = 0; p < 8; p++)
+      leveled[12 * p +: 12] = (level == 2'd1) ? clip12(2.0 * signed12(beat[12 * p +: 12])) : 12'd0;
+    return leveled;
+  endfunction
+
   function automatic logic [95:0] make_beat(plan_entry_t entry, int symbol, int tone, inout int pilot);
     logic [95:0] beat;
     real symbol_re;
@@ -1079,7 +1199,7 @@
       if (entry.dmrs)
         pilots.gold_bits(entry.seed, 12 * int'(entry.num_rb));
       for (int k = 0; k < tones; k++) begin
-        beat = turn_beat(make_beat(entry, source_index, k, pilot), entry.turn);
+        beat = level_beat(turn_beat(make_beat(entry, source_index, k, pilot), entry.turn), entry.level);
         while (entry.duty < 16 && draw_range(source_lcg, 0, 15) >= entry.duty) begin
           fft_valid = 1'b0;
           drive_edge();
@@ -1215,15 +1335,21 @@
     set_channel(0.35);
     load_memories(0, 127);
     start_input();
+    doppler_watch = 1'b1;
     for (int s = 0; s < 7; s++)
       add_symbol(273, s % 3 != 1);
     release_source();
     wait_drained();
+    stop_doppler_watch();
+    for (int s = 1; s <= model.symbol_index; s++)
+      if (!doppler_checked.exists(s))
+        bench_fault($sformatf("DOPPLER not compared after release %0d", s));
   endtask
 
   task automatic run_params();
     set_channel(0.6);
     load_memories(0, 127);
+    doppler_watch = 1'b1;
     start_input();
     for (int s = 0; s < 14; s++)
       add_symbol(draw_range(plan_lcg, 30, 40), (s % 2 == 0) || (s % 5 == 3));
@@ -1235,6 +1361,7 @@
     start_input();
     release_source();
     wait_drained();
+    stop_doppler_watch();
   endtask
 
   task automatic run_small_rb();
@@ -1242,6 +1369,7 @@
     sizes = '{1, 2, 21, 22, 24, 273};
     set_channel(0.45);
     load_memories(0, 127);
+    doppler_watch = 1'b1;
     start_input();
     for (int i = 0; i < 6; i++)
       for (int s = 0; s < 3; s++)
@@ -1251,11 +1379,13 @@
     add_symbol(2, 1'b0);
     release_source();
     wait_drained();
+    stop_doppler_watch();
   endtask
 
   task automatic run_numrb_change();
     set_channel(0.5);
     load_memories(0, 127);
+    doppler_watch = 1'b1;
     start_input();
     add_symbol(24, 1'b1);
     add_symbol(24, 1'b1);
@@ -1270,17 +1400,20 @@
     add_symbol(60, 1'b1);
     release_source();
     wait_drained();
+    stop_doppler_watch();
   endtask
 
   task automatic run_backpressure();
     set_channel(0.3);
     load_memories(0, 127);
     stall_mode = 1;
+    doppler_watch = 1'b1;
     start_input();
     for (int s = 0; s < 8; s++)
       add_symbol(draw_range(plan_lcg, 40, 90), s % 4 != 2, (s % 3 == 0) ? 16 : 10);
     release_source();
     wait_drained();
+    stop_doppler_watch();
   endtask
 
   task automatic run_random();
@@ -1288,6 +1421,7 @@
     load_memories(0, 127);
     if (draw_range(data_lcg, 0, 1) == 1)
       stall_mode = 1;
+    doppler_watch = 1'b1;
     start_input();
     for (int s = 0; s < 12; s++) begin
       int size;
@@ -1296,6 +1430,7 @@
     end
     release_source();
     wait_drained();
+    stop_doppler_watch();
   endtask
 
   // a memory write timed into the reads of the update of one symbol, to a word that only
@@ -1372,6 +1507,7 @@
     logic [31:0] symbol_before;
     set_channel(0.4);
     load_memories(0, 127);
+    doppler_watch = 1'b1;
     start_input();
     for (int s = 0; s < 5; s++)
       add_symbol(30, 1'b1);
@@ -1460,6 +1596,7 @@
     add_symbol(24, 1'b1);
     release_source();
     wait_drained();
+    stop_doppler_watch();
     check_status(1'b0, 1'b1);
   endtask
 
@@ -1529,7 +1666,9 @@
     axi_read(ADDR_WIENER_DATA + 4, value);
     axi_read(ADDR_ID, value);
     check_status(1'b0, 1'b1, 1'b0);
+    doppler_watch = 1'b1;
     wait_drained();
+    stop_doppler_watch();
     check_status(1'b0, 1'b1);
   endtask
 
@@ -1538,7 +1677,7 @@
     logic [31:0] value_before;
     logic [1:0] response;
     logic dropped;
-    logic [15:0] unmapped [10];
+    logic [15:0] unmapped [9];
     macro_self_check();
 
     step("identity and reset values");
@@ -1555,8 +1694,8 @@
     check_status(1'b0, 1'b0);
 
     step("unmapped addresses");
-    unmapped = '{16'h014, 16'h018, 16'h01C, 16'h034, 16'h03C, 16'h04C, 16'h050, 16'h100, 16'h1008, 16'hFFFC};
-    for (int i = 0; i < 10; i++) begin
+    unmapped = '{16'h018, 16'h01C, 16'h034, 16'h03C, 16'h04C, 16'h050, 16'h100, 16'h1008, 16'hFFFC};
+    for (int i = 0; i < 9; i++) begin
       axi_write(unmapped[i], 32'hFFFF_FFFF);
       axi_read(unmapped[i], value);
     end
@@ -1599,6 +1738,7 @@
     axi_write(ADDR_ID, 32'h0);
     axi_read(ADDR_ID, value);
     axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    write_doppler();
     axi_write(ADDR_CTRL, 32'h1, 4'b1110);
     check_status(1'b0, 1'b0);
 
@@ -1641,6 +1781,7 @@
     axi_write(ADDR_TABLE_WRITE, 32'd3, 4'b1110);
     axi_write(ADDR_WIENER_WRITE, 32'd3, 4'b0000);
     check_status(1'b0, 1'b0);
+    doppler_watch = 1'b1;
     start_input();
     check_status(1'b0, 1'b1);
     for (int s = 0; s < 12; s++)
@@ -1675,12 +1816,271 @@
 
     step("memory writes timed into the reads of an update");
     update_race();
+    stop_doppler_watch();
     check_status(1'b0, 1'b1);
   endtask
 
+  // DOPPLER ignores writes
+  task automatic write_doppler();
+    logic [31:0] held;
+    logic [31:0] value;
+    logic [3:0] strobes [6];
+    strobes = '{4'b1111, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000};
+    held = model.doppler_word;
+    for (int i = 0; i < 6; i++) begin
+      axi_write(ADDR_DOPPLER + 16'(i % 4), ~held, strobes[i]);
+      axi_read(ADDR_DOPPLER, value);
+      if (value !== held)
+        fail($sformatf("DOPPLER %h after a write with strobe %b, expected %h", value, strobes[i], held));
+    end
+    axi_write(16'h018, 32'hFFFF_FFFF);
+    axi_read(16'h018, value);
+    axi_write(16'h01C, ~held, 4'b0001);
+    axi_read(16'h01C, value);
+  endtask
+
+  // DOPPLER polled around one update
+  bit doppler_offsets [int];
+  int doppler_ends [int];
+  int doppler_switches = 0;
+
+  task automatic poll_symbol(input plan_entry_t entry);
+    int received;
+    int earliest;
+    int latest;
+    int offset;
+    int shift;
+    longint last_old;
+    longint first_new;
+    longint target;
+    longint read_cycle;
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [31:0] current;
+    logic switched;
+
+    received = model.symbol_index;
+    entry.hold_after = 1'b1;
+    plan.push_back(entry);
+    release_source();
+    while (model.symbol_index == received)
+      @(posedge clk);
+
+    // STATUS until it counts the symbol
+    repeat (draw_range(data_lcg, 0, 2))
+      @(posedge cfg_clk);
+    last_old = -1;
+    first_new = -1;
+    while (first_new < 0) begin
+      axi_read(ADDR_STATUS, status);
+      if (status[31:16] == 16'(received)) begin
+        last_old = last_ar_cycle;
+      end
+      else if (status[31:16] == 16'(received + 1)) begin
+        first_new = last_ar_cycle;
+      end
+      else begin
+        fail($sformatf("STATUS count %0d while symbol %0d is released", status[31:16], received));
+        return;
+      end
+    end
+    if (last_old < 0) begin
+      bench_fault($sformatf("symbol %0d counted before STATUS was first read", received));
+      return;
+    end
+
+    // the update ends between the last old count plus its earliest length and the
+    // first new count plus its latest, so only reads inside that span may take either word
+    previous = doppler_after(received);
+    current = doppler_after(received + 1);
+    earliest = model.end_edge_earliest[received];
+    latest = model.end_edge_latest[received];
+    if (latest == 0) begin
+      earliest = UPDATE_LENGTH;
+      latest = UPDATE_LENGTH;
+    end
+
+    // reads on the grid of the STATUS reads tell the most, so two updates in three keep to it
+    // and the rest move by one or two cfg_clk cycles; the first read is aimed, the others follow
+    shift = draw_range(data_lcg, 0, 5);
+    target = first_new + latest + 2 * ((shift > 3) ? shift - 3 : 0);
+    while (target - (first_new - last_old) >= cycle + 4)
+      target -= first_new - last_old;
+    while (cycle < target - 2)
+      @(posedge cfg_clk);
+    switched = 1'b0;
+    do begin
+      axi_read(ADDR_DOPPLER, value);
+      read_cycle = last_ar_cycle;
+      if (value !== previous && value !== current) begin
+        fail($sformatf("DOPPLER %h %0d cycles after the count of symbol %0d, expected %h or %h",
+                       value, read_cycle - first_new, received, previous, current));
+      end
+      else if (previous !== current) begin
+        if (value === current)
+          switched = 1'b1;
+        else if (switched)
+          fail($sformatf("DOPPLER back to %h after %h, symbol %0d", previous, current, received));
+        if (value === current && read_cycle <= last_old + earliest)
+          fail($sformatf("DOPPLER %h read %0d cycles after the last old count, before the update of symbol %0d ends",
+                         value, read_cycle - last_old, received));
+        if (value === previous && read_cycle >= first_new + latest)
+          fail($sformatf("DOPPLER %h read %0d cycles after the first new count, after the update of symbol %0d ends",
+                         value, read_cycle - first_new, received));
+        offset = int'(read_cycle - first_new - latest) / 2;
+        if (offset >= -DOPPLER_WINDOW && offset <= DOPPLER_WINDOW)
+          doppler_offsets[offset] = 1'b1;
+      end
+    end while (read_cycle < first_new + latest + 2 * DOPPLER_WINDOW);
+    if (previous !== current) begin
+      doppler_switches++;
+      doppler_ends[latest]++;
+    end
+  endtask
+
+  // core reset under DOPPLER reads
+  bit reset_offsets [int];
+
+  task automatic poll_core_reset(input logic fall_phase, input int read_phase);
+    logic [31:0] held;
+    logic [31:0] value;
+    longint read_cycles [$];
+    logic [31:0] read_values [$];
+    held = model.doppler_word;
+    if (held == 32'd0)
+      bench_fault("DOPPLER zero before a core reset");
+    fork
+      begin
+        repeat (read_phase)
+          @(posedge cfg_clk);
+        while (!(core_held && cycle > core_reset_cycle + 12)) begin
+          axi_read(ADDR_DOPPLER, value);
+          read_cycles.push_back(last_ar_cycle);
+          read_values.push_back(value);
+        end
+      end
+      begin
+        wait_cycles(9);
+        @(negedge clk);
+        while (cfg_clk !== fall_phase)
+          @(negedge clk);
+        rst_n = 1'b0;
+      end
+    join
+
+    // the old word up to the edge that takes the reset values, and 0 after it
+    foreach (read_cycles[i]) begin
+      if (read_cycles[i] <= core_reset_cycle && read_values[i] !== held)
+        fail($sformatf("DOPPLER %h %0d cycles before the core reset acted, expected %h",
+                       read_values[i], core_reset_cycle - read_cycles[i], held));
+      if (read_cycles[i] > core_reset_cycle && read_values[i] !== 32'd0)
+        fail($sformatf("DOPPLER %h %0d cycles into the core reset, expected 0",
+                       read_values[i], read_cycles[i] - core_reset_cycle));
+      if (read_cycles[i] - core_reset_cycle >= -2 && read_cycles[i] - core_reset_cycle <= 2)
+        reset_offsets[int'(read_cycles[i] - core_reset_cycle)] = 1'b1;
+    end
+
+    // first read in the first cfg_clk cycle after the reset
+    @(negedge clk);
+    while (cfg_clk !== 1'b1)
+      @(negedge clk);
+    rst_n = 1'b1;
+    @(posedge cfg_clk);
+    axi_read(ADDR_DOPPLER, value);
+    if (last_ar_cycle != core_release_cycle + 1)
+      bench_fault($sformatf("DOPPLER read taken at cycle %0d, core left reset at %0d", last_ar_cycle, core_release_cycle));
+    if (value !== 32'd0)
+      fail($sformatf("DOPPLER %h in the first cycle after the core reset, expected 0", value));
+  endtask
+
+  // configuration reset between updates
+  task automatic poll_cfg_reset();
+    logic [31:0] held;
+    logic [31:0] value;
+    held = model.doppler_word;
+    @(negedge clk);
+    cfg_rst_n = 1'b0;
+    wait_cycles(16);
+    @(negedge clk);
+    cfg_rst_n = 1'b1;
+    repeat (3)
+      @(posedge cfg_clk);
+    axi_read(ADDR_DOPPLER, value);
+    if (last_ar_cycle != cfg_release_cycle + 2)
+      bench_fault($sformatf("DOPPLER read taken at cycle %0d, configuration reset left at %0d", last_ar_cycle, cfg_release_cycle));
+    if (value !== held)
+      fail($sformatf("DOPPLER %h in the first cycle after the configuration reset, expected %h", value, held));
+  endtask
+
+  // one cluster turning by 135 degrees a symbol and doubled on odd symbols; the added quarter
+  // turns make the doubled symbols saturate both divisions, u alone, g0 alone or neither
+  task automatic run_doppler();
+    plan_entry_t entry;
+    int turn;
+    int steps [4];
+    steps = '{0, 1, 3, 2};
+    set_channel(2.356);
+    cluster_gain[1] = 0.0;
+    outlier_rate = 0;
+
+    // a zero leakage table keeps y' = y, so the ratios hold whatever the taps
+    for (int address = 0; address < 256; address++)
+      load_table_word(address, '0);
+    for (int address = 0; address < 256; address++)
+      load_wiener_word(address, make_taps(address % 2));
+    start_input();
+
+    // in every 32 symbols, symbol 11 has no DMRS and the silent symbol 17 leaves Pw = 0 for symbol 18
+    turn = 0;
+    for (int s = 0; s < DOPPLER_SYMBOLS; s++) begin
+      entry = make_entry(4, s % 32 != 11, 12);
+      turn = (turn + steps[(s / 2) % 4]) % 4;
+      entry.turn = 2'(turn);
+      entry.level = (s % 32 == 17) ? 2'd2 : 2'(s % 2);
+      poll_symbol(entry);
+    end
+    write_doppler();
+
+    // core resets, each followed by a DMRS symbol that only stores and one that updates
+    for (int round = 0; round < 6; round++) begin
+      poll_core_reset(round % 2 == 1, round / 2);
+      start_input();
+      for (int s = 0; s < 2; s++) begin
+        entry = make_entry(4, 1'b1, 12);
+        entry.level = 2'(s);
+        poll_symbol(entry);
+      end
+    end
+
+    // configuration resets
+    for (int round = 0; round < 2; round++) begin
+      poll_cfg_reset();
+      entry = make_entry(4, 1'b1, 12);
+      entry.level = 2'(round);
+      poll_symbol(entry);
+    end
+    wait_drained();
+
+    // sweep coverage
+    $display("DOPPLER switched in %0d updates, by length 24 %0d, 32 %0d, 36 %0d, 44 %0d", doppler_switches,
+             doppler_ends.exists(24) ? doppler_ends[24] : 0, doppler_ends.exists(32) ? doppler_ends[32] : 0,
+             doppler_ends.exists(36) ? doppler_ends[36] : 0, doppler_ends.exists(44) ? doppler_ends[44] : 0);
+    for (int offset = -DOPPLER_WINDOW; offset <= DOPPLER_WINDOW; offset++)
+      if (!doppler_offsets.exists(offset))
+        bench_fault($sformatf("no DOPPLER read %0d cfg_clk cycles from an update's end", offset));
+    if (!doppler_ends.exists(24) || !doppler_ends.exists(32) || !doppler_ends.exists(36) || !doppler_ends.exists(44))
+      bench_fault("an update length was never seen");
+    for (int offset = -2; offset <= 2; offset++)
+      if (!reset_offsets.exists(offset))
+        bench_fault($sformatf("no DOPPLER read %0d cycles from a core reset", offset));
+  endtask
+
   // main sequence
   initial begin : main
     int cycles_between;
+    logic settled;
+    int count;
     model = new();
     pilots = new();
     for (int i = 0; i < 4; i++)
@@ -1705,6 +2105,7 @@
       "axi": watchdog_cycles = 130000;
       "reset_cfg": watchdog_cycles = 120000;
       "reset_core": watchdog_cycles = 200000;
+      "doppler": watchdog_cycles = 160000;
       default: watchdog_cycles = 110000;
     endcase
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
@@ -1721,9 +2122,15 @@
       "backpressure": run_backpressure();
       "axi": run_axi();
       "random": run_random();
+      "doppler": run_doppler();
       default: fail({"unknown test ", test_name});
     endcase
 
+    // DOPPLER settled
+    check_doppler(settled, count);
+    if (!settled)
+      bench_fault("DOPPLER not compared at the end of the run");
+
     if (model.expected_beats.size() != 0)
       fail($sformatf("%0d expected beats never came", model.expected_beats.size()));
     if (source_index < plan.size())
