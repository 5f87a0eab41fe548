// One Gauss-Newton correction of the thickness estimate at its nearest Jacobian node.
module bdu_lane_stage
  import bdu_pkg::*;
#(
  parameter bit FOLLOWS = 1'b0,                  // a stage runs ahead of this one
  parameter bit LEADS   = 1'b0                   // a stage follows this one
)
(
  input  logic                   clk,
  input  logic                   lane_rst_n,
  input  logic                   scan_en,

  // ESTIMATE IN
  input  logic                   in_valid,
  input  logic [THICK_W-1:0]     in_water,
  input  logic [THICK_W-1:0]     in_bone,
  input  logic [3*BIN_W-1:0]     in_bins,
  input  logic                   in_input_flag,
  input  logic                   in_range_flag,
  input  logic                   in_delayed,
  input  logic [JAC_AW-1:0]      in_node,        // node of the stage ahead, with in_valid

  // JACOBIAN
  output logic                   jac_request,
  output logic [JAC_AW-1:0]      jac_node,       // {n_water, n_bone}
  input  logic [2*JAC_DW-1:0]    jac_word,       // capture register, holds this stage's word in cycle 3

  // ESTIMATE OUT, CYCLE 7
  output logic                   out_valid,
  output logic [THICK_W-1:0]     out_water,
  output logic [THICK_W-1:0]     out_bone,
  output logic [3*BIN_W-1:0]     out_bins,
  output logic                   out_input_flag,
  output logic                   out_range_flag,
  output logic                   out_delayed,
  output logic [JAC_AW-1:0]      out_node
);

  localparam int RESIDUAL_W = BIN_W + 1;
  localparam int PRODUCT_W  = GAIN_W + RESIDUAL_W;
  localparam int SUM_W      = PRODUCT_W + 2;
  localparam int SIDE_W     = 3 * BIN_W + 3;

  // NEAREST NODE
  function automatic logic [3:0] nearest_node(input logic [THICK_W-1:0] thickness);
    logic [THICK_W:0] biased;
    biased = {thickness[THICK_W-1], thickness} + 17'd1024;
    if (biased[16]) begin
      return 4'd0;
    end else if (biased[15]) begin
      return 4'd15;
    end
    return biased[14:11];
  endfunction

  logic [3:0] node_water;
  logic [3:0] node_bone;

  assign node_water  = nearest_node(in_water);
  assign node_bone   = nearest_node(in_bone);
  assign jac_node    = {node_water, node_bone};

  // BYPASS
  // A stage at the node of the stage ahead would read the same word and return the same
  // thicknesses and flags, so it reads nothing and passes the ray on. The tables cannot
  // change while a ray is in the unit.
  logic bypass;

  assign bypass      = FOLLOWS && jac_node == in_node;
  assign jac_request = in_valid && !bypass;

  // STEP TRACKING
  logic [7:1] step;       // step[k] is high in cycle k after in_valid

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:1], in_valid};
    end
  end

  assign out_valid = step[7];

  // CLOCK GATES
  logic [7:0] group_enable;
  logic [7:0] group_clk;

  logic       bypass1;
  logic       bypass3;
  logic       bypass5;

  assign group_enable[0] = in_valid;                                   // side1
  assign group_enable[1] = step[2];                                    // side3
  assign group_enable[2] = step[3] && !bypass3;                        // residuals, bone gains
  assign group_enable[3] = (step[3] || step[4]) && !bypass3;           // gain row
  assign group_enable[4] = (step[4] && !bypass3) || (step[5] && !bypass5);  // products
  assign group_enable[5] = step[5];                                    // water result
  assign group_enable[6] = step[6];                                    // bone result, side7
  assign group_enable[7] = step[4];                                    // side5

  for (genvar group = 0; group < 8; group++) begin : g_gate
    bdu_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );
  end

  // SIDE REGISTERS
  // The ray's bins and flags ride along in registers that each hold one ray for two cycles.
  logic [SIDE_W-1:0] side1;
  logic [SIDE_W-1:0] side3;
  logic [SIDE_W-1:0] side5;
  logic [SIDE_W-1:0] side7;
  logic [7:0]        node1;
  logic [7:0]        node3;

  always_ff @(posedge group_clk[0]) begin
    side1 <= {in_delayed, in_range_flag, in_input_flag, in_bins};
    node1 <= jac_node;
  end

  always_ff @(posedge group_clk[1]) begin
    side3 <= side1;
    node3 <= node1;
  end

  always_ff @(posedge group_clk[7]) begin
    side5 <= side3;
  end

  // BYPASSED THICKNESSES
  logic [2*THICK_W-1:0] through5;

  if (FOLLOWS) begin : g_through
    logic [2*THICK_W-1:0] through1;
    logic [2*THICK_W-1:0] through3;

    always_ff @(posedge group_clk[0]) begin
      bypass1  <= bypass;
      through1 <= {in_bone, in_water};
    end

    always_ff @(posedge group_clk[1]) begin
      bypass3  <= bypass1;
      through3 <= through1;
    end

    always_ff @(posedge group_clk[7]) begin
      bypass5  <= bypass3;
      through5 <= through3;
    end
  end else begin : g_no_through
    assign bypass1  = 1'b0;
    assign bypass3  = 1'b0;
    assign bypass5  = 1'b0;
    assign through5 = '0;
  end

  // NODE TO THE NEXT STAGE
  if (LEADS) begin : g_node
    logic [7:0] node5;
    logic [7:0] node7;

    always_ff @(posedge group_clk[7]) begin
      node5 <= node3;
    end

    always_ff @(posedge group_clk[6]) begin
      node7 <= node5;
    end

    assign out_node = node7;
  end else begin : g_no_node
    assign out_node = '0;
  end

  // RESIDUALS AND GAINS, CYCLES 4 AND 5
  // The gain row for the multipliers is registered, water in cycle 4 and bone in cycle 5,
  // so that no select sits in front of them.
  logic [2:0][RESIDUAL_W-1:0] residual_next;
  logic [2:0][RESIDUAL_W-1:0] residual;
  logic [2:0][GAIN_W-1:0]     gain_row;
  logic [2:0][GAIN_W-1:0]     held_gain_bone;
  logic [3:0]                 node_row;
  logic [3:0]                 held_node_bone;

  always_comb begin
    for (int bin = 0; bin < 3; bin++) begin
      residual_next[bin] = {1'b0, side3[BIN_W * bin +: BIN_W]} - {1'b0, jac_word[BIN_W * bin +: BIN_W]};
    end
  end

  always_ff @(posedge group_clk[2]) begin
    residual       <= residual_next;
    held_gain_bone <= jac_word[3 * BIN_W + 3 * GAIN_W +: 3 * GAIN_W];
    held_node_bone <= node3[3:0];
  end

  always_ff @(posedge group_clk[3]) begin
    gain_row <= step[3] ? jac_word[3 * BIN_W +: 3 * GAIN_W] : held_gain_bone;
    node_row <= step[3] ? node3[7:4] : held_node_bone;
  end

  // PRODUCTS
  // One set of three multipliers takes the water row in cycle 4 and the bone row in cycle 5.
  logic [2:0][PRODUCT_W-1:0] product_next;
  logic [2:0][PRODUCT_W-1:0] product;
  logic [3:0]                product_node;

  always_comb begin
    for (int bin = 0; bin < 3; bin++) begin
      logic signed [GAIN_W-1:0]     gain;
      logic signed [RESIDUAL_W-1:0] term;
      gain = signed'(gain_row[bin]);
      term = signed'(residual[bin]);
      product_next[bin] = gain * term;
    end
  end

  always_ff @(posedge group_clk[4]) begin
    product      <= product_next;
    product_node <= node_row;
  end

  // SUM AND SATURATION
  logic signed [SUM_W-1:0] total;
  logic [THICK_W-1:0]      thickness;
  logic                    saturated;

  always_comb begin
    total = signed'({6'd0, product_node, 21'd0});
    for (int bin = 0; bin < 3; bin++) begin
      total = total + SUM_W'(signed'(product[bin]));
    end
  end

  always_comb begin
    saturated = total[SUM_W-1:25] != {6{total[SUM_W-1]}};
    if (saturated) begin
      thickness = total[SUM_W-1] ? 16'h8000 : 16'h7fff;
    end else begin
      thickness = total[25:10];
    end
  end

  // RESULTS
  logic water_saturated;
  logic bone_saturated;

  always_ff @(posedge group_clk[5]) begin
    out_water       <= bypass5 ? through5[THICK_W-1:0] : thickness;
    water_saturated <= !bypass5 && saturated;
  end

  always_ff @(posedge group_clk[6]) begin
    out_bone       <= bypass5 ? through5[2*THICK_W-1:THICK_W] : thickness;
    bone_saturated <= !bypass5 && saturated;
    side7          <= side5;
  end

  assign out_bins       = side7[3 * BIN_W - 1:0];
  assign out_input_flag = side7[3 * BIN_W];
  assign out_range_flag = side7[3 * BIN_W + 1] || water_saturated || bone_saturated;
  assign out_delayed    = side7[3 * BIN_W + 2];

endmodule
