module dmrs_sequence (
  input  logic        clk,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic        tone_pilot,
  input  logic [30:0] seed,
  output logic [1:0]  chips
);

  // x1(1600 + j) in bit j, stepped from x1(0) = 1
  localparam logic [30:0] X1_START = 31'h5e48_5840;

  logic [30:0] x1_state;
  logic [30:0] x2_state;
  logic [30:0] x1_now;
  logic [30:0] x2_now;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  always_comb begin
    x1_now = tone_first ? X1_START : x1_state;
    x2_now = tone_first ? seed : x2_state;
    chips = x1_now[1:0] ^ x2_now[1:0];

    // two steps per pilot
    x1_next = {x1_now[4] ^ x1_now[1], x1_now[3] ^ x1_now[0], x1_now[30:2]};
    x2_next = {x2_now[4] ^ x2_now[3] ^ x2_now[2] ^ x2_now[1],
               x2_now[3] ^ x2_now[2] ^ x2_now[1] ^ x2_now[0],
               x2_now[30:2]};
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      x1_state <= tone_pilot ? x1_next : x1_now;
      x2_state <= tone_pilot ? x2_next : x2_now;
    end
  end

endmodule
