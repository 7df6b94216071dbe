module dts_tile_config
  import dts_pkg::*;
#(
  localparam int COUNT_W = $clog2(BUDGET + 1)
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [5:0]         address,
  input  logic [31:0]        write_data,
  output logic [31:0]        read_data,
  output logic [31:0][31:0]  window,
  output logic [13:0]        cut_curvature,
  output logic [11:0]        cut_impact,
  input  logic [2:0]         drop_l2,
  input  logic [2:0]         drop_l3,
  input  logic [2:0]         drop_l4,
  input  logic               truncate,
  input  logic               abort,
  input  logic               freeze,
  input  logic               end_report,
  input  logic [COUNT_W-1:0] end_count,
  input  logic               abort_report,
  input  logic [COUNT_W-1:0] abort_count
);

  localparam int WORDS = CFG_CUT_IMPACT + 1;

  logic [WORDS-1:0] selected;
  logic [31:0]      window_data;
  logic [15:0]      drop_l2_count;
  logic [15:0]      drop_l3_count;
  logic [15:0]      drop_l4_count;
  logic [15:0]      truncated_count;
  logic [15:0]      aborted_count;
  logic [15:0]      freeze_count;
  logic [15:0]      triplets_min;
  logic [15:0]      triplets_last;
  logic [15:0]      end_min;
  logic [15:0]      abort_min;
  logic             triplets_enable;
  logic [31:0]      read_next;

  always_comb begin
    for (int n = 0; n < WORDS; n++) begin
      selected[n] = write && (address == 6'(n));
    end
  end

  // The reset value is merged into the shared write data, so the 32 entries need no
  // reset gates of their own.
  assign window_data = reset_n ? write_data : WINDOW_RESET;

  // window table, written copy
  for (genvar n = 0; n < 32; n++) begin : g_window
    logic window_clk;

    dts_clock_gate u_window_gate (
      .clk        (clk),
      .enable     (selected[CFG_WINDOW + n] || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window[n] <= window_data;
    end
  end

  // cuts, written copy
  logic curvature_clk;
  logic impact_clk;

  dts_clock_gate u_curvature_gate (
    .clk        (clk),
    .enable     (selected[CFG_CUT_CURVATURE] || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (curvature_clk)
  );

  always_ff @(posedge curvature_clk) begin
    cut_curvature <= reset_n ? write_data[13:0] : CUT_CURVATURE_RESET;
  end

  dts_clock_gate u_impact_gate (
    .clk        (clk),
    .enable     (selected[CFG_CUT_IMPACT] || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (impact_clk)
  );

  always_ff @(posedge impact_clk) begin
    cut_impact <= reset_n ? write_data[11:0] : CUT_IMPACT_RESET;
  end

  // counters
  dts_saturating_counter #(
    .STEP_W(3)
  ) u_drop_l2 (
    .clk    (clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear  (selected[CFG_DROP_L2]),
    .step   (drop_l2),
    .count  (drop_l2_count)
  );

  dts_saturating_counter #(
    .STEP_W(3)
  ) u_drop_l3 (
    .clk    (clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear  (selected[CFG_DROP_L3]),
    .step   (drop_l3),
    .count  (drop_l3_count)
  );

  dts_saturating_counter #(
    .STEP_W(3)
  ) u_drop_l4 (
    .clk    (clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear  (selected[CFG_DROP_L4]),
    .step   (drop_l4),
    .count  (drop_l4_count)
  );

  dts_saturating_counter u_truncated (
    .clk    (clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear  (selected[CFG_TRUNCATED]),
    .step   (truncate),
    .count  (truncated_count)
  );

  dts_saturating_counter u_aborted (
    .clk    (clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear  (selected[CFG_ABORTED]),
    .step   (abort),
    .count  (aborted_count)
  );

  dts_saturating_counter u_freeze_cycles (
    .clk    (clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear  (selected[CFG_FREEZE_CYCLES]),
    .step   (freeze),
    .count  (freeze_count)
  );

  // Two events can end in one cycle, one through its end mark and the other by an abort.
  // The abort is taken as the later one.
  always_comb begin
    end_min = triplets_min;
    if (end_report && (16'(end_count) < triplets_min)) begin
      end_min = 16'(end_count);
    end
    abort_min = end_min;
    if (abort_report && (16'(abort_count) < end_min)) begin
      abort_min = 16'(abort_count);
    end
    triplets_enable = end_report || abort_report || selected[CFG_TRIPLETS_MIN] || !reset_n;
  end

  logic triplets_clk;

  dts_clock_gate u_triplets_gate (
    .clk        (clk),
    .enable     (triplets_enable),
    .test_enable(scan_en),
    .gated_clk  (triplets_clk)
  );

  always_ff @(posedge triplets_clk) begin
    if (!reset_n) begin
      triplets_min <= 16'hffff;
      triplets_last <= '0;
    end else begin
      triplets_min <= selected[CFG_TRIPLETS_MIN] ? 16'hffff : abort_min;
      if (abort_report) begin
        triplets_last <= 16'(abort_count);
      end else if (end_report) begin
        triplets_last <= 16'(end_count);
      end
    end
  end

  // read data of the word selected in the previous cycle
  always_comb begin
    read_next = '0;
    if (address < 6'd32) begin
      read_next = window[address[4:0]];
    end else begin
      case (address)
        6'(CFG_DROP_L2): read_next = {16'd0, drop_l2_count};
        6'(CFG_DROP_L3): read_next = {16'd0, drop_l3_count};
        6'(CFG_DROP_L4): read_next = {16'd0, drop_l4_count};
        6'(CFG_TRUNCATED): read_next = {16'd0, truncated_count};
        6'(CFG_ABORTED): read_next = {16'd0, aborted_count};
        6'(CFG_FREEZE_CYCLES): read_next = {16'd0, freeze_count};
        6'(CFG_TRIPLETS_MIN): read_next = {16'd0, triplets_min};
        6'(CFG_TRIPLETS_LAST): read_next = {16'd0, triplets_last};
        6'(CFG_CUT_CURVATURE): read_next = {18'd0, cut_curvature};
        6'(CFG_CUT_IMPACT): read_next = {20'd0, cut_impact};
        default: read_next = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_next;
  end

endmodule
