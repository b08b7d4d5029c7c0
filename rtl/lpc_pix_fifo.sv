// Gray-pointer FIFO into the core, with flop storage written on the source clock
// and read through a pointer mux. While the core is in reset its read pointer
// follows the source pointer, and while the source is held in reset it sits at
// zero and acknowledges, so neither side is cleared by the other's reset. The
// source may write from slot zero while it waits for that acknowledge, which lets
// a transfer in the first cycle after its reset through.
module lpc_pix_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 16,
  parameter bit READ_STOPS = 1'b1
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_held,

  input  logic             sync_clk,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_pop,
  output logic [WIDTH-1:0] read_word,
  output logic             read_realign,

  input  logic             scan_mode
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [PTR_BITS-1:0] write_binary;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_gray_sync;
  logic [PTR_BITS-1:0] read_binary;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic [PTR_BITS-1:0] read_view;
  logic                write_ready;
  logic                write_ack_sync;
  logic                read_held_first;
  logic                read_held;
  logic                read_held_sync;
  logic                read_ack;
  logic                write_held_sync;

  // pointer synchronizers
  // The core-side copies run on the free clock without reset. They keep tracking
  // the source through a core reset, and a gated read side that restarts finds
  // the held level and the pointer in the order they were sent.
  for (genvar i = 0; i < PTR_BITS; i++) begin : g_pointer_sync
    lpc_sync #(
      .STAGES(3)
    ) u_write_gray_sync (
      .clk  (sync_clk),
      .rst_n(1'b1),
      .d    (write_gray[i]),
      .q    (write_gray_sync[i])
    );

    lpc_sync #(
      .STAGES(3)
    ) u_read_gray_sync (
      .clk  (write_clk),
      .rst_n(write_rst_n),
      .d    (read_gray[i]),
      .q    (read_gray_sync[i])
    );
  end

  // reset levels and acknowledge
  lpc_sync #(
    .STAGES(2)
  ) u_write_held_sync (
    .clk  (sync_clk),
    .rst_n(1'b1),
    .d    (write_held),
    .q    (write_held_sync)
  );

  lpc_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b1)
  ) u_read_held_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_held),
    .q    (read_held_sync)
  );

  // The source side has no reset on this copy, so an acknowledge given while it
  // is still in reset is seen at its first edge after release.
  lpc_sync #(
    .STAGES(2)
  ) u_ack_sync (
    .clk  (write_clk),
    .rst_n(1'b1),
    .d    (read_ack),
    .q    (write_ack_sync)
  );

  // source side
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_held <= 1'b1;
      write_ready <= 1'b0;
    end else begin
      if (write_ack_sync) begin
        write_held <= 1'b0;
      end
      if (!write_held && !write_ack_sync) begin
        write_ready <= 1'b1;
      end
    end
  end

  // The view of the read pointer stays at zero until the acknowledge has been
  // withdrawn, and freezes while the core is in reset, because both the
  // realignment and the following in reset move the read pointer by many steps.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_view <= '0;
    end else if (write_ready && !read_held_sync) begin
      read_view <= to_binary(read_gray_sync);
    end
  end

  // A read side that never stops takes every entry within four of its cycles,
  // faster than the pointer can come back, so the source checks for room only
  // until its realignment ends. The check would otherwise refuse writes that fit.
  assign write_full = (READ_STOPS || !write_ready)
                      && (write_binary[ADDR_BITS] != read_view[ADDR_BITS])
                      && (write_binary[ADDR_BITS-1:0] == read_view[ADDR_BITS-1:0]);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable && !write_full) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  // The storage is clocked only by edges that write an entry
  logic storage_clk;

  lpc_clock_gate u_storage_gate (
    .clk        (write_clk),
    .enable     (write_enable && !write_full),
    .test_enable(scan_mode),
    .gated_clk  (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_binary[ADDR_BITS-1:0]] <= write_data;
  end

  // core side
  // The held level lasts two edges past the reset, so that an entry whose
  // pointer was synchronized while the timebase was still held is discarded and
  // every entry taken keeps the crossing rule.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_held_first <= 1'b1;
      read_held <= 1'b1;
      read_ack <= 1'b0;
    end else begin
      read_held_first <= 1'b0;
      read_held <= read_held_first;
      read_ack <= write_held_sync && !read_held;
    end
  end

  assign read_pop = !read_held && !write_held_sync && (read_gray != write_gray_sync);
  assign read_word = storage[read_binary[ADDR_BITS-1:0]];
  assign read_realign = write_held_sync;

  // The read pointer has no reset. It follows the synchronized write pointer
  // while the core is held, and sits at zero while the source is held.
  always_ff @(posedge read_clk) begin
    if (read_held) begin
      read_gray <= write_gray_sync;
      read_binary <= to_binary(write_gray_sync);
    end else if (write_held_sync) begin
      read_gray <= '0;
      read_binary <= '0;
    end else if (read_pop) begin
      read_gray <= to_gray(read_binary + 1'b1);
      read_binary <= read_binary + 1'b1;
    end
  end

endmodule
