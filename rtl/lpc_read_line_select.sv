// We walk the lines of the output frame in order and skip a line whose input line is
// settled and missing. A produced line is set up while the one before it is still being
// fetched, which takes its filter result, its end position by a serial multiply, the bank
// of every tap and its flag. The plan is held until the read scheduler starts it and the
// predictor takes it. The frame moves on once its last line has been fetched and the
// intake has begun a newer frame.
module lpc_read_line_select
  import lpc_pkg::*;
#(
  parameter int SELECT_BITS = $clog2(BANKS),
  parameter int SPAN_BITS = 7
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   run,
  input  logic [10:0]                            line_pixels,
  input  logic [11:0]                            frame_lines,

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

  input  logic                                   fetch_active,
  input  logic [LINE_INDEX_BITS-1:0]             fetch_line,

  output logic                                   plan_ready,
  output logic                                   plan_started,
  input  logic                                   plan_start,
  input  logic                                   plan_take,
  output logic [LINE_INDEX_BITS-1:0]             plan_index,
  output logic                                   plan_flag,
  output logic                                   plan_frame_first,
  output logic [PHASE_BITS-1:0]                  plan_phase,
  output logic [TAPS-1:0][SELECT_BITS-1:0]       plan_tap_bank,
  output logic [BANK_ADDR_BITS-1:0]              plan_first_word,
  output logic [BANK_ADDR_BITS-1:0]              plan_last_word,
  output logic [SPAN_BITS-1:0]                   plan_span,
  output logic [POSITION_FRAC-1:0]               plan_fraction,
  output logic signed [LINE_INDEX_BITS:0]        plan_offset,
  output logic [COLUMN_BITS-1:0]                 plan_limit,
  output logic [PITCH_BITS-1:0]                  plan_pitch,
  output logic [COLUMN_BITS-1:0]                 plan_last_pixel
);

  localparam int TAP_LAST = TAPS - 1 + TAP_FIRST;
  localparam int TAP_BITS = $clog2(TAPS);
  localparam logic [PITCH_BITS-1:0] PITCH_ONE = PITCH_BITS'(1) << POSITION_FRAC;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    RESULT,
    MULTIPLY,
    END_SUM,
    COLUMNS,
    LOOKUP,
    FINISH,
    READY,
    STARTED,
    FRAME_END
  } select_state_t;

  select_state_t                  state;
  logic [FRAME_TAG_BITS-1:0]      frame;
  logic [LINE_INDEX_BITS-1:0]     line;
  logic                           frame_first;
  logic                           active;
  logic [LINE_INDEX_BITS-1:0]     last_line;
  logic [COLUMN_BITS-1:0]         last_column;

  logic [SELECT_BITS-1:0]         result_bank;
  logic [POSITION_BITS-1:0]       x0;
  logic [POSITION_BITS-1:0]       product;
  logic [COLUMN_BITS-1:0]         multiplier;
  logic [$clog2(COLUMN_BITS)-1:0] multiply_bit;
  logic [TAP_BITS-1:0]            tap;
  logic                           flag;

  logic                           line_settled;
  logic                           top_settled;
  logic [LINE_INDEX_BITS:0]       top_line_wide;
  logic [LINE_INDEX_BITS-1:0]     top_line;
  logic [LINE_INDEX_BITS-1:0]     tap_line;
  logic [LINE_INDEX_BITS-1:0]     tap_line_next;
  logic [TAP_BITS-1:0]            tap_next;
  logic [LINE_INDEX_BITS-1:0]     lookup_line;
  logic [BANKS-1:0]               match;
  logic                           match_any;
  logic [SELECT_BITS-1:0]         match_bank;
  logic                           result_valid;
  logic                           result_stale;
  logic [POSITION_BITS-1:0]       result_x0;
  logic [PITCH_BITS-1:0]          result_pitch;
  logic [PHASE_BITS-1:0]          result_phase;

  logic signed [LINE_INDEX_BITS:0] start_column;
  logic [COLUMN_BITS-1:0]         first_column;
  logic [COLUMN_BITS-1:0]         final_column;
  logic [BANK_ADDR_BITS-1:0]      first_word;
  logic [BANK_ADDR_BITS-1:0]      last_word;
  logic [BANK_ADDR_BITS-1:0]      word_count;
  logic [COLUMN_BITS-1:0]         first_word_column;
  logic signed [LINE_INDEX_BITS:0] lowest_line;
  logic signed [LINE_INDEX_BITS:0] needed_line;

  function automatic logic [COLUMN_BITS-1:0] clamp_column(input logic signed [LINE_INDEX_BITS:0] column,
                                                          input logic [COLUMN_BITS-1:0] last);
    if (column < 0) begin
      return '0;
    end
    if (column > $signed({3'b000, last})) begin
      return last;
    end
    return column[COLUMN_BITS-1:0];
  endfunction

  // Geometry and the top line are registered to keep them off the lookup path. The top
  // line is first read a cycle after the line has moved.
  always_ff @(posedge clk) begin
    last_line <= frame_lines - 1'b1;
    last_column <= COLUMN_BITS'(line_pixels - 1'b1);
    top_line <= (top_line_wide > {1'b0, last_line}) ? last_line : top_line_wide[LINE_INDEX_BITS-1:0];
  end

  // settled lines of the output frame
  assign top_line_wide = {1'b0, line} + (LINE_INDEX_BITS + 1)'(TAP_LAST);
  assign line_settled = input_active && (input_frame != frame || input_frame_done || line < input_next_index);
  assign top_settled = input_active && (input_frame != frame || input_frame_done || top_line < input_next_index);

  // clamped line of the next tap to look up
  assign tap_next = (state == LOOKUP) ? tap + 1'b1 : '0;

  always_comb begin
    logic signed [LINE_INDEX_BITS+1:0] wide;
    wide = $signed({2'b00, line}) + $signed((LINE_INDEX_BITS + 2)'(tap_next)) + (LINE_INDEX_BITS + 2)'(TAP_FIRST);
    if (wide < 0) begin
      tap_line_next = '0;
    end else if (wide > $signed({2'b00, last_line})) begin
      tap_line_next = last_line;
    end else begin
      tap_line_next = wide[LINE_INDEX_BITS-1:0];
    end
  end

  // bank lookup, for the line itself or for one tap's line
  assign lookup_line = (state == LOOKUP) ? tap_line : line;

  always_comb begin
    match_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      match[b] = bank_present[b] && bank_frame[b] == frame && bank_index[b] == lookup_line;
      if (match[b]) begin
        match_bank = SELECT_BITS'(b);
      end
    end
  end

  assign match_any = |match;

  // filter result of the line's own bank
  always_comb begin
    result_valid = 1'b0;
    result_stale = 1'b0;
    result_x0 = '0;
    result_pitch = '0;
    result_phase = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (result_bank == SELECT_BITS'(b)) begin
        result_valid = bank_result_valid[b];
        result_stale = bank_result[b].stale;
        result_x0 = bank_result[b].x0;
        result_pitch = bank_result[b].pitch;
        result_phase = bank_result[b].phase;
      end
    end
  end

  // words of the line
  assign first_word = BANK_ADDR_BITS'(first_column >> 1);
  assign last_word = BANK_ADDR_BITS'(final_column >> 1);
  assign first_word_column = {first_word, 1'b0};
  assign word_count = last_word - first_word + 1'b1;

  // line sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame <= '0;
      line <= '0;
      frame_first <= 1'b0;
      active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (input_active) begin
            frame <= input_frame;
            line <= '0;
            frame_first <= 1'b1;
            active <= 1'b1;
            state <= SELECT;
          end
        end
        SELECT: begin
          if (match_any) begin
            state <= RESULT;
          end else if (line_settled) begin
            if (line >= last_line) begin
              state <= FRAME_END;
            end else begin
              line <= line + 1'b1;
            end
          end
        end
        RESULT: begin
          if (result_valid || top_settled) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiply_bit == '0) begin
            state <= END_SUM;
          end
        end
        END_SUM: begin
          state <= COLUMNS;
        end
        COLUMNS: begin
          state <= LOOKUP;
        end
        LOOKUP: begin
          if (top_settled && tap == TAP_BITS'(TAPS - 1)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          frame_first <= 1'b0;
          state <= READY;
        end
        READY: begin
          if (plan_start) begin
            line <= line + 1'b1;
            state <= STARTED;
          end
        end
        STARTED: begin
          if (plan_take) begin
            state <= (plan_index >= last_line) ? FRAME_END : SELECT;
          end
        end
        FRAME_END: begin
          if (!fetch_active && input_active && input_frame != frame) begin
            frame <= frame + 1'b1;
            line <= '0;
            frame_first <= 1'b1;
            state <= SELECT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // While the core holds RUN = 0 the frame is given up and a plan that has not
      // started is dropped, since the geometry may change before RUN returns to 1.
      // The line past every index frees the frame's banks, and output resumes with
      // the next frame that the intake begins.
      if (!run && active) begin
        frame <= input_frame;
        line <= '1;
        state <= FRAME_END;
      end
    end
  end

  // set-up of one line
  always_ff @(posedge clk) begin
    case (state)
      SELECT: begin
        plan_index <= line;
        result_bank <= match_bank;
        flag <= 1'b0;
      end
      RESULT: begin
        // A missing result is flagged, and nominal geometry keeps the line running.
        if (result_valid) begin
          x0 <= result_x0;
          plan_pitch <= result_pitch;
          plan_phase <= result_phase;
          flag <= result_stale;
        end else begin
          x0 <= '0;
          plan_pitch <= PITCH_ONE;
          plan_phase <= '0;
          flag <= 1'b1;
        end
        product <= '0;
        multiplier <= last_column;
        multiply_bit <= $clog2(COLUMN_BITS)'(COLUMN_BITS - 1);
      end
      MULTIPLY: begin
        product <= (product << 1) + (multiplier[COLUMN_BITS-1] ? POSITION_BITS'(plan_pitch) : '0);
        multiplier <= multiplier << 1;
        multiply_bit <= multiply_bit - 1'b1;
      end
      END_SUM: begin
        product <= product + x0;
        start_column <= $signed({x0[POSITION_BITS-1], x0[POSITION_BITS-1:POSITION_FRAC]}) +
                        (LINE_INDEX_BITS + 1)'(TAP_FIRST);
      end
      COLUMNS: begin
        first_column <= clamp_column(start_column, last_column);
        final_column <= clamp_column($signed({product[POSITION_BITS-1], product[POSITION_BITS-1:POSITION_FRAC]}) +
                                     (LINE_INDEX_BITS + 1)'(TAP_LAST), last_column);
        tap <= '0;
        tap_line <= tap_line_next;
      end
      LOOKUP: begin
        if (top_settled) begin
          plan_tap_bank[tap] <= match_any ? match_bank : result_bank;
          flag <= flag || !match_any || |(match & bank_damaged);
          tap <= tap_next;
          tap_line <= tap_line_next;
        end
      end
      FINISH: begin
        plan_flag <= flag;
        plan_frame_first <= frame_first;
        plan_first_word <= first_word;
        plan_last_word <= last_word;
        plan_span <= SPAN_BITS'({word_count, 1'b0});
        plan_fraction <= x0[POSITION_FRAC-1:0];
        plan_offset <= start_column - $signed({3'b000, first_word_column});
        plan_limit <= last_column - first_word_column;
      end
      default: begin
      end
    endcase
  end

  // The last pixel follows LINE_PIXELS as it stands, not the plan. It is still the
  // line's own, because the geometry changes only while RUN is 0 and a frame cut by
  // RUN = 0 issues no further line.
  assign plan_last_pixel = last_column;

  assign plan_ready = state == READY;
  assign plan_started = state == STARTED;

  // lines below the lowest one still to be fetched are free
  assign lowest_line = $signed({1'b0, fetch_active ? fetch_line : line});
  assign needed_line = lowest_line + (LINE_INDEX_BITS + 1)'(TAP_FIRST);

  // Frame, index and active flag are registered together, because a mix of two cycles
  // can free every line of a newly taken frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      output_frame <= '0;
      output_needed_index <= '0;
    end else begin
      output_active <= active;
      output_frame <= frame;
      output_needed_index <= (needed_line < 0) ? '0 : needed_line[LINE_INDEX_BITS-1:0];
    end
  end

endmodule
