module dts_bank_control (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            advance,
  input  logic            open,
  input  logic            open_bank,
  input  logic [3:0]      open_number,
  input  logic            close,
  input  logic            close_bank,
  input  logic            enumerator_idle,
  input  logic            enumeration_end,
  input  logic            drained,
  input  logic            drained_bank,
  output logic [1:0]      opening,
  output logic [1:0]      filling,
  output logic            abort,
  output logic            abort_bank,
  output logic            start,
  output logic            start_bank,
  output logic [1:0][3:0] event_number
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    CLOSED,
    ENUMERATING,
    DRAINING
  } bank_state_t;

  bank_state_t [1:0] state;
  bank_state_t [1:0] state_next;
  logic              oldest;
  logic [1:0]        closing;
  logic [1:0]        waiting;
  logic [1:0]        starting;

  // strobes
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      opening[b] = open && (open_bank == 1'(b));
      closing[b] = close && (close_bank == 1'(b)) && (state[b] == FILLING) && !opening[b];
      filling[b] = opening[b] || ((state[b] == FILLING) && !closing[b]);
      waiting[b] = (state[b] == CLOSED) && !opening[b];
    end
    abort = open && (state[open_bank] != FREE);
    abort_bank = open_bank;
  end

  // Banks start in close order. A bank that closes while the enumerator is idle and no
  // other bank waits starts in the same cycle, which keeps the start-up at three cycles.
  always_comb begin
    if (&waiting) begin
      start_bank = oldest;
    end else if (|waiting) begin
      start_bank = waiting[1];
    end else begin
      start_bank = close_bank;
    end
    start = advance && enumerator_idle && (|waiting || |closing);
    for (int b = 0; b < 2; b++) begin
      starting[b] = start && (start_bank == 1'(b));
    end
  end

  // bank states
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      if (opening[b]) begin
        state_next[b] = FILLING;
      end else begin
        case (state[b])
          FILLING: begin
            if (starting[b]) begin
              state_next[b] = ENUMERATING;
            end else if (closing[b]) begin
              state_next[b] = CLOSED;
            end
          end
          CLOSED: begin
            if (starting[b]) begin
              state_next[b] = ENUMERATING;
            end
          end
          ENUMERATING: begin
            if (enumeration_end) begin
              state_next[b] = DRAINING;
            end
          end
          DRAINING: begin
            if (drained && (drained_bank == 1'(b))) begin
              state_next[b] = FREE;
            end
          end
          default: begin
            state_next[b] = state[b];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= {FREE, FREE};
      oldest <= 1'b0;
    end else begin
      state <= state_next;
      if (closing[0] && !starting[0]) begin
        oldest <= waiting[1];
      end else if (closing[1] && !starting[1]) begin
        oldest <= !waiting[0];
      end
    end
  end

  // event numbers from the open strobes
  for (genvar b = 0; b < 2; b++) begin : g_event
    logic event_clk;

    dts_clock_gate u_event_gate (
      .clk        (clk),
      .enable     (opening[b]),
      .test_enable(scan_en),
      .gated_clk  (event_clk)
    );

    always_ff @(posedge event_clk) begin
      event_number[b] <= open_number;
    end
  end

endmodule
