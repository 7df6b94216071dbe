module dts_seed_pipeline
  import dts_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [6:0]             in_r1,
  input  logic [13:0]            in_phi1,
  input  logic [7:0]             in_z1,
  input  logic [6:0]             in_bend1,
  input  logic [6:0]             in_r2,
  input  logic [13:0]            in_phi2,
  input  logic [7:0]             in_z2,
  input  logic [6:0]             in_r3,
  input  logic [13:0]            in_phi3,
  input  logic [7:0]             in_z3,
  input  logic [3:0]             in_index1,
  input  logic [3:0]             in_index2,
  input  logic [3:0]             in_index3,
  input  logic [3:0]             in_event,
  input  logic [13:0]            in_cut_curvature,
  input  logic [11:0]            in_cut_impact,

  output logic                   out_valid,
  output logic [TILE_SEED_W-1:0] out_seed
);

  // the tag holds tile seed bits 157:139 above the event in 3:0
  localparam int TAG_WIDTH = 23;

  logic        [TAG_WIDTH-1:0] in_tag;

  logic                        fine_valid;
  logic signed [31:0]          fine_phi0f;
  logic signed [23:0]          fine_b2;
  logic signed [28:0]          fine_c_full;
  logic signed [13:0]          fine_tan_lambda;
  logic        [6:0]           fine_r1;
  logic signed [7:0]           fine_z1;
  logic        [TAG_WIDTH-1:0] fine_tag;
  logic        [13:0]          fine_cut_curvature;
  logic        [11:0]          fine_cut_impact;

  logic                        keep;
  logic                        keep_valid;
  logic                        pass_valid;
  logic signed [13:0]          seed_curvature;
  logic signed [13:0]          seed_phi0;
  logic signed [11:0]          seed_impact;
  logic        [TAG_WIDTH-1:0] seed_tag;

  logic signed [13:0]          seed_tan_lambda;
  logic signed [11:0]          seed_z0;
  logic signed [13:0]          seed_phi_l1;
  logic signed [7:0]           seed_z_l1;
  logic signed [13:0]          seed_phi_l5;
  logic signed [7:0]           seed_z_l5;
  logic signed [13:0]          seed_phi_l6;
  logic signed [7:0]           seed_z_l6;
  logic        [2:0]           seed_saturated;

  assign in_tag = {in_bend1, in_index3, in_index2, in_index1, in_event};

  dts_triplet_calc #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_calc (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_r1(in_r1),
    .in_phi1(in_phi1),
    .in_z1(in_z1),
    .in_r2(in_r2),
    .in_phi2(in_phi2),
    .in_r3(in_r3),
    .in_phi3(in_phi3),
    .in_z3(in_z3),
    .in_tag(in_tag),
    .in_cut_curvature(in_cut_curvature),
    .in_cut_impact(in_cut_impact),
    .out_valid(fine_valid),
    .out_phi0f(fine_phi0f),
    .out_b2(fine_b2),
    .out_c_full(fine_c_full),
    .out_tan_lambda(fine_tan_lambda),
    .out_r1(fine_r1),
    .out_z1(fine_z1),
    .out_tag(fine_tag),
    .out_cut_curvature(fine_cut_curvature),
    .out_cut_impact(fine_cut_impact)
  );

  dts_cut_stage #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_cut (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .scan_en(scan_en),
    .in_valid(fine_valid),
    .in_phi0f(fine_phi0f),
    .in_b2(fine_b2),
    .in_c_full(fine_c_full),
    .in_tag(fine_tag),
    .in_cut_curvature(fine_cut_curvature),
    .in_cut_impact(fine_cut_impact),
    .keep(keep),
    .keep_valid(keep_valid),
    .pass_valid(pass_valid),
    .out_valid(out_valid),
    .out_curvature(seed_curvature),
    .out_phi0(seed_phi0),
    .out_impact(seed_impact),
    .out_tag(seed_tag)
  );

  dts_projector u_projector (
    .clk(clk),
    .advance(advance),
    .scan_en(scan_en),
    .in_keep(keep),
    .keep_valid(keep_valid),
    .pass_valid(pass_valid),
    .in_phi0f(fine_phi0f),
    .in_b2(fine_b2),
    .in_c_full(fine_c_full),
    .in_tan_lambda(fine_tan_lambda),
    .in_r1(fine_r1),
    .in_z1(fine_z1),
    .out_tan_lambda(seed_tan_lambda),
    .out_z0(seed_z0),
    .out_phi_l1(seed_phi_l1),
    .out_z_l1(seed_z_l1),
    .out_phi_l5(seed_phi_l5),
    .out_z_l5(seed_z_l5),
    .out_phi_l6(seed_phi_l6),
    .out_z_l6(seed_z_l6),
    .out_saturated(seed_saturated)
  );

  // tile seed: seed word bits 161:8 above the event
  assign out_seed = {
    seed_tag[TAG_WIDTH-1:4],
    seed_saturated,
    seed_z_l6,
    seed_phi_l6,
    seed_z_l5,
    seed_phi_l5,
    seed_z_l1,
    seed_phi_l1,
    seed_z0,
    seed_tan_lambda,
    seed_impact,
    seed_phi0,
    seed_curvature,
    seed_tag[3:0]
  };

endmodule
