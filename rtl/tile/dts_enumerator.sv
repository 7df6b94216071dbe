module dts_enumerator
  import dts_pkg::*;
#(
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
  output logic                                  idle,
  output logic                                  finish,
  output logic                                  truncate,
  input  logic [31:0][31:0]                     window_written,
  input  logic [1:0][STUB_DEPTH-1:0][13:0]      inner_phi,
  input  logic [1:0][STUB_DEPTH-1:0][4:0]       inner_window,
  input  logic [1:0][STUB_DEPTH-1:0]            inner_valid,
  input  logic [1:0][STUB_DEPTH-1:0][13:0]      middle_phi,
  input  logic [1:0][STUB_DEPTH-1:0]            middle_valid,
  input  logic [1:0][STUB_DEPTH-1:0][13:0]      outer_phi,
  input  logic [1:0][STUB_DEPTH-1:0]            outer_valid,
  output logic                                  issue_valid,
  output logic                                  issue_end,
  output logic                                  issue_bank,
  output logic [1:0][STUB_DEPTH-1:0]            inner_select,
  output logic [1:0][STUB_DEPTH-1:0]            middle_select,
  output logic [1:0][STUB_DEPTH-1:0]            outer_select
);

  localparam int SLOT_W = $clog2(STUB_DEPTH);
  localparam int COUNT_W = $clog2(BUDGET + 1);

  // event control
  logic               active;
  logic               bank;
  logic               scan;
  logic               fed_all;
  logic [SLOT_W-1:0]  next_inner;
  logic [COUNT_W-1:0] issued;
  logic               kill;

  // inner stub stage
  logic                          inner_load;
  logic                          inner_read_bank;
  logic                          inner_stage_valid;
  logic                          inner_stage_last;
  logic                          inner_stage_phantom;
  logic [SLOT_W-1:0]             inner_stage_index;
  logic [13:0]                   inner_stage_phi;
  logic [31:0]                   inner_stage_window;
  logic [1:0][STUB_DEPTH-1:0]    inner_more;
  logic [1:0][STUB_DEPTH-1:0]    inner_read;
  logic [2*STUB_DEPTH-1:0][13:0] inner_read_phi_term;
  logic [2*STUB_DEPTH-1:0][4:0]  inner_read_window_term;
  logic [13:0]                   inner_read_phi;
  logic [4:0]                    inner_read_window;
  logic                          inner_read_last;
  logic                          inner_read_phantom;

  // The bank select of the middle and outer stubs would load one flop with every phi bit
  // of both layers, so it is kept as one enable flop per entry, taken at the start.
  logic [1:0][STUB_DEPTH-1:0]  middle_enable;
  logic [1:0][STUB_DEPTH-1:0]  outer_enable;
  logic [STUB_DEPTH-1:0][13:0] middle_phi_event;
  logic [STUB_DEPTH-1:0]       middle_valid_event;
  logic [STUB_DEPTH-1:0][13:0] outer_phi_event;
  logic [STUB_DEPTH-1:0]       outer_valid_event;

  // window stage
  logic [31:0][31:0]           window_active;
  logic [31:0]                 window;
  logic signed [14:0]          pair_low;
  logic signed [14:0]          pair_high;
  logic [7:0]                  half;
  logic                        window_take;
  logic                        window_stage_valid;
  logic                        window_stage_last;
  logic [SLOT_W-1:0]           window_stage_index;
  logic [STUB_DEPTH-1:0]       pair_ok;
  logic [STUB_DEPTH-1:0][13:0] lower;
  logic [STUB_DEPTH-1:0][13:0] upper;
  logic [STUB_DEPTH-1:0]       pair_ok_next;
  logic [STUB_DEPTH-1:0][13:0] lower_next;
  logic [STUB_DEPTH-1:0][13:0] upper_next;

  // matrix stage
  logic [STUB_DEPTH-1:0][STUB_DEPTH-1:0] candidate_next;
  logic [STUB_DEPTH-1:0][STUB_DEPTH-1:0] candidate;
  logic [STUB_DEPTH-1:0][STUB_DEPTH-1:0] remaining;
  logic                                  matrix_valid;
  logic                                  matrix_last;
  logic [SLOT_W-1:0]                     matrix_index;
  logic                                  any;
  logic                                  more;
  logic [STUB_DEPTH-1:0]                 pick_middle;
  logic [STUB_DEPTH-1:0]                 pick_outer;
  logic                                  consume;
  logic                                  issue;
  logic                                  budget_reached;
  logic                                  scan_set;
  logic                                  matrix_load;
  logic                                  matrix_update;

  assign idle = !active;
  assign kill = abort && active && (abort_bank == bank);

  // inner stub read
  always_comb begin
    inner_read_bank = active ? bank : start_bank;
    window_take = inner_stage_valid && (!window_stage_valid || consume);
    inner_load = advance && !kill && (start || (active && !fed_all && (!inner_stage_valid || window_take)));
  end

  logic inner_clk;

  dts_clock_gate u_inner_gate (
    .clk        (clk),
    .enable     (inner_load),
    .test_enable(scan_en),
    .gated_clk  (inner_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_inner_bank
    assign inner_more[b] = {1'b0, inner_valid[b][STUB_DEPTH-1:1]};
    for (genvar i = 0; i < STUB_DEPTH; i++) begin : g_inner
      assign inner_read[b][i] = (inner_read_bank == 1'(b)) && (next_inner == SLOT_W'(i));
      assign inner_read_phi_term[b * STUB_DEPTH + i] = inner_phi[b][i] & {14{inner_read[b][i]}};
      assign inner_read_window_term[b * STUB_DEPTH + i] = inner_window[b][i] & {5{inner_read[b][i]}};
    end
  end

  always_comb begin
    inner_read_phi = '0;
    inner_read_window = '0;
    for (int n = 0; n < 2 * STUB_DEPTH; n++) begin
      inner_read_phi = inner_read_phi | inner_read_phi_term[n];
      inner_read_window = inner_read_window | inner_read_window_term[n];
    end
    inner_read_last = |(inner_read & ~inner_more);
    inner_read_phantom = |(inner_read & ~inner_valid);
  end

  // The window entry is kept one-hot so that the 32-entry lookup in the next stage is a
  // single AND-OR level.
  always_ff @(posedge inner_clk) begin
    inner_stage_phi <= inner_read_phi;
    inner_stage_window <= 32'(1) << inner_read_window;
    inner_stage_index <= next_inner;
    inner_stage_last <= inner_read_last;
    inner_stage_phantom <= inner_read_phantom;
  end

  // copies taken at the start of an event
  logic start_clk;

  dts_clock_gate u_start_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    bank <= start_bank;
    window_active <= window_written;
    for (int b = 0; b < 2; b++) begin
      middle_enable[b] <= middle_valid[b] & {STUB_DEPTH{start_bank == 1'(b)}};
      outer_enable[b] <= outer_valid[b] & {STUB_DEPTH{start_bank == 1'(b)}};
    end
  end

  // stubs of the event being enumerated
  always_comb begin
    for (int e = 0; e < STUB_DEPTH; e++) begin
      middle_phi_event[e] = (middle_phi[0][e] & {14{middle_enable[0][e]}}) | (middle_phi[1][e] & {14{middle_enable[1][e]}});
      middle_valid_event[e] = middle_enable[0][e] || middle_enable[1][e];
      outer_phi_event[e] = (outer_phi[0][e] & {14{outer_enable[0][e]}}) | (outer_phi[1][e] & {14{outer_enable[1][e]}});
      outer_valid_event[e] = outer_enable[0][e] || outer_enable[1][e];
    end
  end

  // window of the current inner stub
  always_comb begin
    window = '0;
    for (int n = 0; n < 32; n++) begin
      window = window | (window_active[n] & {32{inner_stage_window[n]}});
    end
  end

  assign pair_low = 15'(signed'(window[11:0]));
  assign pair_high = 15'(signed'(window[23:12]));
  assign half = window[31:24];

  // Bounds of each middle stub. The window arrives late in the cycle, so only the low eight
  // bits of the third-layer bounds wait for it, and their upper bits and range flags are
  // chosen from values prepared without it.
  for (genvar j = 0; j < STUB_DEPTH; j++) begin : g_bounds
    logic signed [14:0] difference;
    logic signed [16:0] centre;
    logic signed [8:0]  base;
    logic signed [8:0]  base_less;
    logic signed [8:0]  base_more;
    logic [8:0]         low_sum;
    logic [8:0]         high_sum;
    logic [5:0]         low_top;
    logic [5:0]         high_top;
    logic               low_under;
    logic               low_over;
    logic               high_under;
    logic               high_over;

    assign difference = 15'(signed'(middle_phi_event[j])) - 15'(signed'(inner_stage_phi));
    assign centre = 17'(signed'({middle_phi_event[j], 1'b0})) - 17'(signed'(inner_stage_phi));
    assign base = centre[16:8];
    assign base_less = base - 9'sd1;
    assign base_more = base + 9'sd1;
    assign low_sum = {1'b0, centre[7:0]} - {1'b0, half};
    assign high_sum = {1'b0, centre[7:0]} + {1'b0, half};
    assign low_top = low_sum[8] ? base_less[5:0] : base[5:0];
    assign high_top = high_sum[8] ? base_more[5:0] : base[5:0];

    // bounds outside the phi range
    assign low_under = low_sum[8] ? (base_less < -9'sd32) : (base < -9'sd32);
    assign low_over = low_sum[8] ? (base_less > 9'sd31) : (base > 9'sd31);
    assign high_under = high_sum[8] ? (base_more < -9'sd32) : (base < -9'sd32);
    assign high_over = high_sum[8] ? (base_more > 9'sd31) : (base > 9'sd31);

    assign pair_ok_next[j] = middle_valid_event[j]
                             && !inner_stage_phantom
                             && (difference >= pair_low)
                             && (difference <= pair_high)
                             && !low_over
                             && !high_under;
    assign lower_next[j] = low_under ? 14'h2000 : {low_top, low_sum[7:0]};
    assign upper_next[j] = high_over ? 14'h1fff : {high_top, high_sum[7:0]};
  end

  logic window_stage_clk;

  dts_clock_gate u_window_stage_gate (
    .clk        (clk),
    .enable     (advance && window_take),
    .test_enable(scan_en),
    .gated_clk  (window_stage_clk)
  );

  always_ff @(posedge window_stage_clk) begin
    pair_ok <= pair_ok_next;
    lower <= lower_next;
    upper <= upper_next;
    window_stage_index <= inner_stage_index;
    window_stage_last <= inner_stage_last;
  end

  // third-layer compare matrix
  dts_pair_matrix #(
    .STUB_DEPTH(STUB_DEPTH)
  ) u_pair_matrix (
    .pair_ok    (pair_ok),
    .lower      (lower),
    .upper      (upper),
    .outer_phi  (outer_phi_event),
    .outer_valid(outer_valid_event),
    .candidate  (candidate_next)
  );

  dts_priority_encoder #(
    .STUB_DEPTH(STUB_DEPTH)
  ) u_priority_encoder (
    .candidate    (candidate),
    .any          (any),
    .more         (more),
    .middle_select(pick_middle),
    .outer_select (pick_outer),
    .remaining    (remaining)
  );

  // walk of the current inner stub
  always_comb begin
    consume = 1'b0;
    issue = 1'b0;
    finish = 1'b0;
    truncate = 1'b0;
    scan_set = 1'b0;
    budget_reached = issued == COUNT_W'(BUDGET - 1);
    if (!matrix_valid) begin
      consume = 1'b1;
    end else if (scan) begin
      if (any) begin
        finish = 1'b1;
        truncate = 1'b1;
      end else if (matrix_last) begin
        finish = 1'b1;
      end else begin
        consume = 1'b1;
      end
    end else if (any) begin
      issue = 1'b1;
      if (more) begin
        finish = budget_reached;
        truncate = budget_reached;
      end else if (matrix_last) begin
        finish = 1'b1;
      end else begin
        consume = 1'b1;
        scan_set = budget_reached;
      end
    end else if (matrix_last) begin
      finish = 1'b1;
    end else begin
      consume = 1'b1;
    end
    if (!advance || !active || kill) begin
      consume = 1'b0;
      issue = 1'b0;
      finish = 1'b0;
      truncate = 1'b0;
      scan_set = 1'b0;
    end
    matrix_load = consume && window_stage_valid;
    matrix_update = matrix_load || (issue && more);
  end

  logic matrix_clk;

  dts_clock_gate u_matrix_gate (
    .clk        (clk),
    .enable     (matrix_update),
    .test_enable(scan_en),
    .gated_clk  (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (matrix_load) begin
      candidate <= candidate_next;
      matrix_index <= window_stage_index;
      matrix_last <= window_stage_last;
    end else begin
      candidate <= remaining;
    end
  end

  // stage valid bits and event state
  always_ff @(posedge clk) begin
    if (!reset_n || kill || finish) begin
      active <= 1'b0;
      scan <= 1'b0;
      fed_all <= 1'b0;
      next_inner <= '0;
      issued <= '0;
      inner_stage_valid <= 1'b0;
      window_stage_valid <= 1'b0;
      matrix_valid <= 1'b0;
    end else if (advance) begin
      if (start) begin
        active <= 1'b1;
      end
      if (scan_set) begin
        scan <= 1'b1;
      end
      if (inner_load) begin
        next_inner <= next_inner + 1'b1;
        fed_all <= inner_read_last;
        inner_stage_valid <= 1'b1;
      end else if (window_take) begin
        inner_stage_valid <= 1'b0;
      end
      if (window_take) begin
        window_stage_valid <= 1'b1;
      end else if (consume) begin
        window_stage_valid <= 1'b0;
      end
      if (consume) begin
        matrix_valid <= window_stage_valid;
      end
      if (issue) begin
        issued <= issued + 1'b1;
      end
    end
  end

  // issue register
  logic issue_clk;

  dts_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_issue_bank
    for (genvar e = 0; e < STUB_DEPTH; e++) begin : g_issue
      always_ff @(posedge issue_clk) begin
        inner_select[b][e] <= (bank == 1'(b)) && (matrix_index == SLOT_W'(e));
      end
    end

    always_ff @(posedge issue_clk) begin
      middle_select[b] <= pick_middle & middle_enable[b];
      outer_select[b] <= pick_outer & outer_enable[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_end <= 1'b0;
    end else if (advance) begin
      issue_valid <= issue;
      issue_end <= finish;
      issue_bank <= bank;
    end else if (abort && (abort_bank == issue_bank)) begin
      issue_valid <= 1'b0;
      issue_end <= 1'b0;
    end
  end

endmodule
