`timescale 1ns / 100fs

// Unit testbench of the pixel intake, with the timebase and the interferometer
// capture that feed its stamps
module lpc_pix_intake_tb;
  import lpc_pkg::*;

  // Stamp of an event = timebase just after the first free core edge that follows
  // source edge E + 1, plus this constant, for line starts and samples alike.
  localparam int STAMP_OFFSET = 2;

  // Half periods in units of 100 fs. Core edges fall on odd multiples of 50 fs and
  // source edges on even ones, so the edges of exchanging clocks never coincide.
  localparam realtime CORE_HALF = 6.0605;
  localparam realtime PIX_HALF = 7.5755;
  localparam realtime IFM_HALF = 25.0;
  localparam longint CYCLE_LIMIT = 400_000;

  // lines below the newest that the read side stand-in keeps
  localparam int READ_HELD = 3;

  typedef enum int {
    MISSING,
    DAMAGED,
    GOOD
  } line_state_t;

  typedef struct {
    int                         seq;
    logic [LINE_INDEX_BITS-1:0] index;
    line_state_t                state;
    logic [FRAME_TAG_BITS-1:0]  source_tag;
  } settled_t;

  typedef struct {
    int                         edge_index;
    logic                       frame_start;
    logic [FRAME_TAG_BITS-1:0]  tag;
    logic [LINE_INDEX_BITS-1:0] index;
  } line_start_t;

  typedef struct {
    int                  edge_index;
    logic [BANK_ADDR_BITS-1:0] address;
    logic [31:0]         data;
  } word_t;

  typedef struct {
    int          edge_index;
    logic [31:0] x;
    logic [31:0] y;
  } sample_t;

  typedef struct {
    logic [31:0] stamp;
    logic [31:0] x;
    logic [31:0] y;
  } seen_sample_t;

  // clocks
  logic clk_free = 1'b0;
  logic pix_base = 1'b0;
  logic ifm_base = 1'b0;
  logic core_enable = 1'b1;
  logic core_gate = 1'b1;
  logic pix_enable = 1'b1;
  logic pix_gate = 1'b1;
  logic ifm_enable = 1'b1;
  logic ifm_gate = 1'b1;
  logic clk_core;
  logic clk_pix;
  logic clk_ifm;

  assign clk_core = clk_free & core_gate;
  assign clk_pix = pix_base & pix_gate;
  assign clk_ifm = ifm_base & ifm_gate;

  always #(CORE_HALF) clk_free = !clk_free;

  initial begin
    #3.7;
    forever begin
      pix_base = 1'b1;
      #(PIX_HALF);
      pix_base = 1'b0;
      #(PIX_HALF);
    end
  end

  initial begin
    #1.3;
    forever begin
      ifm_base = 1'b1;
      #(IFM_HALF);
      ifm_base = 1'b0;
      #(IFM_HALF);
    end
  end

  always @(negedge clk_free) core_gate <= core_enable;
  always @(negedge pix_base) pix_gate <= pix_enable;
  always @(negedge ifm_base) ifm_gate <= ifm_enable;

  // resets
  logic rst_core_pin_n = 1'b0;
  logic rst_pix_pin_n = 1'b0;
  logic rst_ifm_pin_n = 1'b0;
  logic rst_core_n;
  logic rst_pix_n;
  logic rst_ifm_n;
  logic scan_mode = 1'b0;

  lpc_reset_sync u_core_reset (
    .clk       (clk_free),
    .rst_n     (rst_core_pin_n),
    .scan_mode (1'b0),
    .rst_sync_n(rst_core_n)
  );

  lpc_reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_n     (rst_pix_pin_n),
    .scan_mode (1'b0),
    .rst_sync_n(rst_pix_n)
  );

  lpc_reset_sync u_ifm_reset (
    .clk       (clk_ifm),
    .rst_n     (rst_ifm_pin_n),
    .scan_mode (1'b0),
    .rst_sync_n(rst_ifm_n)
  );

  // design
  logic [15:0]                           pix_data = '0;
  logic                                  pix_valid = 1'b0;
  logic                                  pix_line_start = 1'b0;
  logic                                  pix_frame_start = 1'b0;
  logic [31:0]                           ifm_x = '0;
  logic [31:0]                           ifm_y = '0;
  logic                                  ifm_valid = 1'b0;
  settings_t                             settings;
  logic [STAMP_BITS-1:0]                 timebase;
  logic                                  sample_valid;
  logic [SAMPLE_BITS-1:0]                sample_x;
  logic [SAMPLE_BITS-1:0]                sample_y;
  logic [STAMP_BITS-1:0]                 sample_stamp;
  line_record_t                          record;
  logic                                  record_valid;
  logic                                  record_taken = 1'b0;
  line_result_t                          result;
  logic                                  result_valid = 1'b0;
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
  logic [FRAME_TAG_BITS-1:0]             output_frame = '0;
  logic [LINE_INDEX_BITS-1:0]            output_needed_index = '0;
  logic                                  output_active = 1'b0;

  lpc_timebase u_timebase (
    .clk_free(clk_free),
    .rst_n   (rst_core_n),
    .count   (timebase)
  );

  lpc_ifm_capture u_ifm (
    .clk_ifm     (clk_ifm),
    .rst_ifm_n   (rst_ifm_n),
    .ifm_x       (ifm_x),
    .ifm_y       (ifm_y),
    .ifm_valid   (ifm_valid),
    .clk_free    (clk_free),
    .rst_core_n  (rst_core_n),
    .timebase    (timebase),
    .sample_valid(sample_valid),
    .sample_x    (sample_x),
    .sample_y    (sample_y),
    .sample_stamp(sample_stamp),
    .scan_mode   (scan_mode)
  );

  lpc_pix_intake u_intake (
    .clk_pix            (clk_pix),
    .rst_pix_n          (rst_pix_n),
    .pix_data           (pix_data),
    .pix_valid          (pix_valid),
    .pix_line_start     (pix_line_start),
    .pix_frame_start    (pix_frame_start),
    .reg_line_pixels    (settings.line_pixels),
    .reg_frame_lines    (settings.frame_lines),
    .clk_free           (clk_free),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .settings           (settings),
    .timebase           (timebase),
    .sample_valid       (sample_valid),
    .sample_x           (sample_x),
    .sample_y           (sample_y),
    .sample_stamp       (sample_stamp),
    .record             (record),
    .record_valid       (record_valid),
    .record_taken       (record_taken),
    .result             (result),
    .result_valid       (result_valid),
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

  // bench state
  string         test;
  int            seed;
  int            errors = 0;
  longint        cycles = 0;
  realtime       free_time[$];
  logic [31:0]   timebase_after[$];
  realtime       pix_time[$];
  realtime       ifm_time[$];
  logic [31:0]   bank_memory[BANKS][BANK_WORDS];
  line_start_t   expected_starts[$];
  word_t         expected_words[$];
  sample_t       expected_samples[$];
  seen_sample_t  seen_samples[$];
  settled_t      settled[$];
  line_result_t  expected_results[bit [13:0]];
  bit            strict_starts = 1'b1;
  bit            strict_samples = 1'b1;
  bit            check_latency = 1'b0;
  bit            expect_good = 1'b1;
  bit            read_frozen = 1'b0;
  bit            ifm_running = 1'b1;
  bit            withhold_result = 1'b0;
  bit            inject_result = 1'b0;
  line_result_t  injected_result;
  logic [13:0]   withheld_key = '0;
  int            frame_finish_delay = 20;
  int            core_seq = 0;
  logic [1:0]    source_tag = '1;
  int            words_checked = 0;
  int            starts_checked = 0;
  int            samples_checked = 0;
  int            lines_good = 0;
  int            lines_damaged = 0;
  int            lines_missing = 0;
  bit            abort_send = 1'b0;
  int            sent_line = -1;
  int            sent_column = -1;
  event          pixel_sent;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  function automatic int first_free_after(input realtime moment);
    int low;
    int high;
    int middle;
    low = 0;
    high = free_time.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (free_time[middle] > moment) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  function automatic logic [31:0] expected_stamp(input realtime source_next);
    int first;
    first = first_free_after(source_next);
    return timebase_after[first] + STAMP_OFFSET;
  endfunction

  function automatic logic [15:0] pixel_value(input logic [1:0] tag, input int line, input int column);
    return {tag, 4'(line), 10'(column)};
  endfunction

  function automatic line_result_t result_of(input line_record_t taken);
    line_result_t value;
    value.frame = taken.frame;
    value.index = taken.index;
    value.stale = 1'b0;
    value.x0 = {2'b01, taken.stamp};
    value.pitch = taken.stamp[23:0] ^ 24'h5a5a5a;
    value.phase = taken.index[7:0];
    return value;
  endfunction

  // free-clock edges, bank writes, records
  always @(posedge clk_free) begin
    int edge_index;
    free_time.push_back($realtime);
    edge_index = free_time.size() - 1;
    cycles++;
    if (cycles > CYCLE_LIMIT) begin
      fail("watchdog");
      $fatal(1, "BENCH FAIL");
    end

    if (core_gate && rst_core_n && |bank_write_enable) begin
      if ($countones(bank_write_enable) != 1) begin
        fail($sformatf("bank write enable %b is not one-hot", bank_write_enable));
      end
      for (int b = 0; b < BANKS; b++) begin
        if (bank_write_enable[b]) begin
          bank_memory[b][bank_write_address] = bank_write_data;
        end
      end
      if (check_latency) begin
        if (expected_words.size() == 0) begin
          fail("bank write with no pixel pair expected");
        end else begin
          word_t word;
          int due;
          word = expected_words.pop_front();
          due = first_free_after(pix_time[word.edge_index + 1]) + INTAKE_LATENCY;
          if (word.address != bank_write_address || word.data != bank_write_data) begin
            fail($sformatf("word %0d = %h, expected %0d = %h", bank_write_address, bank_write_data,
                           word.address, word.data));
          end
          if (due != edge_index) begin
            fail($sformatf("word %0d written at edge %0d, rule gives %0d", word.address, edge_index, due));
          end
          words_checked++;
        end
      end
    end

    if (record_valid && record_taken) begin
      check_record();
    end
  end

  always @(negedge clk_free) begin
    timebase_after.push_back(timebase);
  end

  always @(posedge clk_pix) begin
    pix_time.push_back($realtime);
  end

  always @(posedge clk_ifm) begin
    ifm_time.push_back($realtime);
  end

  task automatic check_record();
    int skipped;
    bit found;
    line_start_t start;
    logic [31:0] stamp;
    skipped = 0;
    found = 1'b0;
    while (expected_starts.size() > 0 && !found) begin
      start = expected_starts.pop_front();
      if (start.index == record.index && start.tag == record.frame && start.frame_start == record.frame_start) begin
        found = 1'b1;
      end else begin
        skipped++;
      end
    end
    if (!found) begin
      fail($sformatf("record of line %0d tag %0d matches no line start", record.index, record.frame));
      return;
    end
    if (strict_starts && skipped > 0) begin
      fail($sformatf("%0d line starts were never stamped", skipped));
    end
    stamp = expected_stamp(pix_time[start.edge_index + 1]);
    if (record.stamp != stamp) begin
      fail($sformatf("line %0d stamped %0d, crossing rule gives %0d", record.index, record.stamp, stamp));
    end
    check_snapshot();
    starts_checked++;
  endtask

  // newest sample with a stamp below the line's
  task automatic check_snapshot();
    bit found;
    seen_sample_t newest;
    found = 1'b0;
    for (int i = seen_samples.size() - 1; i >= 0 && !found; i--) begin
      if (seen_samples[i].stamp < record.stamp) begin
        newest = seen_samples[i];
        found = 1'b1;
      end
    end
    if (record.sample_valid != found) begin
      fail($sformatf("snapshot valid %b, expected %b", record.sample_valid, found));
    end else if (found && (record.sample_stamp != newest.stamp || record.sample_x != newest.x
                           || record.sample_y != newest.y)) begin
      fail($sformatf("snapshot stamp %0d, expected the sample of %0d", record.sample_stamp, newest.stamp));
    end
  endtask

  // newest interferometer sample
  logic        sample_seen = 1'b0;
  logic [31:0] sample_last_stamp = '0;

  always @(negedge clk_free) begin
    if (!rst_core_n) begin
      sample_seen <= 1'b0;
      seen_samples.delete();
    end else if (sample_valid && (!sample_seen || sample_stamp != sample_last_stamp)) begin
      sample_seen <= 1'b1;
      sample_last_stamp <= sample_stamp;
      check_sample();
    end
  end

  task automatic check_sample();
    int skipped;
    bit found;
    sample_t sample;
    seen_sample_t seen;
    skipped = 0;
    found = 1'b0;
    while (expected_samples.size() > 0 && !found) begin
      sample = expected_samples.pop_front();
      if (sample.x == sample_x && sample.y == sample_y) begin
        found = 1'b1;
      end else begin
        skipped++;
      end
    end
    if (!found) begin
      fail($sformatf("sample %h matches no driven sample", sample_x));
      return;
    end
    if (strict_samples && skipped > 0) begin
      fail($sformatf("%0d samples were lost", skipped));
    end
    if (sample_stamp != expected_stamp(ifm_time[sample.edge_index + 1])) begin
      fail($sformatf("sample stamped %0d, crossing rule gives %0d", sample_stamp,
                     expected_stamp(ifm_time[sample.edge_index + 1])));
    end
    seen.stamp = sample_stamp;
    seen.x = sample_x;
    seen.y = sample_y;
    seen_samples.push_back(seen);
    samples_checked++;
  endtask

  // filter stand-in: takes a record after a few cycles, answers within 60
  int           filter_wait = 0;
  bit           filter_busy = 1'b0;
  line_record_t filter_record;

  always @(negedge clk_free) begin
    record_taken <= 1'b0;
    result_valid <= 1'b0;
    if (!rst_core_n) begin
      filter_busy <= 1'b0;
      filter_wait <= 0;
    end else if (inject_result) begin
      result <= injected_result;
      result_valid <= 1'b1;
      inject_result = 1'b0;
    end else if (filter_busy) begin
      if (filter_wait == 0) begin
        filter_busy <= 1'b0;
        if (!(withhold_result && {filter_record.frame, filter_record.index} == withheld_key)) begin
          result <= result_of(filter_record);
          result_valid <= 1'b1;
          expected_results[{filter_record.frame, filter_record.index}] = result_of(filter_record);
        end
      end else begin
        filter_wait <= filter_wait - 1;
      end
    end else if (record_valid && !record_taken) begin
      if (filter_wait == 0) begin
        record_taken <= 1'b1;
        filter_record <= record;
        filter_busy <= 1'b1;
        filter_wait <= $urandom_range(60, 10);
      end else begin
        filter_wait <= filter_wait - 1;
      end
    end else begin
      filter_wait <= $urandom_range(4, 0);
    end
  end

  // read side stand-in: keeps the READ_HELD lines below the newest and moves on to
  // a new frame a little after the intake starts it
  int finish_count = 0;

  always @(negedge clk_free) begin
    if (!rst_core_n) begin
      output_active <= 1'b0;
      output_frame <= '0;
      output_needed_index <= '0;
      finish_count <= 0;
    end else if (!output_active) begin
      output_active <= input_active;
      output_frame <= input_frame;
      output_needed_index <= '0;
    end else if (!read_frozen) begin
      if (input_frame == output_frame) begin
        if (input_next_index > READ_HELD && input_next_index - READ_HELD > output_needed_index) begin
          output_needed_index <= input_next_index - READ_HELD;
        end
        finish_count <= 0;
      end else if (finish_count >= frame_finish_delay) begin
        output_frame <= output_frame + 1'b1;
        output_needed_index <= '0;
        finish_count <= 0;
      end else begin
        finish_count <= finish_count + 1;
      end
    end
  end

  // settled lines
  logic                       seen_active = 1'b0;
  logic [FRAME_TAG_BITS-1:0]  seen_frame = '0;
  logic [LINE_INDEX_BITS-1:0] seen_next = '0;
  logic                       seen_done = 1'b0;

  always @(negedge clk_free) begin
    if (!rst_core_n) begin
      seen_active <= 1'b0;
      seen_done <= 1'b0;
    end else if (input_active) begin
      if (!seen_active || input_frame != seen_frame) begin
        if (seen_active && !seen_done) begin
          for (int l = int'(seen_next); l < int'(settings.frame_lines); l++) begin
            settle(seen_frame, l);
          end
        end
        core_seq++;
        for (int l = 0; l < int'(input_next_index); l++) begin
          settle(input_frame, l);
        end
      end else begin
        for (int l = int'(seen_next); l < int'(input_next_index); l++) begin
          settle(input_frame, l);
        end
      end
      if (input_frame_done && !(seen_active && input_frame == seen_frame && seen_done)) begin
        for (int l = int'(input_next_index); l < int'(settings.frame_lines); l++) begin
          settle(input_frame, l);
        end
      end
      seen_active <= 1'b1;
      seen_frame <= input_frame;
      seen_next <= input_next_index;
      seen_done <= input_frame_done;
    end
  end

  task automatic settle(input logic [FRAME_TAG_BITS-1:0] frame, input int line);
    settled_t entry;
    int bank;
    bank = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_present[b] && bank_frame[b] == frame && bank_index[b] == LINE_INDEX_BITS'(line)) begin
        if (bank >= 0) begin
          fail($sformatf("line %0d of frame %0d is in banks %0d and %0d", line, frame, bank, b));
        end
        bank = b;
      end
    end
    entry.seq = core_seq;
    entry.index = LINE_INDEX_BITS'(line);
    entry.source_tag = '0;
    if (bank < 0) begin
      entry.state = MISSING;
      lines_missing++;
    end else if (bank_damaged[bank]) begin
      entry.state = DAMAGED;
      lines_damaged++;
    end else begin
      entry.state = GOOD;
      entry.source_tag = bank_memory[bank][0][15:14];
      check_line(bank, line);
      lines_good++;
    end
    if (expect_good && entry.state != GOOD) begin
      fail($sformatf("line %0d of frame %0d settled %s", line, frame, entry.state.name()));
    end
    settled.push_back(entry);
  endtask

  // An undamaged line must hold every pixel and its own filter result.
  task automatic check_line(input int bank, input int line);
    logic [1:0]  tag;
    logic [31:0] word;
    bit [13:0]   key;
    tag = bank_memory[bank][0][15:14];
    for (int w = 0; w < int'(settings.line_pixels) / 2; w++) begin
      word = {pixel_value(tag, line, 2 * w + 1), pixel_value(tag, line, 2 * w)};
      if (bank_memory[bank][w] != word) begin
        fail($sformatf("line %0d word %0d holds %h, expected %h", line, w, bank_memory[bank][w], word));
        break;
      end
    end
    key = {tag, 12'(line)};
    if (!bank_result_valid[bank]) begin
      fail($sformatf("undamaged line %0d has no filter result", line));
    end else if (!expected_results.exists(key) || bank_result[bank] != expected_results[key]) begin
      fail($sformatf("line %0d holds the wrong filter result", line));
    end
  endtask

  function automatic line_state_t state_of(input int seq, input int line);
    for (int i = settled.size() - 1; i >= 0; i--) begin
      if (settled[i].seq == seq && settled[i].index == LINE_INDEX_BITS'(line)) begin
        return settled[i].state;
      end
    end
    return MISSING;
  endfunction

  function automatic bit was_settled(input int seq, input int line);
    for (int i = settled.size() - 1; i >= 0; i--) begin
      if (settled[i].seq == seq && settled[i].index == LINE_INDEX_BITS'(line)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The first clk_pix edge out of a pixel reset must carry the next frame start.
  bit pix_was_out = 1'b0;
  bit first_after_reset = 1'b0;
  int first_transfers = 0;

  always @(posedge clk_pix) begin
    if (rst_pix_n && !pix_was_out && first_after_reset) begin
      if (!(pix_valid && pix_frame_start)) begin
        fail("no frame start offered in the first cycle after the pixel reset");
      end
      first_transfers++;
      first_after_reset = 1'b0;
    end
    pix_was_out = rst_pix_n;
  end

  // The settings stand in for the register port's geometry registers, and the
  // pixel side must load them at every frame start that it counts.
  bit geometry_loading = 1'b0;

  always @(negedge clk_pix) begin
    if (geometry_loading &&
        {u_intake.line_pixels, u_intake.frame_lines} !== {settings.line_pixels, settings.frame_lines}) begin
      fail($sformatf("the pixel side took %0d x %0d at a frame start, the registers hold %0d x %0d",
                     u_intake.line_pixels, u_intake.frame_lines, settings.line_pixels, settings.frame_lines));
    end
    geometry_loading = rst_pix_n && u_intake.frame_begin;
  end

  // FIFO entries as written
  // The first pixel entry of each frame carries the frame-start bit, whether it is
  // the frame's first pixel or the first one written after a dropped frame start.
  logic [1:0] written_tag = '0;
  bit         written_known = 1'b0;

  always @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      written_known = 1'b0;
    end else if (u_intake.fifo_write && !u_intake.fifo_full) begin
      check_entry(u_intake.fifo_entry);
    end
  end

  task automatic check_entry(input logic [PIX_FIFO_BITS-1:0] entry);
    logic [15:0] pixel;
    logic        line_start;
    logic        frame_start;
    logic        frame_end;
    logic        gap;
    logic [1:0]  tag;
    logic [11:0] index;
    {pixel, line_start, frame_start, frame_end, gap, tag, index} = entry;
    if (frame_end && index == 12'hfff) begin
      if (pixel != '0 || line_start || frame_start) begin
        fail("frame-end entry carries a pixel");
      end
      return;
    end
    if (pixel[15:14] != tag || pixel[13:10] != index[3:0]) begin
      fail($sformatf("entry tag %0d line %0d carries pixel %h", tag, index, pixel));
    end
    if (line_start != (pixel[9:0] == 0) || frame_start != (!written_known || tag != written_tag)) begin
      fail($sformatf("entry %h has line start %b frame start %b", pixel, line_start, frame_start));
    end
    written_tag = tag;
    written_known = 1'b1;
    if (frame_end != (int'(pixel[9:0]) == int'(settings.line_pixels) - 1
                      && int'(index) == int'(settings.frame_lines) - 1)) begin
      fail($sformatf("entry %h has frame end %b", pixel, frame_end));
    end
  endtask

  // four-state check: a signal once known never turns unknown again
  bit known_once[string];

  task automatic watch(input string name, input bit unknown);
    if (!unknown) begin
      known_once[name] = 1'b1;
    end else if (known_once.exists(name)) begin
      fail($sformatf("%s went unknown", name));
      known_once.delete(name);
    end
  endtask

  always @(negedge clk_free) begin
    watch("bank_write_enable", $isunknown(bank_write_enable));
    watch("bank_present", $isunknown(bank_present));
    watch("bank_frame", $isunknown(bank_frame));
    watch("bank_index", $isunknown(bank_index));
    watch("bank_damaged", $isunknown(bank_damaged));
    watch("bank_result_valid", $isunknown(bank_result_valid));
    watch("input", $isunknown({input_active, input_frame, input_next_index, input_frame_done}));
    watch("record_valid", $isunknown(record_valid));
    watch("sample", $isunknown({sample_valid, sample_x, sample_y, sample_stamp}));
    watch("timebase", $isunknown(timebase));
    watch("read pointer", $isunknown({u_intake.u_fifo.read_gray, u_intake.u_fifo.read_binary}));
    watch("read ack", $isunknown(u_intake.u_fifo.read_ack));
    watch("stamp table", $isunknown(u_intake.u_stamp.table_valid));
  end

  always @(negedge pix_base) begin
    watch("pixel side", $isunknown({u_intake.u_capture.in_frame, u_intake.u_capture.line_open,
                                    u_intake.u_capture.frame_tag, u_intake.u_capture.line_index,
                                    u_intake.u_capture.pixel_count, u_intake.u_capture.line_toggle}));
    watch("write pointer", $isunknown({u_intake.u_fifo.write_gray, u_intake.u_fifo.read_view,
                                       u_intake.u_fifo.write_held, u_intake.u_fifo.write_ready}));
    watch("pixel full", $isunknown(u_intake.fifo_full));
  end

  // result table against the writer
  // A line start empties the table entry of its parity at a free-clock edge. The
  // first cycle in which the writer may copy for the line must begin at least two
  // edges later, so that a toggle resolved two edges after the FIFO pointer still
  // comes first.
  localparam int EVENTS_KEPT = 8;
  localparam int ORDER_MARGIN = 2;

  typedef struct {
    realtime                    moment;
    logic [FRAME_TAG_BITS-1:0]  frame;
    logic [LINE_INDEX_BITS-1:0] index;
  } line_event_t;

  line_event_t line_events[2][$];
  bit          copy_pending = 1'b0;
  int          orders_checked = 0;
  int          order_margin_least = 1000;

  always @(posedge clk_free) begin
    line_event_t entry;
    if (u_intake.u_stamp.line_event) begin
      entry.moment = $realtime;
      entry.frame = u_intake.u_stamp.line_frame_held;
      entry.index = u_intake.u_stamp.line_index_held;
      line_events[entry.index[0]].push_back(entry);
      if (line_events[entry.index[0]].size() > EVENTS_KEPT) begin
        void'(line_events[entry.index[0]].pop_front());
      end
    end
  end

  always @(posedge clk_core) begin
    int parity;
    int margin;
    bit found;
    if (!rst_core_n) begin
      copy_pending = 1'b0;
    end else if (u_intake.u_writer.line_begin) begin
      copy_pending = 1'b1;
    end else if (copy_pending && u_intake.u_writer.copy_open) begin
      copy_pending = 1'b0;
      parity = int'(u_intake.u_writer.line_index[0]);
      found = 1'b0;
      for (int i = line_events[parity].size() - 1; i >= 0 && !found; i--) begin
        if (line_events[parity][i].frame == u_intake.u_writer.line_source_tag
            && line_events[parity][i].index == u_intake.u_writer.line_index) begin
          found = 1'b1;
          margin = int'(($realtime - line_events[parity][i].moment) / (2.0 * CORE_HALF)) - 1;
          orders_checked++;
          if (margin < order_margin_least) begin
            order_margin_least = margin;
          end
          if (margin < ORDER_MARGIN) begin
            fail($sformatf("line %0d tag %0d may be copied %0d edges after its line start emptied the table",
                           u_intake.u_writer.line_index, u_intake.u_writer.line_source_tag, margin));
          end
        end
      end
      if (!found) begin
        fail($sformatf("line %0d tag %0d may be copied before its line start reached the table",
                       u_intake.u_writer.line_index, u_intake.u_writer.line_source_tag));
      end
    end
  end

  // four-phase realignment after a pixel reset
  int phase_step = 0;

  always @(posedge clk_free) begin
    case (phase_step)
      1: if (u_intake.u_fifo.read_ack) begin
        if (u_intake.u_fifo.read_binary != '0) begin
          fail("acknowledge given before the read pointer was realigned");
        end
        phase_step <= 2;
      end
      2: if (!u_intake.u_fifo.write_held) begin
        if (!u_intake.u_fifo.read_ack) begin
          fail("held level fell before the acknowledge");
        end
        phase_step <= 3;
      end
      3: if (!u_intake.u_fifo.read_ack) begin
        phase_step <= 4;
      end
      4: if (u_intake.u_fifo.write_ready) begin
        phase_step <= 5;
      end
      default: begin
      end
    endcase
    if (phase_step >= 1 && phase_step < 4 && u_intake.u_fifo.write_ready && rst_pix_n) begin
      fail($sformatf("pixel side ready in phase %0d of the realignment", phase_step));
    end
  end

  // stimulus
  task automatic pix_cycle(input logic valid, input logic [15:0] data, input logic line_start,
                           input logic frame_start);
    @(posedge clk_pix);
    #0.5;
    pix_valid = valid;
    pix_data = data;
    pix_line_start = line_start;
    pix_frame_start = frame_start;
  endtask

  task automatic pix_idle(input int count);
    for (int i = 0; i < count; i++) begin
      pix_cycle(1'b0, $urandom, 1'b0, 1'b0);
    end
  endtask

  task automatic pix_stop(input realtime length);
    @(posedge clk_pix);
    #0.5;
    pix_valid = 1'b0;
    pix_enable = 1'b0;
    #(length);
    pix_enable = 1'b1;
  endtask

  // One pixel, counted by the pixel side. The sample edge is the next clk_pix edge.
  task automatic send_pixel(input int line, input int column, input bit frame_start);
    logic [15:0] value;
    int          edge_index;
    value = pixel_value(source_tag, line, column);
    pix_cycle(1'b1, value, column == 0, frame_start);
    edge_index = pix_time.size();
    sent_line = line;
    sent_column = column;
    ->pixel_sent;
    if (column == 0) begin
      line_start_t start;
      start.edge_index = edge_index;
      start.frame_start = frame_start;
      start.tag = source_tag;
      start.index = LINE_INDEX_BITS'(line);
      expected_starts.push_back(start);
    end
    if (column % 2 == 1) begin
      word_t word;
      word.edge_index = edge_index;
      word.address = BANK_ADDR_BITS'(column / 2);
      word.data = {value, pixel_value(source_tag, line, column - 1)};
      expected_words.push_back(word);
    end
  endtask

  task automatic send_line(input int line, input bit frame_start, input int pause_rate, input int stop_rate);
    for (int c = 0; c < int'(settings.line_pixels); c++) begin
      if (abort_send) begin
        return;
      end
      if (pause_rate > 0 && !(frame_start && c == 0) && $urandom_range(pause_rate - 1, 0) == 0) begin
        pix_idle($urandom_range(3, 1));
      end
      if (stop_rate > 0 && $urandom_range(stop_rate - 1, 0) == 0) begin
        pix_stop(real'($urandom_range(400, 20)) + 0.25);
      end
      send_pixel(line, c, frame_start && c == 0);
    end
  endtask

  task automatic send_frame(input int pause_rate, input int stop_rate);
    source_tag = source_tag + 1'b1;
    for (int l = 0; l < int'(settings.frame_lines); l++) begin
      if (abort_send) begin
        return;
      end
      send_line(l, l == 0, pause_rate, stop_rate);
      pix_idle($urandom_range(6, 0));
    end
    pix_idle(4);
  endtask

  // interferometer
  always @(posedge clk_ifm) begin
    #0.5;
    if (ifm_running && rst_ifm_n && $urandom_range(9, 0) < 7) begin
      sample_t sample;
      ifm_valid = 1'b1;
      ifm_x = $urandom;
      ifm_y = $urandom;
      sample.edge_index = ifm_time.size();
      sample.x = ifm_x;
      sample.y = ifm_y;
      expected_samples.push_back(sample);
    end else begin
      ifm_valid = 1'b0;
    end
  end

  task automatic pix_wait(input int count);
    repeat (count) @(posedge clk_pix);
  endtask

  task automatic wait_pixel(input int line, input int column);
    while (!(sent_line == line && sent_column == column)) begin
      @(pixel_sent);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_free);
  endtask

  task automatic wait_settled();
    core_cycles(200);
  endtask

  task automatic reset_core(input int length);
    @(posedge clk_free);
    #1.1;
    rst_core_pin_n = 1'b0;
    core_cycles(length);
    #1.1;
    rst_core_pin_n = 1'b1;
  endtask

  // A pixel reset ends in the clk_pix cycle that offers the next frame start.
  task automatic reset_pix(input int length);
    @(posedge clk_pix);
    #0.7;
    pix_valid = 1'b0;
    rst_pix_pin_n = 1'b0;
    phase_step = 1;
    repeat (length) @(posedge clk_pix);
    #0.7;
    rst_pix_pin_n = 1'b1;
    source_tag = '1;
    @(posedge clk_pix);
  endtask

  // scenarios
  task automatic run_basic();
    check_latency = 1'b1;
    for (int f = 0; f < 3; f++) begin
      send_frame(6, 0);
    end
    for (int f = 0; f < 2; f++) begin
      send_frame(4, 90);
    end
  endtask

  task automatic run_geometry();
    check_latency = 1'b1;
    settings.line_pixels = 11'd1024;
    settings.frame_lines = 12'd4;
    send_frame(0, 0);
    send_frame(8, 300);
    wait_settled();
    settings.line_pixels = 11'd130;
    settings.frame_lines = 12'd9;
    send_frame(0, 0);
  endtask

  // The core stops in mid-line long enough to overflow the FIFO. The lines it
  // touches are damaged or missing, and the lines after it are whole.
  task automatic run_overflow();
    int seq;
    expect_good = 1'b0;
    send_frame(0, 0);
    fork
      send_frame(0, 0);
      begin
        wait_pixel(3, 30);
        core_enable = 1'b0;
        pix_wait(300);
        core_enable = 1'b1;
      end
    join
    wait_settled();
    seq = core_seq;
    for (int l = 0; l < 8; l++) begin
      if ((l < 3 || l > 5) && state_of(seq, l) != GOOD) begin
        fail($sformatf("line %0d away from the stop is %s", l, state_of(seq, l).name()));
      end
      if (l >= 3 && l <= 5 && state_of(seq, l) == GOOD) begin
        fail($sformatf("line %0d lost pixels but is not flagged", l));
      end
    end

    // Drop the frame's last pixels, so that only a frame-end entry can end it.
    fork
      send_frame(0, 0);
      begin
        wait_pixel(7, 90);
        core_enable = 1'b0;
        pix_wait(80);
        core_enable = 1'b1;
      end
    join
    wait_settled();
    seq = core_seq;
    if (!input_frame_done || state_of(seq, 7) != DAMAGED) begin
      fail("frame whose last pixel was dropped did not end with its last line damaged");
    end

    // The next frame follows at once, so its frame start is dropped as well and
    // the core learns of the new frame from the next entry, which is marked.
    fork
      begin
        send_frame(0, 0);
        send_frame(0, 0);
      end
      begin
        wait_pixel(7, 100);
        core_enable = 1'b0;
        pix_wait(60);
        core_enable = 1'b1;
      end
    join
    wait_settled();
    if (core_seq != seq + 2) begin
      fail("frames after the lost frame start were not taken");
    end
    if (state_of(seq + 1, 7) != DAMAGED || state_of(seq + 2, 0) != DAMAGED) begin
      fail("lines around the lost frame start are not flagged");
    end
    for (int l = 1; l < 8; l++) begin
      if (state_of(seq + 2, l) != GOOD) begin
        fail($sformatf("line %0d after the lost frame start is %s", l, state_of(seq + 2, l).name()));
      end
    end
    expect_good = 1'b1;
    send_frame(0, 0);
  endtask

  // The read side holds on to its lines, so the new frame gets only the banks
  // that they leave, and its later lines find no free bank.
  task automatic run_stall();
    int seq;
    send_frame(0, 0);
    wait_settled();
    expect_good = 1'b0;
    read_frozen = 1'b1;
    send_frame(0, 0);
    wait_settled();
    seq = core_seq;
    for (int l = 0; l < 8; l++) begin
      if (l < BANKS - READ_HELD && state_of(seq, l) != GOOD) begin
        fail($sformatf("line %0d of the stalled frame is %s", l, state_of(seq, l).name()));
      end
      if (l >= BANKS - READ_HELD && state_of(seq, l) != MISSING) begin
        fail($sformatf("line %0d found a bank that was still needed", l));
      end
    end
    read_frozen = 1'b0;
    wait_settled();
    expect_good = 1'b1;
    send_frame(0, 0);
    send_frame(0, 0);
  endtask

  // RUN falls in mid-frame and returns in the middle of the next one.
  task automatic run_run();
    int seq;
    strict_starts = 1'b0;
    send_frame(0, 0);
    expect_good = 1'b0;
    fork
      send_frame(0, 0);
      begin
        wait_pixel(2, 60);
        settings.run = 1'b0;
      end
    join
    wait_settled();
    seq = core_seq;
    if (state_of(seq, 2) != DAMAGED) begin
      fail("the line cut by RUN = 0 is not damaged");
    end
    for (int l = 3; l < 8; l++) begin
      if (!was_settled(seq, l) || state_of(seq, l) != MISSING) begin
        fail($sformatf("line %0d after RUN = 0 is not settled as missing", l));
      end
    end
    fork
      send_frame(0, 0);
      begin
        wait_pixel(1, 30);
        settings.run = 1'b1;
      end
    join
    wait_settled();
    if (core_seq != seq) begin
      fail("the intake began a frame in its middle");
    end
    expect_good = 1'b1;
    send_frame(0, 0);
    send_frame(0, 0);
  endtask

  // A line's filter result never comes, so the line settles damaged.
  task automatic run_results();
    int seq;
    expect_good = 1'b0;
    withhold_result = 1'b1;
    withheld_key = {2'd1, 12'd3};
    send_frame(0, 0);
    send_frame(0, 0);
    wait_settled();
    seq = core_seq;
    for (int l = 0; l < 8; l++) begin
      if (state_of(seq, l) != (l == 3 ? DAMAGED : GOOD)) begin
        fail($sformatf("line %0d settled %s", l, state_of(seq, l).name()));
      end
    end
    withhold_result = 1'b0;
  endtask

  // Pixel reset in mid-line, with a frame start offered in the first cycle after it.
  task automatic run_pix_reset(input bit core_stopped);
    int seq;
    strict_starts = 1'b0;
    send_frame(0, 0);
    expect_good = 1'b0;
    fork
      send_frame(0, 0);
      begin
        wait_pixel(4, $urandom_range(120, 2));
        if (core_stopped) begin
          core_enable = 1'b0;
        end
        abort_send = 1'b1;
      end
    join
    abort_send = 1'b0;
    seq = core_seq;
    first_after_reset = 1'b1;
    reset_pix(4);
    if (core_stopped) begin
      fork
        begin
          core_cycles(12);
          core_enable = 1'b1;
        end
      join_none
    end
    send_frame(3, 0);
    wait_settled();
    if (phase_step != 5) begin
      fail($sformatf("realignment stopped in phase %0d", phase_step));
    end
    if (first_transfers != 1) begin
      fail("the first cycle after the pixel reset was not exercised");
    end
    if (state_of(seq, 4) == GOOD) begin
      fail("line cut by the pixel reset is not flagged");
    end
    for (int l = 5; l < 8; l++) begin
      if (!was_settled(seq, l) || state_of(seq, l) != MISSING) begin
        fail($sformatf("line %0d after the pixel reset is not settled as missing", l));
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (state_of(seq + 1, l) != GOOD) begin
        fail($sformatf("line %0d of the frame after the pixel reset is %s", l, state_of(seq + 1, l).name()));
      end
    end
    expect_good = 1'b1;
    send_frame(0, 0);
  endtask

  // Core reset in mid-frame. The rest of that frame is missing and the next is whole.
  task automatic run_core_reset();
    int seq;
    strict_starts = 1'b0;
    strict_samples = 1'b0;
    send_frame(0, 0);
    expect_good = 1'b0;
    fork
      send_frame(0, 0);
      begin
        wait_pixel(3, $urandom_range(120, 2));
        reset_core(4);
      end
    join
    if (input_active) begin
      fail("the intake took part of a frame after a core reset");
    end
    expected_words.delete();
    seq = core_seq;
    expect_good = 1'b1;
    check_latency = 1'b1;
    send_frame(0, 0);
    send_frame(5, 0);
    wait_settled();
    if (core_seq != seq + 2) begin
      fail("frames after the core reset were not taken");
    end
  endtask

  // clk_pix stops with entries in the FIFO, the core is reset while it is stopped,
  // and the next scan's first line must be whole. The FIFO is left well short of
  // full, because the pixel side sees the emptied FIFO only three clk_pix edges
  // after its clock restarts.
  task automatic run_core_reset_stopped();
    int seq;
    strict_starts = 1'b0;
    strict_samples = 1'b0;
    send_frame(0, 0);
    expect_good = 1'b0;
    fork
      send_frame(0, 0);
      begin
        wait_pixel(2, 20);
        core_enable = 1'b0;
        pix_wait(6);
        pix_enable = 1'b0;
        abort_send = 1'b1;
        core_cycles(20);
        reset_core(4);
        core_cycles(40);
        core_enable = 1'b1;
        core_cycles(200);
        if (input_active) begin
          fail("the intake took stale FIFO entries after the core reset");
        end
        pix_enable = 1'b1;
      end
    join
    abort_send = 1'b0;
    expected_words.delete();
    seq = core_seq;
    expect_good = 1'b1;
    check_latency = 1'b1;
    send_frame(0, 0);
    wait_settled();
    if (core_seq != seq + 1 || state_of(seq + 1, 0) != GOOD) begin
      fail("first line of the scan after the core reset is not whole");
    end
  endtask

  // A filter result strobed in the first free-clock cycle after a core reset must
  // be kept in the result table. It names line 0 of the next frame but comes ahead
  // of that line's start, which empties the entry, so the line must settle whole
  // with its own result.
  task automatic run_core_reset_result();
    int           seq;
    logic [1:0]   tag;
    line_result_t entry;
    strict_starts = 1'b0;
    strict_samples = 1'b0;
    send_frame(0, 0);
    wait_settled();
    tag = source_tag + 2'd1;
    injected_result = '0;
    injected_result.frame = tag;
    injected_result.index = '0;
    injected_result.x0 = {2'b10, 32'($urandom)};
    injected_result.pitch = 24'($urandom);
    injected_result.phase = 8'($urandom);
    reset_core(4);
    @(posedge rst_core_n);
    inject_result = 1'b1;
    @(posedge clk_free);
    @(negedge clk_free);
    entry = u_intake.u_stamp.g_table[0].entry;
    if (inject_result || !u_intake.u_stamp.table_valid[0] || entry !== injected_result) begin
      fail($sformatf("result strobed in the first cycle after the core reset left table entry 0 at %h", entry));
    end
    core_cycles(30);
    expected_words.delete();
    seq = core_seq;
    check_latency = 1'b1;
    send_frame(0, 0);
    wait_settled();
    if (core_seq != seq + 1 || state_of(seq + 1, 0) != GOOD) begin
      fail("line 0 after the core reset did not settle whole with its own result");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    settings = '0;
    settings.run = 1'b1;
    settings.line_pixels = 11'd128;
    settings.frame_lines = 12'd8;

    #40;
    rst_core_pin_n = 1'b1;
    rst_pix_pin_n = 1'b1;
    rst_ifm_pin_n = 1'b1;
    core_cycles(20);

    case (test)
      "basic": run_basic();
      "geometry": run_geometry();
      "overflow": run_overflow();
      "stall": run_stall();
      "run": run_run();
      "results": run_results();
      "pix_reset": run_pix_reset(1'b0);
      "pix_reset_stopped": run_pix_reset(1'b1);
      "core_reset": run_core_reset();
      "core_reset_stopped": run_core_reset_stopped();
      "core_reset_result": run_core_reset_result();
      default: fail({"unknown test ", test});
    endcase
    wait_settled();

    if (check_latency && expected_words.size() != 0) begin
      fail($sformatf("%0d pixel pairs were never written", expected_words.size()));
    end
    $display("test %s: %0d words, %0d line starts, %0d samples checked; lines %0d good, %0d damaged, %0d missing",
             test, words_checked, starts_checked, samples_checked, lines_good, lines_damaged, lines_missing);
    $display("test %s: %0d lines open to a copy, the least %0d edges after their line start", test,
             orders_checked, order_margin_least);
    if (known_once.size() != 16) begin
      fail($sformatf("only %0d of the watched signals were ever known", known_once.size()));
    end
    if (errors == 0 && starts_checked > 0 && samples_checked > 0 && lines_good > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
