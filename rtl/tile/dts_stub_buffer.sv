module dts_stub_buffer
  import dts_pkg::*;
#(
  parameter int STUB_DEPTH = 8,
  parameter int WIDTH = 36
) (
  input  logic                                        clk,
  input  logic                                        reset_n,
  input  logic                                        scan_en,
  input  logic [LINKS-1:0]                            write,
  input  logic [LINKS-1:0]                            write_bank,
  input  logic [LINKS-1:0][WIDTH-1:0]                 write_data,
  input  logic [1:0]                                  opening,
  input  logic [1:0]                                  filling,
  output logic [1:0][STUB_DEPTH-1:0][WIDTH-1:0]       entry,
  output logic [1:0][STUB_DEPTH-1:0]                  entry_valid,
  output logic [2:0]                                  dropped
);

  localparam int FILL_W = $clog2(STUB_DEPTH + 1);

  logic [1:0][FILL_W-1:0] fill;
  logic [1:0][FILL_W-1:0] base;
  logic [LINKS-1:0][4:0]  slot;
  logic [LINKS-1:0]       stored;
  logic [1:0][2:0]        stored_count;
  logic [1:0]             fill_enable;
  logic [1:0][FILL_W-1:0] fill_next;

  // slot of each stub in its bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      base[b] = opening[b] ? '0 : fill[b];
    end
    for (int l = 0; l < LINKS; l++) begin
      slot[l] = 5'(base[write_bank[l]]);
      for (int m = 0; m < LINKS; m++) begin
        if (m < l) begin
          slot[l] = slot[l] + 5'(write[m] && (write_bank[m] == write_bank[l]));
        end
      end
      stored[l] = write[l] && filling[write_bank[l]] && (slot[l] < 5'(STUB_DEPTH));
    end
  end

  // drops of this cycle
  always_comb begin
    dropped = '0;
    for (int l = 0; l < LINKS; l++) begin
      dropped = dropped + 3'(write[l] && !stored[l]);
    end
  end

  // fill levels
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      stored_count[b] = '0;
      for (int l = 0; l < LINKS; l++) begin
        stored_count[b] = stored_count[b] + 3'(stored[l] && (write_bank[l] == 1'(b)));
      end
      fill_next[b] = reset_n ? base[b] + FILL_W'(stored_count[b]) : '0;
      fill_enable[b] = opening[b] || (stored_count[b] != '0) || !reset_n;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic fill_clk;

    dts_clock_gate u_fill_gate (
      .clk        (clk),
      .enable     (fill_enable[b]),
      .test_enable(scan_en),
      .gated_clk  (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill[b] <= fill_next[b];
    end

    for (genvar e = 0; e < STUB_DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [LINKS-1:0] hit;
      logic [WIDTH-1:0] entry_data;

      assign entry_valid[b][e] = fill[b] > FILL_W'(e);

      always_comb begin
        entry_data = '0;
        for (int l = 0; l < LINKS; l++) begin
          hit[l] = stored[l] && (write_bank[l] == 1'(b)) && (slot[l] == 5'(e));
          entry_data = entry_data | (write_data[l] & {WIDTH{hit[l]}});
        end
      end

      dts_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (|hit),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[b][e] <= entry_data;
      end
    end
  end

endmodule
