module tone_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tone_valid,
  input  logic             tone_first,
  input  logic             tone_read,
  input  logic [2:0]       tone_offset,
  input  logic             tone_grid_buffer,
  input  logic [1:0]       tone_grid_macro,
  input  logic [127:0]     grid_rdata [6],
  output logic [6:0][23:0] window_next,
  output logic [6:0][23:0] window
);

  logic [5:0]       select;
  logic             valid1;
  logic             first1;
  logic             read1;
  logic [2:0]       offset1;
  logic             valid2;
  logic             first2;
  logic             read2;
  logic [2:0]       offset2;
  logic [119:0]     read_word;
  logic [119:0]     macro_word;
  logic [23:0]      incoming;

  // stage 1: macro select and read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      select <= '0;
    end else begin
      valid1 <= tone_valid;
      valid2 <= valid1;
      for (int m = 0; m < 6; m++) begin
        select[m] <= tone_valid && tone_read && ({tone_grid_buffer, tone_grid_macro} == 3'(4 * (m / 3) + m % 3));
      end
    end
    first1 <= tone_first;
    read1 <= tone_read;
    offset1 <= tone_offset;
    first2 <= first1;
    read2 <= read1;
    offset2 <= offset1;
  end

  always_comb begin
    macro_word = '0;
    for (int m = 0; m < 6; m++) begin
      macro_word = macro_word | (grid_rdata[m][119:0] & {120{select[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (valid1 && read1)
      read_word <= macro_word;
  end

  // stage 2: seven-tone window
  always_comb begin
    case (offset2)
      3'd0:    incoming = read_word[23:0];
      3'd1:    incoming = read_word[47:24];
      3'd2:    incoming = read_word[71:48];
      3'd3:    incoming = read_word[95:72];
      default: incoming = read_word[119:96];
    endcase
    if (!read2)
      incoming = '0;

    // tone 0 takes tones 0 to 3 from word 0 and zeros below
    if (first2)
      window_next = {read_word[95:0], 72'd0};
    else
      window_next = {incoming, window[6:1]};
  end

  always_ff @(posedge clk) begin
    if (valid2)
      window <= window_next;
  end

endmodule
