// The predictor walks the output line one pixel per cycle and keeps x0 + n * pitch as a
// column offset from the line's first fetched column and a fraction, summed one pixel
// ahead. Each issued pixel gets the buffer position of each clamped tap and its horizontal
// phase, and the columns below its first tap are given back to the scheduler. A pixel
// waits for a credit of the output FIFO and for its last tap to be in the column buffer.
module lpc_predictor
  import lpc_pkg::*;
#(
  parameter int SELECT_BITS = $clog2(BANKS),
  parameter int BUFFER_DEPTH = 32,
  parameter int BUFFER_BITS = $clog2(BUFFER_DEPTH),
  parameter int COUNT_BITS = BUFFER_BITS + 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   run,
  input  logic [10:0]                            line_pixels,
  input  logic [11:0]                            frame_lines,
  input  logic                                   stop_hold,

  input  logic [BANKS-1:0]                       bank_present,
  input  logic [BANKS-1:0][FRAME_TAG_BITS-1:0]   bank_frame,
  input  logic [BANKS-1:0][LINE_INDEX_BITS-1:0]  bank_index,
  input  logic [BANKS-1:0]                       bank_damaged,
  input  logic [BANKS-1:0]                       bank_result_valid,
  input  line_result_t [BANKS-1:0]               bank_result,
  input  logic [FRAME_TAG_BITS-1:0]              input_frame,
  input  logic [LINE_INDEX_BITS-1:0]             input_next_index,
  input  logic                                   input_frame_done,
  input  logic                                   input_active,
  output logic [FRAME_TAG_BITS-1:0]              output_frame,
  output logic [LINE_INDEX_BITS-1:0]             output_needed_index,
  output logic                                   output_active,

  output logic                                   fetch_issue,
  output logic [BANKS-1:0]                       fetch_bank_read,
  output logic [BANK_ADDR_BITS-1:0]              fetch_address,
  output logic [TAPS-1:0][SELECT_BITS-1:0]       fetch_tap_bank,
  output logic                                   fetch_first,
  output logic [PHASE_BITS-1:0]                  vertical_phase,
  input  logic [COUNT_BITS-1:0]                  column_count,

  input  logic                                   pixel_credit,
  output logic                                   pixel_issue,
  output logic [TAPS-1:0][BUFFER_BITS-1:0]       window_position,
  output logic                                   horizontal_read,
  output logic [PHASE_BITS-1:0]                  horizontal_phase,
  output logic                                   pixel_line_start,
  output logic                                   pixel_line_end,
  output logic                                   pixel_frame_start,
  output logic                                   pixel_interrupted,
  output logic [LINE_INDEX_BITS-1:0]             pixel_line_index,
  output logic                                   busy
);

  localparam int OFFSET_BITS = LINE_INDEX_BITS + 1;

  logic                                plan_ready;
  logic                                plan_started;
  logic                                plan_start;
  logic                                plan_take;
  logic [LINE_INDEX_BITS-1:0]          plan_index;
  logic                                plan_flag;
  logic                                plan_frame_first;
  logic [PHASE_BITS-1:0]               plan_phase;
  logic [TAPS-1:0][SELECT_BITS-1:0]    plan_tap_bank;
  logic [BANK_ADDR_BITS-1:0]           plan_first_word;
  logic [BANK_ADDR_BITS-1:0]           plan_last_word;
  logic [COUNT_BITS-1:0]               plan_span;
  logic [POSITION_FRAC-1:0]            plan_fraction;
  logic signed [OFFSET_BITS-1:0]       plan_offset;
  logic [COLUMN_BITS-1:0]              plan_limit;
  logic [PITCH_BITS-1:0]               plan_pitch;
  logic [COLUMN_BITS-1:0]              plan_last_pixel;
  logic                                fetch_active;
  logic [LINE_INDEX_BITS-1:0]          fetch_line;
  logic [COUNT_BITS-1:0]               line_base;

  logic                                pixel_active;
  logic [PHASE_BITS-1:0]               phase;
  logic signed [OFFSET_BITS-1:0]       offset;
  logic signed [OFFSET_BITS-1:0]       headroom;
  logic signed [OFFSET_BITS-1:0]       start_headroom;
  logic [PITCH_BITS-1:0]               pitch;
  logic [COLUMN_BITS-1:0]              limit;
  logic [COUNT_BITS-1:0]               base;
  logic [COUNT_BITS-1:0]               flush_count;
  logic [COUNT_BITS-1:0]               freed_count;
  logic [10:0]                         pixel_count;
  logic                                flag;
  logic                                frame_first;
  logic [LINE_INDEX_BITS-1:0]          line_index;
  logic [TAPS-1:0][COLUMN_BITS-1:0]    relative;
  logic [TAPS-1:0][COLUMN_BITS-1:0]    relative_next;
  logic [PITCH_BITS-1:0]               advance;
  logic [1:0]                          step;
  logic [TAPS+1:0][COLUMN_BITS-1:0]    candidate;
  logic [TAPS-1:0][COLUMN_BITS-1:0]    start_tap;
  logic [COUNT_BITS-1:0]               top_position;
  logic [COUNT_BITS-1:0]               top_gap;
  logic                                present;
  logic                                last_pixel;

  lpc_read_line_select #(
    .SELECT_BITS(SELECT_BITS),
    .SPAN_BITS  (COUNT_BITS)
  ) u_line_select (
    .clk                (clk),
    .rst_n              (rst_n),
    .run                (run),
    .line_pixels        (line_pixels),
    .frame_lines        (frame_lines),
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
    .fetch_active       (fetch_active),
    .fetch_line         (fetch_line),
    .plan_ready         (plan_ready),
    .plan_started       (plan_started),
    .plan_start         (plan_start),
    .plan_take          (plan_take),
    .plan_index         (plan_index),
    .plan_flag          (plan_flag),
    .plan_frame_first   (plan_frame_first),
    .plan_phase         (plan_phase),
    .plan_tap_bank      (plan_tap_bank),
    .plan_first_word    (plan_first_word),
    .plan_last_word     (plan_last_word),
    .plan_span          (plan_span),
    .plan_fraction      (plan_fraction),
    .plan_offset        (plan_offset),
    .plan_limit         (plan_limit),
    .plan_pitch         (plan_pitch),
    .plan_last_pixel    (plan_last_pixel)
  );

  lpc_read_scheduler #(
    .SELECT_BITS (SELECT_BITS),
    .BUFFER_DEPTH(BUFFER_DEPTH),
    .COUNT_BITS  (COUNT_BITS)
  ) u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .stop_hold      (stop_hold),
    .plan_ready     (plan_ready),
    .plan_index     (plan_index),
    .plan_phase     (plan_phase),
    .plan_tap_bank  (plan_tap_bank),
    .plan_first_word(plan_first_word),
    .plan_last_word (plan_last_word),
    .plan_start     (plan_start),
    .freed_count    (freed_count),
    .line_base      (line_base),
    .fetch_active   (fetch_active),
    .fetch_line     (fetch_line),
    .fetch_issue    (fetch_issue),
    .fetch_bank_read(fetch_bank_read),
    .fetch_address  (fetch_address),
    .fetch_tap_bank (fetch_tap_bank),
    .fetch_first    (fetch_first),
    .vertical_phase (vertical_phase)
  );

  // take the started plan, whose line_base the scheduler holds
  assign plan_take = plan_started && !pixel_active;

  // issue
  assign top_position = base + COUNT_BITS'(relative[TAPS-1]);
  assign top_gap = column_count - top_position - 1'b1;
  assign present = !top_gap[COUNT_BITS-1];
  assign last_pixel = pixel_count == {1'b0, plan_last_pixel};
  assign pixel_issue = pixel_active && pixel_credit && present;

  function automatic logic [COLUMN_BITS-1:0] clamp_tap(input logic signed [OFFSET_BITS-1:0] column,
                                                       input logic [COLUMN_BITS-1:0] last);
    if (column < 0) begin
      return '0;
    end
    if (column > $signed({3'b000, last})) begin
      return last;
    end
    return column[COLUMN_BITS-1:0];
  endfunction

  // The next position is summed a pixel ahead, so the step of 0, 1 or 2 columns comes
  // from a register.
  assign step = advance[POSITION_FRAC+1:POSITION_FRAC];

  // Clamped taps for each possible step. The headroom to the last column is kept beside
  // the offset, so both clamps are short sums in parallel.
  always_comb begin
    for (int j = 0; j < TAPS + 2; j++) begin
      logic signed [OFFSET_BITS-1:0] column;
      logic signed [OFFSET_BITS-1:0] room;
      column = offset + OFFSET_BITS'(j);
      room = headroom - OFFSET_BITS'(j);
      if (column < 0) begin
        candidate[j] = '0;
      end else if (room < 0) begin
        candidate[j] = limit;
      end else begin
        candidate[j] = column[COLUMN_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      if (plan_take) begin
        relative_next[t] = start_tap[t];
      end else if (pixel_issue) begin
        case (step)
          2'd0: relative_next[t] = candidate[t];
          2'd1: relative_next[t] = candidate[t + 1];
          default: relative_next[t] = candidate[t + 2];
        endcase
      end else begin
        relative_next[t] = relative[t];
      end
    end
  end

  // A plan is taken two edges or more after its last field was written.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      start_tap[t] <= clamp_tap(plan_offset + OFFSET_BITS'(t), plan_limit);
    end
    start_headroom <= $signed({3'b000, plan_limit}) - plan_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_active <= 1'b0;
      freed_count <= '0;
    end else begin
      if (plan_take) begin
        pixel_active <= 1'b1;
      end else if (pixel_issue && last_pixel) begin
        pixel_active <= 1'b0;
      end
      if (pixel_issue && last_pixel) begin
        freed_count <= flush_count;
      end else if (pixel_active) begin
        freed_count <= base + COUNT_BITS'(relative[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      phase <= plan_fraction[POSITION_FRAC-1:POSITION_FRAC-PHASE_BITS];
      advance <= PITCH_BITS'(plan_fraction) + plan_pitch;
      pitch <= plan_pitch;
      base <= line_base;
      flush_count <= line_base + plan_span;
      flag <= plan_flag;
      frame_first <= plan_frame_first;
      line_index <= plan_index;
      pixel_count <= '0;
    end else if (pixel_issue) begin
      phase <= advance[POSITION_FRAC-1:POSITION_FRAC-PHASE_BITS];
      advance <= PITCH_BITS'(advance[POSITION_FRAC-1:0]) + pitch;
      pixel_count <= pixel_count + 1'b1;
    end
    if (plan_take) begin
      offset <= plan_offset;
      headroom <= start_headroom;
      limit <= plan_limit;
    end else if (pixel_issue) begin
      offset <= offset + OFFSET_BITS'(step);
      headroom <= headroom - OFFSET_BITS'(step);
    end
    relative <= relative_next;
  end

  // to the resampler and the coefficient table
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      window_position[t] = base[BUFFER_BITS-1:0] + relative[t][BUFFER_BITS-1:0];
    end
  end

  assign horizontal_read = pixel_active;
  assign horizontal_phase = phase;
  assign pixel_line_start = pixel_count == '0;
  assign pixel_line_end = last_pixel;
  assign pixel_frame_start = frame_first && pixel_count == '0;
  assign pixel_interrupted = flag;
  assign pixel_line_index = line_index;

  assign busy = pixel_active || plan_started || fetch_active;

endmodule
