module axi_lite_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_valid,
  output logic [15:0] write_addr,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_ready,
  input  logic        write_error,

  output logic [15:0] read_addr,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic aw_held;
  logic read_valid;
  logic w_held;
  logic ar_held;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;
  logic commit;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic rvalid_next;

  // a handshake acts in the edge that samples it, so these input pins also
  // reach the next state of their own channel, and nothing wider
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign b_done = axi_bvalid & axi_bready;
  assign r_done = axi_rvalid & axi_rready;

  assign write_valid = aw_held & w_held & ~axi_bvalid;
  assign commit = write_valid & write_ready;
  assign read_valid = ar_held & ~axi_rvalid;

  assign aw_held_next = aw_take | (aw_held & ~b_done);
  assign w_held_next = w_take | (w_held & ~b_done);
  assign ar_held_next = ar_take | (ar_held & ~read_valid);
  assign rvalid_next = read_valid | (axi_rvalid & ~r_done);

  // address and data capture
  always_ff @(posedge cfg_clk) begin
    if (axi_awready) begin
      write_addr <= axi_awaddr;
    end
    if (axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (axi_arready) begin
      read_addr <= axi_araddr;
    end
  end

  // channel state
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      axi_awready <= ~aw_held_next;
      axi_wready <= ~w_held_next;
      axi_arready <= ~ar_held_next & ~rvalid_next;
      axi_rvalid <= rvalid_next;
      if (commit) begin
        axi_bvalid <= 1'b1;
      end else if (b_done) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // responses
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_bresp <= 2'b00;
      axi_rresp <= 2'b00;
    end else begin
      if (commit) begin
        axi_bresp <= write_error ? 2'b10 : 2'b00;
      end
      if (read_valid) begin
        axi_rresp <= read_error ? 2'b10 : 2'b00;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_valid) begin
      axi_rdata <= read_data;
    end
  end

endmodule
