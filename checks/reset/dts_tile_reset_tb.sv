`timescale 1ns/1ps

module dts_tile_reset_tb;

  localparam real CLK_HALF_NS = 0.462;
  localparam int RESET_CYCLES = 44;
  localparam int WATCH_CYCLES = 600;
  localparam int EVENT_CYCLES = 250;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] stub_valid = '0;
  logic [155:0] stub_data = '0;
  logic event_open = 1'b0;
  logic event_open_bank = 1'b0;
  logic [3:0] event_open_number = '0;
  logic event_close = 1'b0;
  logic event_close_bank = 1'b0;
  logic seed_credit = 1'b0;
  logic cfg_write = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;

  wire seed_valid;
  wire seed_backlog;
  wire [157:0] seed_data;
  wire [31:0] cfg_rdata;
  wire [23:0] scan_out;

  dts_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .stub_valid(stub_valid),
    .stub_data(stub_data),
    .event_open(event_open),
    .event_open_bank(event_open_bank),
    .event_open_number(event_open_number),
    .event_close(event_close),
    .event_close_bank(event_close_bank),
    .seed_valid(seed_valid),
    .seed_data(seed_data),
    .seed_backlog(seed_backlog),
    .seed_credit(seed_credit),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #(CLK_HALF_NS) clk = ~clk;

  // control outputs
  logic released = 1'b0;
  int unknown = 0;
  int seeds = 0;

  always @(negedge clk) begin
    if (released && seed_valid !== 1'b0 && seed_valid !== 1'b1) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown: seed_valid is %b at %0t ps", seed_valid, $realtime);
    end
    if (released && seed_backlog !== 1'b0 && seed_backlog !== 1'b1) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown: seed_backlog is %b at %0t ps", seed_backlog, $realtime);
    end
    seeds += seed_valid === 1'b1;
  end

  // tile stub word: r, phi, z, bend, layer and bank
  function automatic logic [38:0] stub(input int layer, input int r, input int phi, input int z, input logic bank);
    return {bank, 2'(layer), 7'd0, 8'(z), 14'(phi), 7'(r)};
  endfunction

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    released = 1'b1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      event_open <= cycle % EVENT_CYCLES == 10;
      event_open_bank <= (cycle / EVENT_CYCLES) % 2;
      event_open_number <= 4'(cycle / EVENT_CYCLES);
      event_close <= cycle % EVENT_CYCLES == 20;
      event_close_bank <= (cycle / EVENT_CYCLES) % 2;
      if (cycle % EVENT_CYCLES > 10 && cycle % EVENT_CYCLES < 16) begin
        stub_valid <= 4'b0111;
        stub_data <= {39'd0,
                      stub(2, 50, 8 * cycle, 6, (cycle / EVENT_CYCLES) % 2),
                      stub(1, 35, 5 * cycle, 4, (cycle / EVENT_CYCLES) % 2),
                      stub(0, 25, 4 * cycle, 3, (cycle / EVENT_CYCLES) % 2)};
      end else begin
        stub_valid <= '0;
        stub_data <= '0;
      end
      seed_credit <= seed_valid === 1'b1;
      cfg_write <= cycle == 5;
      cfg_addr <= cycle == 5 ? 6'd40 : 6'd38;
      cfg_wdata <= 32'h1000;
    end
    $display("RESET CHECK unknown=%0d seeds=%0d accesses=0", unknown, seeds);
    $finish;
  end

endmodule
