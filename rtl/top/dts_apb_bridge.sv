module dts_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        compute_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic acknowledge_seen;
  logic compute_seen;
  logic start;
  logic refuse;
  logic finish;
  logic respond;
  logic hold_clk;
  logic response_clk;

  dts_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  dts_sync u_compute_sync (
    .clk (pclk),
    .d   (compute_ready),
    .q   (compute_seen)
  );

  // an access starts on psel in either phase, because after presetn the setup
  // phase may have passed before the state machine leaves reset
  assign start = state == IDLE && apb_psel && compute_seen && !acknowledge_seen;
  assign refuse = !compute_seen && ((state == IDLE && apb_psel) || state == WAIT);
  assign finish = state == WAIT && compute_seen && acknowledge_seen;
  assign respond = refuse || finish;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        state <= WAIT;
        request <= 1'b1;
      end else if (respond) begin
        state <= DONE;
        request <= 1'b0;
      end else if (state == DONE) begin
        state <= IDLE;
      end
      apb_pready <= respond;
      apb_pslverr <= refuse || (finish && response_error);
    end
  end

  // request fields, held while the request is high
  dts_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_addr <= apb_paddr[15:2];
    request_wdata <= apb_pwdata;
    request_write <= apb_pwrite;
  end

  // read data, zero on an error
  dts_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= finish ? response_rdata : 32'd0;
  end

endmodule
