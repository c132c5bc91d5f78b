module pass_scheduler #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       first_seen,
  input  logic       fill_done,
  input  logic       symbol_buffer,
  input  logic [8:0] num_rb0,
  input  logic [8:0] num_rb1,
  input  logic [1:0] dmrs,
  input  logic [1:0] comb,
  input  logic       hold,
  input  logic [9:0] built_count,
  input  logic       lanes_done,
  input  logic       lanes_buffer,
  input  logic       finish_valid,
  input  logic       finish_buffer,
  output logic [1:0] buffer_free,
  output logic [1:0] buffer_loaded,
  output logic       ring_read,
  output logic [8:0] ring_tone,
  output logic [9:0] issued_count,
  output logic       grid_read,
  output logic       grid_buffer,
  output logic [1:0] grid_macro,
  output logic [7:0] grid_addr,
  output logic       tone_valid,
  output logic       tone_first,
  output logic       tone_read,
  output logic [2:0] tone_offset,
  output logic       tone_grid_buffer,
  output logic [1:0] tone_grid_macro,
  output logic       tone_ring_macro,
  output logic       tone_dmrs,
  output logic       tone_pilot,
  output logic       tone_rb_first,
  output logic       tone_rb_zero,
  output logic       tone_rb_end,
  output logic       tone_last,
  output logic       tone_pass3,
  output logic       tone_buffer,
  output logic [3:0] tone_stamp,
  output logic [3:0] cycle_count,
  output logic       sts_release,
  output logic       sts_buffer,
  output logic       sts_busy
);

  localparam int CYCLES = 6 / LANES;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] LOADED = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] ISSUED = 2'd3;

  logic [1:0] state [2];
  logic [1:0] lanes_flag;
  logic [1:0] finish_flag;
  logic       release_pointer;

  logic       buffer;
  logic [1:0] pass;
  logic [8:0] rb;
  logic [3:0] tone;
  logic [9:0] word;
  logic [2:0] offset;
  logic [1:0] gap;

  logic [8:0] symbol_rbs;
  logic       last_rb;
  logic       pass_last;
  logic       read_needed;
  logic       issue;
  logic       release_now;

  // issue decision
  always_comb begin
    symbol_rbs = buffer ? num_rb1 : num_rb0;
    last_rb = (rb + 9'd1 == symbol_rbs);
    pass_last = last_rb && (tone == 4'd11);
    read_needed = !(last_rb && tone >= 4'd9);
    issue = (state[buffer] == FULL) && (gap == 2'd0) && (built_count != issued_count) && !(pass == 2'd2 && hold);

    ring_read = issue;
    ring_tone = issued_count[8:0];
    grid_read = issue && read_needed;
    grid_buffer = buffer;
    grid_macro = word[9:8];
    grid_addr = word[7:0];

    release_now = (state[release_pointer] == ISSUED) && lanes_flag[release_pointer]
                  && (!dmrs[release_pointer] || finish_flag[release_pointer]);
  end

  // tone and word counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer <= 1'b0;
      pass <= 2'd0;
      rb <= 9'd0;
      tone <= 4'd0;
      word <= 10'd0;
      offset <= 3'd3;
      gap <= 2'd0;
      issued_count <= 10'd0;
    end else begin
      if (issue)
        gap <= 2'(CYCLES - 1);
      else if (gap != 2'd0)
        gap <= gap - 2'd1;

      if (issue) begin
        issued_count <= issued_count + 10'd1;
        if (pass_last) begin
          rb <= 9'd0;
          tone <= 4'd0;
          word <= 10'd0;
          offset <= 3'd3;
          if (pass == 2'd2) begin
            pass <= 2'd0;
            buffer <= !buffer;
          end else begin
            pass <= pass + 2'd1;
          end
        end else begin
          if (tone == 4'd11) begin
            tone <= 4'd0;
            rb <= rb + 9'd1;
          end else begin
            tone <= tone + 4'd1;
          end
          if (offset == 3'd4) begin
            offset <= 3'd0;
            word <= word + 10'd1;
          end else begin
            offset <= offset + 3'd1;
          end
        end
      end
    end
  end

  // tone tag at the grid read
  always_ff @(posedge clk) begin
    if (!rst_n)
      tone_valid <= 1'b0;
    else
      tone_valid <= issue;
    tone_first <= (rb == 9'd0) && (tone == 4'd0);
    tone_read <= read_needed;
    tone_offset <= offset;
    tone_grid_buffer <= buffer;
    tone_grid_macro <= word[9:8];
    tone_ring_macro <= issued_count[8];
    tone_dmrs <= dmrs[buffer];
    tone_pilot <= (tone[0] == comb[buffer]);
    tone_rb_first <= (tone == 4'd0);
    tone_rb_zero <= (rb == 9'd0);
    tone_rb_end <= (tone == 4'd11);
    tone_last <= pass_last;
    tone_pass3 <= (pass == 2'd2);
    tone_buffer <= buffer;
    tone_stamp <= cycle_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle_count <= 4'd0;
    else
      cycle_count <= cycle_count + 4'd1;
  end

  // buffer states and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      lanes_flag <= 2'b00;
      finish_flag <= 2'b00;
      release_pointer <= 1'b0;
      sts_release <= 1'b0;
      sts_buffer <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (first_seen && symbol_buffer == 1'(b))
          state[b] <= LOADED;
        if (fill_done && symbol_buffer == 1'(b))
          state[b] <= FULL;
        if (issue && pass_last && pass == 2'd2 && buffer == 1'(b))
          state[b] <= ISSUED;
        if (lanes_done && lanes_buffer == 1'(b))
          lanes_flag[b] <= 1'b1;
        if (finish_valid && finish_buffer == 1'(b))
          finish_flag[b] <= 1'b1;
        if (release_now && release_pointer == 1'(b)) begin
          state[b] <= FREE;
          lanes_flag[b] <= 1'b0;
          finish_flag[b] <= 1'b0;
        end
      end
      if (release_now)
        release_pointer <= !release_pointer;
      sts_release <= release_now;
      sts_buffer <= release_pointer;
      sts_busy <= (state[0] != FREE) || (state[1] != FREE);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_free[b] = (state[b] == FREE);
      buffer_loaded[b] = (state[b] != FREE);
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

  // the builder is always ahead of an issued tone
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && issue)
      assert (10'(built_count - issued_count) <= 10'd256);
  end

endmodule
