module dts_saturating_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [15:0]       count
);

  logic [STEP_W-1:0] step_q;
  logic [16:0]       sum;
  logic              count_clk;

  // The step is registered first, so that the count adder starts a fresh cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_q <= '0;
    end else begin
      step_q <= step;
    end
  end

  assign sum = {1'b0, count} + 17'(step_q);

  dts_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (clear || (step_q != '0) || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  // a clear wins over a step in the same cycle
  always_ff @(posedge count_clk) begin
    if (!reset_n || clear) begin
      count <= '0;
    end else begin
      count <= sum[16] ? 16'hffff : sum[15:0];
    end
  end

endmodule
