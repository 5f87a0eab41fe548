// One tile's lane: index split, table gather, interpolation and Gauss-Newton correction.
module bdu_lane
  import bdu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,          // main reset, asserted and released on clk edges

  // RAYS
  input  logic                ray_valid,
  input  logic [RAY_W-1:0]    ray_data,
  output logic                result_valid,
  output logic [RESULT_W-1:0] result_data,
  output logic                busy,           // a ray is in flight

  // TABLE PORT
  input  logic                table_request,  // one-cycle pulse
  input  logic                table_write,
  input  logic [TBL_AW-1:0]   table_addr,
  input  logic [31:0]         table_wdata,
  output logic                table_done,     // one-cycle pulse, read data valid with it
  output logic [31:0]         table_rdata,

  // TEST
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int BINS_W = 3 * BIN_W;
  localparam int SIDE_W = BINS_W + 3;

  assign scan_out = '0;

  // RESET
  logic lane_rst_n;

  bdu_lane_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .lane_rst_n (lane_rst_n)
  );

  // INPUT REGISTER AND SLOT ALIGNMENT
  // A ray stays in the input register for two cycles, so one that arrives in the wrong
  // phase is taken by the index register a cycle later and marked as delayed.
  logic             slot_phase;       // 0 in the cycles in which the index register holds a new ray
  logic             ray_arrived;
  logic             ray_waiting;
  logic             index_load;
  logic [RAY_W-1:0] ray_held;
  logic             input_clk;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      slot_phase  <= 1'b0;
      ray_arrived <= 1'b0;
      ray_waiting <= 1'b0;
    end else begin
      slot_phase  <= !slot_phase;
      ray_arrived <= ray_valid;
      ray_waiting <= ray_arrived && !slot_phase;
    end
  end

  bdu_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ray_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    ray_held <= ray_data;
  end

  assign index_load = slot_phase && (ray_arrived || ray_waiting);

  // INDEX SPLIT
  logic [BIN_W-1:0] bin_x;
  logic [BIN_W-1:0] bin_y;
  logic [BIN_W-1:0] bin_z;
  logic             clamp_x;
  logic             clamp_y;
  logic             clamp_z;
  logic [3:0]       split_ix;
  logic [3:0]       split_iy;
  logic [2:0]       split_iz;
  logic [10:0]      split_fx;
  logic [10:0]      split_fy;
  logic [11:0]      split_fz;

  assign bin_x   = ray_held[BIN_W-1:0];
  assign bin_y   = ray_held[2*BIN_W-1:BIN_W];
  assign bin_z   = ray_held[3*BIN_W-1:2*BIN_W];
  assign clamp_x = bin_x[13:10] == 4'd15;
  assign clamp_y = bin_y[13:10] == 4'd15;
  assign clamp_z = bin_z[13:11] == 3'd7;

  // An index on the last node moves to the last cell with a fraction of exactly one.
  assign split_ix = clamp_x ? 4'd14 : bin_x[13:10];
  assign split_iy = clamp_y ? 4'd14 : bin_y[13:10];
  assign split_iz = clamp_z ? 3'd6 : bin_z[13:11];
  assign split_fx = clamp_x ? 11'd1024 : {1'b0, bin_x[9:0]};
  assign split_fy = clamp_y ? 11'd1024 : {1'b0, bin_y[9:0]};
  assign split_fz = clamp_z ? 12'd2048 : {1'b0, bin_z[10:0]};

  // STEP TRACKING
  logic [8:0] step;       // step[k] is high in cycle k of a ray, counted from the index register

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      step <= '0;
    end else begin
      step <= {step[7:0], index_load};
    end
  end

  // INDEX REGISTER, CYCLES 0 AND 1
  logic              index_clk;
  logic [3:0]        index_ix;
  logic [3:0]        index_iy;
  logic [2:0]        index_iz;
  logic [10:0]       index_fx;
  logic [10:0]       index_fy;
  logic [11:0]       index_fz;
  logic [BINS_W-1:0] index_bins;
  logic              index_input_flag;
  logic              index_range_flag;
  logic              index_delayed;

  bdu_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (index_load),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  // Clamping changes only the lowest bit of an index, so its upper bits are the bins' own
  // and are read from the bins register rather than held twice.
  logic              index_ix0;
  logic              index_iy0;
  logic              index_iz0;

  always_ff @(posedge index_clk) begin
    index_ix0        <= split_ix[0];
    index_iy0        <= split_iy[0];
    index_iz0        <= split_iz[0];
    index_fx         <= split_fx;
    index_fy         <= split_fy;
    index_fz         <= split_fz;
    index_bins       <= ray_held[BINS_W-1:0];
    index_input_flag <= ray_held[RAY_SAT] || ray_held[RAY_BAD];
    index_range_flag <= clamp_x || clamp_y || clamp_z;
    index_delayed    <= ray_waiting;
  end

  assign index_ix = {index_bins[13:11], index_ix0};
  assign index_iy = {index_bins[BIN_W+13:BIN_W+11], index_iy0};
  assign index_iz = {index_bins[2*BIN_W+13:2*BIN_W+12], index_iz0};

  // SIDE REGISTERS, CYCLES 2 TO 9
  // Fractions, bins and flags follow the gather in registers that hold one ray for two cycles.
  logic [3:0]        side_clk;
  logic [SIDE_W-1:0] side2;           // sideN holds cycles N and N+1
  logic [SIDE_W-1:0] side4;
  logic [SIDE_W-1:0] side6;
  logic [SIDE_W-1:0] side8;
  logic [33:0]       side2_fraction;
  logic [33:0]       side4_fraction;

  for (genvar k = 0; k < 4; k++) begin : g_side_gate
    bdu_clock_gate u_gate (
      .clk       (clk),
      .enable    (step[2 * k + 1]),
      .scan_en   (scan_en),
      .gated_clk (side_clk[k])
    );
  end

  always_ff @(posedge side_clk[0]) begin
    side2          <= {index_delayed, index_range_flag, index_input_flag, index_bins};
    side2_fraction <= {index_fx, index_fy, index_fz};
  end

  always_ff @(posedge side_clk[1]) begin
    side4          <= side2;
    side4_fraction <= side2_fraction;
  end

  always_ff @(posedge side_clk[2]) begin
    side6 <= side4;
  end

  always_ff @(posedge side_clk[3]) begin
    side8 <= side6;
  end

  // TABLE PORT
  logic                    access_itab;
  logic                    access_jac;
  logic                    access_write;
  logic [TBL_AW-1:0]       access_addr;
  logic [31:0]             access_wdata;
  logic [3:0][ITAB_DW-1:0] itab_capture;
  logic [1:0][JAC_DW-1:0]  jac_capture;

  bdu_lane_table u_table (
    .clk           (clk),
    .lane_rst_n    (lane_rst_n),
    .scan_en       (scan_en),
    .table_request (table_request),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .access_itab   (access_itab),
    .access_jac    (access_jac),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .itab_capture  (itab_capture),
    .jac_capture   (jac_capture)
  );

  // GATHER, CYCLES 0 TO 5
  logic                    corner_valid;
  logic                    corner_layer;
  logic [3:0][ITAB_DW-1:0] corners;

  bdu_lane_gather u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_rst_n   (lane_rst_n),
    .scan_en      (scan_en),
    .lookup_valid (step[0] || step[1]),
    .lookup_layer (step[1]),
    .ix           (index_ix),
    .iy           (index_iy),
    .iz           (index_iz),
    .access_valid (access_itab),
    .access_write (access_write),
    .access_word  (access_addr[10:0]),
    .access_wdata (access_wdata),
    .capture      (itab_capture),
    .corner_valid (corner_valid),
    .corner_layer (corner_layer),
    .corners      (corners)
  );

  // INTERPOLATOR, CYCLES 4 TO 8
  logic               estimate_valid;
  logic [THICK_W-1:0] estimate_water;
  logic [THICK_W-1:0] estimate_bone;

  bdu_lane_interp u_interp (
    .clk            (clk),
    .lane_rst_n     (lane_rst_n),
    .scan_en        (scan_en),
    .corner_valid   (corner_valid),
    .corner_layer   (corner_layer),
    .corners        (corners),
    .fx             (side4_fraction[33:23]),
    .fy             (side4_fraction[22:12]),
    .fz             (side4_fraction[11:0]),
    .estimate_valid (estimate_valid),
    .estimate_water (estimate_water),
    .estimate_bone  (estimate_bone)
  );

  // GAUSS-NEWTON STAGES
  // Stage k starts in cycle 8 + 7k, so stage 1 reads the Jacobian banks in even cycles and stage 2 in odd ones.
  logic [CORRECTION_STAGES:0]               stage_valid;
  logic [CORRECTION_STAGES:0][THICK_W-1:0]  stage_water;
  logic [CORRECTION_STAGES:0][THICK_W-1:0]  stage_bone;
  logic [CORRECTION_STAGES:0][BINS_W-1:0]   stage_bins;
  logic [CORRECTION_STAGES:0]               stage_input_flag;
  logic [CORRECTION_STAGES:0]               stage_range_flag;
  logic [CORRECTION_STAGES:0]               stage_delayed;
  logic [CORRECTION_STAGES-1:0]             jac_request;
  logic [CORRECTION_STAGES-1:0][JAC_AW-1:0] jac_node;
  logic [CORRECTION_STAGES:0][JAC_AW-1:0]   stage_node;

  assign stage_valid[0]      = estimate_valid;
  assign stage_water[0]      = estimate_water;
  assign stage_bone[0]       = estimate_bone;
  assign stage_bins[0]       = side8[BINS_W-1:0];
  assign stage_input_flag[0] = side8[BINS_W];
  assign stage_range_flag[0] = side8[BINS_W+1];
  assign stage_delayed[0]    = side8[BINS_W+2];
  assign stage_node[0]       = '0;

  for (genvar k = 0; k < CORRECTION_STAGES; k++) begin : g_stage
    bdu_lane_stage #(
      .FOLLOWS (k > 0),
      .LEADS   (k < CORRECTION_STAGES - 1)
    ) u_stage (
      .clk            (clk),
      .lane_rst_n     (lane_rst_n),
      .scan_en        (scan_en),
      .in_valid       (stage_valid[k]),
      .in_water       (stage_water[k]),
      .in_bone        (stage_bone[k]),
      .in_bins        (stage_bins[k]),
      .in_input_flag  (stage_input_flag[k]),
      .in_range_flag  (stage_range_flag[k]),
      .in_delayed     (stage_delayed[k]),
      .in_node        (stage_node[k]),
      .jac_request    (jac_request[k]),
      .jac_node       (jac_node[k]),
      .jac_word       (jac_capture),
      .out_valid      (stage_valid[k+1]),
      .out_water      (stage_water[k+1]),
      .out_bone       (stage_bone[k+1]),
      .out_bins       (stage_bins[k+1]),
      .out_input_flag (stage_input_flag[k+1]),
      .out_range_flag (stage_range_flag[k+1]),
      .out_delayed    (stage_delayed[k+1]),
      .out_node       (stage_node[k+1])
    );
  end

  // JACOBIAN BANKS
  bdu_lane_jacobian u_jacobian (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_request (jac_request),
    .stage_node    (jac_node),
    .access_valid  (access_jac),
    .access_write  (access_write),
    .access_word   (access_addr[9:0]),
    .access_wdata  (access_wdata),
    .capture       (jac_capture)
  );

  // RESULT
  // The output register takes a delayed ray in the first cycle of its slot and any other
  // ray in the second, which gives every ray the same latency.
  logic                final_clk;
  logic [RESULT_W-1:0] final_result;
  logic                final_delayed;
  logic                final_first;
  logic                final_second;
  logic                result_next;

  bdu_clock_gate u_final_gate (
    .clk       (clk),
    .enable    (stage_valid[CORRECTION_STAGES]),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_result  <= {stage_range_flag[CORRECTION_STAGES],
                      stage_input_flag[CORRECTION_STAGES],
                      stage_bone[CORRECTION_STAGES],
                      stage_water[CORRECTION_STAGES]};
    final_delayed <= stage_delayed[CORRECTION_STAGES];
  end

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      final_first  <= 1'b0;
      final_second <= 1'b0;
    end else begin
      final_first  <= stage_valid[CORRECTION_STAGES];
      final_second <= final_first;
    end
  end

  assign result_next = final_delayed ? final_first : final_second;

  // The result port has no asynchronous reset, so a reset never shortens or glitches result_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data  <= '0;
    end else begin
      result_valid <= result_next;
      result_data  <= result_next ? final_result : '0;
    end
  end

  // BUSY
  logic [5:0] in_flight;
  logic [5:0] in_flight_next;

  assign in_flight_next = in_flight + {5'd0, ray_valid} - {5'd0, result_valid};

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_flight <= '0;
      busy      <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      busy      <= in_flight_next != '0;
    end
  end

  // SCHEDULE CHECKS
  // Flops start at random in simulation, so the checks wait until a reset has reached them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (lane_rst_n && checks_armed) begin
      assert (!(ray_valid && ray_arrived))
        else $error("rays one cycle apart");
      assert ((corner_valid && !corner_layer) == step[4])
        else $error("corners missed the fraction pipeline");
      assert (estimate_valid == step[8])
        else $error("start estimate off its cycle");
      assert (!((access_itab || access_jac) && (step[1:0] != '0 || jac_request != '0)))
        else $error("table access during ray traffic");
    end
  end

  for (genvar k = 0; k < CORRECTION_STAGES; k++) begin : g_slot_check
    always_ff @(posedge clk) begin
      if (lane_rst_n && checks_armed && jac_request[k]) begin
        assert (slot_phase == (k % 2 == 1))
          else $error("Jacobian read outside the stage's slot");
      end
    end
  end

endmodule
