module bus_pipeline (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        top_in_valid,
  input  logic        top_in_first,
  input  logic [23:0] top_in_data,
  input  logic [8:0]  top_in_num_rb,
  input  logic        top_in_dmrs,
  input  logic        top_in_comb,
  input  logic [30:0] top_in_seed,
  input  logic        top_prm_valid,
  input  logic [5:0]  top_prm_addr,
  input  logic [31:0] top_prm_data,
  input  logic        top_ctl_hold,

  output logic        part_rst_n,
  output logic        part_in_valid,
  output logic        part_in_first,
  output logic [23:0] part_in_data,
  output logic [8:0]  part_in_num_rb,
  output logic        part_in_dmrs,
  output logic        part_in_comb,
  output logic [30:0] part_in_seed,
  output logic        part_prm_valid,
  output logic [5:0]  part_prm_addr,
  output logic [31:0] part_prm_data,
  output logic        part_ctl_hold,

  input  logic        part_out_valid,
  input  logic [47:0] part_out_data,
  input  logic        part_dmrs_valid,
  input  logic [31:0] part_dmrs_data,
  input  logic        part_sts_release,
  input  logic        part_sts_buffer,
  input  logic        part_sts_busy,

  output logic        top_out_valid,
  output logic [47:0] top_out_data,
  output logic        top_dmrs_valid,
  output logic [31:0] top_dmrs_data,
  output logic        top_sts_release,
  output logic        top_sts_buffer,
  output logic        top_sts_busy
);

  logic reset_delay_1;
  logic reset_delay_2;
  logic returns_clean;

  // reset stage toward the partition
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
    reset_delay_1 <= part_rst_n;
    reset_delay_2 <= reset_delay_1;
  end

  // the partition sees the reset two edges after the top, so its outputs
  // are held off here until its own reset has reached its output registers
  assign returns_clean = rst_n & part_rst_n & reset_delay_1 & reset_delay_2;

  // toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_in_valid <= 1'b0;
      part_prm_valid <= 1'b0;
      part_ctl_hold <= 1'b0;
    end else begin
      part_in_valid <= top_in_valid;
      part_prm_valid <= top_prm_valid;
      part_ctl_hold <= top_ctl_hold;
    end
    part_in_first <= top_in_first;
    part_in_data <= top_in_data;
    part_in_num_rb <= top_in_num_rb;
    part_in_dmrs <= top_in_dmrs;
    part_in_comb <= top_in_comb;
    part_in_seed <= top_in_seed;
    part_prm_addr <= top_prm_addr;
    part_prm_data <= top_prm_data;
  end

  // from the partition
  always_ff @(posedge clk) begin
    if (!returns_clean) begin
      top_out_valid <= 1'b0;
      top_dmrs_valid <= 1'b0;
      top_sts_release <= 1'b0;
      top_sts_busy <= 1'b0;
    end else begin
      top_out_valid <= part_out_valid;
      top_dmrs_valid <= part_dmrs_valid;
      top_sts_release <= part_sts_release;
      top_sts_busy <= part_sts_busy;
    end
    top_out_data <= part_out_data;
    top_dmrs_data <= part_dmrs_data;
    top_sts_buffer <= part_sts_buffer;
  end

endmodule
