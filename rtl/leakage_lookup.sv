module leakage_lookup (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_start,
  input  logic [6:0]   lookup_index,
  input  logic [11:0]  lookup_gain,
  output logic         lookup_done,

  input  logic         write_request,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic         write_accept,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata,

  output logic [191:0] leakage
);

  logic         read_second;
  logic         capture_first;
  logic         capture_second;
  logic [119:0] profile_0;
  logic [119:0] profile_1;
  logic [3:0]   entries_left;
  logic         entry_active;

  // the request register holds the data until the write has been taken
  assign mem_wdata = write_data;

  // table reads, the two back to back with writes held off between them
  assign write_accept = write_request & ~lookup_start & ~read_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      read_second <= 1'b0;
      capture_first <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      mem_ce <= lookup_start | read_second | write_accept;
      mem_we <= write_accept;
      read_second <= lookup_start;
      capture_first <= read_second;
      capture_second <= capture_first;
    end
    if (lookup_start) begin
      mem_addr <= {1'b0, lookup_index};
    end else if (read_second) begin
      mem_addr <= {1'b1, lookup_index};
    end else begin
      mem_addr <= write_addr;
    end
  end

  // profile entries, q then i of each d, ten bits a step
  always_ff @(posedge clk) begin
    if (capture_first) begin
      profile_0 <= mem_rdata[119:0];
    end else if (entry_active) begin
      profile_0 <= profile_0 >> 10;
    end
    if (capture_second) begin
      profile_1 <= mem_rdata[119:0];
    end else if (entry_active) begin
      profile_1 <= profile_1 >> 10;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_active <= 1'b0;
      entries_left <= 4'd0;
    end else if (capture_second) begin
      entry_active <= 1'b1;
      entries_left <= 4'd11;
    end else if (entry_active) begin
      entry_active <= (entries_left != 4'd0);
      entries_left <= entries_left - 4'd1;
    end
  end

  // L = rnd(g0 * P0 + (4095 - g0) * P1, 12) = rnd(g0 * (P0 - P1) + 4095 * P1, 12),
  // with g0 split in two halves of six bits to keep each stage short
  logic signed [10:0] step_difference;
  logic signed [9:0]  step_base;
  logic               step_valid;
  logic signed [17:0] scaled_low;
  logic signed [17:0] scaled_high;
  logic signed [9:0]  scaled_base;
  logic               scaled_valid;
  logic signed [25:0] combined;
  logic [3:0]         results_left;
  logic signed [10:0] entry [12];

  assign combined = (26'(scaled_high) <<< 6) + 26'(scaled_low) + (26'(scaled_base) <<< 12) - 26'(scaled_base) + 26'sd2048;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      step_valid <= entry_active;
      scaled_valid <= step_valid;
    end
    step_difference <= 11'(signed'(profile_0[9:0])) - 11'(signed'(profile_1[9:0]));
    step_base <= profile_1[9:0];
    scaled_low <= signed'({1'b0, lookup_gain[5:0]}) * step_difference;
    scaled_high <= signed'({1'b0, lookup_gain[11:6]}) * step_difference;
    scaled_base <= step_base;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 12; i++) begin
        entry[i] <= 11'sd0;
      end
      results_left <= 4'd0;
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= 1'b0;
      if (capture_second) begin
        results_left <= 4'd12;
      end
      if (scaled_valid) begin
        for (int i = 0; i < 11; i++) begin
          entry[i] <= entry[i + 1];
        end
        entry[11] <= combined[22:12];
        results_left <= results_left - 4'd1;
        lookup_done <= (results_left == 4'd1);
      end
    end
  end

  // parameter words 0 to 5, i in the upper half
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      leakage[32*j +: 32] = {{5{entry[2*j + 1][10]}}, entry[2*j + 1], {5{entry[2*j][10]}}, entry[2*j]};
    end
  end

endmodule
