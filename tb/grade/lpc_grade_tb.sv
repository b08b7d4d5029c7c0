// Whole-block testbench of the 100 MHz grade, with filter settings scaled from an lpc configuration
module lpc_grade_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import lpc_pkg::*;
  import lpc_model_pkg::*;
  import lpc_tb_pkg::*;

  // clocks
  // clk_core sits on whole picoseconds and the other clocks a fraction of a
  // picosecond off them, so that no two edges ever coincide.
  localparam real CORE_START = 1.0;
  localparam real PIX_PERIOD = 15.151;
  localparam real INPUT_DELAY = 1.0;

  // The reference is the main grade, lpc, at 82.5 MHz. Its clk_core edges are
  // computed, not simulated.
  localparam real REFERENCE_PERIOD = 12.121;
  localparam real REFERENCE_MHZ = 82.5;
  localparam real GRADE_MHZ = 100.0;

  // traffic
  localparam int LINE_PIXELS = 256;
  localparam int FRAME_LINES = 8;
  localparam int FRAMES = 3;
  localparam int LINE_GAP = 32;
  localparam int FRAME_GAP = 200;
  localparam real LINE_TIME = real'(LINE_PIXELS + LINE_GAP) * PIX_PERIOD;

  // stage motion in ns, the same for both grades
  localparam real STAGE_X_START = -80.0;
  localparam real STAGE_X_SPEED = 0.0015;
  localparam real STAGE_X_WOBBLE = 3.0;
  localparam real STAGE_Y_WOBBLE = 0.25;
  localparam real STAGE_WOBBLE_TIME = 30000.0;
  localparam real STAGE_DELAY = 1200.0;

  // The interferometer goes quiet 300 ns after line PAUSE_LINE of frame PAUSE_FRAME
  // starts and stays quiet past the start of the fourth line after it. That line's
  // newest sample is then about 17.2 us old, between 15.0 us and 18.2 us.
  localparam int PAUSE_FRAME = 1;
  localparam int PAUSE_LINE = 2;
  localparam real PAUSE_LEAD = 300.0;
  localparam real PAUSE_LENGTH = 4.0 * LINE_TIME + 500.0;

  // how close the scaled grade must come to lpc
  localparam real POSITION_TOLERANCE = 0.0625;
  localparam int PHASE_TOLERANCE = 2;
  localparam real DELAY_TOLERANCE = 20.0;

  // filter runs of the model
  localparam int RUN_GRADE = 0;
  localparam int RUN_NOTES = 1;
  localparam int RUN_UNSCALED = 2;
  localparam int RUN_REFERENCE = 3;
  localparam int RUNS = 4;
  string run_names[RUNS] = '{"scaled", "GAIN_D as lpc", "unscaled", "lpc"};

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
  logic [31:0]  ifm_x = '0;
  logic [31:0]  ifm_y = '0;
  logic         ifm_valid = 1'b0;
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
  logic [127:0] xfer_out_data;
  logic [7:0]   xfer_out_ctrl;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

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

  // results
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // clock generators
  real core_period = 10.0;
  int seed = 1;
  random_source source = null;

  initial begin : core_clock
    longint period_ps;
    realtime high;
    realtime low;
    #(CORE_START);
    period_ps = longint'(core_period * 1000.0);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  end

  initial begin : pix_clock
    #2.0005;
    forever begin
      clk_pix = 1'b1;
      #7.575;
      clk_pix = 1'b0;
      #7.576;
    end
  end

  initial begin : ifm_clock
    #3.00025;
    forever begin
      clk_ifm = 1'b1;
      #25.0;
      clk_ifm = 1'b0;
      #25.0;
    end
  end

  initial begin : reg_clock
    #4.00075;
    forever begin
      clk_reg = 1'b1;
      #20.0;
      clk_reg = 1'b0;
      #20.0;
    end
  end

  initial begin : xfer_clock
    #5.000125;
    forever begin
      clk_xfer = 1'b1;
      #5.0;
      clk_xfer = 1'b0;
      #5.0;
    end
  end

  // settings
  // A count of core cycles grows with the clock, and a gain per core cycle
  // shrinks with it.
  function automatic logic [23:0] per_time(logic [23:0] value, bit cycles);
    real scaled;
    scaled = cycles ? real'(value) * GRADE_MHZ / REFERENCE_MHZ : real'(value) * REFERENCE_MHZ / GRADE_MHZ;
    return 24'(longint'(scaled));
  endfunction

  settings_t configs[RUNS];

  function automatic void make_settings();
    settings_t reference;
    reference = '0;
    reference.run = 1'b1;
    reference.line_pixels = 11'(LINE_PIXELS);
    reference.frame_lines = 12'(FRAME_LINES);
    reference.x0 = 32'h0000_0000;
    reference.pitch = 24'h40_0000;
    reference.gain_p = 24'h40_0000;
    reference.gain_v = 24'd4096;
    reference.gain_d = 24'h20_0000;
    reference.gain_pitch = 24'd10240;
    reference.x_origin = 32'h0100_0000;
    reference.y_origin = 32'h0200_0000;
    reference.max_age = 24'd1500;
    configs[RUN_REFERENCE] = reference;
    configs[RUN_UNSCALED] = reference;

    configs[RUN_NOTES] = reference;
    configs[RUN_NOTES].max_age = per_time(reference.max_age, 1'b1);
    configs[RUN_NOTES].gain_pitch = per_time(reference.gain_pitch, 1'b1);
    configs[RUN_NOTES].gain_v = per_time(reference.gain_v, 1'b0);

    configs[RUN_GRADE] = configs[RUN_NOTES];
    configs[RUN_GRADE].gain_d = per_time(reference.gain_d, 1'b1);
  endfunction

  function automatic void show_settings();
    settings_t lpc;
    settings_t grade;
    lpc = configs[RUN_REFERENCE];
    grade = configs[RUN_GRADE];
    $display("bench settings     lpc (%0.3f ns)  lpc100", REFERENCE_PERIOD);
    $display("bench   MAX_AGE    %8d  %8d  cycles, times 100/82.5", lpc.max_age, grade.max_age);
    $display("bench   GAIN_V     %8d  %8d  times 82.5/100", lpc.gain_v, grade.gain_v);
    $display("bench   GAIN_PITCH %8d  %8d  times 100/82.5", lpc.gain_pitch, grade.gain_pitch);
    $display("bench   GAIN_D     %8d  %8d  times 100/82.5", lpc.gain_d, grade.gain_d);
    $display("bench   GAIN_P     %8d  %8d  unchanged", lpc.gain_p, grade.gain_p);
  endfunction

  // stage
  function automatic real triangle(realtime now);
    real turns;
    turns = now / STAGE_WOBBLE_TIME;
    turns = turns - $floor(turns);
    return turns < 0.5 ? 4.0 * turns - 1.0 : 3.0 - 4.0 * turns;
  endfunction

  function automatic logic [31:0] stage_x(realtime now);
    real pixels;
    pixels = STAGE_X_START + STAGE_X_SPEED * now + STAGE_X_WOBBLE * triangle(now);
    return configs[RUN_GRADE].x_origin + 32'(longint'(pixels * 65536.0)) + 32'(source.between(-40, 40));
  endfunction

  function automatic logic [31:0] stage_y(realtime now);
    real lines;
    lines = now / LINE_TIME + STAGE_Y_WOBBLE * triangle(now + 7000.0);
    return configs[RUN_GRADE].y_origin + 32'(longint'(lines * 65536.0)) + 32'(source.between(-60, 60));
  endfunction

  // interferometer
  bit ifm_running = 1'b0;
  bit ifm_quiet = 1'b0;
  bit ifm_held = 1'b0;
  logic [31:0] ifm_held_x;
  logic [31:0] ifm_held_y;

  typedef struct {
    realtime arrival;
    longint stamp;
    longint reference_stamp;
    logic [31:0] x;
    logic [31:0] y;
  } sample_t;

  realtime pending_samples[$];
  logic [31:0] pending_x[$];
  logic [31:0] pending_y[$];
  sample_t samples[$];

  always @(posedge clk_ifm) begin : ifm_driver
    if (ifm_running) begin
      ifm_valid <= !ifm_quiet;
      ifm_x <= stage_x($realtime - STAGE_DELAY);
      ifm_y <= stage_y($realtime - STAGE_DELAY);
    end
  end

  // A sample taken at edge E crosses at E + 1.
  always @(posedge clk_ifm) begin : ifm_monitor
    if (ifm_held) begin
      pending_samples.push_back($realtime);
      pending_x.push_back(ifm_held_x);
      pending_y.push_back(ifm_held_y);
    end
    ifm_held = ifm_valid === 1'b1 && rst_ifm_n;
    ifm_held_x = ifm_x;
    ifm_held_y = ifm_y;
  end

  // pixels
  logic [15:0] images[FRAMES][];
  logic [31:0] coef_words[];
  int pix_frame = -1;
  int pix_line = -1;
  bit pix_held = 1'b0;
  int held_frame;
  int held_line;

  typedef struct {
    realtime arrival;
    int frame;
    int line;
  } line_start_t;

  line_start_t pending_starts[$];

  // line starts at E + 1
  always @(posedge clk_pix) begin : pix_monitor
    line_start_t start;
    if (pix_held) begin
      start.arrival = $realtime;
      start.frame = held_frame;
      start.line = held_line;
      pending_starts.push_back(start);
    end
    pix_held = pix_valid === 1'b1 && pix_line_start === 1'b1 && rst_pix_n;
    held_frame = pix_frame;
    held_line = pix_line;
  end

  task automatic send_frame(int frame);
    images[frame] = new[LINE_PIXELS * FRAME_LINES];
    for (int i = 0; i < LINE_PIXELS * FRAME_LINES; i++)
      images[frame][i] = 16'(source.word());
    for (int line = 0; line < FRAME_LINES; line++) begin
      if (frame == PAUSE_FRAME && line == PAUSE_LINE)
        fork
          begin
            #(PAUSE_LEAD);
            ifm_quiet = 1'b1;
            #(PAUSE_LENGTH);
            ifm_quiet = 1'b0;
          end
        join_none
      for (int column = 0; column < LINE_PIXELS; column++) begin
        #(INPUT_DELAY);
        pix_valid = 1'b1;
        pix_line_start = column == 0;
        pix_frame_start = column == 0 && line == 0;
        pix_data = images[frame][line * LINE_PIXELS + column];
        pix_frame = frame;
        pix_line = line;
        @(posedge clk_pix);
      end
      pix_idle(line == FRAME_LINES - 1 ? FRAME_GAP : LINE_GAP);
    end
  endtask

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

  // filter model, one run per configuration
  filter_state_t states[RUNS];
  line_result_t results[RUNS][FRAMES][FRAME_LINES];
  bit result_seen[RUNS][FRAMES][FRAME_LINES];
  real delay_ns[RUNS][FRAMES][FRAME_LINES];
  longint edge_count = 0;

  // index of the first reference clk_core edge after a time
  function automatic longint reference_edge(realtime arrival);
    return longint'($floor((arrival - CORE_START) / REFERENCE_PERIOD)) + 1;
  endfunction

  function automatic void take_sample(realtime arrival, logic [31:0] x, logic [31:0] y, longint stamp);
    sample_t sample;
    sample.arrival = arrival;
    sample.stamp = stamp;
    sample.reference_stamp = reference_edge(arrival);
    sample.x = x;
    sample.y = y;
    samples.push_back(sample);
    if (samples.size() > 1000)
      void'(samples.pop_front());
  endfunction

  function automatic line_record_t record_of(line_start_t start, longint stamp, bit reference);
    line_record_t record;
    record = '0;
    record.frame_start = start.line == 0;
    record.frame = 2'(start.frame + 1);
    record.index = 12'(start.line);
    record.stamp = 32'(stamp);
    for (int i = samples.size() - 1; i >= 0; i--) begin
      longint sample_stamp;
      sample_stamp = reference ? samples[i].reference_stamp : samples[i].stamp;
      if (sample_stamp < stamp) begin
        record.sample_valid = 1'b1;
        record.sample_x = samples[i].x;
        record.sample_y = samples[i].y;
        record.sample_stamp = 32'(sample_stamp);
        break;
      end
    end
    return record;
  endfunction

  function automatic void take_line_start(line_start_t start, longint stamp);
    line_record_t record;
    line_result_t result;
    real period;
    for (int run = 0; run < RUNS; run++) begin
      if (run == RUN_REFERENCE) begin
        record = record_of(start, reference_edge(start.arrival), 1'b1);
        period = REFERENCE_PERIOD;
      end else begin
        record = record_of(start, stamp, 1'b0);
        period = core_period;
      end
      result_seen[run][start.frame][start.line] = filter_step(states[run], configs[run], record, result);
      results[run][start.frame][start.line] = result;
      delay_ns[run][start.frame][start.line] = real'(states[run].delay) / 256.0 * period;
    end
  endfunction

  // stamps from the simulated clk_core, samples ahead of line starts
  always @(posedge clk_core) begin : core_monitor
    while (pending_samples.size() > 0 && pending_samples[0] < $realtime) begin
      take_sample(pending_samples[0], pending_x[0], pending_y[0], edge_count);
      void'(pending_samples.pop_front());
      void'(pending_x.pop_front());
      void'(pending_y.pop_front());
    end
    while (pending_starts.size() > 0 && pending_starts[0].arrival < $realtime) begin
      take_line_start(pending_starts[0], edge_count);
      void'(pending_starts.pop_front());
    end
    watch_east_port();
    edge_count++;
  end

  // east port
  int out_frame = -1;
  int out_index = -1;
  bit out_flag = 1'b0;
  logic [15:0] out_pixels[$];
  int lines_compared = 0;
  int lines_flagged = 0;
  bit line_done[FRAMES][FRAME_LINES];

  function automatic void watch_east_port();
    if (!rst_core_n)
      return;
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
    if (!result_seen[RUN_GRADE][out_frame][out_index]) begin
      fail($sformatf("line %0d of frame %0d has no filter result in the model", out_index, out_frame));
      return;
    end
    result = results[RUN_GRADE][out_frame][out_index];
    if (out_flag)
      lines_flagged++;
    if (out_flag !== result.stale) begin
      fail($sformatf("line %0d of frame %0d is %0sflagged, the model's result is %0sstale", out_index, out_frame,
                     out_flag ? "" : "not ", result.stale ? "" : "not "));
      return;
    end
    if (out_pixels.size() != LINE_PIXELS) begin
      fail($sformatf("line %0d of frame %0d has %0d pixels", out_index, out_frame, out_pixels.size()));
      return;
    end
    if (out_flag)
      return;

    expected = new[LINE_PIXELS];
    image = images[out_frame];
    table_copy = coef_words;
    resample_line(LINE_PIXELS, FRAME_LINES, out_index, result, image, table_copy, expected);
    wrong = 0;
    foreach (expected[n]) begin
      if (out_pixels[n] !== expected[n]) begin
        wrong++;
        if (wrong <= 2)
          fail($sformatf("frame %0d line %0d pixel %0d is %h, the model gives %h (x0 %h pitch %h phase %h)",
                         out_frame, out_index, n, out_pixels[n], expected[n], result.x0, result.pitch,
                         result.phase));
      end
    end
    if (wrong > 2)
      fail($sformatf("frame %0d line %0d has %0d wrong pixels", out_frame, out_index, wrong));
    if (wrong == 0)
      lines_compared++;
  endfunction

  // register port
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit refused);
    int waited;
    #(INPUT_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk_reg);
    #(INPUT_DELAY);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    read_data = reg_rdata;
    refused = reg_ack !== 1'b1 || reg_error !== 1'b0;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address 0x%02h", address));
  endtask

  task automatic reg_write_ok(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit refused;
    reg_access(1'b1, address, data, unused, refused);
    if (refused)
      fail($sformatf("write of %h to 0x%02h refused", data, address));
  endtask

  task automatic reg_read_ok(logic [7:0] address, output logic [31:0] data);
    bit refused;
    reg_access(1'b0, address, '0, data, refused);
    if (refused)
      fail($sformatf("read of 0x%02h refused", address));
  endtask

  // STATUS.CORE_RESET and SETTINGS_BUSY low
  task automatic wait_settled();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_ok(REG_STATUS, status);
      polls++;
    end while ((status & 32'h22) != 0 && polls < 200);
    if ((status & 32'h22) != 0)
      fail($sformatf("STATUS stayed %h", status));
  endtask

  task automatic bring_up();
    settings_t grade;
    grade = configs[RUN_GRADE];
    #20.0;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_ifm_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_xfer_n = 1'b0;
    #400.0;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_ifm_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_xfer_n = 1'b1;
    repeat (4)
      @(posedge clk_reg);
    wait_settled();

    reg_write_ok(REG_LINE_PIXELS, 32'(grade.line_pixels));
    reg_write_ok(REG_FRAME_LINES, 32'(grade.frame_lines));
    reg_write_ok(REG_X0, grade.x0);
    reg_write_ok(REG_PITCH, 32'(grade.pitch));
    reg_write_ok(REG_GAIN_P, 32'(grade.gain_p));
    reg_write_ok(REG_GAIN_V, 32'(grade.gain_v));
    reg_write_ok(REG_GAIN_D, 32'(grade.gain_d));
    reg_write_ok(REG_GAIN_PITCH, 32'(grade.gain_pitch));
    reg_write_ok(REG_X_ORIGIN, grade.x_origin);
    reg_write_ok(REG_Y_ORIGIN, grade.y_origin);
    reg_write_ok(REG_MAX_AGE, 32'(grade.max_age));
    wait_settled();

    interpolation_table(coef_words);
    for (int macro = 0; macro < COEF_RAMS; macro++) begin
      reg_write_ok(REG_COEF_INDEX, 32'(macro) << 8);
      for (int phase = 0; phase < PHASES; phase++)
        reg_write_ok(REG_COEF_DATA, coef_words[macro * PHASES + phase]);
    end
    reg_write_ok(REG_CONTROL, 32'h1);
    wait_settled();
  endtask

  // comparison with lpc
  function automatic real position_at(line_result_t result, int pixel);
    return real'(position_of(result, pixel)) / real'(longint'(1) << POSITION_FRAC);
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic int phase_step(line_result_t a, line_result_t b);
    int step;
    step = int'(a.phase) - int'(b.phase);
    step = step < 0 ? -step : step;
    return step > 128 ? 256 - step : step;
  endfunction

  // Returns 1 when the run stays within the tolerances of the lpc run.
  function automatic bit compare_run(int run);
    real start_most;
    real end_most;
    real delay_most;
    int phase_most;
    int stale_lines;
    int stale_differ;
    line_result_t mine;
    line_result_t theirs;
    string name;
    start_most = 0.0;
    end_most = 0.0;
    delay_most = 0.0;
    phase_most = 0;
    stale_lines = 0;
    stale_differ = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int line = 0; line < FRAME_LINES; line++) begin
        if (!result_seen[run][frame][line] || !result_seen[RUN_REFERENCE][frame][line])
          continue;
        mine = results[run][frame][line];
        theirs = results[RUN_REFERENCE][frame][line];
        if (mine.stale)
          stale_lines++;
        if (mine.stale != theirs.stale)
          stale_differ++;
        if (magnitude(position_at(mine, 0) - position_at(theirs, 0)) > start_most)
          start_most = magnitude(position_at(mine, 0) - position_at(theirs, 0));
        if (magnitude(position_at(mine, LINE_PIXELS - 1) - position_at(theirs, LINE_PIXELS - 1)) > end_most)
          end_most = magnitude(position_at(mine, LINE_PIXELS - 1) - position_at(theirs, LINE_PIXELS - 1));
        if (phase_step(mine, theirs) > phase_most)
          phase_most = phase_step(mine, theirs);
        if (magnitude(delay_ns[run][frame][line] - delay_ns[RUN_REFERENCE][frame][line]) > delay_most)
          delay_most = magnitude(delay_ns[run][frame][line] - delay_ns[RUN_REFERENCE][frame][line]);
      end
    end
    name = run_names[run];
    while (name.len() < 14)
      name = {name, " "};
    $display("bench   %s %8.4f %8.4f %6d %6d %6d %9.1f", name, start_most, end_most, phase_most, stale_lines,
             stale_differ, delay_most);
    return start_most <= POSITION_TOLERANCE && end_most <= POSITION_TOLERANCE && phase_most <= PHASE_TOLERANCE &&
           stale_differ == 0 && delay_most <= DELAY_TOLERANCE;
  endfunction

  task automatic finish();
    logic [31:0] value;
    int expected_lines;
    bit close;

    reg_read_ok(REG_LINES_DONE, value);
    if (value != 32'(lines_compared + lines_flagged))
      fail($sformatf("LINES_DONE is %0d, the east port finished %0d lines", value, lines_compared + lines_flagged));
    reg_read_ok(REG_DELAY_ESTIMATE, value);
    if (value != states[RUN_GRADE].delay)
      fail($sformatf("DELAY_ESTIMATE is %h, the model holds %h", value, states[RUN_GRADE].delay));
    expected_lines = 0;
    foreach (line_done[frame, line])
      if (!line_done[frame][line])
        fail($sformatf("line %0d of frame %0d never came out", line, frame));
      else
        expected_lines++;

    $display("bench lines: %0d of %0d compared bit for bit, %0d flagged", lines_compared, FRAMES * FRAME_LINES,
             lines_flagged);
    $display("bench largest difference from lpc over %0d lines:", FRAMES * FRAME_LINES);
    $display("bench   settings       start px   end px  phase  stale  differ  delay ns");
    close = compare_run(RUN_GRADE);
    if (!close)
      fail($sformatf("the scaled settings leave lpc's correction (tolerances %0.4f px, %0d of 256, %0.0f ns)",
                     POSITION_TOLERANCE, PHASE_TOLERANCE, DELAY_TOLERANCE));
    if (compare_run(RUN_NOTES))
      $display("bench note: GAIN_D kept at its lpc value stays within the tolerances");
    if (compare_run(RUN_UNSCALED))
      $display("bench note: the unscaled settings stay within the tolerances");
    $display("bench delay estimate at the end: %0.1f ns scaled, %0.1f ns lpc",
             delay_ns[RUN_GRADE][FRAMES - 1][FRAME_LINES - 1], delay_ns[RUN_REFERENCE][FRAMES - 1][FRAME_LINES - 1]);

    verdict();
  endtask

  // A failure also raises an error, so that the four-state run exits non-zero.
  task automatic verdict();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // main sequence
  initial begin : main
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    source = new(longint'(seed) * 7919 + 11);
    make_settings();
    foreach (states[run])
      states[run] = filter_reset_state();
    $display("bench: core period %0.3f ns, lpc reference at %0.3f ns, seed %0d", core_period, REFERENCE_PERIOD, seed);
    show_settings();

    bring_up();
    ifm_running = 1'b1;
    repeat (40)
      @(posedge clk_ifm);
    @(posedge clk_pix);
    for (int frame = 0; frame < FRAMES; frame++)
      send_frame(frame);

    // east port quiet for 2,000 core cycles
    begin
      int quiet;
      quiet = 0;
      while (quiet < 2000) begin
        @(posedge clk_core);
        quiet = out_valid === 1'b1 ? 0 : quiet + 1;
      end
    end
    @(posedge clk_reg);
    finish();
  end

  initial begin : watchdog
    longint limit_ns;
    limit_ns = 1_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: no verdict after %0d ns", limit_ns));
    verdict();
  end

endmodule
