module dts_top
  import dts_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [STUB_W-1:0]      stub_link_0,
  input  logic [STUB_W-1:0]      stub_link_1,
  input  logic [STUB_W-1:0]      stub_link_2,
  input  logic [STUB_W-1:0]      stub_link_3,
  output logic [SEED_W-1:0]      seed_data_0,
  output logic [SEED_W-1:0]      seed_data_1,
  output logic                   seed_valid_0,
  output logic                   seed_valid_1,
  input  logic                   seed_ready_0,
  input  logic                   seed_ready_1,
  input  logic [15:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic compute_rst_n;
  logic [COLUMNS-1:0] column_tile_rst_n;
  logic apb_rst_n;

  logic [STUB_W-1:0] stub_link [LINKS];
  logic [LINKS*TILE_STUB_W-1:0] route_data;
  logic [TILES*LINKS-1:0] route_valid;
  logic route_open;
  logic route_close;
  logic [3:0] event_number;

  logic [8:0] overlap;
  logic overlap_update;
  logic [LINKS-1:0] clear_missing;
  logic [LINKS-1:0] clear_discarded;
  logic clear_events;
  logic [15:0] missing_events [LINKS];
  logic [15:0] discarded_stubs [LINKS];
  logic [15:0] events;

  logic request;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic request_write;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic compute_ready;

  logic [TILES-1:0] hub_write;
  logic hub_load;
  logic [5:0] hub_addr;
  logic [31:0] hub_wdata;
  logic [1:0] hub_row;
  logic hub_sample;
  logic [31:0] column_rdata [COLUMNS];

  logic [LINKS*TILE_STUB_W-1:0] foot_stub_data [COLUMNS];
  logic [COLUMNS-1:0] foot_open;
  logic [COLUMNS-1:0] foot_open_bank;
  logic [3:0] foot_open_number [COLUMNS];
  logic [COLUMNS-1:0] foot_close;
  logic [COLUMNS-1:0] foot_close_bank;
  logic [5:0] foot_cfg_addr [COLUMNS];
  logic [31:0] foot_cfg_wdata [COLUMNS];

  logic [TILES*LINKS-1:0] tile_stub_valid;
  logic [TILES-1:0] tile_seed_valid;
  logic [TILES*TILE_SEED_W-1:0] tile_seed_data;
  logic [TILES-1:0] tile_seed_credit;
  logic [TILES-1:0] tile_seed_backlog;
  logic [TILES-1:0] tile_cfg_write;
  logic [TILES*32-1:0] tile_cfg_rdata;

  logic [COLUMNS-1:0] column_valid;
  logic [SEED_W-1:0] column_data [COLUMNS];
  logic [COLUMNS-1:0] column_credit;
  logic [COLUMNS-1:0] column_urgent;
  logic [1:0] merge_valid;
  logic [SEED_W-1:0] merge_data [2];
  logic [1:0] merge_ready;

  // resets
  // The synchronized compute reset feeds a two-register pipe in each unit
  // (dts_reset_pipe). The column feet pass their first stage to their tiles.
  dts_reset_ctrl u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .compute_rst_n (compute_rst_n),
    .apb_rst_n     (apb_rst_n)
  );

  // stub router
  assign stub_link[0] = stub_link_0;
  assign stub_link[1] = stub_link_1;
  assign stub_link[2] = stub_link_2;
  assign stub_link[3] = stub_link_3;

  dts_stub_router u_router (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .stub_link       (stub_link),
    .overlap         (overlap),
    .overlap_update  (overlap_update),
    .clear_missing   (clear_missing),
    .clear_discarded (clear_discarded),
    .clear_events    (clear_events),
    .missing_events  (missing_events),
    .discarded_stubs (discarded_stubs),
    .events          (events),
    .route_data      (route_data),
    .route_valid     (route_valid),
    .route_open      (route_open),
    .route_close     (route_close),
    .event_number    (event_number)
  );

  // apb bridge and configuration hub
  dts_apb_bridge u_apb (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .compute_ready  (compute_ready)
  );

  dts_config_hub u_hub (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .compute_ready   (compute_ready),
    .overlap         (overlap),
    .overlap_update  (overlap_update),
    .clear_missing   (clear_missing),
    .clear_discarded (clear_discarded),
    .clear_events    (clear_events),
    .missing_events  (missing_events),
    .discarded_stubs (discarded_stubs),
    .events          (events),
    .tile_write      (hub_write),
    .tile_load       (hub_load),
    .tile_addr       (hub_addr),
    .tile_wdata      (hub_wdata),
    .tile_row        (hub_row),
    .tile_sample     (hub_sample),
    .column_rdata    (column_rdata)
  );

  // column feet, column c under tiles 3c to 3c+2
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    dts_column_foot #(
      .COLUMN (c)
    ) u_foot (
      .clk               (clk),
      .rst_n             (compute_rst_n),
      .tile_rst_n        (column_tile_rst_n[c]),
      .scan_en           (scan_en),
      .route_data        (route_data),
      .route_valid       (route_valid[c*ROWS*LINKS +: ROWS*LINKS]),
      .route_open        (route_open),
      .route_close       (route_close),
      .event_number      (event_number),
      .stub_data         (foot_stub_data[c]),
      .stub_valid        (tile_stub_valid[c*ROWS*LINKS +: ROWS*LINKS]),
      .event_open        (foot_open[c]),
      .event_open_bank   (foot_open_bank[c]),
      .event_open_number (foot_open_number[c]),
      .event_close       (foot_close[c]),
      .event_close_bank  (foot_close_bank[c]),
      .seed_valid        (tile_seed_valid[c*ROWS +: ROWS]),
      .seed_data         (tile_seed_data[c*ROWS*TILE_SEED_W +: ROWS*TILE_SEED_W]),
      .seed_backlog      (tile_seed_backlog[c*ROWS +: ROWS]),
      .seed_credit       (tile_seed_credit[c*ROWS +: ROWS]),
      .column_valid      (column_valid[c]),
      .column_data       (column_data[c]),
      .column_urgent     (column_urgent[c]),
      .column_credit     (column_credit[c]),
      .request_write     (hub_write[c*ROWS +: ROWS]),
      .request_load      (hub_load),
      .request_addr      (hub_addr),
      .request_wdata     (hub_wdata),
      .request_row       (hub_row),
      .request_sample    (hub_sample),
      .cfg_write         (tile_cfg_write[c*ROWS +: ROWS]),
      .cfg_addr          (foot_cfg_addr[c]),
      .cfg_wdata         (foot_cfg_wdata[c]),
      .cfg_rdata         (tile_cfg_rdata[c*ROWS*32 +: ROWS*32]),
      .column_rdata      (column_rdata[c])
    );
  end

  // seed links, columns 0 and 1 on link 0, columns 2 and 3 on link 1
  dts_link_merge u_link_merge_0 (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .column_valid (column_valid[1:0]),
    .column_data  ({column_data[1], column_data[0]}),
    .column_urgent(column_urgent[1:0]),
    .column_credit(column_credit[1:0]),
    .merge_valid  (merge_valid[0]),
    .merge_data   (merge_data[0]),
    .merge_ready  (merge_ready[0])
  );

  dts_seed_skid u_seed_skid_0 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid[0]),
    .in_data    (merge_data[0]),
    .in_ready   (merge_ready[0]),
    .seed_valid (seed_valid_0),
    .seed_data  (seed_data_0),
    .seed_ready (seed_ready_0)
  );

  dts_link_merge u_link_merge_1 (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .column_valid (column_valid[3:2]),
    .column_data  ({column_data[3], column_data[2]}),
    .column_urgent(column_urgent[3:2]),
    .column_credit(column_credit[3:2]),
    .merge_valid  (merge_valid[1]),
    .merge_data   (merge_data[1]),
    .merge_ready  (merge_ready[1])
  );

  dts_seed_skid u_seed_skid_1 (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid[1]),
    .in_data    (merge_data[1]),
    .in_ready   (merge_ready[1]),
    .seed_valid (seed_valid_1),
    .seed_data  (seed_data_1),
    .seed_ready (seed_ready_1)
  );

  // top chains are stitched by the layout flow
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // tile array
  dts_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[0]),
    .stub_valid        (tile_stub_valid[0*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[0]),
    .event_open        (foot_open[0]),
    .event_open_bank   (foot_open_bank[0]),
    .event_open_number (foot_open_number[0]),
    .event_close       (foot_close[0]),
    .event_close_bank  (foot_close_bank[0]),
    .seed_valid        (tile_seed_valid[0]),
    .seed_data         (tile_seed_data[0*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[0]),
    .seed_credit       (tile_seed_credit[0]),
    .cfg_write         (tile_cfg_write[0]),
    .cfg_addr          (foot_cfg_addr[0]),
    .cfg_wdata         (foot_cfg_wdata[0]),
    .cfg_rdata         (tile_cfg_rdata[0*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[0]),
    .stub_valid        (tile_stub_valid[1*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[0]),
    .event_open        (foot_open[0]),
    .event_open_bank   (foot_open_bank[0]),
    .event_open_number (foot_open_number[0]),
    .event_close       (foot_close[0]),
    .event_close_bank  (foot_close_bank[0]),
    .seed_valid        (tile_seed_valid[1]),
    .seed_data         (tile_seed_data[1*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[1]),
    .seed_credit       (tile_seed_credit[1]),
    .cfg_write         (tile_cfg_write[1]),
    .cfg_addr          (foot_cfg_addr[0]),
    .cfg_wdata         (foot_cfg_wdata[0]),
    .cfg_rdata         (tile_cfg_rdata[1*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[0]),
    .stub_valid        (tile_stub_valid[2*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[0]),
    .event_open        (foot_open[0]),
    .event_open_bank   (foot_open_bank[0]),
    .event_open_number (foot_open_number[0]),
    .event_close       (foot_close[0]),
    .event_close_bank  (foot_close_bank[0]),
    .seed_valid        (tile_seed_valid[2]),
    .seed_data         (tile_seed_data[2*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[2]),
    .seed_credit       (tile_seed_credit[2]),
    .cfg_write         (tile_cfg_write[2]),
    .cfg_addr          (foot_cfg_addr[0]),
    .cfg_wdata         (foot_cfg_wdata[0]),
    .cfg_rdata         (tile_cfg_rdata[2*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[1]),
    .stub_valid        (tile_stub_valid[3*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[1]),
    .event_open        (foot_open[1]),
    .event_open_bank   (foot_open_bank[1]),
    .event_open_number (foot_open_number[1]),
    .event_close       (foot_close[1]),
    .event_close_bank  (foot_close_bank[1]),
    .seed_valid        (tile_seed_valid[3]),
    .seed_data         (tile_seed_data[3*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[3]),
    .seed_credit       (tile_seed_credit[3]),
    .cfg_write         (tile_cfg_write[3]),
    .cfg_addr          (foot_cfg_addr[1]),
    .cfg_wdata         (foot_cfg_wdata[1]),
    .cfg_rdata         (tile_cfg_rdata[3*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[1]),
    .stub_valid        (tile_stub_valid[4*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[1]),
    .event_open        (foot_open[1]),
    .event_open_bank   (foot_open_bank[1]),
    .event_open_number (foot_open_number[1]),
    .event_close       (foot_close[1]),
    .event_close_bank  (foot_close_bank[1]),
    .seed_valid        (tile_seed_valid[4]),
    .seed_data         (tile_seed_data[4*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[4]),
    .seed_credit       (tile_seed_credit[4]),
    .cfg_write         (tile_cfg_write[4]),
    .cfg_addr          (foot_cfg_addr[1]),
    .cfg_wdata         (foot_cfg_wdata[1]),
    .cfg_rdata         (tile_cfg_rdata[4*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[1]),
    .stub_valid        (tile_stub_valid[5*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[1]),
    .event_open        (foot_open[1]),
    .event_open_bank   (foot_open_bank[1]),
    .event_open_number (foot_open_number[1]),
    .event_close       (foot_close[1]),
    .event_close_bank  (foot_close_bank[1]),
    .seed_valid        (tile_seed_valid[5]),
    .seed_data         (tile_seed_data[5*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[5]),
    .seed_credit       (tile_seed_credit[5]),
    .cfg_write         (tile_cfg_write[5]),
    .cfg_addr          (foot_cfg_addr[1]),
    .cfg_wdata         (foot_cfg_wdata[1]),
    .cfg_rdata         (tile_cfg_rdata[5*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[2]),
    .stub_valid        (tile_stub_valid[6*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[2]),
    .event_open        (foot_open[2]),
    .event_open_bank   (foot_open_bank[2]),
    .event_open_number (foot_open_number[2]),
    .event_close       (foot_close[2]),
    .event_close_bank  (foot_close_bank[2]),
    .seed_valid        (tile_seed_valid[6]),
    .seed_data         (tile_seed_data[6*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[6]),
    .seed_credit       (tile_seed_credit[6]),
    .cfg_write         (tile_cfg_write[6]),
    .cfg_addr          (foot_cfg_addr[2]),
    .cfg_wdata         (foot_cfg_wdata[2]),
    .cfg_rdata         (tile_cfg_rdata[6*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[2]),
    .stub_valid        (tile_stub_valid[7*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[2]),
    .event_open        (foot_open[2]),
    .event_open_bank   (foot_open_bank[2]),
    .event_open_number (foot_open_number[2]),
    .event_close       (foot_close[2]),
    .event_close_bank  (foot_close_bank[2]),
    .seed_valid        (tile_seed_valid[7]),
    .seed_data         (tile_seed_data[7*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[7]),
    .seed_credit       (tile_seed_credit[7]),
    .cfg_write         (tile_cfg_write[7]),
    .cfg_addr          (foot_cfg_addr[2]),
    .cfg_wdata         (foot_cfg_wdata[2]),
    .cfg_rdata         (tile_cfg_rdata[7*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_8 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[2]),
    .stub_valid        (tile_stub_valid[8*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[2]),
    .event_open        (foot_open[2]),
    .event_open_bank   (foot_open_bank[2]),
    .event_open_number (foot_open_number[2]),
    .event_close       (foot_close[2]),
    .event_close_bank  (foot_close_bank[2]),
    .seed_valid        (tile_seed_valid[8]),
    .seed_data         (tile_seed_data[8*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[8]),
    .seed_credit       (tile_seed_credit[8]),
    .cfg_write         (tile_cfg_write[8]),
    .cfg_addr          (foot_cfg_addr[2]),
    .cfg_wdata         (foot_cfg_wdata[2]),
    .cfg_rdata         (tile_cfg_rdata[8*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[8*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_9 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[3]),
    .stub_valid        (tile_stub_valid[9*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[3]),
    .event_open        (foot_open[3]),
    .event_open_bank   (foot_open_bank[3]),
    .event_open_number (foot_open_number[3]),
    .event_close       (foot_close[3]),
    .event_close_bank  (foot_close_bank[3]),
    .seed_valid        (tile_seed_valid[9]),
    .seed_data         (tile_seed_data[9*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[9]),
    .seed_credit       (tile_seed_credit[9]),
    .cfg_write         (tile_cfg_write[9]),
    .cfg_addr          (foot_cfg_addr[3]),
    .cfg_wdata         (foot_cfg_wdata[3]),
    .cfg_rdata         (tile_cfg_rdata[9*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[9*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_10 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[3]),
    .stub_valid        (tile_stub_valid[10*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[3]),
    .event_open        (foot_open[3]),
    .event_open_bank   (foot_open_bank[3]),
    .event_open_number (foot_open_number[3]),
    .event_close       (foot_close[3]),
    .event_close_bank  (foot_close_bank[3]),
    .seed_valid        (tile_seed_valid[10]),
    .seed_data         (tile_seed_data[10*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[10]),
    .seed_credit       (tile_seed_credit[10]),
    .cfg_write         (tile_cfg_write[10]),
    .cfg_addr          (foot_cfg_addr[3]),
    .cfg_wdata         (foot_cfg_wdata[3]),
    .cfg_rdata         (tile_cfg_rdata[10*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[10*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[10*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  dts_tile u_tile_11 (
    .clk               (clk),
    .rst_n             (column_tile_rst_n[3]),
    .stub_valid        (tile_stub_valid[11*LINKS +: LINKS]),
    .stub_data         (foot_stub_data[3]),
    .event_open        (foot_open[3]),
    .event_open_bank   (foot_open_bank[3]),
    .event_open_number (foot_open_number[3]),
    .event_close       (foot_close[3]),
    .event_close_bank  (foot_close_bank[3]),
    .seed_valid        (tile_seed_valid[11]),
    .seed_data         (tile_seed_data[11*TILE_SEED_W +: TILE_SEED_W]),
    .seed_backlog      (tile_seed_backlog[11]),
    .seed_credit       (tile_seed_credit[11]),
    .cfg_write         (tile_cfg_write[11]),
    .cfg_addr          (foot_cfg_addr[3]),
    .cfg_wdata         (foot_cfg_wdata[3]),
    .cfg_rdata         (tile_cfg_rdata[11*32 +: 32]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[11*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

endmodule
