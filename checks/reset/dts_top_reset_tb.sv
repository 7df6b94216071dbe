`timescale 1ns/1ps

module dts_top_reset_tb;

  localparam real CLK_HALF_NS = 0.462;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int WATCH_CYCLES = 700;
  localparam int EVENT_CYCLES = 300;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [41:0] stub_link [4];
  logic seed_ready_0 = 1'b1;
  logic seed_ready_1 = 1'b1;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic [343:0] scan_in = '0;

  wire [161:0] seed_data_0;
  wire [161:0] seed_data_1;
  wire seed_valid_0;
  wire seed_valid_1;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [343:0] scan_out;

  dts_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .stub_link_0(stub_link[0]),
    .stub_link_1(stub_link[1]),
    .stub_link_2(stub_link[2]),
    .stub_link_3(stub_link[3]),
    .seed_data_0(seed_data_0),
    .seed_data_1(seed_data_1),
    .seed_valid_0(seed_valid_0),
    .seed_valid_1(seed_valid_1),
    .seed_ready_0(seed_ready_0),
    .seed_ready_1(seed_ready_1),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // pclk starts a third of a period late, so that no edges of the two clocks meet.
  initial forever #(CLK_HALF_NS) clk = ~clk;
  initial begin
    #3.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // control outputs
  logic released = 1'b0;
  int unknown = 0;
  int seeds = 0;
  int accesses = 0;

  task automatic look(input string name, input logic value);
    if (released && value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown: %s is %b at %0t ps", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    look("seed_valid_0", seed_valid_0);
    look("seed_valid_1", seed_valid_1);
    seeds += (seed_valid_0 === 1'b1 && seed_ready_0) + (seed_valid_1 === 1'b1 && seed_ready_1);
  end

  always @(negedge pclk) begin
    look("apb_pready", apb_pready);
    look("apb_pslverr", apb_pslverr);
  end

  // stub words
  function automatic logic [41:0] stub(input int layer, input int r, input int phi, input int z, input logic start);
    return {7'd0, 8'(z), 14'(phi), 7'(r), 4'(layer), start, 1'b1};
  endfunction

  task automatic event_start();
    for (int link = 0; link < 4; link++)
      stub_link[link] <= 42'b10;
  endtask

  task automatic stubs(input int offset);
    stub_link[0] <= stub(2, 25, offset, 3, 1'b0);
    stub_link[1] <= stub(3, 35, offset + 2, 4, 1'b0);
    stub_link[2] <= stub(4, 50, offset + 5, 6, 1'b0);
    stub_link[3] <= stub(2, 26, offset + 1, 3, 1'b0);
  endtask

  task automatic idle_links();
    for (int link = 0; link < 4; link++)
      stub_link[link] <= '0;
  endtask

  // apb
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    if (apb_pready !== 1'b1)
      $display("unknown: no PREADY within 200 pclk cycles at %0t ps", $realtime);
    else
      accesses++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  initial begin
    idle_links();
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
  end

  initial begin
    wait (released);
    fork
      begin
        access(1'b0, 16'h0000, '0);
        access(1'b1, 16'h0010, 32'h20);
        access(1'b0, 16'h0010, '0);
        access(1'b0, 16'h1098, '0);
      end
      begin
        for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
          @(posedge clk);
          if (cycle % EVENT_CYCLES == 20)
            event_start();
          else if (cycle % EVENT_CYCLES > 20 && cycle % EVENT_CYCLES <= 26)
            stubs(16 * (cycle % EVENT_CYCLES));
          else
            idle_links();
          seed_ready_1 <= (cycle % 7) != 3;
        end
      end
    join
    $display("RESET CHECK unknown=%0d seeds=%0d accesses=%0d", unknown, seeds, accesses);
    $finish;
  end

endmodule
