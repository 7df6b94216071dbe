module dts_tile_tb;

  localparam int LINE_LIMIT = 32768;
  localparam int WRITE_LIMIT = 1024;
  localparam int SEED_LIMIT = 8192;
  localparam int EVENT_LIMIT = 64;
  localparam int COUNTER_WORDS = 6;
  localparam int LEAF_DEPTH = 5;
  localparam int DRAIN_CYCLES = 2000;
  localparam int READ_HOLD_CYCLES = 3;
  localparam int FREEZE_HOLD_CYCLES = 100;
  localparam int RESET_CYCLES = 44;
  localparam int ABORT_READ_CYCLES = 100;

  // word indices of the tile register block
  localparam logic [5:0] CFG_DROP_L2 = 6'd32;
  localparam logic [5:0] CFG_FREEZE_CYCLES = 6'd37;
  localparam logic [5:0] CFG_TRIPLETS_MIN = 6'd38;
  localparam logic [5:0] CFG_TRIPLETS_LAST = 6'd39;
  localparam logic [31:0] WINDOW_RESET = 32'hFF7F_F800;

  logic clk;
  logic rst_n;
  logic [3:0] stub_valid;
  logic [155:0] stub_data;
  logic event_open;
  logic event_open_bank;
  logic [3:0] event_open_number;
  logic event_close;
  logic event_close_bank;
  logic seed_valid;
  logic [157:0] seed_data;
  logic seed_backlog;
  logic seed_credit;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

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

  real clk_period_ns;

  initial begin
    clk_period_ns = 0.924;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns * 0.5ns) clk = ~clk;
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  int unsigned random_state = 32'h7F4A_7C15;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 100)
      $display("BENCH FAIL %s", reason);
  endfunction

  // case files
  string test_name;
  string case_name;
  string case_dir;
  logic [167:0] input_lines [0:LINE_LIMIT-1];
  logic [71:0] cfg_lines [0:WRITE_LIMIT-1];
  logic [157:0] seed_expect [0:SEED_LIMIT-1];
  logic [31:0] counter_expect [0:COUNTER_WORDS-1];
  logic [31:0] meta [0:7];
  int line_count;
  int write_count;
  int seed_total;
  int prefix_event;

  // a chained case is always read from tests/cases/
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
    $readmemh({case_dir, "tile_in.hex"}, input_lines, 0, line_count - 1);
    if (write_count > 0)
      $readmemh({case_dir, "cfg.hex"}, cfg_lines, 0, write_count - 1);
    if (seed_total > 0)
      $readmemh({case_dir, "seeds.hex"}, seed_expect, 0, seed_total - 1);
    $readmemh({case_dir, "counters.hex"}, counter_expect);
    $display("case %s: %0d cycles, %0d writes, %0d seeds, %0d events", case_dir, line_count, write_count, seed_total, meta[3]);
  endtask

  // close strobes and the seeds that each event should give
  int close_cycle [0:EVENT_LIMIT-1];
  int close_total;
  int event_seeds [0:15];

  task automatic scan_case();
    close_total = 0;
    for (int c = 0; c < line_count; c++)
      if (input_lines[c][166] && close_total < EVENT_LIMIT) begin
        close_cycle[close_total] = c;
        close_total++;
      end
    for (int e = 0; e < 16; e++)
      event_seeds[e] = 0;
    for (int i = 0; i < seed_total; i++)
      event_seeds[seed_expect[i][3:0]]++;
  endtask

  // tile inputs and configuration writes
  bit traffic_run = 1'b0;
  bit config_run = 1'b0;
  bit random_inputs = 1'b0;
  int cycle_now = -1;
  int write_next = 0;
  bit min_cleared = 1'b0;
  logic [5:0] read_addr = '0;
  bit single_write = 1'b0;
  logic [5:0] single_addr;
  logic [31:0] single_data;

  always @(posedge clk) begin
    logic [167:0] line;
    int cycle;
    cycle = cycle_now + 1;
    if (random_inputs) begin
      line = 168'({random_next(), random_next(), random_next(), random_next(), random_next(), random_next()});
      {event_close_bank, event_close, event_open_number, event_open_bank, event_open, stub_valid, stub_data} <= line;
      cfg_write <= 1'b0;
      cfg_addr <= 6'(random_next());
      cfg_wdata <= random_next();
    end else begin
      line = (traffic_run && cycle < line_count) ? input_lines[cycle] : '0;
      {event_close_bank, event_close, event_open_number, event_open_bank, event_open, stub_valid, stub_data} <= line;
      cfg_write <= 1'b0;
      cfg_addr <= read_addr;
      cfg_wdata <= '0;
      if (single_write) begin
        cfg_write <= 1'b1;
        cfg_addr <= single_addr;
        cfg_wdata <= single_data;
        single_write <= 1'b0;
      end else if (traffic_run && !min_cleared && meta[6] != 32'hFFFF_FFFF && cycle >= int'(meta[6])) begin
        cfg_write <= 1'b1;
        cfg_addr <= CFG_TRIPLETS_MIN;
        min_cleared <= 1'b1;
      end else if (write_next < write_count && (traffic_run ? int'(cfg_lines[write_next][71:40]) <= cycle
                                                            : config_run && cfg_lines[write_next][71:40] == 0)) begin
        cfg_write <= 1'b1;
        cfg_addr <= cfg_lines[write_next][37:32];
        cfg_wdata <= cfg_lines[write_next][31:0];
        write_next <= write_next + 1;
      end
      if (traffic_run)
        cycle_now <= cycle;
    end
  end

  // leaf FIFO at the column foot, one credit back per freed entry
  int leaf_count = 0;
  int pop_percent = 100;
  int hold_from = -1;
  int hold_to = -1;
  int seed_got = 0;
  int seeds_taken = 0;
  int seeds_skipped = 0;
  int prefix_seeds = 0;
  bit check_live = 1'b0;
  bit valid_low_required = 1'b0;

  logic [157:0] seed_mask = '1;

  function automatic void take_seed(logic [157:0] seed);
    logic [157:0] expect_seed;
    seeds_taken++;
    if (prefix_event >= 0 && seed[3:0] == prefix_event[3:0])
      prefix_seeds++;
    forever begin
      if (seed_got >= seed_total) begin
        fail($sformatf("seed beyond the %0d expected at cycle %0d: %h", seed_total, cycle_now, seed));
        return;
      end
      expect_seed = seed_expect[seed_got];

      // the aborted event may end early, its remaining seeds are skipped
      if (prefix_event >= 0 && expect_seed[3:0] == prefix_event[3:0] && seed[3:0] != expect_seed[3:0]) begin
        seed_got++;
        seeds_skipped++;
        continue;
      end

      if (((expect_seed ^ seed) & seed_mask) !== '0)
        fail($sformatf("seed %0d mismatch at cycle %0d: expected %h, got %h", seed_got, cycle_now, expect_seed, seed));
      seed_got++;
      return;
    end
  endfunction

  function automatic bit seeds_done();
    for (int i = seed_got; i < seed_total; i++)
      if (!(prefix_event >= 0 && seed_expect[i][3:0] == prefix_event[3:0]))
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    bit pop;
    pop = rst_n && leaf_count > 0 && (random_next() % 100) < pop_percent && !(cycle_now >= hold_from && cycle_now < hold_to);
    if (pop)
      leaf_count <= leaf_count - 1;
    seed_credit <= pop;
    if (valid_low_required && seed_valid !== 1'b0)
      fail($sformatf("seed_valid is not low during reset at cycle %0d", cycle_now));
    if (check_live && seed_valid === 1'bx)
      fail($sformatf("seed_valid unknown at cycle %0d", cycle_now));
    if (check_live && seed_valid === 1'b1) begin
      if (leaf_count - int'(pop) >= LEAF_DEPTH)
        fail($sformatf("seed at cycle %0d without a credit, the leaf FIFO is full", cycle_now));
      leaf_count <= leaf_count - int'(pop) + 1;
      take_seed(seed_data);
    end
  end

  // seed backlog
  int backlog_cycles = 0;
  bit backlog_required = 1'b0;

  always @(posedge clk) begin
    if (check_live && seed_backlog === 1'bx)
      fail($sformatf("seed_backlog unknown at cycle %0d", cycle_now));
    if (check_live && seed_backlog === 1'b1)
      backlog_cycles++;
  end

`ifdef BACKLOG_PROBE
  // The FIFO takes its reset one cycle after rst_n and shows a send at seed_valid one cycle
  // later, so the fill is rebuilt for the cycle before last. Sign-off accepts no bench that
  // reads inside the design, and its netlists have no such name, so only this build does.
  logic push_before = 1'b0;
  logic [1:0] rst_n_before = '0;
  int fifo_fill = 0;
  bit fill_known = 1'b0;

  always @(posedge clk) begin
    int fill;
    fill = rst_n_before[1] ? fifo_fill + int'(push_before) - int'(seed_valid === 1'b1) : 0;
    if ((fill_known || !rst_n_before[1]) && seed_backlog !== (fill >= 2))
      fail($sformatf("seed_backlog is %b at cycle %0d with %0d seeds in the FIFO", seed_backlog, cycle_now, fill));

    fifo_fill <= fill;
    fill_known <= fill_known || !rst_n_before[1];
    push_before <= dut.u_seed_fifo.push;
    rst_n_before <= {rst_n_before[0], rst_n};
  end
`endif

  task automatic cfg_read(input logic [5:0] index, output logic [31:0] data);
    @(posedge clk);
    read_addr <= index;
    repeat (READ_HOLD_CYCLES) @(posedge clk);
    data = cfg_rdata;
  endtask

  task automatic cfg_write_word(input logic [5:0] index, input logic [31:0] data);
    @(posedge clk);
    single_write = 1'b1;
    single_addr = index;
    single_data = data;
    @(posedge clk);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    string names [0:COUNTER_WORDS-1];
    logic [5:0] index [0:COUNTER_WORDS-1];
    names = '{"DROP_L2", "DROP_L3", "DROP_L4", "TRUNCATED", "ABORTED", "TRIPLETS_LAST"};
    index = '{CFG_DROP_L2, CFG_DROP_L2 + 6'd1, CFG_DROP_L2 + 6'd2, CFG_DROP_L2 + 6'd3, CFG_DROP_L2 + 6'd4, CFG_TRIPLETS_LAST};
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      cfg_read(index[i], data);
      if (data !== counter_expect[i])
        fail($sformatf("%s reads %0d, expected %0d", names[i], data, counter_expect[i]));
    end
  endtask

  // counters clear on a write, TRIPLETS_LAST ignores one, window entries read back distinct values
  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] last;
    logic [31:0] pattern [0:31];
    cfg_read(CFG_TRIPLETS_LAST, last);
    for (logic [5:0] index = CFG_DROP_L2; index <= CFG_TRIPLETS_LAST; index++)
      cfg_write_word(index, random_next());
    for (logic [5:0] index = CFG_DROP_L2; index <= CFG_TRIPLETS_LAST; index++) begin
      cfg_read(index, data);
      if (index == CFG_TRIPLETS_MIN && data !== 32'h0000_FFFF)
        fail($sformatf("TRIPLETS_MIN reads 0x%h after a write, not 0xFFFF", data));
      if (index == CFG_TRIPLETS_LAST && data !== last)
        fail($sformatf("TRIPLETS_LAST reads 0x%h after a write, 0x%h before", data, last));
      if (index < CFG_TRIPLETS_MIN && data !== '0)
        fail($sformatf("counter at word %0d reads 0x%h after a clearing write", index, data));
    end
    for (int n = 0; n < 32; n++) begin
      pattern[n] = random_next();
      cfg_write_word(6'(n), pattern[n]);
    end
    for (int n = 0; n < 32; n++) begin
      cfg_read(6'(n), data);
      if (data !== pattern[n])
        fail($sformatf("WINDOW[%0d] reads 0x%h, written 0x%h", n, data, pattern[n]));
    end

    // the complement of the reset value, so that with the reset check every bit takes both values
    for (int n = 0; n < 32; n++)
      cfg_write_word(6'(n), ~WINDOW_RESET);
    for (int n = 0; n < 32; n++) begin
      cfg_read(6'(n), data);
      if (data !== ~WINDOW_RESET)
        fail($sformatf("WINDOW[%0d] reads 0x%h, written 0x%h", n, data, ~WINDOW_RESET));
    end
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    for (logic [5:0] index = 0; index <= CFG_TRIPLETS_LAST; index++) begin
      cfg_read(index, data);
      if (data !== (index < CFG_DROP_L2 ? WINDOW_RESET : index == CFG_TRIPLETS_MIN ? 32'h0000_FFFF : 32'h0))
        fail($sformatf("word %0d reads 0x%h after a reset", index, data));
    end
  endtask

  task automatic reset_tile(input int cycles, input bit scramble);
    @(posedge clk);
    traffic_run <= 1'b0;
    rst_n <= 1'b0;
    random_inputs = scramble;
    repeat (2) @(posedge clk);
    valid_low_required = check_live;
    leaf_count = 0;
    repeat (cycles - 6) @(posedge clk);
    random_inputs = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    valid_low_required = 1'b0;
    check_live = 1'b1;
    cycle_now = -1;
    write_next = 0;
    min_cleared = 1'b0;
    seed_got = 0;
    repeat (4) @(posedge clk);
  endtask

  task automatic start_case();
    config_run = 1'b1;
    while (write_next < write_count && cfg_lines[write_next][71:40] == 0)
      @(posedge clk);
    config_run = 1'b0;
    @(posedge clk);
    traffic_run <= 1'b1;
  endtask

  task automatic finish_case();
    int limit;
    while (cycle_now < line_count)
      @(posedge clk);
    limit = cycle_now + DRAIN_CYCLES;
    while (!seeds_done() && cycle_now < limit)
      @(posedge clk);
    repeat (64) @(posedge clk);
    traffic_run <= 1'b0;
    if (!seeds_done())
      fail($sformatf("%0d of %0d expected seeds received", seed_got, seed_total));
    if (write_next < write_count)
      fail($sformatf("only %0d of %0d configuration writes applied", write_next, write_count));
    $display("seeds: %0d taken, %0d of the aborted event not sent", seeds_taken, seeds_skipped);
    check_counters();
  endtask

  function automatic int busiest_event();
    int busiest;
    busiest = 0;
    for (int e = 1; e < 16; e++)
      if (event_seeds[e] > event_seeds[busiest])
        busiest = e;
    if (busiest >= close_total)
      fail($sformatf("no close strobe for event %0d", busiest));
    if (event_seeds[busiest] < 2 * LEAF_DEPTH + 4)
      fail($sformatf("event %0d has only %0d seeds, too few to fill the tile", busiest, event_seeds[busiest]));
    return busiest;
  endfunction

  // events of the testbench's own, with stubs around the edges of distinct windows in all 32
  // entries. Every stub has one radius, so no seed is kept, and TRIPLETS_LAST after each event
  // must equal the triplets that pass both windows.
  localparam int WINDOW_EVENTS = 16;
  localparam int WINDOW_SPACING = 300;
  localparam int INNER_STUBS = 4;
  localparam int OUTER_STUBS = 6;

  int own_events = 0;
  int own_expect [0:EVENT_LIMIT-1];

  function automatic logic [38:0] tile_stub(input int layer, input int bank, input int phi, input int bend, input int radius = 50);
    logic [38:0] word;
    word = '0;
    word[6:0] = 7'(radius);
    word[20:7] = 14'(phi);
    word[35:29] = 7'(bend);
    word[37:36] = 2'(layer);
    word[38] = 1'(bank);
    return word;
  endfunction

  task automatic build_window_events();
    int pair_lo [0:31];
    int pair_hi [0:31];
    int third_half [0:31];
    int inner_phi [0:INNER_STUBS-1];
    int inner_entry [0:INNER_STUBS-1];
    int middle_phi [0:OUTER_STUBS-1];
    int outer_phi [0:OUTER_STUBS-1];
    int offset;
    int cycle;
    int link;
    int bank;
    int sum;
    int count;

    for (int n = 0; n < 32; n++) begin
      pair_lo[n] = -int'(random_next() % 600);
      pair_hi[n] = int'(random_next() % 600);
      third_half[n] = int'(random_next() % 200);
      cfg_lines[n] = {32'd0, 2'b00, 6'(n), 8'(third_half[n]), 12'(pair_hi[n]), 12'(pair_lo[n])};
    end
    write_count = 32;
    line_count = WINDOW_EVENTS * WINDOW_SPACING;
    for (int c = 0; c < line_count; c++)
      input_lines[c] = '0;

    for (int e = 0; e < WINDOW_EVENTS; e++) begin
      bank = e % 2;
      cycle = e * WINDOW_SPACING;
      input_lines[cycle][160] = 1'b1;
      input_lines[cycle][161] = 1'(bank);
      input_lines[cycle][165:162] = 4'(e);

      // middle stubs at the pair window edges of the first inner stub, outer ones at the third window edges
      for (int i = 0; i < INNER_STUBS; i++) begin
        inner_entry[i] = (INNER_STUBS * e + i) % 32;
        inner_phi[i] = int'(random_next() % 2000) - 1000 + (i == 0 ? 0 : int'(random_next() % 7) - 3);
      end
      for (int i = 1; i < INNER_STUBS; i++)
        inner_phi[i] = inner_phi[0] + int'(random_next() % 9) - 4;
      for (int j = 0; j < OUTER_STUBS; j++) begin
        offset = j % 2 == 0 ? pair_lo[inner_entry[0]] : pair_hi[inner_entry[0]];
        middle_phi[j] = inner_phi[0] + offset + int'(random_next() % 3) - 1;
      end
      for (int k = 0; k < OUTER_STUBS; k++) begin
        offset = third_half[inner_entry[0]] * (k % 2 == 0 ? 1 : -1) + int'(random_next() % 3) - 1;
        outer_phi[k] = 2 * middle_phi[k] - inner_phi[0] + offset;
      end

      link = 0;
      cycle++;
      for (int i = 0; i < INNER_STUBS; i++) begin
        input_lines[cycle][156 + link] = 1'b1;
        input_lines[cycle][39*link +: 39] = tile_stub(0, bank, inner_phi[i], inner_entry[i] * 4 + int'(random_next() % 4));
        link = (link + 1) % 4;
        cycle++;
      end
      for (int j = 0; j < OUTER_STUBS; j++) begin
        input_lines[cycle][156 + link] = 1'b1;
        input_lines[cycle][39*link +: 39] = tile_stub(1, bank, middle_phi[j], 0);
        link = (link + 1) % 4;
        cycle++;
      end
      for (int k = 0; k < OUTER_STUBS; k++) begin
        input_lines[cycle][156 + link] = 1'b1;
        input_lines[cycle][39*link +: 39] = tile_stub(2, bank, outer_phi[k], 0);
        link = (link + 1) % 4;
        cycle++;
      end
      input_lines[cycle + 4][166] = 1'b1;
      input_lines[cycle + 4][167] = 1'(bank);

      count = 0;
      for (int i = 0; i < INNER_STUBS; i++)
        for (int j = 0; j < OUTER_STUBS; j++)
          for (int k = 0; k < OUTER_STUBS; k++) begin
            sum = outer_phi[k] + inner_phi[i] - 2 * middle_phi[j];
            if (middle_phi[j] - inner_phi[i] >= pair_lo[inner_entry[i]] && middle_phi[j] - inner_phi[i] <= pair_hi[inner_entry[i]]
                && sum <= third_half[inner_entry[i]] && -sum <= third_half[inner_entry[i]])
              count++;
          end
      own_expect[e] = count;
    end

    seed_total = 0;
    prefix_event = -1;
    meta[6] = 32'hFFFF_FFFF;
    own_events = WINDOW_EVENTS;
    counter_expect = '{0, 0, 0, 0, 0, own_expect[WINDOW_EVENTS - 1]};
    $display("own window events: %0d triplets in the last", own_expect[WINDOW_EVENTS - 1]);
  endtask

  task automatic check_window_events();
    logic [31:0] data;
    int least;
    least = 32'hFFFF;
    for (int e = 0; e < own_events; e++) begin
      while (cycle_now < e * WINDOW_SPACING + WINDOW_SPACING - 10)
        @(posedge clk);
      cfg_read(CFG_TRIPLETS_LAST, data);
      if (data !== 32'(own_expect[e]))
        fail($sformatf("own event %0d: TRIPLETS_LAST reads %0d, %0d triplets pass the windows", e, data, own_expect[e]));
      if (own_expect[e] < least)
        least = own_expect[e];
    end
    cfg_read(CFG_TRIPLETS_MIN, data);
    if (data !== 32'(least))
      fail($sformatf("TRIPLETS_MIN reads %0d after the own events, expected %0d", data, least));
  endtask

  // stub lists of one own event, window fields of the 32 entries
  int layer_count [0:2];
  int layer_phi [0:2][0:7];
  int layer_radius [0:2][0:7];
  int layer_bend [0:2][0:7];
  int window_low [0:31];
  int window_high [0:31];
  int window_half [0:31];
  int cut_impact_value = 32'hFFF;
  int own_link = 0;

  function automatic int recip(input int n);
    return (n & 127) == 0 ? 0 : 65535 / (n & 127);
  endfunction

  function automatic longint saturate(input int bits, input longint value);
    longint low;
    longint high;
    low = -(longint'(1) <<< (bits - 1));
    high = (longint'(1) <<< (bits - 1)) - 1;
    return value < low ? low : value > high ? high : value;
  endfunction

  // curvature and impact parameter of the arithmetic table
  function automatic void fit(input int r1, input int r2, input int r3, input int p1, input int p2, input int p3,
                              output int curvature, output int impact);
    longint d12;
    longint d23;
    longint e;
    d12 = saturate(18, (longint'(p2 - p1) * recip(r2 - r1)) >>> 8);
    d23 = saturate(18, (longint'(p3 - p2) * recip(r3 - r2)) >>> 8);
    e = saturate(16, ((d12 - d23) * recip(r3 - r1)) >>> 16);
    curvature = int'(saturate(14, (e * r3 - d12) >>> 2));
    impact = int'(saturate(12, (e * (r1 * r2 * r3)) >>> 16));
  endfunction

  function automatic bit window_pass(input int i, input int j, input int k);
    int entry;
    int difference;
    int sum;
    entry = (layer_bend[0][i] >> 2) & 31;
    difference = layer_phi[1][j] - layer_phi[0][i];
    sum = layer_phi[2][k] + layer_phi[0][i] - 2 * layer_phi[1][j];
    return difference >= window_low[entry] && difference <= window_high[entry]
           && sum <= window_half[entry] && -sum <= window_half[entry];
  endfunction

  function automatic void write_window(input int n, input int low, input int high, input int half);
    window_low[n] = low;
    window_high[n] = high;
    window_half[n] = half;
    cfg_lines[write_count] = {32'd0, 2'b00, 6'(n), 8'(half), 12'(high), 12'(low)};
    write_count++;
  endfunction

  // open, stubs one per cycle, close, and the triplets and seeds that the event should give
  task automatic place_event(input int e, input bit keep_seeds);
    int cycle;
    int bank;
    int count;
    int curvature;
    int impact;
    logic [157:0] seed;

    bank = e % 2;
    cycle = e * WINDOW_SPACING;
    input_lines[cycle][160] = 1'b1;
    input_lines[cycle][161] = 1'(bank);
    input_lines[cycle][165:162] = 4'(e);
    cycle++;
    for (int layer = 0; layer < 3; layer++)
      for (int n = 0; n < layer_count[layer]; n++) begin
        input_lines[cycle][156 + own_link] = 1'b1;
        input_lines[cycle][39*own_link +: 39] = tile_stub(layer, bank, layer_phi[layer][n], layer_bend[layer][n], layer_radius[layer][n]);
        own_link = (own_link + 1) % 4;
        cycle++;
      end
    input_lines[cycle + 4][166] = 1'b1;
    input_lines[cycle + 4][167] = 1'(bank);

    count = 0;
    for (int i = 0; i < layer_count[0]; i++)
      for (int j = 0; j < layer_count[1]; j++)
        for (int k = 0; k < layer_count[2]; k++)
          if (window_pass(i, j, k) && count < 448) begin
            count++;
            fit(layer_radius[0][i], layer_radius[1][j], layer_radius[2][k], layer_phi[0][i], layer_phi[1][j], layer_phi[2][k], curvature, impact);
            if (keep_seeds && layer_radius[1][j] > layer_radius[0][i] && layer_radius[2][k] > layer_radius[1][j]
                && (impact < 0 ? -impact : impact) <= cut_impact_value) begin
              seed = '0;
              seed[3:0] = 4'(e);
              seed[17:4] = 14'(curvature);
              seed[43:32] = 12'(impact);
              seed[142:139] = 4'(i);
              seed[146:143] = 4'(j);
              seed[150:147] = 4'(k);
              seed[157:151] = 7'(layer_bend[0][i]);
              seed_expect[seed_total] = seed;
              seed_total++;
            end
          end
    own_expect[e] = count;
  endtask

  function automatic void clear_lines(input int events);
    line_count = events * WINDOW_SPACING;
    if (line_count > LINE_LIMIT)
      $fatal(1, "BENCH FAIL %0d own events are longer than the bench arrays", events);
    for (int c = 0; c < line_count; c++)
      input_lines[c] = '0;
    own_events = events;
    own_link = 0;
    write_count = 0;
    seed_total = 0;
    prefix_event = -1;
    meta[6] = 32'hFFFF_FFFF;
  endfunction

  // Every middle and outer slot gets one phi, with each outer stub one unit inside the
  // third-layer bound of one inner stub and the other bound of a second inner stub. The
  // phi walks the patterns that make each bit of a bound the highest one differing from
  // the stub (sign bit inverted), and the second half of the events mirrors every phi.
  // Then come events whose bounds lie beyond the phi range in every middle slot.
  localparam int CARRY_EVENTS = 26;
  localparam int RANGE_EVENTS = 4;

  task automatic build_bounds_events();
    int outer;
    int middle;
    int entry_upper;
    int entry_lower;
    int inner_base;
    int e;
    bit ok;

    clear_lines(2 * CARRY_EVENTS + 2 * RANGE_EVENTS);
    for (int n = 0; n < 32; n++)
      write_window(n, -2048, 2047, n == 0 ? 1 : n == 31 ? 255 : 1 + int'(random_next() % 255));

    for (int m = 0; m < 2 * CARRY_EVENTS; m++) begin
      e = m % CARRY_EVENTS;
      if (e < 13)
        outer = (1 << (e + 1)) - 8192;
      else
        outer = (1 << (e - 12)) - 1 - 8192;
      outer = outer + (int'(random_next() % 4) << (e < 13 ? e + 2 : e - 11)) * (outer < -4096 ? 1 : 0);
      middle = outer <= 0 ? outer + 128 : outer - 128;
      entry_upper = 1 + int'(random_next() % 30);
      entry_lower = 1 + int'(random_next() % 30);
      layer_count = '{2, 8, 8};
      layer_phi[0][0] = 2 * middle + window_half[entry_upper] - outer - 1;
      layer_phi[0][1] = 2 * middle - window_half[entry_lower] - outer + 1;
      layer_bend[0][0] = 4 * entry_upper;
      layer_bend[0][1] = 4 * entry_lower;
      for (int n = 0; n < 8; n++) begin
        layer_phi[1][n] = middle;
        layer_phi[2][n] = outer;
        layer_bend[1][n] = 0;
        layer_bend[2][n] = 0;
      end
      for (int layer = 0; layer < 3; layer++)
        for (int n = 0; n < 8; n++) begin
          layer_radius[layer][n] = 50;
          if (m >= CARRY_EVENTS)
            layer_phi[layer][n] = -1 - layer_phi[layer][n];
        end
      place_event(m, 1'b0);
    end

    // upper bounds below -8192 in every slot, with a carry out of the low byte
    for (int m = 0; m < 2 * RANGE_EVENTS; m++) begin
      layer_count = '{4, 8, 8};
      for (int n = 0; n < 8; n++) begin
        layer_phi[1][n] = -8192 + int'(random_next() % 16);
        layer_bend[1][n] = 0;
        layer_bend[2][n] = 0;
      end
      layer_phi[2] = '{-8192, -8191, -8100, -4000, 0, 4000, 8000, 8191};
      do begin
        entry_upper = int'(random_next() % 32);
        inner_base = -7892 + int'(random_next() % 64);
        ok = 1'b1;
        for (int n = 0; n < 8; n++) begin
          middle = 2 * layer_phi[1][n] - inner_base;
          if ((middle & 255) + window_half[entry_upper] < 256 || middle + window_half[entry_upper] >= -8192)
            ok = 1'b0;
        end
      end while (!ok);
      layer_phi[0][0] = inner_base;
      layer_bend[0][0] = 4 * entry_upper;
      layer_phi[0][1] = inner_base + int'(random_next() % 32);
      layer_bend[0][1] = 4;
      layer_phi[0][2] = 2 * layer_phi[1][0] + 8192 + window_half[31];
      layer_bend[0][2] = 4 * 31;
      layer_phi[0][3] = -8192 + int'(random_next() % 600);
      layer_bend[0][3] = 4 * int'(random_next() % 32);
      for (int layer = 0; layer < 3; layer++)
        for (int n = 0; n < 8; n++) begin
          layer_radius[layer][n] = 50;
          if (m >= RANGE_EVENTS)
            layer_phi[layer][n] = -1 - layer_phi[layer][n];
        end
      place_event(2 * CARRY_EVENTS + m, 1'b0);
    end

    counter_expect = '{0, 0, 0, 0, 0, own_expect[own_events - 1]};
    $display("own bound events: %0d", own_events);
  endtask

  // Each event writes CUT_IMPACT to the magnitude of one of its impact parameters that has
  // bit (event / 2) mod 12 set, so every bit of the cut decides a seed in both banks.
  localparam int CUT_EVENTS = 48;

  task automatic build_cut_events();
    int curvature;
    int impact;
    int target;
    int bit_index;
    int inner_base;

    clear_lines(CUT_EVENTS);
    seed_mask = '0;
    seed_mask[17:0] = '1;
    seed_mask[43:32] = '1;
    seed_mask[157:139] = '1;
    for (int n = 0; n < 32; n++) begin
      window_low[n] = -2048;
      window_high[n] = 2047;
      window_half[n] = 255;
    end

    for (int e = 0; e < CUT_EVENTS; e++) begin
      bit_index = (e / 2) % 12;
      layer_count = '{3, 2, 3};
      do begin
        inner_base = int'(random_next() % 6000) - 3000;
        for (int n = 0; n < 3; n++) begin
          layer_radius[0][n] = 20 + int'(random_next() % 26);
          layer_phi[0][n] = inner_base + int'(random_next() % 601) - 300;
          layer_bend[0][n] = int'(random_next() % 4);
        end
        for (int n = 0; n < 2; n++) begin
          layer_radius[1][n] = 50 + int'(random_next() % 26);
          layer_phi[1][n] = inner_base + int'(random_next() % 2001) - 1000;
          layer_bend[1][n] = 0;
        end
        for (int n = 0; n < 3; n++) begin
          layer_radius[2][n] = 80 + int'(random_next() % 41);
          layer_phi[2][n] = 2 * layer_phi[1][n % 2] - inner_base + int'(random_next() % 511) - 255;
          layer_bend[2][n] = 0;
        end
        target = -1;
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 2; j++)
            for (int k = 0; k < 3; k++)
              if (window_pass(i, j, k)) begin
                fit(layer_radius[0][i], layer_radius[1][j], layer_radius[2][k], layer_phi[0][i], layer_phi[1][j], layer_phi[2][k], curvature, impact);
                impact = impact < 0 ? -impact : impact;
                if (impact[bit_index])
                  target = impact;
              end
      end while (target < 0);
      cut_impact_value = target;
      cfg_lines[write_count] = {32'(e * WINDOW_SPACING), 2'b00, 6'd41, 32'(target)};
      write_count++;
      place_event(e, 1'b1);
    end

    counter_expect = '{0, 0, 0, 0, 0, own_expect[own_events - 1]};
    $display("own cut events: %0d seeds", seed_total);
  endtask

  // One bank's last triplet leaves the operand stage while an open strobe aborts the other
  // bank, at every offset around that cycle. The drained bank must be free for its next
  // open strobe, so ABORTED counts exactly one abort per trial.
  localparam int DRAIN_TRIALS = 32;
  localparam int DRAIN_SPACING = 150;

  task automatic abort_drain_sweep();
    logic [31:0] data;
    int cycle;

    reset_tile(RESET_CYCLES, 1'b0);
    seed_total = 0;
    write_count = 0;
    prefix_event = -1;
    meta[6] = 32'hFFFF_FFFF;
    line_count = DRAIN_TRIALS * DRAIN_SPACING;
    for (int c = 0; c < line_count; c++)
      input_lines[c] = '0;
    for (int t = 0; t < DRAIN_TRIALS; t++) begin
      cycle = t * DRAIN_SPACING;
      input_lines[cycle][160] = 1'b1;
      input_lines[cycle][161] = 1'b0;
      input_lines[cycle][165:162] = 4'(3 * t);
      for (int n = 0; n < 9; n++) begin
        cycle++;
        input_lines[cycle][156 + n % 4] = 1'b1;
        input_lines[cycle][39*(n % 4) +: 39] = tile_stub(n < 2 ? 0 : n < 4 ? 1 : 2, 0, 0, 0);
      end
      cycle = t * DRAIN_SPACING + 12;
      input_lines[cycle][166] = 1'b1;
      input_lines[cycle][167] = 1'b0;
      input_lines[cycle + 2][160] = 1'b1;
      input_lines[cycle + 2][161] = 1'b1;
      input_lines[cycle + 2][165:162] = 4'(3 * t + 1);
      input_lines[cycle + 14 + t][160] = 1'b1;
      input_lines[cycle + 14 + t][161] = 1'b1;
      input_lines[cycle + 14 + t][165:162] = 4'(3 * t + 2);
      input_lines[cycle + 90][166] = 1'b1;
      input_lines[cycle + 90][167] = 1'b1;
    end
    counter_expect = '{0, 0, 0, 0, DRAIN_TRIALS, 0};

    start_case();
    while (cycle_now < line_count)
      @(posedge clk);
    traffic_run <= 1'b0;
    cfg_read(CFG_DROP_L2 + 6'd4, data);
    if (data !== 32'(DRAIN_TRIALS))
      fail($sformatf("ABORTED reads %0d after %0d trials with one abort each", data, DRAIN_TRIALS));
    if (seed_got != 0)
      fail($sformatf("%0d seeds from events without a valid geometry", seed_got));
  endtask

  // Credits are held back until the open strobe that aborts event 0, so the tile is frozen at
  // the abort with its pipeline full. A triplet held in the operand stage's output register
  // still becomes a seed, so TRIPLETS_LAST, written at the abort, must equal the seeds of
  // event 0 that leave the tile. It is read before the next event ends.
  task automatic abort_while_frozen();
    logic [31:0] freeze;
    logic [31:0] last;
    int abort_cycle;

    abort_cycle = -1;
    for (int c = close_cycle[0] + 1; c < line_count && abort_cycle < 0; c++)
      if (input_lines[c][160])
        abort_cycle = c;
    if (abort_cycle < 0 || close_total < 2 || abort_cycle + ABORT_READ_CYCLES >= close_cycle[1])
      $fatal(1, "BENCH FAIL case %s has no abort well before its second close", case_dir);
    hold_from = 0;
    hold_to = abort_cycle;
    backlog_required = 1'b1;
    prefix_seeds = 0;
    $display("credits held back until the abort at cycle %0d", abort_cycle);

    start_case();
    while (cycle_now < abort_cycle + ABORT_READ_CYCLES)
      @(posedge clk);
    cfg_read(CFG_TRIPLETS_LAST, last);
    finish_case();
    hold_from = -1;
    hold_to = -1;

    cfg_read(CFG_FREEZE_CYCLES, freeze);
    $display("event %0d: %0d of %0d seeds left before the abort ended it, TRIPLETS_LAST %0d, FREEZE_CYCLES %0d",
             prefix_event, prefix_seeds, event_seeds[prefix_event], last, freeze);
    if (freeze == 0)
      fail("the tile never froze with its credits held back");
    if (prefix_seeds >= event_seeds[prefix_event])
      fail($sformatf("all %0d seeds of event %0d left, so the abort met no triplet", prefix_seeds, prefix_event));
    if (last !== 32'(prefix_seeds))
      fail($sformatf("TRIPLETS_LAST reads %0d after the abort of event %0d, which gave %0d seeds", last, prefix_event, prefix_seeds));
  endtask

  longint watchdog_cycles = 100000;
  longint clk_count = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    if (clk_count > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d clk cycles without the end of the run", clk_count);
      $fatal(1, "watchdog");
    end
  end

  task automatic run_case();
    int busiest;
    logic [31:0] freeze;
    logic [31:0] least;

    start_case();

    // credits withheld over the enumeration of the event with the most seeds
    if (test_name == "tile_freeze") begin
      busiest = busiest_event();
      hold_from = close_cycle[busiest];
      hold_to = close_cycle[busiest] + FREEZE_HOLD_CYCLES;
      pop_percent = 50;
      backlog_required = 1'b1;
      $display("credits withheld from cycle %0d to %0d, event %0d has %0d seeds", hold_from, hold_to, busiest, event_seeds[busiest]);
    end

    // reset while frozen with the pipeline full, then the whole case again
    if (test_name == "tile_reset") begin
      busiest = busiest_event();
      hold_from = close_cycle[busiest];
      hold_to = close_cycle[busiest] + FREEZE_HOLD_CYCLES;
      backlog_required = 1'b1;
      while (cycle_now < hold_from + FREEZE_HOLD_CYCLES / 2)
        @(posedge clk);
      $display("reset at cycle %0d with credits withheld since cycle %0d", cycle_now, hold_from);
      hold_from = -1;
      hold_to = -1;
      reset_tile(RESET_CYCLES, 1'b1);
      start_case();
    end

    if (test_name == "tile_windows" || test_name == "tile_bounds")
      check_window_events();

    finish_case();

    cfg_read(CFG_FREEZE_CYCLES, freeze);
    if (test_name == "tile_freeze") begin
      $display("FIGURE tile_freeze_cycles %0d", freeze);
      if (freeze == 0 || int'(freeze) > FREEZE_HOLD_CYCLES + 8)
        fail($sformatf("FREEZE_CYCLES reads %0d with credits withheld for %0d cycles", freeze, FREEZE_HOLD_CYCLES));
    end else if (freeze != 0)
      fail($sformatf("FREEZE_CYCLES reads %0d with every credit returned at once", freeze));

    if (meta[6] != 32'hFFFF_FFFF) begin
      cfg_read(CFG_TRIPLETS_MIN, least);
      if (test_name == "tile_workload")
        $display("FIGURE triplets_per_event %0d", least);
      if (least != meta[7])
        fail($sformatf("TRIPLETS_MIN reads %0d, expected %0d", least, meta[7]));
    end
  endtask

  initial begin
    int seed_value;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "tile_workload";
    if ($value$plusargs("seed=%d", seed_value))
      random_state = random_state ^ seed_value;
    case_name = (test_name == "tile_freeze" || test_name == "tile_reset") ? "tile_config" : test_name;
    if (test_name == "tile_windows")
      build_window_events();
    else if (test_name == "tile_bounds")
      build_bounds_events();
    else if (test_name == "tile_cut_walk")
      build_cut_events();
    else begin
      load_case(case_name);
      scan_case();
    end
    watchdog_cycles = 20000 + 3 * longint'(line_count);

    // reset as long as the shortest one at the top, 4 pclk periods
    rst_n = 1'b0;
    reset_tile(RESET_CYCLES, 1'b1);
    if (test_name == "tile_abort_frozen")
      abort_while_frozen();
    else
      run_case();

    if (test_name == "tile_abort") begin
      abort_drain_sweep();
      reset_tile(RESET_CYCLES, 1'b0);
      load_case("tile_abort_frozen", 1'b1);
      scan_case();
      abort_while_frozen();
    end

    // probe triplets on which any entry of the reciprocal table one off, or with one of bits 14:0
    // inverted, changes a seed
    if (test_name == "tile_extremes") begin
      reset_tile(RESET_CYCLES, 1'b0);
      load_case("tile_reciprocal", 1'b1);
      scan_case();
      watchdog_cycles = clk_count + 20000 + 3 * longint'(line_count);
      run_case();
    end

    check_registers();
    reset_tile(RESET_CYCLES, 1'b0);
    check_reset_values();

    $display("FIGURE seed_backlog_cycles %0d", backlog_cycles);
    if (backlog_required && backlog_cycles == 0)
      fail("seed_backlog never rose with credits held back");

    $display("run %s: %0d clk cycles", test_name, clk_count);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else
      $fatal(1, "%0d failures", failures);
  end

endmodule
