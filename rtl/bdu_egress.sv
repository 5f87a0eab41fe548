// Egress merge of the lane results into one beat per pair, in arrival order.
module bdu_egress
  import bdu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,

  // LANES
  input  logic [3:0]               result_valid,
  input  logic [3:0][RESULT_W-1:0] result_data,

  // EGRESS
  output logic                     out_valid,
  output logic                     out_pair,
  output logic [2*RESULT_W-1:0]    out_data,

  // STATE
  output logic [3:0]               result_held,     // spine result register occupancy
  output logic [1:0]               range_flagged,
  output logic [3:0]               tile_range_flagged   // tile 2p+s: pair p, slot s
);

  localparam int WATER_SIGN = THICK_W - 1;
  localparam int BONE_SIGN  = 2 * THICK_W - 1;

  logic [3:0]               valid_q;
  logic [3:0][RESULT_W-1:0] data_q;
  logic                     pair0_done;
  logic                     pair1_done;
  logic [2*RESULT_W-1:0]    merged;
  logic                     out_valid_q;
  logic                     out_pair_q;
  logic [2*RESULT_W-1:0]    out_data_q;

  // SPINE RESULT REGISTER
  // Every flop on the way to out_valid is cleared synchronously, so a reset edge never reaches the egress neighbour between clock edges.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= result_data;
  end

  // MERGE BY PAIR
  assign pair0_done = valid_q[0] || valid_q[1];
  assign pair1_done = valid_q[2] || valid_q[3];
  assign merged     = ({2*RESULT_W{pair0_done}} & {data_q[1], data_q[0]})
                    | ({2*RESULT_W{pair1_done}} & {data_q[3], data_q[2]});

  // EGRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid_q <= 1'b0;
      out_pair_q  <= 1'b0;
      out_data_q  <= '0;
    end else begin
      out_valid_q <= pair0_done || pair1_done;
      out_pair_q  <= pair1_done;
      out_data_q  <= merged;

      // Range flags with the length signs
      out_data_q[RES_RANGE]          <= merged[RES_RANGE] | merged[WATER_SIGN] | merged[BONE_SIGN];
      out_data_q[RESULT_W+RES_RANGE] <= merged[RESULT_W+RES_RANGE] | merged[RESULT_W+WATER_SIGN] | merged[RESULT_W+BONE_SIGN];
    end
  end

  assign out_valid     = out_valid_q;
  assign out_pair      = out_pair_q;
  assign out_data      = out_data_q;
  assign result_held   = valid_q;
  assign range_flagged = {1'b0, out_data_q[RES_RANGE]} + {1'b0, out_data_q[RESULT_W+RES_RANGE]};

  // A result's flag is 0 while out_valid is low, so out_pair alone gives the tile.
  assign tile_range_flagged[0] = !out_pair_q && out_data_q[RES_RANGE];
  assign tile_range_flagged[1] = !out_pair_q && out_data_q[RESULT_W+RES_RANGE];
  assign tile_range_flagged[2] = out_pair_q && out_data_q[RES_RANGE];
  assign tile_range_flagged[3] = out_pair_q && out_data_q[RESULT_W+RES_RANGE];

  // DELIVERY CHECKS
  // Flops start at random in simulation, so the checks wait until a reset has reached them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      checks_armed <= 1'b1;
  end

  pair0_together: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !checks_armed) valid_q[0] == valid_q[1]);
  pair1_together: assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !checks_armed) valid_q[2] == valid_q[3]);
  pairs_apart:    assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || !checks_armed) !(pair0_done && pair1_done));

endmodule
