// Coefficient writes to each macro field of lpc5, at the first and last phase, with RUN 0 and 1
module lpc_refusal_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import lpc_pkg::*;
  import lpc_model_pkg::*;
  import lpc_tb_pkg::*;

  // register map and answer times, typed from the interface document
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_LINE_PIXELS = 8'h04;
  localparam logic [7:0] ADDRESS_FRAME_LINES = 8'h05;
  localparam logic [7:0] ADDRESS_X0 = 8'h06;
  localparam logic [7:0] ADDRESS_PITCH = 8'h07;
  localparam logic [7:0] ADDRESS_GAIN_P = 8'h08;
  localparam logic [7:0] ADDRESS_GAIN_V = 8'h09;
  localparam logic [7:0] ADDRESS_GAIN_D = 8'h0a;
  localparam logic [7:0] ADDRESS_GAIN_PITCH = 8'h0b;
  localparam logic [7:0] ADDRESS_X_ORIGIN = 8'h0c;
  localparam logic [7:0] ADDRESS_Y_ORIGIN = 8'h0d;
  localparam logic [7:0] ADDRESS_MAX_AGE = 8'h0e;
  localparam logic [7:0] ADDRESS_COEF_INDEX = 8'h10;
  localparam logic [7:0] ADDRESS_COEF_DATA = 8'h11;
  localparam logic [7:0] ADDRESS_LINES_DONE = 8'h20;
  localparam logic [7:0] ADDRESS_LINES_FLAGGED = 8'h21;
  localparam logic [31:0] STATUS_UNSETTLED = 32'h22;
  localparam logic [31:0] STATUS_OVERRUN = 32'h40;
  localparam int LOCAL_ANSWER = 1;
  localparam int CORE_ANSWER_MAX = 12;
  localparam int ANSWER_LIMIT = 40;

  // lpc5 has five taps in three macros, so macro field 3 names no macro
  localparam int LEVEL_TAPS = 5;
  localparam int MACROS = 3;
  localparam int FIELDS = 4;

  // traffic
  localparam real INPUT_DELAY = 1.0;
  localparam int LINE_PIXELS = 256;
  localparam int FRAME_LINES = 6;
  localparam int FRAMES = 2;
  localparam int LINE_GAP = 32;
  localparam int FRAME_GAP = 200;

  // The stage stands still, so the filter's velocities stay 0 and every line
  // of a frame gets the result of its frame start. X sits on the grid origin,
  // and the Y offsets put frame 0 at vertical phase 255 and frame 1 at phase 0.
  localparam logic [31:0] X_ORIGIN = 32'h0100_0000;
  localparam logic [31:0] Y_ORIGIN = 32'h0200_0000;
  localparam logic [31:0] Y_OFFSET_FIRST = 32'h0000_ff80;
  localparam logic [31:0] Y_OFFSET_SECOND = 32'h0000_0080;

  // X0 starts each line at phase 200 and a pitch of 1 + 1/256 steps one phase
  // a pixel, so a line uses all 256 phases, with 255 and 0 at pixels 55 and 56.
  localparam logic [31:0] LINE_X0 = 32'h000c_8000;
  localparam logic [23:0] LINE_PITCH = 24'h40_4000;

  // clock periods in ns
  real core_period = 12.121;
  real pix_period = 15.151;
  real ifm_period = 50.0;
  real reg_period = 40.0;
  real xfer_period = 10.0;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_pix = 1'b0;
  logic         clk_ifm = 1'b0;
  logic         clk_reg = 1'b0;
  logic         clk_xfer = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pix_n = 1'b0;
  logic         rst_ifm_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rst_xfer_n = 1'b0;
  logic [15:0]  pix_data = '0;
  logic         pix_valid = 1'b0;
  logic         pix_line_start = 1'b0;
  logic         pix_frame_start = 1'b0;
  logic [31:0]  ifm_x;
  logic [31:0]  ifm_y;
  logic         ifm_valid;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic [15:0]  out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_line_start;
  logic         out_line_end;
  logic         out_frame_start;
  logic         out_interrupted;
  logic [11:0]  out_line_index;
  logic [127:0] xfer_in_data = '0;
  logic [7:0]   xfer_in_ctrl = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [9:0]   scan_in = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] xfer_out_data;
  logic [7:0]   xfer_out_ctrl;
  logic [9:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  lpc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_line_start (pix_line_start),
    .pix_frame_start(pix_frame_start),
    .clk_ifm        (clk_ifm),
    .rst_ifm_n      (rst_ifm_n),
    .ifm_x          (ifm_x),
    .ifm_y          (ifm_y),
    .ifm_valid      (ifm_valid),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_line_start (out_line_start),
    .out_line_end   (out_line_end),
    .out_frame_start(out_frame_start),
    .out_interrupted(out_interrupted),
    .out_line_index (out_line_index),
    .clk_xfer       (clk_xfer),
    .rst_xfer_n     (rst_xfer_n),
    .xfer_in_data   (xfer_in_data),
    .xfer_in_ctrl   (xfer_in_ctrl),
    .xfer_out_data  (xfer_out_data),
    .xfer_out_ctrl  (xfer_out_ctrl),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  // Half periods are whole picoseconds and each clock other than clk_core starts
  // a fraction of a picosecond off that grid, so no two clocks rise together.
  // The periods come from plusargs, hence the lint waiver on delays.
  /* verilator lint_off ZERODLY */
  function automatic real high_time(real period);
    longint period_ps = longint'(period * 1000.0 + 0.5);
    return real'(period_ps / 2) / 1000.0;
  endfunction

  function automatic real low_time(real period);
    longint period_ps = longint'(period * 1000.0 + 0.5);
    return real'(period_ps - period_ps / 2) / 1000.0;
  endfunction

  initial begin : core_clock
    #1.0;
    forever begin
      clk_core = 1'b1;
      #(high_time(core_period));
      clk_core = 1'b0;
      #(low_time(core_period));
    end
  end

  initial begin : pix_clock
    #2.0005;
    forever begin
      clk_pix = 1'b1;
      #(high_time(pix_period));
      clk_pix = 1'b0;
      #(low_time(pix_period));
    end
  end

  initial begin : ifm_clock
    #3.00025;
    forever begin
      clk_ifm = 1'b1;
      #(high_time(ifm_period));
      clk_ifm = 1'b0;
      #(low_time(ifm_period));
    end
  end

  initial begin : reg_clock
    #4.00075;
    forever begin
      clk_reg = 1'b1;
      #(high_time(reg_period));
      clk_reg = 1'b0;
      #(low_time(reg_period));
    end
  end

  initial begin : xfer_clock
    #5.000125;
    forever begin
      clk_xfer = 1'b1;
      #(high_time(xfer_period));
      clk_xfer = 1'b0;
      #(low_time(xfer_period));
    end
  end
  /* verilator lint_on ZERODLY */

  // results
  int errors = 0;
  int cases = 0;
  int refusals = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("refusal bench ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // A failure also raises an error, so that the four-state run exits non-zero.
  task automatic verdict();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("refusal testbench failed");
    end
    $finish;
  endtask

  // register port
  // The request is driven just after a clk_reg edge and the answer is taken at
  // the falling edges that follow. Cycle 1 is the one after the request.
  int          answer_cycle;
  logic        answer_error;
  logic [31:0] answer_data;

  task automatic access(bit write, logic [7:0] address, logic [31:0] data);
    @(posedge clk_reg);
    #(INPUT_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk_reg);
    #(INPUT_DELAY);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    answer_cycle = 0;
    answer_error = 1'bx;
    answer_data = 'x;
    for (int cycle = 1; cycle <= ANSWER_LIMIT && answer_cycle == 0; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        answer_cycle = cycle;
        answer_error = reg_error;
        answer_data = reg_rdata;
      end else if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b in cycle %0d after a request to 0x%02h", reg_ack, cycle, address));
      end
    end
    if (answer_cycle == 0) begin
      fail($sformatf("no reg_ack within %0d cycles of a %0s of 0x%02h", ANSWER_LIMIT, write ? "write" : "read",
                     address));
      return;
    end
    @(negedge clk_reg);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high a second cycle after a request to 0x%02h", address));
  endtask

  task automatic write_local(logic [7:0] address, logic [31:0] data);
    access(1'b1, address, data);
    if (answer_cycle == 0)
      return;
    if (answer_cycle != LOCAL_ANSWER || answer_error !== 1'b0 || answer_data !== '0)
      fail($sformatf("write of %h to 0x%02h: answer in cycle %0d, reg_error %b, reg_rdata %h", data, address,
                     answer_cycle, answer_error, answer_data));
  endtask

  task automatic read_local(logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, '0);
    data = answer_data;
    if (answer_cycle == 0)
      return;
    if (answer_cycle != LOCAL_ANSWER || answer_error !== 1'b0)
      fail($sformatf("read of 0x%02h: answer in cycle %0d, reg_error %b", address, answer_cycle, answer_error));
  endtask

  task automatic read_core(logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, '0);
    data = answer_data;
    if (answer_cycle == 0)
      return;
    if (answer_cycle > CORE_ANSWER_MAX || answer_error !== 1'b0)
      fail($sformatf("read of 0x%02h: answer in cycle %0d, reg_error %b", address, answer_cycle, answer_error));
  endtask

  // STATUS.CORE_RESET and SETTINGS_BUSY low
  task automatic wait_settled();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_local(ADDRESS_STATUS, status);
      polls++;
    end while ((status & STATUS_UNSETTLED) != 0 && polls < 200);
    if ((status & STATUS_UNSETTLED) != 0)
      fail($sformatf("STATUS stayed %h", status));
  endtask

  // settings and the bench's own coefficient table
  settings_t settings;
  logic [31:0] coef_words[];

  function automatic void make_settings();
    settings = '0;
    settings.run = 1'b1;
    settings.line_pixels = 11'(LINE_PIXELS);
    settings.frame_lines = 12'(FRAME_LINES);
    settings.x0 = LINE_X0;
    settings.pitch = LINE_PITCH;
    settings.gain_p = 24'h10_0000;
    settings.gain_v = 24'd0;
    settings.gain_d = 24'd0;
    settings.gain_pitch = 24'd0;
    settings.x_origin = X_ORIGIN;
    settings.y_origin = Y_ORIGIN;
    settings.max_age = 24'd8192;
  endfunction

  task automatic bring_up();
    repeat (8)
      @(posedge clk_ifm);
    #(INPUT_DELAY);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_ifm_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_xfer_n = 1'b1;
    repeat (4)
      @(posedge clk_reg);
    wait_settled();

    write_local(ADDRESS_LINE_PIXELS, 32'(settings.line_pixels));
    write_local(ADDRESS_FRAME_LINES, 32'(settings.frame_lines));
    write_local(ADDRESS_X0, settings.x0);
    write_local(ADDRESS_PITCH, 32'(settings.pitch));
    write_local(ADDRESS_GAIN_P, 32'(settings.gain_p));
    write_local(ADDRESS_GAIN_V, 32'(settings.gain_v));
    write_local(ADDRESS_GAIN_D, 32'(settings.gain_d));
    write_local(ADDRESS_GAIN_PITCH, 32'(settings.gain_pitch));
    write_local(ADDRESS_X_ORIGIN, settings.x_origin);
    write_local(ADDRESS_Y_ORIGIN, settings.y_origin);
    write_local(ADDRESS_MAX_AGE, 32'(settings.max_age));
    wait_settled();
  endtask

  // Each macro from phase 0, so the phase field wraps back to 0 after 256 words.
  task automatic load_table();
    logic [31:0] index;
    for (int macro = 0; macro < MACROS; macro++) begin
      write_local(ADDRESS_COEF_INDEX, 32'(macro) << 8);
      for (int phase = 0; phase < PHASES; phase++) begin
        access(1'b1, ADDRESS_COEF_DATA, coef_words[macro * PHASES + phase]);
        if (answer_cycle != 0 && (answer_cycle > CORE_ANSWER_MAX || answer_error !== 1'b0))
          fail($sformatf("load of macro %0d phase %0d: answer in cycle %0d, reg_error %b", macro, phase,
                         answer_cycle, answer_error));
      end
      read_local(ADDRESS_COEF_INDEX, index);
      if (index !== 32'(macro) << 8)
        fail($sformatf("COEF_INDEX reads %h after 256 words to macro %0d, expected %h", index, macro,
                       32'(macro) << 8));
    end
  endtask

  task automatic set_run(bit run);
    write_local(ADDRESS_CONTROL, {31'd0, run});
    wait_settled();
  endtask

  // A written word moves two taps by 512, which changes every line that uses
  // its phase. A refused word is far outside any interpolation table.
  function automatic logic [31:0] accepted_word(int field, int phase);
    logic [31:0] word;
    word = coef_words[field * PHASES + phase];
    word[15:0] = word[15:0] + 16'h0200;
    word[31:16] = (field == MACROS - 1) ? 16'h0000 : word[31:16] - 16'h0200;
    return word;
  endfunction

  function automatic logic [31:0] refused_word(logic [1:0] field, logic [7:0] phase);
    return {16'h7ff0 - {8'd0, phase}, 16'h8010 + {14'd0, field}};
  endfunction

  // One COEF_DATA write. Fields below MACROS with RUN 0 write the word and step
  // the phase. Field 3, and any field with RUN 1, must end with reg_error in the
  // cycle after the request, write nothing and leave COEF_INDEX as it was.
  task automatic coef_case(bit run, int field, int phase);
    logic [9:0] index;
    logic [9:0] expected_index;
    logic [31:0] word;
    logic [31:0] value;
    int data_cycle;
    logic data_error;
    bit accept;
    string name;

    index = {2'(field), 8'(phase)};
    accept = !run && field < MACROS;
    word = accept ? accepted_word(field, phase) : refused_word(index[9:8], index[7:0]);
    name = $sformatf("COEF_DATA macro field %0d phase %0d RUN %0d", field, phase, run);
    cases++;

    write_local(ADDRESS_COEF_INDEX, {22'd0, index});
    read_local(ADDRESS_COEF_INDEX, value);
    if (value !== {22'd0, index})
      fail($sformatf("%s: COEF_INDEX reads %h after writing %h", name, value, index));

    access(1'b1, ADDRESS_COEF_DATA, word);
    if (answer_cycle == 0)
      return;
    data_cycle = answer_cycle;
    data_error = answer_error;
    if (data_error === 1'b1)
      refusals++;
    if (accept) begin
      if (data_cycle > CORE_ANSWER_MAX)
        fail($sformatf("%s: answer in cycle %0d, expected within %0d", name, data_cycle, CORE_ANSWER_MAX));
      if (data_error !== 1'b0)
        fail($sformatf("%s: reg_error %b, expected the word written", name, data_error));
      coef_words[field * PHASES + phase] = word;
      expected_index = {2'(field), 8'(phase + 1)};
    end else begin
      if (data_error !== 1'b1)
        fail($sformatf("%s: reg_error %b, expected a refusal", name, data_error));
      if (data_cycle != LOCAL_ANSWER)
        fail($sformatf("%s: answer in cycle %0d, a refusal answers in cycle %0d", name, data_cycle,
                       LOCAL_ANSWER));
      expected_index = index;
    end
    if (answer_data !== '0)
      fail($sformatf("%s: reg_rdata %h with the answer", name, answer_data));
    read_local(ADDRESS_COEF_INDEX, value);
    if (value !== {22'd0, expected_index})
      fail($sformatf("%s: COEF_INDEX reads %h after the write, expected %h", name, value, expected_index));
    $display("refusal bench: %s: answer in cycle %0d, reg_error %b, COEF_INDEX %h to %h (expected %0s, %h)", name,
             data_cycle, data_error, index, value[9:0], accept ? "written" : "refused", expected_index);
  endtask

  // interferometer
  bit ifm_running = 1'b0;
  logic [31:0] y_offset = Y_OFFSET_FIRST;

  initial begin : ifm_driver
    ifm_valid = 1'b0;
    ifm_x = X_ORIGIN;
    ifm_y = Y_ORIGIN + y_offset;
    forever begin
      @(posedge clk_ifm);
      #(INPUT_DELAY);
      ifm_valid = ifm_running;
      ifm_y = Y_ORIGIN + y_offset;
    end
  end

  // expected filter results
  // Velocities stay 0 with a still stage and GAIN_V = 0, so the results do not
  // depend on the stamps, and the records carry spaced ones of their own.
  line_result_t results[FRAMES][FRAME_LINES];
  // Lint does not see filter_step read its inout state.
  /* verilator lint_off UNUSEDSIGNAL */
  filter_state_t model_state;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic void plan_results();
    line_record_t record;
    line_result_t result;
    logic [7:0] phase;
    model_state = filter_reset_state();
    for (int frame = 0; frame < FRAMES; frame++) begin
      phase = frame == 0 ? 8'hff : 8'h00;
      for (int line = 0; line < FRAME_LINES; line++) begin
        record = '0;
        record.frame_start = line == 0;
        record.frame = 2'(frame + 1);
        record.index = 12'(line);
        record.stamp = 32'(1000 * (frame * FRAME_LINES + line + 1));
        record.sample_valid = 1'b1;
        record.sample_x = X_ORIGIN;
        record.sample_y = Y_ORIGIN + (frame == 0 ? Y_OFFSET_FIRST : Y_OFFSET_SECOND);
        record.sample_stamp = record.stamp - 32'd4;
        if (!filter_step(model_state, settings, record, result))
          fail($sformatf("the model ignores line %0d of frame %0d", line, frame));
        if (result.stale || result.phase != phase)
          fail($sformatf("the model gives line %0d of frame %0d phase %h, stale %b; the bench needs phase %h",
                         line, frame, result.phase, result.stale, phase));
        results[frame][line] = result;
      end
    end
  endfunction

  // pixels
  random_source source = null;
  logic [15:0] images[];

  task automatic pix_idle(int cycles);
    repeat (cycles) begin
      #(INPUT_DELAY);
      pix_valid = 1'b0;
      pix_line_start = 1'b0;
      pix_frame_start = 1'b0;
      pix_data = 16'(source.word());
      @(posedge clk_pix);
    end
  endtask

  task automatic send_frame(int frame);
    for (int line = 0; line < FRAME_LINES; line++) begin
      for (int column = 0; column < LINE_PIXELS; column++) begin
        #(INPUT_DELAY);
        pix_valid = 1'b1;
        pix_line_start = column == 0;
        pix_frame_start = column == 0 && line == 0;
        pix_data = images[(frame * FRAME_LINES + line) * LINE_PIXELS + column];
        @(posedge clk_pix);
      end
      pix_idle(line == FRAME_LINES - 1 ? FRAME_GAP : LINE_GAP);
    end
  endtask

  // east port
  // With out_ready held high every cycle with out_valid is one pixel. The port
  // is read at the falling edge, away from the edge that moves it.
  int out_frame = -1;
  int out_index = -1;
  bit out_flag = 1'b0;
  logic [15:0] out_pixels[$];
  int lines_compared = 0;
  bit line_done[FRAMES][FRAME_LINES];

  always @(negedge clk_core) begin : east_port
    if (rst_core_n === 1'b1)
      watch_east_port();
  end

  function automatic void watch_east_port();
    if ($isunknown(out_valid)) begin
      fail("out_valid is unknown");
      return;
    end
    if (out_valid !== 1'b1)
      return;
    if ($isunknown({out_line_start, out_line_end, out_frame_start, out_interrupted, out_line_index}))
      fail("an out_* control output is unknown with out_valid");
    if (out_line_start === 1'b1) begin
      if (out_index >= 0)
        fail($sformatf("line %0d of frame %0d has no out_line_end", out_index, out_frame));
      if (out_frame_start === 1'b1)
        out_frame++;
      out_index = int'(out_line_index);
      out_flag = out_interrupted;
      out_pixels.delete();
    end else if (out_index < 0) begin
      fail("a pixel outside any line");
      return;
    end
    out_pixels.push_back(out_data);
    if (out_line_end === 1'b1) begin
      check_line();
      out_index = -1;
    end
  endfunction

  function automatic void check_line();
    logic [15:0] expected[];
    logic [15:0] image[];
    logic [31:0] table_copy[];
    line_result_t result;
    int wrong;
    if (out_frame < 0 || out_frame >= FRAMES || out_index >= FRAME_LINES) begin
      fail($sformatf("line %0d of frame %0d was never sent", out_index, out_frame));
      return;
    end
    if (line_done[out_frame][out_index])
      fail($sformatf("line %0d of frame %0d came twice", out_index, out_frame));
    line_done[out_frame][out_index] = 1'b1;
    if (out_flag) begin
      fail($sformatf("line %0d of frame %0d is flagged", out_index, out_frame));
      return;
    end
    if (out_pixels.size() != LINE_PIXELS) begin
      fail($sformatf("line %0d of frame %0d has %0d pixels", out_index, out_frame, out_pixels.size()));
      return;
    end

    result = results[out_frame][out_index];
    expected = new[LINE_PIXELS];
    image = new[FRAME_LINES * LINE_PIXELS];
    foreach (image[i])
      image[i] = images[out_frame * FRAME_LINES * LINE_PIXELS + i];
    table_copy = coef_words;
    resample_line(LINE_PIXELS, FRAME_LINES, out_index, result, image, table_copy, expected);
    wrong = 0;
    foreach (expected[n]) begin
      if (out_pixels[n] !== expected[n]) begin
        wrong++;
        if (wrong <= 2)
          fail($sformatf("frame %0d line %0d pixel %0d is %h, the model gives %h (horizontal phase %0d)",
                         out_frame, out_index, n, out_pixels[n], expected[n],
                         phase_of(position_of(result, n))));
      end
    end
    if (wrong > 2)
      fail($sformatf("frame %0d line %0d has %0d wrong pixels", out_frame, out_index, wrong));
    if (wrong == 0)
      lines_compared++;
  endfunction

  task automatic finish();
    logic [31:0] value;
    foreach (line_done[frame, line])
      if (!line_done[frame][line])
        fail($sformatf("line %0d of frame %0d never came out", line, frame));
    read_core(ADDRESS_LINES_DONE, value);
    if (value !== 32'(FRAMES * FRAME_LINES))
      fail($sformatf("LINES_DONE is %h, expected %0d", value, FRAMES * FRAME_LINES));
    read_core(ADDRESS_LINES_FLAGGED, value);
    if (value !== '0)
      fail($sformatf("LINES_FLAGGED is %h, expected 0", value));
    read_local(ADDRESS_STATUS, value);
    if ((value & STATUS_OVERRUN) != 0)
      fail($sformatf("STATUS.OVERRUN is set (STATUS %h)", value));
    $display("refusal bench: %0d writes, %0d refused, %0d of %0d lines equal to the model bit for bit", cases,
             refusals, lines_compared, FRAMES * FRAME_LINES);
    verdict();
  endtask

  // main sequence
  int seed = 1;

  initial begin : main
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pix_period_ns=%f", pix_period));
    void'($value$plusargs("ifm_period_ns=%f", ifm_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("xfer_period_ns=%f", xfer_period));
    void'($value$plusargs("seed=%d", seed));
    $display("refusal bench: periods %0.3f %0.3f %0.3f %0.3f %0.3f ns (core, pix, ifm, reg, xfer), seed %0d",
             core_period, pix_period, ifm_period, reg_period, xfer_period, seed);
    if (TAPS != LEVEL_TAPS || COEF_RAMS != MACROS) begin
      fail($sformatf("built with %0d taps and %0d macros; the bench is written for lpc5's %0d and %0d", TAPS,
                     COEF_RAMS, LEVEL_TAPS, MACROS));
      verdict();
    end

    source = new(longint'(seed) * 7919 + 17);
    images = new[FRAMES * FRAME_LINES * LINE_PIXELS];
    foreach (images[i])
      images[i] = 16'(source.word());
    interpolation_table(coef_words);
    make_settings();
    plan_results();

    bring_up();
    ifm_running = 1'b1;
    load_table();

    for (int run = 0; run < 2; run++) begin
      set_run(1'(run));
      for (int field = 0; field < FIELDS; field++) begin
        coef_case(1'(run), field, 0);
        coef_case(1'(run), field, PHASES - 1);
      end
    end

    // one frame at vertical phase 255 and one at phase 0, RUN still 1
    for (int frame = 0; frame < FRAMES; frame++) begin
      y_offset = frame == 0 ? Y_OFFSET_FIRST : Y_OFFSET_SECOND;
      repeat (10)
        @(posedge clk_ifm);
      @(posedge clk_pix);
      send_frame(frame);
    end

    // east port quiet for 2,000 core cycles
    begin
      int quiet;
      quiet = 0;
      while (quiet < 2000) begin
        @(posedge clk_core);
        quiet = out_valid === 1'b1 ? 0 : quiet + 1;
      end
    end
    finish();
  end

  initial begin : watchdog
    #2ms;
    fail("watchdog: no verdict within 2 ms");
    verdict();
  end

endmodule
