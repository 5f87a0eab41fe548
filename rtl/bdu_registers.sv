// Main-domain registers, counters and the main side of the register bridge.
module bdu_registers
  import bdu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              rst_late_n,

  // BRIDGE
  input  logic              request,            // fabric request flop, asynchronous
  input  logic [14:0]       bridge_addr,        // haddr[16:2]
  input  logic              bridge_write,
  input  logic [31:0]       bridge_wdata,
  output logic              acknowledge,
  output logic [31:0]       response_data,      // held while acknowledge is high
  output logic              response_error,

  // UNIT
  output logic              run,
  input  logic              busy,               // a ray in the top's registers or in a lane
  input  logic              accepted,
  input  logic              discarded,
  input  logic [1:0]        input_flagged,
  input  logic [1:0]        range_flagged,
  input  logic [3:0]        tile_input_flagged,
  input  logic [3:0]        tile_range_flagged,

  // TABLE PORTS
  output logic [3:0]        table_request,
  output logic              table_write,
  output logic [TBL_AW-1:0] table_addr,
  output logic [31:0]       table_wdata,
  input  logic [3:0]        table_done,
  input  logic [3:0][31:0]  table_rdata
);

  localparam logic [31:0] UNIT_ID = 32'h4244_5503;

  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_EXECUTE,
    MAIN_TABLE,
    MAIN_ACKNOWLEDGE
  } main_state_t;

  main_state_t       state;
  main_state_t       state_next;
  logic              request_sync;
  logic              armed;
  logic              take;
  logic [14:0]       addr_q;
  logic              write_q;
  logic [31:0]       wdata_q;
  logic              is_table;
  logic [1:0]        lane;
  logic [3:0]        register_index;
  logic              refused;
  logic              table_start;
  logic              table_finish;
  logic              acknowledge_q;
  logic [31:0]       response_data_q;
  logic              response_error_q;
  logic [31:0]       register_rdata;
  logic              run_q;
  logic              idle_q;
  logic [3:0]        table_request_q;
  logic [31:0]       accepted_count;
  logic [31:0]       discarded_count;
  logic [31:0]       input_flagged_count;
  logic [31:0]       range_flagged_count;
  logic [3:0][31:0]  tile_input_count;
  logic [3:0][31:0]  tile_range_count;

  // REQUEST SYNCHRONIZER
  // The synchronizer resets to 1, so after a main reset the request counts as low only once a real sample has passed both stages.
  bdu_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_late_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // ARMING
  // A request is taken only after it has been seen low since the reset ended. A request that the fabric gave up for this reset can then never run.
  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign take = (state == MAIN_IDLE) && request_sync && armed;

  // BRIDGE CAPTURE
  always_ff @(posedge clk) begin
    if (take) begin
      addr_q  <= bridge_addr;
      write_q <= bridge_write;
      wdata_q <= bridge_wdata;
    end
  end

  // DECODE
  assign is_table       = addr_q[14];
  assign lane           = addr_q[13:12];
  assign register_index = addr_q[3:0];

  // REFUSAL HOLD
  // An access that waits behind another can spend up to about 170 ns in the
  // bridge (24 clk cycles at 7.2 ns with hclk at 20 ns), longer than the last
  // ray of a drain may take to leave. The tables stay refused for 24 cycles
  // after run was last set or a ray was last in the unit, so that an access
  // taken while a ray was in the unit still gets ERROR.
  localparam logic [4:0] REFUSAL_HOLD = 5'd24;

  logic [4:0] hold_count;

  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      hold_count <= '0;
    end else if (run_q || !idle_q) begin
      hold_count <= REFUSAL_HOLD;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign refused        = run_q || !idle_q || (hold_count != '0);
  assign table_start    = (state == MAIN_EXECUTE) && is_table && !refused;
  assign table_finish   = (state == MAIN_TABLE) && table_done[lane];

  // HANDSHAKE STATE
  always_comb begin
    state_next = state;
    case (state)
      MAIN_IDLE: begin
        if (take) begin
          state_next = MAIN_EXECUTE;
        end
      end
      MAIN_EXECUTE: begin
        state_next = table_start ? MAIN_TABLE : MAIN_ACKNOWLEDGE;
      end
      MAIN_TABLE: begin
        if (table_finish) begin
          state_next = MAIN_ACKNOWLEDGE;
        end
      end
      MAIN_ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = MAIN_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      state         <= MAIN_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      state         <= state_next;
      acknowledge_q <= (state_next == MAIN_ACKNOWLEDGE);
    end
  end

  // RESPONSE
  always_comb begin
    case (register_index)
      4'd0:    register_rdata = UNIT_ID;
      4'd1:    register_rdata = {31'd0, run_q};
      4'd2:    register_rdata = {31'd0, idle_q};
      4'd4:    register_rdata = accepted_count;
      4'd5:    register_rdata = discarded_count;
      4'd6:    register_rdata = input_flagged_count;
      4'd7:    register_rdata = range_flagged_count;
      4'd8:    register_rdata = tile_input_count[0];
      4'd9:    register_rdata = tile_input_count[1];
      4'd10:   register_rdata = tile_input_count[2];
      4'd11:   register_rdata = tile_input_count[3];
      4'd12:   register_rdata = tile_range_count[0];
      4'd13:   register_rdata = tile_range_count[1];
      4'd14:   register_rdata = tile_range_count[2];
      4'd15:   register_rdata = tile_range_count[3];
      default: register_rdata = '0;
    endcase
  end

  // The response has no reset. It is loaded only while acknowledge is low, so a main reset that drops acknowledge never changes data that the fabric may be sampling.
  always_ff @(posedge clk) begin
    if ((state == MAIN_EXECUTE) && !table_start) begin
      response_data_q  <= register_rdata;
      response_error_q <= is_table;
    end else if (table_finish) begin
      response_data_q  <= table_rdata[lane];
      response_error_q <= 1'b0;
    end
  end

  assign acknowledge    = acknowledge_q;
  assign response_data  = response_data_q;
  assign response_error = response_error_q;

  // CONTROL AND STATUS
  // The unit is empty when the reset ends, so idle starts high and the
  // refusal hold does not run after a main reset.
  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      run_q  <= 1'b0;
      idle_q <= 1'b1;
    end else begin
      if ((state == MAIN_EXECUTE) && !is_table && write_q && (register_index == 4'd1)) begin
        run_q <= wdata_q[0];
      end
      idle_q <= !busy;
    end
  end

  assign run = run_q;

  // TABLE PORTS
  // The table port flops have no asynchronous reset, because the lanes take them toward SRAM pins.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_request_q <= '0;
    end else if (table_start) begin
      table_request_q <= 4'b0001 << lane;
    end else begin
      table_request_q <= '0;
    end
  end

  assign table_request = table_request_q;
  assign table_write   = write_q;
  assign table_addr    = addr_q[TBL_AW-1:0];
  assign table_wdata   = wdata_q;

  // COUNTERS
  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      accepted_count      <= '0;
      discarded_count     <= '0;
      input_flagged_count <= '0;
      range_flagged_count <= '0;
    end else begin
      if (accepted) begin
        accepted_count <= accepted_count + 32'd1;
      end
      if (discarded) begin
        discarded_count <= discarded_count + 32'd1;
      end
      if (|input_flagged) begin
        input_flagged_count <= input_flagged_count + {30'd0, input_flagged};
      end
      if (|range_flagged) begin
        range_flagged_count <= range_flagged_count + {30'd0, range_flagged};
      end
    end
  end

  // TILE COUNTERS
  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      tile_input_count <= '0;
      tile_range_count <= '0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        if (tile_input_flagged[tile]) begin
          tile_input_count[tile] <= tile_input_count[tile] + 32'd1;
        end
        if (tile_range_flagged[tile]) begin
          tile_range_count[tile] <= tile_range_count[tile] + 32'd1;
        end
      end
    end
  end

endmodule
