// Pixel intake: the clk_pix side counts lines and frames with its own copy of the
// geometry and writes the pixel FIFO, the free-clock side stamps line starts and
// holds filter results, and the gated core side writes lines into the banks and
// keeps their status.
module lpc_pix_intake
  import lpc_pkg::*;
(
  input  logic                                  clk_pix,
  input  logic                                  rst_pix_n,
  input  logic [PIXEL_BITS-1:0]                 pix_data,
  input  logic                                  pix_valid,
  input  logic                                  pix_line_start,
  input  logic                                  pix_frame_start,
  input  logic [10:0]                           reg_line_pixels,
  input  logic [11:0]                           reg_frame_lines,

  input  logic                                  clk_free,
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,
  input  settings_t                             settings,
  input  logic [STAMP_BITS-1:0]                 timebase,
  input  logic                                  sample_valid,
  input  logic [SAMPLE_BITS-1:0]                sample_x,
  input  logic [SAMPLE_BITS-1:0]                sample_y,
  input  logic [STAMP_BITS-1:0]                 sample_stamp,

  output line_record_t                          record,
  output logic                                  record_valid,
  input  logic                                  record_taken,
  input  line_result_t                          result,
  input  logic                                  result_valid,

  output logic [BANKS-1:0]                      bank_write_enable,
  output logic [BANK_ADDR_BITS-1:0]             bank_write_address,
  output logic [31:0]                           bank_write_data,
  output logic [BANKS-1:0]                      bank_present,
  output logic [BANKS-1:0][FRAME_TAG_BITS-1:0]  bank_frame,
  output logic [BANKS-1:0][LINE_INDEX_BITS-1:0] bank_index,
  output logic [BANKS-1:0]                      bank_damaged,
  output logic [BANKS-1:0]                      bank_result_valid,
  output line_result_t [BANKS-1:0]              bank_result,
  output logic [FRAME_TAG_BITS-1:0]             input_frame,
  output logic [LINE_INDEX_BITS-1:0]            input_next_index,
  output logic                                  input_frame_done,
  output logic                                  input_active,
  input  logic [FRAME_TAG_BITS-1:0]             output_frame,
  input  logic [LINE_INDEX_BITS-1:0]            output_needed_index,
  input  logic                                  output_active,

  input  logic                                  scan_mode
);

  logic                       fifo_full;
  logic                       fifo_write;
  logic [PIX_FIFO_BITS-1:0]   fifo_entry;
  logic                       fifo_held;
  logic                       fifo_pop;
  logic [PIX_FIFO_BITS-1:0]   fifo_word;
  logic                       fifo_realign;
  logic                       line_toggle;
  logic [LINE_INDEX_BITS-1:0] line_index_held;
  logic [FRAME_TAG_BITS-1:0]  line_frame_held;
  logic                       line_frame_start_held;
  logic                       end_pending;
  logic                       end_pending_sync;
  logic                       frame_begin;
  logic [10:0]                line_pixels;
  logic [11:0]                frame_lines;
  logic [1:0]                 table_valid;
  line_result_t [1:0]         table_result;
  logic                       unused_settings;

  // The writer uses only RUN and the line length of the settings.
  assign unused_settings = ^{settings.frame_lines, settings.x0, settings.pitch, settings.gain_p,
                             settings.gain_v, settings.gain_d, settings.gain_pitch,
                             settings.x_origin, settings.y_origin, settings.max_age};

  // geometry copy
  // Loaded from the register port without a synchronizer at each frame start and
  // held for the whole frame. The registers change only between scans, so they are
  // stable at a frame start. No reset, because a frame start loads it before any use.
  logic clk_geometry;

  lpc_clock_gate u_geometry_gate (
    .clk        (clk_pix),
    .enable     (frame_begin),
    .test_enable(scan_mode),
    .gated_clk  (clk_geometry)
  );

  always_ff @(posedge clk_geometry) begin
    line_pixels <= reg_line_pixels;
    frame_lines <= reg_frame_lines;
  end

  lpc_pix_capture u_capture (
    .clk_pix              (clk_pix),
    .rst_pix_n            (rst_pix_n),
    .pix_data             (pix_data),
    .pix_valid            (pix_valid),
    .pix_line_start       (pix_line_start),
    .pix_frame_start      (pix_frame_start),
    .line_pixels          (line_pixels),
    .frame_lines          (frame_lines),
    .frame_begin          (frame_begin),
    .fifo_full            (fifo_full),
    .fifo_write           (fifo_write),
    .fifo_entry           (fifo_entry),
    .line_toggle          (line_toggle),
    .line_index_held      (line_index_held),
    .line_frame_held      (line_frame_held),
    .line_frame_start_held(line_frame_start_held),
    .end_pending          (end_pending)
  );

  // Like the FIFO's pointers, the pending frame end is synchronized on the free
  // clock without reset, so its order against them holds across a core stop.
  lpc_sync #(
    .STAGES(3)
  ) u_end_pending_sync (
    .clk  (clk_free),
    .rst_n(1'b1),
    .d    (end_pending),
    .q    (end_pending_sync)
  );

  lpc_pix_fifo #(
    .WIDTH(PIX_FIFO_BITS),
    .DEPTH(PIX_FIFO_DEPTH)
  ) u_fifo (
    .write_clk   (clk_pix),
    .write_rst_n (rst_pix_n),
    .write_enable(fifo_write),
    .write_data  (fifo_entry),
    .write_full  (fifo_full),
    .write_held  (fifo_held),
    .sync_clk    (clk_free),
    .read_clk    (clk_core),
    .read_rst_n  (rst_core_n),
    .read_pop    (fifo_pop),
    .read_word   (fifo_word),
    .read_realign(fifo_realign),
    .scan_mode   (scan_mode)
  );

  lpc_line_stamp u_stamp (
    .clk_free             (clk_free),
    .rst_core_n           (rst_core_n),
    .line_toggle          (line_toggle),
    .line_index_held      (line_index_held),
    .line_frame_held      (line_frame_held),
    .line_frame_start_held(line_frame_start_held),
    .source_held          (fifo_held),
    .timebase             (timebase),
    .sample_valid         (sample_valid),
    .sample_x             (sample_x),
    .sample_y             (sample_y),
    .sample_stamp         (sample_stamp),
    .record               (record),
    .record_valid         (record_valid),
    .record_taken         (record_taken),
    .result               (result),
    .result_valid         (result_valid),
    .table_valid          (table_valid),
    .table_result         (table_result),
    .scan_mode            (scan_mode)
  );

  lpc_line_writer u_writer (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .run                (settings.run),
    .line_pixels        (settings.line_pixels),
    .fifo_pop           (fifo_pop),
    .fifo_word          (fifo_word),
    .fifo_realign       (fifo_realign),
    .end_pending        (end_pending_sync),
    .table_valid        (table_valid),
    .table_result       (table_result),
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
    .output_active      (output_active)
  );

endmodule
