// One register stage on each of a partition's scan chains, in and out, in the
// corridor between the top's south-west scan pins and the partition. A chain
// then crosses the die in two register-to-register hops, so that the paths
// from the scan pins fit their port budgets at the mission clock too, where
// the partition's scan inputs are still timed. The stages are plain flops in
// the chain's path: each chain shifts two cycles longer, and the stages are
// kept out of the top's own chains.
module scan_pipeline #(
  parameter int CHAINS = 7
) (
  input  logic              clk,

  input  logic [CHAINS-1:0] top_scan_in,
  output logic [CHAINS-1:0] part_scan_in,

  input  logic [CHAINS-1:0] part_scan_out,
  output logic [CHAINS-1:0] top_scan_out
);

  always_ff @(posedge clk) begin
    part_scan_in <= top_scan_in;
    top_scan_out <= part_scan_out;
  end

endmodule
