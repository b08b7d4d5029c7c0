// Root clock gate of the core and its stop sequence, on the free clock. On a stop
// request the predictor is told to start no new output line, and once the line in
// flight has reached the output FIFO the gate closes and stopped rises. When the
// request goes away the gate opens first and stopped falls one cycle later.
module lpc_core_stop (
  input  logic clk_free,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic stop_request,
  input  logic output_busy,
  input  logic run,
  output logic core_run,
  output logic stop_hold,
  output logic stopped,
  output logic clk_gated
);

  typedef enum logic [2:0] {
    RUNNING,
    HOLDING,
    DRAINING,
    CLOSED,
    OPENING
  } stop_state_t;

  stop_state_t state;
  stop_state_t state_next;
  logic        request;
  logic        gate_enable;

  lpc_sync #(
    .STAGES(2)
  ) u_request_sync (
    .clk  (clk_free),
    .rst_n(rst_n),
    .d    (stop_request),
    .q    (request)
  );

  // HOLDING gives the predictor one cycle to see stop_hold before output_busy
  // is trusted, since a line may start at the edge that raised stop_hold.
  always_comb begin
    state_next = state;
    case (state)
      RUNNING: begin
        if (request) begin
          state_next = HOLDING;
        end
      end
      HOLDING: begin
        state_next = request ? DRAINING : RUNNING;
      end
      DRAINING: begin
        if (!request) begin
          state_next = RUNNING;
        end else if (!output_busy) begin
          state_next = CLOSED;
        end
      end
      CLOSED: begin
        if (!request) begin
          state_next = OPENING;
        end
      end
      default: begin
        state_next = RUNNING;
      end
    endcase
  end

  // Outputs are flops decoded from the next state. The gate enable must come
  // straight from a flop on the free clock, ahead of the cell's latch.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUNNING;
      gate_enable <= 1'b1;
      stop_hold <= 1'b0;
      stopped <= 1'b0;
    end else begin
      state <= state_next;
      gate_enable <= state_next != CLOSED;
      stop_hold <= state_next != RUNNING;
      stopped <= (state_next == CLOSED) || (state_next == OPENING);
    end
  end

  // A set with RUN = 0 can be applied while the gate is closed. Its RUN = 0 is kept
  // for the gated logic until the first edge that the gate passes, so the intake
  // and the read side drop their frame even when RUN is 1 again by then.
  logic run_missed;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      run_missed <= 1'b0;
    end else begin
      run_missed <= !gate_enable && (run_missed || !run);
    end
  end

  assign core_run = run && !run_missed;

  lpc_clock_gate u_root_gate (
    .clk        (clk_free),
    .enable     (gate_enable),
    .test_enable(scan_mode),
    .gated_clk  (clk_gated)
  );

endmodule
