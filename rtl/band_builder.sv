module band_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   buffer_loaded,
  input  logic         release_valid,
  input  logic         release_buffer,
  input  logic [8:0]   num_rb0,
  input  logic [8:0]   num_rb1,
  input  logic [1:0]   dmrs,
  output logic         leakage_set,
  output logic [2:0]   leakage_index,
  input  logic [31:0]  leakage_word,
  input  logic         ring_read,
  input  logic [8:0]   ring_tone,
  input  logic [9:0]   issued_count,
  output logic [9:0]   built_count,
  output logic [1:0]   ring_ce,
  output logic [1:0]   ring_we,
  output logic [7:0]   ring_addr0,
  output logic [7:0]   ring_addr1,
  output logic [127:0] ring_wdata,
  output logic         estimate_ce,
  output logic         estimate_we,
  output logic [7:0]   estimate_addr,
  input  logic [63:0]  estimate_rdata,
  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [3:0]   done_count,
  input  logic [7:0]   pair_count
);

  localparam logic [2:0] PRODUCE_IDLE = 3'd0;
  localparam logic [2:0] PRODUCE_FETCH = 3'd1;
  localparam logic [2:0] PRODUCE_WAIT = 3'd2;
  localparam logic [2:0] PRODUCE_SCALE = 3'd3;
  localparam logic [2:0] PRODUCE_DRAIN = 3'd4;

  // symbol and pass
  logic             building;
  logic             build_buffer;
  logic [1:0]       build_pass;
  logic [1:0]       built;
  logic [8:0]       valid_rbs;
  logic             previous_dmrs;
  logic [3:0]       dmrs_count;
  logic [8:0]       pass_rbs;
  logic             pass_dmrs;

  // coefficient sets of RBs r - 1 to r + 2
  logic [2:0][15:0] prev_coef;
  logic [5:0][15:0] cur_coef;
  logic [31:0]      cur_estimate;
  logic             cur_valid;
  logic [5:0][15:0] next_coef;
  logic [31:0]      next_estimate;
  logic             next_valid;
  logic [5:0][15:0] fill_coef;
  logic [31:0]      fill_estimate;
  logic             fill_valid;

  // producer
  logic [2:0]       produce_state;
  logic [3:0]       produce_step;
  logic [8:0]       entry;
  logic [31:0]      odd_estimate;
  logic             entry_outside;
  logic             entry_invalid;
  logic             entry_take;
  logic             symbol_start;
  logic             readable;
  logic             fetch;
  logic             fill_done;

  logic             operand_valid;
  logic [2:0]       operand_index;
  logic             operand_phase;
  logic             operand_last;
  logic [15:0]      operand_leak;

  logic             sum_valid;
  logic [2:0]       sum_index;
  logic             sum_phase;
  logic             sum_last;
  logic [14:0]      sum;
  logic [16:0]      rounded;
  logic [7:0]       coefficient;

  // tone writer
  logic [8:0]       rb;
  logic [3:0]       tone;
  logic             can_emit;
  logic             clash;
  logic             emit;
  logic             rb_done;
  logic             pass_done;
  logic [127:0]     band_word;
  logic [1:0]       read_hit;
  logic [1:0]       write_hit;

  always_comb begin
    pass_rbs = build_buffer ? num_rb1 : num_rb0;
    pass_dmrs = dmrs[build_buffer];
  end

  // start of a symbol, once its settings are in
  always_comb begin
    symbol_start = !building && buffer_loaded[build_buffer] && !built[build_buffer];
  end

  // estimates of the previous DMRS pass must be written back first
  always_comb begin
    readable = !previous_dmrs
               || (done_count == dmrs_count)
               || (done_count == 4'(dmrs_count - 4'd1) && pair_count > entry[8:1]);
    entry_take = (produce_state == PRODUCE_IDLE) && building && !fill_valid && (entry <= pass_rbs) && !pass_done;
    entry_outside = (entry >= pass_rbs);
    entry_invalid = (entry >= valid_rbs);
    fetch = (produce_state == PRODUCE_FETCH) && readable && !write_valid;
  end

  // estimate port, the write-back goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_ce <= 1'b0;
      estimate_we <= 1'b0;
    end else begin
      estimate_ce <= write_valid || fetch;
      estimate_we <= write_valid;
    end
    if (write_valid)
      estimate_addr <= write_addr;
    else if (fetch)
      estimate_addr <= entry[8:1];
  end

  // producer: the six coefficients of an RB, real part then imaginary part of each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      produce_state <= PRODUCE_IDLE;
      produce_step <= 4'd0;
      entry <= 9'd0;
    end else begin
      case (produce_state)
        PRODUCE_IDLE: begin
          if (entry_take) begin
            if (entry_outside) begin
              entry <= entry + 9'd1;
            end else if (entry[0] || entry_invalid) begin
              produce_state <= PRODUCE_SCALE;
              produce_step <= 4'd0;
            end else begin
              produce_state <= PRODUCE_FETCH;
            end
          end
        end
        PRODUCE_FETCH: begin
          if (fetch) begin
            produce_state <= PRODUCE_WAIT;
            produce_step <= 4'd0;
          end
        end
        PRODUCE_WAIT: begin
          produce_step <= produce_step + 4'd1;
          if (produce_step == 4'd1) begin
            produce_state <= PRODUCE_SCALE;
            produce_step <= 4'd0;
          end
        end
        PRODUCE_SCALE: begin
          produce_step <= produce_step + 4'd1;
          if (produce_step == 4'd11)
            produce_state <= PRODUCE_DRAIN;
        end
        PRODUCE_DRAIN: begin
          if (sum_valid && sum_last) begin
            produce_state <= PRODUCE_IDLE;
            entry <= entry + 9'd1;
          end
        end
        default: begin
          produce_state <= PRODUCE_IDLE;
        end
      endcase
      if (pass_done)
        entry <= 9'd0;
    end
  end

  // estimate of the entry, read data taken straight from the macro
  always_ff @(posedge clk) begin
    if (produce_state == PRODUCE_WAIT && produce_step == 4'd1) begin
      odd_estimate <= estimate_rdata[63:32];
      fill_estimate <= estimate_rdata[31:0];
    end
    if (entry_take && !entry_outside && entry[0])
      fill_estimate <= odd_estimate;
    if (entry_take && (entry_outside || entry_invalid))
      fill_estimate <= 32'd0;
  end

  assign leakage_set = build_buffer;
  assign leakage_index = produce_step[3:1];

  // operands, real part then imaginary part of each neighbour's L
  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= (produce_state == PRODUCE_SCALE);
    operand_index <= produce_step[3:1];
    operand_phase <= produce_step[0];
    operand_last <= (produce_step == 4'd11);
    operand_leak <= produce_step[0] ? leakage_word[15:0] : leakage_word[31:16];
  end

  always_comb begin
    rounded = {operand_leak[15], operand_leak} + 17'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= operand_valid;
    sum_index <= operand_index;
    sum_phase <= operand_phase;
    sum_last <= operand_last;
    sum <= rounded[16:2];
  end

  // round by 2, saturate to 8 bits
  always_comb begin
    if (sum[14:7] != {8{sum[7]}})
      coefficient = sum[14] ? 8'h80 : 8'h7f;
    else
      coefficient = sum[7:0];
    fill_done = (sum_valid && sum_last) || (entry_take && entry_outside);
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_phase)
        fill_coef[sum_index][7:0] <= coefficient;
      else
        fill_coef[sum_index][15:8] <= coefficient;
    end
    if (entry_take && entry_outside)
      fill_coef <= '0;
  end

  // tone writer
  always_comb begin
    can_emit = building && cur_valid && next_valid && (10'(built_count - issued_count) < 10'd256);
    clash = ring_read && (ring_tone[8] == built_count[8]);
    emit = can_emit && !clash;
    rb_done = emit && (tone == 4'd11) && (rb + 9'd1 != pass_rbs);
    pass_done = emit && (tone == 4'd11) && (rb + 9'd1 == pass_rbs);

    // neighbours across an RB edge come from the adjacent set
    band_word[15:0] = (tone < 4'd3) ? prev_coef[0] : cur_coef[0];
    band_word[31:16] = (tone < 4'd2) ? prev_coef[1] : cur_coef[1];
    band_word[47:32] = (tone < 4'd1) ? prev_coef[2] : cur_coef[2];
    band_word[63:48] = (tone > 4'd10) ? next_coef[3] : cur_coef[3];
    band_word[79:64] = (tone > 4'd9) ? next_coef[4] : cur_coef[4];
    band_word[95:80] = (tone > 4'd8) ? next_coef[5] : cur_coef[5];
    band_word[127:96] = cur_estimate;

    for (int m = 0; m < 2; m++) begin
      read_hit[m] = ring_read && (ring_tone[8] == 1'(m));
      write_hit[m] = emit && (built_count[8] == 1'(m));
    end
  end

  // ring ports, the lanes' read goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ce <= 2'b00;
      ring_we <= 2'b00;
    end else begin
      ring_ce <= read_hit | write_hit;
      ring_we <= write_hit;
    end
    if (read_hit[0])
      ring_addr0 <= ring_tone[7:0];
    else if (write_hit[0])
      ring_addr0 <= built_count[7:0];
    if (read_hit[1])
      ring_addr1 <= ring_tone[7:0];
    else if (write_hit[1])
      ring_addr1 <= built_count[7:0];
    if (emit)
      ring_wdata <= band_word;
  end

  // set queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else if (pass_done || symbol_start) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else if (rb_done || (!cur_valid && next_valid)) begin
      cur_valid <= next_valid;
      next_valid <= fill_valid;
      fill_valid <= fill_done;
    end else if (!next_valid && fill_valid) begin
      next_valid <= 1'b1;
      fill_valid <= fill_done;
    end else if (fill_done) begin
      fill_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done || symbol_start) begin
      prev_coef <= '0;
    end else if (rb_done) begin
      prev_coef <= cur_coef[2:0];
    end
    if (rb_done || (!cur_valid && next_valid)) begin
      cur_coef <= next_coef;
      cur_estimate <= next_estimate;
      next_coef <= fill_coef;
      next_estimate <= fill_estimate;
    end else if (!next_valid && fill_valid) begin
      next_coef <= fill_coef;
      next_estimate <= fill_estimate;
    end
  end

  // tone count and pass sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b0;
      build_buffer <= 1'b0;
      build_pass <= 2'd0;
      built <= 2'b00;
      valid_rbs <= 9'd0;
      previous_dmrs <= 1'b0;
      dmrs_count <= 4'd0;
      rb <= 9'd0;
      tone <= 4'd0;
      built_count <= 10'd0;
    end else begin
      if (symbol_start) begin
        building <= 1'b1;
        build_pass <= 2'd0;
      end
      if (emit) begin
        built_count <= built_count + 10'd1;
        if (tone == 4'd11) begin
          tone <= 4'd0;
          rb <= pass_done ? 9'd0 : rb + 9'd1;
        end else begin
          tone <= tone + 4'd1;
        end
      end
      if (pass_done) begin
        valid_rbs <= (pass_dmrs || pass_rbs < valid_rbs) ? pass_rbs : valid_rbs;
        previous_dmrs <= pass_dmrs;
        if (pass_dmrs)
          dmrs_count <= dmrs_count + 4'd1;
        if (build_pass == 2'd2) begin
          building <= 1'b0;
          built[build_buffer] <= 1'b1;
          build_buffer <= !build_buffer;
        end else begin
          build_pass <= build_pass + 2'd1;
        end
      end
      if (release_valid)
        built[release_buffer] <= 1'b0;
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

  // hazards
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(read_hit[0] && write_hit[0]));
      assert (!(read_hit[1] && write_hit[1]));
      assert (!(write_valid && fetch));
    end
  end

endmodule
