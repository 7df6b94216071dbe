module dts_column_foot
  import dts_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         tile_rst_n,
  input  logic                         scan_en,

  input  logic [LINKS*TILE_STUB_W-1:0] route_data,
  input  logic [ROWS*LINKS-1:0]        route_valid,
  input  logic                         route_open,
  input  logic                         route_close,
  input  logic [3:0]                   event_number,
  output logic [LINKS*TILE_STUB_W-1:0] stub_data,
  output logic [ROWS*LINKS-1:0]        stub_valid,
  output logic                         event_open,
  output logic                         event_open_bank,
  output logic [3:0]                   event_open_number,
  output logic                         event_close,
  output logic                         event_close_bank,

  input  logic [ROWS-1:0]              seed_valid,
  input  logic [ROWS*TILE_SEED_W-1:0]  seed_data,
  input  logic [ROWS-1:0]              seed_backlog,
  output logic [ROWS-1:0]              seed_credit,
  output logic                         column_valid,
  output logic [SEED_W-1:0]            column_data,
  output logic                         column_urgent,
  input  logic                         column_credit,

  input  logic [ROWS-1:0]              request_write,
  input  logic                         request_load,
  input  logic [5:0]                   request_addr,
  input  logic [31:0]                  request_wdata,
  input  logic [1:0]                   request_row,
  input  logic                         request_sample,
  output logic [ROWS-1:0]              cfg_write,
  output logic [5:0]                   cfg_addr,
  output logic [31:0]                  cfg_wdata,
  input  logic [ROWS*32-1:0]           cfg_rdata,
  output logic [31:0]                  column_rdata
);

  // reset pipeline end for this column: the foot's logic takes reset_n, and its
  // three tiles take the first stage, since each registers its reset once inside
  logic reset_n;

  dts_reset_pipe u_reset_pipe (
    .clk      (clk),
    .rst_in_n (rst_n),
    .stage_n  (tile_rst_n),
    .rst_n    (reset_n)
  );

  logic [LINKS-1:0] broadcast_clk;
  logic [ROWS-1:0] head_valid;
  logic [ROWS*TILE_SEED_W-1:0] head_data;
  logic [ROWS-1:0] pop;
  logic [ROWS-1:0] backlog;
  logic request_clk;
  logic sample_clk;
  logic [1:0] read_row;

  // broadcast register, one copy per column
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stub_valid <= '0;
      event_open <= 1'b0;
      event_close <= 1'b0;
    end else begin
      stub_valid <= route_valid;
      event_open <= route_open;
      event_close <= route_close;
    end
  end

  // the bank of an event is the low bit of its number
  always_ff @(posedge clk) begin
    event_open_number <= event_number;
    event_open_bank <= event_number[0];
    event_close_bank <= ~event_number[0];
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_broadcast
    logic for_column;
    logic [TILE_STUB_W-1:0] stored;

    assign for_column = route_valid[l] || route_valid[LINKS + l] || route_valid[2*LINKS + l];

    dts_clock_gate u_gate (
      .clk         (clk),
      .enable      (for_column),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk[l])
    );

    always_ff @(posedge broadcast_clk[l]) begin
      stored <= route_data[l*TILE_STUB_W +: TILE_STUB_W];
    end

    assign stub_data[l*TILE_STUB_W +: TILE_STUB_W] = stored;
  end

  // index bits above INDEX_W are zero at this STUB_DEPTH, so they are not
  // stored, to avoid leaf flops on tile pins that have no timing arc
  function automatic logic [TILE_SEED_W-1:0] live_bits();
    logic [TILE_SEED_W-1:0] bits;
    bits = '1;
    for (int field = 139; field <= 147; field += 4) begin
      for (int b = INDEX_W; b < 4; b++) begin
        bits[field + b] = 1'b0;
      end
    end
    return bits;
  endfunction

  localparam logic [TILE_SEED_W-1:0] LIVE_BITS = live_bits();

  // leaf fifos and column merge
  // A seed sent by a tile in cycle n is popped here at n+2 at the earliest,
  // and its credit is back in the tile's seed FIFO for a send at n+5. Five
  // entries and five credits keep one seed a cycle flowing round that loop.
  for (genvar r = 0; r < ROWS; r++) begin : g_leaf
    dts_leaf_fifo #(
      .DEPTH (5)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .push       (seed_valid[r]),
      .push_data  (seed_data[r*TILE_SEED_W +: TILE_SEED_W] & LIVE_BITS),
      .pop        (pop[r]),
      .head_valid (head_valid[r]),
      .head_data  (head_data[r*TILE_SEED_W +: TILE_SEED_W]),
      .credit     (seed_credit[r])
    );
  end

  // tile backlog flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backlog <= '0;
    end else begin
      backlog <= seed_backlog;
    end
  end

  dts_column_merge #(
    .COLUMN (COLUMN)
  ) u_merge (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_urgent  (backlog),
    .pop          (pop),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_urgent(column_urgent),
    .column_credit(column_credit)
  );

  // configuration register stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_write <= '0;
    end else begin
      cfg_write <= request_write;
    end
  end

  dts_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_addr <= request_addr;
    cfg_wdata <= request_wdata;
    read_row <= request_row;
  end

  dts_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (request_sample),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    column_rdata <= cfg_rdata[read_row*32 +: 32];
  end

endmodule
