module dts_triplet_count
  import dts_pkg::*;
#(
  localparam int COUNT_W = $clog2(BUDGET + 1)
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               leaving,
  input  logic               leaving_bank,
  input  logic               held,
  input  logic               drained,
  input  logic               abort,
  input  logic               abort_bank,
  output logic               end_report,
  output logic [COUNT_W-1:0] end_count,
  output logic               abort_report,
  output logic [COUNT_W-1:0] abort_count
);

  logic [1:0][COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!reset_n) begin
        count[b] <= '0;
      end else if ((drained && (leaving_bank == 1'(b))) || (abort && (abort_bank == 1'(b)))) begin
        count[b] <= '0;
      end else if (leaving && (leaving_bank == 1'(b))) begin
        count[b] <= count[b] + 1'b1;
      end
    end
  end

  // Counts of ended events are registered once, which takes the count adders out of the
  // path into TRIPLETS_MIN. The end mark leaves with the event's last triplet, if it has one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_report <= 1'b0;
      abort_report <= 1'b0;
    end else begin
      end_report <= drained;
      abort_report <= abort;
    end
  end

  logic report_clk;

  dts_clock_gate u_report_gate (
    .clk        (clk),
    .enable     (drained || abort),
    .test_enable(scan_en),
    .gated_clk  (report_clk)
  );

  always_ff @(posedge report_clk) begin
    end_count <= count[leaving_bank] + COUNT_W'(leaving);
    // A live triplet of the aborted event in the operand stage's output register becomes a
    // seed, whether it leaves in this cycle or after a freeze, so it counts here.
    abort_count <= count[abort_bank] + COUNT_W'(held && (leaving_bank == abort_bank));
  end

endmodule
