module wiener_smoother (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ls_valid,
  input  logic [31:0] ls_data,
  input  logic        ls_first,
  input  logic        ls_last,
  input  logic        ls_pass3,
  input  logic        ls_buffer,
  input  logic [8:0]  num_rb0,
  input  logic [8:0]  num_rb1,
  output logic        tap_set,
  output logic [2:0]  tap_index,
  input  logic [15:0] tap,
  output logic        write_valid,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic [3:0]  done_count,
  output logic [7:0]  pair_count,
  output logic        finish_valid,
  output logic        finish_buffer
);

  localparam int ITEM_BITS = 36;

  // input queue
  logic [ITEM_BITS-1:0] queue [2];
  logic [1:0]           queue_count;
  logic [ITEM_BITS-1:0] incoming;
  logic [ITEM_BITS-1:0] head;
  logic                 pop;

  // window and pass state
  logic [7:0][15:0]     window_re;
  logic [7:0][15:0]     window_im;
  logic [8:0]           index;
  logic [3:0]           fill;
  logic [1:0]           flush;
  logic [8:0]           pass_rbs;
  logic                 pass_buffer;
  logic                 pass_pass3;
  logic                 issuing;
  logic [2:0]           step;
  logic [8:0]           target;
  logic                 target_final;
  logic                 target_pass3;
  logic                 target_buffer;
  logic [8:0]           job_rbs;

  logic                 shift_zero;
  logic                 shift;
  logic [31:0]          shift_value;
  logic [8:0]           index_next;

  // multiply and accumulate
  logic                 operand_valid;
  logic                 operand_first;
  logic                 operand_last;
  logic [11:0]          operand_job;
  logic [15:0]          operand_tap;
  logic [15:0]          operand_re;
  logic [15:0]          operand_im;

  logic                 product_valid;
  logic                 product_first;
  logic                 product_last;
  logic [11:0]          product_job;
  logic [3:0][19:0]     rows_re;
  logic [3:0][19:0]     rows_im;

  logic                 term_valid;
  logic                 term_first;
  logic                 term_last;
  logic [11:0]          term_job;

  logic                 sum_done;
  logic [11:0]          sum_job;
  logic [35:0]          sum_re;
  logic [35:0]          sum_im;
  logic [31:0]          term_re;
  logic [31:0]          term_im;

  logic [8:0]           result_target;
  logic                 result_final;
  logic                 result_pass3;
  logic                 result_buffer;
  logic [31:0]          result;
  logic [31:0]          even_result;

  // 16x16 products in two stages: nibble rows, then their sum
  function automatic logic [3:0][19:0] nibble_products(input logic [15:0] a, input logic [15:0] b);
    for (int n = 0; n < 3; n++) begin
      nibble_products[n] = 20'($signed(a) * $signed({1'b0, b[4*n +: 4]}));
    end
    nibble_products[3] = 20'($signed(a) * $signed(b[15:12]));
  endfunction

  function automatic logic [31:0] nibble_sum(input logic [3:0][19:0] p);
    nibble_sum = {{12{p[0][19]}}, p[0]} + {{8{p[1][19]}}, p[1], 4'd0} + {{4{p[2][19]}}, p[2], 8'd0} + {p[3], 12'd0};
  endfunction

  function automatic logic [15:0] estimate_round(input logic [35:0] v);
    logic [21:0] shifted;
    shifted = v[35:14];
    if (shifted[21:15] != {7{shifted[15]}})
      estimate_round = shifted[21] ? 16'h8000 : 16'h7fff;
    else
      estimate_round = shifted[15:0];
  endfunction

  assign incoming = {ls_buffer, ls_pass3, ls_last, ls_first, ls_data};
  assign head = queue[0];

  always_comb begin
    shift_zero = !issuing && (flush != 2'd0);
    pop = !issuing && (flush == 2'd0) && (queue_count != 2'd0);
    shift = shift_zero || pop;
    shift_value = pop ? head[31:0] : 32'd0;
    index_next = (pop && head[32]) ? 9'd1 : index + 9'd1;
    job_rbs = pass_rbs;
    if (pop && head[32])
      job_rbs = head[35] ? num_rb1 : num_rb0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      case ({ls_valid, pop})
        2'b10: queue_count <= queue_count + 2'd1;
        2'b01: queue_count <= queue_count - 2'd1;
        default: queue_count <= queue_count;
      endcase
    end
    if (pop)
      queue[0] <= queue[1];
    if (ls_valid) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && pop))
        queue[0] <= incoming;
      else
        queue[1] <= incoming;
    end
  end

  // window, one push per RB and three zeros at the end of a pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 9'd0;
      fill <= 4'd0;
      flush <= 2'd0;
      issuing <= 1'b0;
      step <= 3'd0;
    end else begin
      if (shift) begin
        index <= index_next;
        if (pop && head[32])
          fill <= 4'd1;
        else if (fill != 4'd8)
          fill <= fill + 4'd1;
        if (pop && head[33])
          flush <= 2'd3;
        else if (shift_zero)
          flush <= flush - 2'd1;
        if (index_next >= 9'd4) begin
          issuing <= 1'b1;
          step <= 3'd0;
        end
      end else if (issuing) begin
        step <= step + 3'd1;
        if (step == 3'd7)
          issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      window_re <= {shift_value[31:16], window_re[7:1]};
      window_im <= {shift_value[15:0], window_im[7:1]};
      target <= index_next - 9'd4;
      target_final <= (index_next - 9'd3 == job_rbs);
      target_pass3 <= (pop && head[32]) ? head[34] : pass_pass3;
      target_buffer <= (pop && head[32]) ? head[35] : pass_buffer;
    end
    if (pop && head[32]) begin
      pass_rbs <= head[35] ? num_rb1 : num_rb0;
      pass_buffer <= head[35];
      pass_pass3 <= head[34];
    end
  end

  // eight taps, I and Q side by side
  assign tap_set = target_buffer;
  assign tap_index = step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      operand_valid <= issuing;
      product_valid <= operand_valid;
      term_valid <= product_valid;
      sum_done <= term_valid && term_last;
    end
    operand_first <= (step == 3'd0);
    operand_last <= (step == 3'd7);
    operand_job <= {target_buffer, target_pass3, target_final, target};
    operand_tap <= tap;
    // slots older than the first RB of the pass read as zero
    if (4'(step) + fill < 4'd8) begin
      operand_re <= 16'd0;
      operand_im <= 16'd0;
    end else begin
      operand_re <= window_re[step];
      operand_im <= window_im[step];
    end

    product_first <= operand_first;
    product_last <= operand_last;
    product_job <= operand_job;
    rows_re <= nibble_products(operand_tap, operand_re);
    rows_im <= nibble_products(operand_tap, operand_im);
  end

  always_ff @(posedge clk) begin
    term_first <= product_first;
    term_last <= product_last;
    term_job <= product_job;
    term_re <= nibble_sum(rows_re);
    term_im <= nibble_sum(rows_im);
  end

  // rounding half enters with the first product
  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first) begin
        sum_re <= {{4{term_re[31]}}, term_re} + 36'd8192;
        sum_im <= {{4{term_im[31]}}, term_im} + 36'd8192;
      end else begin
        sum_re <= sum_re + {{4{term_re[31]}}, term_re};
        sum_im <= sum_im + {{4{term_im[31]}}, term_im};
      end
    end
    if (term_valid && term_last)
      sum_job <= term_job;
  end

  // pair write-back
  always_comb begin
    {result_buffer, result_pass3, result_final, result_target} = sum_job;
    result = {estimate_round(sum_re), estimate_round(sum_im)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      done_count <= 4'd0;
      pair_count <= 8'd0;
      finish_valid <= 1'b0;
    end else begin
      write_valid <= sum_done && (result_target[0] || result_final);
      finish_valid <= sum_done && result_final && result_pass3;
      if (sum_done && result_final) begin
        done_count <= done_count + 4'd1;
        pair_count <= 8'd0;
      end else if (sum_done && result_target[0]) begin
        pair_count <= pair_count + 8'd1;
      end
    end
    if (sum_done && !result_target[0])
      even_result <= result;
    // write_data feeds the macro directly and holds until the port register takes the write
    if (sum_done && (result_target[0] || result_final)) begin
      write_addr <= result_target[8:1];
      write_data <= result_target[0] ? {result, even_result} : {32'd0, result};
    end
    finish_buffer <= result_buffer;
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

  // queue overflow
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n)
      assert (!(ls_valid && queue_count == 2'd2 && !pop));
  end

endmodule
