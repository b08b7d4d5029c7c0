// Line-start stamps and the filter result table, on the free clock. A change of
// the synchronized line-start toggle loads a record with the timebase and the
// newest interferometer sample, held until the filter takes it. Results land in a
// two-entry table indexed by bit 0 of the line index, for the bank writer to copy.
// Each line start empties the entry of its parity, so a valid entry always holds
// the result of the newest line of that parity.
module lpc_line_stamp
  import lpc_pkg::*;
(
  input  logic                       clk_free,
  input  logic                       rst_core_n,

  input  logic                       line_toggle,
  input  logic [LINE_INDEX_BITS-1:0] line_index_held,
  input  logic [FRAME_TAG_BITS-1:0]  line_frame_held,
  input  logic                       line_frame_start_held,
  input  logic                       source_held,

  input  logic [STAMP_BITS-1:0]      timebase,
  input  logic                       sample_valid,
  input  logic [SAMPLE_BITS-1:0]     sample_x,
  input  logic [SAMPLE_BITS-1:0]     sample_y,
  input  logic [STAMP_BITS-1:0]      sample_stamp,

  output line_record_t               record,
  output logic                       record_valid,
  input  logic                       record_taken,
  input  line_result_t               result,
  input  logic                       result_valid,

  output logic [1:0]                 table_valid,
  output line_result_t [1:0]         table_result,

  input  logic                       scan_mode
);

  logic core_held_first;
  logic core_held;
  logic toggle_sync;
  logic toggle_seen;
  logic held_sync;
  logic held_seen;
  logic held_rise;
  logic line_event;
  logic results_blocked;

  // Both copies have no reset, so they track the pixel side through a core reset.
  lpc_sync #(
    .STAGES(3)
  ) u_toggle_sync (
    .clk  (clk_free),
    .rst_n(1'b1),
    .d    (line_toggle),
    .q    (toggle_sync)
  );

  lpc_sync #(
    .STAGES(2)
  ) u_held_sync (
    .clk  (clk_free),
    .rst_n(1'b1),
    .d    (source_held),
    .q    (held_sync)
  );

  // Toggle changes are absorbed until two edges past the core reset, as in the
  // FIFO, so that every stamp keeps the crossing rule.
  always_ff @(posedge clk_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_held_first <= 1'b1;
      core_held <= 1'b1;
      held_seen <= 1'b0;
    end else begin
      core_held_first <= 1'b0;
      core_held <= core_held_first;
      held_seen <= held_sync;
    end
  end

  assign held_rise = held_sync && !held_seen;

  // line-start events
  // A pixel reset returns the toggle to 0, so a change to 0 while the pixel side
  // is held is the reset's own and is absorbed. A change to 1 in that time is a
  // line start counted right after the reset and is stamped as usual.
  assign line_event = !core_held && (toggle_sync != toggle_seen) && !(held_sync && !toggle_sync);

  always_ff @(posedge clk_free) begin
    toggle_seen <= toggle_sync;
  end

  // record
  always_ff @(posedge clk_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_valid <= 1'b0;
    end else if (line_event) begin
      record_valid <= 1'b1;
    end else if (record_taken || held_rise) begin
      record_valid <= 1'b0;
    end
  end

  // The record is clocked only by a line start. Its gate takes the free clock,
  // so a line start during a core stop is still stamped.
  logic clk_record;

  lpc_clock_gate u_record_gate (
    .clk        (clk_free),
    .enable     (line_event),
    .test_enable(scan_mode),
    .gated_clk  (clk_record)
  );

  always_ff @(posedge clk_record) begin
    record.frame_start <= line_frame_start_held;
    record.frame <= line_frame_held;
    record.index <= line_index_held;
    record.stamp <= timebase;
    record.sample_valid <= sample_valid;
    record.sample_x <= sample_x;
    record.sample_y <= sample_y;
    record.sample_stamp <= sample_stamp;
  end

  // result table
  // After a pixel reset, results are refused until the filter takes a new record,
  // because a result of a line cut by the reset could carry the tag and index of
  // the first line after it.
  always_ff @(posedge clk_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      results_blocked <= 1'b0;
    end else if (held_rise) begin
      results_blocked <= 1'b1;
    end else if (record_valid && record_taken) begin
      results_blocked <= 1'b0;
    end
  end

  // A line start empties the entry of its parity, because the pixel side's 2-bit
  // frame tag repeats and an entry left by an earlier frame can carry the tag and
  // index of a later line. The entry is empty two edges before the writer can
  // first copy for the line.
  always_ff @(posedge clk_free or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_valid <= '0;
    end else if (held_rise) begin
      table_valid <= '0;
    end else begin
      if (line_event) begin
        table_valid[line_index_held[0]] <= 1'b0;
      end
      if (result_valid && !results_blocked) begin
        table_valid[result.index[0]] <= 1'b1;
      end
    end
  end

  // each table entry is clocked only by a result for it
  for (genvar i = 0; i < 2; i++) begin : g_table
    logic entry_clk;

    lpc_clock_gate u_gate (
      .clk        (clk_free),
      .enable     (result_valid && !results_blocked && result.index[0] == 1'(i)),
      .test_enable(scan_mode),
      .gated_clk  (entry_clk)
    );

    line_result_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= result;
    end

    assign table_result[i] = entry;
  end

endmodule
