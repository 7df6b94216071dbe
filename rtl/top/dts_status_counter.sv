module dts_status_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic counter_clk;
  logic counter_enable;

  // the reset term keeps the gate open so the synchronous reset reaches the flops
  assign counter_enable = !rst_n || clear || (increment && !(&count));

  dts_clock_gate u_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
