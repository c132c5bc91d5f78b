module config_registers (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [15:0]  write_addr,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  output logic         write_ready,
  output logic         write_error,

  input  logic [15:0]  read_addr,
  output logic [31:0]  read_data,
  output logic         read_error,

  output logic [8:0]   symbol_num_rb,
  output logic         symbol_dmrs,
  output logic         symbol_comb,
  output logic [30:0]  dmrs_seed,
  output logic         start,

  output logic         mem_request,
  output logic         mem_table,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_data,
  input  logic         mem_accept,

  input  logic         started,
  input  logic         receiving,
  input  logic [15:0]  released,
  input  logic [6:0]   doppler_index,
  input  logic [11:0]  doppler_gain,
  input  logic         doppler_updated
);

  localparam logic [31:0] ID_VALUE = 32'h4743_4531;

  localparam logic [13:0] WORD_ID = 14'd0;
  localparam logic [13:0] WORD_CTRL = 14'd1;
  localparam logic [13:0] WORD_SYMBOL = 14'd2;
  localparam logic [13:0] WORD_SEED = 14'd3;
  localparam logic [13:0] WORD_STATUS = 14'd4;
  localparam logic [13:0] WORD_DOPPLER = 14'd5;
  localparam logic [13:0] WORD_TABLE_DATA0 = 14'd8;
  localparam logic [13:0] WORD_TABLE_DATA1 = 14'd9;
  localparam logic [13:0] WORD_TABLE_DATA2 = 14'd10;
  localparam logic [13:0] WORD_TABLE_DATA3 = 14'd11;
  localparam logic [13:0] WORD_TABLE_WRITE = 14'd12;
  localparam logic [13:0] WORD_WIENER_DATA0 = 14'd16;
  localparam logic [13:0] WORD_WIENER_DATA1 = 14'd17;
  localparam logic [13:0] WORD_WIENER_WRITE = 14'd18;

  logic [127:0] table_data;
  logic [63:0]  wiener_data;
  logic         start_launch;
  logic         mem_launch;
  logic         launch_table;
  logic [7:0]   launch_addr;
  logic         mem_pending;
  logic         core_in_reset;
  logic         status_in_reset;
  logic         status_started;
  logic         status_receiving;
  logic [15:0]  status_released;
  logic [6:0]   status_index;
  logic [11:0]  status_gain;
  logic         status_updated;

  logic [13:0]  write_word;
  logic [31:0]  write_mask;
  logic [31:0]  symbol_value;
  logic [31:0]  symbol_merged;
  logic [31:0]  seed_merged;
  logic         write_mapped;
  logic         write_command;
  logic         write_memory;
  logic         symbol_bad;
  logic         start_refused;
  logic         write_done;
  logic [13:0]  read_word;

  assign core_in_reset = ~rst_n;
  assign mem_pending = mem_launch | mem_request;

  // write decode
  assign write_word = write_addr[15:2];
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign symbol_value = {14'd0, symbol_comb, symbol_dmrs, 7'd0, symbol_num_rb};
  assign symbol_merged = (symbol_value & ~write_mask) | (write_data & write_mask);
  assign seed_merged = ({1'b0, dmrs_seed} & ~write_mask) | (write_data & write_mask);
  assign symbol_bad = (symbol_merged[8:0] == 9'd0) || (symbol_merged[8:0] > 9'd273);

  always_comb begin
    case (write_word)
      WORD_ID, WORD_CTRL, WORD_SYMBOL, WORD_SEED, WORD_STATUS, WORD_DOPPLER,
      WORD_TABLE_DATA0, WORD_TABLE_DATA1, WORD_TABLE_DATA2, WORD_TABLE_DATA3, WORD_TABLE_WRITE,
      WORD_WIENER_DATA0, WORD_WIENER_DATA1, WORD_WIENER_WRITE: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  assign write_command = (write_word == WORD_CTRL) || (write_word == WORD_TABLE_WRITE) || (write_word == WORD_WIENER_WRITE);
  assign write_memory = ((write_word == WORD_TABLE_WRITE) || (write_word == WORD_WIENER_WRITE)) && write_strobe[0];

  // a START while a symbol is being received, by the one copy that STATUS bit 3 reads, is refused
  assign start_refused = (write_word == WORD_CTRL) & write_strobe[0] & write_data[0] & status_receiving;

  // a command is refused during a core reset by the copy that STATUS bit 0 reads, sampled at its
  // acceptance, because the live reset has moved on by the time the write commits
  assign write_error = ~write_mapped | ((write_word == WORD_SYMBOL) & symbol_bad) | (write_command & status_in_reset) |
                       start_refused;

  // a second memory write holds its response until the first is written
  assign write_ready = ~(write_memory & ~status_in_reset & mem_pending);
  assign write_done = write_valid & write_ready & ~write_error;

  // register file
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      symbol_num_rb <= 9'd273;
      symbol_dmrs <= 1'b0;
      symbol_comb <= 1'b0;
      dmrs_seed <= 31'd0;
      table_data <= 128'd0;
      wiener_data <= 64'd0;
    end else if (write_done) begin
      case (write_word)
        WORD_SYMBOL: begin
          symbol_num_rb <= symbol_merged[8:0];
          symbol_dmrs <= symbol_merged[16];
          symbol_comb <= symbol_merged[17];
        end
        WORD_SEED: dmrs_seed <= seed_merged[30:0];
        WORD_TABLE_DATA0: table_data[31:0] <= (table_data[31:0] & ~write_mask) | (write_data & write_mask);
        WORD_TABLE_DATA1: table_data[63:32] <= (table_data[63:32] & ~write_mask) | (write_data & write_mask);
        WORD_TABLE_DATA2: table_data[95:64] <= (table_data[95:64] & ~write_mask) | (write_data & write_mask);
        WORD_TABLE_DATA3: table_data[127:96] <= (table_data[127:96] & ~write_mask) | (write_data & write_mask);
        WORD_WIENER_DATA0: wiener_data[31:0] <= (wiener_data[31:0] & ~write_mask) | (write_data & write_mask);
        WORD_WIENER_DATA1: wiener_data[63:32] <= (wiener_data[63:32] & ~write_mask) | (write_data & write_mask);
        default: begin
        end
      endcase
    end
  end

  // commands, one cfg_clk cycle long
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      start_launch <= 1'b0;
      mem_launch <= 1'b0;
    end else begin
      start_launch <= write_done && (write_word == WORD_CTRL) && write_strobe[0] && write_data[0];
      mem_launch <= write_done && write_memory;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_done && write_memory) begin
      launch_table <= (write_word == WORD_TABLE_WRITE);
      launch_addr <= write_data[7:0];
    end
  end

  // status from the clk domain
  always_ff @(posedge cfg_clk) begin
    status_in_reset <= core_in_reset;
    status_started <= started;
    status_receiving <= receiving;
    status_released <= released;
    status_index <= doppler_index;
    status_gain <= doppler_gain;
    status_updated <= doppler_updated;
  end

  // read mux
  assign read_word = read_addr[15:2];

  always_comb begin
    read_data = 32'd0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID: read_data = ID_VALUE;
      WORD_CTRL: read_data = 32'd0;
      WORD_SYMBOL: read_data = symbol_value;
      WORD_SEED: read_data = {1'b0, dmrs_seed};
      WORD_STATUS: read_data = {status_released, 12'd0, status_receiving, mem_pending, status_started, status_in_reset};
      WORD_DOPPLER: read_data = {status_updated, 3'd0, status_gain, 9'd0, status_index};
      WORD_TABLE_DATA0: read_data = table_data[31:0];
      WORD_TABLE_DATA1: read_data = table_data[63:32];
      WORD_TABLE_DATA2: read_data = table_data[95:64];
      WORD_TABLE_DATA3: read_data = table_data[127:96];
      WORD_TABLE_WRITE: read_data = 32'd0;
      WORD_WIENER_DATA0: read_data = wiener_data[31:0];
      WORD_WIENER_DATA1: read_data = wiener_data[63:32];
      WORD_WIENER_WRITE: read_data = 32'd0;
      default: read_error = 1'b1;
    endcase
  end

  // the launch registers are timed into clk, and an edge detector with no
  // reset turns each one-cycle launch into a single clk event
  logic start_seen;
  logic mem_seen;
  logic mem_capture;

  always_ff @(posedge clk) begin
    start_seen <= start_launch;
    mem_seen <= mem_launch;
  end

  assign start = start_launch & ~start_seen;
  assign mem_capture = mem_launch & ~mem_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_request <= 1'b0;
    end else if (mem_capture) begin
      mem_request <= 1'b1;
    end else if (mem_accept) begin
      mem_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_capture) begin
      mem_table <= launch_table;
      mem_addr <= launch_addr;
      mem_data <= launch_table ? table_data : {64'd0, wiener_data};
    end
  end

endmodule
