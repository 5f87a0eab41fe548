# CONSTRAINTS
set flow_constraints [file join [file dirname [info script]] flow.sdc]  ;# the layout's own, beside the SDC

# PRODUCT
# STAGES in the environment chooses the product, 2 (the default) or 1. Only the
# outline differs; see the floorplan notes for each product's arithmetic.
set stages [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : 2}]

# FLOORPLAN
set design bdu_lane
if {$stages == 1} {
  set die_width 1106.40                 ;# 2305 sites
  set die_height 895.86                 ;# 2133 tracks, 233 rows in the core
  set spine_clearance 235.0             ;# logic column east of every macro
  set west_end_depth 40.0               ;# soft blockage at the west end of each band
} else {
  set die_width 1172.64                 ;# 2443 sites
  set die_height 945.00                 ;# 2250 tracks, 246 rows in the core
  set spine_clearance 250.0
  set west_end_depth 0.0
}
set core_margin_x 7.68                  ;# 16 sites
set core_margin_y 7.56                  ;# two rows
set site CoreSite
set signal_layers Metal1-Metal5
set utilization_target 0.62
set utilization_tolerance 0.02
set utilization_max 0.625

# MACROS
set inverse_table_master RM_IHPSG13_1P_512x32_c2_bm_bist
set jacobian_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_halo_x 10.0                   ;# rows are cut this far east and west of every macro
set macro_halo_y 5.0                    ;# and this far north and south, in front of the pin edges
set macro_gap 20.0                      ;# between the two banks of a row, the only upright way past them
set back_gap 10.0                       ;# between the backs of J1 and T0/T1
set band_min_height 40.0                ;# free height that a pin edge must face
set mouth_depth 20.0
set mouth_width 20.0

# PINS
set pin_layer Metal3
set pin_pitch_tracks 3
set pin_group_gap 2                      ;# empty pin places between groups
set pin_groups {
  rays    {ray_valid ray_data*}
  results {result_valid result_data* busy}
  clock   {clk rst_n}
  table   {table_request table_write table_addr* table_wdata* table_done table_rdata*}
  test    {test_mode scan_en scan_in* scan_out*}
}
set pin_centre clk

# SCAN
set scan_flops {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 4
set scan_out_gate sg13g2_and2_1             ;# with scan_en, holds scan_out low in functional operation

# POWER
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 50.4
set top_strap_offset 10.08
set sram_strap_width 2.0
set sram_strap_spacing 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# PLACEMENT
set place_density 0.80
set bank_strip_depth 15.12              ;# four rows
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set report_path_count 20
set spare_pitch 200.0                   ;# um, see the floorplan notes
set spare_radius 150.0
set spare_masters {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21o_2 sg13g2_mux2_2 sg13g2_dfrbp_1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8                  ;# the library's fanout limit

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8                ;# the library's fanout limit binds clocks too
set bank_skew_limit 0.25
set bank_lead_levels 2                  ;# inverse-table banks clocked ahead of their capture flops
set bank_lead_limit 0.6                 ;# largest lead that the paths into a bank allow
set lane_insertion_limit 3.0
set lane_skew_limit 0.3                 ;# of the 0.7 over both levels, the rest is the top's
set setup_margin 0.0
set hold_margin 0.1                     ;# hold into the SRAMs needs it
set jacobian_hold_uncertainty 0.10      ;# 0.05 over the clock's, during repair only

# GLOBAL ROUTE
# Capacity kept back from the global router on each layer. Less is kept on
# Metal2 to Metal4 than the usual 0.65, 0.5 and 0.15, which overflowed at the
# band ends and in the gaps between the inverse-table banks, where Metal2 and
# Metal4 are the only upright layers. Detailed routing of the lane takes
# seconds, so the larger cuts would buy nothing.
set layer_adjustments {
  Metal1 0.65
  Metal2 0.3
  Metal3 0.2
  Metal4 0.1
  Metal5 0.15
}
# The one-stage lane carries about 40 nets between the west halves of its two
# bands, and its only upright way there is the 7.68 um core margin, which
# holds no cells. Its first global routes overflowed the adjusted Metal2
# capacity there by one track on 17 gcell edges, with free tracks on all.
if {$stages == 1} {
  dict set layer_adjustments Metal2 0.2
}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# DETAILED ROUTE
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}  ;# no decap cells, which break M1.b

# ECO
# Repair before routing times nominal wires, and sign-off's slow corner has
# 12% more capacitance. A few resized drivers on long wires restore 0.5 ns of
# setup. Hold is repaired to 0.05 ns at the fast corner, because flat timing
# reads hold inside a lane a few ps worse than the lane alone.
set eco_setup_margin 0.5
set eco_hold_margin 0.05
