// Machair-LPC line-position corrector. Pixels from the west are resampled onto the
// ideal grid with positions from the interferometer and leave on the east port.
module lpc
  import lpc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_pix,
  input  logic         rst_pix_n,
  input  logic         clk_ifm,
  input  logic         rst_ifm_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         clk_xfer,
  input  logic         rst_xfer_n,

  input  logic [15:0]  pix_data,
  input  logic         pix_valid,
  input  logic         pix_line_start,
  input  logic         pix_frame_start,

  input  logic [31:0]  ifm_x,
  input  logic [31:0]  ifm_y,
  input  logic         ifm_valid,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,

  output logic [15:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_line_start,
  output logic         out_line_end,
  output logic         out_frame_start,
  output logic         out_interrupted,
  output logic [11:0]  out_line_index,

  input  logic [127:0] xfer_in_data,
  input  logic [7:0]   xfer_in_ctrl,
  output logic [127:0] xfer_out_data,
  output logic [7:0]   xfer_out_ctrl,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // resets
  // Soft resets are masked in scan mode, because shifting the reg chain would
  // otherwise reset the other domains in the middle of a shift.
  logic [3:0] soft_reset;
  logic       rst_core_sync_n;
  logic       rst_pix_sync_n;
  logic       rst_ifm_sync_n;
  logic       rst_reg_sync_n;
  logic       rst_xfer_sync_n;

  lpc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n & ~(soft_reset[0] & ~scan_mode)),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  lpc_reset_sync u_reset_pix (
    .clk       (clk_pix),
    .rst_n     (rst_pix_n & ~(soft_reset[1] & ~scan_mode)),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_pix_sync_n)
  );

  lpc_reset_sync u_reset_ifm (
    .clk       (clk_ifm),
    .rst_n     (rst_ifm_n & ~(soft_reset[2] & ~scan_mode)),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_ifm_sync_n)
  );

  lpc_reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_reg_sync_n)
  );

  lpc_reset_sync u_reset_xfer (
    .clk       (clk_xfer),
    .rst_n     (rst_xfer_n & ~(soft_reset[3] & ~scan_mode)),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_xfer_sync_n)
  );

  // core clock stop
  logic clk_core_gated;
  logic stop_request_core;
  logic stop_hold;
  logic output_busy;
  logic core_stopped;
  logic settings_run;
  logic core_run;

  lpc_core_stop u_core_stop (
    .clk_free    (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_mode   (scan_mode),
    .stop_request(stop_request_core),
    .output_busy (output_busy),
    .run         (settings_run),
    .core_run    (core_run),
    .stop_hold   (stop_hold),
    .stopped     (core_stopped),
    .clk_gated   (clk_core_gated)
  );

  // timebase and interferometer samples
  logic [STAMP_BITS-1:0]  timebase;
  logic                   sample_valid;
  logic [SAMPLE_BITS-1:0] sample_x;
  logic [SAMPLE_BITS-1:0] sample_y;
  logic [STAMP_BITS-1:0]  sample_stamp;

  lpc_timebase u_timebase (
    .clk_free(clk_core),
    .rst_n   (rst_core_sync_n),
    .count   (timebase)
  );

  lpc_ifm_capture u_ifm_capture (
    .clk_ifm      (clk_ifm),
    .rst_ifm_n    (rst_ifm_sync_n),
    .ifm_x        (ifm_x),
    .ifm_y        (ifm_y),
    .ifm_valid    (ifm_valid),
    .clk_free     (clk_core),
    .rst_core_n   (rst_core_sync_n),
    .timebase     (timebase),
    .sample_valid (sample_valid),
    .sample_x     (sample_x),
    .sample_y     (sample_y),
    .sample_stamp (sample_stamp),
    .scan_mode    (scan_mode)
  );

  // register port
  settings_t         settings;
  logic [10:0]       line_pixels;
  logic [11:0]       frame_lines;
  logic              coef_write;
  logic [9:0]        coef_index;
  logic [31:0]       coef_data;
  logic [31:0]       lines_done;
  logic [31:0]       lines_flagged;
  logic [12:0]       last_line;
  logic [31:0]       delay_estimate;
  logic              run_hold;

  lpc_reg_port u_reg_port (
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_sync_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .soft_reset        (soft_reset),
    .line_pixels       (line_pixels),
    .frame_lines       (frame_lines),
    .pix_in_reset      (~rst_pix_sync_n),
    .ifm_in_reset      (~rst_ifm_sync_n),
    .xfer_in_reset     (~rst_xfer_sync_n),
    .clk_free          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .settings          (settings),
    .stop_request      (stop_request_core),
    .core_stopped      (core_stopped),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_data         (coef_data),
    .lines_done        (lines_done),
    .lines_flagged     (lines_flagged),
    .last_line         (last_line),
    .delay_estimate    (delay_estimate),
    .output_busy       (output_busy),
    .run_hold          (run_hold),
    .scan_mode         (scan_mode)
  );

  // The intake and the read side take RUN from the stop logic, which keeps a RUN = 0
  // that came while the core clock was stopped.
  settings_t core_settings;

  assign settings_run = settings.run;

  always_comb begin
    core_settings = settings;
    core_settings.run = core_run;
  end

  // line starts, filter and intake
  line_record_t line_record;
  logic         line_record_valid;
  logic         line_record_taken;
  line_result_t line_result;
  logic         line_result_valid;

  lpc_line_filter u_line_filter (
    .clk_free      (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_mode     (scan_mode),
    .settings      (settings),
    .record        (line_record),
    .record_valid  (line_record_valid),
    .record_taken  (line_record_taken),
    .result        (line_result),
    .result_valid  (line_result_valid),
    .delay_estimate(delay_estimate)
  );

  logic [BANKS-1:0]                      bank_write_enable;
  logic [BANK_ADDR_BITS-1:0]             bank_write_address;
  logic [31:0]                           bank_write_data;
  logic [BANKS-1:0]                      bank_present;
  logic [BANKS-1:0][FRAME_TAG_BITS-1:0]  bank_frame;
  logic [BANKS-1:0][LINE_INDEX_BITS-1:0] bank_index;
  logic [BANKS-1:0]                      bank_damaged;
  logic [BANKS-1:0]                      bank_result_valid;
  line_result_t [BANKS-1:0]              bank_result;
  logic [FRAME_TAG_BITS-1:0]             input_frame;
  logic [LINE_INDEX_BITS-1:0]            input_next_index;
  logic                                  input_frame_done;
  logic                                  input_active;
  logic [FRAME_TAG_BITS-1:0]             output_frame;
  logic [LINE_INDEX_BITS-1:0]            output_needed_index;
  logic                                  output_active;

  lpc_pix_intake u_pix_intake (
    .clk_pix            (clk_pix),
    .rst_pix_n          (rst_pix_sync_n),
    .pix_data           (pix_data),
    .pix_valid          (pix_valid),
    .pix_line_start     (pix_line_start),
    .pix_frame_start    (pix_frame_start),
    .reg_line_pixels    (line_pixels),
    .reg_frame_lines    (frame_lines),
    .clk_free           (clk_core),
    .clk_core           (clk_core_gated),
    .rst_core_n         (rst_core_sync_n),
    .settings           (core_settings),
    .timebase           (timebase),
    .sample_valid       (sample_valid),
    .sample_x           (sample_x),
    .sample_y           (sample_y),
    .sample_stamp       (sample_stamp),
    .record             (line_record),
    .record_valid       (line_record_valid),
    .record_taken       (line_record_taken),
    .result             (line_result),
    .result_valid       (line_result_valid),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_present       (bank_present),
    .bank_frame         (bank_frame),
    .bank_index         (bank_index),
    .bank_damaged       (bank_damaged),
    .bank_result_valid  (bank_result_valid),
    .bank_result        (bank_result),
    .input_frame        (input_frame),
    .input_next_index   (input_next_index),
    .input_frame_done   (input_frame_done),
    .input_active       (input_active),
    .output_frame       (output_frame),
    .output_needed_index(output_needed_index),
    .output_active      (output_active),
    .scan_mode          (scan_mode)
  );

  // read side: predictor, banks, coefficients, resampler, output
  lpc_read_path u_read_path (
    .clk_core           (clk_core_gated),
    .clk_free           (clk_core),
    .rst_n              (rst_core_sync_n),
    .settings           (core_settings),
    .stop_hold          (stop_hold | run_hold),
    .output_busy        (output_busy),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_present       (bank_present),
    .bank_frame         (bank_frame),
    .bank_index         (bank_index),
    .bank_damaged       (bank_damaged),
    .bank_result_valid  (bank_result_valid),
    .bank_result        (bank_result),
    .input_frame        (input_frame),
    .input_next_index   (input_next_index),
    .input_frame_done   (input_frame_done),
    .input_active       (input_active),
    .output_frame       (output_frame),
    .output_needed_index(output_needed_index),
    .output_active      (output_active),
    .coef_write         (coef_write),
    .coef_index         (coef_index),
    .coef_data          (coef_data),
    .lines_done         (lines_done),
    .lines_flagged      (lines_flagged),
    .last_line          (last_line),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_line_start     (out_line_start),
    .out_line_end       (out_line_end),
    .out_frame_start    (out_frame_start),
    .out_interrupted    (out_interrupted),
    .out_line_index     (out_line_index)
  );

  // pass-through
  lpc_xfer_pipe u_xfer_pipe (
    .clk_xfer     (clk_xfer),
    .rst_n        (rst_xfer_sync_n),
    .xfer_in_data (xfer_in_data),
    .xfer_in_ctrl (xfer_in_ctrl),
    .xfer_out_data(xfer_out_data),
    .xfer_out_ctrl(xfer_out_ctrl)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
