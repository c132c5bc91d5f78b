module doppler_estimator (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         report_valid,
  input  logic [127:0] report_data,

  output logic         corr_ce,
  output logic         corr_we,
  output logic [6:0]   corr_addr,
  output logic [63:0]  corr_wdata,
  input  logic [63:0]  corr_rdata,

  input  logic         update_request,
  output logic         update_done,
  output logic         lookup_start,
  output logic [6:0]   lookup_index,
  output logic [11:0]  lookup_gain,
  input  logic         lookup_done,

  output logic [6:0]   last_index,
  output logic [11:0]  last_gain,
  output logic         updated
);

  localparam int ACC = 48;
  localparam int REM = 50;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    DIVIDE,
    LOOKUP
  } state_t;

  // report sum, two adds a stage
  logic signed [16:0] pair_re_0;
  logic signed [16:0] pair_re_1;
  logic signed [16:0] pair_im_0;
  logic signed [16:0] pair_im_1;

  logic [8:0]         report_count;
  logic [7:0]         mprev;
  logic               report_stored;
  logic               report_used;
  logic               stage_1;
  logic               stage_2;
  logic               stage_1_stored;
  logic               stage_2_stored;
  logic               stage_1_used;
  logic               stage_2_used;
  logic [6:0]         stage_1_index;
  logic [6:0]         stage_2_index;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic signed [17:0] zp_re;
  logic signed [17:0] zp_im;
  logic               snapshot;

  assign report_stored = (report_count < 9'd128);
  assign report_used = ({1'b0, report_count} < {2'd0, mprev});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_count <= 9'd0;
      mprev <= 8'd0;
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= report_valid;
      stage_2 <= stage_1;
      if (snapshot) begin
        report_count <= 9'd0;
        mprev <= report_stored ? report_count[7:0] : 8'd128;
      end else if (report_valid) begin
        report_count <= report_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      pair_re_0 <= 17'(signed'(report_data[31:16])) + 17'(signed'(report_data[63:48]));
      pair_re_1 <= 17'(signed'(report_data[95:80])) + 17'(signed'(report_data[127:112]));
      pair_im_0 <= 17'(signed'(report_data[15:0])) + 17'(signed'(report_data[47:32]));
      pair_im_1 <= 17'(signed'(report_data[79:64])) + 17'(signed'(report_data[111:96]));
      stage_1_stored <= report_stored;
      stage_1_used <= report_used;
      stage_1_index <= report_count[6:0];
    end
    if (stage_1) begin
      z_re <= 18'(pair_re_0) + 18'(pair_re_1);
      z_im <= 18'(pair_im_0) + 18'(pair_im_1);
      stage_2_stored <= stage_1_stored;
      stage_2_index <= stage_1_index;
    end
    stage_2_used <= stage_1 & stage_1_used;
    if (stage_2 && stage_2_used) begin
      zp_re <= corr_rdata[17:0];
      zp_im <= corr_rdata[49:32];
    end
  end

  // old z of the rb read first, then the new one written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_ce <= 1'b0;
      corr_we <= 1'b0;
    end else begin
      corr_ce <= (report_valid & report_used) | (stage_2 & stage_2_stored);
      corr_we <= ~report_valid;
    end
    if (report_valid) begin
      corr_addr <= report_count[6:0];
    end else begin
      corr_addr <= stage_2_index;
    end
    corr_wdata <= {14'd0, z_im, 14'd0, z_re};
  end

  // product sequence
  logic [2:0]         step;
  logic               step_active;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic [1:0]         step_target;
  logic               step_negate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step <= 3'd0;
    end else if (stage_2 && stage_2_used) begin
      step_active <= 1'b1;
      step <= 3'd0;
    end else if (step_active) begin
      step_active <= (step != 3'd5);
      step <= step + 3'd1;
    end
  end

  always_comb begin
    operand_a = z_re;
    operand_b = zp_re;
    step_target = 2'd0;
    step_negate = 1'b0;
    case (step)
      3'd0: begin
        operand_a = z_re;
        operand_b = zp_re;
      end
      3'd1: begin
        operand_a = z_im;
        operand_b = zp_im;
      end
      3'd2: begin
        operand_a = z_im;
        operand_b = zp_re;
        step_target = 2'd1;
      end
      3'd3: begin
        operand_a = z_re;
        operand_b = zp_im;
        step_target = 2'd1;
        step_negate = 1'b1;
      end
      3'd4: begin
        operand_a = zp_re;
        operand_b = zp_re;
        step_target = 2'd2;
      end
      default: begin
        operand_a = zp_im;
        operand_b = zp_im;
        step_target = 2'd2;
      end
    endcase
  end

  // operands registered, then an 18x18 multiply in three stages with b cut
  // into three six-bit digits, because a wider partial product misses the clock
  logic signed [17:0] factor_a;
  logic signed [17:0] factor_b;
  logic               factor_valid;
  logic [1:0]         factor_target;
  logic               factor_negate;
  logic signed [23:0] partial_0;
  logic signed [23:0] partial_1;
  logic signed [23:0] partial_2;
  logic               multiply_1;
  logic [1:0]         multiply_1_target;
  logic               multiply_1_negate;
  logic signed [29:0] partial_low;
  logic signed [23:0] partial_high;
  logic               multiply_2;
  logic [1:0]         multiply_2_target;
  logic               multiply_2_negate;
  logic signed [35:0] product;
  logic               multiply_3;
  logic [1:0]         multiply_3_target;
  logic               multiply_3_negate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      multiply_1 <= 1'b0;
      multiply_2 <= 1'b0;
      multiply_3 <= 1'b0;
    end else begin
      factor_valid <= step_active;
      multiply_1 <= factor_valid;
      multiply_2 <= multiply_1;
      multiply_3 <= multiply_2;
    end
    factor_a <= operand_a;
    factor_b <= operand_b;
    factor_target <= step_target;
    factor_negate <= step_negate;
    partial_0 <= factor_a * signed'({1'b0, factor_b[5:0]});
    partial_1 <= factor_a * signed'({1'b0, factor_b[11:6]});
    partial_2 <= factor_a * signed'(factor_b[17:12]);
    multiply_1_target <= factor_target;
    multiply_1_negate <= factor_negate;
    partial_low <= 30'(partial_0) + (30'(partial_1) <<< 6);
    partial_high <= partial_2;
    multiply_2_target <= multiply_1_target;
    multiply_2_negate <= multiply_1_negate;
    product <= 36'(partial_low) + (36'(partial_high) <<< 12);
    multiply_3_target <= multiply_2_target;
    multiply_3_negate <= multiply_2_negate;
  end

  // accumulators
  logic signed [ACC-1:0] r_re;
  logic signed [ACC-1:0] r_im;
  logic signed [ACC-1:0] power;
  logic signed [ACC-1:0] accumulated;
  logic signed [ACC-1:0] addend;

  always_comb begin
    case (multiply_3_target)
      2'd0: accumulated = r_re;
      2'd1: accumulated = r_im;
      default: accumulated = power;
    endcase
    addend = multiply_3_negate ? -ACC'(product) : ACC'(product);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || snapshot) begin
      r_re <= '0;
      r_im <= '0;
      power <= '0;
    end else if (multiply_3) begin
      case (multiply_3_target)
        2'd0: r_re <= accumulated + addend;
        2'd1: r_im <= accumulated + addend;
        default: power <= accumulated + addend;
      endcase
    end
  end

  // update sequence
  state_t          state;
  logic            correlator_busy;
  logic [REM-1:0]  remainder;
  logic [REM-1:0]  numerator_gain;
  logic [ACC-1:0]  denominator;
  logic            first_step;
  logic            gain_phase;
  logic [3:0]      steps_left;
  logic [10:0]     quotient;
  logic [REM-1:0]  divisor;
  logic [REM:0]    difference;
  logic            fits;
  logic signed [ACC:0] offset_numerator;
  logic signed [ACC:0] gain_numerator;

  assign correlator_busy = report_valid | stage_1 | stage_2 | step_active | factor_valid | multiply_1 | multiply_2 | multiply_3;
  assign snapshot = (state == DRAIN) & ~correlator_busy;

  assign offset_numerator = (ACC+1)'(power) - (ACC+1)'(r_re);
  assign gain_numerator = (ACC+1)'(power) + (ACC+1)'(r_im);

  assign divisor = first_step ? {1'b0, denominator, 1'b0} : {2'd0, denominator};
  assign difference = {1'b0, remainder} - {1'b0, divisor};
  assign fits = ~difference[REM];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      update_done <= 1'b0;
      lookup_start <= 1'b0;
      lookup_index <= 7'd0;
      lookup_gain <= 12'd0;
    end else begin
      update_done <= 1'b0;
      lookup_start <= 1'b0;
      case (state)
        IDLE: begin
          if (update_request) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (snapshot) begin
            if (power == '0) begin
              update_done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= DIVIDE;
            end
          end
        end
        DIVIDE: begin
          if (first_step && fits) begin
            if (gain_phase) begin
              lookup_gain <= 12'd4095;
              lookup_start <= 1'b1;
              state <= LOOKUP;
            end else begin
              lookup_index <= 7'd127;
            end
          end else if (!first_step && steps_left == 4'd1) begin
            if (gain_phase) begin
              lookup_gain <= {quotient[10:0], fits};
              lookup_start <= 1'b1;
              state <= LOOKUP;
            end else begin
              lookup_index <= quotient[6:0];
            end
          end
        end
        default: begin
          if (lookup_done) begin
            update_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // index and gain of the last update, taken together as it ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= 7'd0;
      last_gain <= 12'd0;
      updated <= 1'b0;
    end else if (state == LOOKUP && lookup_done) begin
      last_index <= lookup_index;
      last_gain <= lookup_gain;
      updated <= 1'b1;
    end
  end

  // restoring divider, one quotient bit per cycle after a saturation test
  always_ff @(posedge clk) begin
    if (snapshot) begin
      denominator <= power;
      remainder <= offset_numerator[ACC] ? '0 : REM'(offset_numerator);
      numerator_gain <= gain_numerator[ACC] ? '0 : REM'(gain_numerator);
      first_step <= 1'b1;
      gain_phase <= 1'b0;
      steps_left <= 4'd8;
      quotient <= 11'd0;
    end else if (state == DIVIDE) begin
      if (first_step) begin
        if (fits) begin
          remainder <= numerator_gain;
          gain_phase <= 1'b1;
          steps_left <= 4'd12;
        end else begin
          first_step <= 1'b0;
        end
      end else if (steps_left == 4'd1) begin
        remainder <= numerator_gain;
        first_step <= 1'b1;
        gain_phase <= 1'b1;
        steps_left <= 4'd12;
        quotient <= 11'd0;
      end else begin
        remainder <= (fits ? difference[REM-1:0] : remainder) << 1;
        quotient <= {quotient[9:0], fits};
        steps_left <= steps_left - 4'd1;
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
      assert (!(report_valid && (stage_1 || stage_2 || step_active)));
      assert (!(update_request && state != IDLE));
    end
  end

endmodule
