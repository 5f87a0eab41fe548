// AHB-Lite slave in the fabric domain and the fabric side of the register bridge.
module bdu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        main_rst_h_n,       // clears the request flop and nothing else
  input  logic        main_ready_h,       // main domain out of reset, as the fabric sees it

  // AHB-LITE
  input  logic        hsel,
  input  logic [16:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // BRIDGE
  output logic        request,
  output logic [14:0] bridge_addr,        // haddr[16:2]
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        acknowledge,        // main domain, asynchronous
  input  logic [31:0] response_data,      // held while acknowledge is high
  input  logic        response_error
);

  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0003;

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_CAPTURE,
    SLAVE_LAUNCH,
    SLAVE_WAIT,
    SLAVE_ERROR,
    SLAVE_ERROR_END,
    SLAVE_DONE
  } slave_state_t;

  slave_state_t state;
  slave_state_t state_next;
  slave_state_t give_up_state;
  logic         acknowledge_sync;
  logic         transfer;
  logic         word_access;
  logic         register_space;
  logic [3:0]   register_index;
  logic         register_mapped;
  logic         table_mapped;
  logic         read_only;
  logic         status_read;
  logic         refused;
  logic         take_address;
  logic         launch_next;
  logic         launch_q;
  logic         handshake_free;
  logic [31:0]  rdata_next;
  logic [31:0]  give_up_rdata;
  logic [31:0]  read_word;
  logic         hreadyout_q;
  logic         hresp_q;
  logic [31:0]  hrdata_q;
  logic [14:0]  pending_addr;
  logic         pending_write;
  logic         pending_status;
  logic [31:0]  pending_wdata;
  logic [14:0]  bridge_addr_q;
  logic         bridge_write_q;
  logic [31:0]  bridge_wdata_q;
  logic         request_q;
  logic         request_shadow;

  // ACKNOWLEDGE SYNCHRONIZER
  // No reset: a handshake under way at a fabric reset must still see its acknowledge.
  bdu_sync_no_reset u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ADDRESS DECODE
  assign transfer        = hsel && hready && htrans[1];
  assign word_access     = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign register_space  = (haddr[16:6] == '0);
  assign register_index  = haddr[5:2];
  assign register_mapped = register_space && (register_index != 4'd3);
  assign table_mapped    = haddr[16] && (haddr[13:12] != 2'b11);
  assign read_only       = register_space && (register_index != 4'd1);
  assign status_read     = register_space && (register_index == 4'd2) && !hwrite;
  assign refused         = !word_access || !(register_mapped || table_mapped) || (hwrite && read_only);

  // RESPONSE CHOICES
  assign handshake_free = !request_shadow && !acknowledge_sync;
  assign give_up_state  = pending_status ? SLAVE_DONE : SLAVE_ERROR;
  assign give_up_rdata  = pending_status ? STATUS_IN_RESET : '0;
  // An acknowledged read returns the main domain's response as it stands. A
  // main reset that the fabric sees in the same cycle adds nothing to it.
  assign read_word      = pending_write ? '0 : response_data;

  // SLAVE STATE
  always_comb begin
    state_next   = state;
    rdata_next   = '0;
    launch_next  = 1'b0;
    take_address = 1'b0;
    case (state)
      SLAVE_CAPTURE: begin
        state_next = SLAVE_LAUNCH;
      end
      SLAVE_LAUNCH: begin
        if (!main_ready_h) begin
          state_next = give_up_state;
          rdata_next = give_up_rdata;
        end else if (handshake_free) begin
          state_next  = SLAVE_WAIT;
          launch_next = 1'b1;
        end
      end
      SLAVE_WAIT: begin
        if (acknowledge_sync) begin
          state_next = response_error ? SLAVE_ERROR : SLAVE_DONE;
          rdata_next = response_error ? '0 : read_word;
        end else if (!main_ready_h) begin
          state_next = give_up_state;
          rdata_next = give_up_rdata;
        end
      end
      SLAVE_ERROR: begin
        state_next = SLAVE_ERROR_END;
      end
      // data phase ends, next address phase
      default: begin
        state_next = SLAVE_IDLE;
        if (transfer) begin
          if (refused || (!main_ready_h && !status_read)) begin
            state_next = SLAVE_ERROR;
          end else if (!main_ready_h) begin
            state_next = SLAVE_DONE;
            rdata_next = STATUS_IN_RESET;
          end else begin
            state_next   = SLAVE_CAPTURE;
            take_address = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state       <= SLAVE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= '0;
    end else begin
      state       <= state_next;
      hreadyout_q <= (state_next == SLAVE_IDLE) || (state_next == SLAVE_DONE) || (state_next == SLAVE_ERROR_END);
      hresp_q     <= (state_next == SLAVE_ERROR) || (state_next == SLAVE_ERROR_END);
      hrdata_q    <= rdata_next;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;
  assign hrdata    = hrdata_q;

  // PENDING ACCESS
  always_ff @(posedge hclk) begin
    if (take_address) begin
      pending_addr   <= haddr[16:2];
      pending_write  <= hwrite;
      pending_status <= status_read;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == SLAVE_CAPTURE) begin
      pending_wdata <= hwdata;
    end
  end

  // LAUNCH
  // launch_q and the flops it loads are outside hresetn. The bridge registers and the request then load together from one settled flop, even when hresetn asserts next to a clock edge.
  always_ff @(posedge hclk) begin
    launch_q <= launch_next;
  end

  always_ff @(posedge hclk) begin
    if (launch_q) begin
      bridge_addr_q  <= pending_addr;
      bridge_write_q <= pending_write;
      bridge_wdata_q <= pending_wdata;
    end
  end

  // REQUEST AND SHADOW
  // Both are held low while main_ready_h is low, so the request cannot rise again between main_rst_h_n releasing and main_ready_h rising.
  always_ff @(posedge hclk or negedge main_rst_h_n) begin
    if (!main_rst_h_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= main_ready_h && (launch_q || (request_q && !acknowledge_sync));
    end
  end

  always_ff @(posedge hclk) begin
    request_shadow <= main_ready_h && (launch_q || (request_shadow && !acknowledge_sync));
  end

  assign request      = request_q;
  assign bridge_addr  = bridge_addr_q;
  assign bridge_write = bridge_write_q;
  assign bridge_wdata = bridge_wdata_q;

endmodule
