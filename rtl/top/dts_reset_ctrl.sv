module dts_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic tile_rst_n,
  output logic top_rst_n,
  output logic apb_rst_n
);

  logic compute_sync_n;

  dts_sync u_compute_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (compute_sync_n)
  );

  // the tiles register their reset once inside, so the top takes one stage more
  // and both leave reset in the same cycle
  always_ff @(posedge clk) begin
    tile_rst_n <= compute_sync_n;
    top_rst_n <= tile_rst_n;
  end

  dts_sync u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

endmodule
