module output_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [191:0] in_data,
  output logic         ctl_hold,

  output logic         eq_valid,
  output logic [191:0] eq_data,
  input  logic         eq_ready
);

  localparam int DEPTH = 16;
  localparam int HOLD_LEVEL = 4;

  logic [191:0] entry [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   count;
  logic [4:0]   count_pushed;
  logic         load;
  logic         pop;

  // eq_ready is used in the edge it is sampled: it enables the output
  // register and the read pointer, which sit beside the east pins
  assign load = ~eq_valid | eq_ready;
  assign pop = load & (count != 5'd0);
  assign count_pushed = count + {4'd0, in_valid};

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         entry_clock;
    logic [191:0] stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= in_data;
    end

    assign entry[i] = stored;
  end

  // pointers and hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      ctl_hold <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      // the pop comes from the pin late in the cycle, so it only selects
      if (pop) begin
        count <= count_pushed - 5'd1;
        ctl_hold <= (count_pushed >= 5'(HOLD_LEVEL + 1));
      end else begin
        count <= count_pushed;
        ctl_hold <= (count_pushed >= 5'(HOLD_LEVEL));
      end
    end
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(in_valid && count == 5'(DEPTH) && !pop));
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else if (load) begin
      eq_valid <= (count != 5'd0);
    end
    if (load) begin
      eq_data <= entry[read_pointer];
    end
  end

endmodule
