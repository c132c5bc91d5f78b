module parameter_broadcast (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         symbol_first,
  input  logic         symbol_buffer,
  input  logic         symbol_dmrs,

  input  logic         release_valid,
  input  logic         release_buffer,

  output logic         update_request,
  input  logic         update_done,
  input  logic [191:0] leakage,
  input  logic [127:0] taps,

  output logic         prm_valid,
  output logic [5:0]   prm_addr,
  output logic [31:0]  prm_data,

  output logic         buffer_return,
  output logic [15:0]  released
);

  typedef enum logic [1:0] {
    IDLE,
    UPDATE,
    SEND,
    RETURN
  } state_t;

  state_t     state;
  logic [1:0] dmrs_of;
  logic [1:0] queued;
  logic       queue_head;
  logic       queue_tail;
  logic       serving;
  logic [3:0] word;
  logic       pop;

  // dmrs flag of the symbol in each grid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_of <= 2'b00;
    end else if (symbol_first) begin
      dmrs_of[symbol_buffer] <= symbol_dmrs;
    end
  end

  // release queue of two, one served and one waiting
  assign pop = (state == RETURN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
      released <= 16'd0;
    end else begin
      queued <= queued + {1'b0, release_valid} - {1'b0, pop};
      if (release_valid) begin
        released <= released + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      if ((queued == 2'd0) || (queued == 2'd1 && pop)) begin
        queue_head <= release_buffer;
      end else begin
        queue_tail <= release_buffer;
      end
    end
    if (pop && queued == 2'd2) begin
      queue_head <= queue_tail;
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
      assert (!(release_valid && queued == 2'd2 && !pop));
    end
  end

  // update, ten parameter words, then the buffer goes back to the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      update_request <= 1'b0;
      prm_valid <= 1'b0;
      buffer_return <= 1'b0;
      word <= 4'd0;
    end else begin
      update_request <= 1'b0;
      prm_valid <= 1'b0;
      buffer_return <= 1'b0;
      case (state)
        IDLE: begin
          if (queued != 2'd0) begin
            serving <= queue_head;
            word <= 4'd0;
            if (dmrs_of[queue_head]) begin
              update_request <= 1'b1;
              state <= UPDATE;
            end else begin
              state <= SEND;
            end
          end
        end
        UPDATE: begin
          if (update_done) begin
            state <= SEND;
          end
        end
        SEND: begin
          prm_valid <= 1'b1;
          word <= word + 4'd1;
          if (word == 4'd9) begin
            state <= RETURN;
          end
        end
        default: begin
          buffer_return <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // words 0 to 5 carry L, words 8 to 11 the taps
  always_ff @(posedge clk) begin
    case (word)
      4'd0: prm_data <= leakage[31:0];
      4'd1: prm_data <= leakage[63:32];
      4'd2: prm_data <= leakage[95:64];
      4'd3: prm_data <= leakage[127:96];
      4'd4: prm_data <= leakage[159:128];
      4'd5: prm_data <= leakage[191:160];
      4'd6: prm_data <= taps[31:0];
      4'd7: prm_data <= taps[63:32];
      4'd8: prm_data <= taps[95:64];
      default: prm_data <= taps[127:96];
    endcase
    if (word < 4'd6) begin
      prm_addr <= {serving, 2'b00, word[2:0]};
    end else begin
      prm_addr <= {serving, 3'b010, word[1:0] - 2'd2};
    end
  end

endmodule
