module dts_sector_decode
  import dts_pkg::*;
(
  input  logic [13:0]      phi,
  input  logic [13:0]      lower_bound [TILES],
  input  logic [13:0]      upper_bound [TILES],
  output logic [TILES-1:0] hit
);

  logic [13:0] position;
  logic [TILES-1:0] above_lower;
  logic [TILES-1:0] below_upper;

  // phi + 8192 on 14 bits flips the sign bit
  assign position = {~phi[13], phi[12:0]};

  // the outer edges of the nonant have no overlap, so tile 0 has no lower bound
  // and tile 11 no upper bound
  for (genvar t = 0; t < TILES; t++) begin : g_sector
    if (t == 0) begin : g_first
      assign above_lower[t] = 1'b1;
    end else begin : g_lower
      assign above_lower[t] = position >= lower_bound[t];
    end

    if (t == TILES - 1) begin : g_last
      assign below_upper[t] = 1'b1;
    end else begin : g_upper
      assign below_upper[t] = position < upper_bound[t];
    end
  end

  assign hit = above_lower & below_upper;

endmodule
