module ls_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clean_valid,
  input  logic [11:0] clean_i,
  input  logic [11:0] clean_q,
  input  logic        clean_dmrs,
  input  logic        clean_pilot,
  input  logic        clean_first,
  input  logic        clean_rb_first,
  input  logic        clean_rb_zero,
  input  logic        clean_rb_end,
  input  logic        clean_last,
  input  logic        clean_pass3,
  input  logic        clean_buffer,
  input  logic [30:0] seed0,
  input  logic [30:0] seed1,
  output logic        dmrs_valid,
  output logic [31:0] dmrs_data,
  output logic        ls_valid,
  output logic [31:0] ls_data,
  output logic        ls_first,
  output logic        ls_last,
  output logic        ls_pass3,
  output logic        ls_buffer
);

  logic        active;
  logic [1:0]  chips;
  logic [13:0] h_re;
  logic [13:0] h_im;

  logic        tone_valid;
  logic        tone_pilot;
  logic        tone_rb_first;
  logic        tone_rb_zero;
  logic        tone_rb_end;
  logic        tone_last;
  logic        tone_pass3;
  logic        tone_buffer;
  logic [13:0] pilot_re;
  logic [13:0] pilot_im;

  logic [15:0] sum_re;
  logic [15:0] sum_im;
  logic [15:0] partial_re;
  logic [15:0] partial_im;

  assign active = clean_valid && clean_dmrs;

  dmrs_sequence u_dmrs_sequence (
    .clk        (clk),
    .tone_valid (active),
    .tone_first (clean_first),
    .tone_pilot (clean_pilot),
    .seed       (clean_buffer ? seed1 : seed0),
    .chips      (chips)
  );

  // tone value against the conjugate pilot, 14 bits because -2048 negates to 2048
  always_comb begin
    logic [13:0] y_re;
    logic [13:0] y_im;
    y_re = {{2{clean_i[11]}}, clean_i};
    y_im = {{2{clean_q[11]}}, clean_q};
    h_re = (chips[0] ? -y_re : y_re) + (chips[1] ? -y_im : y_im);
    h_im = (chips[0] ? -y_im : y_im) + (chips[1] ? y_re : -y_re);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tone_valid <= 1'b0;
    else
      tone_valid <= active;
    tone_pilot <= clean_pilot;
    tone_rb_first <= clean_rb_first;
    tone_rb_zero <= clean_rb_zero;
    tone_rb_end <= clean_rb_end;
    tone_last <= clean_last;
    tone_pass3 <= clean_pass3;
    tone_buffer <= clean_buffer;
    pilot_re <= h_re;
    pilot_im <= h_im;
  end

  // per-RB sum
  always_comb begin
    sum_re = tone_rb_first ? 16'd0 : partial_re;
    sum_im = tone_rb_first ? 16'd0 : partial_im;
    if (tone_pilot) begin
      sum_re = sum_re + {{2{pilot_re[13]}}, pilot_re};
      sum_im = sum_im + {{2{pilot_im[13]}}, pilot_im};
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      partial_re <= sum_re;
      partial_im <= sum_im;
    end
  end

  // reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_valid <= 1'b0;
      dmrs_valid <= 1'b0;
    end else begin
      ls_valid <= tone_valid && tone_rb_end;
      dmrs_valid <= tone_valid && tone_rb_end && tone_pass3;
    end
    if (tone_valid && tone_rb_end) begin
      ls_data <= {sum_re, sum_im};
      ls_first <= tone_rb_zero;
      ls_last <= tone_last;
      ls_pass3 <= tone_pass3;
      ls_buffer <= tone_buffer;
    end
  end

  assign dmrs_data = ls_data;

endmodule
