module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_n;
    rst_n_sync <= stage;
  end

endmodule
