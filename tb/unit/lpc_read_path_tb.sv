`timescale 1ns / 1ps

// Unit testbench of the read side against the reference model
module lpc_read_path_tb;
  import lpc_pkg::*;
  import lpc_model_pkg::*;

  localparam realtime PERIOD = 12.121;
  localparam realtime DRIVE = PERIOD / 4;
  localparam longint CYCLE_LIMIT = 3_000_000;
  localparam int TAP_LAST = TAPS - 1 + TAP_FIRST;
  localparam int WORDS_MAX = LINE_PIXELS_MAX / 2;

  // clocks and the root gate
  logic clk_free = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_open = 1'b1;
  logic clk_core;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk_free = ~clk_free;

  always @(negedge clk_free) begin
    gate_open <= gate_enable;
  end

  assign clk_core = clk_free & gate_open;

  // unit under test
  settings_t                             settings;
  logic                                  stop_hold = 1'b0;
  logic                                  output_busy;
  logic [BANKS-1:0]                      bank_write_enable = '0;
  logic [BANK_ADDR_BITS-1:0]             bank_write_address = '0;
  logic [31:0]                           bank_write_data = '0;
  logic [BANKS-1:0]                      bank_present = '0;
  logic [BANKS-1:0][FRAME_TAG_BITS-1:0]  bank_frame = 'x;
  logic [BANKS-1:0][LINE_INDEX_BITS-1:0] bank_index = 'x;
  logic [BANKS-1:0]                      bank_damaged = 'x;
  logic [BANKS-1:0]                      bank_result_valid = '0;
  line_result_t [BANKS-1:0]              bank_result = 'x;
  logic [FRAME_TAG_BITS-1:0]             input_frame = '0;
  logic [LINE_INDEX_BITS-1:0]            input_next_index = '0;
  logic                                  input_frame_done = 1'b0;
  logic                                  input_active = 1'b0;
  logic [FRAME_TAG_BITS-1:0]             output_frame;
  logic [LINE_INDEX_BITS-1:0]            output_needed_index;
  logic                                  output_active;
  logic                                  coef_write = 1'b0;
  logic [9:0]                            coef_index = '0;
  logic [31:0]                           coef_data = '0;
  logic [31:0]                           lines_done;
  logic [31:0]                           lines_flagged;
  logic [12:0]                           last_line;
  logic [15:0]                           out_data;
  logic                                  out_valid;
  logic                                  out_ready = 1'b0;
  logic                                  out_line_start;
  logic                                  out_line_end;
  logic                                  out_frame_start;
  logic                                  out_interrupted;
  logic [11:0]                           out_line_index;

  lpc_read_path dut (
    .clk_core           (clk_core),
    .clk_free           (clk_free),
    .rst_n              (rst_n),
    .settings           (settings),
    .stop_hold          (stop_hold),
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

  // one input frame as the intake sees it
  class frame_plan;
    int           number;
    int           line_pixels;
    int           frame_lines;
    logic [15:0]  pixels[];
    bit           missing[];
    bit           damaged[];
    bit           partial[];
    bit           no_result[];
    line_result_t result[];
    longint       written_cycle[];

    function new(int number, int line_pixels, int frame_lines);
      this.number = number;
      this.line_pixels = line_pixels;
      this.frame_lines = frame_lines;
      pixels = new[line_pixels * frame_lines];
      missing = new[frame_lines];
      damaged = new[frame_lines];
      partial = new[frame_lines];
      no_result = new[frame_lines];
      result = new[frame_lines];
      written_cycle = new[frame_lines];
      foreach (pixels[i]) begin
        pixels[i] = 16'($urandom);
      end
      for (int m = 0; m < frame_lines; m++) begin
        result[m] = '0;
        result[m].frame = 2'(number);
        result[m].index = 12'(m);
        result[m].pitch = 24'(22'h200000 + $urandom_range(0, 22'h200000));
        result[m].x0 = 34'(longint'($urandom_range(0, 40 << 16)) * 64 - (longint'(20) << 22));
        result[m].phase = 8'($urandom);
      end
    endfunction
  endclass

  // one output line as the east port must show it
  class line_expect;
    frame_plan   plan;
    int          index;
    bit          flag;
    bit          frame_first;
    logic [15:0] data[];
  endclass

  line_expect expected[$];
  logic [31:0] coef_words[];
  longint      cycle = 0;
  int          errors = 0;
  int          ready_percent = 100;
  int          gap_percent = 0;
  bit          stops_enabled = 1'b0;
  int          stops_done = 0;
  int          lines_checked = 0;
  int          lines_flag_seen = 0;
  int          lines_compared = 0;
  int          lines_timed = 0;
  longint      line_cycles_max = 0;
  longint      line_cycles_sum = 0;
  int          produced_lines = 0;
  int          produced_flagged = 0;
  int          bank_number[BANKS];
  int          bank_first = 0;
  bit          bank_rotate = 1'b0;
  bit          tap_bank_seen[TAPS][BANKS];
  bit          intake_abort = 1'b0;
  int          first_frame = 0;
  int          lines_total = 0;
  logic [12:0] last_seen = '0;

  always @(posedge clk_free) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // coefficient tables: interpolating kernels with noise, some far off to reach the clamps
  task automatic make_coefficients(input int noise);
    coef_words = new[COEF_RAMS * PHASES];
    foreach (coef_words[i]) begin
      coef_words[i] = '0;
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int t = 0; t < TAPS; t++) begin
        int distance;
        int weight;
        int value;
        distance = (t + TAP_FIRST) * 256 - phase;
        if (distance < 0) begin
          distance = -distance;
        end
        weight = (distance >= 256) ? 0 : (256 - distance) * 64;
        value = weight + int'($urandom_range(0, 2 * noise)) - noise;
        if (phase % 37 == 5) begin
          value = int'($urandom_range(0, 65535)) - 32768;
        end
        if (value > 32767) begin
          value = 32767;
        end
        if (value < -32768) begin
          value = -32768;
        end
        if (t % 2 == 0) begin
          coef_words[(t / 2) * PHASES + phase][15:0] = 16'(value);
        end else begin
          coef_words[(t / 2) * PHASES + phase][31:16] = 16'(value);
        end
      end
    end
  endtask

  task automatic core_step();
    @(posedge clk_core);
    #(DRIVE);
  endtask

  task automatic free_step();
    @(posedge clk_free);
    #(DRIVE);
  endtask

  // loads go through port 0 while RUN is 0, one word a cycle
  task automatic load_coefficients();
    for (int i = 0; i < COEF_RAMS * PHASES; i++) begin
      coef_write = 1'b1;
      coef_index = {2'(i / PHASES), 8'(i % PHASES)};
      coef_data = coef_words[i];
      core_step();
    end
    coef_write = 1'b0;
    coef_index = 'x;
    coef_data = 'x;
  endtask

  // expected lines of a frame, in order
  function automatic void expect_frame(frame_plan plan);
    bit first;
    first = 1'b1;
    for (int k = 0; k < plan.frame_lines; k++) begin
      line_expect line;
      if (plan.missing[k]) begin
        continue;
      end
      line = new();
      line.plan = plan;
      line.index = k;
      line.frame_first = first;
      first = 1'b0;
      line.flag = plan.no_result[k] || plan.result[k].stale;
      for (int t = 0; t < TAPS; t++) begin
        int source;
        source = clamp_index(k + t + TAP_FIRST, plan.frame_lines - 1);
        if (plan.missing[source] || plan.damaged[source] || plan.partial[source]) begin
          line.flag = 1'b1;
        end
      end
      line.data = new[plan.line_pixels];
      if (!line.flag) begin
        resample_line(plan.line_pixels, plan.frame_lines, k, plan.result[k], plan.pixels, coef_words, line.data);
      end
      produced_lines++;
      if (line.flag) begin
        produced_flagged++;
      end
      expected.push_back(line);
    end
  endfunction

  // intake: bank allocation, writes and line status
  function automatic int frame_number_of(input logic [1:0] tag, input int near);
    for (int f = near; f > near - 4; f--) begin
      if (f >= 0 && 2'(f) == tag) begin
        return f;
      end
    end
    return -1;
  endfunction

  // The search starts at bank 0, like the intake's, or one bank further for every
  // line while bank_rotate is set.
  function automatic int free_bank(input int current);
    int output_number;
    output_number = frame_number_of(output_frame, current);
    for (int i = 0; i < BANKS; i++) begin
      int b;
      b = bank_rotate ? (bank_first + i) % BANKS : i;
      if (!bank_present[b]) begin
        return b;
      end
      if (output_active && (bank_number[b] < output_number ||
          (bank_number[b] == output_number && int'(bank_index[b]) < int'(output_needed_index)))) begin
        return b;
      end
    end
    return -1;
  endfunction

  task automatic gap();
    while ($urandom_range(0, 99) < gap_percent && !intake_abort) begin
      core_step();
    end
  endtask

  task automatic play_frame(frame_plan plan);
    logic [1:0] tag;
    tag = 2'(plan.number);

    // the output must be at most one frame behind
    while (plan.number >= first_frame + 2 &&
           !(output_active && frame_number_of(output_frame, plan.number) >= plan.number - 1)) begin
      core_step();
    end

    expect_frame(plan);
    input_active = 1'b1;
    input_frame = tag;
    input_next_index = '0;
    input_frame_done = 1'b0;
    core_step();

    for (int m = 0; m < plan.frame_lines; m++) begin
      int b;
      int words;
      gap();
      if (intake_abort) begin
        return;
      end
      if (plan.missing[m]) begin
        input_next_index = 12'(m + 1);
        plan.written_cycle[m] = cycle;
        core_step();
        continue;
      end

      b = free_bank(plan.number);
      while (b < 0 && !intake_abort) begin
        core_step();
        b = free_bank(plan.number);
      end
      if (intake_abort) begin
        return;
      end
      bank_present[b] = 1'b1;
      bank_frame[b] = tag;
      bank_index[b] = 12'(m);
      bank_damaged[b] = plan.damaged[m];
      bank_result_valid[b] = 1'b0;
      bank_result[b] = 'x;
      bank_number[b] = plan.number;
      bank_first = (b + 1) % BANKS;

      words = plan.partial[m] ? plan.line_pixels / 4 : plan.line_pixels / 2;
      for (int w = 0; w < words; w++) begin
        bank_write_enable = BANKS'(1) << b;
        bank_write_address = 9'(w);
        bank_write_data = {plan.pixels[m * plan.line_pixels + 2 * w + 1], plan.pixels[m * plan.line_pixels + 2 * w]};
        if (w == 3 && !plan.no_result[m]) begin
          bank_result_valid[b] = 1'b1;
          bank_result[b] = plan.result[m];
        end
        core_step();
        bank_write_enable = '0;
        bank_write_address = 'x;
        bank_write_data = 'x;
        if (intake_abort) begin
          return;
        end
        if (w < words - 1) begin
          gap();
        end
      end
      if (plan.partial[m]) begin
        bank_damaged[b] = 1'b1;
      end
      plan.written_cycle[m] = cycle;
      input_next_index = 12'(m + 1);
    end
    input_frame_done = 1'b1;
    core_step();
  endtask

  // back-pressure
  always @(posedge clk_free) begin
    #(DRIVE);
    out_ready = $urandom_range(0, 99) < ready_percent;
  end

  // east port checks
  int          pixel = 0;
  line_expect  current;
  bit          held = 1'b0;
  logic [33:0] held_value;
  longint      previous_end = 0;

  always @(posedge clk_free) begin
    if (!rst_n) begin
      held = 1'b0;
    end else begin
      if ($isunknown({out_valid, out_line_start, out_line_end, out_frame_start, out_interrupted, out_line_index,
                      output_busy, output_active, output_frame, output_needed_index, lines_done, lines_flagged,
                      last_line})) begin
        fail("unknown control output");
      end
      if (held && held_value !== {out_valid, out_line_start, out_line_end, out_frame_start, out_interrupted,
                                  out_line_index, out_data}) begin
        fail("east port changed while out_ready was low");
      end
      held = out_valid && !out_ready;
      held_value = {out_valid, out_line_start, out_line_end, out_frame_start, out_interrupted, out_line_index,
                    out_data};

      if (out_valid && out_ready) begin
        if (pixel == 0) begin
          if (expected.size() == 0) begin
            fail("pixel with no line expected");
          end else begin
            current = expected.pop_front();
          end
        end
        if (current != null) begin
          if (out_line_index !== 12'(current.index)) begin
            fail($sformatf("line index %0d, expected %0d", out_line_index, current.index));
          end
          if (out_interrupted !== current.flag) begin
            fail($sformatf("frame %0d line %0d flag %0b, expected %0b", current.plan.number, current.index, out_interrupted,
                           current.flag));
          end
          if (out_line_start !== (pixel == 0)) begin
            fail($sformatf("line %0d pixel %0d line start %0b", current.index, pixel, out_line_start));
          end
          if (out_line_end !== (pixel == current.plan.line_pixels - 1)) begin
            fail($sformatf("line %0d pixel %0d line end %0b", current.index, pixel, out_line_end));
          end
          if (out_frame_start !== (pixel == 0 && current.frame_first)) begin
            fail($sformatf("line %0d pixel %0d frame start %0b", current.index, pixel, out_frame_start));
          end
          if (!current.flag && out_data !== current.data[pixel]) begin
            fail($sformatf("frame %0d line %0d pixel %0d data %h, expected %h", current.plan.number, current.index,
                           pixel, out_data, current.data[pixel]));
          end
          pixel++;
          if (pixel == current.plan.line_pixels) begin
            longint ready;
            longint start;
            int top;
            top = clamp_index(current.index + TAP_LAST, current.plan.frame_lines - 1);
            ready = current.plan.written_cycle[top];
            start = (ready > previous_end) ? ready : previous_end;
            if (!current.flag && current.plan.line_pixels == LINE_PIXELS_MAX && ready_percent == 100 &&
                !stops_enabled) begin
              lines_timed++;
              line_cycles_sum += cycle - start;
              if (cycle - start > line_cycles_max) begin
                line_cycles_max = cycle - start;
              end
            end
            previous_end = cycle;
            last_seen = {current.flag, 12'(current.index)};
            lines_checked++;
            lines_total++;
            if (current.flag) begin
              lines_flag_seen++;
            end else begin
              lines_compared++;
            end
            pixel = 0;
            current = null;
          end
        end
      end
    end
  end

  // core stops as the stop unit makes them
  task automatic stop_once();
    int idle;
    free_step();
    stop_hold = 1'b1;
    free_step();
    while (output_busy) begin
      free_step();
    end
    gate_enable = 1'b0;
    idle = 0;
    while (idle < 4) begin
      free_step();
      idle = out_valid ? 0 : idle + 1;
    end
    if (pixel != 0) begin
      fail($sformatf("core stopped with line %0d cut at pixel %0d", current.index, pixel));
    end
    repeat ($urandom_range(0, 60)) begin
      free_step();
    end
    gate_enable = 1'b1;
    free_step();
    stop_hold = 1'b0;
    stops_done++;
  endtask

  initial begin
    forever begin
      free_step();
      if (stops_enabled && output_busy) begin
        repeat ($urandom_range(30, 1500)) begin
          free_step();
        end
        if (stops_enabled) begin
          stop_once();
        end
      end
    end
  end

  // settings change only while RUN is 0 and the output side is idle
  task automatic drain();
    longint limit;
    limit = cycle + 200_000;
    while ((expected.size() != 0 || pixel != 0 || output_busy || out_valid) && cycle < limit) begin
      free_step();
    end
    if (cycle >= limit) begin
      fail($sformatf("output did not drain, %0d lines outstanding", expected.size()));
    end
  endtask

  task automatic configure(input int line_pixels, input int frame_lines);
    drain();
    settings.run = 1'b0;
    core_step();
    settings.line_pixels = 11'(line_pixels);
    settings.frame_lines = 12'(frame_lines);
    core_step();
    settings.run = 1'b1;
    core_step();
  endtask

  int frame_count = 0;

  function automatic frame_plan new_frame(input int line_pixels, input int frame_lines);
    frame_plan plan;
    plan = new(frame_count, line_pixels, frame_lines);
    frame_count++;
    return plan;
  endfunction

  function automatic logic [33:0] position(input real value);
    return 34'(longint'(value * 4194304.0));
  endfunction

  // test sequences
  task automatic test_geometry();
    frame_plan plan;
    $display("geometry: pitch 0.5 and 1.5, x0 below 0 and near the end, first and last lines");
    ready_percent = 70;
    configure(256, 8);
    for (int f = 0; f < 2; f++) begin
      plan = new_frame(256, 8);
      plan.result[0].x0 = position(-100.25);
      plan.result[0].pitch = 24'h200000;
      plan.result[1].x0 = position(-3.7);
      plan.result[1].pitch = 24'h600000;
      plan.result[2].x0 = position(250.6);
      plan.result[2].pitch = 24'h200000;
      plan.result[3].x0 = position(255.9);
      plan.result[3].pitch = 24'h600000;
      plan.result[4].x0 = position(0.0);
      plan.result[4].pitch = 24'h400000;
      plan.result[5].x0 = position(511.999);
      plan.result[5].pitch = 24'h600000;
      plan.result[6].x0 = position(-512.0);
      plan.result[6].pitch = 24'h200000;
      plan.result[7].x0 = position(127.5);
      plan.result[7].pitch = 24'h5fffff;
      for (int m = 0; m < 8; m++) begin
        plan.result[m].phase = (m % 2 == 0) ? 8'h00 : 8'hff;
      end
      plan.result[7].phase = 8'h80;
      play_frame(plan);
    end
  endtask

  task automatic test_throughput();
    frame_plan plan;
    $display("throughput: 1,024-pixel lines back to back, out_ready high");
    ready_percent = 100;
    gap_percent = 0;
    configure(1024, 8);
    for (int f = 0; f < 2; f++) begin
      plan = new_frame(1024, 8);
      plan.result[2].pitch = 24'h200000;
      plan.result[3].pitch = 24'h600000;
      plan.result[3].x0 = position(-2.5);
      play_frame(plan);
    end
    drain();
  endtask

  task automatic test_flags();
    frame_plan plan;
    $display("flags: missing, damaged and cut lines, missing and stale results");
    ready_percent = 50;
    gap_percent = 20;
    configure(128, 12);
    plan = new_frame(128, 12);
    plan.missing[0] = 1'b1;
    plan.missing[5] = 1'b1;
    plan.partial[8] = 1'b1;
    plan.damaged[10] = 1'b1;
    plan.no_result[3] = 1'b1;
    plan.result[6].stale = 1'b1;
    plan.missing[11] = 1'b1;
    play_frame(plan);
    plan = new_frame(128, 12);
    plan.missing[1] = 1'b1;
    plan.missing[2] = 1'b1;
    plan.missing[3] = 1'b1;
    plan.no_result[11] = 1'b1;
    play_frame(plan);
    gap_percent = 0;
  endtask

  task automatic test_frames();
    frame_plan plan;
    $display("frames: shortest frames back to back");
    ready_percent = 90;
    configure(128, 4);
    for (int f = 0; f < 4; f++) begin
      plan = new_frame(128, 4);
      play_frame(plan);
    end
  endtask

  task automatic test_stops();
    frame_plan plan;
    $display("stops: stop_hold, drain and gated clock with back-pressure");
    ready_percent = 60;
    gap_percent = 10;
    configure(256, 10);
    stops_enabled = 1'b1;
    for (int f = 0; f < 3; f++) begin
      plan = new_frame(256, 10);
      play_frame(plan);
    end
    drain();
    stops_enabled = 1'b0;
    gap_percent = 0;
  endtask

  task automatic test_reload();
    frame_plan plan;
    $display("reload: new coefficient table, strongly changing vertical phase");
    drain();
    settings.run = 1'b0;
    core_step();
    make_coefficients(3000);
    load_coefficients();
    ready_percent = 80;
    configure(1024, 5);
    plan = new_frame(1024, 5);
    for (int m = 0; m < 5; m++) begin
      plan.result[m].phase = 8'(m * 97 + 13);
    end
    play_frame(plan);
  endtask

  task automatic test_random(input int segments);
    frame_plan plan;
    int line_pixels;
    int frame_lines;
    $display("random: geometry, results, flags, back-pressure and gaps");
    for (int segment = 0; segment < segments; segment++) begin
      line_pixels = 2 * int'($urandom_range(64, 512));
      frame_lines = int'($urandom_range(4, 10));
      ready_percent = int'($urandom_range(30, 100));
      gap_percent = int'($urandom_range(0, 30));
      configure(line_pixels, frame_lines);
      for (int f = 0; f < 2; f++) begin
        plan = new_frame(line_pixels, frame_lines);
        for (int m = 0; m < frame_lines; m++) begin
          if ($urandom_range(0, 3) == 0) begin
            plan.result[m].x0 = 34'($signed($urandom));
          end else begin
            plan.result[m].x0 = 34'(longint'($urandom_range(0, (line_pixels + 16) << 12)) * 1024 - (longint'(16) << 22));
          end
          plan.result[m].pitch = 24'(22'h200000 + $urandom_range(0, 22'h200000));
          plan.missing[m] = $urandom_range(0, 99) < 2;
          plan.partial[m] = $urandom_range(0, 99) < 2;
          plan.no_result[m] = $urandom_range(0, 99) < 2;
          plan.result[m].stale = $urandom_range(0, 99) < 2;
        end
        play_frame(plan);
      end
    end
    gap_percent = 0;
  endtask

  task automatic test_reset();
    frame_plan plan;
    $display("reset: core reset in the middle of a line");
    ready_percent = 80;
    configure(256, 6);
    plan = new_frame(256, 6);
    fork
      play_frame(plan);
    join_none
    while (!(current != null && current.index == 2 && pixel >= 100)) begin
      free_step();
    end

    rst_n = 1'b0;
    intake_abort = 1'b1;
    repeat (2) begin
      free_step();
    end
    if (out_valid !== 1'b0 || lines_done !== '0 || output_busy !== 1'b0) begin
      fail("core reset left the output side busy");
    end
    expected.delete();
    current = null;
    pixel = 0;
    bank_present = '0;
    bank_result_valid = '0;
    bank_write_enable = '0;
    input_active = 1'b0;
    input_frame_done = 1'b0;
    input_next_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_number[b] = -1;
    end
    produced_lines = 0;
    produced_flagged = 0;
    lines_checked = 0;
    last_seen = '0;
    repeat (2) begin
      free_step();
    end
    rst_n = 1'b1;
    intake_abort = 1'b0;
    first_frame = frame_count;
    free_step();

    plan = new_frame(256, 6);
    play_frame(plan);
  endtask

  // Loads that no tap reads: the high half of the last macro when the taps are odd,
  // and macro numbers without a macro. Their noise must never reach a pixel.
  task automatic test_coefficients();
    frame_plan plan;
    $display("coefficients: noise in every word that no tap reads (%0d taps, %0d macros)", TAPS, COEF_RAMS);
    drain();
    settings.run = 1'b0;
    core_step();
    make_coefficients(1500);
    if (TAPS % 2 == 1) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        coef_words[(COEF_RAMS - 1) * PHASES + phase][31:16] = 16'($urandom_range(1, 65535));
      end
    end
    load_coefficients();

    for (int macro = COEF_RAMS; macro < 4; macro++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        coef_write = 1'b1;
        coef_index = {2'(macro), 8'(phase)};
        coef_data = $urandom;
        core_step();
      end
    end
    coef_write = 1'b0;
    coef_index = 'x;
    coef_data = 'x;

    ready_percent = 90;
    configure(256, 8);
    plan = new_frame(256, 8);
    for (int m = 0; m < 8; m++) begin
      plan.result[m].phase = 8'(m * 53 + 7);
    end
    play_frame(plan);
    drain();
  endtask

  // The intake takes the banks in turn, so that over a frame every tap reads every bank.
  task automatic test_banks();
    frame_plan plan;
    int missed;
    $display("banks: banks taken in turn, every tap from each of the %0d banks", BANKS);
    ready_percent = 90;
    gap_percent = 0;
    configure(128, 2 * BANKS);
    foreach (tap_bank_seen[t, b]) begin
      tap_bank_seen[t][b] = 1'b0;
    end
    bank_rotate = 1'b1;
    for (int f = 0; f < 2; f++) begin
      plan = new_frame(128, 2 * BANKS);
      play_frame(plan);
    end
    drain();
    bank_rotate = 1'b0;

    missed = 0;
    for (int t = 0; t < TAPS; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (!tap_bank_seen[t][b]) begin
          missed++;
        end
      end
    end
    if (missed != 0) begin
      fail($sformatf("%0d of the %0d pairs of tap and bank were never fetched", missed, TAPS * BANKS));
    end
  endtask

  // tap banks of each line's first fetch
  always @(posedge clk_core) begin
    if (rst_n && dut.fetch_issue && dut.fetch_first) begin
      for (int t = 0; t < TAPS; t++) begin
        tap_bank_seen[t][dut.fetch_tap_bank[t]] = 1'b1;
      end
    end
  end

  string test_name;

  initial begin
    settings = '0;
    settings.line_pixels = 11'd256;
    settings.frame_lines = 12'd8;
    for (int b = 0; b < BANKS; b++) begin
      bank_number[b] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end

    repeat (4) @(posedge clk_free);
    #(DRIVE);
    rst_n = 1'b1;
    core_step();

    make_coefficients(1500);
    load_coefficients();

    if (test_name == "all" || test_name == "geometry") begin
      test_geometry();
    end
    if (test_name == "all" || test_name == "throughput") begin
      test_throughput();
    end
    if (test_name == "all" || test_name == "flags") begin
      test_flags();
    end
    if (test_name == "all" || test_name == "frames") begin
      test_frames();
    end
    if (test_name == "all" || test_name == "stops") begin
      test_stops();
    end
    if (test_name == "all" || test_name == "reload") begin
      test_reload();
    end
    if (test_name == "all" || test_name == "reset") begin
      test_reset();
    end
    if (test_name == "all" || test_name == "random") begin
      test_random(6);
    end
    if (test_name == "all" || test_name == "coefficients") begin
      test_coefficients();
    end
    if (test_name == "all" || test_name == "banks") begin
      test_banks();
    end
    drain();
    repeat (10) free_step();

    // counters since reset
    if (lines_done !== 32'(produced_lines) || lines_flagged !== 32'(produced_flagged)) begin
      fail($sformatf("counters %0d done %0d flagged, expected %0d and %0d", lines_done, lines_flagged,
                     produced_lines, produced_flagged));
    end
    if (lines_checked != produced_lines) begin
      fail($sformatf("%0d lines seen, %0d expected", lines_checked, produced_lines));
    end
    if (last_line !== last_seen) begin
      fail($sformatf("last line %h, expected %h", last_line, last_seen));
    end

    $display("lines %0d, compared %0d, flagged %0d, stops %0d", lines_total, lines_compared, lines_flag_seen,
             stops_done);
    if (lines_timed > 0) begin
      $display("line cycles over %0d lines: max %0d, mean %0d", lines_timed, line_cycles_max,
               line_cycles_sum / lines_timed);
      $display("FIGURE line_cycles %0d", line_cycles_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  always @(posedge clk_free) begin
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
