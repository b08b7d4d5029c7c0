// Pixel side of the intake on clk_pix. Pins are registered, then counted into
// lines and frames with its own geometry, and each counted pixel is written to
// the FIFO one edge later, or dropped with a gap mark when the FIFO is full. The
// same edge flips the line-start toggle and holds the line's index and frame tag.
// A frame end whose last pixel was dropped stays pending until it can be written,
// and the pending level also goes to the core on its own.
module lpc_pix_capture
  import lpc_pkg::*;
(
  input  logic                       clk_pix,
  input  logic                       rst_pix_n,
  input  logic [PIXEL_BITS-1:0]      pix_data,
  input  logic                       pix_valid,
  input  logic                       pix_line_start,
  input  logic                       pix_frame_start,
  input  logic [10:0]                line_pixels,
  input  logic [11:0]                frame_lines,
  output logic                       frame_begin,

  input  logic                       fifo_full,
  output logic                       fifo_write,
  output logic [PIX_FIFO_BITS-1:0]   fifo_entry,

  output logic                       line_toggle,
  output logic [LINE_INDEX_BITS-1:0] line_index_held,
  output logic [FRAME_TAG_BITS-1:0]  line_frame_held,
  output logic                       line_frame_start_held,
  output logic                       end_pending
);

  logic [PIXEL_BITS-1:0]      pin_data;
  logic                       pin_valid;
  logic                       pin_line_start;
  logic                       pin_frame_start;

  logic                       in_frame;
  logic                       line_open;
  logic [FRAME_TAG_BITS-1:0]  frame_tag;
  logic [LINE_INDEX_BITS-1:0] line_index;
  logic [9:0]                 pixel_count;
  logic                       gap_pending;
  logic                       start_lost;
  logic [FRAME_TAG_BITS-1:0]  end_tag;

  logic [9:0]                 last_column;
  logic [LINE_INDEX_BITS-1:0] last_line;
  logic                       line_begin;
  logic                       line_refused;
  logic                       pixel_next;
  logic                       take;
  logic                       line_end;
  logic                       frame_end;
  logic                       end_write;
  logic                       pixel_write;
  logic [LINE_INDEX_BITS-1:0] entry_index;
  logic [FRAME_TAG_BITS-1:0]  entry_tag;

  // pins
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pin_valid <= 1'b0;
      pin_line_start <= 1'b0;
      pin_frame_start <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
      pin_line_start <= pix_line_start;
      pin_frame_start <= pix_frame_start;
    end
  end

  always_ff @(posedge clk_pix) begin
    pin_data <= pix_data;
  end

  // line and frame counting
  assign last_column = 10'(line_pixels - 11'd1);
  assign last_line = frame_lines - 12'd1;

  assign frame_begin = pin_valid && pin_frame_start;
  assign line_begin = pin_valid && pin_line_start && !pin_frame_start && in_frame
                      && (line_index != last_line);
  assign line_refused = pin_valid && pin_line_start && !pin_frame_start && !line_begin;
  assign pixel_next = pin_valid && !pin_line_start && line_open;
  assign take = frame_begin || line_begin || pixel_next;
  assign line_end = pixel_next && (pixel_count == last_column);
  assign frame_end = line_end && (line_index == last_line);

  assign entry_index = frame_begin ? '0 : (line_begin ? line_index + 1'b1 : line_index);
  assign entry_tag = frame_begin ? frame_tag + 1'b1 : frame_tag;

  // A pending frame end goes ahead of any pixel, which is then dropped.
  assign end_write = end_pending && !fifo_full;
  assign pixel_write = take && !fifo_full && !end_pending;
  assign fifo_write = end_write || pixel_write;

  always_comb begin
    if (end_write) begin
      fifo_entry = {{PIXEL_BITS{1'b0}}, 1'b0, 1'b0, 1'b1, gap_pending, end_tag, {LINE_INDEX_BITS{1'b1}}};
    end else begin
      fifo_entry = {pin_data, frame_begin || line_begin, frame_begin || start_lost, frame_end, gap_pending,
                    entry_tag, entry_index};
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      in_frame <= 1'b0;
      line_open <= 1'b0;
      frame_tag <= '1;
      line_index <= '0;
      pixel_count <= '0;
    end else if (frame_begin) begin
      in_frame <= 1'b1;
      line_open <= 1'b1;
      frame_tag <= frame_tag + 1'b1;
      line_index <= '0;
      pixel_count <= 10'd1;
    end else if (line_begin) begin
      line_open <= 1'b1;
      line_index <= line_index + 1'b1;
      pixel_count <= 10'd1;
    end else if (line_refused) begin
      line_open <= 1'b0;
    end else if (pixel_next) begin
      pixel_count <= pixel_count + 10'd1;
      if (line_end) begin
        line_open <= 1'b0;
      end
      if (frame_end) begin
        in_frame <= 1'b0;
      end
    end
  end

  // gaps, lost frame starts and lost frame ends
  // The next pixel written after a dropped frame start carries the frame-start bit,
  // so the core begins every frame that reaches it, however many were lost between.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      gap_pending <= 1'b0;
      start_lost <= 1'b0;
      end_pending <= 1'b0;
      end_tag <= '0;
    end else begin
      if (take && !pixel_write) begin
        gap_pending <= 1'b1;
      end else if (fifo_write) begin
        gap_pending <= 1'b0;
      end
      if (frame_begin && !pixel_write) begin
        start_lost <= 1'b1;
      end else if (pixel_write) begin
        start_lost <= 1'b0;
      end
      if (end_write) begin
        end_pending <= 1'b0;
      end
      if (frame_end && !pixel_write) begin
        end_pending <= 1'b1;
        end_tag <= frame_tag;
      end
    end
  end

  // line-start toggle and its held data
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      line_toggle <= 1'b0;
      line_index_held <= '0;
      line_frame_held <= '0;
      line_frame_start_held <= 1'b0;
    end else if (frame_begin || line_begin) begin
      line_toggle <= !line_toggle;
      line_index_held <= entry_index;
      line_frame_held <= entry_tag;
      line_frame_start_held <= frame_begin;
    end
  end

endmodule
