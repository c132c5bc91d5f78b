`timescale 1ns/1ps

module partition_reset_tb;

  // offsets swept around the release of a one-RB symbol
  localparam int SWEEP_BEFORE = 4;
  localparam int SWEEP_AFTER = 2;
  localparam int TONES = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [23:0] in_data = '0;
  logic        out_valid;
  logic [47:0] out_data;
  logic        dmrs_valid;
  logic [31:0] dmrs_data;
  logic        sts_release;
  logic        sts_buffer;
  logic        sts_busy;
  logic [6:0]  scan_out;

  real period_ns = 0.904;
  int  seed = 1;
  int  failures = 0;
  int  cycle = 0;
  logic reset_one_before = 1'b1;
  logic reset_two_before = 1'b1;

  antenna_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_data     (in_data),
    .in_num_rb   (9'd1),
    .in_dmrs     (1'b0),
    .in_comb     (1'b0),
    .in_seed     (31'd0),
    .prm_valid   (1'b0),
    .prm_addr    (6'd0),
    .prm_data    (32'd0),
    .ctl_hold    (1'b0),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .dmrs_valid  (dmrs_valid),
    .dmrs_data   (dmrs_data),
    .sts_release (sts_release),
    .sts_buffer  (sts_buffer),
    .sts_busy    (sts_busy),
    .scan_en     (1'b0),
    .scan_in     (7'd0),
    .scan_out    (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The partition registers its reset pin, so its units reset at the second edge that sees rst_n
  // low. A reset empties both grid buffers: from the edge after that one, no release and no busy
  // buffer may show.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_two_before && sts_release)
      fail($sformatf("sts_release high at cycle %0d, after a reset", cycle));
    if (reset_two_before && sts_busy)
      fail($sformatf("sts_busy high at cycle %0d, after a reset", cycle));
    reset_two_before <= reset_one_before;
    reset_one_before <= !rst_n;
  end

  task automatic fail(input string text);
    $display("ERROR %s", text);
    failures++;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_partition(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // one symbol of one RB, a tone a cycle
  task automatic send_symbol();
    for (int tone = 0; tone < TONES; tone++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_first = (tone == 0);
      in_data = 24'($urandom);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  // cycles from the first tone to the release pulse, or -1
  task automatic time_release(output int delay);
    int start;
    start = cycle;
    send_symbol();
    delay = -1;
    for (int wait_count = 0; wait_count < 20000 && delay < 0; wait_count++) begin
      @(posedge clk);
      if (sts_release)
        delay = cycle - start;
    end
  endtask

  initial begin
    int release_delay;
    int check_delay;
    void'($urandom(seed));
    reset_partition(8);
    wait_cycles(4);

    // the symbol is released once, with the buffer it went into
    time_release(release_delay);
    if (release_delay < 0)
      fail("no release within 20000 cycles of a one-RB symbol");
    $display("release %0d cycles after the first tone", release_delay);

    // a one-cycle reset at each cycle around the release, then the same symbol again
    for (int offset = -SWEEP_BEFORE; offset <= SWEEP_AFTER && release_delay > 0; offset++) begin
      reset_partition(8);
      wait_cycles(4);
      fork
        send_symbol();
        begin
          wait_cycles(release_delay + offset - 1);
          reset_partition(1);
        end
      join
      wait_cycles(release_delay + 20);
      reset_partition(2);
      wait_cycles(4);
      time_release(check_delay);
      if (check_delay != release_delay)
        fail($sformatf("after a reset at offset %0d the next symbol's release came at %0d, not %0d",
                       offset, check_delay, release_delay));
    end

    $display("partition reset: %0d errors in %0d cycles", failures, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
