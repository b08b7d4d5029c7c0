// Directed tests of the corrector beside the top-level testbench
module lpc_directed_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import lpc_pkg::*;
  import lpc_model_pkg::*;
  import lpc_tb_pkg::*;

  // run options
  string test_name = "run_clear";
  int seed = 1;
  real core_period = 12.121;
  random_source source = null;

  // clk_core runs on whole picoseconds and every other clock sits a fraction of a
  // picosecond off that grid, so no two clocks ever rise together.
  localparam real PIX_PERIOD = 15.151;
  localparam real IFM_PERIOD = 50.0;
  localparam real REG_PERIOD = 40.0;
  localparam real XFER_PERIOD = 10.0;
  localparam real INPUT_DELAY = 1.0;
  localparam real WATCHDOG_NS = 1.0e6;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_pix = 1'b0;
  logic         clk_ifm = 1'b0;
  logic         clk_reg = 1'b0;
  logic         clk_xfer = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_pix_n = 1'b1;
  logic         rst_ifm_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         rst_xfer_n = 1'b1;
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
  logic         out_ready = 1'b0;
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

  function automatic void note(string message);
    $display("bench %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin : core_clock
    longint period_ps;
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = longint'(core_period * 1000.0 + 0.5);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    #1.0;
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

  // clk_core against the clocks that exchange data with it
  realtime core_rise = -1.0;
  realtime pix_rise = -1.0;
  realtime ifm_rise = -1.0;
  realtime reg_rise = -1.0;

  always @(posedge clk_core) begin
    core_rise = $realtime;
    if (core_rise == pix_rise || core_rise == ifm_rise || core_rise == reg_rise)
      fail("clk_core rises together with another clock");
  end

  always @(posedge clk_pix) begin
    pix_rise = $realtime;
    if (pix_rise == core_rise)
      fail("clk_pix rises together with clk_core");
  end

  always @(posedge clk_ifm) begin
    ifm_rise = $realtime;
    if (ifm_rise == core_rise)
      fail("clk_ifm rises together with clk_core");
  end

  always @(posedge clk_reg) begin
    reg_rise = $realtime;
    if (reg_rise == core_rise)
      fail("clk_reg rises together with clk_core");
  end

  // each pin rises a third of a period after an edge of its own clock
  task automatic release_pin(int domain);
    case (domain)
      0: begin
        @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b1;
      end
      1: begin
        @(posedge clk_pix);
        #(PIX_PERIOD * 0.3);
        rst_pix_n = 1'b1;
      end
      2: begin
        @(posedge clk_ifm);
        #(IFM_PERIOD * 0.3);
        rst_ifm_n = 1'b1;
      end
      3: begin
        @(posedge clk_reg);
        #(REG_PERIOD * 0.3);
        rst_reg_n = 1'b1;
      end
      default: begin
        @(posedge clk_xfer);
        #(XFER_PERIOD * 0.3);
        rst_xfer_n = 1'b1;
      end
    endcase
  endtask

  // Every pin is held for eight clk_ifm cycles, twice. From a random start a
  // synchronized reset may already be low, and a flop behind a closed clock gate (the
  // filter's) then never sees it fall in a two-state simulation. The first pulse
  // brings every synchronizer high, so the second falls everywhere.
  task automatic reset_all();
    #0.5;
    repeat (2) begin
      rst_core_n = 1'b0;
      rst_pix_n = 1'b0;
      rst_ifm_n = 1'b0;
      rst_reg_n = 1'b0;
      rst_xfer_n = 1'b0;
      repeat (8)
        @(posedge clk_ifm);
      fork
        release_pin(0);
        release_pin(1);
        release_pin(2);
        release_pin(3);
        release_pin(4);
      join
      repeat (4)
        @(posedge clk_ifm);
      #(IFM_PERIOD * 0.3);
    end
  endtask

  // register access
  // The caller stands at a clk_reg edge. The request is sampled at the next edge, and
  // the task returns at the edge that shows reg_ack, with the cycles it took.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused, output int latency);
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
    latency = 0;
    read_data = '0;
    refused = 1'b1;
    do begin
      @(posedge clk_reg);
      latency++;
    end while (reg_ack !== 1'b1 && latency < 40);
    if (reg_ack === 1'b1) begin
      read_data = reg_rdata;
      refused = reg_error;
    end else begin
      fail($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", address));
    end
  endtask

  function automatic bit is_core_access(logic [7:0] address, bit write);
    if (write)
      return address == REG_COEF_DATA;
    return address >= REG_LINES_DONE && address <= REG_LAST_LINE;
  endfunction

  function automatic bit latency_ok(logic [7:0] address, bit write, int latency);
    if (is_core_access(address, write))
      return latency <= 12;
    return latency == 1;
  endfunction

  task automatic reg_write_ok(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit refused;
    int latency;
    reg_access(1'b1, address, data, read_data, refused, latency);
    if (refused)
      fail($sformatf("the write of %h to 0x%02h was refused", data, address));
    else if (!latency_ok(address, 1'b1, latency))
      fail($sformatf("the write to 0x%02h was answered after %0d cycles", address, latency));
  endtask

  task automatic reg_read_ok(logic [7:0] address, output logic [31:0] data);
    bit refused;
    int latency;
    reg_access(1'b0, address, '0, data, refused, latency);
    if (refused)
      fail($sformatf("the read of 0x%02h was refused", address));
    else if (!latency_ok(address, 1'b0, latency))
      fail($sformatf("the read of 0x%02h was answered after %0d cycles", address, latency));
  endtask

  task automatic expect_value(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    reg_read_ok(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads %h, expected %h", address, value, expected));
  endtask

  // poll STATUS until the masked bits are clear
  task automatic wait_status_clear(logic [31:0] mask, int limit, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_ok(REG_STATUS, status);
      polls++;
    end while ((status & mask) != 0 && polls < limit);
    if ((status & mask) != 0)
      fail($sformatf("STATUS stayed %h waiting for %s", status, what));
  endtask

  // interferometer
  // The stage stands still at the grid origin, so every line's result is x0 = 0,
  // pitch 1.0 and phase 0 once a sample is young enough.
  bit samples_on = 1'b0;
  int ifm_cycle = 0;

  always @(posedge clk_ifm) begin : ifm_driver
    if (samples_on) begin
      ifm_cycle++;
      ifm_valid <= ifm_cycle % 4 == 0;
      ifm_x <= '0;
      ifm_y <= '0;
    end else begin
      ifm_valid <= 1'b0;
    end
  end

  // coefficients
  // Only phase 0 is ever read with the stage at the origin. Its four taps are uneven
  // so that every tap and every source line shows in the output.
  localparam logic signed [15:0] KERNEL[TAPS] = '{-16'sd1024, 16'sd11264, 16'sd7168, -16'sd1024};

  logic [31:0] coef_words[];

  task automatic load_kernel();
    coef_words = new[COEF_RAMS * PHASES];
    foreach (coef_words[i])
      coef_words[i] = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (t % 2 == 0)
        coef_words[(t / 2) * PHASES][15:0] = KERNEL[t];
      else
        coef_words[(t / 2) * PHASES][31:16] = KERNEL[t];
    end
    for (int macro = 0; macro < COEF_RAMS; macro++) begin
      reg_write_ok(REG_COEF_INDEX, 32'(macro) << 8);
      reg_write_ok(REG_COEF_DATA, coef_words[macro * PHASES]);
    end
  endtask

  // pixels
  int line_pixels = 128;
  int frame_lines = 4;
  logic [15:0] frame_pixels[];
  bit frame_driven = 1'b0;

  function automatic void new_frame_pixels();
    frame_pixels = new[line_pixels * frame_lines];
    foreach (frame_pixels[i])
      frame_pixels[i] = 16'(source.word());
  endfunction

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

  // The caller stands at a clk_pix edge, and the first pixel is sampled at the next one.
  // With extra_most above 0, each line is followed by 1 .. extra_most valid pixels
  // without a marker, which the pixel side must ignore.
  task automatic send_frame(int line_gap, int extra_most = 0);
    for (int line = 0; line < frame_lines; line++) begin
      if (line > 0)
        pix_idle(line_gap);
      for (int column = 0; column < line_pixels; column++) begin
        #(INPUT_DELAY);
        pix_valid = 1'b1;
        pix_line_start = column == 0;
        pix_frame_start = column == 0 && line == 0;
        pix_data = frame_pixels[line * line_pixels + column];
        @(posedge clk_pix);
      end
      if (extra_most > 0) begin
        repeat (source.between(1, extra_most)) begin
          #(INPUT_DELAY);
          pix_valid = 1'b1;
          pix_line_start = 1'b0;
          pix_frame_start = 1'b0;
          pix_data = 16'(source.word());
          @(posedge clk_pix);
        end
      end
    end
    pix_idle(1);
    frame_driven = 1'b1;
  endtask

  // east port
  class east_line;
    int index;
    bit interrupted;
    bit frame_start;
    bit complete;
    logic [15:0] pixels[$];
  endclass

  east_line lines_seen[$];
  east_line open_line = null;
  bit east_on = 1'b0;
  bit offer_held = 1'b0;
  logic [31:0] offer_value = '0;
  bit offer_seen = 1'b0;
  realtime last_transfer = 0.0;

  function automatic logic [31:0] east_value();
    return {out_line_start, out_line_end, out_frame_start, out_interrupted, out_line_index, out_data};
  endfunction

  // A pixel is taken at an edge with out_valid and out_ready high. These are the
  // values before the edge, as the defect detector samples them.
  always @(posedge clk_core) begin : east_monitor
    if (east_on) begin
      if (offer_held && (out_valid !== 1'b1 || east_value() !== offer_value))
        fail("the east port changed an offered pixel before it was taken");
      if (out_valid === 1'b1)
        offer_seen = 1'b1;
      if (out_valid === 1'b1 && out_ready === 1'b1)
        take_pixel();
      offer_held = out_valid === 1'b1 && out_ready !== 1'b1;
      offer_value = east_value();
    end
  end

  function automatic void take_pixel();
    last_transfer = $realtime;
    if (out_line_start === 1'b1) begin
      if (open_line != null)
        fail($sformatf("output line %0d ended without out_line_end", open_line.index));
      open_line = new();
      open_line.index = int'(out_line_index);
      open_line.interrupted = out_interrupted;
      open_line.frame_start = out_frame_start;
      open_line.complete = 1'b0;
      lines_seen.push_back(open_line);
    end else if (open_line == null) begin
      fail("a pixel arrived outside any output line");
      return;
    end else begin
      if (int'(out_line_index) != open_line.index || out_interrupted !== open_line.interrupted)
        fail($sformatf("out_line_index or out_interrupted changed inside output line %0d", open_line.index));
      if (out_frame_start !== 1'b0)
        fail($sformatf("out_frame_start on pixel %0d of output line %0d", open_line.pixels.size(),
                       open_line.index));
    end
    open_line.pixels.push_back(out_data);
    if (out_line_end === 1'b1) begin
      if (open_line.pixels.size() != line_pixels)
        fail($sformatf("output line %0d ended after %0d pixels", open_line.index, open_line.pixels.size()));
      open_line.complete = 1'b1;
      open_line = null;
    end else if (open_line.pixels.size() >= line_pixels) begin
      fail($sformatf("output line %0d has no out_line_end on pixel %0d", open_line.index, line_pixels - 1));
      open_line = null;
    end
  endfunction

  task automatic set_ready(bit ready);
    @(posedge clk_core);
    #(INPUT_DELAY);
    out_ready = ready;
  endtask

  task automatic wait_east_quiet(realtime quiet, realtime limit);
    realtime began;
    began = $realtime;
    if (last_transfer < began)
      last_transfer = began;
    while ($realtime - last_transfer < quiet && $realtime - began < limit)
      @(posedge clk_core);
    if ($realtime - last_transfer < quiet)
      fail("the east port did not go quiet");
  endtask

  // expectations
  // present[k] says whether input line k of the frame holds a bank.
  bit present[];

  function automatic bit line_flagged(int k);
    for (int t = 0; t < TAPS; t++)
      if (!present[clamp_index(k + t + TAP_FIRST, frame_lines - 1)])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_pixels(east_line line);
    line_result_t result;
    logic [15:0] expected[];
    int mismatches;
    result = '0;
    result.pitch = 24'h40_0000;
    expected = new[line_pixels];
    resample_line(line_pixels, frame_lines, line.index, result, frame_pixels, coef_words, expected);
    mismatches = 0;
    foreach (line.pixels[n]) begin
      if (line.pixels[n] !== expected[n]) begin
        if (mismatches < 3)
          fail($sformatf("output line %0d pixel %0d is %h, expected %h", line.index, n, line.pixels[n],
                         expected[n]));
        mismatches++;
      end
    end
    if (mismatches > 3)
      fail($sformatf("output line %0d has %0d wrong pixels", line.index, mismatches));
  endfunction

  // Every produced line must be a present line, in order, whole, flagged exactly when
  // a line it needs is missing, and right to the bit when not flagged. The core
  // counters must agree with what the east port delivered.
  task automatic check_frame(int required[$]);
    int previous;
    int done;
    int flagged;
    logic [12:0] last;
    previous = -1;
    done = 0;
    flagged = 0;
    last = '0;
    foreach (lines_seen[i]) begin
      east_line line;
      line = lines_seen[i];
      note($sformatf("output line %0d: %0d pixels, flag %0d, frame start %0d", line.index, line.pixels.size(),
                     line.interrupted, line.frame_start));
      if (line.index <= previous || line.index >= frame_lines)
        fail($sformatf("output line %0d follows line %0d", line.index, previous));
      else if (!present[line.index])
        fail($sformatf("output line %0d was produced, but its input line holds no bank", line.index));
      else begin
        if (line.frame_start != (i == 0))
          fail($sformatf("output line %0d has out_frame_start %0d", line.index, line.frame_start));
        if (line.interrupted != line_flagged(line.index))
          fail($sformatf("output line %0d has out_interrupted %0d", line.index, line.interrupted));
        else if (line.complete && !line.interrupted)
          check_pixels(line);
      end
      if (!line.complete)
        fail($sformatf("output line %0d is incomplete", line.index));
      previous = line.index;
      if (line.complete) begin
        done++;
        if (line.interrupted)
          flagged++;
        last = {line.interrupted, 12'(line.index)};
      end
    end
    foreach (required[i]) begin
      bit found;
      found = 1'b0;
      foreach (lines_seen[j])
        if (lines_seen[j].index == required[i])
          found = 1'b1;
      if (!found)
        fail($sformatf("output line %0d was not produced", required[i]));
    end
    expect_value(REG_LINES_DONE, 32'(done));
    expect_value(REG_LINES_FLAGGED, 32'(flagged));
    expect_value(REG_LAST_LINE, {19'd0, last});
  endtask

  // bring-up: reset, geometry, coefficients, samples and RUN = 1
  task automatic bring_up(int pixels, int lines);
    line_pixels = pixels;
    frame_lines = lines;
    reset_all();
    east_on = 1'b1;
    samples_on = 1'b1;
    wait_status_clear(32'h22, 100, "the reset settings set");
    reg_write_ok(REG_LINE_PIXELS, 32'(line_pixels));
    reg_write_ok(REG_FRAME_LINES, 32'(frame_lines));
    wait_status_clear(32'h20, 100, "the geometry");
    load_kernel();
    reg_write_ok(REG_CONTROL, 32'h1);
    wait_status_clear(32'h20, 100, "RUN = 1");
    new_frame_pixels();
    present = new[frame_lines];
    foreach (present[k])
      present[k] = 1'b1;
    @(posedge clk_pix);
  endtask

  // RUN = 0 written while the east port holds the first output line in the predictor.
  // The core keeps RUN = 1 until that line has left the predictor, so every load
  // meanwhile must end with reg_error at once and write nothing. Once the line is out,
  // a load must be taken again.
  task automatic test_run_clear();
    logic [31:0] value;
    bit refused;
    int latency;
    int tries;
    realtime began;
    int required[$];

    bring_up(128, 4);
    fork
      send_frame(8);
    join_none

    began = $realtime;
    while (!offer_seen && $realtime - began < 40000.0)
      @(posedge clk_core);
    if (!offer_seen) begin
      fail("no output line was offered");
      return;
    end
    if (out_line_start !== 1'b1 || out_line_index !== 12'd0)
      fail("the first pixel offered is not pixel 0 of output line 0");
    note("output line 0 offered and held, RUN = 0");

    @(posedge clk_reg);
    reg_write_ok(REG_CONTROL, 32'h0);
    reg_write_ok(REG_COEF_INDEX, 32'h0);
    for (int probe = 0; probe < 24; probe++) begin
      reg_access(1'b1, REG_COEF_DATA, 32'h1234_5678, value, refused, latency);
      if (!refused)
        fail($sformatf("COEF_DATA was accepted while the core still held RUN = 1 (probe %0d)", probe));
      else if (latency != 1)
        fail($sformatf("COEF_DATA was refused after %0d cycles, not at once", latency));
      repeat (probe % 7)
        @(posedge clk_reg);
    end
    expect_value(REG_COEF_INDEX, 32'h0);
    expect_value(REG_LINES_DONE, 32'h0);
    wait (frame_driven);

    set_ready(1'b1);
    began = $realtime;
    while (!(lines_seen.size() > 0 && lines_seen[0].complete) && $realtime - began < 20000.0)
      @(posedge clk_core);

    // the load goes through once the core has acknowledged RUN = 0
    @(posedge clk_reg);
    tries = 0;
    do begin
      reg_access(1'b1, REG_COEF_DATA, coef_words[0], value, refused, latency);
      tries++;
    end while (refused && tries < 200);
    if (refused)
      fail("COEF_DATA was still refused long after the line in progress had finished");
    else
      note($sformatf("COEF_DATA taken at try %0d after the line ended", tries));
    expect_value(REG_COEF_INDEX, 32'h1);

    wait_east_quiet(20000.0, 100000.0);
    required.push_back(0);
    check_frame(required);
  endtask

  // Only a set that clears RUN waits for the output line in progress. A rewrite of
  // MAX_AGE with its own value while RUN = 1 changes no setting, yet sends a set that
  // keeps RUN = 1, and that set must be taken while the east port still holds the line.
  task automatic test_settings_hold();
    logic [31:0] status;
    int polls;
    realtime began;
    int required[$];

    bring_up(128, 4);
    fork
      send_frame(8);
    join_none

    began = $realtime;
    while (!offer_seen && $realtime - began < 40000.0)
      @(posedge clk_core);
    if (!offer_seen) begin
      fail("no output line was offered");
      return;
    end
    note("output line 0 offered and held, MAX_AGE written again");

    @(posedge clk_reg);
    reg_write_ok(REG_MAX_AGE, 32'd8192);
    polls = 0;
    do begin
      reg_read_ok(REG_STATUS, status);
      polls++;
    end while (status[5] && polls < 100);
    if (status[5])
      fail("a settings set that keeps RUN = 1 waited behind the held output line");
    else
      note($sformatf("settings set taken after %0d polls with the line still held", polls));
    if (lines_seen.size() != 0)
      fail("a pixel was taken while out_ready was low");

    wait (frame_driven);
    set_ready(1'b1);
    wait_east_quiet(20000.0, 100000.0);
    for (int k = 0; k < frame_lines; k++)
      required.push_back(k);
    check_frame(required);
  endtask

  // The east port is held until the whole frame has been sent, so the first output
  // line never finishes and every line the frame holds is still needed. Six lines
  // take the six banks and the rest find none and are dropped.
  task automatic test_bank_full();
    int required[$];

    bring_up(128, 10);
    send_frame(8);
    pix_idle(200);
    if (!offer_seen)
      fail("no output line was offered while the frame was sent");

    foreach (present[k])
      present[k] = k < BANKS;
    set_ready(1'b1);
    wait_east_quiet(20000.0, 200000.0);
    for (int k = 0; k < BANKS; k++)
      required.push_back(k);
    check_frame(required);
  endtask

  // Valid pixels past a line's LINE_PIXELS-th and ahead of the next line start are
  // ignored, after the last line of the frame too. Every line must come out whole,
  // unflagged and right to the bit.
  task automatic test_long_lines();
    int required[$];

    bring_up(128, 6);
    set_ready(1'b1);
    @(posedge clk_pix);
    send_frame(8, 24);
    wait_east_quiet(20000.0, 200000.0);
    for (int k = 0; k < frame_lines; k++)
      required.push_back(k);
    check_frame(required);
  endtask

  // watchdog
  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("BENCH ERROR %0.3f ns: watchdog, the test did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source = new(longint'(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));
    case (test_name)
      "run_clear": test_run_clear();
      "bank_full": test_bank_full();
      "settings_hold": test_settings_hold();
      "long_lines": test_long_lines();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
