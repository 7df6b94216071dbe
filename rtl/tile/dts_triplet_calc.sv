module dts_triplet_calc #(
  parameter int TAG_WIDTH = 23
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic        [6:0]           in_r1,
  input  logic signed [13:0]          in_phi1,
  input  logic signed [7:0]           in_z1,
  input  logic        [6:0]           in_r2,
  input  logic signed [13:0]          in_phi2,
  input  logic        [6:0]           in_r3,
  input  logic signed [13:0]          in_phi3,
  input  logic signed [7:0]           in_z3,
  input  logic        [TAG_WIDTH-1:0] in_tag,
  input  logic        [13:0]          in_cut_curvature,
  input  logic        [11:0]          in_cut_impact,

  output logic                        out_valid,
  output logic signed [31:0]          out_phi0f,
  output logic signed [23:0]          out_b2,
  output logic signed [28:0]          out_c_full,
  output logic signed [13:0]          out_tan_lambda,
  output logic        [6:0]           out_r1,
  output logic signed [7:0]           out_z1,
  output logic        [TAG_WIDTH-1:0] out_tag,
  output logic        [13:0]          out_cut_curvature,
  output logic        [11:0]          out_cut_impact
);

  logic                        valid_enable;
  logic                        valid_clock;
  logic                        s1_valid;
  logic                        s2_valid;
  logic                        s3_valid;
  logic                        s4_valid;
  logic                        s5_valid;
  logic                        s6_valid;
  logic                        s7_valid;
  logic                        s8_valid;

  logic        [6:0]           dr12;
  logic        [6:0]           dr23;
  logic        [6:0]           dr13;
  logic                        geometry_ok;
  logic        [15:0]          recip12;
  logic        [15:0]          recip23;
  logic signed [14:0]          dp12;
  logic signed [14:0]          dp23;
  logic signed [8:0]           dz13;
  logic                        s1_enable;
  logic                        s1_clock;
  logic        [15:0]          s1_recip12;
  logic        [15:0]          s1_recip23;
  logic signed [14:0]          s1_dp12;
  logic signed [14:0]          s1_dp23;
  logic        [6:0]           s1_dr13;
  logic signed [8:0]           s1_dz13;
  logic        [6:0]           s1_r1;
  logic        [6:0]           s1_r2;
  logic        [6:0]           s1_r3;
  logic signed [13:0]          s1_phi1;
  logic signed [7:0]           s1_z1;
  logic        [TAG_WIDTH-1:0] s1_tag;
  logic        [13:0]          s1_cut_curvature;
  logic        [11:0]          s1_cut_impact;

  logic signed [22:0]          d12_low;
  logic signed [22:0]          d12_high;
  logic signed [22:0]          d23_low;
  logic signed [22:0]          d23_high;
  logic                        s2_enable;
  logic                        s2_clock;
  logic signed [14:0]          s2_d12_low;
  logic signed [22:0]          s2_d12_high;
  logic signed [14:0]          s2_d23_low;
  logic signed [22:0]          s2_d23_high;
  logic        [6:0]           s2_dr13;
  logic signed [8:0]           s2_dz13;
  logic        [6:0]           s2_r1;
  logic        [6:0]           s2_r2;
  logic        [6:0]           s2_r3;
  logic signed [13:0]          s2_phi1;
  logic signed [7:0]           s2_z1;
  logic        [TAG_WIDTH-1:0] s2_tag;
  logic        [13:0]          s2_cut_curvature;
  logic        [11:0]          s2_cut_impact;

  logic signed [22:0]          d12_full;
  logic signed [22:0]          d23_full;
  logic                        d12_clamp;
  logic                        d23_clamp;
  logic signed [17:0]          d12;
  logic signed [17:0]          d23;
  logic                        s3_enable;
  logic                        s3_clock;
  logic signed [17:0]          s3_d12;
  logic signed [17:0]          s3_d23;
  logic        [6:0]           s3_dr13;
  logic signed [8:0]           s3_dz13;
  logic        [6:0]           s3_r1;
  logic        [6:0]           s3_r2;
  logic        [6:0]           s3_r3;
  logic signed [13:0]          s3_phi1;
  logic signed [7:0]           s3_z1;
  logic        [TAG_WIDTH-1:0] s3_tag;
  logic        [13:0]          s3_cut_curvature;
  logic        [11:0]          s3_cut_impact;

  logic signed [18:0]          slope_difference;
  logic        [15:0]          recip13;
  logic                        s4_enable;
  logic                        s4_clock;
  logic signed [18:0]          s4_slope_difference;
  logic        [14:0]          s4_recip13;
  logic signed [17:0]          s4_d12;
  logic signed [8:0]           s4_dz13;
  logic        [6:0]           s4_r1;
  logic        [6:0]           s4_r2;
  logic        [6:0]           s4_r3;
  logic signed [13:0]          s4_phi1;
  logic signed [7:0]           s4_z1;
  logic        [TAG_WIDTH-1:0] s4_tag;
  logic        [13:0]          s4_cut_curvature;
  logic        [11:0]          s4_cut_impact;

  logic signed [26:0]          e_low;
  logic signed [25:0]          e_high;
  logic signed [16:0]          t_low;
  logic signed [15:0]          t_high;
  logic        [13:0]          r23;
  logic        [7:0]           r12;
  logic                        s5_enable;
  logic                        s5_clock;
  logic signed [18:0]          s5_e_low;
  logic signed [25:0]          s5_e_high;
  logic signed [8:0]           s5_t_low;
  logic signed [15:0]          s5_t_high;
  logic        [13:0]          s5_r23;
  logic        [7:0]           s5_r12;
  logic signed [17:0]          s5_d12;
  logic        [6:0]           s5_r1;
  logic        [6:0]           s5_r3;
  logic signed [13:0]          s5_phi1;
  logic signed [7:0]           s5_z1;
  logic        [TAG_WIDTH-1:0] s5_tag;
  logic        [13:0]          s5_cut_curvature;
  logic        [11:0]          s5_cut_impact;

  logic signed [25:0]          e_full;
  logic                        e_clamp;
  logic signed [15:0]          e;
  logic signed [15:0]          t_full;
  logic                        t_clamp;
  logic signed [13:0]          t;
  logic        [20:0]          r123;
  logic        [14:0]          r3_r12;
  logic                        s6_enable;
  logic                        s6_clock;
  logic signed [15:0]          s6_e;
  logic signed [13:0]          s6_t;
  logic        [20:0]          s6_r123;
  logic        [14:0]          s6_r3_r12;
  logic signed [17:0]          s6_d12;
  logic        [6:0]           s6_r1;
  logic        [6:0]           s6_r3;
  logic signed [13:0]          s6_phi1;
  logic signed [7:0]           s6_z1;
  logic        [TAG_WIDTH-1:0] s6_tag;
  logic        [13:0]          s6_cut_curvature;
  logic        [11:0]          s6_cut_impact;

  logic signed [22:0]          c8_part0;
  logic signed [22:0]          c8_part1;
  logic signed [22:0]          c8_part2;
  logic signed [23:0]          em_low;
  logic signed [22:0]          em_high;
  logic signed [24:0]          d12_r1;
  logic                        s7_enable;
  logic                        s7_clock;
  logic signed [22:0]          s7_c8_part0;
  logic signed [22:0]          s7_c8_part1;
  logic signed [22:0]          s7_c8_part2;
  logic signed [23:0]          s7_em_low;
  logic signed [22:0]          s7_em_high;
  logic signed [15:0]          s7_e;
  logic        [6:0]           s7_r3;
  logic signed [24:0]          s7_d12_r1;
  logic signed [17:0]          s7_d12;
  logic signed [13:0]          s7_t;
  logic        [6:0]           s7_r1;
  logic signed [13:0]          s7_phi1;
  logic signed [7:0]           s7_z1;
  logic        [TAG_WIDTH-1:0] s7_tag;
  logic        [13:0]          s7_cut_curvature;
  logic        [11:0]          s7_cut_impact;

  logic signed [36:0]          c8;
  logic signed [23:0]          b2;
  logic signed [31:0]          phi0f;
  logic                        s8_enable;
  logic                        s8_clock;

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
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid & geometry_ok;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  assign out_valid = s8_valid;

  // stage 1: differences and reciprocals
  assign dr12 = in_r2 - in_r1;
  assign dr23 = in_r3 - in_r2;
  assign dr13 = in_r3 - in_r1;
  assign geometry_ok = (in_r2 > in_r1) & (in_r3 > in_r2);
  assign dp12 = in_phi2 - in_phi1;
  assign dp23 = in_phi3 - in_phi2;
  assign dz13 = in_z3 - in_z1;

  dts_recip_table u_recip12 (
    .divisor(dr12),
    .reciprocal(recip12)
  );

  dts_recip_table u_recip23 (
    .divisor(dr23),
    .reciprocal(recip23)
  );

  assign s1_enable = advance & in_valid;

  dts_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s1_enable),
    .test_enable(scan_en),
    .gated_clk(s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_recip12 <= recip12;
    s1_recip23 <= recip23;
    s1_dp12 <= dp12;
    s1_dp23 <= dp23;
    s1_dr13 <= dr13;
    s1_dz13 <= dz13;
    s1_r1 <= in_r1;
    s1_r2 <= in_r2;
    s1_r3 <= in_r3;
    s1_phi1 <= in_phi1;
    s1_z1 <= in_z1;
    s1_tag <= in_tag;
    s1_cut_curvature <= in_cut_curvature;
    s1_cut_impact <= in_cut_impact;
  end

  // stage 2: slope products on reciprocal halves
  // register only low >> 8, since (x * recip) >> 8 = high + (low >> 8) when high has weight 256
  assign d12_low = s1_dp12 * $signed({1'b0, s1_recip12[7:0]});
  assign d12_high = s1_dp12 * $signed({1'b0, s1_recip12[15:8]});
  assign d23_low = s1_dp23 * $signed({1'b0, s1_recip23[7:0]});
  assign d23_high = s1_dp23 * $signed({1'b0, s1_recip23[15:8]});

  assign s2_enable = advance & s1_valid;

  dts_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s2_enable),
    .test_enable(scan_en),
    .gated_clk(s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_d12_low <= d12_low[22:8];
    s2_d12_high <= d12_high;
    s2_d23_low <= d23_low[22:8];
    s2_d23_high <= d23_high;
    s2_dr13 <= s1_dr13;
    s2_dz13 <= s1_dz13;
    s2_r1 <= s1_r1;
    s2_r2 <= s1_r2;
    s2_r3 <= s1_r3;
    s2_phi1 <= s1_phi1;
    s2_z1 <= s1_z1;
    s2_tag <= s1_tag;
    s2_cut_curvature <= s1_cut_curvature;
    s2_cut_impact <= s1_cut_impact;
  end

  // stage 3: slopes D12 and D23
  assign d12_full = s2_d12_high + s2_d12_low;
  assign d23_full = s2_d23_high + s2_d23_low;
  assign d12_clamp = d12_full[22:17] != {6{d12_full[22]}};
  assign d23_clamp = d23_full[22:17] != {6{d23_full[22]}};
  assign d12 = d12_clamp ? {d12_full[22], {17{~d12_full[22]}}} : d12_full[17:0];
  assign d23 = d23_clamp ? {d23_full[22], {17{~d23_full[22]}}} : d23_full[17:0];

  assign s3_enable = advance & s2_valid;

  dts_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s3_enable),
    .test_enable(scan_en),
    .gated_clk(s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_d12 <= d12;
    s3_d23 <= d23;
    s3_dr13 <= s2_dr13;
    s3_dz13 <= s2_dz13;
    s3_r1 <= s2_r1;
    s3_r2 <= s2_r2;
    s3_r3 <= s2_r3;
    s3_phi1 <= s2_phi1;
    s3_z1 <= s2_z1;
    s3_tag <= s2_tag;
    s3_cut_curvature <= s2_cut_curvature;
    s3_cut_impact <= s2_cut_impact;
  end

  // stage 4: slope difference and outer reciprocal
  assign slope_difference = s3_d12 - s3_d23;

  dts_recip_table u_recip13 (
    .divisor(s3_dr13),
    .reciprocal(recip13)
  );

  assign s4_enable = advance & s3_valid;

  dts_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s4_enable),
    .test_enable(scan_en),
    .gated_clk(s4_clock)
  );

  // drop bit 15 of RECIP(dr13), which is zero because dr13 is at least 2 for a valid geometry
  always_ff @(posedge s4_clock) begin
    s4_slope_difference <= slope_difference;
    s4_recip13 <= recip13[14:0];
    s4_d12 <= s3_d12;
    s4_dz13 <= s3_dz13;
    s4_r1 <= s3_r1;
    s4_r2 <= s3_r2;
    s4_r3 <= s3_r3;
    s4_phi1 <= s3_phi1;
    s4_z1 <= s3_z1;
    s4_tag <= s3_tag;
    s4_cut_curvature <= s3_cut_curvature;
    s4_cut_impact <= s3_cut_impact;
  end

  // stage 5: products on the outer reciprocal
  assign e_low = s4_slope_difference * $signed({1'b0, s4_recip13[7:0]});
  assign e_high = s4_slope_difference * $signed({1'b0, s4_recip13[14:8]});
  assign t_low = s4_dz13 * $signed({1'b0, s4_recip13[7:0]});
  assign t_high = s4_dz13 * $signed({1'b0, s4_recip13[14:8]});
  assign r23 = s4_r2 * s4_r3;
  assign r12 = s4_r1 + s4_r2;

  assign s5_enable = advance & s4_valid;

  dts_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s5_enable),
    .test_enable(scan_en),
    .gated_clk(s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_e_low <= e_low[26:8];
    s5_e_high <= e_high;
    s5_t_low <= t_low[16:8];
    s5_t_high <= t_high;
    s5_r23 <= r23;
    s5_r12 <= r12;
    s5_d12 <= s4_d12;
    s5_r1 <= s4_r1;
    s5_r3 <= s4_r3;
    s5_phi1 <= s4_phi1;
    s5_z1 <= s4_z1;
    s5_tag <= s4_tag;
    s5_cut_curvature <= s4_cut_curvature;
    s5_cut_impact <= s4_cut_impact;
  end

  // stage 6: E, tan lambda and radius products
  assign e_full = s5_e_high + s5_e_low;
  assign e_clamp = e_full[25:23] != {3{e_full[25]}};
  assign e = e_clamp ? {e_full[25], {15{~e_full[25]}}} : e_full[23:8];
  assign t_full = s5_t_high + s5_t_low;
  assign t_clamp = t_full[15:13] != {3{t_full[15]}};
  assign t = t_clamp ? {t_full[15], {13{~t_full[15]}}} : t_full[13:0];
  assign r123 = s5_r1 * s5_r23;
  assign r3_r12 = s5_r3 * s5_r12;

  assign s6_enable = advance & s5_valid;

  dts_clock_gate u_s6_gate (
    .clk(clk),
    .enable(s6_enable),
    .test_enable(scan_en),
    .gated_clk(s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    s6_e <= e;
    s6_t <= t;
    s6_r123 <= r123;
    s6_r3_r12 <= r3_r12;
    s6_d12 <= s5_d12;
    s6_r1 <= s5_r1;
    s6_r3 <= s5_r3;
    s6_phi1 <= s5_phi1;
    s6_z1 <= s5_z1;
    s6_tag <= s5_tag;
    s6_cut_curvature <= s5_cut_curvature;
    s6_cut_impact <= s5_cut_impact;
  end

  // stage 7: products on E
  // B2 x r1 + E x r2 x r3 is folded into E x r3 x (r1 + r2) - D12 x r1, so phi0 does not wait for B2
  assign c8_part0 = s6_e * $signed({1'b0, s6_r123[6:0]});
  assign c8_part1 = s6_e * $signed({1'b0, s6_r123[13:7]});
  assign c8_part2 = s6_e * $signed({1'b0, s6_r123[20:14]});
  assign em_low = s6_e * $signed({1'b0, s6_r3_r12[7:0]});
  assign em_high = s6_e * $signed({1'b0, s6_r3_r12[14:8]});
  assign d12_r1 = s6_d12 * $signed({1'b0, s6_r1});

  assign s7_enable = advance & s6_valid;

  dts_clock_gate u_s7_gate (
    .clk(clk),
    .enable(s7_enable),
    .test_enable(scan_en),
    .gated_clk(s7_clock)
  );

  always_ff @(posedge s7_clock) begin
    s7_c8_part0 <= c8_part0;
    s7_c8_part1 <= c8_part1;
    s7_c8_part2 <= c8_part2;
    s7_em_low <= em_low;
    s7_em_high <= em_high;
    s7_e <= s6_e;
    s7_r3 <= s6_r3;
    s7_d12_r1 <= d12_r1;
    s7_d12 <= s6_d12;
    s7_t <= s6_t;
    s7_r1 <= s6_r1;
    s7_phi1 <= s6_phi1;
    s7_z1 <= s6_z1;
    s7_tag <= s6_tag;
    s7_cut_curvature <= s6_cut_curvature;
    s7_cut_impact <= s6_cut_impact;
  end

  // stage 8: C8, B2 and PHI0F
  // bits 7:0 of C8 are used by neither impact nor C, so they are not registered
  assign c8 = s7_c8_part0 + (s7_c8_part1 <<< 7) + (s7_c8_part2 <<< 14);
  assign b2 = s7_e * $signed({1'b0, s7_r3}) - s7_d12;
  assign phi0f = (s7_phi1 <<< 8) - s7_d12_r1 + s7_em_low + (s7_em_high <<< 8);

  assign s8_enable = advance & s7_valid;

  dts_clock_gate u_s8_gate (
    .clk(clk),
    .enable(s8_enable),
    .test_enable(scan_en),
    .gated_clk(s8_clock)
  );

  always_ff @(posedge s8_clock) begin
    out_c_full <= c8[36:8];
    out_b2 <= b2;
    out_phi0f <= phi0f;
    out_tan_lambda <= s7_t;
    out_r1 <= s7_r1;
    out_z1 <= s7_z1;
    out_tag <= s7_tag;
    out_cut_curvature <= s7_cut_curvature;
    out_cut_impact <= s7_cut_impact;
  end

endmodule
