// Register port on clk_reg. Registers that live here answer in the cycle after the
// request. Core accesses and settings sets cross to the free clock by toggle
// handshakes with held data (lpc_reg_core), and the pixel side reads the geometry
// registers at its frame starts. The port also holds the stop and soft reset bits,
// and raises the stop request only when no handshake to the core is open.
module lpc_reg_port
  import lpc_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic [3:0]  soft_reset,
  output logic [10:0] line_pixels,
  output logic [11:0] frame_lines,
  input  logic        pix_in_reset,
  input  logic        ifm_in_reset,
  input  logic        xfer_in_reset,

  input  logic        clk_free,
  input  logic        rst_core_n,
  output settings_t   settings,
  output logic        stop_request,
  input  logic        core_stopped,
  output logic        coef_write,
  output logic [9:0]  coef_index,
  output logic [31:0] coef_data,
  input  logic [31:0] lines_done,
  input  logic [31:0] lines_flagged,
  input  logic [12:0] last_line,
  input  logic [31:0] delay_estimate,
  input  logic        output_busy,
  output logic        run_hold,

  input  logic        scan_mode
);

  localparam settings_t SETTINGS_RESET = '{
    run:         1'b0,
    line_pixels: 11'd1024,
    frame_lines: 12'd64,
    x0:          32'd0,
    pitch:       24'h40_0000,
    gain_p:      24'h10_0000,
    gain_v:      24'd0,
    gain_d:      24'd0,
    gain_pitch:  24'd0,
    x_origin:    32'd0,
    y_origin:    32'd0,
    max_age:     24'd8192
  };

  // reset handshake with the core
  logic reg_hold;
  logic reg_echo;
  logic core_hold;
  logic core_echo;
  logic core_in_reset;
  logic realign;
  logic send_ok;

  lpc_toggle_hold u_hold (
    .clk             (clk_reg),
    .rst_n           (rst_reg_n),
    .partner_hold    (core_hold),
    .partner_echo    (core_echo),
    .hold            (reg_hold),
    .echo            (reg_echo),
    .partner_in_reset(core_in_reset)
  );

  assign realign = reg_hold || core_in_reset;
  assign send_ok = !reg_hold && !core_in_reset;

  // status levels from other domains
  logic stopped;
  logic pix_reset_seen;
  logic ifm_reset_seen;
  logic xfer_reset_seen;

  lpc_sync #(
    .STAGES(2)
  ) u_stopped_sync (
    .clk  (clk_reg),
    .rst_n(rst_reg_n),
    .d    (core_stopped),
    .q    (stopped)
  );

  lpc_sync #(
    .STAGES(2)
  ) u_pix_reset_sync (
    .clk  (clk_reg),
    .rst_n(rst_reg_n),
    .d    (pix_in_reset),
    .q    (pix_reset_seen)
  );

  lpc_sync #(
    .STAGES(2)
  ) u_ifm_reset_sync (
    .clk  (clk_reg),
    .rst_n(rst_reg_n),
    .d    (ifm_in_reset),
    .q    (ifm_reset_seen)
  );

  lpc_sync #(
    .STAGES(2)
  ) u_xfer_reset_sync (
    .clk  (clk_reg),
    .rst_n(rst_reg_n),
    .d    (xfer_in_reset),
    .q    (xfer_reset_seen)
  );

  // register file
  settings_t   control;
  logic        stop;
  logic        overrun;
  logic [9:0]  coef_select;

  // handshake state
  logic        access_toggle;
  logic        access_write;
  logic [1:0]  access_select;
  logic [9:0]  access_index;
  logic [31:0] access_data;
  logic        answer_toggle;
  logic [31:0] answer_data;
  logic        answer_arrived;
  logic        access_start;
  logic        access_send;
  logic        access_done;
  logic        access_abort;
  logic        settings_toggle;
  logic        settings_dirty;
  logic        settings_busy;
  logic        settings_send;
  logic        settings_ack_toggle;
  logic        settings_ack_arrived;
  logic        core_may_run;
  settings_t   settings_sent;

  // request decode
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_FLIGHT
  } access_state_t;

  access_state_t access_state;
  logic          busy;
  logic          request;
  logic          local_read;
  logic          local_write;
  logic          core_write;
  logic          core_read;
  logic          core_refused;
  logic          settings_write;
  logic          run_write;
  logic [31:0]   local_rdata;
  logic [31:0]   status_word;

  assign busy = reg_ack || (access_state != ACCESS_IDLE);
  assign request = reg_req && !busy;

  always_comb begin
    local_read = 1'b0;
    local_write = 1'b0;
    core_write = 1'b0;
    core_read = 1'b0;
    settings_write = 1'b0;
    case (reg_addr)
      REG_ID: begin
        local_read = !reg_write;
      end
      REG_CONTROL, REG_SOFT_RESET, REG_STATUS, REG_COEF_INDEX: begin
        local_read = !reg_write;
        local_write = reg_write;
      end
      REG_LINE_PIXELS, REG_FRAME_LINES, REG_X0, REG_PITCH, REG_GAIN_P, REG_GAIN_V,
      REG_GAIN_D, REG_GAIN_PITCH, REG_X_ORIGIN, REG_Y_ORIGIN, REG_MAX_AGE: begin
        local_read = !reg_write;
        local_write = reg_write;
        settings_write = reg_write;
      end
      REG_COEF_DATA: begin
        core_write = reg_write;
      end
      REG_LINES_DONE, REG_LINES_FLAGGED, REG_DELAY_ESTIMATE, REG_LAST_LINE: begin
        core_read = !reg_write;
      end
      default: begin
      end
    endcase
  end

  assign run_write = (reg_addr == REG_CONTROL) && reg_write && (reg_wdata[0] != control.run);

  assign status_word = {
    25'd0,
    overrun,
    settings_dirty || settings_busy,
    xfer_reset_seen,
    ifm_reset_seen,
    pix_reset_seen,
    core_in_reset,
    stopped
  };

  always_comb begin
    case (reg_addr)
      REG_ID:          local_rdata = ID_VALUE;
      REG_CONTROL:     local_rdata = {30'd0, stop, control.run};
      REG_SOFT_RESET:  local_rdata = {28'd0, soft_reset};
      REG_STATUS:      local_rdata = status_word;
      REG_LINE_PIXELS: local_rdata = {21'd0, control.line_pixels};
      REG_FRAME_LINES: local_rdata = {20'd0, control.frame_lines};
      REG_X0:          local_rdata = control.x0;
      REG_PITCH:       local_rdata = {8'd0, control.pitch};
      REG_GAIN_P:      local_rdata = {8'd0, control.gain_p};
      REG_GAIN_V:      local_rdata = {8'd0, control.gain_v};
      REG_GAIN_D:      local_rdata = {8'd0, control.gain_d};
      REG_GAIN_PITCH:  local_rdata = {8'd0, control.gain_pitch};
      REG_X_ORIGIN:    local_rdata = control.x_origin;
      REG_Y_ORIGIN:    local_rdata = control.y_origin;
      REG_MAX_AGE:     local_rdata = {8'd0, control.max_age};
      REG_COEF_INDEX:  local_rdata = {22'd0, coef_select};
      default:         local_rdata = 32'd0;
    endcase
  end

  // A short stop pulse can close the root gate for a few cycles without STATUS.STOPPED
  // ever showing it. The stop request falls one cycle before the next request can be
  // taken, and the gate is open again within four free-clock cycles of that, so no
  // access that follows can meet the closed gate.
  // On a level that refuses it, a coefficient write to a macro that the level does
  // not have is refused as one during RUN is, so that software sees reg_error and
  // COEF_INDEX stays put.
  assign core_refused = stop || stopped || soft_reset[0] ||
                        core_in_reset || (core_write && (control.run || core_may_run)) ||
                        (REFUSE_MISSING_MACRO && core_write && (int'(coef_select[9:8]) >= COEF_RAMS));

  // register writes
  // The written registers are clocked only by a write or a coefficient access.
  // The gate is also open in reset, so that a reset held from power-up reaches
  // these flops in simulation as it does in silicon.
  logic clk_write;

  lpc_clock_gate u_write_gate (
    .clk        (clk_reg),
    .enable     ((request && local_write) || (access_done && access_write) || !rst_reg_n),
    .test_enable(scan_mode),
    .gated_clk  (clk_write)
  );

  always_ff @(posedge clk_write or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      control <= SETTINGS_RESET;
      stop <= 1'b0;
      soft_reset <= '0;
      coef_select <= '0;
    end else begin
      if (request && local_write) begin
        case (reg_addr)
          REG_CONTROL: begin
            control.run <= reg_wdata[0];
            stop <= reg_wdata[1];
          end
          REG_SOFT_RESET:  soft_reset <= reg_wdata[3:0];
          REG_LINE_PIXELS: control.line_pixels <= reg_wdata[10:0];
          REG_FRAME_LINES: control.frame_lines <= reg_wdata[11:0];
          REG_X0:          control.x0 <= reg_wdata;
          REG_PITCH:       control.pitch <= reg_wdata[23:0];
          REG_GAIN_P:      control.gain_p <= reg_wdata[23:0];
          REG_GAIN_V:      control.gain_v <= reg_wdata[23:0];
          REG_GAIN_D:      control.gain_d <= reg_wdata[23:0];
          REG_GAIN_PITCH:  control.gain_pitch <= reg_wdata[23:0];
          REG_X_ORIGIN:    control.x_origin <= reg_wdata;
          REG_Y_ORIGIN:    control.y_origin <= reg_wdata;
          REG_MAX_AGE:     control.max_age <= reg_wdata[23:0];
          REG_COEF_INDEX:  coef_select <= reg_wdata[9:0];
          default: begin
          end
        endcase
      end
      if (access_done && access_write) begin
        coef_select[7:0] <= coef_select[7:0] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      overrun <= 1'b0;
    end else if (reg_req && busy) begin
      overrun <= 1'b1;
    end else if (request && local_write && (reg_addr == REG_STATUS) && reg_wdata[6]) begin
      overrun <= 1'b0;
    end
  end

  // core access handshake

  lpc_toggle_receive u_answer_receive (
    .clk    (clk_reg),
    .rst_n  (rst_reg_n),
    .realign(realign),
    .toggle (answer_toggle),
    .arrived(answer_arrived)
  );

  assign access_start = request && (core_write || core_read) && !core_refused;
  assign access_send = (access_start && send_ok) || ((access_state == ACCESS_WAIT) && send_ok);
  assign access_done = (access_state == ACCESS_FLIGHT) && answer_arrived && !core_in_reset;
  assign access_abort = (access_state != ACCESS_IDLE) && core_in_reset;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      access_state <= ACCESS_IDLE;
      access_toggle <= 1'b0;
    end else begin
      if (access_send) begin
        access_toggle <= !access_toggle;
      end
      if (access_abort || access_done) begin
        access_state <= ACCESS_IDLE;
      end else if (access_send) begin
        access_state <= ACCESS_FLIGHT;
      end else if (access_start) begin
        access_state <= ACCESS_WAIT;
      end
    end
  end

  // Held data is left out of the reset, so a reg reset never changes it under
  // a core that is sampling it.
  always_ff @(posedge clk_reg) begin
    if (access_start) begin
      access_write <= core_write;
      access_select <= reg_addr[1:0];
      access_index <= coef_select;
      access_data <= reg_wdata;
    end
  end

  // answer
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      if (request && !(core_write || core_read)) begin
        reg_ack <= 1'b1;
        reg_error <= !(local_read || local_write);
        if (local_read) begin
          reg_rdata <= local_rdata;
        end
      end else if (request && core_refused) begin
        reg_ack <= 1'b1;
        reg_error <= 1'b1;
      end else if (access_abort) begin
        reg_ack <= 1'b1;
        reg_error <= 1'b1;
      end else if (access_done) begin
        reg_ack <= 1'b1;
        if (!access_write) begin
          reg_rdata <= answer_data;
        end
      end
    end
  end

  // settings handshake

  lpc_toggle_receive u_settings_ack_receive (
    .clk    (clk_reg),
    .rst_n  (rst_reg_n),
    .realign(realign),
    .toggle (settings_ack_toggle),
    .arrived(settings_ack_arrived)
  );

  assign settings_send = settings_dirty && !settings_busy && send_ok;

  // A write in the cycle of a send leaves the set dirty, so it goes again.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      settings_dirty <= 1'b1;
      settings_busy <= 1'b0;
      settings_toggle <= 1'b0;
      core_may_run <= 1'b1;
    end else if (core_in_reset) begin
      settings_dirty <= 1'b1;
      settings_busy <= 1'b0;
    end else begin
      if (request && (settings_write || run_write)) begin
        settings_dirty <= 1'b1;
      end else if (settings_send) begin
        settings_dirty <= 1'b0;
      end
      if (settings_send) begin
        settings_toggle <= !settings_toggle;
        settings_busy <= 1'b1;
        if (control.run) begin
          core_may_run <= 1'b1;
        end
      end else if (settings_busy && settings_ack_arrived) begin
        settings_busy <= 1'b0;
        core_may_run <= settings_sent.run;
      end
    end
  end

  // held copy of the set in flight, clocked only when a set is sent
  logic clk_sent;

  lpc_clock_gate u_sent_gate (
    .clk        (clk_reg),
    .enable     (settings_send),
    .test_enable(scan_mode),
    .gated_clk  (clk_sent)
  );

  always_ff @(posedge clk_sent) begin
    settings_sent <= control;
  end

  // geometry to the pixel side
  assign line_pixels = control.line_pixels;
  assign frame_lines = control.frame_lines;

  // stop request
  logic handshake_open;

  assign handshake_open = (access_state != ACCESS_IDLE) || settings_busy || settings_send;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      stop_request <= 1'b0;
    end else begin
      stop_request <= stop && (stop_request || !handshake_open);
    end
  end

  // free-clock side
  lpc_reg_core #(
    .SETTINGS_RESET(SETTINGS_RESET)
  ) u_core (
    .clk_free           (clk_free),
    .rst_n              (rst_core_n),
    .reg_hold           (reg_hold),
    .reg_echo           (reg_echo),
    .core_hold          (core_hold),
    .core_echo          (core_echo),
    .access_toggle      (access_toggle),
    .access_write       (access_write),
    .access_select      (access_select),
    .access_index       (access_index),
    .access_data        (access_data),
    .answer_toggle      (answer_toggle),
    .answer_data        (answer_data),
    .settings_toggle    (settings_toggle),
    .settings_sent      (settings_sent),
    .settings_ack_toggle(settings_ack_toggle),
    .settings           (settings),
    .coef_write         (coef_write),
    .coef_index         (coef_index),
    .coef_data          (coef_data),
    .lines_done         (lines_done),
    .lines_flagged      (lines_flagged),
    .last_line          (last_line),
    .delay_estimate     (delay_estimate),
    .output_busy        (output_busy),
    .run_hold           (run_hold),
    .scan_mode          (scan_mode)
  );

endmodule
