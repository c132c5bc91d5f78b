module gondomar (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         fft_valid,
  input  logic [95:0]  fft_data,
  output logic         fft_ready,

  output logic         eq_valid,
  output logic [191:0] eq_data,
  input  logic         eq_ready,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic config_rst_n;

  reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_reset_sync_cfg (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_n_sync (config_rst_n)
  );

  // configuration
  logic         write_valid;
  logic [15:0]  write_addr;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_ready;
  logic         write_error;
  logic [15:0]  read_addr;
  logic [31:0]  read_data;
  logic         read_error;
  logic [8:0]   cfg_num_rb;
  logic         cfg_dmrs;
  logic         cfg_comb;
  logic [30:0]  cfg_seed;
  logic         start;
  logic         mem_request;
  logic         mem_table;
  logic [7:0]   mem_addr;
  logic [127:0] mem_data;
  logic         table_accept;
  logic         wiener_accept;
  logic         started;
  logic         receiving;
  logic [15:0]  released;
  logic [6:0]   doppler_index;
  logic [11:0]  doppler_gain;
  logic         doppler_updated;

  axi_lite_slave u_axi_lite_slave (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (config_rst_n),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .write_ready  (write_ready),
    .write_error  (write_error),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .read_error   (read_error)
  );

  config_registers u_config_registers (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (config_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_ready   (write_ready),
    .write_error   (write_error),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .read_error    (read_error),
    .symbol_num_rb (cfg_num_rb),
    .symbol_dmrs   (cfg_dmrs),
    .symbol_comb   (cfg_comb),
    .dmrs_seed     (cfg_seed),
    .start         (start),
    .mem_request   (mem_request),
    .mem_table     (mem_table),
    .mem_addr      (mem_addr),
    .mem_data      (mem_data),
    .mem_accept    (table_accept | wiener_accept),
    .started       (started),
    .receiving     (receiving),
    .released      (released),
    .doppler_index (doppler_index),
    .doppler_gain  (doppler_gain),
    .doppler_updated (doppler_updated)
  );

  // fft input
  logic         slice_valid;
  logic         slice_first;
  logic [95:0]  slice_data;
  logic [8:0]   slice_num_rb;
  logic         slice_dmrs;
  logic         slice_comb;
  logic [30:0]  slice_seed;
  logic         slice_buffer;
  logic         buffer_return;

  input_slice u_input_slice (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fft_valid     (fft_valid),
    .fft_data      (fft_data),
    .fft_ready     (fft_ready),
    .start         (start),
    .cfg_num_rb    (cfg_num_rb),
    .cfg_dmrs      (cfg_dmrs),
    .cfg_comb      (cfg_comb),
    .cfg_seed      (cfg_seed),
    .buffer_return (buffer_return),
    .out_valid     (slice_valid),
    .out_first     (slice_first),
    .out_data      (slice_data),
    .out_num_rb    (slice_num_rb),
    .out_dmrs      (slice_dmrs),
    .out_comb      (slice_comb),
    .out_seed      (slice_seed),
    .out_buffer    (slice_buffer),
    .started       (started),
    .receiving     (receiving)
  );

  // doppler update and memories
  logic         corr_ce;
  logic         corr_we;
  logic [6:0]   corr_addr;
  logic [63:0]  corr_wdata;
  logic [63:0]  corr_rdata;
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_addr;
  logic [127:0] table_wdata;
  logic [127:0] table_rdata;
  logic         wiener_ce;
  logic         wiener_we;
  logic [7:0]   wiener_addr;
  logic [63:0]  wiener_wdata;
  logic [63:0]  wiener_rdata;
  logic         update_request;
  logic         update_done;
  logic         lookup_start;
  logic [6:0]   lookup_index;
  logic [11:0]  lookup_gain;
  logic         lookup_done;
  logic [191:0] leakage;
  logic [127:0] taps;
  logic [3:0]   dmrs_valid;
  logic [127:0] dmrs_data;

  doppler_estimator u_doppler_estimator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .report_valid   (dmrs_valid[0]),
    .report_data    (dmrs_data),
    .corr_ce        (corr_ce),
    .corr_we        (corr_we),
    .corr_addr      (corr_addr),
    .corr_wdata     (corr_wdata),
    .corr_rdata     (corr_rdata),
    .update_request (update_request),
    .update_done    (update_done),
    .lookup_start   (lookup_start),
    .lookup_index   (lookup_index),
    .lookup_gain    (lookup_gain),
    .lookup_done    (lookup_done),
    .last_index     (doppler_index),
    .last_gain      (doppler_gain),
    .updated        (doppler_updated)
  );

  // each memory's clock runs only in the cycles in which it is read or written (scan shift opens it)
  logic corr_clk;
  logic table_clk;
  logic wiener_clk;

  clock_gate u_dmrs_corr_gate (.clk(clk), .enable(corr_ce), .test_enable(scan_en), .gated_clk(corr_clk));

  sram_128x64 u_dmrs_corr (
    .clk   (corr_clk),
    .ce    (corr_ce),
    .we    (corr_we),
    .addr  (corr_addr),
    .wdata (corr_wdata),
    .rdata (corr_rdata)
  );

  leakage_lookup u_leakage_lookup (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lookup_start  (lookup_start),
    .lookup_index  (lookup_index),
    .lookup_gain   (lookup_gain),
    .lookup_done   (lookup_done),
    .write_request (mem_request & mem_table),
    .write_addr    (mem_addr),
    .write_data    (mem_data),
    .write_accept  (table_accept),
    .mem_ce        (table_ce),
    .mem_we        (table_we),
    .mem_addr      (table_addr),
    .mem_wdata     (table_wdata),
    .mem_rdata     (table_rdata),
    .leakage       (leakage)
  );

  clock_gate u_leakage_table_gate (.clk(clk), .enable(table_ce), .test_enable(scan_en), .gated_clk(table_clk));

  sram_256x128 u_leakage_table (
    .clk   (table_clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  wiener_bank u_wiener_bank (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lookup_start  (lookup_start),
    .lookup_index  (lookup_index),
    .write_request (mem_request & ~mem_table),
    .write_addr    (mem_addr),
    .write_data    (mem_data[63:0]),
    .write_accept  (wiener_accept),
    .mem_ce        (wiener_ce),
    .mem_we        (wiener_we),
    .mem_addr      (wiener_addr),
    .mem_wdata     (wiener_wdata),
    .mem_rdata     (wiener_rdata),
    .taps          (taps)
  );

  clock_gate u_wiener_sets_gate (.clk(clk), .enable(wiener_ce), .test_enable(scan_en), .gated_clk(wiener_clk));

  sram_256x64 u_wiener_sets (
    .clk   (wiener_clk),
    .ce    (wiener_ce),
    .we    (wiener_we),
    .addr  (wiener_addr),
    .wdata (wiener_wdata),
    .rdata (wiener_rdata)
  );

  // parameter sets
  logic         prm_valid;
  logic [5:0]   prm_addr;
  logic [31:0]  prm_data;
  logic [3:0]   sts_release;
  logic [3:0]   sts_buffer;
  logic [3:0]   sts_busy;

  parameter_broadcast u_parameter_broadcast (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .symbol_first   (slice_first),
    .symbol_buffer  (slice_buffer),
    .symbol_dmrs    (slice_dmrs),
    .release_valid  (sts_release[0]),
    .release_buffer (sts_buffer[0]),
    .update_request (update_request),
    .update_done    (update_done),
    .leakage        (leakage),
    .taps           (taps),
    .prm_valid      (prm_valid),
    .prm_addr       (prm_addr),
    .prm_data       (prm_data),
    .buffer_return  (buffer_return),
    .released       (released)
  );

  // equalizer output
  logic         ctl_hold;
  logic [3:0]   out_valid;
  logic [191:0] out_data;

  output_packer u_output_packer (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (out_valid[0]),
    .in_data  (out_data),
    .ctl_hold (ctl_hold),
    .eq_valid (eq_valid),
    .eq_data  (eq_data),
    .eq_ready (eq_ready)
  );

  // assertions start after a reset held for three cycles: from a random start state the
  // registers ahead of a reset pin can hold it low for a cycle or two while their neighbours
  // still carry random values, and such a start is not judged
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3)
      reset_cycles <= core_rst_n ? 2'd0 : reset_cycles + 2'd1;
  end

  assign reset_seen = reset_cycles == 2'd3;

  // the four partitions run in lockstep
  always_ff @(posedge clk) begin
    if (reset_seen && core_rst_n) begin
      assert (out_valid == {4{out_valid[0]}});
      assert (dmrs_valid == {4{dmrs_valid[0]}});
      assert (sts_release == {4{sts_release[0]}});
      assert (sts_busy == {4{sts_busy[0]}});
      assert (!sts_release[0] || sts_buffer == {4{sts_buffer[0]}});
    end
  end

  // partitions and their corridor stages
  logic [3:0]        part_rst_n;
  logic [3:0]        part_in_valid;
  logic [3:0]        part_in_first;
  logic [3:0][23:0]  part_in_data;
  logic [3:0][8:0]   part_in_num_rb;
  logic [3:0]        part_in_dmrs;
  logic [3:0]        part_in_comb;
  logic [3:0][30:0]  part_in_seed;
  logic [3:0]        part_prm_valid;
  logic [3:0][5:0]   part_prm_addr;
  logic [3:0][31:0]  part_prm_data;
  logic [3:0]        part_ctl_hold;
  logic [3:0]        part_out_valid;
  logic [3:0][47:0]  part_out_data;
  logic [3:0]        part_dmrs_valid;
  logic [3:0][31:0]  part_dmrs_data;
  logic [3:0]        part_sts_release;
  logic [3:0]        part_sts_buffer;
  logic [3:0]        part_sts_busy;
  logic [3:0][6:0]   part_scan_in;
  logic [3:0][6:0]   part_scan_out;

  bus_pipeline u_bus_pipeline_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .top_in_valid     (slice_valid),
    .top_in_first     (slice_first),
    .top_in_data      (slice_data[23:0]),
    .top_in_num_rb    (slice_num_rb),
    .top_in_dmrs      (slice_dmrs),
    .top_in_comb      (slice_comb),
    .top_in_seed      (slice_seed),
    .top_prm_valid    (prm_valid),
    .top_prm_addr     (prm_addr),
    .top_prm_data     (prm_data),
    .top_ctl_hold     (ctl_hold),
    .part_rst_n       (part_rst_n[0]),
    .part_in_valid    (part_in_valid[0]),
    .part_in_first    (part_in_first[0]),
    .part_in_data     (part_in_data[0]),
    .part_in_num_rb   (part_in_num_rb[0]),
    .part_in_dmrs     (part_in_dmrs[0]),
    .part_in_comb     (part_in_comb[0]),
    .part_in_seed     (part_in_seed[0]),
    .part_prm_valid   (part_prm_valid[0]),
    .part_prm_addr    (part_prm_addr[0]),
    .part_prm_data    (part_prm_data[0]),
    .part_ctl_hold    (part_ctl_hold[0]),
    .part_out_valid   (part_out_valid[0]),
    .part_out_data    (part_out_data[0]),
    .part_dmrs_valid  (part_dmrs_valid[0]),
    .part_dmrs_data   (part_dmrs_data[0]),
    .part_sts_release (part_sts_release[0]),
    .part_sts_buffer  (part_sts_buffer[0]),
    .part_sts_busy    (part_sts_busy[0]),
    .top_out_valid    (out_valid[0]),
    .top_out_data     (out_data[47:0]),
    .top_dmrs_valid   (dmrs_valid[0]),
    .top_dmrs_data    (dmrs_data[31:0]),
    .top_sts_release  (sts_release[0]),
    .top_sts_buffer   (sts_buffer[0]),
    .top_sts_busy     (sts_busy[0])
  );

  antenna_partition u_antenna_0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .in_valid    (part_in_valid[0]),
    .in_first    (part_in_first[0]),
    .in_data     (part_in_data[0]),
    .in_num_rb   (part_in_num_rb[0]),
    .in_dmrs     (part_in_dmrs[0]),
    .in_comb     (part_in_comb[0]),
    .in_seed     (part_in_seed[0]),
    .prm_valid   (part_prm_valid[0]),
    .prm_addr    (part_prm_addr[0]),
    .prm_data    (part_prm_data[0]),
    .ctl_hold    (part_ctl_hold[0]),
    .out_valid   (part_out_valid[0]),
    .out_data    (part_out_data[0]),
    .dmrs_valid  (part_dmrs_valid[0]),
    .dmrs_data   (part_dmrs_data[0]),
    .sts_release (part_sts_release[0]),
    .sts_buffer  (part_sts_buffer[0]),
    .sts_busy    (part_sts_busy[0]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[0]),
    .scan_out    (part_scan_out[0])
  );

  scan_pipeline u_scan_pipeline_0 (
    .clk           (clk),
    .top_scan_in   (scan_in[6:0]),
    .part_scan_in  (part_scan_in[0]),
    .part_scan_out (part_scan_out[0]),
    .top_scan_out  (scan_out[6:0])
  );

  bus_pipeline u_bus_pipeline_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .top_in_valid     (slice_valid),
    .top_in_first     (slice_first),
    .top_in_data      (slice_data[47:24]),
    .top_in_num_rb    (slice_num_rb),
    .top_in_dmrs      (slice_dmrs),
    .top_in_comb      (slice_comb),
    .top_in_seed      (slice_seed),
    .top_prm_valid    (prm_valid),
    .top_prm_addr     (prm_addr),
    .top_prm_data     (prm_data),
    .top_ctl_hold     (ctl_hold),
    .part_rst_n       (part_rst_n[1]),
    .part_in_valid    (part_in_valid[1]),
    .part_in_first    (part_in_first[1]),
    .part_in_data     (part_in_data[1]),
    .part_in_num_rb   (part_in_num_rb[1]),
    .part_in_dmrs     (part_in_dmrs[1]),
    .part_in_comb     (part_in_comb[1]),
    .part_in_seed     (part_in_seed[1]),
    .part_prm_valid   (part_prm_valid[1]),
    .part_prm_addr    (part_prm_addr[1]),
    .part_prm_data    (part_prm_data[1]),
    .part_ctl_hold    (part_ctl_hold[1]),
    .part_out_valid   (part_out_valid[1]),
    .part_out_data    (part_out_data[1]),
    .part_dmrs_valid  (part_dmrs_valid[1]),
    .part_dmrs_data   (part_dmrs_data[1]),
    .part_sts_release (part_sts_release[1]),
    .part_sts_buffer  (part_sts_buffer[1]),
    .part_sts_busy    (part_sts_busy[1]),
    .top_out_valid    (out_valid[1]),
    .top_out_data     (out_data[95:48]),
    .top_dmrs_valid   (dmrs_valid[1]),
    .top_dmrs_data    (dmrs_data[63:32]),
    .top_sts_release  (sts_release[1]),
    .top_sts_buffer   (sts_buffer[1]),
    .top_sts_busy     (sts_busy[1])
  );

  antenna_partition u_antenna_1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .in_valid    (part_in_valid[1]),
    .in_first    (part_in_first[1]),
    .in_data     (part_in_data[1]),
    .in_num_rb   (part_in_num_rb[1]),
    .in_dmrs     (part_in_dmrs[1]),
    .in_comb     (part_in_comb[1]),
    .in_seed     (part_in_seed[1]),
    .prm_valid   (part_prm_valid[1]),
    .prm_addr    (part_prm_addr[1]),
    .prm_data    (part_prm_data[1]),
    .ctl_hold    (part_ctl_hold[1]),
    .out_valid   (part_out_valid[1]),
    .out_data    (part_out_data[1]),
    .dmrs_valid  (part_dmrs_valid[1]),
    .dmrs_data   (part_dmrs_data[1]),
    .sts_release (part_sts_release[1]),
    .sts_buffer  (part_sts_buffer[1]),
    .sts_busy    (part_sts_busy[1]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[1]),
    .scan_out    (part_scan_out[1])
  );

  scan_pipeline u_scan_pipeline_1 (
    .clk           (clk),
    .top_scan_in   (scan_in[13:7]),
    .part_scan_in  (part_scan_in[1]),
    .part_scan_out (part_scan_out[1]),
    .top_scan_out  (scan_out[13:7])
  );

  bus_pipeline u_bus_pipeline_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .top_in_valid     (slice_valid),
    .top_in_first     (slice_first),
    .top_in_data      (slice_data[71:48]),
    .top_in_num_rb    (slice_num_rb),
    .top_in_dmrs      (slice_dmrs),
    .top_in_comb      (slice_comb),
    .top_in_seed      (slice_seed),
    .top_prm_valid    (prm_valid),
    .top_prm_addr     (prm_addr),
    .top_prm_data     (prm_data),
    .top_ctl_hold     (ctl_hold),
    .part_rst_n       (part_rst_n[2]),
    .part_in_valid    (part_in_valid[2]),
    .part_in_first    (part_in_first[2]),
    .part_in_data     (part_in_data[2]),
    .part_in_num_rb   (part_in_num_rb[2]),
    .part_in_dmrs     (part_in_dmrs[2]),
    .part_in_comb     (part_in_comb[2]),
    .part_in_seed     (part_in_seed[2]),
    .part_prm_valid   (part_prm_valid[2]),
    .part_prm_addr    (part_prm_addr[2]),
    .part_prm_data    (part_prm_data[2]),
    .part_ctl_hold    (part_ctl_hold[2]),
    .part_out_valid   (part_out_valid[2]),
    .part_out_data    (part_out_data[2]),
    .part_dmrs_valid  (part_dmrs_valid[2]),
    .part_dmrs_data   (part_dmrs_data[2]),
    .part_sts_release (part_sts_release[2]),
    .part_sts_buffer  (part_sts_buffer[2]),
    .part_sts_busy    (part_sts_busy[2]),
    .top_out_valid    (out_valid[2]),
    .top_out_data     (out_data[143:96]),
    .top_dmrs_valid   (dmrs_valid[2]),
    .top_dmrs_data    (dmrs_data[95:64]),
    .top_sts_release  (sts_release[2]),
    .top_sts_buffer   (sts_buffer[2]),
    .top_sts_busy     (sts_busy[2])
  );

  antenna_partition u_antenna_2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .in_valid    (part_in_valid[2]),
    .in_first    (part_in_first[2]),
    .in_data     (part_in_data[2]),
    .in_num_rb   (part_in_num_rb[2]),
    .in_dmrs     (part_in_dmrs[2]),
    .in_comb     (part_in_comb[2]),
    .in_seed     (part_in_seed[2]),
    .prm_valid   (part_prm_valid[2]),
    .prm_addr    (part_prm_addr[2]),
    .prm_data    (part_prm_data[2]),
    .ctl_hold    (part_ctl_hold[2]),
    .out_valid   (part_out_valid[2]),
    .out_data    (part_out_data[2]),
    .dmrs_valid  (part_dmrs_valid[2]),
    .dmrs_data   (part_dmrs_data[2]),
    .sts_release (part_sts_release[2]),
    .sts_buffer  (part_sts_buffer[2]),
    .sts_busy    (part_sts_busy[2]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[2]),
    .scan_out    (part_scan_out[2])
  );

  scan_pipeline u_scan_pipeline_2 (
    .clk           (clk),
    .top_scan_in   (scan_in[20:14]),
    .part_scan_in  (part_scan_in[2]),
    .part_scan_out (part_scan_out[2]),
    .top_scan_out  (scan_out[20:14])
  );

  bus_pipeline u_bus_pipeline_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .top_in_valid     (slice_valid),
    .top_in_first     (slice_first),
    .top_in_data      (slice_data[95:72]),
    .top_in_num_rb    (slice_num_rb),
    .top_in_dmrs      (slice_dmrs),
    .top_in_comb      (slice_comb),
    .top_in_seed      (slice_seed),
    .top_prm_valid    (prm_valid),
    .top_prm_addr     (prm_addr),
    .top_prm_data     (prm_data),
    .top_ctl_hold     (ctl_hold),
    .part_rst_n       (part_rst_n[3]),
    .part_in_valid    (part_in_valid[3]),
    .part_in_first    (part_in_first[3]),
    .part_in_data     (part_in_data[3]),
    .part_in_num_rb   (part_in_num_rb[3]),
    .part_in_dmrs     (part_in_dmrs[3]),
    .part_in_comb     (part_in_comb[3]),
    .part_in_seed     (part_in_seed[3]),
    .part_prm_valid   (part_prm_valid[3]),
    .part_prm_addr    (part_prm_addr[3]),
    .part_prm_data    (part_prm_data[3]),
    .part_ctl_hold    (part_ctl_hold[3]),
    .part_out_valid   (part_out_valid[3]),
    .part_out_data    (part_out_data[3]),
    .part_dmrs_valid  (part_dmrs_valid[3]),
    .part_dmrs_data   (part_dmrs_data[3]),
    .part_sts_release (part_sts_release[3]),
    .part_sts_buffer  (part_sts_buffer[3]),
    .part_sts_busy    (part_sts_busy[3]),
    .top_out_valid    (out_valid[3]),
    .top_out_data     (out_data[191:144]),
    .top_dmrs_valid   (dmrs_valid[3]),
    .top_dmrs_data    (dmrs_data[127:96]),
    .top_sts_release  (sts_release[3]),
    .top_sts_buffer   (sts_buffer[3]),
    .top_sts_busy     (sts_busy[3])
  );

  antenna_partition u_antenna_3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .in_valid    (part_in_valid[3]),
    .in_first    (part_in_first[3]),
    .in_data     (part_in_data[3]),
    .in_num_rb   (part_in_num_rb[3]),
    .in_dmrs     (part_in_dmrs[3]),
    .in_comb     (part_in_comb[3]),
    .in_seed     (part_in_seed[3]),
    .prm_valid   (part_prm_valid[3]),
    .prm_addr    (part_prm_addr[3]),
    .prm_data    (part_prm_data[3]),
    .ctl_hold    (part_ctl_hold[3]),
    .out_valid   (part_out_valid[3]),
    .out_data    (part_out_data[3]),
    .dmrs_valid  (part_dmrs_valid[3]),
    .dmrs_data   (part_dmrs_data[3]),
    .sts_release (part_sts_release[3]),
    .sts_buffer  (part_sts_buffer[3]),
    .sts_busy    (part_sts_busy[3]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[3]),
    .scan_out    (part_scan_out[3])
  );

  scan_pipeline u_scan_pipeline_3 (
    .clk           (clk),
    .top_scan_in   (scan_in[27:21]),
    .part_scan_in  (part_scan_in[3]),
    .part_scan_out (part_scan_out[3]),
    .top_scan_out  (scan_out[27:21])
  );

  assign scan_out[37:28] = 10'd0;

endmodule
