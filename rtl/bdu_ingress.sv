// Ingress spine register with beat acceptance, the pair check and steering to the lanes.
module bdu_ingress
  import bdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_late_n,
  input  logic                  run,

  // INGRESS
  input  logic                  in_valid,
  input  logic                  in_pair,
  input  logic [2*RAY_W-1:0]    in_data,

  // LANES
  output logic [1:0]            pair_valid,     // bit p drives both lanes of pair p
  output logic [1:0][RAY_W-1:0] slot_data,      // slot 0 to lanes 0 and 2, slot 1 to lanes 1 and 3

  // COUNTS
  output logic                  accepted,
  output logic                  discarded,
  output logic [1:0]            input_flagged,
  output logic [3:0]            tile_input_flagged  // tile 2p+s: pair p, slot s
);

  logic                 repeated;
  logic                 accept;
  logic [1:0]           pair_valid_q;
  logic                 discard_q;
  logic [2*RAY_W-1:0]   data_q;
  logic                 slot0_flag;
  logic                 slot1_flag;

  // ACCEPTANCE
  assign repeated = in_pair ? pair_valid_q[1] : pair_valid_q[0];
  assign accept   = in_valid && run && !repeated;

  // SPINE REGISTER
  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      pair_valid_q <= '0;
      discard_q    <= 1'b0;
    end else begin
      pair_valid_q[0] <= accept && !in_pair;
      pair_valid_q[1] <= accept && in_pair;
      discard_q       <= in_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
  end

  assign pair_valid = pair_valid_q;
  assign slot_data  = data_q;

  // COUNTS
  assign slot0_flag    = data_q[RAY_SAT] || data_q[RAY_BAD];
  assign slot1_flag    = data_q[RAY_W+RAY_SAT] || data_q[RAY_W+RAY_BAD];
  assign accepted      = |pair_valid_q;
  assign discarded     = discard_q;
  assign input_flagged = {1'b0, accepted && slot0_flag} + {1'b0, accepted && slot1_flag};

  assign tile_input_flagged[0] = pair_valid_q[0] && slot0_flag;
  assign tile_input_flagged[1] = pair_valid_q[0] && slot1_flag;
  assign tile_input_flagged[2] = pair_valid_q[1] && slot0_flag;
  assign tile_input_flagged[3] = pair_valid_q[1] && slot1_flag;

  // LANE SPACING
  // Flops start at random in simulation, so the checks wait until a reset has reached them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_late_n)
      checks_armed <= 1'b1;
  end

  pair0_spaced: assert property (@(posedge clk) disable iff (!checks_armed) pair_valid_q[0] |=> !pair_valid_q[0]);
  pair1_spaced: assert property (@(posedge clk) disable iff (!checks_armed) pair_valid_q[1] |=> !pair_valid_q[1]);

endmodule
