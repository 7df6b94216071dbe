module dts_tile
  import dts_pkg::*;
#(
  parameter int STUB_DEPTH = dts_pkg::STUB_DEPTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [LINKS-1:0]                   stub_valid,
  input  logic [LINKS*TILE_STUB_W-1:0]       stub_data,
  input  logic                               event_open,
  input  logic                               event_open_bank,
  input  logic [3:0]                         event_open_number,
  input  logic                               event_close,
  input  logic                               event_close_bank,
  output logic                               seed_valid,
  output logic [TILE_SEED_W-1:0]             seed_data,
  output logic                               seed_backlog,
  input  logic                               seed_credit,
  input  logic                               cfg_write,
  input  logic [5:0]                         cfg_addr,
  input  logic [31:0]                        cfg_wdata,
  output logic [31:0]                        cfg_rdata,
  input  logic                               scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]        scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]        scan_out
);

  localparam int COUNT_W = $clog2(BUDGET + 1);

  // input registers
  logic                              reset_n;
  logic [LINKS-1:0]                  stub_valid_q;
  logic [LINKS-1:0][TILE_STUB_W-1:0] stub_word;
  logic                              open_q;
  logic                              open_bank_q;
  logic [3:0]                        open_number_q;
  logic                              close_q;
  logic                              close_bank_q;
  logic                              credit_q;
  logic                              cfg_write_q;
  logic [5:0]                        cfg_addr_q;
  logic [31:0]                       cfg_wdata_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stub_valid_q <= '0;
      open_q <= 1'b0;
      close_q <= 1'b0;
      credit_q <= 1'b0;
      cfg_write_q <= 1'b0;
    end else begin
      stub_valid_q <= stub_valid;
      open_q <= event_open;
      close_q <= event_close;
      credit_q <= seed_credit;
      cfg_write_q <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    stub_word <= stub_data;
    open_bank_q <= event_open_bank;
    open_number_q <= event_open_number;
    close_bank_q <= event_close_bank;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // stubs by layer
  logic [LINKS-1:0]       write_l2;
  logic [LINKS-1:0]       write_l3;
  logic [LINKS-1:0]       write_l4;
  logic [LINKS-1:0]       write_bank;
  logic [LINKS-1:0][35:0] inner_word;
  logic [LINKS-1:0][28:0] outer_word;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    assign write_l2[l] = stub_valid_q[l] && (stub_word[l][37:36] == 2'd0);
    assign write_l3[l] = stub_valid_q[l] && (stub_word[l][37:36] == 2'd1);
    assign write_l4[l] = stub_valid_q[l] && (stub_word[l][37:36] == 2'd2);
    assign write_bank[l] = stub_word[l][38];
    assign inner_word[l] = stub_word[l][35:0];
    assign outer_word[l] = stub_word[l][28:0];
  end

  // bank states
  logic            advance;
  logic            freeze;
  logic [1:0]      opening;
  logic [1:0]      filling;
  logic            abort;
  logic            abort_bank;
  logic            start;
  logic            start_bank;
  logic [1:0][3:0] event_number;
  logic            enumerator_idle;
  logic            enumeration_end;
  logic            truncate;
  logic            drained;
  logic            leaving;
  logic            leaving_bank;
  logic            held;

  assign advance = !freeze;

  dts_bank_control u_bank_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .open           (open_q),
    .open_bank      (open_bank_q),
    .open_number    (open_number_q),
    .close          (close_q),
    .close_bank     (close_bank_q),
    .enumerator_idle(enumerator_idle),
    .enumeration_end(enumeration_end),
    .drained        (drained),
    .drained_bank   (leaving_bank),
    .opening        (opening),
    .filling        (filling),
    .abort          (abort),
    .abort_bank     (abort_bank),
    .start          (start),
    .start_bank     (start_bank),
    .event_number   (event_number)
  );

  // stub buffers
  logic [1:0][STUB_DEPTH-1:0][35:0] inner_entry;
  logic [1:0][STUB_DEPTH-1:0][28:0] middle_entry;
  logic [1:0][STUB_DEPTH-1:0][28:0] outer_entry;
  logic [1:0][STUB_DEPTH-1:0]       inner_valid;
  logic [1:0][STUB_DEPTH-1:0]       middle_valid;
  logic [1:0][STUB_DEPTH-1:0]       outer_valid;
  logic [2:0]                       drop_l2;
  logic [2:0]                       drop_l3;
  logic [2:0]                       drop_l4;

  dts_stub_buffer #(
    .STUB_DEPTH(STUB_DEPTH),
    .WIDTH     (36)
  ) u_buffer_l2 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_l2),
    .write_bank (write_bank),
    .write_data (inner_word),
    .opening    (opening),
    .filling    (filling),
    .entry      (inner_entry),
    .entry_valid(inner_valid),
    .dropped    (drop_l2)
  );

  dts_stub_buffer #(
    .STUB_DEPTH(STUB_DEPTH),
    .WIDTH     (29)
  ) u_buffer_l3 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_l3),
    .write_bank (write_bank),
    .write_data (outer_word),
    .opening    (opening),
    .filling    (filling),
    .entry      (middle_entry),
    .entry_valid(middle_valid),
    .dropped    (drop_l3)
  );

  dts_stub_buffer #(
    .STUB_DEPTH(STUB_DEPTH),
    .WIDTH     (29)
  ) u_buffer_l4 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_l4),
    .write_bank (write_bank),
    .write_data (outer_word),
    .opening    (opening),
    .filling    (filling),
    .entry      (outer_entry),
    .entry_valid(outer_valid),
    .dropped    (drop_l4)
  );

  // enumerator
  logic [31:0][31:0]                window;
  logic [13:0]                      cut_curvature;
  logic [11:0]                      cut_impact;
  logic [1:0][STUB_DEPTH-1:0][13:0] inner_phi;
  logic [1:0][STUB_DEPTH-1:0][4:0]  inner_window;
  logic [1:0][STUB_DEPTH-1:0][13:0] middle_phi;
  logic [1:0][STUB_DEPTH-1:0][13:0] outer_phi;
  logic                             issue_valid;
  logic                             issue_end;
  logic                             issue_bank;
  logic [1:0][STUB_DEPTH-1:0]       inner_select;
  logic [1:0][STUB_DEPTH-1:0]       middle_select;
  logic [1:0][STUB_DEPTH-1:0]       outer_select;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < STUB_DEPTH; e++) begin : g_entry
      assign inner_phi[b][e] = inner_entry[b][e][20:7];
      assign inner_window[b][e] = inner_entry[b][e][35:31];
      assign middle_phi[b][e] = middle_entry[b][e][20:7];
      assign outer_phi[b][e] = outer_entry[b][e][20:7];
    end
  end

  dts_enumerator #(
    .STUB_DEPTH(STUB_DEPTH)
  ) u_enumerator (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .start         (start),
    .start_bank    (start_bank),
    .abort         (abort),
    .abort_bank    (abort_bank),
    .idle          (enumerator_idle),
    .finish        (enumeration_end),
    .truncate      (truncate),
    .window_written(window),
    .inner_phi     (inner_phi),
    .inner_window  (inner_window),
    .inner_valid   (inner_valid),
    .middle_phi    (middle_phi),
    .middle_valid  (middle_valid),
    .outer_phi     (outer_phi),
    .outer_valid   (outer_valid),
    .issue_valid   (issue_valid),
    .issue_end     (issue_end),
    .issue_bank    (issue_bank),
    .inner_select  (inner_select),
    .middle_select (middle_select),
    .outer_select  (outer_select)
  );

  // operand stage
  logic        operand_valid;
  logic [35:0] operand_inner;
  logic [28:0] operand_middle;
  logic [28:0] operand_outer;
  logic [3:0]  operand_index1;
  logic [3:0]  operand_index2;
  logic [3:0]  operand_index3;
  logic [3:0]  operand_event;
  logic [13:0] operand_cut_curvature;
  logic [11:0] operand_cut_impact;

  dts_operand_stage #(
    .STUB_DEPTH(STUB_DEPTH)
  ) u_operand_stage (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .start            (start),
    .start_bank       (start_bank),
    .abort            (abort),
    .abort_bank       (abort_bank),
    .cut_curvature    (cut_curvature),
    .cut_impact       (cut_impact),
    .event_number     (event_number),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_bank       (issue_bank),
    .inner_select     (inner_select),
    .middle_select    (middle_select),
    .outer_select     (outer_select),
    .inner_entry      (inner_entry),
    .middle_entry     (middle_entry),
    .outer_entry      (outer_entry),
    .out_valid        (operand_valid),
    .out_inner        (operand_inner),
    .out_middle       (operand_middle),
    .out_outer        (operand_outer),
    .out_index1       (operand_index1),
    .out_index2       (operand_index2),
    .out_index3       (operand_index3),
    .out_event        (operand_event),
    .out_cut_curvature(operand_cut_curvature),
    .out_cut_impact   (operand_cut_impact),
    .leaving          (leaving),
    .leaving_bank     (leaving_bank),
    .held             (held),
    .drained          (drained)
  );

  // triplet counts per event
  logic               end_report;
  logic [COUNT_W-1:0] end_count;
  logic               abort_report;
  logic [COUNT_W-1:0] abort_count;

  dts_triplet_count u_triplet_count (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .leaving     (leaving),
    .leaving_bank(leaving_bank),
    .held        (held),
    .drained     (drained),
    .abort       (abort),
    .abort_bank  (abort_bank),
    .end_report  (end_report),
    .end_count   (end_count),
    .abort_report(abort_report),
    .abort_count (abort_count)
  );

  // triplet calculator, cut stage and projector
  logic                   pipeline_valid;
  logic [TILE_SEED_W-1:0] pipeline_seed;

  dts_seed_pipeline u_seed_pipeline (
    .clk             (clk),
    .rst_n           (reset_n),
    .advance         (advance),
    .scan_en         (scan_en),
    .in_valid        (operand_valid),
    .in_r1           (operand_inner[6:0]),
    .in_phi1         (operand_inner[20:7]),
    .in_z1           (operand_inner[28:21]),
    .in_bend1        (operand_inner[35:29]),
    .in_r2           (operand_middle[6:0]),
    .in_phi2         (operand_middle[20:7]),
    .in_z2           (operand_middle[28:21]),
    .in_r3           (operand_outer[6:0]),
    .in_phi3         (operand_outer[20:7]),
    .in_z3           (operand_outer[28:21]),
    .in_index1       (operand_index1),
    .in_index2       (operand_index2),
    .in_index3       (operand_index3),
    .in_event        (operand_event),
    .in_cut_curvature(operand_cut_curvature),
    .in_cut_impact   (operand_cut_impact),
    .out_valid       (pipeline_valid),
    .out_seed        (pipeline_seed)
  );

  // seed FIFO and credit port
  dts_seed_fifo u_seed_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (advance && pipeline_valid),
    .push_seed (pipeline_seed),
    .credit    (credit_q),
    .seed_valid(seed_valid),
    .seed_data (seed_data),
    .backlog   (seed_backlog),
    .freeze    (freeze)
  );

  // configuration
  dts_tile_config u_config (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write        (cfg_write_q),
    .address      (cfg_addr_q),
    .write_data   (cfg_wdata_q),
    .read_data    (cfg_rdata),
    .window       (window),
    .cut_curvature(cut_curvature),
    .cut_impact   (cut_impact),
    .drop_l2      (drop_l2),
    .drop_l3      (drop_l3),
    .drop_l4      (drop_l4),
    .truncate     (truncate),
    .abort        (abort),
    .freeze       (freeze),
    .end_report   (end_report),
    .end_count    (end_count),
    .abort_report (abort_report),
    .abort_count  (abort_count)
  );

endmodule
