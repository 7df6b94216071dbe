module dts_top_tb;

  localparam int SECTORS = 12;
  localparam int LINKS = 4;
  localparam int LINE_LIMIT = 16384;
  localparam int WRITE_LIMIT = 1024;
  localparam int SEED_LIMIT = 32768;
  localparam int EVENT_LIMIT = 256;
  localparam int COUNTER_WORDS = SECTORS * 6 + 9;
  localparam int SKEW_CYCLES = 16;
  localparam int HALF_PERIOD_CYCLES = 243;
  localparam int B_TRIPLETS = 448;
  localparam int RESET_PCLK_PERIODS = 4;
  localparam int APB_SETTLE_PCLK = 6;
  localparam int APB_TIMEOUT_PCLK = 200;
  localparam int DRAIN_CYCLES = 3000;

  // latency figures of the interface description
  localparam int FIRST_SEED_LATENCY = 28;
  localparam int STUB_PATH_CYCLES = 5;
  localparam int SEED_PATH_CYCLES = 5;
  localparam int PATH_BOUND_CYCLES = 6;
  localparam int FIRST_SEED_BOUND = FIRST_SEED_LATENCY - STUB_PATH_CYCLES - SEED_PATH_CYCLES + 2 * PATH_BOUND_CYCLES;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PARAMS = 16'h0004;
  localparam logic [15:0] ADDR_CUT_CURVATURE = 16'h0008;
  localparam logic [15:0] ADDR_CUT_IMPACT = 16'h000C;
  localparam logic [15:0] ADDR_OVERLAP = 16'h0010;
  localparam logic [15:0] ADDR_MISSING_EVENTS = 16'h0020;
  localparam logic [15:0] ADDR_DISCARDED_STUBS = 16'h0030;
  localparam logic [15:0] ADDR_EVENTS = 16'h0040;
  localparam logic [15:0] ADDR_TILE = 16'h1000;
  localparam logic [15:0] TILE_DROP_L2 = 16'h0080;
  localparam logic [15:0] TILE_ABORTED = 16'h0090;
  localparam logic [15:0] TILE_FREEZE_CYCLES = 16'h0094;
  localparam logic [15:0] TILE_TRIPLETS_MIN = 16'h0098;
  localparam logic [15:0] TILE_TRIPLETS_LAST = 16'h009C;
  localparam logic [31:0] BLOCK_ID = 32'h4454_5301;
  localparam logic [31:0] OVERLAP_RESET = 32'h0000_0040;
  localparam logic [31:0] CUT_CURVATURE_RESET = 32'h0000_3FFF;
  localparam logic [31:0] CUT_IMPACT_RESET = 32'h0000_0FFF;
  localparam logic [31:0] WINDOW_RESET = 32'hFF7F_F800;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [41:0] stub_link_0;
  logic [41:0] stub_link_1;
  logic [41:0] stub_link_2;
  logic [41:0] stub_link_3;
  logic [161:0] seed_data_0;
  logic [161:0] seed_data_1;
  logic seed_valid_0;
  logic seed_valid_1;
  logic seed_ready_0;
  logic seed_ready_1;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [343:0] scan_in;
  logic [343:0] scan_out;

  dts_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .stub_link_0(stub_link_0),
    .stub_link_1(stub_link_1),
    .stub_link_2(stub_link_2),
    .stub_link_3(stub_link_3),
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
  real clk_period_ns;

  initial begin
    clk_period_ns = 0.924;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns * 0.5ns) clk = ~clk;
  end

  // pclk starts off the clk grid, the two clocks are asynchronous
  initial begin
    pclk = 1'b0;
    #3.3ns;
    forever #5ns pclk = ~pclk;
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [41:0] random_word();
    return 42'({random_next(), random_next()});
  endfunction

  // failures
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 100)
      $display("BENCH FAIL %s", reason);
  endfunction

  // case files
  string test_name;
  string case_dir;
  logic [167:0] stub_lines [0:LINE_LIMIT-1];
  logic [79:0] apb_lines [0:WRITE_LIMIT-1];
  logic [161:0] seed_expect [0:SEED_LIMIT-1];
  logic [31:0] seed_count [0:SECTORS-1];
  logic [31:0] counter_expect [0:COUNTER_WORDS-1];
  logic [31:0] meta [0:7];
  int line_count;
  int write_count;
  int seed_total;
  int seed_base [0:SECTORS-1];
  int prefix_event;

  // a case chained after the run's own case ignores +case
  task automatic load_case(input string name, input bit chained = 1'b0);
    if (chained || !$value$plusargs("case=%s", case_dir))
      case_dir = {"tests/cases/", name, "/"};
    $readmemh({case_dir, "meta.hex"}, meta);
    line_count = meta[0];
    write_count = meta[1];
    seed_total = meta[2];
    prefix_event = (meta[5] == 32'hFFFF_FFFF) ? -1 : int'(meta[5]);
    if (line_count > LINE_LIMIT || write_count > WRITE_LIMIT || seed_total > SEED_LIMIT)
      $fatal(1, "BENCH FAIL case %s is larger than the bench arrays", name);
    $readmemh({case_dir, "stubs.hex"}, stub_lines, 0, line_count - 1);
    if (write_count > 0)
      $readmemh({case_dir, "apb.hex"}, apb_lines, 0, write_count - 1);
    if (seed_total > 0)
      $readmemh({case_dir, "seeds.hex"}, seed_expect, 0, seed_total - 1);
    $readmemh({case_dir, "seed_count.hex"}, seed_count);
    $readmemh({case_dir, "counters.hex"}, counter_expect);
    seed_base[0] = 0;
    for (int s = 1; s < SECTORS; s++)
      seed_base[s] = seed_base[s-1] + int'(seed_count[s-1]);
    if (seed_base[SECTORS-1] + int'(seed_count[SECTORS-1]) != seed_total)
      fail($sformatf("case %s: seed_count.hex does not add up to meta total %0d", name, seed_total));
    $display("case %s: %0d cycles, %0d writes, %0d seeds, %0d events", case_dir, line_count, write_count, seed_total, meta[3]);
  endtask

  // event starts as the router should see them
  int event_open [0:EVENT_LIMIT-1];
  int event_last_start [0:EVENT_LIMIT-1];
  int event_total;
  int case_skew;

  task automatic scan_events();
    bit window_open;
    bit any_window;
    int window_start;
    logic [LINKS-1:0] started;
    event_total = 0;
    case_skew = 0;
    window_open = 1'b0;
    any_window = 1'b0;
    window_start = 0;
    started = '0;
    for (int c = 0; c < line_count; c++) begin
      if (window_open && c - window_start >= SKEW_CYCLES)
        window_open = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        if (stub_lines[c][42*l+1]) begin
          if (!window_open && (!any_window || c - window_start >= HALF_PERIOD_CYCLES) && event_total < EVENT_LIMIT) begin
            window_open = 1'b1;
            any_window = 1'b1;
            window_start = c;
            started = '0;
            event_open[event_total] = c;
            event_total++;
          end
          if (window_open && !started[l]) begin
            started[l] = 1'b1;
            event_last_start[event_total-1] = c;
            if (c - window_start > case_skew)
              case_skew = c - window_start;
          end
        end
      end
      if (window_open && &started)
        window_open = 1'b0;
    end
  endtask

  // stub links
  bit traffic_run = 1'b0;
  bit random_stubs = 1'b0;
  int cycle_now = -1;
  logic [LINKS-1:0] manual_start = '0;

  function automatic logic [41:0] link_word(int link, int cycle);
    if (cycle < 0 || cycle >= line_count)
      return '0;
    return stub_lines[cycle][42*link +: 42];
  endfunction

  always @(posedge clk) begin
    if (traffic_run) begin
      stub_link_0 <= link_word(0, cycle_now + 1);
      stub_link_1 <= link_word(1, cycle_now + 1);
      stub_link_2 <= link_word(2, cycle_now + 1);
      stub_link_3 <= link_word(3, cycle_now + 1);
      cycle_now <= cycle_now + 1;
    end else if (manual_start != 0) begin
      stub_link_0 <= {40'b0, manual_start[0], 1'b0};
      stub_link_1 <= {40'b0, manual_start[1], 1'b0};
      stub_link_2 <= {40'b0, manual_start[2], 1'b0};
      stub_link_3 <= {40'b0, manual_start[3], 1'b0};
      manual_start <= '0;
    end else if (random_stubs) begin
      stub_link_0 <= random_word();
      stub_link_1 <= random_word();
      stub_link_2 <= random_word();
      stub_link_3 <= random_word();
    end else begin
      stub_link_0 <= '0;
      stub_link_1 <= '0;
      stub_link_2 <= '0;
      stub_link_3 <= '0;
    end
  end

  // seed ready
  int ready_percent = 100;
  bit random_ready = 1'b0;
  int stall_from = -1;
  int stall_to = -1;

  always @(posedge clk) begin
    logic ready_0;
    logic ready_1;
    ready_0 = (random_next() % 100) < ready_percent;
    ready_1 = (random_next() % 100) < ready_percent;
    if (random_ready) begin
      ready_0 = random_next() % 2 == 0;
      ready_1 = random_next() % 2 == 0;
    end
    if (traffic_run && cycle_now + 1 >= stall_from && cycle_now + 1 < stall_to) begin
      ready_0 = 1'b0;
      ready_1 = 1'b0;
    end
    seed_ready_0 <= ready_0;
    seed_ready_1 <= ready_1;
  end

  // seed checker
  bit check_live = 1'b0;
  bit protocol_live = 1'b0;
  bit valid_low_required = 1'b0;
  int event_shift = 0;
  int seed_got [0:SECTORS-1];
  int seeds_taken = 0;
  int seeds_skipped = 0;
  int first_seed_cycle = -1;
  bit held_valid [0:1];
  logic [161:0] held_data [0:1];

  function automatic void restart_checker();
    for (int s = 0; s < SECTORS; s++)
      seed_got[s] = 0;
    first_seed_cycle = -1;
    held_valid[0] = 1'b0;
    held_valid[1] = 1'b0;
  endfunction

  function automatic bit expect_prefix(logic [161:0] expect_seed);
    return prefix_event >= 0 && expect_seed[3:0] == prefix_event[3:0];
  endfunction

  function automatic void take_seed(int link, logic [161:0] seed);
    int sector;
    logic [161:0] expect_seed;
    sector = int'(seed[7:4]);
    seeds_taken++;
    if (first_seed_cycle < 0)
      first_seed_cycle = cycle_now;
    if (sector >= SECTORS) begin
      fail($sformatf("seed link %0d: sector field %0d out of range, seed %h", link, sector, seed));
      return;
    end
    if ((sector < 6) != (link == 0))
      fail($sformatf("seed of sector %0d arrived on seed link %0d", sector, link));
    forever begin
      if (seed_got[sector] >= int'(seed_count[sector])) begin
        fail($sformatf("sector %0d: seed beyond the %0d expected at cycle %0d, seed %h", sector, seed_count[sector], cycle_now, seed));
        return;
      end
      expect_seed = seed_expect[seed_base[sector] + seed_got[sector]];

      // the aborted event may end early, its remaining seeds are skipped
      if (expect_prefix(expect_seed) && seed[3:0] != expect_seed[3:0]) begin
        seed_got[sector]++;
        seeds_skipped++;
        continue;
      end

      expect_seed[3:0] = 4'(int'(expect_seed[3:0]) - event_shift);
      if (expect_seed !== seed)
        fail($sformatf("sector %0d seed %0d mismatch at cycle %0d: expected %h, got %h", sector, seed_got[sector], cycle_now, expect_seed, seed));
      seed_got[sector]++;
      return;
    end
  endfunction

  function automatic bit sector_done(int sector);
    logic [161:0] expect_seed;
    for (int i = seed_got[sector]; i < int'(seed_count[sector]); i++) begin
      expect_seed = seed_expect[seed_base[sector] + i];
      if (!expect_prefix(expect_seed))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_seeds_done();
    for (int s = 0; s < SECTORS; s++)
      if (!sector_done(s))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_link(input int link, input logic valid, input logic ready, input logic [161:0] data);
    if (valid_low_required && valid !== 1'b0)
      fail($sformatf("seed_valid_%0d is not low while the compute domain is in reset", link));
    if (!check_live)
      return;
    if (valid === 1'bx || ready === 1'bx)
      fail($sformatf("seed_valid_%0d or seed_ready_%0d unknown at cycle %0d", link, link, cycle_now));
    if (protocol_live && held_valid[link] && (valid !== 1'b1 || data !== held_data[link]))
      fail($sformatf("seed link %0d dropped or changed a waiting seed at cycle %0d", link, cycle_now));
    held_valid[link] = valid === 1'b1 && ready !== 1'b1;
    held_data[link] = data;
    if (valid === 1'b1 && ready === 1'b1)
      take_seed(link, data);
  endtask

  always @(posedge clk) begin
    check_link(0, seed_valid_0, seed_ready_0, seed_data_0);
    check_link(1, seed_valid_1, seed_ready_1, seed_data_1);
  end

  // APB master
  bit apb_busy = 1'b0;
  bit apb_abandon = 1'b0;
  bit random_apb = 1'b0;

  always @(posedge pclk) begin
    if (random_apb) begin
      apb_psel <= random_next() % 2 == 0;
      apb_penable <= random_next() % 2 == 0;
      apb_pwrite <= random_next() % 2 == 0;
      apb_paddr <= 16'(random_next());
      apb_pwdata <= random_next();
    end
  end

  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
  endtask

  // the setup phase begins at the next free pclk edge, or at once after the previous access
  realtime apb_done_time = -1.0;

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit abandoned);
    int waited;
    abandoned = 1'b0;
    rdata = '0;
    error = 1'b0;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    if ($realtime != apb_done_time)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_abandon) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > APB_TIMEOUT_PCLK) begin
        $display("BENCH FAIL APB %s of 0x%h gets no PREADY", write ? "write" : "read", addr);
        $fatal(1, "APB hang");
      end
    end
    if (!abandoned) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (^rdata === 1'bx || error === 1'bx)
        fail($sformatf("APB access to 0x%h completes with unknown PRDATA or PSLVERR", addr));
      if (error === 1'b1 && rdata !== '0 && !write)
        fail($sformatf("APB read of 0x%h fails but reads 0x%h, not zero", addr, rdata));
    end
    apb_idle();
    apb_done_time = abandoned ? -1.0 : $realtime;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit abandoned;
    apb_access(1'b1, addr, data, rdata, error, abandoned);
    if (error !== 1'b0)
      fail($sformatf("APB write of 0x%h to 0x%h completes with PSLVERR", data, addr));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    bit abandoned;
    apb_access(1'b0, addr, '0, data, error, abandoned);
    if (error !== 1'b0)
      fail($sformatf("APB read of 0x%h completes with PSLVERR", addr));
  endtask

  task automatic apb_expect(input logic [15:0] addr, input logic [31:0] expect_data, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expect_data)
      fail($sformatf("%s (0x%h) reads 0x%h, expected 0x%h", what, addr, data, expect_data));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  realtime release_time = 0.0;

  task automatic settle_after_reset();
    while ($realtime < release_time + APB_SETTLE_PCLK * 10ns)
      @(posedge pclk);
  endtask

  task automatic wait_cycle(input int cycle);
    while (cycle_now < cycle)
      @(posedge clk);
  endtask

  // resets of four pclk periods, asserted and released off the clk grid
  task automatic reset_pulse(input bit compute, input bit apb, input bit scramble, input bit keep_traffic);
    @(posedge pclk);
    #1ns;
    if (compute) begin
      rst_n = 1'b0;
      protocol_live = 1'b0;
      if (!keep_traffic)
        traffic_run = 1'b0;
      random_stubs = scramble;
      random_ready = scramble;
    end
    if (apb) begin
      presetn = 1'b0;
      apb_abandon = 1'b1;
      random_apb = scramble;
    end
    repeat (RESET_PCLK_PERIODS / 2) @(posedge pclk);
    if (compute)
      valid_low_required = 1'b1;
    repeat (RESET_PCLK_PERIODS / 2 - 1) @(posedge pclk);
    random_apb = 1'b0;
    if (apb)
      apb_idle();
    random_stubs = 1'b0;
    @(posedge pclk);
    #1ns;
    if (compute) begin
      rst_n = 1'b1;
      release_time = $realtime;
    end
    if (apb) begin
      presetn = 1'b1;
      apb_abandon = 1'b0;
    end
    random_ready = 1'b0;
  endtask

  // case playback
  int generation = 0;
  bit writes_paused = 1'b0;

  task automatic configure();
    for (int w = 0; w < write_count; w++)
      if (apb_lines[w][79:48] == 0)
        apb_write(apb_lines[w][47:32], apb_lines[w][31:0]);
  endtask

  task automatic start_traffic();
    @(posedge clk);
    cycle_now <= -1;
    traffic_run <= 1'b1;
    protocol_live <= 1'b1;
    valid_low_required <= 1'b0;
    restart_checker();
  endtask

  task automatic clear_triplets_min();
    for (int t = 0; t < SECTORS; t++)
      apb_write(ADDR_TILE + 16'(t) * 16'h0100 + TILE_TRIPLETS_MIN, 32'h0);
  endtask

  task automatic write_when_free(input int index, input int playback);
    wait_cycle(int'(apb_lines[index][79:48]));
    while (writes_paused && playback == generation)
      @(posedge clk);
    if (playback != generation)
      return;
    if (cycle_now > int'(apb_lines[index][79:48]) + 100)
      $display("note: write %0d to 0x%h begins %0d cycles late", index, apb_lines[index][47:32], cycle_now - int'(apb_lines[index][79:48]));
    apb_write(apb_lines[index][47:32], apb_lines[index][31:0]);
  endtask

  task automatic traffic_writes();
    int playback;
    bit cleared;
    playback = generation;
    cleared = meta[6] == 32'hFFFF_FFFF;
    for (int w = 0; w < write_count; w++) begin
      if (apb_lines[w][79:48] == 0)
        continue;
      if (!cleared && apb_lines[w][79:48] >= meta[6]) begin
        wait_cycle(int'(meta[6]));
        if (playback != generation)
          return;
        clear_triplets_min();
        cleared = 1'b1;
      end
      write_when_free(w, playback);
      if (playback != generation)
        return;
    end
    if (!cleared) begin
      wait_cycle(int'(meta[6]));
      if (playback == generation)
        clear_triplets_min();
    end
  endtask

  task automatic play_case();
    configure();
    start_traffic();
    traffic_writes();
  endtask

  // a traffic cycle at or after from with no case write near it
  function automatic int quiet_cycle(input int from);
    int cycle;
    bit clash;
    cycle = from;
    forever begin
      clash = 1'b0;
      for (int w = 0; w < write_count; w++)
        if (apb_lines[w][79:48] != 0 && int'(apb_lines[w][79:48]) > cycle - 200 && int'(apb_lines[w][79:48]) < cycle + 300)
          clash = 1'b1;
      if (!clash || cycle > line_count)
        return cycle;
      cycle += 50;
    end
  endfunction

  // stop the playback writes so that the bus is free, and drop the rest of them
  task automatic stop_playback();
    writes_paused = 1'b1;
    while (apb_busy)
      @(posedge pclk);
    generation++;
    writes_paused = 1'b0;
  endtask

  task automatic wait_seeds();
    int limit;
    wait_cycle(line_count);
    limit = cycle_now + DRAIN_CYCLES;
    while (!all_seeds_done() && cycle_now < limit)
      @(posedge clk);
    repeat (64) @(posedge clk);
  endtask

  task automatic check_seed_totals();
    for (int s = 0; s < SECTORS; s++)
      if (!sector_done(s))
        fail($sformatf("sector %0d: %0d of %0d expected seeds received", s, seed_got[s], seed_count[s]));
    $display("seeds: %0d taken, %0d of the aborted event not sent", seeds_taken, seeds_skipped);
  endtask

  // counters, in the order of counters.hex
  function automatic logic [15:0] counter_addr(int index);
    int tile;
    int field;
    if (index < SECTORS * 6) begin
      tile = index / 6;
      field = index % 6;
      return ADDR_TILE + 16'(tile) * 16'h0100 + ((field == 5) ? TILE_TRIPLETS_LAST : TILE_DROP_L2 + 16'(4 * field));
    end
    index = index - SECTORS * 6;
    if (index < 4)
      return ADDR_MISSING_EVENTS + 16'(4 * index);
    if (index < 8)
      return ADDR_DISCARDED_STUBS + 16'(4 * (index - 4));
    return ADDR_EVENTS;
  endfunction

  function automatic string counter_name(int index);
    string names [0:5];
    names = '{"DROP_L2", "DROP_L3", "DROP_L4", "TRUNCATED", "ABORTED", "TRIPLETS_LAST"};
    if (index < SECTORS * 6)
      return $sformatf("tile %0d %s", index / 6, names[index % 6]);
    index = index - SECTORS * 6;
    if (index < 4)
      return $sformatf("MISSING_EVENTS[%0d]", index);
    if (index < 8)
      return $sformatf("DISCARDED_STUBS[%0d]", index - 4);
    return "EVENTS";
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      apb_read(counter_addr(i), data);
      if (data !== counter_expect[i])
        fail($sformatf("%s reads %0d, expected %0d", counter_name(i), data, counter_expect[i]));
    end
  endtask

  task automatic read_freeze_total(output int total);
    logic [31:0] data;
    total = 0;
    for (int t = 0; t < SECTORS; t++) begin
      apb_read(ADDR_TILE + 16'(t) * 16'h0100 + TILE_FREEZE_CYCLES, data);
      total += int'(data);
    end
  endtask

  task automatic finish_case();
    wait_seeds();
    check_seed_totals();
    check_counters();
  endtask

  // an access in the first pclk cycle after a compute reset may fail, but then without effect
  task automatic access_after_compute_reset(input int variant, input bit restore);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [15:0] addr;
    logic error;
    bit abandoned;
    case (variant % 4)
      0: begin
        addr = ADDR_OVERLAP;
        value = 32'h0000_0100 | 32'(variant % 256);
        reset_value = OVERLAP_RESET;
      end
      1: begin
        addr = ADDR_TILE + 16'((variant / 4) % SECTORS) * 16'h0100 + 16'(4 * ((variant / 4) % 32));
        value = 32'h1234_5000 + 32'(variant);
        reset_value = WINDOW_RESET;
      end
      2: begin
        addr = ADDR_CUT_IMPACT;
        value = 32'h0000_0100 + 32'(variant % 256);
        reset_value = CUT_IMPACT_RESET;
      end
      default: begin
        addr = ADDR_ID;
        value = '0;
        reset_value = '0;
      end
    endcase
    if (addr == ADDR_ID) begin
      apb_access(1'b0, ADDR_ID, '0, rdata, error, abandoned);
      if (error === 1'b0 && rdata !== BLOCK_ID)
        fail($sformatf("ID read right after a compute reset completes normally with 0x%h", rdata));
    end else begin
      apb_access(1'b1, addr, value, rdata, error, abandoned);
      settle_after_reset();
      apb_expect(addr, error ? reset_value : value,
                 $sformatf("register written right after a compute reset, %s", error ? "with PSLVERR" : "successfully"));
      if (!error && restore)
        apb_write(addr, reset_value);
    end
  endtask

  // watchdog
  longint watchdog_cycles = 200000;
  longint clk_count = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    if (clk_count > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d clk cycles without the end of the run", clk_count);
      $fatal(1, "watchdog");
    end
  end

`ifdef LATENCY_PROBES
  // The buffer write and the tile seed register have no port at the top, so this build reads
  // them inside the design. Sign-off also runs the bench on flattened netlists, where these
  // names do not exist, so it builds the bench without LATENCY_PROBES.
  localparam int TILE_STUB_BITS = 39;
  localparam int TILE_SEED_BITS = 158;
  localparam int PIN_HISTORY = 16;

  logic [LINKS-1:0][TILE_STUB_BITS-1:0] buffer_word [SECTORS];
  logic [LINKS-1:0] buffer_write [SECTORS];
  logic tile_seed_valid [SECTORS];
  logic [TILE_SEED_BITS-1:0] tile_seed_data [SECTORS];

`define LATENCY_TILE(t) \
  assign buffer_word[t] = dut.u_tile_``t``.stub_word; \
  assign buffer_write[t] = dut.u_tile_``t``.u_buffer_l2.stored | dut.u_tile_``t``.u_buffer_l3.stored | dut.u_tile_``t``.u_buffer_l4.stored; \
  assign tile_seed_valid[t] = dut.u_tile_``t``.seed_valid; \
  assign tile_seed_data[t] = dut.u_tile_``t``.seed_data;

  `LATENCY_TILE(0)
  `LATENCY_TILE(1)
  `LATENCY_TILE(2)
  `LATENCY_TILE(3)
  `LATENCY_TILE(4)
  `LATENCY_TILE(5)
  `LATENCY_TILE(6)
  `LATENCY_TILE(7)
  `LATENCY_TILE(8)
  `LATENCY_TILE(9)
  `LATENCY_TILE(10)
  `LATENCY_TILE(11)
`undef LATENCY_TILE

  // Both paths are sampled between clock edges. A word on the pins in cycle n is launched at
  // edge n, and a buffer entry enabled in cycle n loads at edge n + 1.
  int probe_cycle = 0;
  logic [41:0] pin_history [PIN_HISTORY][LINKS];
  int stub_samples = 0;
  int stub_repeats = 0;
  int stub_worst = -1;
  int stub_best = -1;
  int stub_worst_cycle = -1;

  always @(negedge clk) begin
    logic [41:0] word;
    int found;
    int arrival;
    probe_cycle++;
    pin_history[probe_cycle % PIN_HISTORY][0] = stub_link_0;
    pin_history[probe_cycle % PIN_HISTORY][1] = stub_link_1;
    pin_history[probe_cycle % PIN_HISTORY][2] = stub_link_2;
    pin_history[probe_cycle % PIN_HISTORY][3] = stub_link_3;

    // a written stub against the recent words of its link
    for (int t = 0; t < SECTORS; t++)
      for (int l = 0; l < LINKS; l++)
        if (buffer_write[t][l] === 1'b1) begin
          found = 0;
          arrival = -1;
          for (int age = 0; age < PIN_HISTORY && age <= probe_cycle; age++) begin
            word = pin_history[(probe_cycle - age) % PIN_HISTORY][l];
            if (word[0] === 1'b1 && word[5:2] == 4'(buffer_word[t][l][37:36]) + 4'd2 && word[41:6] == buffer_word[t][l][35:0]) begin
              found++;
              arrival = probe_cycle - age;
            end
          end

          // a word repeated on its link within the history cannot be told apart, so it is not counted
          if (found == 0)
            fail($sformatf("tile %0d writes a stub of link %0d that was not on its pins in the last %0d cycles", t, l, PIN_HISTORY));
          else if (found > 1)
            stub_repeats++;
          else begin
            stub_samples++;
            if (probe_cycle + 1 - arrival > stub_worst) begin
              stub_worst = probe_cycle + 1 - arrival;
              stub_worst_cycle = probe_cycle;
            end
            if (stub_best < 0 || probe_cycle + 1 - arrival < stub_best)
              stub_best = probe_cycle + 1 - arrival;
          end
        end
  end

  // A seed is timed only while it is the one seed in flight from the tiles to the pins and its
  // link is ready. Seeds still in the merge network when rst_n falls are lost, so the count restarts.
  int seeds_in_flight = 0;
  int timed_tile = -1;
  int timed_start = 0;
  logic [TILE_SEED_BITS-1:0] timed_data;
  int seed_samples = 0;
  int seed_worst = -1;
  int seed_best = -1;
  int seed_worst_cycle = -1;

  always @(negedge clk) begin
    int sending;
    int sender;
    int link;
    logic [161:0] pin_seed;
    sending = 0;
    sender = -1;
    for (int t = 0; t < SECTORS; t++)
      if (tile_seed_valid[t] === 1'b1) begin
        sending++;
        sender = t;
      end

    if (rst_n !== 1'b1) begin
      seeds_in_flight = 0;
      timed_tile = -1;
    end else begin
      // the timed seed, until it shows at its pins
      if (timed_tile >= 0) begin
        link = timed_tile / 6;
        pin_seed = link == 0 ? seed_data_0 : seed_data_1;
        if (sending != 0 || (link == 0 ? seed_ready_0 : seed_ready_1) !== 1'b1)
          timed_tile = -1;
        else if ((link == 0 ? seed_valid_0 : seed_valid_1) === 1'b1) begin
          if ({pin_seed[161:8], pin_seed[3:0]} !== timed_data || int'(pin_seed[7:4]) != timed_tile)
            fail($sformatf("timed seed of tile %0d shows as seed %h on link %0d", timed_tile, pin_seed, link));
          seed_samples++;
          if (probe_cycle - timed_start > seed_worst) begin
            seed_worst = probe_cycle - timed_start;
            seed_worst_cycle = probe_cycle;
          end
          if (seed_best < 0 || probe_cycle - timed_start < seed_best)
            seed_best = probe_cycle - timed_start;
          timed_tile = -1;
        end
      end

      if (sending == 1 && seeds_in_flight == 0 && timed_tile < 0 && (sender < 6 ? seed_ready_0 : seed_ready_1) === 1'b1) begin
        timed_tile = sender;
        timed_start = probe_cycle;
        timed_data = tile_seed_data[sender];
      end
      seeds_in_flight += sending;
      seeds_in_flight -= int'(seed_valid_0 === 1'b1 && seed_ready_0 === 1'b1);
      seeds_in_flight -= int'(seed_valid_1 === 1'b1 && seed_ready_1 === 1'b1);
    end
  end

  // every run writes stubs, but only the latency run is sure to send a seed with nothing else in flight
  task automatic report_latency();
    $display("stub pin to tile buffer: %0d to %0d cycles over %0d stubs, %0d repeated words not counted",
             stub_best, stub_worst, stub_samples, stub_repeats);
    $display("FIGURE stub_to_buffer_cycles %0d", stub_worst);
    $display("FIGURE stub_to_buffer_samples %0d", stub_samples);
    if (stub_samples == 0)
      fail("no stub was timed from its pin to its tile buffer");
    else if (stub_worst > PATH_BOUND_CYCLES)
      fail($sformatf("stub pin to tile buffer takes %0d cycles (write in probe cycle %0d), bound %0d", stub_worst, stub_worst_cycle, PATH_BOUND_CYCLES));

    if (seed_samples == 0)
      $display("tile seed register to seed pin: no seed was alone in flight");
    else begin
      $display("tile seed register to seed pin: %0d to %0d cycles over %0d seeds", seed_best, seed_worst, seed_samples);
      $display("FIGURE seed_to_pin_cycles %0d", seed_worst);
      $display("FIGURE seed_to_pin_samples %0d", seed_samples);
    end
    if (seed_samples == 0 && test_name == "latency")
      fail("no seed was timed from its tile seed register to the seed pins");
    else if (seed_worst > PATH_BOUND_CYCLES)
      fail($sformatf("tile seed register to seed pin takes %0d cycles (at the pins in probe cycle %0d), bound %0d", seed_worst, seed_worst_cycle, PATH_BOUND_CYCLES));
  endtask
`endif

  // register map behaviour, with the counters and windows of every fourth tile
  task automatic check_registers(input int first_tile);
    logic [31:0] rdata;
    logic [31:0] last;
    logic [15:0] base;
    logic [15:0] unmapped [0:5];
    logic error;
    bit abandoned;

    apb_access(1'b1, ADDR_ID, 32'h0, rdata, error, abandoned);
    if (error !== 1'b0)
      fail("write to ID completes with PSLVERR");
    apb_expect(ADDR_ID, BLOCK_ID, "ID after a write");

    unmapped = '{16'h0014, 16'h001C, 16'h0044, 16'h0FFC, 16'h10A0 + 16'(first_tile) * 16'h0100, 16'h1C00};
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, rdata, error, abandoned);
      if (error !== 1'b1)
        fail($sformatf("write to unmapped 0x%h completes without PSLVERR", unmapped[i]));
      apb_access(1'b0, unmapped[i], 32'h0, rdata, error, abandoned);
      if (error !== 1'b1)
        fail($sformatf("read of unmapped 0x%h completes without PSLVERR", unmapped[i]));
    end

    apb_write(ADDR_OVERLAP, 32'hFFFF_FFFF);
    apb_expect(ADDR_OVERLAP, 32'h0000_01FF, "OVERLAP after writing all ones");
    apb_write(ADDR_CUT_CURVATURE, 32'hFFFF_C000);
    apb_expect(ADDR_CUT_CURVATURE, 32'h0, "CUT_CURVATURE after writing ones above bit 13");
    apb_write(ADDR_CUT_IMPACT, 32'hFFFF_FFFF);
    apb_expect(ADDR_CUT_IMPACT, 32'h0000_0FFF, "CUT_IMPACT after writing all ones");

    for (int i = 0; i < 9; i++) begin
      apb_write(counter_addr(SECTORS * 6 + i), random_next());
      apb_expect(counter_addr(SECTORS * 6 + i), 32'h0, $sformatf("%s after a clearing write", counter_name(SECTORS * 6 + i)));
    end

    for (int t = first_tile; t < SECTORS; t += 4) begin
      base = ADDR_TILE + 16'(t) * 16'h0100;
      apb_read(base + TILE_TRIPLETS_LAST, last);
      for (logic [15:0] offset = TILE_DROP_L2; offset <= TILE_TRIPLETS_LAST; offset += 4)
        apb_write(base + offset, random_next());
      for (logic [15:0] offset = TILE_DROP_L2; offset <= TILE_TRIPLETS_LAST; offset += 4)
        apb_expect(base + offset, offset == TILE_TRIPLETS_MIN ? 32'h0000_FFFF : offset == TILE_TRIPLETS_LAST ? last : 32'h0,
                   $sformatf("tile %0d word 0x%h after a write", t, offset));
    end

    // a narrow window that differs from the reset value in every bit but the two sign bits, so
    // that with the reset check those bits take both values, and the enumerator then uses it
    for (int t = first_tile; t < SECTORS; t += 4) begin
      base = ADDR_TILE + 16'(t) * 16'h0100;
      for (int n = 0; n < 32; n++)
        apb_write(base + 16'(4 * n), WINDOW_PROBE);
      for (int n = 0; n < 32; n++)
        apb_expect(base + 16'(4 * n), WINDOW_PROBE, $sformatf("tile %0d WINDOW[%0d]", t, n));
    end
    probe_windows(first_tile);
  endtask

  // Events of the testbench's own for the tiles just written. Each event gives eight inner stubs
  // with distinct window entries, so four events use all 32. The middle and outer stubs lie on
  // and one unit beyond every edge of the probe window, and every stub has one radius, so no
  // seed is kept. TRIPLETS_LAST must count exactly the triplets that pass both windows.
  localparam logic [31:0] WINDOW_PROBE = 32'h0000_0FFF;
  localparam int PROBE_EVENTS = 4;
  localparam int INNER_PROBE_STUBS = 32 / PROBE_EVENTS;

  function automatic logic [41:0] probe_stub(input int layer, input int sector, input int offset, input int bend);
    logic [41:0] word;
    word = '0;
    word[0] = 1'b1;
    word[5:2] = 4'(layer);
    word[12:6] = 7'd40;
    word[26:13] = 14'((sector_edge(sector) + sector_edge(sector + 1)) / 2 + offset - 8192);
    word[41:35] = 7'(bend);
    return word;
  endfunction

  task automatic probe_windows(input int first_tile);
    int middle_offsets [0:3];
    int outer_offsets [0:6];
    int pair_lo;
    int pair_hi;
    int half;
    int sum;
    int expect_count;
    int line;
    int link;
    logic [15:0] base;

    middle_offsets = '{-2, -1, 0, 1};
    outer_offsets = '{-4, -3, -2, -1, 0, 1, 2};
    pair_lo = int'(signed'(WINDOW_PROBE[11:0]));
    pair_hi = int'(signed'(WINDOW_PROBE[23:12]));
    half = int'(WINDOW_PROBE[31:24]);
    expect_count = 0;
    foreach (middle_offsets[j])
      foreach (outer_offsets[k]) begin
        sum = outer_offsets[k] - 2 * middle_offsets[j];
        if (middle_offsets[j] >= pair_lo && middle_offsets[j] <= pair_hi && sum <= half && -sum <= half)
          expect_count += INNER_PROBE_STUBS;
      end

    line_count = PROBE_EVENTS * 2 * HALF_PERIOD_CYCLES + 1;
    for (int c = 0; c < line_count; c++)
      stub_lines[c] = '0;
    for (int e = 0; e <= PROBE_EVENTS; e++)
      for (int l = 0; l < LINKS; l++)
        stub_lines[e * 2 * HALF_PERIOD_CYCLES][42*l+1] = 1'b1;
    for (int e = 0; e < PROBE_EVENTS; e++) begin
      line = e * 2 * HALF_PERIOD_CYCLES + 1;
      link = 0;
      for (int t = first_tile; t < SECTORS; t += 4) begin
        for (int i = 0; i < INNER_PROBE_STUBS; i++) begin
          stub_lines[line][42*link +: 42] = probe_stub(2, t, 0, 4 * (INNER_PROBE_STUBS * e + i));
          link = (link + 1) % LINKS;
          line += link == 0;
        end
        foreach (middle_offsets[j]) begin
          stub_lines[line][42*link +: 42] = probe_stub(3, t, middle_offsets[j], 0);
          link = (link + 1) % LINKS;
          line += link == 0;
        end
        foreach (outer_offsets[k]) begin
          stub_lines[line][42*link +: 42] = probe_stub(4, t, outer_offsets[k], 0);
          link = (link + 1) % LINKS;
          line += link == 0;
        end
      end
    end
    for (int sector = 0; sector < SECTORS; sector++)
      seed_count[sector] = 0;
    $display("window probe events for tiles %0d, %0d and %0d, %0d triplets each", first_tile, first_tile + 4, first_tile + 8, expect_count);

    // each event is enumerated once the next one opens
    start_traffic();
    for (int e = 0; e < PROBE_EVENTS; e++) begin
      wait_cycle((e + 1) * 2 * HALF_PERIOD_CYCLES + 150);
      for (int t = first_tile; t < SECTORS; t += 4) begin
        base = ADDR_TILE + 16'(t) * 16'h0100;
        apb_expect(base + TILE_TRIPLETS_LAST, 32'(expect_count),
                   $sformatf("tile %0d TRIPLETS_LAST after window probe event %0d (entries %0d to %0d)", t, e,
                             INNER_PROBE_STUBS * e, INNER_PROBE_STUBS * e + INNER_PROBE_STUBS - 1));
      end
    end
  endtask

  task automatic check_reset_values(input int first_tile);
    logic [15:0] base;
    apb_expect(ADDR_OVERLAP, OVERLAP_RESET, "OVERLAP after a compute reset");
    apb_expect(ADDR_CUT_CURVATURE, CUT_CURVATURE_RESET, "CUT_CURVATURE after a compute reset");
    apb_expect(ADDR_CUT_IMPACT, CUT_IMPACT_RESET, "CUT_IMPACT after a compute reset");
    for (int i = 0; i < 9; i++)
      apb_expect(counter_addr(SECTORS * 6 + i), 32'h0, $sformatf("%s after a compute reset", counter_name(SECTORS * 6 + i)));
    for (int t = first_tile; t < SECTORS; t += 4) begin
      base = ADDR_TILE + 16'(t) * 16'h0100;
      for (int n = 0; n < 32; n++)
        apb_expect(base + 16'(4 * n), WINDOW_RESET, $sformatf("tile %0d WINDOW[%0d] after a compute reset", t, n));
    end
    base = ADDR_TILE + 16'(first_tile) * 16'h0100;
    for (logic [15:0] offset = TILE_DROP_L2; offset <= TILE_TRIPLETS_LAST; offset += 4)
      apb_expect(base + offset, offset == TILE_TRIPLETS_MIN ? 32'h0000_FFFF : 32'h0,
                 $sformatf("tile %0d word 0x%h after a compute reset", first_tile, offset));
  endtask

  // Events of the testbench's own for the same tiles, after the compute reset, so every window
  // entry holds its reset value (pair window open, third_half 255) and OVERLAP is 64. In each
  // tile all middle stubs share one phi with all outer stubs, and each inner stub places one
  // bound at, one unit past, or 2^n - 1 inside the outer phi. The outer phi is 1 modulo 512
  // when the upper bound is tested and 510 modulo 512 for the lower bound, so a bound 2^n - 1
  // inside differs from it first in bit n, and the bits below point the other way. A compare
  // that drops the carry of any bit from 1 to 8 then changes the triplet count, whichever
  // middle and outer slot it serves.
  localparam int BOUND_SPACING = 2 * HALF_PERIOD_CYCLES;
  localparam int BOUND_EVENT_LIMIT = 16;
  localparam int BOUND_TESTS = 13;
  localparam int BOUND_RESIDUE = 512;

  function automatic logic [41:0] bound_stub(input int layer, input int phi, input int bend);
    logic [41:0] word;
    word = '0;
    word[0] = 1'b1;
    word[5:2] = 4'(layer);
    word[12:6] = 7'd40;
    word[26:13] = 14'(phi);
    word[41:35] = 7'(bend);
    return word;
  endfunction

  // outer phi of the given residue, with room for the inner stubs, away from both overlaps
  function automatic int bound_outer(input int sector, input int residue, input int overlap, input int half);
    int low;
    int high;
    low = sector_edge(sector) + overlap - 8192 + half + 1;
    high = sector_edge(sector + 1) - overlap - 8193 - half - 1;
    for (int phi = low; phi <= high; phi++)
      if (((phi % BOUND_RESIDUE) + BOUND_RESIDUE) % BOUND_RESIDUE == residue)
        return phi;
    return -16384;
  endfunction

  task automatic probe_bounds(input int first_tile, input int depth);
    int offsets [0:BOUND_TESTS-1];
    int most_passing;
    int passing_tests;
    int group_events;
    int events;
    int passing;
    int failing;
    int target;
    int pair_lo;
    int pair_hi;
    int half;
    int event_residue [0:BOUND_EVENT_LIMIT-1];
    int event_inner [0:BOUND_EVENT_LIMIT-1];
    bit test_upper [0:BOUND_EVENT_LIMIT-1][0:BOUND_TESTS-1];
    int test_offset [0:BOUND_EVENT_LIMIT-1][0:BOUND_TESTS-1];
    int expect_count [0:BOUND_EVENT_LIMIT-1][0:SECTORS-1];
    int inner;
    int middle;
    int outer;
    int centre;
    int difference;
    int sum;
    bit pass;
    int line;
    int link;
    logic [15:0] base;

    pair_lo = int'(signed'(WINDOW_RESET[11:0]));
    pair_hi = int'(signed'(WINDOW_RESET[23:12]));
    half = int'(WINDOW_RESET[31:24]);
    most_passing = (B_TRIPLETS - 1) / (depth * depth);

    // the main bound at -1 and at 2^n - 1 for n = 0 to 8, then the other bound at -1, 0 and 1
    offsets = '{-1, 0, 1, 3, 7, 15, 31, 63, 127, 255, -1, 0, 1};
    passing_tests = 0;
    foreach (offsets[n])
      passing_tests += offsets[n] >= 0;

    // both groups spread their tests over events that stay below the budget B
    group_events = (passing_tests + most_passing - 1) / most_passing;
    if ((BOUND_TESTS + depth - 1) / depth > group_events)
      group_events = (BOUND_TESTS + depth - 1) / depth;
    events = 0;
    for (int group = 0; group < 2; group++) begin
      for (int e = events; e < events + group_events; e++) begin
        event_residue[e] = group == 0 ? 1 : BOUND_RESIDUE - 2;
        event_inner[e] = 0;
      end
      passing = 0;
      failing = 0;
      foreach (offsets[n]) begin
        if (offsets[n] >= 0) begin
          target = events + passing % group_events;
          passing++;
        end else begin
          target = events + failing % group_events;
          failing++;
        end
        test_upper[target][event_inner[target]] = (group == 0) == (n < BOUND_TESTS - 3);
        test_offset[target][event_inner[target]] = offsets[n];
        event_inner[target]++;
      end
      events += group_events;
    end

    line_count = events * BOUND_SPACING + 1;
    for (int c = 0; c < line_count; c++)
      stub_lines[c] = '0;
    for (int e = 0; e <= events; e++)
      for (int l = 0; l < LINKS; l++)
        stub_lines[e * BOUND_SPACING][42*l+1] = 1'b1;

    for (int e = 0; e < events; e++) begin
      line = e * BOUND_SPACING + 1;
      link = 0;
      for (int t = first_tile; t < SECTORS; t += 4) begin
        outer = bound_outer(t, event_residue[e], int'(OVERLAP_RESET), half);
        middle = outer;
        if (outer < -8192)
          fail($sformatf("tile %0d has no room for the bound probe", t));

        // with the middle phi on the outer phi, each bound lies at its offset from the outer stubs
        expect_count[e][t] = 0;
        for (int i = 0; i < event_inner[e]; i++) begin
          centre = test_upper[e][i] ? outer + test_offset[e][i] - half : outer - test_offset[e][i] + half;
          inner = 2 * middle - centre;
          stub_lines[line][42*link +: 42] = bound_stub(2, inner, 4 * i);
          link = (link + 1) % LINKS;
          line += link == 0;

          difference = middle - inner;
          sum = outer + inner - 2 * middle;
          pass = difference >= pair_lo && difference <= pair_hi && sum <= half && -sum <= half;
          if (pass != (test_offset[e][i] >= 0))
            fail($sformatf("bound probe event %0d: inner stub %0d is not placed as planned", e, i));
          if (pass)
            expect_count[e][t] += depth * depth;
        end
        for (int layer = 3; layer <= 4; layer++)
          for (int n = 0; n < depth; n++) begin
            stub_lines[line][42*link +: 42] = bound_stub(layer, layer == 3 ? middle : outer, 0);
            link = (link + 1) % LINKS;
            line += link == 0;
          end
      end
    end
    for (int sector = 0; sector < SECTORS; sector++)
      seed_count[sector] = 0;
    $display("bound probe events for tiles %0d, %0d and %0d: %0d", first_tile, first_tile + 4, first_tile + 8, events);

    // each event is enumerated once the next one opens
    start_traffic();
    for (int e = 0; e < events; e++) begin
      wait_cycle((e + 1) * BOUND_SPACING + expect_count[e][first_tile] + 64);
      for (int t = first_tile; t < SECTORS; t += 4) begin
        base = ADDR_TILE + 16'(t) * 16'h0100;
        apb_expect(base + TILE_TRIPLETS_LAST, 32'(expect_count[e][t]),
                   $sformatf("tile %0d TRIPLETS_LAST after bound probe event %0d", t, e));
      end
    end
  endtask

  // runs
  task automatic run_plain(input int first_tile, input int depth);
    play_case();
    finish_case();
    check_registers(first_tile);
    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
    settle_after_reset();
    check_reset_values(first_tile);
    probe_bounds(first_tile, depth);
  endtask

  task automatic run_workload();
    int freeze_total;
    logic [31:0] data;
    int least;
    play_case();
    finish_case();
    least = 32'hFFFF;
    for (int t = 0; t < SECTORS; t++) begin
      apb_read(ADDR_TILE + 16'(t) * 16'h0100 + TILE_TRIPLETS_MIN, data);
      if (int'(data) < least)
        least = int'(data);
    end
    read_freeze_total(freeze_total);
    $display("FIGURE triplets_per_event %0d", least);
    $display("FIGURE freeze_cycles %0d", freeze_total);
    if (least != int'(meta[7]))
      fail($sformatf("least TRIPLETS_MIN over the tiles is %0d, expected %0d", least, meta[7]));
    if (freeze_total != 0)
      fail($sformatf("the sustained workload froze the tiles for %0d cycles", freeze_total));
  endtask

  // round-robin at the column and link merges drains six equally loaded tiles of a link alike
  task automatic run_burst();
    int freeze [0:SECTORS-1];
    int freeze_total;
    int mean;
    int tolerance;
    logic [31:0] data;
    play_case();
    finish_case();
    freeze_total = 0;
    for (int t = 0; t < SECTORS; t++) begin
      apb_read(ADDR_TILE + 16'(t) * 16'h0100 + TILE_FREEZE_CYCLES, data);
      freeze[t] = int'(data);
      freeze_total += freeze[t];
      $display("tile %0d FREEZE_CYCLES %0d", t, freeze[t]);
    end
    $display("FIGURE burst_freeze_cycles %0d", freeze_total);
    for (int link = 0; link < 2; link++) begin
      bit equal_load;
      equal_load = 1'b1;
      mean = 0;
      for (int t = 6 * link; t < 6 * link + 6; t++) begin
        equal_load &= seed_count[t] == seed_count[6 * link];
        mean += freeze[t];
      end
      mean = mean / 6;
      tolerance = mean / 10 > 16 ? mean / 10 : 16;
      if (equal_load)
        for (int t = 6 * link; t < 6 * link + 6; t++)
          if (freeze[t] > mean + tolerance || freeze[t] < mean - tolerance)
            fail($sformatf("tile %0d froze %0d cycles against a mean of %0d over the equally loaded tiles of seed link %0d", t, freeze[t], mean, link));
    end
  endtask

  // One tile keeps all 448 triplets of every event and has its seed link to itself. Its seeds
  // must leave one a cycle, so with seed_ready high no tile may freeze or abort.
  task automatic run_dense_sector();
    int freeze_total;
    int aborted_total;
    logic [31:0] data;
    play_case();
    finish_case();
    read_freeze_total(freeze_total);
    aborted_total = 0;
    for (int t = 0; t < SECTORS; t++) begin
      apb_read(ADDR_TILE + 16'(t) * 16'h0100 + TILE_ABORTED, data);
      aborted_total += int'(data);
    end
    $display("FIGURE dense_sector_freeze_cycles %0d", freeze_total);
    $display("FIGURE dense_sector_aborted %0d", aborted_total);
    if (freeze_total != 0)
      fail($sformatf("FREEZE_CYCLES adds up to %0d over the tiles with seed_ready high throughout", freeze_total));
    if (aborted_total != 0)
      fail($sformatf("ABORTED adds up to %0d over the tiles with seed_ready high throughout", aborted_total));
  endtask

  // A tile whose kept triplets bunch together may freeze while its neighbours on the link also
  // hold seeds. With seed_ready high no event may be aborted or end short of the budget.
  task automatic run_bunched();
    int freeze_total;
    int aborted_total;
    logic [31:0] aborted;
    logic [31:0] least;
    logic [31:0] freeze;
    play_case();
    finish_case();
    freeze_total = 0;
    aborted_total = 0;
    for (int t = 0; t < SECTORS; t++) begin
      apb_read(ADDR_TILE + 16'(t) * 16'h0100 + TILE_ABORTED, aborted);
      apb_read(ADDR_TILE + 16'(t) * 16'h0100 + TILE_TRIPLETS_MIN, least);
      apb_read(ADDR_TILE + 16'(t) * 16'h0100 + TILE_FREEZE_CYCLES, freeze);
      freeze_total += int'(freeze);
      aborted_total += int'(aborted);
      $display("tile %0d ABORTED %0d TRIPLETS_MIN %0d FREEZE_CYCLES %0d", t, aborted, least, freeze);
      if (aborted != 0)
        fail($sformatf("tile %0d ABORTED reads %0d with seed_ready high throughout", t, aborted));
      if (least != B_TRIPLETS)
        fail($sformatf("tile %0d TRIPLETS_MIN reads %0d, expected %0d", t, least, B_TRIPLETS));
    end
    $display("FIGURE bunched_freeze_cycles %0d", freeze_total);
    $display("FIGURE bunched_aborted %0d", aborted_total);
  endtask

  // random ready on both links, then a long stall over the end of the last enumeration
  task automatic run_backpressure();
    int freeze_total;
    stall_from = event_open[event_total - 1] + 20;
    stall_to = stall_from + 280;
    ready_percent = 40;
    $display("random ready until cycle %0d, seed links stalled from cycle %0d to %0d", stall_from - 10, stall_from, stall_to);
    fork
      play_case();
      begin
        wait_cycle(stall_from - 10);
        ready_percent = 100;
      end
    join
    finish_case();
    read_freeze_total(freeze_total);
    $display("FIGURE backpressure_freeze_cycles %0d", freeze_total);
    if (freeze_total == 0)
      fail("back-pressure never froze a tile");
  endtask

  // the tile holding event N freezes until N+2 opens, so N is aborted
  task automatic run_abort();
    if (prefix_event < 0 || prefix_event + 2 >= event_total)
      fail($sformatf("abort case names event %0d of %0d", prefix_event, event_total));
    else begin
      stall_from = event_open[prefix_event + 1];
      stall_to = event_open[prefix_event + 2] + 12;
      $display("seed links stalled from cycle %0d to %0d", stall_from, stall_to);
    end
    play_case();
    finish_case();
  endtask

  task automatic run_latency(input int depth);
    int reference;
    int latency;
    reference = event_last_start[event_total - 1];
    play_case();
    finish_case();
    latency = first_seed_cycle - reference;
    if (first_seed_cycle < 0)
      fail("no seed in the latency case");
    else begin
      $display("FIGURE first_seed_latency %0d", latency);
      if (latency != FIRST_SEED_LATENCY)
        fail($sformatf("first seed %0d cycles after the closing event start, stated %0d", latency, FIRST_SEED_LATENCY));
      if (latency > FIRST_SEED_BOUND)
        fail($sformatf("first seed %0d cycles after the closing event start, beyond %0d from the path bounds", latency, FIRST_SEED_BOUND));
    end

    // saturated arithmetic in every tile, after a compute reset so that the case starts at event 0
    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
    settle_after_reset();
    load_case("extremes", 1'b1);
    scan_events();
    play_case();
    finish_case();

    // probe triplets on which any entry of the reciprocal table one off, or with one of bits 14:0
    // inverted, changes a seed
    chain_case("reciprocal");
    play_case();
    finish_case();

    // 237 and 403 were chosen so that the edge bounds E +- W take both values in most of their bits
    run_drop_event(depth, int'(OVERLAP_RESET));
    run_drop_event(depth, 237);
    run_drop_event(depth, 403);
  endtask

  // an event of the testbench's own that fills every tile. Each sector gets STUB_DEPTH stubs in L2
  // and STUB_DEPTH + 2 and + 3 in L3 and L4, all at one radius and phi in the middle of the sector,
  // so every tile drops, stops at the budget and keeps nothing for want of a valid geometry. L2
  // stubs on both sides of every edge follow on all four links, and as the L2 banks are full, the
  // L2 drops of each tile count the stubs routed to it. It is run at three overlap widths.
  function automatic int sector_edge(input int sector);
    return sector * 16384 / 12;
  endfunction

  task automatic run_drop_event(input int depth, input int overlap);
    int line;
    int link;
    int edge_count;
    int edge_offsets [0:5];
    int routed [0:SECTORS-1];
    int positions [0:71];
    logic [15:0] base;
    logic [41:0] word;

    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
    settle_after_reset();
    if (overlap != int'(OVERLAP_RESET))
      apb_write(ADDR_OVERLAP, 32'(overlap));
    line_count = 2 * HALF_PERIOD_CYCLES;
    for (int c = 0; c < line_count; c++)
      stub_lines[c] = '0;

    // stubs in the middle of each sector
    line = 0;
    link = 0;
    for (int layer = 2; layer <= 4; layer++)
      for (int t = 0; t < SECTORS; t++)
        for (int n = 0; n < depth + (layer == 2 ? 0 : layer - 1); n++) begin
          word = '0;
          word[0] = 1'b1;
          word[5:2] = 4'(layer);
          word[12:6] = 7'd40;
          word[26:13] = 14'((sector_edge(t) + sector_edge(t + 1)) / 2 - 8192);
          stub_lines[line][42*link +: 42] = word;
          link++;
          if (link == LINKS) begin
            link = 0;
            line++;
          end
        end

    // positions around every inner edge and the ends of the nonant, each on all links
    edge_offsets = '{-overlap - 1, -overlap, -1, 0, overlap - 1, overlap};
    edge_count = 0;
    for (int e = 1; e < SECTORS; e++)
      foreach (edge_offsets[i]) begin
        positions[edge_count] = sector_edge(e) + edge_offsets[i];
        edge_count++;
      end
    positions[edge_count] = 0;
    positions[edge_count + 1] = 8191;
    positions[edge_count + 2] = 8192;
    positions[edge_count + 3] = 16383;
    edge_count += 4;
    for (int t = 0; t < SECTORS; t++)
      routed[t] = 0;
    for (int i = 0; i < edge_count; i++) begin
      for (int t = 0; t < SECTORS; t++)
        if ((positions[i] >= sector_edge(t) && positions[i] < sector_edge(t + 1))
            || (t < SECTORS - 1 && positions[i] >= sector_edge(t + 1) && positions[i] < sector_edge(t + 1) + overlap)
            || (t > 0 && positions[i] < sector_edge(t) && positions[i] >= sector_edge(t) - overlap))
          routed[t] += LINKS;
      line++;
      for (int l = 0; l < LINKS; l++) begin
        word = '0;
        word[0] = 1'b1;
        word[5:2] = 4'd2;
        word[12:6] = 7'd40;
        word[26:13] = 14'(positions[i] - 8192);
        stub_lines[line][42*l +: 42] = word;
      end
    end

    for (int l = 0; l < LINKS; l++) begin
      stub_lines[0][42*l+1] = 1'b1;
      stub_lines[line_count-1][42*l+1] = 1'b1;
    end
    for (int sector = 0; sector < SECTORS; sector++)
      seed_count[sector] = 0;
    $display("own event with W %0d: %0d stub cycles, closed in cycle %0d", overlap, line + 1, line_count - 1);

    start_traffic();
    wait_cycle(line_count + B_TRIPLETS + 100);
    for (int t = 0; t < SECTORS; t++) begin
      base = ADDR_TILE + 16'(t) * 16'h0100;
      apb_expect(base + TILE_DROP_L2, 32'(routed[t]), $sformatf("tile %0d DROP_L2 after the own event", t));
      apb_expect(base + TILE_DROP_L2 + 16'h4, 32'd2, $sformatf("tile %0d DROP_L3 after the own event", t));
      apb_expect(base + TILE_DROP_L2 + 16'h8, 32'd3, $sformatf("tile %0d DROP_L4 after the own event", t));
      apb_expect(base + TILE_DROP_L2 + 16'hC, 32'd1, $sformatf("tile %0d TRUNCATED after the own event", t));
      apb_expect(base + TILE_TRIPLETS_LAST, 32'(B_TRIPLETS), $sformatf("tile %0d TRIPLETS_LAST after the own event", t));
    end
    apb_expect(ADDR_EVENTS, 32'd2, "EVENTS after the own event");
  endtask

  // rst_n alone, then both resets, each in mid-traffic and followed by a replay
  task automatic run_reset_compute();
    int hit;
    hit = quiet_cycle(event_total > 2 ? event_open[1] + 150 : line_count / 2);
    fork
      play_case();
    join_none
    wait_cycle(hit);
    stop_playback();
    $display("rst_n alone at traffic cycle %0d", cycle_now);
    reset_pulse(1'b1, 1'b0, 1'b1, 1'b0);
    access_after_compute_reset(0, 1'b1);
    reset_pulse(1'b1, 1'b0, 1'b1, 1'b0);
    access_after_compute_reset(1, 1'b1);
    reset_pulse(1'b1, 1'b0, 1'b1, 1'b0);
    access_after_compute_reset(3, 1'b1);
    settle_after_reset();
    apb_expect(ADDR_EVENTS, 32'h0, "EVENTS after a compute reset");
    apb_expect(ADDR_TILE + TILE_TRIPLETS_MIN, 32'hFFFF, "tile 0 TRIPLETS_MIN after a compute reset");

    hit = quiet_cycle(hit + 97);
    fork
      play_case();
    join_none
    wait_cycle(hit);
    stop_playback();
    $display("both resets at traffic cycle %0d", cycle_now);
    reset_pulse(1'b1, 1'b1, 1'b1, 1'b0);
    access_after_compute_reset(2, 1'b1);
    settle_after_reset();
    play_case();
    finish_case();
  endtask

  // presetn alone in mid-traffic, then across each pclk cycle of a write
  task automatic run_reset_apb();
    logic [31:0] rdata;
    logic [31:0] value;
    logic error;
    bit abandoned;
    int hit;
    hit = quiet_cycle(event_total > 2 ? event_open[1] + 100 : line_count / 2);
    fork
      play_case();
    join_none
    wait_cycle(hit);
    writes_paused = 1'b1;
    $display("presetn alone at traffic cycle %0d", cycle_now);
    apb_read(ADDR_OVERLAP, value);
    fork
      apb_access(1'b1, ADDR_OVERLAP, value, rdata, error, abandoned);
      begin
        wait_pclk(3);
        reset_pulse(1'b0, 1'b1, 1'b0, 1'b1);
      end
    join
    apb_access(1'b0, ADDR_ID, '0, rdata, error, abandoned);
    if (error !== 1'b0 || rdata !== BLOCK_ID)
      fail($sformatf("ID read in the first cycle after presetn gives 0x%h, PSLVERR %b", rdata, error));
    apb_expect(ADDR_OVERLAP, value, "OVERLAP after presetn");
    writes_paused = 1'b0;
    finish_case();

    for (int offset = 0; offset < 12; offset++) begin
      apb_write(ADDR_OVERLAP, 32'h0000_0011);
      value = 32'h0000_0100 + 32'(offset);
      fork
        apb_access(1'b1, ADDR_OVERLAP, value, rdata, error, abandoned);
        begin
          wait_pclk(offset);
          reset_pulse(1'b0, 1'b1, 1'b0, 1'b1);
        end
      join
      apb_access(1'b0, ADDR_OVERLAP, '0, rdata, error, abandoned);
      if (error !== 1'b0)
        fail($sformatf("read in the first cycle after presetn (offset %0d) completes with PSLVERR", offset));
      if (rdata !== 32'h0000_0011 && rdata !== value)
        fail($sformatf("presetn at offset %0d: OVERLAP reads 0x%h, neither the old nor the interrupted value", offset, rdata));
      apb_write(ADDR_OVERLAP, 32'h0000_01F0);
      apb_expect(ADDR_OVERLAP, 32'h0000_01F0, $sformatf("OVERLAP after a write that follows presetn at offset %0d", offset));
    end
  endtask

  // compute reset in each clk cycle around a write between the clocks
  task automatic run_reset_bridge();
    logic [31:0] rdata;
    logic error;
    bit abandoned;
    int span;
    int errors;
    logic [15:0] addr;
    logic [31:0] reset_value;
    realtime setup_time;
    realtime reset_time;

    // the offsets run from 30 ns before the setup phase to 10 ns after a normal write ends
    setup_time = $realtime;
    apb_write(ADDR_OVERLAP, OVERLAP_RESET);
    span = int'((($realtime - setup_time) / 1ns + 40.0) / clk_period_ns);
    $display("a write takes %0.1f ns, %0d reset offsets", ($realtime - setup_time) / 1ns, span);
    errors = 0;
    for (int offset = 0; offset < span; offset++) begin
      case (offset % 3)
        0: begin
          addr = ADDR_OVERLAP;
          reset_value = OVERLAP_RESET;
        end
        1: begin
          addr = ADDR_TILE + 16'(offset % SECTORS) * 16'h0100 + 16'(4 * (offset % 32));
          reset_value = WINDOW_RESET;
        end
        default: begin
          addr = ADDR_CUT_CURVATURE;
          reset_value = CUT_CURVATURE_RESET;
        end
      endcase
      @(posedge pclk);
      setup_time = $realtime + 30ns;
      reset_time = $realtime + offset * clk_period_ns * 1ns + 0.3ns;
      fork
        begin
          wait_pclk(2);
          apb_access(1'b1, addr, 32'h0000_0123 + 32'(offset), rdata, error, abandoned);
        end
        begin
          #(reset_time - $realtime);
          rst_n = 1'b0;
          #(RESET_PCLK_PERIODS * 10ns);
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      if (error)
        errors++;

      // a setup phase that begins well inside the reset must fail
      if (reset_time <= setup_time - 10ns && reset_time + RESET_PCLK_PERIODS * 10ns >= setup_time + 10ns && error !== 1'b1)
        fail($sformatf("write begun %0.1f ns into a compute reset completes without PSLVERR", (setup_time - reset_time) / 1ns));
      access_after_compute_reset(offset, 1'b0);
      apb_expect(addr, reset_value, $sformatf("register after a compute reset at clk offset %0d from the write", offset - int'(30.0 / clk_period_ns)));
    end
    $display("%0d of %0d writes met by a compute reset completed with PSLVERR", errors, span);

    // reset released between the event starts of two links
    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
    settle_after_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    valid_low_required = 1'b1;
    repeat (24) @(negedge clk);
    manual_start = 4'b0011;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    release_time = $realtime;
    repeat (12) @(negedge clk);
    manual_start = 4'b1100;
    $display("rst_n released 3 cycles after the event start of links 0 and 1 and 12 cycles before that of links 2 and 3");

    // that event has no stub, links 0 and 1 miss it, and the case's events follow with numbers one higher
    event_shift = -1;
    counter_expect[SECTORS * 6] = counter_expect[SECTORS * 6] + 1;
    counter_expect[SECTORS * 6 + 1] = counter_expect[SECTORS * 6 + 1] + 1;
    counter_expect[COUNTER_WORDS - 1] = counter_expect[COUNTER_WORDS - 1] + 1;
    repeat (HALF_PERIOD_CYCLES) @(posedge clk);
    play_case();
    finish_case();
  endtask

  // a second case after a compute reset
  task automatic chain_case(input string name);
    reset_pulse(1'b1, 1'b0, 1'b0, 1'b0);
    settle_after_reset();
    load_case(name, 1'b1);
    scan_events();
  endtask

  initial begin
    int seed_value;
    logic [31:0] params;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed_value))
      random_state = random_state ^ seed_value;
    restart_checker();

    case (test_name)
      "backpressure": load_case("config");
      "reset_compute": load_case("config");
      "reset_apb": load_case("router");
      "reset_bridge": load_case("alignment");
      default: load_case(test_name);
    endcase
    scan_events();
    $display("%0d event windows, largest skew %0d", event_total, case_skew);
    watchdog_cycles = 80000 + 4 * longint'(line_count);

    // both resets from a random start state
    rst_n = 1'b0;
    presetn = 1'b0;
    random_stubs = 1'b1;
    random_ready = 1'b1;
    random_apb = 1'b1;
    apb_abandon = 1'b1;
    #20ns;
    valid_low_required = 1'b1;
    #15ns;
    random_apb = 1'b0;
    apb_idle();
    random_stubs = 1'b0;
    #5ns;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_abandon = 1'b0;
    random_ready = 1'b0;
    check_live = 1'b1;
    wait_pclk(APB_SETTLE_PCLK + 1);
    apb_expect(ADDR_ID, BLOCK_ID, "ID");
    apb_read(ADDR_PARAMS, params);
    $display("PARAMS: STUB_DEPTH %0d, B %0d, S %0d", params[7:0], params[23:8], params[31:24]);
    if (params[23:8] != 16'(B_TRIPLETS) || params[31:24] != 8'(SKEW_CYCLES) || params[7:0] < 8'd8 || params[7:0] > 8'd12)
      fail($sformatf("PARAMS reads 0x%h", params));

    case (test_name)
      "workload": begin
        run_workload();
        chain_case("bunched");
        watchdog_cycles = clk_count + 80000 + 4 * longint'(line_count);
        run_bunched();
      end
      "burst": begin
        run_burst();
        chain_case("dense_sector");
        run_dense_sector();
      end
      "dense_sector": run_dense_sector();
      "bunched": run_bunched();
      "extremes", "reciprocal": begin
        play_case();
        finish_case();
      end
      "backpressure": run_backpressure();
      "abort": run_abort();
      "latency": run_latency(int'(params[7:0]));
      "reset_compute": run_reset_compute();
      "reset_apb": run_reset_apb();
      "reset_bridge": run_reset_bridge();
      "router": run_plain(0, int'(params[7:0]));
      "alignment": run_plain(1, int'(params[7:0]));
      "config": run_plain(2, int'(params[7:0]));
      "empty_pairs": run_plain(3, int'(params[7:0]));
      default: fail($sformatf("unknown test %s", test_name));
    endcase

`ifdef LATENCY_PROBES
    report_latency();
`endif
    $display("run %s: %0d clk cycles", test_name, clk_count);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else
      $fatal(1, "%0d failures", failures);
  end

endmodule
