// Shared sizes and field positions of the basis decomposition unit.
package bdu_pkg;

  // SIZING
  // The two-stage unit is the default; the one-stage unit is built with
  // BDU_CORRECTION_STAGES defined as 1 (its design descriptions and file lists).
`ifndef BDU_CORRECTION_STAGES
`define BDU_CORRECTION_STAGES 2
`endif
  localparam int CORRECTION_STAGES = `BDU_CORRECTION_STAGES;   // Gauss-Newton stages per lane, 1 or 2

  // RAY AND RESULT
  localparam int BIN_W     = 14;
  localparam int RAY_W     = 44;
  localparam int RESULT_W  = 34;
  localparam int THICK_W   = 16;
  localparam int RAY_SAT   = 42;
  localparam int RAY_BAD   = 43;
  localparam int RES_INPUT = 32;
  localparam int RES_RANGE = 33;

  // TABLES
  localparam int ITAB_AW   = 9;           // inverse-table bank address
  localparam int ITAB_DW   = 32;
  localparam int JAC_AW    = 8;           // Jacobian node address {n_water, n_bone}
  localparam int JAC_DW    = 64;
  localparam int GAIN_W    = 14;
  localparam int GAIN_FRAC = 10;          // gain LSB is 2^-10 thickness units per bin unit

  // LANE TABLE PORT
  localparam int TBL_AW    = 12;          // lane word address, haddr[13:2]

endpackage
