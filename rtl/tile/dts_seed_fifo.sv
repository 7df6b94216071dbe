module dts_seed_fifo
  import dts_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [TILE_SEED_W-1:0] push_seed,
  input  logic                   credit,
  output logic                   seed_valid,
  output logic [TILE_SEED_W-1:0] seed_data,
  output logic                   backlog,
  output logic                   freeze
);

  localparam int ENTRIES = 8;
  localparam int POINTER_W = $clog2(ENTRIES);
  // one credit for each entry of the leaf FIFO at the column foot, whose
  // credit loop is five cycles long
  localparam int CREDITS = 5;
  // seeds held here beyond which the merge network serves this tile first
  localparam int BACKLOG_ENTRIES = 2;

  logic [ENTRIES-1:0][TILE_SEED_W-1:0] entry;
  logic [POINTER_W-1:0]                write_pointer;
  logic [ENTRIES-1:0]                  read_select;
  logic [TILE_SEED_W-1:0]              head;
  logic [POINTER_W-1:0]                fill;
  logic [POINTER_W-1:0]                fill_next;
  logic [2:0]                          credits;
  logic                                send;

  // The freeze for the next cycle is taken from the fill after this cycle, so a push can
  // only follow a cycle that ended with one entry free and the fill never reaches ENTRIES.
  assign send = (fill != '0) && (credits != '0);
  assign fill_next = fill + POINTER_W'(push) - POINTER_W'(send);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select <= ENTRIES'(1);
      fill <= '0;
      credits <= 3'(CREDITS);
      seed_valid <= 1'b0;
      backlog <= 1'b0;
      freeze <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      if (send) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      fill <= fill_next;
      credits <= credits + 3'(credit) - 3'(send);
      seed_valid <= send;
      backlog <= fill_next >= POINTER_W'(BACKLOG_ENTRIES);
      freeze <= fill_next >= POINTER_W'(ENTRIES - 1);
    end
  end

  // storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    dts_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && (write_pointer == POINTER_W'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= push_seed;
    end
  end

  // The head is read through a one-hot pointer, which keeps the 158-bit select to one
  // AND-OR level per entry.
  always_comb begin
    head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head = head | (entry[e] & {TILE_SEED_W{read_select[e]}});
    end
  end

  // seed register at the port
  logic seed_clk;

  dts_clock_gate u_seed_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_data <= head;
  end

endmodule
