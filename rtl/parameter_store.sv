module parameter_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        prm_valid,
  input  logic [5:0]  prm_addr,
  input  logic [31:0] prm_data,
  input  logic        leakage_set,
  input  logic [2:0]  leakage_index,
  output logic [31:0] leakage_word,
  input  logic        tap_set,
  input  logic [2:0]  tap_index,
  output logic [15:0] tap
);

  logic [5:0][31:0] leakage [2];
  logic [3:0][31:0] taps [2];
  logic [31:0]      tap_word;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic             selected;
    logic             enable;
    logic             set_clk;
    logic [5:0][31:0] leakage_bank;
    logic [3:0][31:0] tap_bank;

    assign selected = prm_valid && (prm_addr[5] == 1'(s));
    assign enable = !rst_n || (selected && (prm_addr[4:0] < 5'd6 || prm_addr[4:2] == 3'b010));

    // one gate per set, reset runs through it
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      for (int w = 0; w < 6; w++) begin
        if (!rst_n)
          leakage_bank[w] <= '0;
        else if (selected && prm_addr[4:0] == 5'(w))
          leakage_bank[w] <= prm_data;
      end
      for (int h = 0; h < 4; h++) begin
        if (!rst_n)
          tap_bank[h] <= '0;
        else if (selected && prm_addr[4:0] == 5'(8 + h))
          tap_bank[h] <= prm_data;
      end
    end

    assign leakage[s] = leakage_bank;
    assign taps[s] = tap_bank;
  end

  // read selects
  always_comb begin
    case (leakage_index)
      3'd0:    leakage_word = leakage[leakage_set][0];
      3'd1:    leakage_word = leakage[leakage_set][1];
      3'd2:    leakage_word = leakage[leakage_set][2];
      3'd3:    leakage_word = leakage[leakage_set][3];
      3'd4:    leakage_word = leakage[leakage_set][4];
      default: leakage_word = leakage[leakage_set][5];
    endcase
    tap_word = taps[tap_set][tap_index[2:1]];
    tap = tap_index[0] ? tap_word[31:16] : tap_word[15:0];
  end

endmodule
