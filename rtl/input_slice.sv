module input_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fft_valid,
  input  logic [95:0] fft_data,
  output logic        fft_ready,

  input  logic        start,
  input  logic [8:0]  cfg_num_rb,
  input  logic        cfg_dmrs,
  input  logic        cfg_comb,
  input  logic [30:0] cfg_seed,
  input  logic        buffer_return,

  output logic        out_valid,
  output logic        out_first,
  output logic [95:0] out_data,
  output logic [8:0]  out_num_rb,
  output logic        out_dmrs,
  output logic        out_comb,
  output logic [30:0] out_seed,
  output logic        out_buffer,
  output logic        started,
  output logic        receiving
);

  logic        beat_valid;
  logic [95:0] beat_data;
  logic [11:0] left;
  logic [1:0]  free;
  logic        fill_buffer;

  logic        take;
  logic        first;
  logic        arm;
  logic [11:0] symbol_tones;
  logic [11:0] left_next;
  logic [1:0]  free_next;
  logic        started_next;
  logic        pin_beat;
  logic        ready_base;
  logic        ready_if_beat;
  logic        ready_if_idle;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fft_valid & fft_ready;
    end
    beat_data <= fft_data;
  end

  // tone count
  assign take = beat_valid & started;
  assign first = take & (left == 12'd0);
  assign symbol_tones = {cfg_num_rb, 3'd0} + {1'b0, cfg_num_rb, 2'd0};

  // START arms the input once: once started, a START changes nothing here
  assign arm = start & ~started;

  // a symbol is being received while tones of it are left to count, from the edge after its
  // first beat is accepted to the edge after its last
  assign receiving = left != 12'd0;

  always_comb begin
    left_next = left;
    if (arm) begin
      left_next = 12'd0;
    end else if (first) begin
      left_next = symbol_tones - 12'd1;
    end else if (take) begin
      left_next = left - 12'd1;
    end
  end

  assign free_next = free - {1'b0, first} + {1'b0, buffer_return};
  assign started_next = started | arm;

  // fft_valid selects the next fft_ready, so the beat that ends a symbol
  // drops ready in the same edge when no buffer is free and no beat is ever
  // taken without a buffer
  assign pin_beat = fft_valid & fft_ready;
  assign ready_base = ~started_next | (free_next != 2'd0) | (left_next > 12'd1);
  assign ready_if_beat = ready_base | (left_next == 12'd0);
  assign ready_if_idle = ready_base | (left_next == 12'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_ready <= 1'b0;
    end else begin
      fft_ready <= pin_beat ? ready_if_beat : ready_if_idle;
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      left <= 12'd0;
      free <= 2'd2;
      fill_buffer <= 1'b0;
    end else begin
      started <= started_next;
      left <= left_next;
      free <= free_next;
      if (first) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  // assertions start after a reset held for three cycles: from a random start state the
  // registers ahead of a reset pin can hold it low for a cycle or two while their neighbours
  // still carry random values, and such a start is not judged
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3)
      reset_cycles <= rst_n ? 2'd0 : reset_cycles + 2'd1;
  end

  assign reset_seen = reset_cycles == 2'd3;

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(first && free == 2'd0));
      assert (!(buffer_return && !first && free == 2'd2));
    end
  end

  // beat and settings to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= take;
      out_first <= first;
    end
    out_data <= beat_data;
    if (first) begin
      out_num_rb <= cfg_num_rb;
      out_dmrs <= cfg_dmrs;
      out_comb <= cfg_comb;
      out_seed <= cfg_seed;
      out_buffer <= fill_buffer;
    end
  end

endmodule
