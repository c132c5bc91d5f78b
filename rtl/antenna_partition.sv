module antenna_partition #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [23:0] in_data,
  input  logic [8:0]  in_num_rb,
  input  logic        in_dmrs,
  input  logic        in_comb,
  input  logic [30:0] in_seed,
  input  logic        prm_valid,
  input  logic [5:0]  prm_addr,
  input  logic [31:0] prm_data,
  input  logic        ctl_hold,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        dmrs_valid,
  output logic [31:0] dmrs_data,
  output logic        sts_release,
  output logic        sts_buffer,
  output logic        sts_busy,
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  // boundary registers
  logic        reset_n;
  logic        tone_valid;
  logic        tone_first;
  logic [23:0] tone_data;
  logic [8:0]  tone_num_rb;
  logic        tone_dmrs;
  logic        tone_comb;
  logic [30:0] tone_seed;
  logic        param_valid;
  logic [5:0]  param_addr;
  logic [31:0] param_data;
  logic        hold;

  // valid bits follow the pin so that a tone in the first cycle out of reset is kept
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    if (!rst_n) begin
      tone_valid <= 1'b0;
      param_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      tone_valid <= in_valid;
      param_valid <= prm_valid;
      hold <= ctl_hold;
    end
    tone_first <= in_first;
    tone_data <= in_data;
    tone_num_rb <= in_num_rb;
    tone_dmrs <= in_dmrs;
    tone_comb <= in_comb;
    tone_seed <= in_seed;
    param_addr <= prm_addr;
    param_data <= prm_data;
  end

  // scan chains are stitched by the flow
  assign scan_out = 7'd0;

  // symbol settings
  logic [8:0]   num_rb0;
  logic [8:0]   num_rb1;
  logic [1:0]   dmrs;
  logic [1:0]   comb;
  logic [30:0]  seed0;
  logic [30:0]  seed1;

  // grid
  logic [5:0]   grid_ce;
  logic [1:0]   grid_we;
  logic [7:0]   grid_addr0;
  logic [7:0]   grid_addr1;
  logic [127:0] grid_wdata;
  logic [127:0] grid_rdata [6];
  logic         first_seen;
  logic         fill_done;
  logic         symbol_buffer;

  // schedule
  logic [1:0]   buffer_free;
  logic [1:0]   buffer_loaded;
  logic         ring_read;
  logic [8:0]   ring_tone;
  logic [9:0]   issued_count;
  logic [9:0]   built_count;
  logic         grid_read;
  logic         grid_buffer;
  logic [1:0]   grid_macro;
  logic [7:0]   grid_addr;
  logic         issue_valid;
  logic         issue_first;
  logic         issue_read;
  logic [2:0]   issue_offset;
  logic         issue_grid_buffer;
  logic [1:0]   issue_grid_macro;
  logic         issue_ring_macro;
  logic         issue_dmrs;
  logic         issue_pilot;
  logic         issue_rb_first;
  logic         issue_rb_zero;
  logic         issue_rb_end;
  logic         issue_last;
  logic         issue_pass3;
  logic         issue_buffer;
  logic [3:0]   issue_stamp;
  logic [3:0]   cycle_count;

  // window and ring
  logic [6:0][23:0] window_next;
  logic [6:0][23:0] window;
  logic [1:0]   ring_ce;
  logic [1:0]   ring_we;
  logic [7:0]   ring_addr0;
  logic [7:0]   ring_addr1;
  logic [127:0] ring_wdata;
  logic [127:0] ring_rdata [2];

  // estimates and parameters
  logic         estimate_ce;
  logic         estimate_we;
  logic [7:0]   estimate_addr;
  logic [63:0]  estimate_rdata;
  logic         leakage_set;
  logic [2:0]   leakage_index;
  logic [31:0]  leakage_word;
  logic         tap_set;
  logic [2:0]   tap_index;
  logic [15:0]  tap;

  // cleaned tones and LS
  logic         clean_valid;
  logic [11:0]  clean_i;
  logic [11:0]  clean_q;
  logic         clean_dmrs;
  logic         clean_pilot;
  logic         clean_first;
  logic         clean_rb_first;
  logic         clean_rb_zero;
  logic         clean_rb_end;
  logic         clean_last;
  logic         clean_pass3;
  logic         clean_buffer;
  logic         lanes_done;
  logic         lanes_buffer;
  logic         ls_valid;
  logic [31:0]  ls_data;
  logic         ls_first;
  logic         ls_last;
  logic         ls_pass3;
  logic         ls_buffer;

  // write-back
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [63:0]  write_data;
  logic [3:0]   done_count;
  logic [7:0]   pair_count;
  logic         finish_valid;
  logic         finish_buffer;

  grid_writer u_grid_writer (
    .clk          (clk),
    .rst_n        (reset_n),
    .tone_valid   (tone_valid),
    .tone_first   (tone_first),
    .tone_data    (tone_data),
    .tone_num_rb  (tone_num_rb),
    .tone_dmrs    (tone_dmrs),
    .tone_comb    (tone_comb),
    .tone_seed    (tone_seed),
    .buffer_free  (buffer_free),
    .read_valid   (grid_read),
    .read_buffer  (grid_buffer),
    .read_macro   (grid_macro),
    .read_addr    (grid_addr),
    .grid_ce      (grid_ce),
    .grid_we      (grid_we),
    .grid_addr0   (grid_addr0),
    .grid_addr1   (grid_addr1),
    .grid_wdata   (grid_wdata),
    .first_seen    (first_seen),
    .fill_done     (fill_done),
    .symbol_buffer (symbol_buffer),
    .num_rb0      (num_rb0),
    .num_rb1      (num_rb1),
    .dmrs         (dmrs),
    .comb         (comb),
    .seed0        (seed0),
    .seed1        (seed1)
  );

  pass_scheduler #(
    .LANES (LANES)
  ) u_pass_scheduler (
    .clk              (clk),
    .rst_n            (reset_n),
    .first_seen       (first_seen),
    .fill_done        (fill_done),
    .symbol_buffer    (symbol_buffer),
    .num_rb0          (num_rb0),
    .num_rb1          (num_rb1),
    .dmrs             (dmrs),
    .comb             (comb),
    .hold             (hold),
    .built_count      (built_count),
    .lanes_done       (lanes_done),
    .lanes_buffer     (lanes_buffer),
    .finish_valid     (finish_valid),
    .finish_buffer    (finish_buffer),
    .buffer_free      (buffer_free),
    .buffer_loaded    (buffer_loaded),
    .ring_read        (ring_read),
    .ring_tone        (ring_tone),
    .issued_count     (issued_count),
    .grid_read        (grid_read),
    .grid_buffer      (grid_buffer),
    .grid_macro       (grid_macro),
    .grid_addr        (grid_addr),
    .tone_valid       (issue_valid),
    .tone_first       (issue_first),
    .tone_read        (issue_read),
    .tone_offset      (issue_offset),
    .tone_grid_buffer (issue_grid_buffer),
    .tone_grid_macro  (issue_grid_macro),
    .tone_ring_macro  (issue_ring_macro),
    .tone_dmrs        (issue_dmrs),
    .tone_pilot       (issue_pilot),
    .tone_rb_first    (issue_rb_first),
    .tone_rb_zero     (issue_rb_zero),
    .tone_rb_end      (issue_rb_end),
    .tone_last        (issue_last),
    .tone_pass3       (issue_pass3),
    .tone_buffer      (issue_buffer),
    .tone_stamp       (issue_stamp),
    .cycle_count      (cycle_count),
    .sts_release      (sts_release),
    .sts_buffer       (sts_buffer),
    .sts_busy         (sts_busy)
  );

  tone_window u_tone_window (
    .clk              (clk),
    .rst_n            (reset_n),
    .tone_valid       (issue_valid),
    .tone_first       (issue_first),
    .tone_read        (issue_read),
    .tone_offset      (issue_offset),
    .tone_grid_buffer (issue_grid_buffer),
    .tone_grid_macro  (issue_grid_macro),
    .grid_rdata       (grid_rdata),
    .window_next      (window_next),
    .window           (window)
  );

  band_builder u_band_builder (
    .clk            (clk),
    .rst_n          (reset_n),
    .buffer_loaded  (buffer_loaded),
    .release_valid  (sts_release),
    .release_buffer (sts_buffer),
    .num_rb0        (num_rb0),
    .num_rb1        (num_rb1),
    .dmrs           (dmrs),
    .leakage_set    (leakage_set),
    .leakage_index  (leakage_index),
    .leakage_word   (leakage_word),
    .ring_read      (ring_read),
    .ring_tone      (ring_tone),
    .issued_count   (issued_count),
    .built_count    (built_count),
    .ring_ce        (ring_ce),
    .ring_we        (ring_we),
    .ring_addr0     (ring_addr0),
    .ring_addr1     (ring_addr1),
    .ring_wdata     (ring_wdata),
    .estimate_ce    (estimate_ce),
    .estimate_we    (estimate_we),
    .estimate_addr  (estimate_addr),
    .estimate_rdata (estimate_rdata),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .done_count     (done_count),
    .pair_count     (pair_count)
  );

  mac_lanes #(
    .LANES (LANES)
  ) u_mac_lanes (
    .clk             (clk),
    .rst_n           (reset_n),
    .tone_valid      (issue_valid),
    .tone_ring_macro (issue_ring_macro),
    .tone_dmrs       (issue_dmrs),
    .tone_pilot      (issue_pilot),
    .tone_first      (issue_first),
    .tone_rb_first   (issue_rb_first),
    .tone_rb_zero    (issue_rb_zero),
    .tone_rb_end     (issue_rb_end),
    .tone_last       (issue_last),
    .tone_pass3      (issue_pass3),
    .tone_buffer     (issue_buffer),
    .tone_stamp      (issue_stamp),
    .cycle_count     (cycle_count),
    .ring_rdata      (ring_rdata),
    .window_next     (window_next),
    .window          (window),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .clean_valid     (clean_valid),
    .clean_i         (clean_i),
    .clean_q         (clean_q),
    .clean_dmrs      (clean_dmrs),
    .clean_pilot     (clean_pilot),
    .clean_first     (clean_first),
    .clean_rb_first  (clean_rb_first),
    .clean_rb_zero   (clean_rb_zero),
    .clean_rb_end    (clean_rb_end),
    .clean_last      (clean_last),
    .clean_pass3     (clean_pass3),
    .clean_buffer    (clean_buffer),
    .lanes_done      (lanes_done),
    .lanes_buffer    (lanes_buffer)
  );

  ls_estimator u_ls_estimator (
    .clk            (clk),
    .rst_n          (reset_n),
    .clean_valid    (clean_valid),
    .clean_i        (clean_i),
    .clean_q        (clean_q),
    .clean_dmrs     (clean_dmrs),
    .clean_pilot    (clean_pilot),
    .clean_first    (clean_first),
    .clean_rb_first (clean_rb_first),
    .clean_rb_zero  (clean_rb_zero),
    .clean_rb_end   (clean_rb_end),
    .clean_last     (clean_last),
    .clean_pass3    (clean_pass3),
    .clean_buffer   (clean_buffer),
    .seed0          (seed0),
    .seed1          (seed1),
    .dmrs_valid     (dmrs_valid),
    .dmrs_data      (dmrs_data),
    .ls_valid       (ls_valid),
    .ls_data        (ls_data),
    .ls_first       (ls_first),
    .ls_last        (ls_last),
    .ls_pass3       (ls_pass3),
    .ls_buffer      (ls_buffer)
  );

  wiener_smoother u_wiener_smoother (
    .clk           (clk),
    .rst_n         (reset_n),
    .ls_valid      (ls_valid),
    .ls_data       (ls_data),
    .ls_first      (ls_first),
    .ls_last       (ls_last),
    .ls_pass3      (ls_pass3),
    .ls_buffer     (ls_buffer),
    .num_rb0       (num_rb0),
    .num_rb1       (num_rb1),
    .tap_set       (tap_set),
    .tap_index     (tap_index),
    .tap           (tap),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .done_count    (done_count),
    .pair_count    (pair_count),
    .finish_valid  (finish_valid),
    .finish_buffer (finish_buffer)
  );

  parameter_store u_parameter_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .prm_valid     (param_valid),
    .prm_addr      (param_addr),
    .prm_data      (param_data),
    .leakage_set   (leakage_set),
    .leakage_index (leakage_index),
    .leakage_word  (leakage_word),
    .tap_set       (tap_set),
    .tap_index     (tap_index),
    .tap           (tap)
  );

  // Each memory's clock runs only in the cycles in which it is read or written: its gate opens on
  // the chip enable of that cycle, a register output, and scan shift opens every gate. Read data
  // is still taken only in the cycle after a read, so every capture register stays.
  logic [5:0] grid_clk;
  logic [1:0] ring_clk;
  logic       estimate_clk;

  clock_gate u_grid_0_0_gate (.clk(clk), .enable(grid_ce[0]), .test_enable(scan_en), .gated_clk(grid_clk[0]));
  clock_gate u_grid_0_1_gate (.clk(clk), .enable(grid_ce[1]), .test_enable(scan_en), .gated_clk(grid_clk[1]));
  clock_gate u_grid_0_2_gate (.clk(clk), .enable(grid_ce[2]), .test_enable(scan_en), .gated_clk(grid_clk[2]));
  clock_gate u_grid_1_0_gate (.clk(clk), .enable(grid_ce[3]), .test_enable(scan_en), .gated_clk(grid_clk[3]));
  clock_gate u_grid_1_1_gate (.clk(clk), .enable(grid_ce[4]), .test_enable(scan_en), .gated_clk(grid_clk[4]));
  clock_gate u_grid_1_2_gate (.clk(clk), .enable(grid_ce[5]), .test_enable(scan_en), .gated_clk(grid_clk[5]));
  clock_gate u_band_0_gate   (.clk(clk), .enable(ring_ce[0]), .test_enable(scan_en), .gated_clk(ring_clk[0]));
  clock_gate u_band_1_gate   (.clk(clk), .enable(ring_ce[1]), .test_enable(scan_en), .gated_clk(ring_clk[1]));
  clock_gate u_estimate_gate (.clk(clk), .enable(estimate_ce), .test_enable(scan_en), .gated_clk(estimate_clk));

  // grid buffers
  sram_256x128 u_grid_0_0 (.clk(grid_clk[0]), .ce(grid_ce[0]), .we(grid_we[0]), .addr(grid_addr0), .wdata(grid_wdata), .rdata(grid_rdata[0]));
  sram_256x128 u_grid_0_1 (.clk(grid_clk[1]), .ce(grid_ce[1]), .we(grid_we[0]), .addr(grid_addr0), .wdata(grid_wdata), .rdata(grid_rdata[1]));
  sram_256x128 u_grid_0_2 (.clk(grid_clk[2]), .ce(grid_ce[2]), .we(grid_we[0]), .addr(grid_addr0), .wdata(grid_wdata), .rdata(grid_rdata[2]));
  sram_256x128 u_grid_1_0 (.clk(grid_clk[3]), .ce(grid_ce[3]), .we(grid_we[1]), .addr(grid_addr1), .wdata(grid_wdata), .rdata(grid_rdata[3]));
  sram_256x128 u_grid_1_1 (.clk(grid_clk[4]), .ce(grid_ce[4]), .we(grid_we[1]), .addr(grid_addr1), .wdata(grid_wdata), .rdata(grid_rdata[4]));
  sram_256x128 u_grid_1_2 (.clk(grid_clk[5]), .ce(grid_ce[5]), .we(grid_we[1]), .addr(grid_addr1), .wdata(grid_wdata), .rdata(grid_rdata[5]));

  // band ring
  sram_256x128 u_band_0 (.clk(ring_clk[0]), .ce(ring_ce[0]), .we(ring_we[0]), .addr(ring_addr0), .wdata(ring_wdata), .rdata(ring_rdata[0]));
  sram_256x128 u_band_1 (.clk(ring_clk[1]), .ce(ring_ce[1]), .we(ring_we[1]), .addr(ring_addr1), .wdata(ring_wdata), .rdata(ring_rdata[1]));

  // estimates
  sram_256x64 u_estimate (.clk(estimate_clk), .ce(estimate_ce), .we(estimate_we), .addr(estimate_addr), .wdata(write_data), .rdata(estimate_rdata));

endmodule
