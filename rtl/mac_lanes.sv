module mac_lanes #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tone_valid,
  input  logic             tone_ring_macro,
  input  logic             tone_dmrs,
  input  logic             tone_pilot,
  input  logic             tone_first,
  input  logic             tone_rb_first,
  input  logic             tone_rb_zero,
  input  logic             tone_rb_end,
  input  logic             tone_last,
  input  logic             tone_pass3,
  input  logic             tone_buffer,
  input  logic [3:0]       tone_stamp,
  input  logic [3:0]       cycle_count,
  input  logic [127:0]     ring_rdata [2],
  input  logic [6:0][23:0] window_next,
  input  logic [6:0][23:0] window,
  output logic             out_valid,
  output logic [47:0]      out_data,
  output logic             clean_valid,
  output logic [11:0]      clean_i,
  output logic [11:0]      clean_q,
  output logic             clean_dmrs,
  output logic             clean_pilot,
  output logic             clean_first,
  output logic             clean_rb_first,
  output logic             clean_rb_zero,
  output logic             clean_rb_end,
  output logic             clean_last,
  output logic             clean_pass3,
  output logic             clean_buffer,
  output logic             lanes_done,
  output logic             lanes_buffer
);

  localparam int CYCLES = 6 / LANES;
  localparam int DIFF_STAGE = 5 + CYCLES;
  localparam int TAG_BITS = 13;

  // tag fields
  localparam int T_DMRS = 0;
  localparam int T_PILOT = 1;
  localparam int T_FIRST = 2;
  localparam int T_RB_FIRST = 3;
  localparam int T_RB_ZERO = 4;
  localparam int T_RB_END = 5;
  localparam int T_LAST = 6;
  localparam int T_PASS3 = 7;
  localparam int T_BUFFER = 8;
  localparam int T_STAMP = 9;

  logic [9:1]                tag_valid;
  logic [TAG_BITS-1:0]       tag [1:9];
  logic                      ring_macro1;

  logic [127:0]              band_word;
  logic [23:0]               estimate_round [3:9];
  logic [23:0]               center [3:8];

  logic [1:0]                phase;
  logic                      operand_go;
  logic [1:0]                operand_step;

  logic                      operand_valid;
  logic                      operand_first;
  logic [LANES-1:0][15:0]    operand_c;
  logic [LANES-1:0][23:0]    operand_y;

  logic                      product_valid;
  logic                      product_first;
  logic [LANES-1:0][19:0]    product_rr;
  logic [LANES-1:0][19:0]    product_ii;
  logic [LANES-1:0][19:0]    product_ri;
  logic [LANES-1:0][19:0]    product_ir;

  logic                      term_valid;
  logic                      term_first;
  logic [LANES-1:0][20:0]    term_re;
  logic [LANES-1:0][20:0]    term_im;

  logic [LANES-1:0][27:0]    accumulator_re;
  logic [LANES-1:0][27:0]    accumulator_im;

  logic [22:0]               difference_re;
  logic [22:0]               difference_im;
  logic [22:0]               late_re;
  logic [22:0]               late_im;
  logic [29:0]               total_re;
  logic [29:0]               total_im;

  function automatic logic [27:0] add_saturate(input logic [27:0] a, input logic [20:0] b);
    logic [28:0] sum;
    sum = {a[27], a} + {{8{b[20]}}, b};
    if (sum[28] != sum[27])
      add_saturate = sum[28] ? 28'h800_0000 : 28'h7ff_ffff;
    else
      add_saturate = sum[27:0];
  endfunction

  function automatic logic [11:0] clean_round(input logic [22:0] v);
    if (v[22:11] != {12{v[11]}})
      clean_round = v[22] ? 12'h800 : 12'h7ff;
    else
      clean_round = v[11:0];
  endfunction

  function automatic logic [11:0] estimate_out(input logic [15:0] e);
    logic [16:0] sum;
    sum = {e[15], e} + 17'd8;
    if (sum[16:15] == 2'b01)
      estimate_out = 12'h7ff;
    else
      estimate_out = sum[15:4];
  endfunction

  // tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[8:1], tone_valid};
    tag[1] <= {tone_stamp, tone_buffer, tone_pass3, tone_last, tone_rb_end, tone_rb_zero,
               tone_rb_first, tone_first, tone_pilot, tone_dmrs};
    for (int s = 2; s <= 9; s++) begin
      tag[s] <= tag[s-1];
    end
    ring_macro1 <= tone_ring_macro;
  end

  // band word register and equalizer estimate
  always_ff @(posedge clk) begin
    if (tag_valid[1])
      band_word <= ring_macro1 ? ring_rdata[1] : ring_rdata[0];
    estimate_round[3] <= {estimate_out(band_word[127:112]), estimate_out(band_word[111:96])};
    for (int s = 4; s <= 9; s++) begin
      estimate_round[s] <= estimate_round[s-1];
    end
    center[3] <= window_next[3];
    for (int s = 4; s <= 8; s++) begin
      center[s] <= center[s-1];
    end
  end

  // operand select, one neighbour per lane and cycle
  always_comb begin
    operand_go = tag_valid[2] || (phase != 2'd0);
    operand_step = tag_valid[2] ? 2'd0 : phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= operand_go;
      if (operand_go && int'(operand_step) < CYCLES - 1)
        phase <= operand_step + 2'd1;
      else
        phase <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= (operand_step == 2'd0);
    for (int l = 0; l < LANES; l++) begin
      int j;
      logic [6:0][23:0] tones;
      j = l * CYCLES + int'(operand_step);
      tones = (operand_step == 2'd0) ? window_next : window;
      operand_c[l] <= band_word[16*j +: 16];

      // window read by constant index, so that no computed index can pass its end
      case (j)
        0: operand_y[l] <= tones[0];
        1: operand_y[l] <= tones[1];
        2: operand_y[l] <= tones[2];
        3: operand_y[l] <= tones[4];
        4: operand_y[l] <= tones[5];
        default: operand_y[l] <= tones[6];
      endcase
    end
  end

  // complex multiply, two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      term_valid <= product_valid;
    end
    product_first <= operand_first;
    term_first <= product_first;
    for (int l = 0; l < LANES; l++) begin
      product_rr[l] <= 20'($signed(operand_c[l][15:8]) * $signed(operand_y[l][23:12]));
      product_ii[l] <= 20'($signed(operand_c[l][7:0]) * $signed(operand_y[l][11:0]));
      product_ri[l] <= 20'($signed(operand_c[l][15:8]) * $signed(operand_y[l][11:0]));
      product_ir[l] <= 20'($signed(operand_c[l][7:0]) * $signed(operand_y[l][23:12]));
      term_re[l] <= {product_rr[l][19], product_rr[l]} - {product_ii[l][19], product_ii[l]};
      term_im[l] <= {product_ri[l][19], product_ri[l]} + {product_ir[l][19], product_ir[l]};
    end
  end

  // band accumulator
  always_ff @(posedge clk) begin
    if (term_valid) begin
      for (int l = 0; l < LANES; l++) begin
        if (term_first) begin
          accumulator_re[l] <= {{7{term_re[l][20]}}, term_re[l]};
          accumulator_im[l] <= {{7{term_im[l][20]}}, term_im[l]};
        end else begin
          accumulator_re[l] <= add_saturate(accumulator_re[l], term_re[l]);
          accumulator_im[l] <= add_saturate(accumulator_im[l], term_im[l]);
        end
      end
    end
  end

  // lane sum off the tone, rounding half folded into the low bits
  always_comb begin
    total_re = {{11{center[DIFF_STAGE][23]}}, center[DIFF_STAGE][23:12], 7'd64};
    total_im = {{11{center[DIFF_STAGE][11]}}, center[DIFF_STAGE][11:0], 7'd64};
    for (int l = 0; l < LANES; l++) begin
      total_re = total_re - {{2{accumulator_re[l][27]}}, accumulator_re[l]};
      total_im = total_im - {{2{accumulator_im[l][27]}}, accumulator_im[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[DIFF_STAGE]) begin
      difference_re <= total_re[29:7];
      difference_im <= total_im[29:7];
    end
    late_re <= difference_re;
    late_im <= difference_im;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      clean_valid <= 1'b0;
      lanes_done <= 1'b0;
    end else begin
      out_valid <= tag_valid[9] && tag[9][T_PASS3];
      clean_valid <= tag_valid[9];
      lanes_done <= tag_valid[9] && tag[9][T_PASS3] && tag[9][T_LAST];
    end
    if (tag_valid[9]) begin
      if (CYCLES == 3)
        out_data <= {clean_round(difference_re), clean_round(difference_im), estimate_round[9]};
      else
        out_data <= {clean_round(late_re), clean_round(late_im), estimate_round[9]};
    end
    clean_dmrs <= tag[9][T_DMRS];
    clean_pilot <= tag[9][T_PILOT];
    clean_first <= tag[9][T_FIRST];
    clean_rb_first <= tag[9][T_RB_FIRST];
    clean_rb_zero <= tag[9][T_RB_ZERO];
    clean_rb_end <= tag[9][T_RB_END];
    clean_last <= tag[9][T_LAST];
    clean_pass3 <= tag[9][T_PASS3];
    clean_buffer <= tag[9][T_BUFFER];
  end

  assign clean_i = out_data[47:36];
  assign clean_q = out_data[35:24];
  assign lanes_buffer = clean_buffer;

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

  // registered at most ten cycles after the grid read
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && tag_valid[9])
      assert (4'(cycle_count - tag[9][T_STAMP +: 4]) <= 4'd10);
  end

endmodule
