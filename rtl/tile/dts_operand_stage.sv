module dts_operand_stage #(
  parameter int STUB_DEPTH = 8
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic                                  advance,
  input  logic                                  start,
  input  logic                                  start_bank,
  input  logic                                  abort,
  input  logic                                  abort_bank,
  input  logic [13:0]                           cut_curvature,
  input  logic [11:0]                           cut_impact,
  input  logic [1:0][3:0]                       event_number,
  input  logic                                  issue_valid,
  input  logic                                  issue_end,
  input  logic                                  issue_bank,
  input  logic [1:0][STUB_DEPTH-1:0]            inner_select,
  input  logic [1:0][STUB_DEPTH-1:0]            middle_select,
  input  logic [1:0][STUB_DEPTH-1:0]            outer_select,
  input  logic [1:0][STUB_DEPTH-1:0][35:0]      inner_entry,
  input  logic [1:0][STUB_DEPTH-1:0][28:0]      middle_entry,
  input  logic [1:0][STUB_DEPTH-1:0][28:0]      outer_entry,
  output logic                                  out_valid,
  output logic [35:0]                           out_inner,
  output logic [28:0]                           out_middle,
  output logic [28:0]                           out_outer,
  output logic [3:0]                            out_index1,
  output logic [3:0]                            out_index2,
  output logic [3:0]                            out_index3,
  output logic [3:0]                            out_event,
  output logic [13:0]                           out_cut_curvature,
  output logic [11:0]                           out_cut_impact,
  output logic                                  leaving,
  output logic                                  leaving_bank,
  output logic                                  held,
  output logic                                  drained
);

  logic                          take;
  logic                          out_end;
  logic                          out_live;
  logic                          out_bank;
  logic [1:0][13:0]              bank_cut_curvature;
  logic [1:0][11:0]              bank_cut_impact;
  logic [2*STUB_DEPTH-1:0][35:0] inner_term;
  logic [2*STUB_DEPTH-1:0][28:0] middle_term;
  logic [2*STUB_DEPTH-1:0][28:0] outer_term;
  logic [35:0]                   inner_data;
  logic [28:0]                   middle_data;
  logic [28:0]                   outer_data;
  logic [3:0]                    inner_index;
  logic [3:0]                    middle_index;
  logic [3:0]                    outer_index;
  logic [STUB_DEPTH-1:0]         inner_one_hot;
  logic [STUB_DEPTH-1:0]         middle_one_hot;
  logic [STUB_DEPTH-1:0]         outer_one_hot;

  // cuts of each bank's event, taken when its enumeration starts
  for (genvar b = 0; b < 2; b++) begin : g_cut
    logic cut_clk;

    dts_clock_gate u_cut_gate (
      .clk        (clk),
      .enable     (start && (start_bank == 1'(b))),
      .test_enable(scan_en),
      .gated_clk  (cut_clk)
    );

    always_ff @(posedge cut_clk) begin
      bank_cut_curvature[b] <= cut_curvature;
      bank_cut_impact[b] <= cut_impact;
    end
  end

  // stub reads by one-hot select
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < STUB_DEPTH; e++) begin : g_entry
      assign inner_term[b * STUB_DEPTH + e] = inner_entry[b][e] & {36{inner_select[b][e]}};
      assign middle_term[b * STUB_DEPTH + e] = middle_entry[b][e] & {29{middle_select[b][e]}};
      assign outer_term[b * STUB_DEPTH + e] = outer_entry[b][e] & {29{outer_select[b][e]}};
    end
  end

  always_comb begin
    inner_data = '0;
    middle_data = '0;
    outer_data = '0;
    for (int n = 0; n < 2 * STUB_DEPTH; n++) begin
      inner_data = inner_data | inner_term[n];
      middle_data = middle_data | middle_term[n];
      outer_data = outer_data | outer_term[n];
    end
  end

  // indices for the seed
  always_comb begin
    inner_one_hot = inner_select[0] | inner_select[1];
    middle_one_hot = middle_select[0] | middle_select[1];
    outer_one_hot = outer_select[0] | outer_select[1];
    inner_index = '0;
    middle_index = '0;
    outer_index = '0;
    for (int e = 0; e < STUB_DEPTH; e++) begin
      inner_index = inner_index | (4'(e) & {4{inner_one_hot[e]}});
      middle_index = middle_index | (4'(e) & {4{middle_one_hot[e]}});
      outer_index = outer_index | (4'(e) & {4{outer_one_hot[e]}});
    end
  end

  // A triplet still in the issue register holds only indices, so an abort of its bank drops it.
  assign take = issue_valid && !(abort && (abort_bank == issue_bank));

  logic data_clk;

  dts_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (advance && take),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_inner <= inner_data;
    out_middle <= middle_data;
    out_outer <= outer_data;
    out_index1 <= inner_index;
    out_index2 <= middle_index;
    out_index3 <= outer_index;
    out_event <= event_number[issue_bank];
    out_cut_curvature <= bank_cut_curvature[issue_bank];
    out_cut_impact <= bank_cut_impact[issue_bank];
  end

  // A triplet in the output register already holds its stubs and goes on after an abort,
  // also while the pipeline is frozen. It counts for the aborted event in the abort's
  // cycle (held), and not again when it leaves, and its end mark is dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_live <= 1'b0;
    end else if (advance) begin
      out_valid <= take;
      out_end <= issue_end && !(abort && (abort_bank == issue_bank));
      out_live <= take;
      out_bank <= issue_bank;
    end else if (abort && (abort_bank == out_bank)) begin
      out_end <= 1'b0;
      out_live <= 1'b0;
    end
  end

  assign leaving = advance && out_valid && out_live;
  assign held = out_valid && out_live;
  assign leaving_bank = out_bank;
  assign drained = advance && out_end && !(abort && (abort_bank == out_bank));

endmodule
