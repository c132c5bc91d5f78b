module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  real period_ns;
  longint edges = 0;

  initial
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "%m: no +period_ns");

  // a write replaces the word, read data is only defined after a read
  always @(posedge clk) begin
    edges = edges + 1;
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
      fork
        expire(edges);
      join_none
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // read data also goes unknown a cycle and a quarter after its read when the clock has not come
  // again, since a gated clock would otherwise hold the word for as long as it stays closed
  task automatic expire(input longint read_edge);
    #(1.25 * period_ns);
    if (edges == read_edge)
      rd_out <= {128{1'bx}};
  endtask
endmodule
