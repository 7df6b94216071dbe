module dts_projector (
  input  logic               clk,
  input  logic               advance,
  input  logic               scan_en,

  input  logic               in_keep,
  input  logic               keep_valid,
  input  logic               pass_valid,
  input  logic signed [31:0] in_phi0f,
  input  logic signed [23:0] in_b2,
  input  logic signed [28:0] in_c_full,
  input  logic signed [13:0] in_tan_lambda,
  input  logic        [6:0]  in_r1,
  input  logic signed [7:0]  in_z1,

  output logic signed [13:0] out_tan_lambda,
  output logic signed [11:0] out_z0,
  output logic signed [13:0] out_phi_l1,
  output logic signed [7:0]  out_z_l1,
  output logic signed [13:0] out_phi_l5,
  output logic signed [7:0]  out_z_l5,
  output logic signed [13:0] out_phi_l6,
  output logic signed [7:0]  out_z_l6,
  output logic        [2:0]  out_saturated
);

  logic                      c_clamp;
  logic signed [23:0]        c;
  logic signed [31:0]        a_l1;
  logic signed [31:0]        a_l5;
  logic signed [31:0]        a_l6;
  logic signed [20:0]        t_r1;
  logic                      fit_enable;
  logic                      fit_clock;
  logic signed [23:0]        fit_c;
  logic signed [31:0]        fit_a_l1;
  logic signed [31:0]        fit_a_l5;
  logic signed [31:0]        fit_a_l6;
  logic signed [20:0]        fit_t_r1;
  logic signed [13:0]        fit_t;
  logic signed [7:0]         fit_z1;

  logic signed [35:0]        c_recip_l1;
  logic signed [35:0]        c_recip_l5;
  logic signed [35:0]        c_recip_l6;
  logic signed [21:0]        z0f;
  logic signed [21:0]        zf_l1;
  logic signed [21:0]        zf_l5;
  logic signed [21:0]        zf_l6;
  logic                      term_enable;
  logic                      term_clock;
  logic signed [27:0]        term_q_l1;
  logic signed [27:0]        term_q_l5;
  logic signed [27:0]        term_q_l6;
  logic signed [31:0]        term_a_l1;
  logic signed [31:0]        term_a_l5;
  logic signed [31:0]        term_a_l6;
  logic signed [15:0]        term_z0;
  logic signed [13:0]        term_z_l1;
  logic signed [13:0]        term_z_l5;
  logic signed [13:0]        term_z_l6;
  logic signed [13:0]        term_t;

  logic signed [31:0]        pf_l1;
  logic signed [31:0]        pf_l5;
  logic signed [31:0]        pf_l6;
  logic                      phi_clamp_l1;
  logic                      phi_clamp_l5;
  logic                      phi_clamp_l6;
  logic                      z_clamp_l1;
  logic                      z_clamp_l5;
  logic                      z_clamp_l6;
  logic                      z0_clamp;
  logic                      out_enable;
  logic                      out_clock;

  // stage 1: C and the phi0 and slope terms
  // products by the radii 23, 88 and 108 and by RECIP 2849, 744 and 606 are signed-digit shift sums
  assign c_clamp = in_c_full[28:23] != {6{in_c_full[28]}};
  assign c = c_clamp ? {in_c_full[28], {23{~in_c_full[28]}}} : in_c_full[23:0];
  assign a_l1 = in_phi0f - (in_b2 <<< 4) - (in_b2 <<< 3) + in_b2;
  assign a_l5 = in_phi0f - (in_b2 <<< 6) - (in_b2 <<< 4) - (in_b2 <<< 3);
  assign a_l6 = in_phi0f - (in_b2 <<< 7) + (in_b2 <<< 4) + (in_b2 <<< 2);
  assign t_r1 = in_tan_lambda * $signed({1'b0, in_r1});

  assign fit_enable = advance & in_keep;

  dts_clock_gate u_fit_gate (
    .clk(clk),
    .enable(fit_enable),
    .test_enable(scan_en),
    .gated_clk(fit_clock)
  );

  always_ff @(posedge fit_clock) begin
    fit_c <= c;
    fit_a_l1 <= a_l1;
    fit_a_l5 <= a_l5;
    fit_a_l6 <= a_l6;
    fit_t_r1 <= t_r1;
    fit_t <= in_tan_lambda;
    fit_z1 <= in_z1;
  end

  // stage 2: curvature terms and z
  assign c_recip_l1 = (fit_c <<< 11) + (fit_c <<< 9) + (fit_c <<< 8) + (fit_c <<< 5) + fit_c;
  assign c_recip_l5 = (fit_c <<< 9) + (fit_c <<< 8) - (fit_c <<< 5) + (fit_c <<< 3);
  assign c_recip_l6 = (fit_c <<< 9) + (fit_c <<< 6) + (fit_c <<< 5) - (fit_c <<< 1);
  assign z0f = (fit_z1 <<< 8) - fit_t_r1;
  assign zf_l1 = (fit_z1 <<< 8) - fit_t_r1 + (fit_t <<< 4) + (fit_t <<< 3) - fit_t;
  assign zf_l5 = (fit_z1 <<< 8) - fit_t_r1 + (fit_t <<< 6) + (fit_t <<< 4) + (fit_t <<< 3);
  assign zf_l6 = (fit_z1 <<< 8) - fit_t_r1 + (fit_t <<< 7) - (fit_t <<< 4) - (fit_t <<< 2);

  assign term_enable = advance & keep_valid;

  dts_clock_gate u_term_gate (
    .clk(clk),
    .enable(term_enable),
    .test_enable(scan_en),
    .gated_clk(term_clock)
  );

  always_ff @(posedge term_clock) begin
    term_q_l1 <= c_recip_l1[35:8];
    term_q_l5 <= c_recip_l5[35:8];
    term_q_l6 <= c_recip_l6[35:8];
    term_a_l1 <= fit_a_l1;
    term_a_l5 <= fit_a_l5;
    term_a_l6 <= fit_a_l6;
    term_z0 <= z0f[21:6];
    term_z_l1 <= zf_l1[21:8];
    term_z_l5 <= zf_l5[21:8];
    term_z_l6 <= zf_l6[21:8];
    term_t <= fit_t;
  end

  // stage 3: projections and saturation
  assign pf_l1 = term_a_l1 - term_q_l1;
  assign pf_l5 = term_a_l5 - term_q_l5;
  assign pf_l6 = term_a_l6 - term_q_l6;
  assign phi_clamp_l1 = pf_l1[31:21] != {11{pf_l1[31]}};
  assign phi_clamp_l5 = pf_l5[31:21] != {11{pf_l5[31]}};
  assign phi_clamp_l6 = pf_l6[31:21] != {11{pf_l6[31]}};
  assign z_clamp_l1 = term_z_l1[13:7] != {7{term_z_l1[13]}};
  assign z_clamp_l5 = term_z_l5[13:7] != {7{term_z_l5[13]}};
  assign z_clamp_l6 = term_z_l6[13:7] != {7{term_z_l6[13]}};
  assign z0_clamp = term_z0[15:11] != {5{term_z0[15]}};

  assign out_enable = advance & pass_valid;

  dts_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_tan_lambda <= term_t;
    out_z0 <= z0_clamp ? {term_z0[15], {11{~term_z0[15]}}} : term_z0[11:0];
    out_phi_l1 <= phi_clamp_l1 ? {pf_l1[31], {13{~pf_l1[31]}}} : pf_l1[21:8];
    out_z_l1 <= z_clamp_l1 ? {term_z_l1[13], {7{~term_z_l1[13]}}} : term_z_l1[7:0];
    out_phi_l5 <= phi_clamp_l5 ? {pf_l5[31], {13{~pf_l5[31]}}} : pf_l5[21:8];
    out_z_l5 <= z_clamp_l5 ? {term_z_l5[13], {7{~term_z_l5[13]}}} : term_z_l5[7:0];
    out_phi_l6 <= phi_clamp_l6 ? {pf_l6[31], {13{~pf_l6[31]}}} : pf_l6[21:8];
    out_z_l6 <= z_clamp_l6 ? {term_z_l6[13], {7{~term_z_l6[13]}}} : term_z_l6[7:0];
    out_saturated <= {phi_clamp_l6 | z_clamp_l6, phi_clamp_l5 | z_clamp_l5, phi_clamp_l1 | z_clamp_l1};
  end

endmodule
