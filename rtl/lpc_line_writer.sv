// Core side of the intake on the gated clock. Each FIFO entry is registered, then
// decoded in one step: frames are counted, a line's first entry takes the
// lowest-numbered free bank, pixels are paired into words and written, and the
// bank status and the settled-line report are kept. A table entry holds the result
// of the newest line of its parity, and it is copied into the bank that is being
// written when its frame tag and index are the line's.
module lpc_line_writer
  import lpc_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,
  input  logic                                  run,
  input  logic [10:0]                           line_pixels,

  input  logic                                  fifo_pop,
  input  logic [PIX_FIFO_BITS-1:0]              fifo_word,
  input  logic                                  fifo_realign,
  input  logic                                  end_pending,

  input  logic [1:0]                            table_valid,
  input  line_result_t [1:0]                    table_result,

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
  input  logic                                  output_active
);

  // entry fields
  logic                       entry_valid;
  logic [PIX_FIFO_BITS-1:0]   entry;
  logic [PIXEL_BITS-1:0]      entry_pixel;
  logic                       entry_line_start;
  logic                       entry_frame_start;
  logic                       entry_frame_end;
  logic                       entry_gap;
  logic [FRAME_TAG_BITS-1:0]  entry_tag;
  logic [LINE_INDEX_BITS-1:0] entry_index;

  // frame and line state
  logic                       active;
  logic                       frame_open;
  logic                       frame_done;
  logic [FRAME_TAG_BITS-1:0]  frame_count;
  logic [LINE_INDEX_BITS-1:0] next_index;
  logic                       line_open;
  logic                       line_stored;
  logic [BANKS-1:0]           line_bank;
  logic [LINE_INDEX_BITS-1:0] line_index;
  logic [FRAME_TAG_BITS-1:0]  line_source_tag;
  logic [9:0]                 line_count;
  logic [PIXEL_BITS-1:0]      low_half;

  // bank choice
  logic [BANKS-1:0]           bank_free;
  logic [BANKS-1:0]           bank_taken_last;
  logic [BANKS-1:0]           bank_needed;
  logic [BANKS-1:0]           bank_available;
  logic [BANKS-1:0]           alloc_bank;
  logic                       alloc_ok;
  logic [FRAME_TAG_BITS-1:0]  alloc_frame;

  // decode
  logic                       end_only;
  logic                       is_pixel;
  logic                       frame_mark;
  logic [FRAME_TAG_BITS-1:0]  frame_ahead;
  logic                       frame_refused;
  logic                       accept;
  logic                       frame_begin;
  logic                       pixel_taken;
  logic                       line_begin;
  logic                       end_taken;
  logic                       fifo_idle;
  logic [1:0]                 idle_history;
  logic                       end_assumed;
  logic                       frame_stop;
  logic                       line_cut;
  logic                       line_complete;
  logic                       frame_end_taken;
  logic [9:0]                 column;
  logic                       word_ready;
  logic [BANKS-1:0]           target_bank;
  logic                       target_stored;
  logic                       line_result_known;
  logic                       copy_open;
  logic                       copy_now;
  line_result_t               table_match;
  logic [9:0]                 last_column;

  // entry register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_valid <= 1'b0;
      idle_history <= '0;
    end else begin
      entry_valid <= fifo_pop;
      idle_history <= {idle_history[0], fifo_idle};
    end
  end

  always_ff @(posedge clk_core) begin
    if (fifo_pop) begin
      entry <= fifo_word;
    end
  end

  assign {entry_pixel, entry_line_start, entry_frame_start, entry_frame_end, entry_gap,
          entry_tag, entry_index} = entry;

  // free banks
  // A bank is free when it holds no line that an unfinished output line can need.
  // Lines of the two frames after the output frame are kept, the second only while
  // the intake's count is two ahead as well. Any other tag belongs to a frame that
  // the read side has left. RUN = 0 can move the read side from two frames behind
  // the intake straight to its newest frame, and the old frame's banks then carry
  // a tag two ahead. Before the read side starts a frame, only lines of the
  // current input frame are kept for it.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [FRAME_TAG_BITS-1:0] ahead;
      ahead = bank_frame[b] - output_frame;
      if (output_active) begin
        bank_needed[b] = (ahead == 2'd1) || ((ahead == 2'd2) && (frame_ahead == 2'd2))
                         || ((ahead == 2'd0) && (bank_index[b] >= output_needed_index));
      end else begin
        bank_needed[b] = active && (bank_frame[b] == frame_count);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_free <= '0;
    end else begin
      bank_free <= ~bank_present | ~bank_needed;
    end
  end

  // The free mask is a cycle old, so the bank allocated at the last edge is masked.
  assign bank_available = bank_free & ~bank_taken_last;

  always_comb begin
    alloc_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_available[b]) begin
        alloc_bank = '0;
        alloc_bank[b] = 1'b1;
      end
    end
  end

  // decode
  assign end_only = entry_valid && entry_frame_end && (entry_index == '1);
  assign is_pixel = entry_valid && !end_only;
  assign frame_mark = is_pixel && entry_frame_start;
  assign accept = run && !fifo_realign;

  // A frame that would be three ahead of the output frame is refused whole, so the
  // count never runs more than two frames ahead of it.
  assign frame_ahead = frame_count - output_frame;
  assign frame_refused = frame_mark && (frame_ahead == 2'd2);
  assign frame_begin = accept && frame_mark && !frame_refused;
  assign pixel_taken = accept && is_pixel && !frame_refused && (frame_open || frame_mark);
  assign line_begin = pixel_taken
                      && (frame_begin || entry_line_start || (entry_index != line_index) || !line_open);
  assign end_taken = accept && end_only && frame_open;

  // The pixel side writes a lost frame end only once there is room, which never
  // comes when clk_pix stops between scans. Its pending level ends the frame
  // instead, after the FIFO has been empty for two more cycles, because every entry
  // written ahead of it crossed before the level rose. A frame-end entry that still
  // arrives later finds the frame closed and is dropped.
  assign fifo_idle = end_pending && !fifo_pop && !entry_valid;
  assign end_assumed = accept && frame_open && fifo_idle && (&idle_history);
  assign frame_stop = frame_open && (!accept || frame_refused);

  assign alloc_frame = frame_begin ? frame_count + 1'b1 : frame_count;
  assign alloc_ok = |bank_available;

  assign last_column = 10'(line_pixels - 11'd1);
  assign column = line_begin ? '0 : line_count;
  assign line_complete = pixel_taken && !line_begin && (line_count == last_column);
  assign line_cut = line_open && (line_begin || end_taken || end_assumed || frame_stop
                                  || (pixel_taken && entry_frame_end && !line_complete));
  assign frame_end_taken = end_taken || end_assumed || (pixel_taken && entry_frame_end);

  assign target_bank = line_begin ? (alloc_ok ? alloc_bank : '0) : line_bank;
  assign target_stored = line_begin ? alloc_ok : line_stored;
  assign word_ready = pixel_taken && column[0] && target_stored;

  // result copy
  // The copy waits out the first cycle of a line, while the bank taken at the last
  // edge is still masked, so that a stale entry is emptied two edges before the
  // first copy even when the line-start toggle crosses two edges after the pointer.
  assign table_match = table_result[line_index[0]];
  assign line_result_known = |(bank_result_valid & line_bank);
  assign copy_open = line_open && line_stored && !(|bank_taken_last) && !line_result_known;
  assign copy_now = copy_open && table_valid[line_index[0]]
                    && (table_match.frame == line_source_tag) && (table_match.index == line_index);

  // bank writes
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_write_enable <= '0;
    end else begin
      bank_write_enable <= word_ready ? target_bank : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_ready) begin
      bank_write_address <= column[BANK_ADDR_BITS:1];
      bank_write_data <= {entry_pixel, low_half};
    end
  end

  // frames
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      frame_open <= 1'b0;
      frame_done <= 1'b0;
      frame_count <= '1;
      next_index <= '0;
    end else begin
      if (frame_begin) begin
        active <= 1'b1;
        frame_open <= 1'b1;
        frame_done <= 1'b0;
        frame_count <= frame_count + 1'b1;
      end
      if (line_begin) begin
        next_index <= entry_index;
      end else if (line_complete) begin
        next_index <= line_index + 1'b1;
      end
      if (frame_end_taken || frame_stop) begin
        frame_open <= 1'b0;
        frame_done <= 1'b1;
      end
    end
  end

  // current line
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_open <= 1'b0;
      line_stored <= 1'b0;
      line_bank <= '0;
      line_index <= '0;
      line_source_tag <= '0;
      line_count <= '0;
      bank_taken_last <= '0;
    end else begin
      bank_taken_last <= '0;
      if (line_begin) begin
        line_open <= 1'b1;
        line_stored <= alloc_ok;
        line_bank <= target_bank;
        line_index <= entry_index;
        line_source_tag <= entry_tag;
        line_count <= 10'd1;
        bank_taken_last <= target_bank;
      end else if (line_complete || line_cut) begin
        line_open <= 1'b0;
      end else if (pixel_taken) begin
        line_count <= line_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pixel_taken && !column[0]) begin
      low_half <= entry_pixel;
    end
  end

  // bank status
  // A line is damaged when its first pixel or a later one is missing, when it is
  // cut short, or when it settles without its filter result.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_present <= '0;
      bank_frame <= '0;
      bank_index <= '0;
      bank_damaged <= '0;
      bank_result_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (line_begin && target_bank[b]) begin
          bank_present[b] <= 1'b1;
          bank_frame[b] <= alloc_frame;
          bank_index[b] <= entry_index;
          // A gap ahead of a line start cost the previous line, which the cut marks.
          bank_damaged[b] <= !entry_line_start;
          bank_result_valid[b] <= 1'b0;
        end else begin
          if (bank_free[b] && !bank_taken_last[b]) begin
            bank_present[b] <= 1'b0;
          end
          if (line_bank[b] && line_stored) begin
            if (pixel_taken && !line_begin && entry_gap) begin
              bank_damaged[b] <= 1'b1;
            end
            if (line_cut || (line_complete && !line_result_known && !copy_now)) begin
              bank_damaged[b] <= 1'b1;
            end
            if (copy_now) begin
              bank_result_valid[b] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      if (copy_now && line_bank[b]) begin
        bank_result[b] <= table_match;
      end
    end
  end

  // settled-line report
  // These follow the state one edge later, so a line is reported settled only
  // once its last word has reached the bank.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_active <= 1'b0;
      input_frame <= '0;
      input_next_index <= '0;
      input_frame_done <= 1'b0;
    end else begin
      input_active <= active;
      input_frame <= frame_count;
      input_next_index <= next_index;
      input_frame_done <= frame_done;
    end
  end

endmodule
