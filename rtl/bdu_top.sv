// Basis decomposition unit: ray steering to four lanes, result merge and register access.
module bdu_top
  import bdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // INGRESS
  input  logic        in_valid,
  input  logic        in_pair,
  input  logic [87:0] in_data,

  // EGRESS
  output logic        out_valid,
  output logic        out_pair,
  output logic [67:0] out_data,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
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

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  logic                     rst_sync_n;
  logic                     rst_late_n;
  logic                     main_rst_h_n;
  logic                     main_ready_h;
  logic [1:0]               pair_valid;
  logic [1:0][RAY_W-1:0]    slot_data;
  logic [3:0]               result_valid;
  logic [3:0][RESULT_W-1:0] result_data;
  logic [3:0]               result_held;
  logic [3:0]               lane_busy;
  logic                     unit_busy;
  logic                     run;
  logic                     accepted;
  logic                     discarded;
  logic [1:0]               input_flagged;
  logic [1:0]               range_flagged;
  logic [3:0]               tile_input_flagged;
  logic [3:0]               tile_range_flagged;
  logic [3:0]               table_request;
  logic                     table_write;
  logic [TBL_AW-1:0]        table_addr;
  logic [31:0]              table_wdata;
  logic [3:0]               table_done;
  logic [3:0][31:0]         table_rdata;
  logic                     request;
  logic [14:0]              bridge_addr;
  logic                     bridge_write;
  logic [31:0]              bridge_wdata;
  logic                     acknowledge;
  logic [31:0]              response_data;
  logic                     response_error;

  // MAIN RESET
  bdu_reset_sync u_main_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_caught_n (),
    .rst_sync_n   (rst_sync_n),
    .rst_late_n   (rst_late_n)
  );

  // MAIN RESET AS THE FABRIC SEES IT
  bdu_reset_sync u_main_reset_h (
    .clk          (hclk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_caught_n (main_rst_h_n),
    .rst_sync_n   (),
    .rst_late_n   (main_ready_h)
  );

  // INGRESS
  bdu_ingress u_ingress (
    .clk           (clk),
    .rst_late_n    (rst_late_n),
    .run           (run),
    .in_valid      (in_valid),
    .in_pair       (in_pair),
    .in_data       (in_data),
    .pair_valid    (pair_valid),
    .slot_data     (slot_data),
    .accepted      (accepted),
    .discarded     (discarded),
    .input_flagged (input_flagged),
    .tile_input_flagged (tile_input_flagged)
  );

  // LANES
  bdu_lane u_lane0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .ray_valid     (pair_valid[0]),
    .ray_data      (slot_data[0]),
    .result_valid  (result_valid[0]),
    .result_data   (result_data[0]),
    .busy          (lane_busy[0]),
    .table_request (table_request[0]),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done[0]),
    .table_rdata   (table_rdata[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  bdu_lane u_lane1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .ray_valid     (pair_valid[0]),
    .ray_data      (slot_data[1]),
    .result_valid  (result_valid[1]),
    .result_data   (result_data[1]),
    .busy          (lane_busy[1]),
    .table_request (table_request[1]),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done[1]),
    .table_rdata   (table_rdata[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  bdu_lane u_lane2 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .ray_valid     (pair_valid[1]),
    .ray_data      (slot_data[0]),
    .result_valid  (result_valid[2]),
    .result_data   (result_data[2]),
    .busy          (lane_busy[2]),
    .table_request (table_request[2]),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done[2]),
    .table_rdata   (table_rdata[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  bdu_lane u_lane3 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .ray_valid     (pair_valid[1]),
    .ray_data      (slot_data[1]),
    .result_valid  (result_valid[3]),
    .result_data   (result_data[3]),
    .busy          (lane_busy[3]),
    .table_request (table_request[3]),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done[3]),
    .table_rdata   (table_rdata[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // EGRESS
  bdu_egress u_egress (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .out_valid     (out_valid),
    .out_pair      (out_pair),
    .out_data      (out_data),
    .result_held   (result_held),
    .range_flagged (range_flagged),
    .tile_range_flagged (tile_range_flagged)
  );

  // OCCUPANCY
  assign unit_busy = (|pair_valid) || (|lane_busy) || (|result_held) || out_valid;

  // REGISTERS
  bdu_registers u_registers (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .rst_late_n     (rst_late_n),
    .request        (request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .run            (run),
    .busy           (unit_busy),
    .accepted       (accepted),
    .discarded      (discarded),
    .input_flagged  (input_flagged),
    .range_flagged  (range_flagged),
    .tile_input_flagged (tile_input_flagged),
    .tile_range_flagged (tile_range_flagged),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata)
  );

  // AHB-LITE SLAVE
  bdu_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .main_rst_h_n   (main_rst_h_n),
    .main_ready_h   (main_ready_h),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .request        (request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched by the flow, so their outputs are tied low here.
  assign scan_out[17:16] = '0;

endmodule
