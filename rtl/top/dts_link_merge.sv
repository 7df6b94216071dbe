module dts_link_merge
  import dts_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          column_valid,
  input  logic [2*SEED_W-1:0] column_data,
  output logic [1:0]          column_ready,
  output logic                merge_valid,
  output logic [SEED_W-1:0]   merge_data,
  input  logic                merge_ready
);

  logic [1:0] held_valid;
  logic [SEED_W-1:0] held_data [2];
  logic [1:0] held_clk;
  logic [1:0] arrive;
  logic [1:0] offer;
  logic [1:0] grant;
  logic favour_second;
  logic load;
  logic merge_clk;

  // a column sends while its held entry is empty, so this ready is a register
  assign column_ready = ~held_valid;
  assign arrive = column_valid & ~held_valid;
  assign offer = held_valid | arrive;
  assign load = !merge_valid || merge_ready;

  // round-robin between the two columns
  assign grant[0] = load && offer[0] && (!offer[1] || !favour_second);
  assign grant[1] = load && offer[1] && (!offer[0] || favour_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      favour_second <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      held_valid <= offer & ~grant;
      if (|grant) begin
        favour_second <= grant[0];
      end
      if (load) begin
        merge_valid <= |offer;
      end
    end
  end

  // held entries catch a seed that arrives while the other column is served
  for (genvar c = 0; c < 2; c++) begin : g_held
    dts_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive[c] && !grant[c]),
      .test_enable (scan_en),
      .gated_clk   (held_clk[c])
    );

    logic [SEED_W-1:0] stored;

    always_ff @(posedge held_clk[c]) begin
      stored <= column_data[c*SEED_W +: SEED_W];
    end

    assign held_data[c] = stored;
  end

  // link merge register
  dts_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (grant[0]) begin
      merge_data <= held_valid[0] ? held_data[0] : column_data[SEED_W-1:0];
    end else begin
      merge_data <= held_valid[1] ? held_data[1] : column_data[2*SEED_W-1:SEED_W];
    end
  end

endmodule
