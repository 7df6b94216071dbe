module dts_column_merge
  import dts_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [ROWS-1:0]             head_valid,
  input  logic [ROWS*TILE_SEED_W-1:0] head_data,
  input  logic [ROWS-1:0]             head_urgent,
  output logic [ROWS-1:0]             pop,
  output logic                        column_valid,
  output logic [SEED_W-1:0]           column_data,
  output logic                        column_urgent,
  input  logic                        column_credit
);

  localparam int CREDIT_W = $clog2(LINK_FIFO_DEPTH + 1);
  localparam logic [3:0] FIRST_SECTOR = 4'(COLUMN * ROWS);

  function automatic logic [3:0] fixed_sector_bits();
    logic [3:0] bits;
    bits = '1;
    for (int row = 1; row < ROWS; row++) begin
      bits &= ~(FIRST_SECTOR ^ 4'(COLUMN * ROWS + row));
    end
    return bits;
  endfunction

  localparam logic [3:0] FIXED_SECTOR_BITS = fixed_sector_bits();

  logic [1:0] last_row;
  logic [ROWS-1:0] urgent_valid;
  logic [ROWS-1:0] candidate;
  logic [ROWS-1:0] grant;
  logic [1:0] grant_row;
  logic [CREDIT_W-1:0] credits;
  logic load;
  logic [TILE_SEED_W-1:0] chosen;
  logic [3:0] sector;
  logic data_clk;
  logic [TILE_SEED_W-1:0] seed_register;
  logic [3:0] column_sector;

  // the link merge is far away in the band, so it is fed on credits and
  // only registers cross the distance
  assign load = (|head_valid) && credits != '0;

  // A tile whose seed FIFO holds a backlog is served ahead of the others, so that
  // its share of the link follows its need and a burst of kept triplets does not
  // freeze it while its neighbours still have room.
  assign urgent_valid = head_valid & head_urgent;
  assign candidate = (|urgent_valid) ? urgent_valid : head_valid;

  // round-robin, the row after the last one served has the highest priority
  always_comb begin
    grant = '0;
    for (int offset = ROWS; offset >= 1; offset--) begin
      if (candidate[(int'(last_row) + offset) % ROWS]) begin
        grant = '0;
        grant[(int'(last_row) + offset) % ROWS] = 1'b1;
      end
    end
  end

  assign grant_row = grant[2] ? 2'd2 : (grant[1] ? 2'd1 : 2'd0);
  assign pop = grant & {ROWS{load}};

  always_comb begin
    chosen = '0;
    for (int r = 0; r < ROWS; r++) begin
      chosen = chosen | (head_data[r*TILE_SEED_W +: TILE_SEED_W] & {TILE_SEED_W{grant[r]}});
    end
  end

  assign sector = 4'(COLUMN * ROWS) + 4'(grant_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_row <= 2'(ROWS - 1);
      column_valid <= 1'b0;
      column_urgent <= 1'b0;
      credits <= CREDIT_W'(LINK_FIFO_DEPTH);
    end else begin
      column_valid <= load;
      column_urgent <= |head_urgent;
      if (load) begin
        last_row <= grant_row;
      end
      credits <= credits - CREDIT_W'(load) + CREDIT_W'(column_credit);
    end
  end

  // column register, sector inserted at bits 7:4
  dts_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    seed_register <= chosen;
  end

  // sector bits shared by all rows of the column are tied, not registered:
  // without reset, synthesis would remove such a register and its loads would
  // see the constant while the rtl register still holds its start state
  for (genvar b = 0; b < 4; b++) begin : g_sector
    if (FIXED_SECTOR_BITS[b]) begin : g_fixed
      assign column_sector[b] = FIRST_SECTOR[b];
    end else begin : g_registered
      logic sector_register;
      always_ff @(posedge data_clk) begin
        sector_register <= sector[b];
      end
      assign column_sector[b] = sector_register;
    end
  end

  assign column_data = {seed_register[TILE_SEED_W-1:4], column_sector, seed_register[3:0]};

endmodule
