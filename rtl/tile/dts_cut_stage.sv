module dts_cut_stage #(
  parameter int TAG_WIDTH = 23
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic signed [31:0]          in_phi0f,
  input  logic signed [23:0]          in_b2,
  input  logic signed [28:0]          in_c_full,
  input  logic        [TAG_WIDTH-1:0] in_tag,
  input  logic        [13:0]          in_cut_curvature,
  input  logic        [11:0]          in_cut_impact,

  output logic                        keep,
  output logic                        keep_valid,
  output logic                        pass_valid,
  output logic                        out_valid,
  output logic signed [13:0]          out_curvature,
  output logic signed [13:0]          out_phi0,
  output logic signed [11:0]          out_impact,
  output logic        [TAG_WIDTH-1:0] out_tag
);

  logic                        curvature_clamp;
  logic signed [13:0]          curvature;
  logic                        impact_clamp;
  logic signed [11:0]          impact;
  logic                        phi0_clamp;
  logic signed [13:0]          phi0;
  logic signed [15:0]          curvature_floor;
  logic                        curvature_in_cut;
  logic signed [13:0]          impact_floor;
  logic                        impact_in_cut;

  logic                        valid_enable;
  logic                        valid_clock;

  logic                        keep_enable;
  logic                        keep_clock;
  logic signed [13:0]          keep_curvature;
  logic signed [13:0]          keep_phi0;
  logic signed [11:0]          keep_impact;
  logic        [TAG_WIDTH-1:0] keep_tag;

  logic                        pass_enable;
  logic                        pass_clock;
  logic signed [13:0]          pass_curvature;
  logic signed [13:0]          pass_phi0;
  logic signed [11:0]          pass_impact;
  logic        [TAG_WIDTH-1:0] pass_tag;

  logic                        out_enable;
  logic                        out_clock;

  // field saturation
  assign curvature_clamp = in_b2[23:15] != {9{in_b2[23]}};
  assign curvature = curvature_clamp ? {in_b2[23], {13{~in_b2[23]}}} : in_b2[15:2];
  assign impact_clamp = in_c_full[28:19] != {10{in_c_full[28]}};
  assign impact = impact_clamp ? {in_c_full[28], {11{~in_c_full[28]}}} : in_c_full[19:8];
  assign phi0_clamp = in_phi0f[31:21] != {11{in_phi0f[31]}};
  assign phi0 = phi0_clamp ? {in_phi0f[31], {13{~in_phi0f[31]}}} : in_phi0f[21:8];

  // cut on magnitudes
  // check -cut <= x <= cut in parallel instead of abs(x), so -8192 and -2048 need no wider magnitude
  assign curvature_floor = curvature + $signed({2'b00, in_cut_curvature});
  assign curvature_in_cut = ~curvature_floor[15] & (curvature <= $signed({1'b0, in_cut_curvature}));
  assign impact_floor = impact + $signed({2'b00, in_cut_impact});
  assign impact_in_cut = ~impact_floor[13] & (impact <= $signed({1'b0, in_cut_impact}));
  assign keep = in_valid & curvature_in_cut & impact_in_cut;

  // valid chain
  assign valid_enable = advance | ~rst_n;

  dts_clock_gate u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (!rst_n) begin
      keep_valid <= 1'b0;
      pass_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      keep_valid <= keep;
      pass_valid <= keep_valid;
      out_valid <= pass_valid;
    end
  end

  // kept triplet
  assign keep_enable = advance & keep;

  dts_clock_gate u_keep_gate (
    .clk(clk),
    .enable(keep_enable),
    .test_enable(scan_en),
    .gated_clk(keep_clock)
  );

  always_ff @(posedge keep_clock) begin
    keep_curvature <= curvature;
    keep_phi0 <= phi0;
    keep_impact <= impact;
    keep_tag <= in_tag;
  end

  // alongside the projector
  assign pass_enable = advance & keep_valid;

  dts_clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_enable),
    .test_enable(scan_en),
    .gated_clk(pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass_curvature <= keep_curvature;
    pass_phi0 <= keep_phi0;
    pass_impact <= keep_impact;
    pass_tag <= keep_tag;
  end

  // seed register
  assign out_enable = advance & pass_valid;

  dts_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_curvature <= pass_curvature;
    out_phi0 <= pass_phi0;
    out_impact <= pass_impact;
    out_tag <= pass_tag;
  end

endmodule
