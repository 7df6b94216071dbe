module dts_link_merge
  import dts_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          column_valid,
  input  logic [2*SEED_W-1:0] column_data,
  input  logic [1:0]          column_urgent,
  output logic [1:0]          column_credit,
  output logic                merge_valid,
  output logic [SEED_W-1:0]   merge_data,
  input  logic                merge_ready
);

  // reset pipeline end for this unit
  logic reset_n;

  dts_reset_pipe u_reset_pipe (
    .clk      (clk),
    .rst_in_n (rst_n),
    .stage_n  (),
    .rst_n    (reset_n)
  );

  logic [1:0] head_valid;
  logic [SEED_W-1:0] head_data [2];
  logic [1:0] grant;
  logic [1:0] urgent;
  logic take_first;
  logic favour_second;
  logic load;
  logic merge_clk;

  // column fifos, written straight from the far column registers
  for (genvar c = 0; c < 2; c++) begin : g_column
    dts_leaf_fifo #(
      .WIDTH (SEED_W),
      .DEPTH (LINK_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .push       (column_valid[c]),
      .push_data  (column_data[c*SEED_W +: SEED_W]),
      .pop        (grant[c]),
      .head_valid (head_valid[c]),
      .head_data  (head_data[c]),
      .credit     (column_credit[c])
    );
  end

  assign load = !merge_valid || merge_ready;

  // round-robin between the two columns, a column with a tile backlog first
  assign take_first = head_valid[0] && (!head_valid[1] || (urgent[0] && !urgent[1])
                      || (urgent[0] == urgent[1] && !favour_second));
  assign grant[0] = load && take_first;
  assign grant[1] = load && head_valid[1] && !take_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      favour_second <= 1'b0;
      merge_valid <= 1'b0;
      urgent <= '0;
    end else begin
      urgent <= column_urgent;
      if (|grant) begin
        favour_second <= grant[0];
      end
      if (load) begin
        merge_valid <= |head_valid;
      end
    end
  end

  // link merge register
  dts_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= grant[0] ? head_data[0] : head_data[1];
  end

endmodule
