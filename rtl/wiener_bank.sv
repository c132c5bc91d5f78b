module wiener_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_start,
  input  logic [6:0]   lookup_index,

  input  logic         write_request,
  input  logic [7:0]   write_addr,
  input  logic [63:0]  write_data,
  output logic         write_accept,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [63:0]  mem_rdata,

  output logic [127:0] taps
);

  logic read_second;
  logic capture_first;
  logic capture_second;

  // the request register holds the data until the write has been taken
  assign mem_wdata = write_data;

  // tap reads, the two back to back with writes held off between them
  assign write_accept = write_request & ~lookup_start & ~read_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      read_second <= 1'b0;
      capture_first <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      mem_ce <= lookup_start | read_second | write_accept;
      mem_we <= write_accept;
      read_second <= lookup_start;
      capture_first <= read_second;
      capture_second <= capture_first;
    end
    if (lookup_start) begin
      mem_addr <= {lookup_index, 1'b0};
    end else if (read_second) begin
      mem_addr <= {lookup_index, 1'b1};
    end else begin
      mem_addr <= write_addr;
    end
  end

  // selected set, taps 0 to 3 then 4 to 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps <= 128'd0;
    end else begin
      if (capture_first) begin
        taps[63:0] <= mem_rdata;
      end
      if (capture_second) begin
        taps[127:64] <= mem_rdata;
      end
    end
  end

endmodule
