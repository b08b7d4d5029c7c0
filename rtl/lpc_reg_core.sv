// Free-clock side of the register port. It takes settings sets and core accesses
// from the reg domain and answers them, holds the core's settings and drives the
// coefficient load pulse.
module lpc_reg_core
  import lpc_pkg::*;
#(
  parameter settings_t SETTINGS_RESET = '0
) (
  input  logic        clk_free,
  input  logic        rst_n,

  input  logic        reg_hold,
  input  logic        reg_echo,
  output logic        core_hold,
  output logic        core_echo,

  input  logic        access_toggle,
  input  logic        access_write,
  input  logic [1:0]  access_select,
  input  logic [9:0]  access_index,
  input  logic [31:0] access_data,
  output logic        answer_toggle,
  output logic [31:0] answer_data,

  input  logic        settings_toggle,
  input  settings_t   settings_sent,
  output logic        settings_ack_toggle,
  output settings_t   settings,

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

  // reset handshake with the reg domain
  logic reg_in_reset;
  logic realign;

  lpc_toggle_hold u_hold (
    .clk             (clk_free),
    .rst_n           (rst_n),
    .partner_hold    (reg_hold),
    .partner_echo    (reg_echo),
    .hold            (core_hold),
    .echo            (core_echo),
    .partner_in_reset(reg_in_reset)
  );

  assign realign = core_hold || reg_in_reset;

  // core accesses
  logic access_arrived;

  lpc_toggle_receive u_access_receive (
    .clk    (clk_free),
    .rst_n  (rst_n),
    .realign(realign),
    .toggle (access_toggle),
    .arrived(access_arrived)
  );

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      coef_write <= access_arrived && access_write;
      if (access_arrived) begin
        answer_toggle <= !answer_toggle;
      end
    end
  end

  // coefficient word, clocked only by a write access
  logic clk_coef;

  lpc_clock_gate u_coef_gate (
    .clk        (clk_free),
    .enable     ((access_arrived && access_write) || !rst_n),
    .test_enable(scan_mode),
    .gated_clk  (clk_coef)
  );

  always_ff @(posedge clk_coef or negedge rst_n) begin
    if (!rst_n) begin
      coef_index <= '0;
      coef_data <= '0;
    end else begin
      coef_index <= access_index;
      coef_data <= access_data;
    end
  end

  // answer word, clocked only by an access
  logic clk_answer;

  lpc_clock_gate u_answer_gate (
    .clk        (clk_free),
    .enable     (access_arrived),
    .test_enable(scan_mode),
    .gated_clk  (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    case (access_select)
      2'd0: answer_data <= lines_done;
      2'd1: answer_data <= lines_flagged;
      2'd2: answer_data <= delay_estimate;
      default: answer_data <= {19'd0, last_line};
    endcase
  end

  // settings sets
  logic settings_arrived;

  lpc_toggle_receive u_settings_receive (
    .clk    (clk_free),
    .rst_n  (rst_n),
    .realign(realign),
    .toggle (settings_toggle),
    .arrived(settings_arrived)
  );

  // A set that clears RUN waits until the output line in progress has left the
  // predictor, so a coefficient load can never meet the line's port 1 reads.
  logic run_falls;
  logic settings_waiting;
  logic settings_hold_seen;
  logic settings_apply;

  assign run_falls = settings.run && !settings_sent.run;
  assign settings_apply = (settings_arrived && !run_falls) || (settings_waiting && settings_hold_seen && !output_busy && !realign);
  assign run_hold = settings_waiting;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      settings_waiting <= 1'b0;
      settings_hold_seen <= 1'b0;
    end else if (realign) begin
      settings_waiting <= 1'b0;
      settings_hold_seen <= 1'b0;
    end else if (settings_arrived && run_falls) begin
      settings_waiting <= 1'b1;
      settings_hold_seen <= 1'b0;
    end else if (settings_apply) begin
      settings_waiting <= 1'b0;
      settings_hold_seen <= 1'b0;
    end else if (settings_waiting) begin
      settings_hold_seen <= 1'b1;
    end
  end

  // The settings shadow is clocked only by an applied set. Its gate takes the
  // free clock, so a set is taken while the core clock is stopped. Like the
  // coefficient gate it is open in reset, so that a reset held from power-up
  // reaches the flops in simulation as it does in silicon.
  logic clk_settings;

  lpc_clock_gate u_settings_gate (
    .clk        (clk_free),
    .enable     (settings_apply || !rst_n),
    .test_enable(scan_mode),
    .gated_clk  (clk_settings)
  );

  always_ff @(posedge clk_settings or negedge rst_n) begin
    if (!rst_n) begin
      settings <= SETTINGS_RESET;
      settings_ack_toggle <= 1'b0;
    end else begin
      settings <= settings_sent;
      settings_ack_toggle <= !settings_ack_toggle;
    end
  end

endmodule
