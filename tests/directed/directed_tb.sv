`timescale 1ns/1ps

module directed_tb;
  localparam logic [15:0] ADDR_CTRL = 16'h004;
  localparam logic [15:0] ADDR_SYMBOL = 16'h008;
  localparam logic [15:0] ADDR_SEED = 16'h00C;
  localparam logic [15:0] ADDR_STATUS = 16'h010;
  localparam logic [15:0] ADDR_TABLE_DATA = 16'h020;
  localparam logic [15:0] ADDR_TABLE_WRITE = 16'h030;
  localparam logic [15:0] ADDR_WIENER_DATA = 16'h040;
  localparam logic [15:0] ADDR_WIENER_WRITE = 16'h048;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // leakage run: num_rb 20, DMRS on comb 0, seven symbols for each of eight channels
  localparam int NUM_RB = 20;
  localparam int TONES = 12 * NUM_RB;
  localparam int CHANNELS = 8;
  localparam int SYMBOLS_PER_CHANNEL = 7;
  localparam int FIRST_MEASURED = 4;
  localparam int SYMBOLS = CHANNELS * SYMBOLS_PER_CHANNEL;
  localparam int BEATS = SYMBOLS * TONES;
  localparam logic [31:0] SYMBOL_SETTING = 32'h0001_0014;
  localparam logic [31:0] SEED_SETTING = 32'h0123_4567;
  localparam real AMPLITUDE = 8192.0 / 12.0;
  localparam real PI = 3.14159265358979;

  // core_reset run
  localparam int COMMANDS = 3;
  localparam int MAX_WIDTH = 6;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real period_ns = 0.904;
  longint clk_edge = -1;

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
    .scan_en(1'b0),
    .scan_in(38'd0),
    .scan_out(scan_out)
  );

  // clk edges are counted from 0, and cfg_clk rises with clk at the even ones
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_edge = clk_edge + 1;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // run control
  string test_name = "leakage";
  int errors = 0;
  longint watchdog_edges = 200000;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", clk_edge, message);
  endtask

  task automatic finish_run();
    $display("test %s: %0d failed checks in %0d clk cycles", test_name, errors, clk_edge + 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    while (clk_edge < watchdog_edges)
      @(posedge clk);
    fail($sformatf("watchdog after %0d clk edges", clk_edge));
    finish_run();
  end

  // inputs change a quarter period after a rising edge, so none changes in the step of a sampling edge
  task automatic wait_edge(input longint target);
    while (clk_edge < target)
      @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int cycles);
    wait_edge(clk_edge + cycles);
  endtask

  function automatic int round_int(input real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  // both resets, held long enough for both synchronizers, then released
  task automatic full_reset();
    wait_cycles(1);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(10);
  endtask

  // axi4-lite master, address and data beats together
  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    #(period_ns / 4.0);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    fork
      begin
        do @(posedge cfg_clk); while (axi_awready !== 1'b1);
        #(period_ns / 4.0) axi_awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (axi_wready !== 1'b1);
        #(period_ns / 4.0) axi_wvalid = 1'b0;
      end
    join
    do @(posedge cfg_clk); while (axi_bvalid !== 1'b1);
    response = axi_bresp;
    #(period_ns / 4.0) axi_bready = 1'b0;
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    #(period_ns / 4.0);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do @(posedge cfg_clk); while (axi_arready !== 1'b1);
    #(period_ns / 4.0) axi_arvalid = 1'b0;
    do @(posedge cfg_clk); while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    response = axi_rresp;
    #(period_ns / 4.0) axi_rready = 1'b0;
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    cfg_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
  endtask

  // leakage run

  // lambda[d] for d = -3, -2, -1, 1, 2, 3
  int offsets [6] = '{-3, -2, -1, 1, 2, 3};
  real lambda_re [6] = '{0.02, 0.05, 0.12, -0.12, -0.05, -0.02};
  real lambda_im [6] = '{-0.01, 0.02, -0.05, 0.04, -0.02, 0.01};

  // channels in stream order
  real channel_gain [CHANNELS] = '{1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 0.5, 1.4};
  real channel_degrees [CHANNELS] = '{0.0, 45.0, 90.0, 135.0, 180.0, 270.0, 0.0, 0.0};

  // the stream as delivered, and the leakage-free tones H x that it is measured against
  int stream_re [BEATS];
  int stream_im [BEATS];
  real clean_re [BEATS];
  real clean_im [BEATS];

  // measurement, per channel
  real signal_power [CHANNELS];
  real input_leakage [CHANNELS];
  real output_leakage [CHANNELS];
  int output_beats = 0;
  int unknown_beats = 0;
  logic measuring = 1'b0;
  logic [63:0] data_lcg = 64'd1;

  function automatic logic [31:0] draw();
    data_lcg = data_lcg * 64'd6364136223846793005 + 64'd1442695040888963407;
    return data_lcg[63:32];
  endfunction

  // pilot chips c(0) .. c(TONES - 1) of the NR Gold sequence, with x2(1600 + j) taken from the seed
  function automatic void gold_chips(input logic [30:0] seed, output bit chips [TONES]);
    bit x1 [1600 + TONES + 31];
    bit x2 [1600 + TONES + 31];
    for (int n = 0; n < 31; n++)
      x1[n] = (n == 0);
    for (int n = 0; n + 31 < 1600 + TONES + 31; n++)
      x1[n + 31] = x1[n + 3] ^ x1[n];
    for (int j = 0; j < 31; j++)
      x2[1600 + j] = seed[j];
    for (int n = 1600; n + 31 < 1600 + TONES + 31; n++)
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    for (int n = 0; n < TONES; n++)
      chips[n] = x1[n + 1600] ^ x2[n + 1600];
  endfunction

  task automatic build_stream();
    bit chips [TONES];
    real x_re [TONES];
    real x_im [TONES];
    real h_re;
    real h_im;
    real y_re;
    real y_im;
    real s_re;
    real s_im;
    int symbol;
    int beat;
    logic [31:0] random_bits;

    gold_chips(SEED_SETTING[30:0], chips);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      h_re = channel_gain[channel] * $cos(channel_degrees[channel] * PI / 180.0);
      h_im = channel_gain[channel] * $sin(channel_degrees[channel] * PI / 180.0);
      signal_power[channel] = 0.0;
      input_leakage[channel] = 0.0;
      output_leakage[channel] = 0.0;
      for (int index = 0; index < SYMBOLS_PER_CHANNEL; index++) begin
        symbol = channel * SYMBOLS_PER_CHANNEL + index;

        // pilots on the even tones, random qpsk on the odd ones
        for (int k = 0; k < TONES; k++) begin
          if (k % 2 == 0) begin
            x_re[k] = chips[k] ? -AMPLITUDE : AMPLITUDE;
            x_im[k] = chips[k + 1] ? -AMPLITUDE : AMPLITUDE;
          end else begin
            random_bits = draw();
            x_re[k] = random_bits[31] ? -AMPLITUDE : AMPLITUDE;
            x_im[k] = random_bits[30] ? -AMPLITUDE : AMPLITUDE;
          end
        end

        // y[k] = H x[k] + sum of lambda[d] H x[k + d]
        for (int k = 0; k < TONES; k++) begin
          beat = symbol * TONES + k;
          clean_re[beat] = h_re * x_re[k] - h_im * x_im[k];
          clean_im[beat] = h_re * x_im[k] + h_im * x_re[k];
          y_re = clean_re[beat];
          y_im = clean_im[beat];
          for (int j = 0; j < 6; j++) begin
            if (k + offsets[j] >= 0 && k + offsets[j] < TONES) begin
              s_re = h_re * x_re[k + offsets[j]] - h_im * x_im[k + offsets[j]];
              s_im = h_re * x_im[k + offsets[j]] + h_im * x_re[k + offsets[j]];
              y_re += lambda_re[j] * s_re - lambda_im[j] * s_im;
              y_im += lambda_re[j] * s_im + lambda_im[j] * s_re;
            end
          end
          stream_re[beat] = round_int(y_re);
          stream_im[beat] = round_int(y_im);
          if (index >= FIRST_MEASURED && k >= 3 && k < TONES - 3) begin
            signal_power[channel] += clean_re[beat] ** 2 + clean_im[beat] ** 2;
            input_leakage[channel] += (stream_re[beat] - clean_re[beat]) ** 2
                                      + (stream_im[beat] - clean_im[beat]) ** 2;
          end
        end
      end
    end
  endtask

  // every table word holds lambda x 512 rounded, I in the upper ten bits of each entry
  function automatic logic [127:0] table_word();
    logic [127:0] word;
    logic [9:0] entry_re;
    logic [9:0] entry_im;
    word = '0;
    for (int j = 0; j < 6; j++) begin
      entry_re = 10'(round_int(lambda_re[j] * 512.0));
      entry_im = 10'(round_int(lambda_im[j] * 512.0));
      word[20 * j +: 20] = {entry_re, entry_im};
    end
    return word;
  endfunction

  // equalizer output, counted in tone order from the first beat after START
  always @(posedge clk) begin
    int symbol;
    int tone;
    int channel;
    int beat;
    int cleaned_re;
    int cleaned_im;

    if (measuring) begin
      if ($isunknown(eq_valid))
        fail("eq_valid unknown");
      if (eq_valid === 1'b1 && eq_ready === 1'b1) begin
        beat = output_beats;
        symbol = beat / TONES;
        tone = beat % TONES;
        channel = symbol / SYMBOLS_PER_CHANNEL;
        if (symbol < SYMBOLS && symbol % SYMBOLS_PER_CHANNEL >= FIRST_MEASURED) begin
          if ($isunknown(eq_data)) begin
            unknown_beats++;
            if (unknown_beats <= 5)
              fail($sformatf("eq_data unknown in symbol %0d tone %0d", symbol, tone));
          end else if (tone >= 3 && tone < TONES - 3) begin
            for (int antenna = 0; antenna < 4; antenna++) begin
              cleaned_re = $signed(eq_data[48 * antenna + 36 +: 12]);
              cleaned_im = $signed(eq_data[48 * antenna + 24 +: 12]);
              output_leakage[channel] += ((cleaned_re - clean_re[beat]) ** 2 + (cleaned_im - clean_im[beat]) ** 2)
                                         / 4.0;
            end
          end
        end
        output_beats <= output_beats + 1;
      end
    end
  end

  task automatic run_leakage();
    logic [127:0] word;
    logic [31:0] status;
    logic [1:0] response;
    longint last_beat_edge;
    real input_db;
    real output_db;
    string name;
    int passed;

    build_stream();
    full_reset();
    eq_ready = 1'b1;

    // leakage table, the same word everywhere
    word = table_word();
    for (int i = 0; i < 4; i++)
      write_checked(ADDR_TABLE_DATA + 16'(4 * i), word[32 * i +: 32]);
    for (int address = 0; address < 256; address++)
      write_checked(ADDR_TABLE_WRITE, 32'(address));

    // wiener sets: tap 4 = 1.0 in the odd words, zero in the even ones
    write_checked(ADDR_WIENER_DATA, 32'd0);
    write_checked(ADDR_WIENER_DATA + 16'd4, 32'd0);
    for (int address = 0; address < 256; address += 2)
      write_checked(ADDR_WIENER_WRITE, 32'(address));
    write_checked(ADDR_WIENER_DATA, 32'd16384);
    for (int address = 1; address < 256; address += 2)
      write_checked(ADDR_WIENER_WRITE, 32'(address));

    write_checked(ADDR_SYMBOL, SYMBOL_SETTING);
    write_checked(ADDR_SEED, SEED_SETTING);
    write_checked(ADDR_CTRL, 32'd1);

    // no beat until the START has taken effect
    wait_cycles(8);
    cfg_read(ADDR_STATUS, status, response);
    if (response !== OKAY || status[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after START, input not started", status));
    measuring = 1'b1;

    // 56 symbols back to back
    for (int beat = 0; beat < BEATS; beat++) begin
      fft_valid = 1'b1;
      fft_data = {4{12'(stream_re[beat]), 12'(stream_im[beat])}};
      do @(posedge clk); while (fft_ready !== 1'b1);
      #(period_ns / 4.0);
    end
    fft_valid = 1'b0;
    fft_data = '0;
    last_beat_edge = clk_edge;

    // three passes of two cycles a tone for each of the two buffered symbols, with room to spare
    while (output_beats < BEATS && clk_edge < last_beat_edge + 20000)
      @(posedge clk);
    wait_cycles(200);
    measuring = 1'b0;
    $display("test leakage: %0d output beats of %0d, %0d beats with x in the measured symbols", output_beats, BEATS,
             unknown_beats);
    if (output_beats != BEATS)
      fail($sformatf("%0d output beats, expected %0d", output_beats, BEATS));

    // leakage of symbols 4 to 6 and tones 3 to N - 4 against |H x|^2
    passed = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      name = $sformatf("H=%.1f@%0ddeg", channel_gain[channel], $rtoi(channel_degrees[channel]));
      input_db = 10.0 * $log10(signal_power[channel] / input_leakage[channel]);
      output_db = 10.0 * $log10(signal_power[channel] / output_leakage[channel]);
      $display("FIGURE leakage_input %s %.2f dB below the signal", name, input_db);
      $display("FIGURE leakage_output %s %.2f dB below the signal (%.2f dB removed)", name, output_db,
               output_db - input_db);
      if (output_leakage[channel] <= 0.5 * input_leakage[channel])
        passed++;
      else
        fail($sformatf("%s: output leakage %.2f dB below the signal, less than 3 dB under the input's %.2f dB", name,
                       output_db, input_db));
    end
    $display("test leakage: %0d of %0d channels with the output leakage at most half the input's", passed, CHANNELS);
  endtask

  // core_reset run

  string command_names [COMMANDS] = '{"START", "TABLE_WRITE", "WIENER_WRITE"};
  logic [15:0] command_addresses [COMMANDS] = '{ADDR_CTRL, ADDR_TABLE_WRITE, ADDR_WIENER_WRITE};
  logic [31:0] command_data [COMMANDS] = '{32'd1, 32'd7, 32'd9};

  // one trial: the pin falls just after edge fall and rises just after fall + width, and the command
  // and a STATUS read are accepted together at cfg_clk edge accept
  task automatic reset_trial(input int command, input int width, input int phase, input int offset,
                             output logic together, output logic [1:0] bresp, output logic [1:0] rresp,
                             output logic [31:0] status, output logic [31:0] status_after);
    longint fall;
    longint accept;
    logic [1:0] response;
    logic bresp_seen;
    logic rdata_seen;

    full_reset();
    if (command == 1)
      write_checked(ADDR_TABLE_DATA, 32'h0012_3456);
    if (command == 2)
      write_checked(ADDR_WIENER_DATA, 32'h0000_4000);

    fall = clk_edge + 12;
    if (fall % 2 != phase)
      fall++;
    accept = fall + offset;
    together = 1'b0;
    bresp = 2'bxx;
    rresp = 2'bxx;
    status = 'x;
    bresp_seen = 1'b0;
    rdata_seen = 1'b0;

    fork
      begin
        wait_edge(fall);
        rst_n = 1'b0;
        wait_edge(fall + width);
        rst_n = 1'b1;
      end
      begin
        wait_edge(accept - 2);
        axi_awvalid = 1'b1;
        axi_awaddr = command_addresses[command];
        axi_wvalid = 1'b1;
        axi_wdata = command_data[command];
        axi_wstrb = 4'hF;
        axi_bready = 1'b1;
        axi_arvalid = 1'b1;
        axi_araddr = ADDR_STATUS;
        axi_rready = 1'b1;
        @(posedge cfg_clk);
        together = (axi_awready === 1'b1) && (axi_wready === 1'b1) && (axi_arready === 1'b1) && (clk_edge == accept);
        #(period_ns / 4.0);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        for (int i = 0; i < 16 && !(bresp_seen && rdata_seen); i++) begin
          @(posedge cfg_clk);
          if (axi_bvalid === 1'b1 && !bresp_seen) begin
            bresp = axi_bresp;
            bresp_seen = 1'b1;
          end
          if (axi_rvalid === 1'b1 && !rdata_seen) begin
            status = axi_rdata;
            rresp = axi_rresp;
            rdata_seen = 1'b1;
          end
        end
        #(period_ns / 4.0);
        axi_bready = 1'b0;
        axi_rready = 1'b0;
      end
    join

    // the input's state once the reset is over
    wait_edge(fall + width + 16);
    cfg_read(ADDR_STATUS, status_after, response);
  endtask

  function automatic string span(input int first, input int last);
    return (first > last) ? "none" : $sformatf("%0d..%0d", first, last);
  endfunction

  task automatic run_core_reset();
    logic together;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] status;
    logic [31:0] status_after;
    int trials [COMMANDS];
    int mismatches [COMMANDS];
    int refused [COMMANDS];
    int window_misses [COMMANDS];
    int started_misses;
    int started_unclear;
    int first_edge;
    int last_edge;
    int seen_first;
    int seen_last;
    int refused_first;
    int refused_last;
    logic expected_bit0;
    logic [1:0] expected_bresp;

    started_misses = 0;
    started_unclear = 0;
    for (int command = 0; command < COMMANDS; command++) begin
      trials[command] = 0;
      mismatches[command] = 0;
      refused[command] = 0;
      window_misses[command] = 0;
      for (int width = 1; width <= MAX_WIDTH; width++) begin
        for (int phase = 0; phase < 2; phase++) begin

          // reset values from edge fall + 3 to fall + width + 2; accept from first - 4 to last + 4
          first_edge = 3;
          last_edge = width + 2;
          seen_first = 1000;
          seen_last = -1000;
          refused_first = 1000;
          refused_last = -1000;
          for (int offset = first_edge - 4; offset <= last_edge + 4; offset++) begin
            if ((phase + offset) % 2 != 0)
              continue;
            reset_trial(command, width, phase, offset, together, bresp, rresp, status, status_after);
            trials[command]++;
            if (!together) begin
              fail($sformatf("%s width %0d t-fall %0d: write and read not accepted at one cfg_clk edge",
                             command_names[command], width, offset));
              continue;
            end
            if ($isunknown(bresp) || $isunknown(status)) begin
              fail($sformatf("%s width %0d t-fall %0d: no response (bresp %b, STATUS %h)", command_names[command],
                             width, offset, bresp, status));
              continue;
            end
            if (status[0]) begin
              seen_first = (offset < seen_first) ? offset : seen_first;
              seen_last = (offset > seen_last) ? offset : seen_last;
            end
            if (bresp == SLVERR) begin
              refused[command]++;
              refused_first = (offset < refused_first) ? offset : refused_first;
              refused_last = (offset > refused_last) ? offset : refused_last;
            end

            // the answer and bit 0 come from the one copy sampled at the accepting edge
            expected_bresp = status[0] ? SLVERR : OKAY;
            if (bresp !== expected_bresp) begin
              mismatches[command]++;
              errors++;
              $display("mismatch width %0d t-fall %0d command %s bit0 %0d bresp %0d", width, offset,
                       command_names[command], status[0], bresp);
            end
            if (rresp !== OKAY)
              fail($sformatf("%s width %0d t-fall %0d: STATUS read answered %0d", command_names[command], width,
                             offset, rresp));
            if (status[3] !== 1'b0)
              fail($sformatf("%s width %0d t-fall %0d: STATUS bit 3 set", command_names[command], width, offset));

            // bit 0 holds the clk cycles that end at the edges that apply the reset values
            expected_bit0 = (offset >= first_edge && offset <= last_edge);
            if (status[0] !== expected_bit0) begin
              window_misses[command]++;
              fail($sformatf("%s width %0d t-fall %0d: STATUS bit 0 = %0d, expected %0d", command_names[command],
                             width, offset, status[0], expected_bit0));
            end

            // a START arms the input only if its edge A, from one to four clk cycles after the
            // response at t + 2, comes after the last edge that applies reset values
            if (command == 0) begin
              if (bresp == SLVERR) begin
                if (status_after[1] !== 1'b0) begin
                  started_misses++;
                  fail($sformatf("START width %0d t-fall %0d: SLVERR but the input is started", width, offset));
                end
              end else if (offset + 3 > last_edge) begin
                if (status_after[1] !== 1'b1) begin
                  started_misses++;
                  fail($sformatf("START width %0d t-fall %0d: OKAY after the reset but the input is not started",
                                 width, offset));
                end
              end else if (offset + 6 <= last_edge) begin
                if (status_after[1] !== 1'b0) begin
                  started_misses++;
                  fail($sformatf("START width %0d t-fall %0d: OKAY before the reset ended, yet still started",
                                 width, offset));
                end
              end else begin
                started_unclear++;
                $display("test core_reset START width %0d t-fall %0d: OKAY, edge A may fall in the reset, bit 1 = %0d",
                         width, offset, status_after[1]);
              end
            end
          end
          $display("test core_reset %s width %0d fall %s: bit 0 at t-fall %s, SLVERR at t-fall %s",
                   command_names[command], width, phase ? "odd" : "even", span(seen_first, seen_last),
                   span(refused_first, refused_last));
        end
      end
      $display("test core_reset %s: %0d trials, %0d SLVERR, %0d mismatches against bit 0, %0d bit 0 outside the reset",
               command_names[command], trials[command], refused[command], mismatches[command], window_misses[command]);
    end
    $display("test core_reset START state: %0d misses, %0d not decided by the specification", started_misses,
             started_unclear);
  endtask

  // test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "leakage": watchdog_edges = 200000;
      "core_reset": watchdog_edges = 100000;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    @(posedge clk);
    if (test_name == "leakage")
      run_leakage();
    else
      run_core_reset();
    finish_run();
  end

endmodule
