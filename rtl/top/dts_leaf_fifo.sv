module dts_leaf_fifo
  import dts_pkg::*;
#(
  parameter int WIDTH = TILE_SEED_W,
  parameter int DEPTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic                   credit
);

  localparam int SELECT_COPIES = 4;
  localparam int SLICE = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] write_select;

  // The read pointer is kept in one copy for each slice of the data, so that
  // each copy's fanout stays local: a single pointer's buffer trees spanned
  // the whole foot and were routed round its congestion. Each copy is a
  // variable of its own, since synthesis packs an array of copies into one
  // memory word and the copies lose their names.
  logic [DEPTH-1:0] read_select [SELECT_COPIES];
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_copy
    (* keep *) logic [DEPTH-1:0] pointer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= DEPTH'(1);
      end else if (pop) begin
        pointer <= {pointer[DEPTH-2:0], pointer[DEPTH-1]};
      end
    end

    assign read_select[c] = pointer;
  end

  // entries, with one-hot pointers so the read is a plain and-or
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] stored;

    dts_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  // pointers and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      credit <= pop;
    end
  end

  assign head_valid = count != '0;

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < WIDTH; b++) begin
        head_data[b] = head_data[b] | (entry[e][b] & read_select[b / SLICE][e]);
      end
    end
  end

endmodule
