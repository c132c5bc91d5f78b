module grid_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic [23:0]  tone_data,
  input  logic [8:0]   tone_num_rb,
  input  logic         tone_dmrs,
  input  logic         tone_comb,
  input  logic [30:0]  tone_seed,
  input  logic [1:0]   buffer_free,
  input  logic         read_valid,
  input  logic         read_buffer,
  input  logic [1:0]   read_macro,
  input  logic [7:0]   read_addr,
  output logic [5:0]   grid_ce,
  output logic [1:0]   grid_we,
  output logic [7:0]   grid_addr0,
  output logic [7:0]   grid_addr1,
  output logic [127:0] grid_wdata,
  output logic         first_seen,
  output logic         fill_done,
  output logic         symbol_buffer,
  output logic [8:0]   num_rb0,
  output logic [8:0]   num_rb1,
  output logic [1:0]   dmrs,
  output logic [1:0]   comb,
  output logic [30:0]  seed0,
  output logic [30:0]  seed1
);

  logic             write_buffer;
  logic             filling;
  logic [3:0][23:0] pack;
  logic [2:0]       slot;
  logic [9:0]       word;
  logic [8:0]       rb;
  logic [3:0]       tone;
  logic [8:0]       symbol_rbs;

  logic [2:0]       slot_now;
  logic [9:0]       word_now;
  logic [8:0]       rb_now;
  logic [3:0]       tone_now;
  logic             last_tone;
  logic             write_now;
  logic [119:0]     word_data;
  logic [1:0]       write_hit;
  logic [1:0]       read_hit;

  // position of the arriving tone
  always_comb begin
    symbol_rbs = write_buffer ? num_rb1 : num_rb0;
    slot_now = tone_first ? 3'd0 : slot;
    word_now = tone_first ? 10'd0 : word;
    rb_now = tone_first ? 9'd0 : rb;
    tone_now = tone_first ? 4'd0 : tone;
    last_tone = !tone_first && (rb + 9'd1 == symbol_rbs) && (tone == 4'd11);
    write_now = tone_valid && (slot_now == 3'd4 || last_tone);

    // slots above the last tone of a partial word are never read
    for (int i = 0; i < 4; i++) begin
      word_data[24*i +: 24] = (slot_now == 3'(i)) ? tone_data : pack[i];
    end
    word_data[119:96] = tone_data;

    for (int b = 0; b < 2; b++) begin
      write_hit[b] = write_now && (write_buffer == 1'(b));
      read_hit[b] = read_valid && (read_buffer == 1'(b));
    end
  end

  // packing and symbol framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      filling <= 1'b0;
      slot <= 3'd0;
      word <= 10'd0;
      rb <= 9'd0;
      tone <= 4'd0;
      first_seen <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      first_seen <= tone_valid && tone_first;
      fill_done <= tone_valid && last_tone;
      if (tone_valid) begin
        slot <= write_now ? 3'd0 : slot_now + 3'd1;
        word <= write_now ? word_now + 10'd1 : word_now;
        if (tone_now == 4'd11) begin
          tone <= 4'd0;
          rb <= rb_now + 9'd1;
        end else begin
          tone <= tone_now + 4'd1;
          rb <= rb_now;
        end
        if (tone_first)
          filling <= 1'b1;
        if (last_tone) begin
          filling <= 1'b0;
          write_buffer <= !write_buffer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    symbol_buffer <= write_buffer;
    if (tone_valid && slot_now != 3'd4)
      pack[slot_now[1:0]] <= tone_data;
  end

  // symbol settings, latched at tone 0
  always_ff @(posedge clk) begin
    if (tone_valid && tone_first) begin
      if (write_buffer) begin
        num_rb1 <= tone_num_rb;
        seed1 <= tone_seed;
      end else begin
        num_rb0 <= tone_num_rb;
        seed0 <= tone_seed;
      end
      dmrs[write_buffer] <= tone_dmrs;
      comb[write_buffer] <= tone_comb;
    end
  end

  // grid ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_ce <= '0;
      grid_we <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 3; m++) begin
          grid_ce[3*b + m] <= (write_hit[b] && word_now[9:8] == 2'(m)) || (read_hit[b] && read_macro == 2'(m));
        end
        grid_we[b] <= write_hit[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_hit[0])
      grid_addr0 <= word_now[7:0];
    else if (read_hit[0])
      grid_addr0 <= read_addr;
    if (write_hit[1])
      grid_addr1 <= word_now[7:0];
    else if (read_hit[1])
      grid_addr1 <= read_addr;
    if (write_now)
      grid_wdata <= {8'd0, word_data};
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

  // hazards
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (tone_valid && tone_first)
        assert (buffer_free[write_buffer] && !filling);
      if (tone_valid && !tone_first)
        assert (filling);
      assert (!(write_hit[0] && read_hit[0]));
      assert (!(write_hit[1] && read_hit[1]));
    end
  end

endmodule
