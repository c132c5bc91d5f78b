`timescale 1ns/1ps

module gondomar_tb;
  import gondomar_model_pkg::*;

  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_SYMBOL = 16'h008;
  localparam logic [15:0] ADDR_SEED = 16'h00C;
  localparam logic [15:0] ADDR_STATUS = 16'h010;
  localparam logic [15:0] ADDR_DOPPLER = 16'h014;
  localparam logic [15:0] ADDR_TABLE_DATA = 16'h020;
  localparam logic [15:0] ADDR_TABLE_WRITE = 16'h030;
  localparam logic [15:0] ADDR_WIENER_DATA = 16'h040;
  localparam logic [15:0] ADDR_WIENER_WRITE = 16'h048;
  localparam logic [31:0] ID_VALUE = 32'h4743_4531;
  localparam logic [31:0] SYMBOL_RESET = 32'h0000_0111;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // wait from the last beat of a 4-RB symbol to a memory write that meets its update's reads
  localparam int RACE_DELAY = 62;

  // one-cycle core resets in the reset_core run, one per cycle of offset
  localparam int RESET_SWEEP = 300;

  // clk edges from the count of a release to the end of its update, at most
  localparam int UPDATE_LENGTH = 44;

  // symbols of the doppler run, and its read window each side of an update's end, in cfg_clk cycles
  localparam int DOPPLER_SYMBOLS = 96;
  localparam int DOPPLER_WINDOW = 6;

  // cycles between STATUS reads of the background DOPPLER check
  localparam int WATCH_INTERVAL = 32;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real period_ns = 0.904;

  // design ports
  logic fft_valid = 1'b0;
  logic [95:0] fft_data = '0;
  wire fft_ready;
  wire eq_valid;
  wire [191:0] eq_data;
  logic eq_ready = 1'b0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic [37:0] scan_in = '0;
  wire [37:0] scan_out;

  gondomar dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fft_valid(fft_valid),
    .fft_data(fft_data),
    .fft_ready(fft_ready),
    .eq_valid(eq_valid),
    .eq_data(eq_data),
    .eq_ready(eq_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  gondomar_model model;
  gondomar_model pilots;

  // seeded generators, one per stream
  logic [63:0] source_lcg = 64'd1;
  logic [63:0] stall_lcg = 64'd2;
  logic [63:0] data_lcg = 64'd3;
  logic [63:0] plan_lcg = 64'd4;
  logic [63:0] bus_lcg = 64'd5;
  logic [63:0] replay_lcg = 64'd6;

  function automatic logic [63:0] lcg_step(logic [63:0] state);
    return state * 64'd6364136223846793005 + 64'd1442695040888963407;
  endfunction

  function automatic int unsigned draw(inout logic [63:0] state);
    state = lcg_step(state);
    return state[63:32];
  endfunction

  function automatic int draw_range(inout logic [63:0] state, input int low, input int high);
    int unsigned value;
    value = draw(state);
    return low + int'(value % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  logic verbose = 1'b0;

  task automatic step(input string message);
    if (verbose)
      $display("cycle %0d: %s", cycle, message);
  endtask

  task automatic bench_fault(input string message);
    fail({"bench schedule: ", message});
  endtask

  // clk and cfg_clk rise together, cfg_clk on every other clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // inputs change a quarter period after a rising edge, outputs are read at the
  // falling edge, so no input is ever written in the time step of a sampling edge
  task automatic drive_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic cfg_drive_edge();
    @(posedge cfg_clk);
    #(period_ns / 4.0);
  endtask

  // core reset as seen by the clk domain's registers
  logic [1:0] core_sync = 2'b11;
  logic core_held = 1'b0;
  logic core_reset_seen = 1'b0;
  logic core_first_cycle = 1'b0;
  longint core_release_cycle = 0;
  int core_resets = 0;
  longint core_reset_cycle = 0;

  // configuration reset as seen by the cfg_clk domain's registers
  logic [1:0] cfg_sync = 2'b11;
  logic cfg_held = 1'b0;
  logic cfg_reset_seen = 1'b0;
  logic cfg_first_cycle = 1'b0;
  int cfg_resets = 0;
  longint cfg_release_cycle = 0;

  // register mirror
  logic [31:0] mirror_symbol = SYMBOL_RESET;
  logic [31:0] mirror_seed = '0;
  logic [31:0] mirror_table [4];
  logic [31:0] mirror_wiener [2];
  logic started = 1'b0;
  logic settings_busy = 1'b0;
  longint settings_window_until = 0;
  logic start_busy = 1'b0;
  longint start_window_until = 0;
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  longint last_aw_cycle = 0;
  longint last_w_cycle = 0;
  longint last_ar_cycle = 0;
  int memory_writes = 0;

  // receiving state of release 1.4, rebuilt from the fft port: F and L of every symbol as clk edge
  // numbers (the value of cycle just before the edge), L = -1 while the symbol is open, and a symbol
  // cut by a core reset ends, for the rule, at the edge before the one that takes the reset values
  longint rx_first [$];
  longint rx_last [$];
  bit rx_cut [$];
  // core_held after each clk edge, by edge number mod 64; a write's answer is judged within a few
  // cfg_clk cycles of its edge, well inside that history
  logic held_ring [64];

  // symbol plan shared by the source and the settings writer
  typedef struct packed {
    logic [8:0] num_rb;
    logic dmrs;
    logic comb;
    logic [30:0] seed;
    logic [4:0] duty;
    logic hold_after;
    logic from_reset;
    logic record;
    logic replay;
    logic [1:0] turn;
    logic [1:0] level;
  } plan_entry_t;

  plan_entry_t plan [$];
  int source_index = 0;
  int source_first_beats = 0;
  int settings_index = 0;
  int settings_done = 0;
  logic source_hold = 1'b0;
  logic source_idle = 1'b1;
  int fft_tag = -1;

  // channel of the synthetic stream
  real cluster_gain [2];
  real cluster_phase [2];
  real cluster_rotation [2];
  real cluster_slope [2];
  int outlier_rate = 97;

  // monitor state
  int monitor_tone = 0;
  int monitor_tones = 0;
  symbol_settings_t monitor_settings;
  logic complete_pending = 1'b0;
  symbol_settings_t complete_settings;
  int symbols_begun = 0;
  int beats_discarded = 0;
  longint beats_accepted = 0;
  longint beats_compared = 0;
  int mismatches = 0;
  int ready_drops = 0;
  logic eq_hold_pending = 1'b0;
  logic [191:0] eq_hold_data = '0;
  int current_output_symbol = -1;
  int output_tone = 0;
  longint first_beat_cycle [$];
  int stall_mode = 0;
  int stall_count = 0;

  // doppler updates whose table words are still being read
  int pending_symbol [$];
  int pending_half [$];
  logic rewritten [128];
  int rewritten_reads = 0;
  int update_half [16];

  // macro self-check instances
  logic macro_ce = 1'b0;
  logic macro_we = 1'b0;
  logic [7:0] macro_addr = '0;
  logic [127:0] macro_wdata = '0;
  wire [127:0] macro_rdata_128;
  wire [63:0] macro_rdata_64;
  wire [63:0] macro_rdata_7;

  fakeram_256x128 u_check_256x128 (
    .rd_out(macro_rdata_128),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  fakeram_256x64 u_check_256x64 (
    .rd_out(macro_rdata_64),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata[63:0]),
    .clk(clk),
    .ce_in(macro_ce)
  );

  fakeram7_128x64 u_check_128x64 (
    .rd_out(macro_rdata_7),
    .addr_in(macro_addr[6:0]),
    .we_in(macro_we),
    .wd_in(macro_wdata[127:64]),
    .clk(clk),
    .ce_in(macro_ce)
  );

  function automatic symbol_settings_t mirror_settings();
    symbol_settings_t settings;
    settings.num_rb = mirror_symbol[8:0];
    settings.dmrs = mirror_symbol[16];
    settings.comb = mirror_symbol[17];
    settings.seed = mirror_seed[30:0];
    return settings;
  endfunction

  function automatic logic [31:0] symbol_word(plan_entry_t entry);
    return {14'd0, entry.comb, entry.dmrs, 7'd0, entry.num_rb};
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old_value[8 * b +: 8];
    return merged;
  endfunction

  // clk domain monitor

  task automatic accept_beat();
    beats_accepted++;
    if (!started) begin
      beats_discarded++;
      return;
    end
    if (monitor_tone == 0) begin
      if (settings_busy || cycle < settings_window_until)
        bench_fault("first beat inside a settings write window");
      if (start_busy || cycle < start_window_until)
        bench_fault("first beat inside a START window");
      if (fft_tag != 0)
        bench_fault($sformatf("monitor tone 0 meets source tone %0d", fft_tag));
      monitor_settings = mirror_settings();
      monitor_tones = 12 * int'(monitor_settings.num_rb);
      symbols_begun++;
      rx_first.push_back(cycle);
      rx_last.push_back(-1);
      rx_cut.push_back(1'b0);
      while (pending_symbol.size() > 0 && pending_symbol[0] + 2 < symbols_begun) begin
        void'(pending_symbol.pop_front());
        void'(pending_half.pop_front());
      end
    end
    model.put_tone(monitor_tone, fft_data);
    monitor_tone++;
    if (monitor_tone == monitor_tones) begin
      rx_last[rx_last.size() - 1] = cycle;
      monitor_tone = 0;
      complete_pending = 1'b1;
      complete_settings = monitor_settings;
    end
  endtask

  task automatic check_output_beat();
    logic [191:0] expected;
    int symbol;
    if (model.expected_beats.size() == 0) begin
      fail($sformatf("unexpected eq beat %h", eq_data));
      return;
    end
    expected = model.expected_beats.pop_front();
    symbol = model.expected_symbols.pop_front();
    if (symbol != current_output_symbol) begin
      current_output_symbol = symbol;
      output_tone = 0;
      first_beat_cycle.push_back(cycle);
    end
    beats_compared++;
    if (eq_data !== expected) begin
      mismatches++;
      if (mismatches <= 4) begin
        fail($sformatf("eq mismatch symbol %0d tone %0d", symbol, output_tone));
        for (int a = 0; a < 4; a++)
          $display("  antenna %0d got y' %h %h est %h %h  expected y' %h %h est %h %h", a,
                   eq_data[48 * a + 36 +: 12], eq_data[48 * a + 24 +: 12],
                   eq_data[48 * a + 12 +: 12], eq_data[48 * a +: 12],
                   expected[48 * a + 36 +: 12], expected[48 * a + 24 +: 12],
                   expected[48 * a + 12 +: 12], expected[48 * a +: 12]);
      end
      else begin
        errors++;
      end
    end
    output_tone++;
  endtask

  // outputs are sampled mid-cycle, where they hold what the next rising edge takes
  always @(negedge clk) begin : clk_monitor
    if (core_reset_seen) begin
      if ($isunknown(fft_ready) || $isunknown(eq_valid))
        fail("fft_ready or eq_valid unknown");
      if (core_held && fft_ready !== 1'b0)
        fail("fft_ready high during core reset");
      if (core_held && eq_valid !== 1'b0)
        fail("eq_valid high during core reset");
      if (core_first_cycle && !started && fft_ready !== 1'b1)
        fail("fft_ready low in the first cycle after core reset");
      if (!core_held && !core_first_cycle && !started && !start_busy && cycle >= start_window_until && fft_ready !== 1'b1)
        fail("fft_ready low before START");
      if (!core_held && started && monitor_tone != 0 && fft_ready !== 1'b1) begin
        if (ready_drops == 0)
          fail($sformatf("fft_ready low inside a symbol at tone %0d", monitor_tone));
        ready_drops++;
      end
      if (!core_held && eq_valid === 1'b1 && $isunknown(eq_data))
        fail("eq_data unknown while eq_valid");
      if (eq_hold_pending && !core_held && (eq_valid !== 1'b1 || eq_data !== eq_hold_data))
        fail("eq beat changed or withdrawn before it was taken");
    end

    // transfers of the coming edge
    if (core_reset_seen && !core_held) begin
      if (fft_valid && fft_ready === 1'b1)
        accept_beat();
      if (eq_valid === 1'b1 && eq_ready)
        check_output_beat();
    end
    eq_hold_pending = core_reset_seen && !core_held && eq_valid === 1'b1 && !eq_ready;
    eq_hold_data = eq_data;
  end

  // reset state of the clk domain, and the symbol completed at this edge
  always @(posedge clk) begin : clk_reset_tracker
    logic next_held;
    next_held = !core_sync[1];
    if (complete_pending && !next_held) begin
      model.run_symbol(complete_settings);
      if (model.last_updated) begin
        pending_symbol.push_back(model.symbol_index - 1);
        pending_half.push_back(model.last_u / 2);
        update_half[(model.symbol_index - 1) % 16] = model.last_u / 2;
        if (rewritten[model.last_u / 2])
          rewritten_reads++;
      end
    end
    complete_pending = 1'b0;
    if (next_held) begin
      if (!core_held) begin
        model.reset_core();
        core_resets++;
        core_reset_cycle = cycle;
        if (rx_last.size() > 0 && rx_last[rx_last.size() - 1] < 0) begin
          rx_last[rx_last.size() - 1] = cycle - 1;
          rx_cut[rx_cut.size() - 1] = 1'b1;
        end
        started = 1'b0;
        monitor_tone = 0;
        current_output_symbol = -1;
        symbols_begun = 0;
        pending_symbol.delete();
        pending_half.delete();
      end
      core_reset_seen = 1'b1;
      eq_hold_pending = 1'b0;
    end
    core_first_cycle = core_held && !next_held;
    if (core_first_cycle)
      core_release_cycle = cycle;
    core_held = next_held;
    held_ring[int'(cycle % 64)] = next_held;
    core_sync = {core_sync[0], rst_n};
  end

  // AXI transactions open at the coming cfg_clk edge, and responses waiting for their ready
  logic write_address_open = 1'b0;
  logic write_data_open = 1'b0;
  logic read_open = 1'b0;
  logic response_waiting = 1'b0;
  logic [1:0] response_held = '0;
  logic read_waiting = 1'b0;
  logic [33:0] read_held = '0;

  // one write and one read at a time, and a response stays until its ready
  task automatic axi_protocol_check();
    logic write_closing;
    logic read_closing;
    if (response_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== response_held))
      fail("B response withdrawn or changed before bready");
    if (read_waiting && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== read_held))
      fail("R beat withdrawn or changed before rready");
    write_closing = axi_bvalid === 1'b1 && axi_bready;
    read_closing = axi_rvalid === 1'b1 && axi_rready;
    if (write_address_open && !write_closing && axi_awvalid && axi_awready === 1'b1)
      fail("second write address taken while a write is open");
    if (write_data_open && !write_closing && axi_wvalid && axi_wready === 1'b1)
      fail("second write data taken while a write is open");
    if (read_open && !read_closing && axi_arvalid && axi_arready === 1'b1)
      fail("second read address taken while a read is open");
    if (write_closing) begin
      write_address_open = 1'b0;
      write_data_open = 1'b0;
    end
    if (read_closing)
      read_open = 1'b0;
    if (axi_awvalid && axi_awready === 1'b1)
      write_address_open = 1'b1;
    if (axi_wvalid && axi_wready === 1'b1)
      write_data_open = 1'b1;
    if (axi_arvalid && axi_arready === 1'b1)
      read_open = 1'b1;
    response_waiting = axi_bvalid === 1'b1 && !axi_bready;
    response_held = axi_bresp;
    read_waiting = axi_rvalid === 1'b1 && !axi_rready;
    read_held = {axi_rresp, axi_rdata};
  endtask

  // configuration domain, sampled in the second half of each cfg_clk cycle
  always @(negedge clk) begin : cfg_monitor
    if (cfg_clk === 1'b0 && cfg_reset_seen) begin
      if (cfg_held && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
                       axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
        fail("AXI ready or valid high during configuration reset");
      if (cfg_first_cycle && (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1))
        fail("AXI ready low in the first cycle after configuration reset");
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("AXI handshake output unknown");
      if (cfg_held) begin
        write_address_open = 1'b0;
        write_data_open = 1'b0;
        read_open = 1'b0;
        response_waiting = 1'b0;
        read_waiting = 1'b0;
      end
      else begin
        axi_protocol_check();
      end
    end
  end

  always @(posedge cfg_clk) begin : cfg_reset_tracker
    logic next_held;
    next_held = !cfg_sync[1];
    if (next_held) begin
      if (!cfg_held) begin
        mirror_symbol = SYMBOL_RESET;
        mirror_seed = '0;
        for (int i = 0; i < 4; i++)
          mirror_table[i] = '0;
        mirror_wiener[0] = '0;
        mirror_wiener[1] = '0;
        settings_window_until = cycle + 2 + 4;
        cfg_resets++;
      end
      cfg_reset_seen = 1'b1;
    end
    cfg_first_cycle = cfg_held && !next_held;
    if (cfg_first_cycle)
      cfg_release_cycle = cycle;
    cfg_held = next_held;
    cfg_sync = {cfg_sync[0], cfg_rst_n};
  end

  // equalizer ready
  initial begin : stall_driver
    forever begin
      drive_edge();
      if (stall_mode == 0) begin
        eq_ready = 1'b1;
      end
      else if (stall_count > 0) begin
        stall_count--;
      end
      else begin
        int pick;
        pick = draw_range(stall_lcg, 0, 99);
        if (pick < 60) begin
          eq_ready = 1'b1;
          stall_count = draw_range(stall_lcg, 0, 40);
        end
        else if (pick < 97) begin
          eq_ready = 1'b0;
          stall_count = draw_range(stall_lcg, 0, 3);
        end
        else begin
          eq_ready = 1'b0;
          stall_count = draw_range(stall_lcg, 100, 1500);
        end
      end
    end
  end

  // AXI master

  // the falling clk edge just before a rising cfg_clk edge
  task automatic cfg_sample();
    do
      @(negedge clk);
    while (cfg_clk !== 1'b0);
  endtask

  // the copy of the receiving state sampled at cfg_clk edge t (release 1.4): 1 exactly when
  // F + 2 <= t <= L + 1 for some symbol, and only the latest symbol with F + 2 <= t can give it
  function automatic logic receiving_copy(longint t);
    for (int i = rx_first.size() - 1; i >= 0; i--)
      if (rx_first[i] + 2 <= t)
        return rx_last[i] < 0 || t <= rx_last[i] + 1;
    return 1'b0;
  endfunction

  // the symbols next to edge t, for messages
  function automatic string receiving_context(longint t);
    string text;
    text = "no symbol";
    for (int i = rx_first.size() - 1; i >= 0; i--)
      if (rx_first[i] <= t + 4) begin
        text = $sformatf("symbol F %0d L %s%s", rx_first[i], edge_text(rx_last[i]), rx_cut[i] ? " (cut by a core reset)" : "");
        if (i > 0)
          text = $sformatf("%s, previous F %0d L %s", text, rx_first[i - 1], edge_text(rx_last[i - 1]));
        break;
      end
    return text;
  endfunction

  function automatic string edge_text(longint e);
    return (e < 0) ? "not yet" : $sformatf("%0d", e);
  endfunction

  // 0 when the core is out of reset at every clk edge from t - 2 to t + 2, 1 when it is in reset at
  // all of them, 2 next to an edge where it enters or leaves reset
  function automatic int reset_near(longint t);
    int count;
    count = 0;
    for (longint e = t - 2; e <= t + 2; e++)
      if (held_ring[int'(e % 64)])
        count++;
    return (count == 0) ? 0 : ((count == 5) ? 1 : 2);
  endfunction

  // a miss of a rule that release 1.4 names (START answer, STATUS bit 3)
  task automatic change_fail(input string message);
    fail(message);
    $error("%s", message);
  endtask

  // a write's answer; accepted is the clk edge that takes the later of its address and data beats,
  // asked for once its response is in, so that the core's reset state is known around that edge
  function automatic logic [1:0] expected_write_response(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                                        input longint accepted, output logic either);
    logic [15:0] word;
    logic [31:0] merged;
    logic held;
    word = {address[15:2], 2'b00};
    either = 1'b0;
    held = held_ring[int'(accepted % 64)];
    case (word)
      ADDR_ID, ADDR_STATUS: begin
        either = 1'b1;
        return OKAY;
      end
      ADDR_DOPPLER:
        return OKAY;
      ADDR_CTRL, ADDR_TABLE_WRITE, ADDR_WIENER_WRITE: begin
        if (held && !strobe[0])
          either = 1'b1;
        // release 1.4: a START accepted while the copy of the receiving state is 1 is refused; the
        // specification fixes no edge for a START next to the core entering or leaving reset
        if (word == ADDR_CTRL && strobe[0] && data[0] && receiving_copy(accepted)) begin
          either = 1'b0;
          return SLVERR;
        end
        if (word == ADDR_CTRL && reset_near(accepted) == 2)
          either = 1'b1;
        return held ? SLVERR : OKAY;
      end
      ADDR_SYMBOL: begin
        merged = strobe_merge(mirror_symbol, data, strobe);
        return (merged[8:0] == 0 || merged[8:0] > 273) ? SLVERR : OKAY;
      end
      ADDR_SEED, ADDR_TABLE_DATA, ADDR_TABLE_DATA + 4, ADDR_TABLE_DATA + 8, ADDR_TABLE_DATA + 12,
      ADDR_WIENER_DATA, ADDR_WIENER_DATA + 4:
        return OKAY;
      default:
        return SLVERR;
    endcase
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] response);
    logic [15:0] word;
    logic [31:0] merged;
    word = {address[15:2], 2'b00};
    if (response != OKAY)
      return;
    case (word)
      ADDR_CTRL:
        // release 1.4: a START arms the input once and changes nothing while it is started
        if (strobe[0] && data[0] && !started) begin
          started = 1'b1;
          monitor_tone = 0;
        end
      ADDR_SYMBOL: begin
        merged = strobe_merge(mirror_symbol, data, strobe);
        mirror_symbol = merged & 32'h0003_01FF;
      end
      ADDR_SEED:
        mirror_seed = strobe_merge(mirror_seed, data, strobe) & 32'h7FFF_FFFF;
      ADDR_TABLE_DATA, ADDR_TABLE_DATA + 4, ADDR_TABLE_DATA + 8, ADDR_TABLE_DATA + 12:
        mirror_table[(word - ADDR_TABLE_DATA) / 4] = strobe_merge(mirror_table[(word - ADDR_TABLE_DATA) / 4], data, strobe);
      ADDR_WIENER_DATA, ADDR_WIENER_DATA + 4:
        mirror_wiener[(word - ADDR_WIENER_DATA) / 4] = strobe_merge(mirror_wiener[(word - ADDR_WIENER_DATA) / 4], data, strobe);
      ADDR_TABLE_WRITE:
        if (strobe[0]) begin
          model.write_table(int'(data[7:0]), {mirror_table[3], mirror_table[2], mirror_table[1], mirror_table[0]});
          memory_writes++;
        end
      ADDR_WIENER_WRITE:
        if (strobe[0]) begin
          model.write_wiener(int'(data[7:0]), {mirror_wiener[1], mirror_wiener[0]});
          memory_writes++;
        end
      default: ;
    endcase
  endfunction

  task automatic axi_write_timed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, input int b_delay, output logic [1:0] response,
                                 output logic dropped);
    logic [1:0] expected;
    logic either;
    logic [15:0] word;
    int resets;
    int core_before;
    logic start_window;
    longint accepted;
    word = {address[15:2], 2'b00};
    while (write_busy)
      @(posedge cfg_clk);
    write_busy = 1'b1;
    drive_edge();
    dropped = 1'b0;
    resets = cfg_resets;
    core_before = core_resets;
    if (word == ADDR_SYMBOL || word == ADDR_SEED)
      settings_busy = 1'b1;
    // release 1.4: only a CTRL write that may arm the input keeps the source's beats away
    start_window = word == ADDR_CTRL && !started;
    if (start_window)
      start_busy = 1'b1;
    fork
      begin
        for (int i = 0; i < aw_delay && resets == cfg_resets; i++)
          cfg_drive_edge();
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        do
          cfg_sample();
        while (axi_awready !== 1'b1 && resets == cfg_resets);
        last_aw_cycle = cycle;
        cfg_drive_edge();
        axi_awvalid = 1'b0;
        axi_awaddr = 16'(draw(bus_lcg));
      end
      begin
        for (int i = 0; i < w_delay && resets == cfg_resets; i++)
          cfg_drive_edge();
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
        do
          cfg_sample();
        while (axi_wready !== 1'b1 && resets == cfg_resets);
        last_w_cycle = cycle;
        cfg_drive_edge();
        axi_wvalid = 1'b0;
        axi_wdata = draw(bus_lcg);
        axi_wstrb = 4'(draw(bus_lcg));
      end
    join
    accepted = (last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle;
    for (int i = 0; i < b_delay && resets == cfg_resets; i++)
      cfg_drive_edge();
    if (resets == cfg_resets) begin
      axi_bready = 1'b1;
      do
        cfg_sample();
      while (axi_bvalid !== 1'b1 && resets == cfg_resets);
    end
    response = axi_bresp;
    expected = expected_write_response(address, data, strobe, accepted, either);
    cfg_drive_edge();
    axi_bready = 1'b0;
    if (resets != cfg_resets) begin
      dropped = 1'b1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    else begin
      if (response !== expected && !(either && (response === OKAY || response === SLVERR))) begin
        if (word == ADDR_CTRL)
          change_fail($sformatf("CTRL write data %h strobe %b accepted at edge %0d answered %b, expected %b: receiving copy %b, core reset %0d, %s",
                                data, strobe, accepted, response, expected, receiving_copy(accepted), reset_near(accepted),
                                receiving_context(accepted)));
        else
          fail($sformatf("write %h data %h strobe %b answered %b, expected %b", address, data, strobe, response, expected));
      end
      // a CTRL write across the edge where a core reset acts leaves the input as the reset does
      else if (!(word == ADDR_CTRL && core_resets != core_before)) begin
        apply_write(address, data, strobe, response);
      end
    end
    if (word == ADDR_SYMBOL || word == ADDR_SEED) begin
      settings_busy = 1'b0;
      settings_window_until = cycle + 4;
    end
    if (start_window) begin
      start_busy = 1'b0;
      start_window_until = cycle + 4;
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic dropped;
    axi_write_timed(address, data, strobe, 0, 0, 0, response, dropped);
  endtask

  function automatic logic [31:0] expected_read(logic [15:0] address, input longint accepted, output logic [1:0] response,
                                                output logic [31:0] mask);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    response = OKAY;
    mask = 32'hFFFF_FFFF;
    case (word)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL, ADDR_TABLE_WRITE, ADDR_WIENER_WRITE: return 32'd0;
      ADDR_SYMBOL: return mirror_symbol;
      ADDR_SEED: return mirror_seed;
      ADDR_STATUS: begin
        // bit 3 (release 1.4) shows the copy of the receiving state sampled at the read's edge
        mask = 32'h0000_FFF8;
        return {28'd0, receiving_copy(accepted), 3'd0};
      end
      ADDR_DOPPLER: begin
        // known here only until the first symbol after a core reset, the DOPPLER checks cover the rest
        if (model.symbol_index != 0)
          mask = '0;
        return '0;
      end
      ADDR_TABLE_DATA, ADDR_TABLE_DATA + 4, ADDR_TABLE_DATA + 8, ADDR_TABLE_DATA + 12:
        return mirror_table[(word - ADDR_TABLE_DATA) / 4];
      ADDR_WIENER_DATA, ADDR_WIENER_DATA + 4:
        return mirror_wiener[(word - ADDR_WIENER_DATA) / 4];
      default: begin
        response = SLVERR;
        return 32'd0;
      end
    endcase
  endfunction

  task automatic axi_read_timed(input logic [15:0] address, input int r_delay, output logic [31:0] data,
                                output logic [1:0] response, output logic dropped);
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0] expected_response;
    int resets;
    while (read_busy)
      @(posedge cfg_clk);
    read_busy = 1'b1;
    drive_edge();
    dropped = 1'b0;
    resets = cfg_resets;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do
      cfg_sample();
    while (axi_arready !== 1'b1 && resets == cfg_resets);
    last_ar_cycle = cycle;
    expected = expected_read(address, last_ar_cycle, expected_response, mask);
    cfg_drive_edge();
    axi_arvalid = 1'b0;
    axi_araddr = 16'(draw(bus_lcg));
    for (int i = 0; i < r_delay && resets == cfg_resets; i++)
      cfg_drive_edge();
    if (resets == cfg_resets) begin
      axi_rready = 1'b1;
      do
        cfg_sample();
      while (axi_rvalid !== 1'b1 && resets == cfg_resets);
    end
    data = axi_rdata;
    response = axi_rresp;
    cfg_drive_edge();
    axi_rready = 1'b0;
    if (resets != cfg_resets) begin
      dropped = 1'b1;
      axi_arvalid = 1'b0;
    end
    else if (response === expected_response && ((data ^ expected) & mask) === 32'h0000_0008) begin
      change_fail($sformatf("STATUS read accepted at edge %0d shows bit 3 (receiving) %b, expected %b: %s",
                            last_ar_cycle, data[3], expected[3], receiving_context(last_ar_cycle)));
    end
    else if (response !== expected_response || (data & mask) !== (expected & mask)) begin
      fail($sformatf("read %h gave %h resp %b, expected %h resp %b", address, data, response, expected, expected_response));
    end
    read_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic dropped;
    axi_read_timed(address, 0, data, response, dropped);
  endtask

  task automatic check_status(input logic in_reset, input logic expect_started, input logic idle = 1'b1);
    logic [31:0] value;
    axi_read(ADDR_STATUS, value);
    if (value[0] !== in_reset || value[1] !== expect_started || (idle && value[2] !== 1'b0) || value[15:4] !== '0)
      fail($sformatf("STATUS %h, expected reset %b started %b", value, in_reset, expect_started));
    if (idle && !in_reset && value[31:16] !== 16'(model.symbol_index))
      fail($sformatf("STATUS released count %0d, expected %0d", value[31:16], model.symbol_index));
  endtask

  function automatic logic [31:0] doppler_after(int count);
    return (count == 0) ? 32'd0 : model.doppler_words[count - 1];
  endfunction

  // DOPPLER read at least UPDATE_LENGTH cycles after a STATUS read, and compared only when
  // a second STATUS read shows the same count, so that exactly those releases have updated it
  task automatic check_doppler(output logic compared, output int count);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] value;
    logic [31:0] expected;
    longint status_cycle;
    longint doppler_cycle;
    int resets;
    int cfg_before;
    compared = 1'b0;
    resets = core_resets;
    cfg_before = cfg_resets;
    axi_read(ADDR_STATUS, status_before);
    status_cycle = last_ar_cycle;
    count = int'(status_before[31:16]);
    while (cycle < status_cycle + UPDATE_LENGTH)
      @(posedge clk);
    axi_read(ADDR_DOPPLER, value);
    doppler_cycle = last_ar_cycle;
    axi_read(ADDR_STATUS, status_after);
    if (core_resets != resets || cfg_resets != cfg_before || status_after[31:16] != status_before[31:16] ||
        doppler_cycle < status_cycle + UPDATE_LENGTH)
      return;
    if (count > model.doppler_words.size()) begin
      fail($sformatf("STATUS counts %0d released symbols, %0d received", count, model.doppler_words.size()));
      return;
    end
    expected = doppler_after(count);
    if (value !== expected)
      fail($sformatf("DOPPLER %h after %0d released symbols, expected %h", value, count, expected));
    compared = 1'b1;
  endtask

  // background DOPPLER check after each release, in runs whose own reads leave room for it
  logic doppler_watch = 1'b0;
  int doppler_seen = -1;
  int doppler_checks = 0;
  bit doppler_checked [int];

  initial begin : doppler_watcher
    logic [31:0] status;
    logic compared;
    int count;
    int resets;
    resets = 0;
    forever begin
      @(posedge cfg_clk);
      if (resets != core_resets) begin
        resets = core_resets;
        doppler_seen = -1;
      end
      if (doppler_watch && !core_held && !cfg_held && model.symbol_index != doppler_seen) begin
        axi_read(ADDR_STATUS, status);
        if (int'(status[31:16]) != doppler_seen) begin
          check_doppler(compared, count);
          if (compared) begin
            doppler_seen = count;
            doppler_checks++;
            doppler_checked[count] = 1'b1;
          end
        end
        else begin
          wait_cycles(WATCH_INTERVAL);
        end
      end
    end
  end

  task automatic stop_doppler_watch();
    int waited;
    waited = 0;
    while (doppler_seen != model.symbol_index && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    doppler_watch = 1'b0;
    $display("DOPPLER compared after %0d releases", doppler_checks);
  endtask

  // second write and read offered while the first responses wait for their readies
  task automatic overlap_access(input logic [31:0] first_seed, input logic [31:0] second_seed, input int hold);
    logic [2:0] taken;
    logic [1:0] responses [2];
    logic [31:0] read_values [2];
    logic [1:0] read_responses [2];
    int write_beats;
    int read_beats;
    int waited;
    logic [31:0] value;
    while (write_busy || read_busy)
      @(posedge cfg_clk);
    write_busy = 1'b1;
    read_busy = 1'b1;

    // first write and first read, taken together
    cfg_drive_edge();
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_SEED;
    axi_wvalid = 1'b1;
    axi_wdata = first_seed;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_SYMBOL;
    taken = '0;
    waited = 0;
    while (taken != 3'b111 && waited < 20) begin
      cfg_sample();
      taken |= {axi_arvalid & (axi_arready === 1'b1), axi_wvalid & (axi_wready === 1'b1), axi_awvalid & (axi_awready === 1'b1)};
      cfg_drive_edge();
      axi_awvalid &= !taken[0];
      axi_wvalid &= !taken[1];
      axi_arvalid &= !taken[2];
      waited++;
    end
    if (taken != 3'b111)
      fail("first write or read of the overlap not taken");

    // second ones offered while bready and rready stay low
    axi_awvalid = 1'b1;
    axi_awaddr = ADDR_SEED;
    axi_wvalid = 1'b1;
    axi_wdata = second_seed;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = ADDR_ID;
    for (int i = 0; i < hold; i++)
      cfg_drive_edge();

    // responses released, the second accesses follow
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    taken = '0;
    write_beats = 0;
    read_beats = 0;
    waited = 0;
    while ((write_beats < 2 || read_beats < 2) && waited < 100) begin
      cfg_sample();
      if (axi_bvalid === 1'b1 && write_beats < 2) begin
        responses[write_beats] = axi_bresp;
        write_beats++;
      end
      if (axi_rvalid === 1'b1 && read_beats < 2) begin
        read_values[read_beats] = axi_rdata;
        read_responses[read_beats] = axi_rresp;
        read_beats++;
      end
      taken |= {axi_arvalid & (axi_arready === 1'b1), axi_wvalid & (axi_wready === 1'b1), axi_awvalid & (axi_awready === 1'b1)};
      cfg_drive_edge();
      axi_awvalid &= !taken[0];
      axi_wvalid &= !taken[1];
      axi_arvalid &= !taken[2];
      waited++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (write_beats < 2 || read_beats < 2) begin
      fail($sformatf("overlap gave %0d B and %0d R beats, expected 2 each", write_beats, read_beats));
    end
    else begin
      if (responses[0] !== OKAY || responses[1] !== OKAY)
        fail($sformatf("overlap writes answered %b and %b", responses[0], responses[1]));
      if (read_values[0] !== mirror_symbol || read_responses[0] !== OKAY)
        fail($sformatf("overlap read of SYMBOL gave %h resp %b", read_values[0], read_responses[0]));
      if (read_values[1] !== ID_VALUE || read_responses[1] !== OKAY)
        fail($sformatf("overlap read of ID gave %h resp %b", read_values[1], read_responses[1]));
    end
    mirror_seed = second_seed & 32'h7FFF_FFFF;
    write_busy = 1'b0;
    read_busy = 1'b0;
    axi_read(ADDR_SEED, value);
  endtask

  // memory loading

  function automatic logic [127:0] make_profile();
    logic [127:0] word;
    word = {draw(data_lcg), draw(data_lcg), draw(data_lcg), draw(data_lcg)};
    for (int j = 0; j < 6; j++) begin
      for (int part = 0; part < 2; part++) begin
        int value;
        if (draw_range(data_lcg, 0, 15) == 0)
          value = draw_range(data_lcg, -512, 511);
        else
          value = draw_range(data_lcg, -160, 160);
        word[20 * j + 10 * (1 - part) +: 10] = value[9:0];
      end
    end
    return word;
  endfunction

  function automatic logic [63:0] make_taps(int half);
    int shape [8];
    logic [63:0] word;
    shape = '{600, 1400, 2600, 3800, 3800, 2600, 1400, 600};
    for (int i = 0; i < 4; i++) begin
      int value;
      value = shape[4 * half + i] + draw_range(data_lcg, -700, 700);
      if (draw_range(data_lcg, 0, 23) == 0)
        value = draw_range(data_lcg, -32768, 32767);
      word[16 * i +: 16] = value[15:0];
    end
    return word;
  endfunction

  task automatic load_table_word(input int address, input logic [127:0] word);
    for (int i = 0; i < 4; i++)
      if (mirror_table[i] != word[32 * i +: 32])
        axi_write(ADDR_TABLE_DATA + 16'(4 * i), word[32 * i +: 32]);
    axi_write(ADDR_TABLE_WRITE, address);
  endtask

  task automatic load_wiener_word(input int address, input logic [63:0] word);
    for (int i = 0; i < 2; i++)
      if (mirror_wiener[i] != word[32 * i +: 32])
        axi_write(ADDR_WIENER_DATA + 16'(4 * i), word[32 * i +: 32]);
    axi_write(ADDR_WIENER_WRITE, address);
  endtask

  task automatic load_memories(input int first, input int last);
    for (int address = first; address <= last; address++) begin
      load_table_word(address, make_profile());
      load_table_word(128 + address, make_profile());
      load_wiener_word(2 * address, make_taps(0));
      load_wiener_word(2 * address + 1, make_taps(1));
    end
  endtask

  // FFT source

  function automatic plan_entry_t make_entry(int num_rb, logic dmrs, int duty = 16);
    plan_entry_t entry;
    entry.num_rb = 9'(num_rb);
    entry.dmrs = dmrs;
    entry.comb = draw_range(plan_lcg, 0, 1) == 1;
    entry.seed = 31'(draw(plan_lcg));
    entry.duty = 5'(duty);
    entry.hold_after = 1'b0;
    entry.from_reset = 1'b0;
    entry.record = 1'b0;
    entry.replay = 1'b0;
    entry.turn = 2'd0;
    entry.level = 2'd0;
    return entry;
  endfunction

  task automatic add_symbol(input int num_rb, input logic dmrs, input int duty = 16);
    plan.push_back(make_entry(num_rb, dmrs, duty));
  endtask

  function automatic logic [11:0] clip12(real value);
    int rounded;
    rounded = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return rounded[11:0];
  endfunction

  // multiplies every antenna's tone by j to the power turn, exactly
  function automatic logic [95:0] turn_beat(logic [95:0] beat, logic [1:0] turn);
    logic [95:0] turned;
    for (int a = 0; a < 4; a++) begin
      logic [11:0] i_part;
      logic [11:0] q_part;
      i_part = beat[24 * a + 12 +: 12];
      q_part = beat[24 * a +: 12];
      case (turn)
        2'd0: turned[24 * a +: 24] = {i_part, q_part};
        2'd1: turned[24 * a +: 24] = {-q_part, i_part};
        2'd2: turned[24 * a +: 24] = {-i_part, -q_part};
        default: turned[24 * a +: 24] = {q_part, -i_part};
      endcase
    end
    return turned;
  endfunction

  // level 1 doubles every antenna's tone and level 2 makes the symbol silent
  function automatic logic [95:0] level_beat(logic [95:0] beat, logic [1:0] level);
    logic [95:0] leveled;
    if (level == 2'd0)
      return beat;
    for (int p = 0; p < 8; p++)
      leveled[12 * p +: 12] = (level == 2'd1) ? clip12(2.0 * signed12(beat[12 * p +: 12])) : 12'd0;
    return leveled;
  endfunction

  function automatic logic [95:0] make_beat(plan_entry_t entry, int symbol, int tone, inout int pilot);
    logic [95:0] beat;
    real symbol_re;
    real symbol_im;
    logic is_pilot;
    is_pilot = entry.dmrs && ((tone % 2) == int'(entry.comb));
    if (is_pilot) begin
      symbol_re = pilots.gold[2 * pilot] ? -1.0 : 1.0;
      symbol_im = pilots.gold[2 * pilot + 1] ? -1.0 : 1.0;
      pilot++;
    end
    else begin
      symbol_re = (draw_range(source_lcg, 0, 1) == 1) ? -1.0 : 1.0;
      symbol_im = (draw_range(source_lcg, 0, 1) == 1) ? -1.0 : 1.0;
    end
    for (int a = 0; a < 4; a++) begin
      real h_re;
      real h_im;
      h_re = 0.0;
      h_im = 0.0;
      for (int c = 0; c < 2; c++) begin
        real angle;
        angle = cluster_phase[c] + cluster_rotation[c] * symbol + cluster_slope[c] * tone + 0.9 * a * c;
        h_re += cluster_gain[c] * $cos(angle);
        h_im += cluster_gain[c] * $sin(angle);
      end
      if (outlier_rate > 0 && draw_range(source_lcg, 0, outlier_rate - 1) == 0) begin
        beat[24 * a +: 24] = {(draw_range(source_lcg, 0, 1) == 1) ? 12'h800 : 12'h7FF, (draw_range(source_lcg, 0, 1) == 1) ? 12'h801 : 12'h7FE};
      end
      else begin
        beat[24 * a + 12 +: 12] = clip12(h_re * symbol_re - h_im * symbol_im + draw_range(source_lcg, -24, 24));
        beat[24 * a +: 12] = clip12(h_re * symbol_im + h_im * symbol_re + draw_range(source_lcg, -24, 24));
      end
    end
    return beat;
  endfunction

  function automatic logic source_may_start(int index);
    return settings_done > index && !settings_busy && cycle >= settings_window_until &&
           !start_busy && cycle >= start_window_until && !cfg_held && cfg_rst_n;
  endfunction

  initial begin : source
    plan_entry_t entry;
    int tones;
    int pilot;
    logic [95:0] beat;
    forever begin
      while (source_index >= plan.size() || source_hold) begin
        source_idle = 1'b1;
        fft_valid = 1'b0;
        drive_edge();
      end
      entry = plan[source_index];
      if (!source_may_start(source_index)) begin
        fft_valid = 1'b0;
        while (!source_may_start(source_index))
          drive_edge();
      end
      source_idle = 1'b0;
      tones = 12 * int'(entry.num_rb);
      pilot = 0;
      if (entry.replay)
        source_lcg = replay_lcg;
      if (entry.record)
        replay_lcg = source_lcg;
      if (entry.dmrs)
        pilots.gold_bits(entry.seed, 12 * int'(entry.num_rb));
      for (int k = 0; k < tones; k++) begin
        beat = level_beat(turn_beat(make_beat(entry, source_index, k, pilot), entry.turn), entry.level);
        while (entry.duty < 16 && draw_range(source_lcg, 0, 15) >= entry.duty) begin
          fft_valid = 1'b0;
          drive_edge();
        end
        fft_valid = 1'b1;
        fft_data = beat;
        fft_tag = k;
        do
          @(negedge clk);
        while (fft_ready !== 1'b1);
        drive_edge();
        if (k == 0)
          source_first_beats++;
      end
      if (plan[source_index].hold_after)
        source_hold = 1'b1;
      source_index++;
    end
  end

  // settings of each planned symbol, written once the symbol before it has begun
  initial begin : settings_writer
    plan_entry_t entry;
    forever begin
      while (settings_index >= plan.size() || source_first_beats < settings_index)
        @(posedge cfg_clk);
      entry = plan[settings_index];
      if (entry.from_reset) begin
        while (mirror_symbol != symbol_word(entry) || mirror_seed != {1'b0, entry.seed})
          @(posedge cfg_clk);
      end
      else begin
        while (mirror_symbol != symbol_word(entry) || mirror_seed != {1'b0, entry.seed}) begin
          if (!cfg_rst_n || cfg_held) begin
            @(posedge cfg_clk);
          end
          else begin
            if (mirror_symbol != symbol_word(entry))
              axi_write(ADDR_SYMBOL, symbol_word(entry));
            if (mirror_seed != {1'b0, entry.seed})
              axi_write(ADDR_SEED, {1'b0, entry.seed});
          end
        end
      end
      settings_done = settings_index + 1;
      settings_index++;
    end
  end

  // test steps

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_source_idle();
    while (!(source_idle && (source_index >= plan.size() || source_hold)))
      @(posedge clk);
  endtask

  task automatic wait_drained(input int quiet = 300);
    int idle;
    wait_source_idle();
    idle = 0;
    while (idle < quiet) begin
      @(negedge clk);
      if (model.expected_beats.size() == 0 && !complete_pending && monitor_tone == 0 && eq_valid !== 1'b1)
        idle++;
      else
        idle = 0;
    end
  endtask

  task automatic start_input();
    wait_source_idle();
    axi_write(ADDR_CTRL, 32'd1, 4'b0001);
  endtask

  task automatic release_source();
    source_hold = 1'b0;
  endtask

  task automatic apply_resets();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    while (core_held || cfg_held || !core_reset_seen || !cfg_reset_seen)
      @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic set_channel(input real rotation);
    cluster_gain[0] = draw_range(data_lcg, 200, 420);
    cluster_gain[1] = draw_range(data_lcg, 120, 320);
    cluster_phase[0] = draw_range(data_lcg, 0, 6283) / 1000.0;
    cluster_phase[1] = draw_range(data_lcg, 0, 6283) / 1000.0;
    cluster_rotation[0] = rotation;
    cluster_rotation[1] = -rotation * 0.8;
    cluster_slope[0] = draw_range(data_lcg, -30, 30) / 10000.0;
    cluster_slope[1] = draw_range(data_lcg, -30, 30) / 10000.0;
  endtask

  task automatic macro_self_check();
    logic [127:0] first_word;
    logic [127:0] second_word;
    first_word = {4{32'hF0F0_5A5A}};
    second_word = {4{32'h0F0F_2424}};
    @(negedge clk);
    macro_ce = 1'b1;
    macro_we = 1'b1;
    macro_addr = 8'd77;
    macro_wdata = first_word;
    @(negedge clk);
    macro_wdata = second_word;
    @(negedge clk);
    macro_we = 1'b0;
    @(negedge clk);
    macro_ce = 1'b0;
    if (macro_rdata_128 !== second_word || macro_rdata_64 !== second_word[63:0] || macro_rdata_7 !== second_word[127:64])
      fail($sformatf("macro model read %h %h %h after write-over", macro_rdata_128, macro_rdata_64, macro_rdata_7));
    @(negedge clk);
    if (macro_rdata_128 !== {128{1'bx}} && macro_rdata_128 === second_word)
      fail("macro model kept read data without a read");
  endtask

  // runs

  task automatic run_workload();
    set_channel(0.35);
    load_memories(0, 127);
    start_input();
    doppler_watch = 1'b1;
    for (int s = 0; s < 7; s++)
      add_symbol(273, s % 3 != 1);
    release_source();
    wait_drained();
    stop_doppler_watch();
    for (int s = 1; s <= model.symbol_index; s++)
      if (!doppler_checked.exists(s))
        bench_fault($sformatf("DOPPLER not compared after release %0d", s));
  endtask

  task automatic run_params();
    set_channel(0.6);
    load_memories(0, 127);
    doppler_watch = 1'b1;
    start_input();
    for (int s = 0; s < 14; s++)
      add_symbol(draw_range(plan_lcg, 30, 40), (s % 2 == 0) || (s % 5 == 3));
    plan[6].hold_after = 1'b1;
    release_source();

    // START again between symbols while started
    wait_source_idle();
    start_input();
    release_source();
    wait_drained();
    stop_doppler_watch();
  endtask

  task automatic run_small_rb();
    int sizes [6];
    sizes = '{1, 2, 21, 22, 24, 273};
    set_channel(0.45);
    load_memories(0, 127);
    doppler_watch = 1'b1;
    start_input();
    for (int i = 0; i < 6; i++)
      for (int s = 0; s < 3; s++)
        add_symbol(sizes[i], s != 1 || i % 2 == 0);
    add_symbol(22, 1'b1);
    add_symbol(1, 1'b1);
    add_symbol(2, 1'b0);
    release_source();
    wait_drained();
    stop_doppler_watch();
  endtask

  task automatic run_numrb_change();
    set_channel(0.5);
    load_memories(0, 127);
    doppler_watch = 1'b1;
    start_input();
    add_symbol(24, 1'b1);
    add_symbol(24, 1'b1);
    add_symbol(24, 1'b1);
    add_symbol(273, 1'b1);
    add_symbol(1, 1'b1);
    add_symbol(273, 1'b1);
    add_symbol(20, 1'b1);
    add_symbol(40, 1'b1);
    add_symbol(30, 1'b0);
    add_symbol(60, 1'b1);
    add_symbol(60, 1'b1);
    release_source();
    wait_drained();
    stop_doppler_watch();
  endtask

  task automatic run_backpressure();
    set_channel(0.3);
    load_memories(0, 127);
    stall_mode = 1;
    doppler_watch = 1'b1;
    start_input();
    for (int s = 0; s < 8; s++)
      add_symbol(draw_range(plan_lcg, 40, 90), s % 4 != 2, (s % 3 == 0) ? 16 : 10);
    release_source();
    wait_drained();
    stop_doppler_watch();
  endtask

  task automatic run_random();
    set_channel(draw_range(data_lcg, 0, 1200) / 1000.0);
    load_memories(0, 127);
    if (draw_range(data_lcg, 0, 1) == 1)
      stall_mode = 1;
    doppler_watch = 1'b1;
    start_input();
    for (int s = 0; s < 12; s++) begin
      int size;
      size = draw_range(plan_lcg, 0, 3) == 0 ? draw_range(plan_lcg, 1, 6) : draw_range(plan_lcg, 7, 48);
      add_symbol(size, draw_range(plan_lcg, 0, 3) != 0, draw_range(plan_lcg, 0, 2) == 0 ? 8 : 16);
    end
    release_source();
    wait_drained();
    stop_doppler_watch();
  endtask

  // a memory write timed into the reads of the update of one symbol, to a word that only
  // the update two symbols later reads, so the model knows which update sees it
  task automatic race_write(input int symbol, input int tones, input logic to_table, input int address, input int delay);
    logic [127:0] profile;
    logic [63:0] taps;
    if (to_table) begin
      profile = make_profile();
      for (int i = 0; i < 4; i++)
        axi_write(ADDR_TABLE_DATA + 16'(4 * i), profile[32 * i +: 32]);
    end
    else begin
      taps = make_taps(address % 2);
      for (int i = 0; i < 2; i++)
        axi_write(ADDR_WIENER_DATA + 16'(4 * i), taps[32 * i +: 32]);
    end
    while (!(current_output_symbol == symbol && output_tone == tones))
      @(posedge clk);
    wait_cycles(delay);
    axi_write(to_table ? ADDR_TABLE_WRITE : ADDR_WIENER_WRITE, address);
    if (model.symbol_index > symbol + 2)
      bench_fault($sformatf("race write to %0d answered after symbol %0d ended", address, symbol + 2));
  endtask

  // symbols 0 to 2 repeat one symbol, so their updates read the zero words at u = 0, and
  // symbols 3 and 4 are the same turned by j and -j, which gives u = 128 and u = 255 exactly
  task automatic update_race();
    plan_entry_t entry;
    set_channel(0.0);
    outlier_rate = 0;
    load_table_word(0, '0);
    load_table_word(128, '0);
    load_wiener_word(0, '0);
    load_wiener_word(1, '0);
    for (int attempt = 0; attempt < 3; attempt++) begin
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(10);
      @(negedge clk);
      rst_n = 1'b1;
      while (core_held)
        @(posedge clk);
      for (int s = 0; s < 16; s++)
        update_half[s] = -1;
      start_input();
      entry = make_entry(4, 1'b1);
      entry.record = 1'b1;
      plan.push_back(entry);
      entry.record = 1'b0;
      entry.replay = 1'b1;
      plan.push_back(entry);
      plan.push_back(entry);
      entry.turn = 2'd1;
      plan.push_back(entry);
      entry.turn = 2'd3;
      plan.push_back(entry);
      for (int s = 0; s < 3; s++)
        add_symbol(4, 1'b1);
      release_source();
      race_write(1, 48, 1'b1, 64, RACE_DELAY + 2 * attempt);
      race_write(2, 48, 1'b0, 254, RACE_DELAY + 2 * attempt);
      wait_drained();
      if (update_half[3] != 64 || update_half[4] != 127)
        bench_fault($sformatf("turned symbols read halves %0d and %0d, not 64 and 127", update_half[3], update_half[4]));
    end
  endtask

  // rst_n alone, once mid-symbol and once at a source boundary with START right after
  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0] response;
    logic dropped;
    logic [31:0] symbol_before;
    set_channel(0.4);
    load_memories(0, 127);
    doppler_watch = 1'b1;
    start_input();
    for (int s = 0; s < 5; s++)
      add_symbol(30, 1'b1);
    release_source();

    // core reset while symbol 4 streams and earlier ones are in flight
    while (source_index < 4 || source_first_beats < 5)
      @(posedge clk);
    wait_cycles(150);
    plan[source_index].hold_after = 1'b1;
    symbol_before = mirror_symbol;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(10);
    check_status(1'b1, 1'b0);
    axi_write_timed(ADDR_CTRL, 32'd1, 4'b0001, 0, 0, 0, response, dropped);
    axi_write_timed(ADDR_TABLE_WRITE, 32'd5, 4'b0001, 0, 0, 0, response, dropped);
    axi_write_timed(ADDR_WIENER_WRITE, 32'd9, 4'b0001, 0, 0, 0, response, dropped);
    axi_read(ADDR_SYMBOL, value);
    if (value !== symbol_before)
      fail("SYMBOL changed by the core reset");
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;

    // the source ends its symbol, which is discarded, and START follows at the boundary
    for (int s = 0; s < 3; s++)
      add_symbol(30, 1'b1);
    wait_source_idle();
    check_status(1'b0, 1'b0);
    if (model.expected_beats.size() != 0)
      fail("expected beats left after core reset");
    start_input();
    release_source();
    wait_drained();

    // second reset at a boundary, START taken in the first cycle after it
    source_hold = 1'b1;
    wait_source_idle();
    while (cfg_clk !== 1'b1)
      @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(12);
    @(negedge clk);
    while (cfg_clk !== 1'b1)
      @(negedge clk);
    rst_n = 1'b1;
    @(posedge cfg_clk);
    axi_write_timed(ADDR_CTRL, 32'd1, 4'b0001, 0, 0, 0, response, dropped);
    if (last_aw_cycle != core_release_cycle + 1)
      fail($sformatf("bench: START taken at cycle %0d, core left reset at %0d", last_aw_cycle, core_release_cycle));
    if (response !== OKAY)
      fail("START in the first cycle after core reset refused");
    for (int s = 0; s < 4; s++)
      add_symbol(24, 1'b1);
    release_source();
    wait_drained();
    check_status(1'b0, 1'b1);

    // one-cycle resets swept from the last beat of a one-RB symbol to past its release
    for (int offset = 0; offset < RESET_SWEEP; offset++) begin
      logic start_at_once;
      add_symbol(1, 1'b1);
      plan[plan.size() - 1].hold_after = 1'b1;
      release_source();
      wait_source_idle();
      wait_cycles(offset);
      pulse_core_reset(start_at_once);

      // START in the first cycle out of reset where cfg_clk allows it, else a little later
      if (start_at_once) begin
        @(posedge cfg_clk);
        axi_write_timed(ADDR_CTRL, 32'd1, 4'b0001, 0, 0, 0, response, dropped);
        if (last_aw_cycle != core_release_cycle + 1)
          fail($sformatf("bench: START taken at cycle %0d, core left reset at %0d", last_aw_cycle, core_release_cycle));
      end
      else begin
        while (core_held)
          @(posedge clk);
        wait_cycles(2);
        start_input();
      end
    end
    add_symbol(24, 1'b1);
    add_symbol(12, 1'b0);
    add_symbol(24, 1'b1);
    release_source();
    wait_drained();
    stop_doppler_watch();
    check_status(1'b0, 1'b1);
  endtask

  // rst_n low across exactly one rising clk edge
  task automatic pulse_core_reset(output logic start_at_once);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    start_at_once = cfg_clk === 1'b1;
  endtask

  // cfg_rst_n alone, with a write and a read in progress
  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic write_dropped;
    logic read_dropped;
    plan_entry_t entry;
    set_channel(0.4);
    load_memories(0, 31);
    axi_write(ADDR_TABLE_DATA, 32'h1234_5678);
    axi_write(ADDR_WIENER_DATA + 4, 32'h8765_4321);
    start_input();
    for (int s = 0; s < 4; s++)
      add_symbol(30, 1'b1);
    entry = make_entry(273, 1'b0);
    entry.comb = 1'b0;
    entry.seed = '0;
    entry.from_reset = 1'b1;
    plan.push_back(entry);
    plan.push_back(entry);
    release_source();

    // reset in the middle of symbol 3, first access in the first cycle after it
    while (source_first_beats < 4)
      @(posedge clk);
    wait_cycles(100);
    fork
      axi_write_timed(ADDR_SEED, 32'h0BAD_F00D, 4'hF, 0, 30, 0, write_response, write_dropped);
      axi_read_timed(ADDR_SYMBOL, 40, read_value, read_response, read_dropped);
      begin
        repeat (3)
          @(posedge cfg_clk);
        @(negedge clk);
        cfg_rst_n = 1'b0;
        wait_cycles(16);
        @(negedge clk);
        cfg_rst_n = 1'b1;
        repeat (3)
          @(posedge cfg_clk);
        axi_read(ADDR_SYMBOL, value);
        if (last_ar_cycle != cfg_release_cycle + 2)
          fail($sformatf("first read after configuration reset taken at cycle %0d, reset left at %0d", last_ar_cycle, cfg_release_cycle));
      end
    join
    if (!write_dropped || !read_dropped)
      fail("AXI transaction survived the configuration reset");

    // registers back at reset values, input still started
    axi_read(ADDR_SEED, value);
    for (int i = 0; i < 4; i++)
      axi_read(ADDR_TABLE_DATA + 16'(4 * i), value);
    axi_read(ADDR_WIENER_DATA, value);
    axi_read(ADDR_WIENER_DATA + 4, value);
    axi_read(ADDR_ID, value);
    check_status(1'b0, 1'b1, 1'b0);
    doppler_watch = 1'b1;
    wait_drained();
    stop_doppler_watch();
    check_status(1'b0, 1'b1);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] value_before;
    logic [1:0] response;
    logic dropped;
    logic [15:0] unmapped [9];
    macro_self_check();

    step("identity and reset values");
    axi_read(ADDR_ID, value);
    axi_read(ADDR_SYMBOL, value);
    axi_read(ADDR_SEED, value);
    axi_read(ADDR_CTRL, value);
    axi_read(ADDR_TABLE_WRITE, value);
    axi_read(ADDR_WIENER_WRITE, value);
    for (int i = 0; i < 4; i++)
      axi_read(ADDR_TABLE_DATA + 16'(4 * i), value);
    axi_read(ADDR_WIENER_DATA, value);
    axi_read(ADDR_WIENER_DATA + 4, value);
    check_status(1'b0, 1'b0);

    step("unmapped addresses");
    unmapped = '{16'h018, 16'h01C, 16'h034, 16'h03C, 16'h04C, 16'h050, 16'h100, 16'h1008, 16'hFFFC};
    for (int i = 0; i < 9; i++) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_read(unmapped[i], value);
    end

    step("SYMBOL fields, strobes and rejected values");
    axi_write(ADDR_SYMBOL, 32'hFFFF_FFFF);
    axi_write(ADDR_SYMBOL, 32'h0000_0000);
    axi_write(ADDR_SYMBOL, 32'h0000_0112);
    axi_write(ADDR_SYMBOL, 32'hFFFC_FE10);
    axi_read(ADDR_SYMBOL, value);
    axi_write(ADDR_SYMBOL, 32'h0000_0105, 4'b0010);
    axi_read(ADDR_SYMBOL, value);
    axi_write(ADDR_SYMBOL, 32'h0000_0020, 4'b0001);
    axi_write(ADDR_SYMBOL, 32'h0000_0000, 4'b0001);
    axi_write(ADDR_SYMBOL, 32'h0002_0000, 4'b0100);
    axi_write(ADDR_SYMBOL, 32'h0001_0000, 4'b1011);
    axi_read(ADDR_SYMBOL, value);
    axi_write(ADDR_SYMBOL + 2, 32'h0003_0000, 4'b0100);
    axi_read(ADDR_SYMBOL + 3, value);
    axi_write(ADDR_SYMBOL, 32'h0000_0111);

    step("seed and staging words by byte");
    axi_write(ADDR_SEED, 32'hFFFF_FFFF);
    axi_read(ADDR_SEED, value);
    for (int b = 0; b < 4; b++)
      axi_write(ADDR_SEED, 32'h1234_5678 << b, 4'b0001 << b);
    axi_read(ADDR_SEED, value);
    for (int i = 0; i < 4; i++) begin
      axi_write(ADDR_TABLE_DATA + 16'(4 * i), 32'hA5A5_0000 + i, 4'b1111);
      axi_write(ADDR_TABLE_DATA + 16'(4 * i), 32'h5A00_FF00 - i, 4'b1010 >> (i % 2));
      axi_read(ADDR_TABLE_DATA + 16'(4 * i), value);
    end
    for (int i = 0; i < 2; i++) begin
      axi_write(ADDR_WIENER_DATA + 16'(4 * i), 32'hC3C3_3C3C ^ i, 4'b1111);
      axi_write(ADDR_WIENER_DATA + 16'(4 * i), 32'h0000_00FF, 4'b0001 << i);
      axi_read(ADDR_WIENER_DATA + 16'(4 * i), value);
    end

    step("write-only and read-only registers");
    axi_write(ADDR_ID, 32'h0);
    axi_read(ADDR_ID, value);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    write_doppler();
    axi_write(ADDR_CTRL, 32'h1, 4'b1110);
    check_status(1'b0, 1'b0);

    step("channel orders and response back-pressure");
    axi_write_timed(ADDR_SEED, 32'h0000_1111, 4'hF, 0, 5, 2, response, dropped);
    axi_write_timed(ADDR_SEED, 32'h0000_2222, 4'hF, 6, 0, 0, response, dropped);
    axi_write_timed(ADDR_SEED, 32'h0000_3333, 4'hF, 3, 3, 7, response, dropped);
    axi_read_timed(ADDR_SEED, 5, value, response, dropped);

    step("second access offered while a response is held");
    overlap_access(32'h0000_5A5A, 32'h1357_9BDF, 40);
    overlap_access(32'h0246_8ACE, 32'h0000_0000, 3);

    step("read and write of one register taken in the same cycle");
    for (int i = 0; i < 2; i++) begin
      logic [15:0] target;
      logic [31:0] new_value;
      target = (i == 0) ? ADDR_SYMBOL : ADDR_TABLE_DATA + 4;
      new_value = (i == 0) ? 32'h0000_0042 : 32'hDEAD_BEEF;
      axi_read(target, value_before);
      @(posedge cfg_clk);
      fork
        axi_write_timed(target, new_value, 4'hF, 0, 0, 0, response, dropped);
        begin
          logic [31:0] raced;
          logic [1:0] raced_response;
          logic raced_dropped;
          axi_read_timed(target, 0, raced, raced_response, raced_dropped);
        end
      join
      if (last_ar_cycle != last_aw_cycle)
        fail($sformatf("read taken at cycle %0d and write at %0d, not together", last_ar_cycle, last_aw_cycle));
      axi_read(target, value);
    end
    axi_write(ADDR_SYMBOL, 32'h0000_0111);

    step("memory writes back to back, then traffic with writes during updates");
    set_channel(0.7);
    load_memories(0, 127);
    axi_write(ADDR_TABLE_WRITE, 32'd3, 4'b1110);
    axi_write(ADDR_WIENER_WRITE, 32'd3, 4'b0000);
    check_status(1'b0, 1'b0);
    doppler_watch = 1'b1;
    start_input();
    check_status(1'b0, 1'b1);
    for (int s = 0; s < 12; s++)
      add_symbol(48, s % 4 != 3, 2);
    release_source();
    while (source_index < plan.size()) begin
      int remaining;
      @(posedge clk);
      remaining = 12 * int'(plan[source_index].num_rb) - fft_tag;
      if (!source_idle && fft_tag > 10 && remaining > 300 && draw_range(data_lcg, 0, 7) == 0) begin
        int half;
        logic clash;
        half = (model.updates > 0) ? (model.last_u / 2 + draw_range(data_lcg, -3, 3)) & 127 : draw_range(data_lcg, 0, 127);
        clash = 1'b0;
        foreach (pending_half[i])
          if (pending_half[i] == half)
            clash = 1'b1;
        if (!clash) begin
          rewritten[half] = 1'b1;
          if (draw_range(data_lcg, 0, 1) == 0)
            load_table_word(half + 128 * draw_range(data_lcg, 0, 1), make_profile());
          else
            load_wiener_word(2 * half + draw_range(data_lcg, 0, 1), make_taps(draw_range(data_lcg, 0, 1)));
        end
      end
    end
    wait_drained();
    check_status(1'b0, 1'b1);
    $display("updates that read a word rewritten during traffic: %0d", rewritten_reads);
    if (rewritten_reads == 0)
      fail("no update read a word written during traffic");

    step("memory writes timed into the reads of an update");
    update_race();
    stop_doppler_watch();
    check_status(1'b0, 1'b1);
  endtask

  // DOPPLER ignores writes
  task automatic write_doppler();
    logic [31:0] held;
    logic [31:0] value;
    logic [3:0] strobes [6];
    strobes = '{4'b1111, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000};
    held = model.doppler_word;
    for (int i = 0; i < 6; i++) begin
      axi_write(ADDR_DOPPLER + 16'(i % 4), ~held, strobes[i]);
      axi_read(ADDR_DOPPLER, value);
      if (value !== held)
        fail($sformatf("DOPPLER %h after a write with strobe %b, expected %h", value, strobes[i], held));
    end
    axi_write(16'h018, 32'hFFFF_FFFF);
    axi_read(16'h018, value);
    axi_write(16'h01C, ~held, 4'b0001);
    axi_read(16'h01C, value);
  endtask

  // DOPPLER polled around one update
  bit doppler_offsets [int];
  int doppler_ends [int];
  int doppler_switches = 0;

  task automatic poll_symbol(input plan_entry_t entry);
    int received;
    int earliest;
    int latest;
    int offset;
    int shift;
    longint last_old;
    longint first_new;
    longint target;
    longint read_cycle;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] current;
    logic switched;

    received = model.symbol_index;
    entry.hold_after = 1'b1;
    plan.push_back(entry);
    release_source();
    while (model.symbol_index == received)
      @(posedge clk);

    // STATUS until it counts the symbol
    repeat (draw_range(data_lcg, 0, 2))
      @(posedge cfg_clk);
    last_old = -1;
    first_new = -1;
    while (first_new < 0) begin
      axi_read(ADDR_STATUS, status);
      if (status[31:16] == 16'(received)) begin
        last_old = last_ar_cycle;
      end
      else if (status[31:16] == 16'(received + 1)) begin
        first_new = last_ar_cycle;
      end
      else begin
        fail($sformatf("STATUS count %0d while symbol %0d is released", status[31:16], received));
        return;
      end
    end
    if (last_old < 0) begin
      bench_fault($sformatf("symbol %0d counted before STATUS was first read", received));
      return;
    end

    // the update ends between the last old count plus its earliest length and the
    // first new count plus its latest, so only reads inside that span may take either word
    previous = doppler_after(received);
    current = doppler_after(received + 1);
    earliest = model.end_edge_earliest[received];
    latest = model.end_edge_latest[received];
    if (latest == 0) begin
      earliest = UPDATE_LENGTH;
      latest = UPDATE_LENGTH;
    end

    // reads on the grid of the STATUS reads tell the most, so two updates in three keep to it
    // and the rest move by one or two cfg_clk cycles; the first read is aimed, the others follow
    shift = draw_range(data_lcg, 0, 5);
    target = first_new + latest + 2 * ((shift > 3) ? shift - 3 : 0);
    while (target - (first_new - last_old) >= cycle + 4)
      target -= first_new - last_old;
    while (cycle < target - 2)
      @(posedge cfg_clk);
    switched = 1'b0;
    do begin
      axi_read(ADDR_DOPPLER, value);
      read_cycle = last_ar_cycle;
      if (value !== previous && value !== current) begin
        fail($sformatf("DOPPLER %h %0d cycles after the count of symbol %0d, expected %h or %h",
                       value, read_cycle - first_new, received, previous, current));
      end
      else if (previous !== current) begin
        if (value === current)
          switched = 1'b1;
        else if (switched)
          fail($sformatf("DOPPLER back to %h after %h, symbol %0d", previous, current, received));
        if (value === current && read_cycle <= last_old + earliest)
          fail($sformatf("DOPPLER %h read %0d cycles after the last old count, before the update of symbol %0d ends",
                         value, read_cycle - last_old, received));
        if (value === previous && read_cycle >= first_new + latest)
          fail($sformatf("DOPPLER %h read %0d cycles after the first new count, after the update of symbol %0d ends",
                         value, read_cycle - first_new, received));
        offset = int'(read_cycle - first_new - latest) / 2;
        if (offset >= -DOPPLER_WINDOW && offset <= DOPPLER_WINDOW)
          doppler_offsets[offset] = 1'b1;
      end
    end while (read_cycle < first_new + latest + 2 * DOPPLER_WINDOW);
    if (previous !== current) begin
      doppler_switches++;
      doppler_ends[latest]++;
    end
  endtask

  // core reset under DOPPLER reads
  bit reset_offsets [int];

  task automatic poll_core_reset(input logic fall_phase, input int read_phase);
    logic [31:0] held;
    logic [31:0] value;
    longint read_cycles [$];
    logic [31:0] read_values [$];
    held = model.doppler_word;
    if (held == 32'd0)
      bench_fault("DOPPLER zero before a core reset");
    fork
      begin
        repeat (read_phase)
          @(posedge cfg_clk);
        while (!(core_held && cycle > core_reset_cycle + 12)) begin
          axi_read(ADDR_DOPPLER, value);
          read_cycles.push_back(last_ar_cycle);
          read_values.push_back(value);
        end
      end
      begin
        wait_cycles(9);
        @(negedge clk);
        while (cfg_clk !== fall_phase)
          @(negedge clk);
        rst_n = 1'b0;
      end
    join

    // the old word up to the edge that takes the reset values, and 0 after it
    foreach (read_cycles[i]) begin
      if (read_cycles[i] <= core_reset_cycle && read_values[i] !== held)
        fail($sformatf("DOPPLER %h %0d cycles before the core reset acted, expected %h",
                       read_values[i], core_reset_cycle - read_cycles[i], held));
      if (read_cycles[i] > core_reset_cycle && read_values[i] !== 32'd0)
        fail($sformatf("DOPPLER %h %0d cycles into the core reset, expected 0",
                       read_values[i], read_cycles[i] - core_reset_cycle));
      if (read_cycles[i] - core_reset_cycle >= -2 && read_cycles[i] - core_reset_cycle <= 2)
        reset_offsets[int'(read_cycles[i] - core_reset_cycle)] = 1'b1;
    end

    // first read in the first cfg_clk cycle after the reset
    @(negedge clk);
    while (cfg_clk !== 1'b1)
      @(negedge clk);
    rst_n = 1'b1;
    @(posedge cfg_clk);
    axi_read(ADDR_DOPPLER, value);
    if (last_ar_cycle != core_release_cycle + 1)
      bench_fault($sformatf("DOPPLER read taken at cycle %0d, core left reset at %0d", last_ar_cycle, core_release_cycle));
    if (value !== 32'd0)
      fail($sformatf("DOPPLER %h in the first cycle after the core reset, expected 0", value));
  endtask

  // configuration reset between updates
  task automatic poll_cfg_reset();
    logic [31:0] held;
    logic [31:0] value;
    held = model.doppler_word;
    @(negedge clk);
    cfg_rst_n = 1'b0;
    wait_cycles(16);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    repeat (3)
      @(posedge cfg_clk);
    axi_read(ADDR_DOPPLER, value);
    if (last_ar_cycle != cfg_release_cycle + 2)
      bench_fault($sformatf("DOPPLER read taken at cycle %0d, configuration reset left at %0d", last_ar_cycle, cfg_release_cycle));
    if (value !== held)
      fail($sformatf("DOPPLER %h in the first cycle after the configuration reset, expected %h", value, held));
  endtask

  // one cluster turning by 135 degrees a symbol and doubled on odd symbols; the added quarter
  // turns make the doubled symbols saturate both divisions, u alone, g0 alone or neither
  task automatic run_doppler();
    plan_entry_t entry;
    int turn;
    int steps [4];
    steps = '{0, 1, 3, 2};
    set_channel(2.356);
    cluster_gain[1] = 0.0;
    outlier_rate = 0;

    // a zero leakage table keeps y' = y, so the ratios hold whatever the taps
    for (int address = 0; address < 256; address++)
      load_table_word(address, '0);
    for (int address = 0; address < 256; address++)
      load_wiener_word(address, make_taps(address % 2));
    start_input();

    // in every 32 symbols, symbol 11 has no DMRS and the silent symbol 17 leaves Pw = 0 for symbol 18
    turn = 0;
    for (int s = 0; s < DOPPLER_SYMBOLS; s++) begin
      entry = make_entry(4, s % 32 != 11, 12);
      turn = (turn + steps[(s / 2) % 4]) % 4;
      entry.turn = 2'(turn);
      entry.level = (s % 32 == 17) ? 2'd2 : 2'(s % 2);
      poll_symbol(entry);
    end
    write_doppler();

    // core resets, each followed by a DMRS symbol that only stores and one that updates
    for (int round = 0; round < 6; round++) begin
      poll_core_reset(round % 2 == 1, round / 2);
      start_input();
      for (int s = 0; s < 2; s++) begin
        entry = make_entry(4, 1'b1, 12);
        entry.level = 2'(s);
        poll_symbol(entry);
      end
    end

    // configuration resets
    for (int round = 0; round < 2; round++) begin
      poll_cfg_reset();
      entry = make_entry(4, 1'b1, 12);
      entry.level = 2'(round);
      poll_symbol(entry);
    end
    wait_drained();

    // sweep coverage
    $display("DOPPLER switched in %0d updates, by length 24 %0d, 32 %0d, 36 %0d, 44 %0d", doppler_switches,
             doppler_ends.exists(24) ? doppler_ends[24] : 0, doppler_ends.exists(32) ? doppler_ends[32] : 0,
             doppler_ends.exists(36) ? doppler_ends[36] : 0, doppler_ends.exists(44) ? doppler_ends[44] : 0);
    for (int offset = -DOPPLER_WINDOW; offset <= DOPPLER_WINDOW; offset++)
      if (!doppler_offsets.exists(offset))
        bench_fault($sformatf("no DOPPLER read %0d cfg_clk cycles from an update's end", offset));
    if (!doppler_ends.exists(24) || !doppler_ends.exists(32) || !doppler_ends.exists(36) || !doppler_ends.exists(44))
      bench_fault("an update length was never seen");
    for (int offset = -2; offset <= 2; offset++)
      if (!reset_offsets.exists(offset))
        bench_fault($sformatf("no DOPPLER read %0d cycles from a core reset", offset));
  endtask

  // START guard (release 1.4): while symbols stream, with and without gaps and back to back, one
  // process writes CTRL and another reads STATUS as fast as the one write and one read at a time
  // allow, at random phases, so that over the run the accepting edges cover every cfg_clk edge from
  // two cycles before a symbol's first beat to two after its last; each answer and each bit 3 is
  // checked against the copy rebuilt from the F and L edges seen on the fft port, and every output
  // tone against the model
  logic [63:0] guard_write_lcg = 64'd7;
  logic [63:0] guard_read_lcg = 64'd8;
  logic hammer_on = 1'b0;
  logic hammer_pause = 1'b0;
  logic hammer_writing = 1'b0;
  longint guard_write_edge [$];
  int guard_write_kind [$];
  int guard_write_reset [$];
  logic [1:0] guard_write_response [$];
  longint guard_read_edge [$];
  int guard_read_reset [$];
  logic guard_read_bit [$];
  logic [1:0] pair_write [longint];
  logic pair_read [longint];
  int pairs_agreed [2];
  longint guard_arm_edge [$];

  // a START and a STATUS read accepted at the same edge agree, out of reset
  task automatic pair_check(input longint t);
    if (pair_write.exists(t) && pair_read.exists(t)) begin
      if (pair_read[t] !== (pair_write[t] === SLVERR))
        change_fail($sformatf("STATUS bit 3 %b and START answer %b accepted at the same edge %0d disagree: %s",
                              pair_read[t], pair_write[t], t, receiving_context(t)));
      else
        pairs_agreed[pair_read[t] ? 1 : 0]++;
      pair_write.delete(t);
      pair_read.delete(t);
    end
  endtask

  task automatic guard_writer();
    logic [1:0] response;
    logic dropped;
    logic [31:0] data;
    logic [3:0] strobe;
    logic was_started;
    int kind;
    int pick;
    longint accepted;
    while (hammer_on) begin
      if (hammer_pause) begin
        @(posedge cfg_clk);
      end
      else begin
        // kind 0 START, 1 START = 0, 2 START = 1 without axi_wstrb[0]; the other bits are ignored
        pick = draw_range(guard_write_lcg, 0, 9);
        data = draw(guard_write_lcg);
        strobe = 4'(draw(guard_write_lcg));
        kind = (pick < 7) ? 0 : ((pick < 8) ? 1 : 2);
        data[0] = kind != 1;
        strobe[0] = kind != 2;
        was_started = started;
        hammer_writing = 1'b1;
        axi_write_timed(ADDR_CTRL + 16'(draw_range(guard_write_lcg, 0, 3)), data, strobe,
                        draw_range(guard_write_lcg, 0, 3) / 2, draw_range(guard_write_lcg, 0, 3) / 2, 0, response, dropped);
        hammer_writing = 1'b0;
        accepted = (last_aw_cycle > last_w_cycle) ? last_aw_cycle : last_w_cycle;
        guard_write_edge.push_back(accepted);
        guard_write_kind.push_back(kind);
        guard_write_reset.push_back(reset_near(accepted));
        guard_write_response.push_back(response);
        if (kind == 0 && !was_started && started)
          guard_arm_edge.push_back(accepted);
        if (kind == 0 && reset_near(accepted) == 0) begin
          pair_write[accepted] = response;
          pair_check(accepted);
        end
        // the bus is left for a cycle to the settings writer when it has a symbol to prepare
        if (settings_index < plan.size() && source_first_beats >= settings_index) begin
          @(posedge cfg_clk);
          #(period_ns / 8.0);
        end
        repeat (draw_range(guard_write_lcg, 0, 3) / 2)
          @(posedge cfg_clk);
      end
    end
  endtask

  task automatic guard_reader();
    logic [31:0] value;
    logic [1:0] response;
    logic dropped;
    while (hammer_on) begin
      axi_read_timed(ADDR_STATUS + 16'(draw_range(guard_read_lcg, 0, 3)), 0, value, response, dropped);
      guard_read_edge.push_back(last_ar_cycle);
      guard_read_bit.push_back(value[3]);
      guard_read_reset.push_back(reset_near(last_ar_cycle));
      if (reset_near(last_ar_cycle) == 0) begin
        pair_read[last_ar_cycle] = value[3];
        pair_check(last_ar_cycle);
      end
      repeat (draw_range(guard_read_lcg, 0, 3) / 2)
        @(posedge cfg_clk);
    end
  endtask

  // symbols in runs of equal settings, so that the source goes on to the next symbol at once
  task automatic add_guard_run(input int num_rb, input int count, input int duty);
    plan_entry_t entry;
    entry = make_entry(num_rb, draw_range(plan_lcg, 0, 3) != 0, duty);
    for (int i = 0; i < count; i++)
      plan.push_back(entry);
  endtask

  // edges L + 1 to L + 3 of the last two symbols, when they were back to back, met by a START or a read
  bit gapless_write [int];
  bit gapless_read [int];

  function automatic void gapless_mark();
    int n;
    longint last;
    n = rx_first.size();
    if (n < 2 || rx_cut[n - 2] || rx_first[n - 1] != rx_last[n - 2] + 1)
      return;
    last = rx_last[n - 2];
    for (int w = guard_write_edge.size() - 1; w >= 0 && guard_write_edge[w] >= last - 8; w--)
      if (guard_write_kind[w] == 0 && guard_write_edge[w] - last >= 1 && guard_write_edge[w] - last <= 3)
        gapless_write[int'(guard_write_edge[w] - last)] = 1'b1;
    for (int r = guard_read_edge.size() - 1; r >= 0 && guard_read_edge[r] >= last - 8; r--)
      if (guard_read_edge[r] - last >= 1 && guard_read_edge[r] - last <= 3)
        gapless_read[int'(guard_read_edge[r] - last)] = 1'b1;
  endfunction

  function automatic logic gapless_covered();
    return gapless_write.size() == 3 && gapless_read.size() == 3;
  endfunction

  task automatic wait_armed();
    while (!started || start_busy || cycle < start_window_until)
      @(posedge clk);
  endtask

  task automatic guard_sequence();
    int sizes [8];
    longint release_edge;
    sizes = '{1, 2, 3, 1, 2, 4, 1, 3};

    step("STARTs and STATUS reads around symbols");
    for (int r = 0; r < 8; r++)
      add_guard_run(sizes[r], 3, (r % 4 == 3) ? 11 : 16);
    release_source();
    wait_source_idle();

    // two symbols back to back need both grid buffers free when the first begins, and a release at
    // either clk edge of a cfg_clk cycle puts their F and L at either phase of cfg_clk
    step("back-to-back pairs");
    for (int p = 0; p < 120 && (p < 24 || !gapless_covered()); p++) begin
      add_guard_run(1 + p % 3, 2, 16);
      plan[plan.size() - 1].hold_after = 1'b1;
      while (settings_done < plan.size() - 1 || settings_busy || cycle < settings_window_until)
        @(posedge clk);
      wait_cycles(draw_range(plan_lcg, 0, 1));
      release_source();
      wait_drained(8);
      wait_cycles(40);
      gapless_mark();
    end

    step("core reset in the middle of a symbol, STARTs during it");
    add_guard_run(4, 1, 16);
    plan[plan.size() - 1].hold_after = 1'b1;
    release_source();
    while (!(source_first_beats == plan.size() && fft_tag >= 20))
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(40);
    hammer_pause = 1'b1;
    while (hammer_writing)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // the source ends the cut symbol, whose beats are discarded, and the next START arms the input
    wait_source_idle();
    hammer_pause = 1'b0;
    wait_armed();
    for (int r = 0; r < 3; r++)
      add_guard_run(sizes[(r + 2) % 8], 3, 16);
    plan[plan.size() - 1].hold_after = 1'b1;
    release_source();
    wait_source_idle();

    step("core reset while the source is idle, STARTs through it and just after it");
    wait_cycles(draw_range(plan_lcg, 0, 30));
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(40 + draw_range(plan_lcg, 0, 3));
    @(negedge clk);
    rst_n = 1'b1;
    while (core_held)
      @(posedge clk);
    release_edge = core_release_cycle;
    wait_armed();
    if (guard_arm_edge.size() != 2 || guard_arm_edge[1] > release_edge + 40)
      change_fail($sformatf("no START armed the input within 40 edges of the core leaving reset at edge %0d", release_edge));
    else
      $display("start_guard: the START at edge %0d armed the input, %0d edges after the core left reset",
               guard_arm_edge[1], guard_arm_edge[1] - release_edge);
    for (int r = 0; r < 3; r++)
      add_guard_run(sizes[(r + 5) % 8], 3, (r == 1) ? 11 : 16);
    release_source();
    wait_source_idle();
    hammer_on = 1'b0;
  endtask

  // every offset of an accepting edge from F and from L, both readings of back-to-back symbols,
  // and the START answers that the change names
  task automatic guard_coverage();
    int write_first [int];
    int write_last [int];
    int write_gapless [int];
    int read_first [int];
    int read_last [int];
    int read_gapless [int];
    string text;
    int in_reset;
    int kinds_receiving [3];
    int refused;
    int gapless;
    for (int k = 0; k < 3; k++)
      kinds_receiving[k] = 0;
    in_reset = 0;
    refused = 0;
    gapless = 0;
    for (int i = 0; i + 1 < rx_first.size(); i++)
      if (!rx_cut[i] && rx_first[i + 1] == rx_last[i] + 1)
        gapless++;
    foreach (guard_write_edge[w]) begin
      longint t;
      t = guard_write_edge[w];
      if (guard_write_reset[w] == 1 && guard_write_kind[w] == 0)
        in_reset++;
      if (guard_write_reset[w] != 0)
        continue;
      if (receiving_copy(t))
        kinds_receiving[guard_write_kind[w]]++;
      if (guard_write_kind[w] != 0)
        continue;
      if (guard_write_response[w] === SLVERR)
        refused++;
      foreach (rx_first[i]) begin
        if (t - rx_first[i] >= -4 && t - rx_first[i] <= 4)
          write_first[int'(t - rx_first[i])]++;
        if (!rx_cut[i] && t - rx_last[i] >= -4 && t - rx_last[i] <= 4)
          write_last[int'(t - rx_last[i])]++;
        if (!rx_cut[i] && i + 1 < rx_first.size() && rx_first[i + 1] == rx_last[i] + 1 && t - rx_last[i] >= 1 &&
            t - rx_last[i] <= 3)
          write_gapless[int'(t - rx_last[i])]++;
      end
    end
    foreach (guard_read_edge[r]) begin
      longint t;
      t = guard_read_edge[r];
      if (guard_read_reset[r] != 0)
        continue;
      foreach (rx_first[i]) begin
        if (t - rx_first[i] >= -4 && t - rx_first[i] <= 4)
          read_first[int'(t - rx_first[i])]++;
        if (!rx_cut[i] && t - rx_last[i] >= -4 && t - rx_last[i] <= 4)
          read_last[int'(t - rx_last[i])]++;
        if (!rx_cut[i] && i + 1 < rx_first.size() && rx_first[i + 1] == rx_last[i] + 1 && t - rx_last[i] >= 1 &&
            t - rx_last[i] <= 3)
          read_gapless[int'(t - rx_last[i])]++;
      end
    end
    $display("start_guard: %0d CTRL writes (%0d STARTs refused, %0d in reset), %0d STATUS reads, %0d symbols (%0d back to back), %0d and %0d pairs agreed at bit 3 = 0 and 1",
             guard_write_edge.size(), refused, in_reset, guard_read_edge.size(), rx_first.size(), gapless,
             pairs_agreed[0], pairs_agreed[1]);
    text = "start_guard: STARTs and reads by edge from F, from L, and from L of back-to-back symbols:";
    for (int d = -4; d <= 4; d++)
      text = $sformatf("%s F%0d %0d/%0d", text, d, write_first.exists(d) ? write_first[d] : 0, read_first.exists(d) ? read_first[d] : 0);
    for (int d = -4; d <= 4; d++)
      text = $sformatf("%s L%0d %0d/%0d", text, d, write_last.exists(d) ? write_last[d] : 0, read_last.exists(d) ? read_last[d] : 0);
    for (int d = 1; d <= 3; d++)
      text = $sformatf("%s B%0d %0d/%0d", text, d, write_gapless.exists(d) ? write_gapless[d] : 0, read_gapless.exists(d) ? read_gapless[d] : 0);
    $display("%s", text);
    for (int d = -4; d <= 4; d++) begin
      if (!write_first.exists(d))
        change_fail($sformatf("coverage: no START accepted at edge F %0d", d));
      if (!write_last.exists(d))
        change_fail($sformatf("coverage: no START accepted at edge L %0d", d));
      if (!read_first.exists(d))
        change_fail($sformatf("coverage: no STATUS read accepted at edge F %0d", d));
      if (!read_last.exists(d))
        change_fail($sformatf("coverage: no STATUS read accepted at edge L %0d", d));
    end
    for (int d = 1; d <= 3; d++) begin
      if (!write_gapless.exists(d))
        change_fail($sformatf("coverage: no START accepted at edge L + %0d of back-to-back symbols", d));
      if (!read_gapless.exists(d))
        change_fail($sformatf("coverage: no STATUS read accepted at edge L + %0d of back-to-back symbols", d));
    end
    if (kinds_receiving[1] == 0 || kinds_receiving[2] == 0)
      change_fail("coverage: no CTRL write with START = 0 or without axi_wstrb[0] while receiving");
    if (in_reset < 2)
      change_fail("coverage: fewer than two STARTs inside a core reset");
    if (pairs_agreed[0] == 0 || pairs_agreed[1] == 0)
      change_fail("coverage: no STATUS read and START accepted at the same edge on both values of bit 3");
  endtask

  task automatic run_start_guard();
    set_channel(0.5);
    load_memories(0, 127);
    start_input();
    guard_write_lcg = lcg_step(64'(seed) ^ 64'h3131_0000_0000_0007);
    guard_read_lcg = lcg_step(64'(seed) ^ 64'h5757_0000_0000_0008);
    hammer_on = 1'b1;
    fork
      guard_writer();
      guard_reader();
      guard_sequence();
    join
    wait_drained();
    guard_coverage();
    check_status(1'b0, 1'b1);
  endtask

  // main sequence
  initial begin : main
    int cycles_between;
    logic settled;
    int count;
    model = new();
    pilots = new();
    for (int i = 0; i < 4; i++)
      mirror_table[i] = '0;
    mirror_wiener[0] = '0;
    mirror_wiener[1] = '0;
    for (int i = 0; i < 128; i++)
      rewritten[i] = 1'b0;
    for (int i = 0; i < 64; i++)
      held_ring[i] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    source_lcg = lcg_step(64'(seed) ^ 64'h5151_0000_0000_0001);
    stall_lcg = lcg_step(64'(seed) ^ 64'h7373_0000_0000_0002);
    data_lcg = lcg_step(64'(seed) ^ 64'h2929_0000_0000_0003);
    plan_lcg = lcg_step(64'(seed) ^ 64'h4545_0000_0000_0004);
    bus_lcg = lcg_step(64'(seed) ^ 64'h6767_0000_0000_0005);
    case (test_name)
      "workload": watchdog_cycles = 320000;
      "small_rb": watchdog_cycles = 200000;
      "numrb_change": watchdog_cycles = 170000;
      "backpressure": watchdog_cycles = 160000;
      "axi": watchdog_cycles = 130000;
      "reset_cfg": watchdog_cycles = 120000;
      "reset_core": watchdog_cycles = 200000;
      "doppler": watchdog_cycles = 160000;
      "start_guard": watchdog_cycles = 150000;
      default: watchdog_cycles = 110000;
    endcase
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    source_hold = 1'b1;
    apply_resets();

    case (test_name)
      "workload": run_workload();
      "params": run_params();
      "small_rb": run_small_rb();
      "numrb_change": run_numrb_change();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "backpressure": run_backpressure();
      "axi": run_axi();
      "random": run_random();
      "doppler": run_doppler();
      "start_guard": run_start_guard();
      default: fail({"unknown test ", test_name});
    endcase

    // DOPPLER settled
    check_doppler(settled, count);
    if (!settled)
      bench_fault("DOPPLER not compared at the end of the run");

    if (model.expected_beats.size() != 0)
      fail($sformatf("%0d expected beats never came", model.expected_beats.size()));
    if (source_index < plan.size())
      fail("source did not finish its symbols");
    if (first_beat_cycle.size() >= 3) begin
      cycles_between = int'(first_beat_cycle[first_beat_cycle.size() - 1] - first_beat_cycle[first_beat_cycle.size() - 2]);
      if (test_name == "workload") begin
        $display("FIGURE symbol_cycles %0d", cycles_between);
        if (cycles_between > 39460)
          fail($sformatf("symbol_cycles %0d above 39460", cycles_between));
      end
      else begin
        $display("symbol interval %0d cycles", cycles_between);
      end
    end
    $display("symbols %0d, updates %0d, beats accepted %0d discarded %0d compared %0d, memory writes %0d, cycles %0d",
             model.symbol_index, model.updates, beats_accepted, beats_discarded, beats_compared, memory_writes, cycle);
    if (ready_drops > 0)
      $display("fft_ready fell inside a symbol in %0d cycles", ready_drops);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin : watchdog
    wait_cycles(10);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog after %0d cycles, %0d beats outstanding", cycle, model.expected_beats.size()));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
