module dts_priority_encoder #(
  parameter int STUB_DEPTH = 8
) (
  input  logic [STUB_DEPTH-1:0][STUB_DEPTH-1:0] candidate,
  output logic                                  any,
  output logic                                  more,
  output logic [STUB_DEPTH-1:0]                 middle_select,
  output logic [STUB_DEPTH-1:0]                 outer_select,
  output logic [STUB_DEPTH-1:0][STUB_DEPTH-1:0] remaining
);

  localparam int LEVELS = $clog2(STUB_DEPTH);
  localparam int TREE_LEVELS = $clog2(STUB_DEPTH * STUB_DEPTH);
  localparam int TREE = 1 << TREE_LEVELS;

  logic [STUB_DEPTH-1:0]                 row_any;
  logic [STUB_DEPTH-1:0]                 rows_below;
  logic [STUB_DEPTH-1:0][STUB_DEPTH-1:0] columns_below;
  logic [STUB_DEPTH-1:0]                 first_row;
  logic [STUB_DEPTH-1:0][STUB_DEPTH-1:0] row_pick;
  logic [TREE-1:0]                       tree_any;
  logic [TREE-1:0]                       tree_more;

  function automatic logic [STUB_DEPTH-1:0] prefix_below(input logic [STUB_DEPTH-1:0] bits);
    logic [STUB_DEPTH-1:0] span;
    span = {bits[STUB_DEPTH-2:0], 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      span = span | (span << (1 << level));
    end
    return span;
  endfunction

  always_comb begin
    for (int j = 0; j < STUB_DEPTH; j++) begin
      row_any[j] = |candidate[j];
      columns_below[j] = prefix_below(candidate[j]);
    end
    rows_below = prefix_below(row_any);
  end

  // at least one and at least two candidates, as a balanced tree because both steer the
  // matrix load in the same cycle
  always_comb begin
    tree_any = TREE'(candidate);
    tree_more = '0;
    for (int level = 1; level <= TREE_LEVELS; level++) begin
      for (int n = 0; n < TREE / 2; n++) begin
        if (n < (TREE >> level)) begin
          tree_more[n] = tree_more[2 * n] || tree_more[2 * n + 1] || (tree_any[2 * n] && tree_any[2 * n + 1]);
          tree_any[n] = tree_any[2 * n] || tree_any[2 * n + 1];
        end
      end
    end
    any = tree_any[0];
    more = tree_more[0];
  end

  // pick and what is left
  for (genvar j = 0; j < STUB_DEPTH; j++) begin : g_row
    assign first_row[j] = row_any[j] && !rows_below[j];
    assign remaining[j] = candidate[j] & (columns_below[j] | {STUB_DEPTH{rows_below[j]}});
    assign row_pick[j] = candidate[j] & ~columns_below[j] & {STUB_DEPTH{first_row[j]}};
  end

  always_comb begin
    outer_select = '0;
    for (int j = 0; j < STUB_DEPTH; j++) begin
      outer_select = outer_select | row_pick[j];
    end
  end

  assign middle_select = first_row;

endmodule
